Top rebuild: vec output stage, pins, slews, upper mesh
=====================================================

The first routed top (``top_route.rst``) missed setup by 75 ps from
``vec_ready``, kept 93 slew misses at SS, 78 ps of clock-pin slew on
``reg_clk`` leaves and 4.4% of IR drop. This run carries the fixes for all
four, on the signed-off slice of ``slice_rebuild.rst``:

- ``vec_ready`` steers only the arbiter's output stage (23 registers), and
  the ``vec`` pins stand beside ``core_clk`` in the middle of the north edge,
  over the arbiter. In the routed top every output-stage register lies within
  100 um of a ``vec`` pin (Manhattan), where they had been about 220 um away.
- Repair after the tree caps wires at 100 um with a 20% slew margin, and a
  second ``repair_design`` follows timing and hold repair at global route.
- Leaf clock nets whose registers' centre lies over 25 um from the driver get
  a buffer at that centre (4 nets here).
- M8 and M9 carry 2 um straps in pairs every 6.4 um, and each bump is a 16 um
  pad on the straps of its rail.
- The hold margin at global route is 12 ps, up from 8.

The top was built by ``make top-gds`` from synthesis at the flow files of
commit 47f00a4 (the build started from the same content just before it was
committed), with 8 pinned threads for detailed routing and 4 for every other
stage. ``signoff run signoff/nsrm_top.toml --record`` then judged it, and
``make signoff-own`` ran the own checks on what it wrote.

Reports
-------

Global routing had no overflow (M2 the fullest at 23.5%). Repair there ended
with setup at +1.0 ps, and one hold endpoint that repair could not mend without
breaking setup (``u_event_router.input_malformed``, -27.5 ps on the global
routes). Detailed routing took 3,996 s and ended clean::

    pass      0      1      2     3    4    5    6    7
    markers  11274  1406   1006  42   4    3    3    0

The ECO then swapped 208 cells to SLVT for setup, five slow drivers and a few
hold cells::

    vt_eco: before setup WNS -61.2 ps, hold WNS -6.4 ps, hold TNS -17.1 ps
    vt_eco: round 1 swaps 208 cells, setup WNS 4.2 ps
    vt_eco: after setup WNS 4.2 ps, hold WNS -6.4 ps, hold TNS -7.8 ps
    apply_swaps: 217 cells swapped in place

Clock report after fill (extracted, SS)::

    insertion u_slice5 SS  pin  257.9  sinks min  478.5  max  526.1 ps
    insertion u_slice6 SS  pin  282.6  sinks min  503.2  max  550.9 ps
    insertion top      SS  4818 pins  min  488.4  mean  507.3  max  546.0 ps
    insertion all      SS  min  474.1  max  550.9  skew  76.8 ps
    hold buffers 7422, 541.1 um2 of 4193.5 um2 standard-cell area (12.90%), clock delay cells 625

Sign-off
--------

The whole run passed 25 checks, DRC (4,438 s, on 310 of the die's 1,550
windows as the command draws them), LVS, mutants (29 of 30) and levels among
them, and ended ``SIGNOFF FAIL nsrm_top: 25 passed; failed: ir, clocks; open:
slack, electrical``. The misses of ir and clocks were not on the pending list
when it started. Its figures::

    setup/func/SS  -0.005389 ns (at least 0), evt_data[0] to u_event_router.input_malformed$_DFF_P_/D; 1 of 10881 endpoints miss
    hold/func/FF   -0.006449 ns (at least 0), vec_data[23]$_SDFFE_PN0P_/QN to u_queue_sequencer.create_map_event[3]$_DFF_P_/SI; 2 of 10828 endpoints miss
    slew/func/SS   2 pins over; worst wire11207/A 0.3437 ns (at most 0.32), wire11636/A 0.3284 ns (at most 0.32)
    slew/func/TT   75.588 ps (at most 60), reg_rdata[8]$_SDFFE_PN0P_/CLK; 12 of 4915 pins over
    drop/VSS       2.62 % (at most 2), 18.3 mV at wire11689 (67.77, 135)

A run of ``ir`` and ``clocks`` alone on the same layout, with those two misses
listed, gave both as open (``SIGNOFF PARTIAL``, open: ir, clocks). So every
check of the top passes or is open on a listed miss, and none is signed off.

The own checks (``make signoff-own``) ended OPEN with every miss listed: flat
setup +15.0 ps at SS and hold +3.7 ps at SS, hold -6.4 ps at FF, insertion at
most 546.0 ps (SS) and 345.2 ps (FF), skew 102.0 ps (SS) and 73.7 ps (FF),
hold buffers 6.71% of the flat cell area, SLVT 0.38% of cells, the floorplan
checks, the scan shift through all chains and the four-state reset check.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build (6f9f708)
     - This build
   * - setup, SS
     - -75.1 ps, 9 endpoints (``vec_ready``)
     - -5.4 ps, 1 endpoint (``evt_data[0]`` to ``input_malformed``)
   * - hold, FF
     - -5.9 ps, 8 endpoints
     - -6.4 ps, 2 endpoints (scan hop ``vec_data[23]`` to ``create_map_event[3]``)
   * - slew over 320 ps, SS
     - 93 pins, worst 782 ps
     - 2 pins, worst 343.7 ps
   * - clock-pin slew at TT
     - 78.1 ps, 16 pins
     - 75.6 ps, 12 pins
   * - IR drop, VDD and VSS
     - 4.43% and 3.59%
     - 0.93% and 2.62%
   * - flat setup and hold (own check)
     - -50.6 ps SS, -6.1 ps SS, -5.9 ps FF
     - +15.0 ps SS, +3.7 ps SS, -6.4 ps FF
   * - flat skew, SS (own check)
     - 111.6 ps
     - 102.0 ps
   * - hold-buffer area, flat
     - 6.46%
     - 6.71%

What is left
------------

The setup miss is on the event input's malformed check, timed against the
slice's views. Flat timing, with both netlists and their parasitics, gives
+15.0 ps there. The hold miss is a direct ``QN`` to ``SI`` hop between the
``u_slice2`` and ``u_slice3`` taps, with nothing on the path to slow down. The
four ``reg_clk`` registers of ``reg_rdata[0]``, ``[3]``, ``[5]`` and ``[8]``
share a leaf net with eight registers in the strip 90 um away, and the net's
centre lay within 25 um of its driver, so the leaf rule did not split it. The
VSS drop peaks at a repeater in the channel between the rows, where VDD drops
0.93% over the whole top; why the two rails differ was not traced. Extracted, the
slice pins spread over 25 ps (u_slice5 to u_slice6), which puts flat skew 2 ps
over its target.

A hold ECO that inserts delay cells on the routed database was tried on the
previous layout. Its incremental ``detailed_route`` behaved like a full pass
(half of pass 0 in 14 minutes on 4 threads), so it was dropped for this run.

.. image:: pictures/top_rebuilt.png
