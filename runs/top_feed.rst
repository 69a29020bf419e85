Top rebuild with fed far groups
===============================

The top was rebuilt by ``make top-gds`` from its floorplan, on the same slice
views as ``top_closure.rst`` (slice of ``slice_outline.rst``, unchanged), with
the flow files of commit 464a272 and the hold ECO's DRT-1231 handling of the
commit that carries this record. It answers the misses that the closure run
left open:

- slice positions: ``place_macro`` snaps each slice to the routing tracks, and
  the closure floorplan's slices at 130.032, 248.016 and 366.0 um left three
  channels of 12.032 um. Each slice now steps west by a site until its
  channel is at most 12 um; the floorplan log reads channels of 11.984 um
  (six) and 12.000 um (between the rows);
- clock of far register groups: a group that lies more than 50 um from its
  driver is clocked from the trunk node of its tap's branch, by a feed with a
  repeater every 40 um along a path that keeps out of the slices, and a gated
  group gets a copy of its clock gate (``doc/plan.rst``, clock plan);
- post-route hold ECO: the touched nets are routed with every other net as a
  regular net, so the router checks them by all of its rules; a DRT-1231 stop
  releases the net of that pin and the next round routes it too; paths from
  input ports get a 15 ps margin;
- a clock report with global-route parasitics (stages ``8_1_clock_ss`` and
  ``8_1_clock_ff``) before detailed routing.

The stages ran on 8 threads and detailed routing on 12.

Tree
----

Two earlier forms of the rule were run on the same placement and stopped.
The first, a probe of the tree stage in a scratch folder, kept each far
group's old leaf driver as its source and only repeated the wire: the far
row's gated taps then had latest clusters of 615.6 to 676.1 ps against a
register target of 487.7 ps in the estimate, since the tree builder's own
levels come first and a late group cannot be delayed back. The second, a
stage run, was meant to take gated groups off their gate's tree, but its
``tree_source`` did not follow a clock gate that the rule had itself moved to
a trunk node first, so it made no gate copy (latest clusters 543.9 to
554.8 ps against 488.1 ps), and its feeds crossed slices where both ends lay
in vertical channels, so that the legalised repeaters left six feeds of 109
to 110 um. It was stopped at global route.

The tree that was routed (commit 464a272) moved 70 leaf groups: 38 to buffers
of their own and 32 to copies of their clock gates, fed through 127
repeaters. The longest feed below the trunk after legalisation is 40.2 um.
Before balancing, every tap's latest cluster lay under its target (the far
row's gated taps at 402.3, 445.2 and 454.6 ps against 517.3 ps), and the tree
used 1,271 delay cells (1,804 before). The tree lists 229 of 4,927 scan hops
between top registers as crossing branches.

Clock insertion and skew by stage (the flow's clock report, ``insertion all``,
all sinks of both levels)::

    stage                         SS max   SS skew   FF max   FF skew
    after repair, estimated        536.7      62.8    337.6      50.0
    global route parasitics        605.1      72.6    389.6      72.1
    routed, extracted (ECO db)     563.6      75.7    354.3      62.7

The global-route estimate reads the trunk about 70 ps slower than the trunk
model and gave 605.1 ps at one top register and 609.2 ps at a ``reg_clk``
register; extraction, which sees the trunk's double spacing, gave 563.6 ps.

Repair, global and detailed route
---------------------------------

The records of the repairs give the cells that each call inserted:

.. list-table::
   :header-rows: 1

   * - Repair
     - Cells
     - Area (um2)
   * - ``repair_design`` after the tree
     - 2,317
     - 395.6
   * - ``repair_timing -setup`` after the tree
     - 0
     - 0
   * - ``repair_timing -hold`` after the tree (margin 8 ps)
     - 5,753
     - 419.4
   * - ``repair_design`` at global route
     - 4
     - 1.4
   * - ``repair_timing -setup`` at global route
     - 7
     - 0.6
   * - ``repair_timing -hold`` at global route (margin 12 ps)
     - 1,776
     - 129.5
   * - second ``repair_design`` at global route
     - 8
     - 1.6

After the tree's repair setup was -41.4 ps at SS (placement parasitics); at
global route it was -0.1 ps and hold -3.5 ps, with no overflow (M2 the
fullest at 24.4%) and one repeater input at 344.8 ps of slew. Detailed
routing on 12 threads took 5,213 s and ended clean::

    pass      0      1     2    3   4   5   6   7  8  9
    markers  14491  2352  1622  86  24  15  14  14  1  0

With extracted parasitics the threshold-voltage ECO took setup from -55.5 to
+2.6 ps (SS) with 246 swaps, and left hold at -8.5 ps (FF) and -0.5 ps (SS).

Hold ECO
--------

The hold ECO put 72 delay cells (5.25 um2) on the 51 endpoints under their
margin (5 ps, or 15 ps on paths from input ports): scan hops into return
stations, the event port and register port registers, and the ``scan_en``
pins of one return station. Its first round routed the 115 touched nets with
every other net regular and stopped after 460 s with DRT-1231 on
``u_completion_buffer.entry_result[445]$_DFF_P_/D``, a pin of the untouched
net ``u_completion_buffer.merge_data[39]``; that net lost its wire too, and
the second round routed all 116 in 3,130 s, ending with no marker::

    pass      0     1     2    3  4
    markers  678   497   496    4  0

