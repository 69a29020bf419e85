Slice of release 1.2 on its derived outline
===========================================

The slice of release 1.2 stands on the outline derived from the measurement
build (``slice_1_2_measure.rst``): 104.382 um by 123.93 um. Its chains are
stitched again on its clock tree and its hold is repaired with the
``HB1xp67`` to ``HB4xp67`` delay cells. It was built twice.

First build
-----------

``make slice-abstract`` rebuilt the slice from the floorplan on with the flow
files of commit 84db3c9 and the new outline, 4 threads and 8 for detailed
routing. Detailed routing ended with no marker, and the timing ECO swapped
86 cells (setup -19.4 to +1.0 ps at SS). It left one hold miss, which no
threshold-voltage swap can mend::

    vt_eco: after setup WNS 1.0 ps, hold WNS -16.1 ps, hold TNS -16.1 ps

``signoff run signoff/nsrm_slice.toml -j 4 --record`` on it ended
``SIGNOFF FAIL nsrm_slice (not signed off): 26 passed; failed: slack,
electrical``, both on ``scan_in[0]``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    fail hold/func/SS: -0.021611 ns (at least 0), scan_in[0] to pending_bits[338]$_SDFF_PN0_/SI; 1 of 9422 endpoints miss
    fail hold/func/FF: -0.007377 ns (at least 0), scan_in[0] to pending_bits[338]$_SDFF_PN0_/SI; 1 of 9422 endpoints miss

The second stitch had removed the port's input buffer as idle once every
``SI`` had left its net, and hung the chain's first register straight on the
port. That register sits on one of the latest leaves, since the chain takes
its leaves in falling order of arrival, and the port's minimum input delay
counts from the mean arrival, so its hold was the tightest of the slice. At
global route the path read +11.6 ps: global routes read its 84 ps port wire
26 ps slower than extraction and the capture clock 22 ps later, so repair
left it alone. The figures that this run wrote to ``runs/signoff.csv`` were
not kept.

Every other check passed, among them IR drop at 0.44% (VDD) and 0.40% (VSS),
as in release 1.1, and ``drc``, ``lvs``, ``routing`` and ``goals``.

Changes
-------

- The second stitch keeps the input buffers of the ``scan_in`` ports, and a
  chain's first register hangs on the buffer (``flow/scan_restitch.tcl``).
- The slice gets the post-route hold ECO of the top (``flow/hold_eco.tcl``,
  ``flow/hold_eco_route.py``, stage ``8_2_hold``), which lists its misses at
  each corner in a session of its own and now reads the parasitics ahead of
  the constraints, as sign-off does, so that the port budgets' reference
  register is sign-off's. Its margins are 5 ps, and 15 ps on paths from
  input ports, which flat timing reads against another reference.

Second build
------------

``make slice-abstract`` reran the slice from the second stitch with the flow
files of commit 6084def (same threads). The stitch now removes no buffer::

    scan_restitch: 4554 registers, 0 buffers of the old chains removed
    scan_restitch: SS hold slack at scan inputs before lockups  -1000..-30: 1  -30..-20: 0  -20..-10: 1  -10..0: 1  0..8: 0  8..20: 5  20..1000: 4546
    scan_restitch: FF hold slack at scan inputs before lockups  -1000..-30: 0  -30..-20: 1  -20..-10: 1  -10..0: 2  0..8: 18  8..20: 1905  20..1000: 2627
    scan_restitch: chain 0 core_clk, 1139 registers, 0 lockups, 7788 um between registers

The hop under -30 ps at SS is the path from ``scan_in[0]``, which takes no
lockup. At global route that path read +20.3 ps with its buffer. Detailed
routing ended with no marker (4,245 s, beside other runs), the timing ECO
swapped 88 cells for setup (-13.4 to +1.7 ps), and the hold ECO listed 1
endpoint at SS and 73 at FF, most of them from input ports under their 15 ps
margin, and put 80 delay cells on them, routed in one round with no marker::

    hold_eco: before FF setup WNS 219.7 ps TNS 0.0 ps, hold WNS 2.2 ps TNS 0.0 ps
    hold_eco: after SS setup WNS 2.2 ps TNS 0.0 ps, hold WNS 26.2 ps TNS 0.0 ps
    hold_eco: after FF setup WNS 170.9 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps

