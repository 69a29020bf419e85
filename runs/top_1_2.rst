Top of release 1.2 on the new slice
===================================

The top of release 1.2 is placed again around the slice of
``slice_1_2.rst`` (104.382 um by 123.93 um) and built with the tree of
release 1.2: clock-gate groups moved by reach times load, their buffers
sized by load, the registers balanced on global routes, the command skid's
two gates driving their registers directly, and no post-route clock trim.
``make top-gds`` built it from the floorplan on with the flow files of
commit 6084def, which no later commit of this record changes, 8 threads and
12 for detailed routing. It has not been signed off.

Before it, a build of the same flow on the first 1.2 slice's views (whose
LEF is the same byte for byte) ran to global route as a probe, in a scratch
folder. It gave the same picture at every stage and is not repeated here.

Floorplan and placement
-----------------------

The floorplan derives the outline from the slice's LEF::

    outline 477.528 x 298.455 um, slices 104.382 x 123.930 um, north strip 32.595 um
    channels 11.922 11.922 11.970 11.970 11.970 11.970 12.000 um

The top's own cells and their free area, at placement (review row X4), and
global route after repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - die
     - 484 x 302.5 um, 146,410 um2
     - 477.528 x 298.455 um, 142,521 um2
   * - core less slices (free area)
     - 37,853 um2
     - 37,341 um2
   * - top cells placed, density in the free area
     - 3,439.0 um2, 9.09%
     - 3,437.0 um2, 9.20%
   * - global route usage, overflow
     - 16.11% (M2 24.70%), none
     - 15.91% (M2 23.93%), none
   * - global route wire length
     - 617,267 um
     - 604,727 um

Tree
----

The tree stage made 84 gate copies for direct drive (20 of them for the
command skid) and moved 51 leaf groups to buffers of their own, among them
the ``g_entry`` result gates that the reach-times-load rule now takes. The
second stitch put one lockup latch in chain 2 (a hop at -30.7 ps at SS), so
the top's ``[[allow]]`` for lockups is back. The tree's own report on global
routes, which read every register about 40 ps late against extraction on the
1.1 tree::

    insertion top      SS  4838 pins  min  521.3  mean  540.9  max  572.6 ps
    insertion all      SS  min  521.3  max  608.7  skew  87.4 ps

At global route (SS, flow reports on global routes; release 1.1's in the
right column):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - top registers, SS
     - 528.5 to 620.7 ps
     - 519.8 to 572.7 ps
   * - skew with the slices, SS
     - 92.2 ps
     - 86.3 ps
   * - setup WNS at SS, flow mode
     - -15.9 ps (3 endpoints)
     - -0.5 ps (TNS -0.8 ps), with its 15 ps port margin
   * - setup WNS at SS, func mode
     - not read
     - 0.0 ps (``vec_data[13]``)
   * - hold WNS SS, FF
     - +16.9 ps, +12.0 ps
     - +17.8 ps, +11.9 ps
   * - hold cells after the tree, after global route
     - 541, 861
     - 522, 764

The ``cmd_in_valid`` path to the command skid's gate enables no longer
appears among the worst paths at global route.

Detailed routing and the timing ECO
-----------------------------------

Detailed routing took 3,452 s and ended with no marker::

    pass      0      1      2     3    4    5    6
    markers  13102  1776   1336   41   1    1    0

The timing ECO swapped 258 cells for setup, 7 slew drivers and 2 cells for
hold::

    vt_eco: before setup WNS -63.3 ps, hold WNS -2.9 ps, hold TNS -2.9 ps
    vt_eco: after setup WNS 1.4 ps, hold WNS 0.8 ps, hold TNS 0.0 ps

The clock does not change after this point, so the top's clock report was
run on this database with its own extraction, in a scratch folder (SS, then
FF)::

    insertion top      SS  4838 pins  min  465.6  mean  500.0  max  549.1 ps
    insertion all      SS  min  465.6  max  564.2  skew  98.6 ps
    insertion top      FF  4838 pins  min  285.0  mean  301.4  max  329.7 ps
    insertion all      FF  min  285.0  max  342.6  skew  57.6 ps