The router's full-die passes, which the earlier form of the stage avoided by
holding the other nets as special wiring, make the stage take 3,814 s. After
re-extraction::

    hold_eco: after SS setup WNS 1.8 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps
    hold_eco: after FF setup WNS 186.4 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps

The flow's clock reports on the final layout (extracted)::

    insertion top      SS  4837 pins  min  488.2  mean  517.9  max  563.1 ps
    insertion all      SS  min  488.2  max  563.1  skew  74.9 ps
    insertion all      FF  min  292.0  max  354.3  skew  62.4 ps
    hold buffers 7601, 554.1 um2 of 4374.0 um2 standard-cell area (12.67%)

Hold cells
----------

``make top-hold-report`` on the final top::

    class                         cells  area um2  share of top hold
    dispatch into the slices          0      0.00               0.0%
    8:1 result merge                267     19.46               3.5%
    scan hops                      5655    412.25              74.4%
    register port                   228     16.62               3.0%
    other                          1451    105.78              19.1%

    flat           2474.59 um2 of  37947.15 um2 (6.52%), 8 x nsrm_slice and nsrm_top

The merge's hold cells fell from 971 to 267: the far row's return stations
now take their clock from the trunk node of their slice's branch, ahead of the
delay cells that balance them, rather than from the end of the tree that
their gate drove. Scan hops still take three quarters of the top's hold cells.

Sign-off
--------

The first whole run of ``signoff run signoff/nsrm_top.toml -j 12 --record`` on
this layout was stopped after 15 minutes: its electrical check passed every
item and failed only because the pending row of the previous layout now had
nothing under it ("nothing fails under the pending row nsrm_top:electrical:
remove the row"). The rows for electrical, routing, DRC and record were
dropped and the run started again. That second whole run passed every check::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed       (VDD 1.27%, VSS 1.30%)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed       (304 of 1519 windows)
    PASS  lvs          7 of 7 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nsrm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its recorded figures (``runs/signoff.csv``): setup slack +1.8 ps, hold slack
+5.2 ps, die 146,410 um2, cell area 4,374.7 um2, 223.3 mW.

Own checks
----------

``make signoff-own`` read the parasitics and netlists of the stopped first
run (the same layout); it passed both floorplan checks (channels 11.984 to
12.000 um), cell_mix (hold cells 6.52% flat, SLVT 0.49%), the reset checks
and the scan shift through every chain of both netlists. flat_timing::

    PASS flat_timing_setup_ss: func SS WNS +1.8 ps
    FAIL flat_timing_hold_ss: func SS WNS -0.9 ps from scan_in[1] to u_command_skid.skid_data[52]$_DFF_P_/SI
    FAIL flat_timing_hold_ff: func FF WNS -1.5 ps TNS -3.1 ps from evt_data[4] to u_event_router.port_data[4]$_DFF_P_/D
    PASS clock_latency_ss: core_clk insertion delay at most 563.1 ps
    FAIL clock_skew_ss: 106.3 ps from u_slice4/u_translate.decode_table[0]$_DFF_P_/CLK to u_completion_buffer.g_return[3].station_data[21]$_DFF_P_/CLK
    PASS clock_latency_ff: core_clk insertion delay at most 353.1 ps
    PASS clock_skew_ff: 74.0 ps

That run printed FAIL, because ``flat_timing_hold_ff`` was listed in
``signoff/pending`` only after it started. A second ``make signoff-own``, on
the parasitics and netlists of the whole second sign-off run, gave the same
figures and ended ``signoff: OPEN, every miss is listed in signoff/pending``.

Both hold misses start at input ports. A port's minimum input delay counts
from the mean clock arrival at the level's registers; flat timing puts the
slices' registers into that mean and reads these paths later than the top's
own run, in which the hold ECO held paths from ports to 15 ps and these had
more. The skew at SS runs from the far row's west slices, the earliest sinks
(``u_slice4`` from 456.8 ps), to the top's return stations, the latest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous top (f12200f)
     - This top (2f9bd25)
   * - sign-off
     - FAIL (electrical, routing, DRC, record)
     - PASS, 29 checks
   * - channels
     - 11.984 to 12.032 um
     - 11.984 to 12.000 um
   * - flat setup SS, hold SS and FF
     - +9.5, -1.7, +0.6 ps
     - +1.8, -0.9, -1.5 ps
   * - flat insertion, SS and FF
     - 685.5, 497.1 ps
     - 563.1, 353.1 ps
   * - flat skew, SS and FF
     - 249.7, 224.2 ps
     - 106.3, 74.0 ps
   * - slew over 320 ps
     - 4 clock-buffer inputs
     - none
   * - router and rule faults
     - 14 from the hold ECO
     - none
   * - hold cells, top and flat
     - 14.08%, 6.70%
     - 12.67%, 6.52%

.. image:: pictures/top_feed.png