``signoff run signoff/nsrm_slice.toml -j 4 --out build/signoff/nsrm_slice
--record`` then ended ``SIGNOFF PASS nsrm_slice: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, and its figures are in
``runs/signoff.csv``. The own floorplan check passes 20 of 20 on the final
database, with the routed utilization at 52.89% (the sign-off command reads
52.94%).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless marked)
     - Release 1.1
     - Release 1.2
   * - die
     - 106 x 126 um, 13,356 um2
     - 104.382 x 123.93 um, 12,936 um2 (goal 12,700 to 13,500)
   * - utilization
     - 53.07%
     - 52.94%
   * - standard-cell area
     - 4,198.5 um2
     - 3,979.7 um2
   * - hold cells (flow records)
     - 3,293, 240.06 um2, 5.72%
     - 299, 22.35 um2, 0.56%
   * - of them on scan hops
     - 2,766
     - 24
   * - setup SS, hold FF
     - +6.1 ps, +3.1 ps
     - +2.2 ps, +5.4 ps
   * - IR drop VDD, VSS
     - 0.44%, 0.40%
     - 0.44%, 0.40%
   * - clock-pin slew at TT, skew
     - 30.8 ps, 45.4 ps
     - 33.1 ps, 48.9 ps
   * - power
     - 27.08 mW
     - 27.12 mW
   * - mutants, lines, branches
     - 96.7%, 99.6%, 98.8%
     - 96.7%, 99.4%, 97.7%

Hold cells by class
-------------------

``scripts/hold_report.py`` on this slice, with the classes of
``release_1_1_baseline.rst`` (the top given is release 1.1's, whose part of
the report is not used here)::

    class                         cells  area um2  share of slice hold
    scan hops                        24      1.40                 6.3%
    SRAM inputs                       3      0.19                 0.8%
    slice input ports               206     16.52                73.9%
    other                            66      4.24                19.0%
    all                             299     22.35

    nsrm_slice       22.35 um2 of   3977.86 um2 (0.56%)

Against release 1.1 (2,766, 17, 407 and 103 cells, 240.06 um2) the scan hops
lose 2,742 cells and the ports 201. The ports now hold three quarters of what
is left, of which the hold ECO's 15 ps margin at the input ports put in most
of the 80 cells.

Floorplan by query
------------------

``scripts/slice_floorplan_query.py`` on the final database gives each SRAM's
distance to the core edges (um), the supply vias that land on its pins from
the M5 straps, and the rows beside it; release 1.1's figures in brackets::

    sram                          west    east    south   north   VDD vias   VSS vias
    u_events.u_map.u_ram          0.000  85.610   0.024 100.146    84 (84)   112 (112)
    g_bank[0] (east)             93.400   0.000  64.680  15.090    55 (110)   55 (110)
    g_bank[1] (east)             93.400   0.000  22.152  57.618    55 (110)   55 (110)
    g_bank[2] (west)              0.000  93.400  64.680  15.090   110 (110)  110 (110)
    g_bank[3] (west)              0.000  93.400  22.152  57.618   110 (110)  110 (110)
    u_translate.u_attach.u_ram   42.805  42.805   0.024  79.746   165 (220)  165 (165)

Every SRAM keeps its distances to the edges that face the data flow (the
banks and the CQ map to their side edges and to the south, the attach table
to the south edge, in the middle), and only the distances to the far edges
shrink with the core. Every row beside an SRAM keeps at least one tap, and
the shortest is 22.0 um (22.8 um in 1.1). The M5 straps stand on the core's
5.4 um grid, so with the core 1.62 um narrower the east banks, flush with its
east edge, lie under one strap of each rail where they lay under two: their
supply pins take 55 vias a rail, half of release 1.1's, and the attach
table's VDD 165 for 220. Sign-off's drop did not move (0.44% VDD, worst
3.07 mV, and 0.40% VSS), so the grid was left as it is, and the halving is
listed in the README.

Not checked here
----------------

The slew at the slice's SRAM and clock-gate clock pins is judged by the
project's clock report on the flat layout, which needs the top's sign-off
run, and it has not run on this slice. A session of the slice alone at TT,
on its sign-off TT parasitics with the clock pin driven as its constraints
drive it, read at most 22.9 ps at the 32 gates and 42.6 ps at the 6 SRAM
clock pins (77.6 to 79.0 ps flat in release 1.1, with a ``BUFx2`` at the
pin). Flat timing of the slice in the subsystem has not run either. Both
have run since, on the signed-off second top and again in the release run
(``top_1_2.rst``, ``release_1_2.rst``): SRAM clock pins at most 42.6 ps at
TT, flat setup +2.3 ps and hold +17.7 ps (SS) and +5.4 ps (FF).

.. image:: pictures/slice_1_2.png