The latest top register comes at 549.1 ps, under the slices' latest
(564.2 ps), where release 1.1 extracted the merge's ``g_return[3]`` groups
at 581.8 ps before its trim: balanced on global routes, the long feeds now
land where the tree put them, and the trim's rule (latest register at most
the slices' earliest plus 85 ps, 588.8 ps here) would find nothing to swap.
The skew has moved to the early side instead: 98.6 ps at SS by this report,
against 100 ps, from the return stations of ``g_return[5]`` at 465.6 ps on
the gate copy ``clkgate_direct_42``. Those stations are balanced to the
registers of ``u_slice5``, and global routes read them 55.7 ps later than
extraction where they read the slice pins 40 to 47 ps later, so they came
out about 15 ps early. Flat timing, which reads the slices' own registers,
read 5 ps more skew than this report on release 1.1, so the flat figure may
pass the 100 ps limit; it is known only once the top is signed off.

The hold ECO then listed 23 endpoints at SS and 52 at FF (1 and 88 on
release 1.1) and was routing its cells when the session's run was ended.

Flat clock report on the first routed top
-----------------------------------------

Before that stage ran again, the project's clock report
(``scripts/clock_report.py``) read this database flat in a scratch folder:
the top's netlist written from ``routed_eco.odb`` with the flow's own
extraction of it (the hold ECO's ``hold_eco_before.spef``), and the 1.2
slice's sign-off netlist and parasitics. It is not a sign-off run, and its
hold figures came from a copy of the top's cell records taken mid-stage::

    PASS clock_skew_ss: 83.5 ps from u_completion_buffer.g_return[5].station_data[38]$_DFF_P_/CLK (465.6 ps)
         to u_completion_buffer.g_return[3].station_data[31]$_DFF_P_/CLK (549.1 ps), target 100 ps
    PASS clock_skew_ff: 44.8 ps, target 100 ps
    FAIL clock_gate_slew_tt: 6 of 406 clock-gate CLK pins over 60 ps, worst 64.8 ps
         at u_completion_buffer.u_token_gate.u_icg/CLK on clknet_near_16
    PASS memory_clock_slew_tt: 0 of 48 SRAM clock pins over 60 ps, worst 42.6 ps

So flat skew, which the top's own report had at 98.6 ps, is 83.5 ps: the
slices' registers come later in flat timing than their views give. The six
gates over 60 ps are the merge's token gate and five ``g_entry`` result
gates, all on ``clknet_near_16``. The tree moved that group (13 of the 14
pins of a leaf net, 7.9 um from its driver but 26.8 fF, so 212 um fF) to a
``BUFx8``, sized on the pins' load alone; the pins spread over 68 um of the
strip and the routed net carries 20.4 fF of wire besides. In a scratch
session on the same parasitics a ``BUFx12f`` in its place read 54.6 ps, an
SLVT ``BUFx8`` 61.1 ps. The next worst nets were ``clknet_near_45`` (a
``BUFx4f``, 56.2 ps) and ``clknet_near_15`` (a ``BUFx12f``, 55.6 ps).

The flow therefore gained a clock-pin slew ECO, ``8_2_clock`` (now the clock
part of ``8_2_slew``), after
detailed routing (plan, section "Routing and timing ECO"), and the top ran
again from that stage. Its first run moved every driver with a pin over
55 ps at TT (a 5 ps margin)::

    clock_eco: round 1, 15 clock pins over 55.0 ps at TT, worst 64.8 ps
    clock_eco: ... clkbuf_near_15 BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L
    clock_eco: ... clkbuf_near_16 BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L
    clock_eco: ... clkbuf_near_45 BUFx4f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L
    clock_eco: round 2, 6 clock pins over 55.0 ps at TT, worst 58.8 ps
    clock_eco: ... clkbuf_near_16 BUFx10_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L
    clock_eco: 3 drivers to resize; after them 0 clock pins over 55.0 ps, worst 54.6 ps at TT on the routed wires

Its route of the six nets took 3,374 s (the router's passes over the whole
die) and left no marker. The timing ECO after it then ended short::

    vt_eco: after setup WNS -2.8 ps, hold WNS -1.4 ps, hold TNS -1.7 ps

The three worst setup paths ended on the enables of ``clknet_near_45``'s
gates (``u_dispatch.g_station[7].u_gate.u_icg`` at -2.8 ps,
``clkgate_direct_72`` and ``_73`` at -2.3 ps), from ``alloc_token`` across
the strip with every cell already SLVT: the larger driver had brought those
gates' clock earlier. That net read 56.2 ps, under the limit. The hold ECO
was stopped, the margin set to 3 ps (pins over 57 ps), and the top ran again
from ``8_2_clock``::

    clock_eco: round 1, 6 clock pins over 57.0 ps at TT, worst 64.8 ps
    clock_eco: ... clkbuf_near_16 BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L
    clock_eco: round 2, 6 clock pins over 57.0 ps at TT, worst 58.8 ps
    clock_eco: ... clkbuf_near_16 BUFx10_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L
    clock_eco: 1 drivers to resize; after them 0 clock pins over 57.0 ps, worst 56.2 ps at TT on the routed wires

The timing ECO after it ended at setup +2.1 ps and hold -1.4 ps, which the
hold ECO takes::

    vt_eco: after setup WNS 2.1 ps, hold WNS -1.4 ps, hold TNS -1.7 ps

Hold ECO, GDS, sign-off and own checks
--------------------------------------

The hold ECO listed 23 endpoints at SS and 53 at FF, put 77 delay cells in,
and routed their 129 nets in 3,000 s with no marker::

    hold_eco: after SS setup WNS 2.0 ps TNS 0.0 ps, hold WNS 21.9 ps TNS 0.0 ps
    hold_eco: after FF setup WNS 184.8 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps

The top's own clock report on the final database (``final_clock_SS.rpt``)::

    insertion top      SS  4838 pins  min  465.5  mean  498.6  max  549.8 ps
    insertion all      SS  min  465.5  max  564.2  skew  98.7 ps
    insertion all      FF  min  285.1  max  342.6  skew  57.5 ps
    hold buffers 841, 59.9 um2 of 3855.0 um2 standard-cell area (1.55%), clock delay cells 1250

``signoff run signoff/nsrm_top.toml -j 12`` on this build failed on one
check, ``electrical``; every other check that ended passed, among them
``slack`` (36 of 36), ``lvs``, ``grid`` and ``macros``. After ``macros``
(1,233 s) the kernel killed the run for memory, with no verdict: the own
checks and the router of the next build (below) were running beside it.
``routing``, ``ir``, ``drc``, ``levels`` and ``goals`` then ran on the same
build with ``--only`` and a folder of their own: ``routing`` passed (6 of 6)
and ``ir`` passed (1.20% on VDD, 1.14% on VSS); ``drc``, ``levels`` and
``goals`` had not ended when this record was written. The failure::

    FAIL  electrical   7 of 13 items passed, 510 s
            fail slew/func/SS: 5 pins over; worst wire10146/A 0.365 ns (at most 0.32), wire10133/A 0.3536 ns (at most 0.32)
            (the same five pins in both modes and at every corner; 0.3539 ns at FF)

Its figures were not kept in ``runs/signoff.csv``. The own checks on that
run (``make signoff-own``)::

    PASS flat_timing_setup_ss: func SS WNS +2.0 ps TNS 0.0 ps; shift SS WNS +791.5 ps TNS 0.0 ps
    PASS flat_timing_hold_ss: func SS WNS +17.7 ps TNS 0.0 ps; shift SS WNS +17.7 ps TNS 0.0 ps
    PASS flat_timing_hold_ff: func FF WNS +5.4 ps TNS 0.0 ps; shift FF WNS +5.4 ps TNS 0.0 ps
    PASS clock_skew_ss: 84.3 ps (465.5 to 549.8 ps), target 100 ps
    PASS clock_skew_ff: 45.3 ps, target 100 ps
    PASS clock_gate_slew_tt: 0 of 406 clock-gate CLK pins over 60 ps, worst 57.1 ps at clkgate_direct_73/CLK on clknet_near_45
    PASS memory_clock_slew_tt: 0 of 48 SRAM clock pins over 60 ps, worst 42.6 ps
    PASS hold_buffer_area: 238.66 um2 of 35677.86 um2 flat, 0.67%, target under 10%
    PASS slvt_share: 0.60% of cells (8 x 124 + 419 of 236567), target at most 35.0%
    PASS check_floorplan_slice, check_floorplan_top, cell_mix, reset_x_rtl, reset_x_netlist, scan_shift_slice

Sign-off read ``clknet_near_45``'s gates 0.9 ps higher than the flow's
extraction (57.1 against 56.2 ps).

The five slew misses
~~~~~~~~~~~~~~~~~~~~

All five are inputs of repeaters that ``repair_design`` put in the channel
between the slice rows, at the far end of nets from the strip: the net of
``wire10146/A`` runs from its ``BUFx12f`` at y = 268 um, the strip's south
edge, to y = 140 um, over ``u_slice1``, where no cell can stand, so the
100 um length cap of that repair cannot split it. Read from the final
database, the router took these nets over the slices for about twice their
span, on M4 to M7 (the net of ``wire10146/A``: 36.8 um of M4, 28.4 of M5,
35.5 of M6 and 153.2 of M7; that of ``wire10133/A``: 63.9 um of M4 and 177.3
of M5), with 44 to 60 fF of wire, and their drivers read 21 ps at their
outputs. The flow's own extraction reads the same 365.0 ps; the timing ECO
had swapped their drivers to SLVT, which cannot mend a wire's slew. Release
1.1 had no such pin.

The slew ECO therefore gained a signal part (plan, section "Routing and
timing ECO"): at SS, a load pin over 288 ps (the Liberty limit less 10%)
whose slew is at least twice its driver's puts its net on a rule of twice
the width and spacing on M4 to M7, and the net is routed again with the
clock part's nets. The stage is now ``8_2_slew`` (``flow/slew_eco.tcl``); its
clock part is the one above. The top is running again from that stage. On
the routed database, before the timing ECO's swaps, it chose::

    slew_eco: wide rule for net10142: wire10146/A 370.5 ps, its driver 28.5 ps
    slew_eco: wide rule for net10130: wire10133/A 357.7 ps, its driver 23.6 ps
    slew_eco: wide rule for net10138: wire10141/A 355.1 ps, its driver 24.0 ps
    slew_eco: wide rule for net12139: wire10020/A 346.0 ps, its driver 12.2 ps
    slew_eco: wide rule for net10122: wire10125/A 331.8 ps, its driver 22.8 ps
    slew_eco: wide rule for net12422: wire9965/A 295.9 ps, its driver 15.8 ps
    slew_eco: wide rule for net10134: wire10138/A 291.0 ps, its driver 27.7 ps
    slew_eco: wide rule for net7300: _16483_/B1 289.1 ps, its driver 144.6 ps
    slew_eco: 41 signal pins over 288.0 ps at SS (Liberty 320.0 ps less 10%), 8 nets to widen

The stage left 29 pins as set by their drivers. Four of them read over
320 ps here, before the timing ECO: ``u_slice3/irq_cancel_data[1]`` at
366.9 ps and ``[9]`` at 349.4 ps, on the nets of the ``INVx1`` cells
``_15291_`` and ``_14065_``. On the first build the timing ECO's SLVT swaps
of those drivers brought them under the limit, and sign-off read no
driver-set pin over it.

The router did not converge on the widened nets. After 3,051 markers at its
first pass, its eighth still held 258, 240 of them ``Rect Only`` on M4 to M6
(54, 171 and 15): ASAP7's rules want plain rectangles on those layers, and
the double-width wires, with their narrower ends at pins and vias, break
that. The run was stopped at that pass, ahead of its marker rounds.

Why the nets were long
~~~~~~~~~~~~~~~~~~~~~~

The slice's LEF obstructs M1 to M6 over the whole slice, so the top has only
M7 over a slice, which its straps share. Read layer by layer from the routed
database of the first complete top, five of the seven nets from the strip
ran down the 12 um columns between the slices (the net of ``wire10133/A``:
63.9 um of M4 and 177.3 um of M5; that of ``wire10020/A``: 137.3 um of M3),
and two over a slice on M7 (the net of ``wire10146/A``: 153.2 um of M7 and
100.7 um of M4 to M6). A column has rows, so a buffer can stand half way.

Second complete top: the nets split in the column
-------------------------------------------------

The signal part of the slew ECO now drives the pins that their wire takes
over 288 ps through a new ``BUFx12f`` (LVT) at the point in the rows where
the longer of its two spans is shortest (plan, section "Routing and timing
ECO"; commit e3ad263). ``make top-gds`` ran again from ``8_2_slew`` on the
same routed database, 8 threads and 12 for routing. It split eight nets::

    slew_eco: split net10142 at (234.8, 203.7): 99.2 um from its driver max_length10147/Y and 99.2 um from its loads, 129.1 um apart; wire10146/A 370.5 ps, its driver 28.5 ps
    slew_eco: split net10130 at (351.1, 203.4): 98.4 um from its driver max_length10135/Y and 98.3 um from its loads, 127.9 um apart; wire10133/A 357.7 ps, its driver 23.6 ps
    slew_eco: split net12139 at (351.1, 196.2): 89.2 um from its driver wire12144/Y and 89.0 um from its loads, 161.3 um apart; wire10020/A 346.0 ps, its driver 12.2 ps
    ...
    slew_eco: 41 signal pins over 288.0 ps at SS (Liberty 320.0 ps less 10%), 8 nets to split

Legalisation moved no cell more than 1.8 um. The ECO route of the 18 nets
(the eight split nets, their eight new nets and the clock part's two) ended
with no marker after 2,659 s for the whole stage::

    pass      0     1     2     3    4    5    6
    markers  1747  1253  1242  20    1    1    0

The timing ECO then read only the two driver-set pins over 320 ps
(``_15291_/Y`` 356.6 ps and ``_14065_/Y`` 341.0 ps) and swapped their
drivers to SLVT::

    vt_eco: before setup WNS -65.2 ps, hold WNS -4.7 ps, hold TNS -13.4 ps
    vt_eco: after setup WNS 2.4 ps, hold WNS -1.4 ps, hold TNS -1.7 ps

The hold ECO put 81 delay cells in (4.91 um2) and routed with no marker
(2,952 s)::

    hold_eco: after SS setup WNS 2.3 ps TNS 0.0 ps, hold WNS 22.0 ps TNS 0.0 ps
    hold_eco: after FF setup WNS 184.8 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps

The top's own clock report on the final database::

    insertion top      SS  4838 pins  min  465.5  mean  498.6  max  549.8 ps
    insertion all      SS  min  465.5  max  564.1  skew  98.7 ps
    insertion all      FF  min  285.1  max  342.6  skew  57.5 ps
    hold buffers 845, 60.1 um2 of 3857.3 um2 standard-cell area (1.56%), clock delay cells 1250

Sign-off of the second top
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/nsrm_top.toml -j 12 --out build/signoff/nsrm_top
--record`` ran on this build alone and passed::

    PASS  electrical   13 of 13 items passed, 484 s
    PASS  slack        36 of 36 items passed, 485 s
    PASS  ir           2 of 2 items passed, 805 s
    PASS  routing      6 of 6 items passed, 1057 s
    PASS  drc          3 of 3 items passed, 1827 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=1.4252e+05 core_area_um2=1.4083e+05 cell_area_um2=3858 wire_length_um=5.5595e+05 power_mw=223.21 period_ns=1 setup_slack_ns=0.002346 hold_slack_ns=0.006429 ...
    SIGNOFF PASS nsrm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its IR drop is 1.20% on VDD (8.42 mV worst) and 1.14% on VSS, and its figures are recorded in
``runs/signoff.csv``. Its ``drc`` ran the deck on 288 of the die's 1,440
windows, as sign-off draws them.

The own checks on that sign-off run (``make signoff-own``) all pass::

    PASS flat_timing_setup_ss: func SS WNS +2.3 ps TNS 0.0 ps; shift SS WNS +791.6 ps TNS 0.0 ps
    PASS flat_timing_hold_ss: func SS WNS +17.7 ps TNS 0.0 ps; shift SS WNS +17.7 ps TNS 0.0 ps
    PASS flat_timing_hold_ff: func FF WNS +5.4 ps TNS 0.0 ps; shift FF WNS +5.4 ps TNS 0.0 ps
    PASS clock_skew_ss: 84.3 ps (465.5 to 549.8 ps), target 100 ps
    PASS clock_skew_ff: 45.3 ps (284.8 to 330.1 ps), target 100 ps
    PASS clock_gate_slew_tt: 0 of 406 clock-gate CLK pins over 60 ps, worst 57.2 ps at clkgate_direct_73/CLK on clknet_near_45
    PASS memory_clock_slew_tt: 0 of 48 SRAM clock pins over 60 ps, worst 42.6 ps
    PASS hold_buffer_area: 238.89 um2 of 35680.19 um2 flat (8 x nsrm_slice and nsrm_top), 0.67%, target under 10%
    PASS slvt_share: 0.60% of cells (8 x 124 + 423 of 236579), target at most 35.0%
    PASS check_floorplan_slice, check_floorplan_top, cell_mix, reset_x_rtl, reset_x_netlist, scan_shift_slice, scan_shift_top

Release
-------

When this record was written, ``make release`` from a clean checkout had not
run on release 1.2. It has run since, on commit 7c4a650, and rebuilt this
second complete top with the same figures: see ``release_1_2.rst``.

.. image:: pictures/top_1_2.png

The picture is of the final database of the second complete top, drawn
by the flow's image stage.
