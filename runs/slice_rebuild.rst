Slice rebuild with spaced SRAMs: SIGNOFF PASS
=============================================

The first routed slice (``slice_route.rst``) kept three M4 spacing markers
where a bank sat directly on another SRAM, and one 95-load net over the slew
limit at FF. A bank's lowest pin, ``rd_out[0]``, sits 0.048 um above its
bottom edge, so on a stacked bank that pin's wire ran along the obstruction
of the SRAM below. That explains all three places: bank 0 on bank 1, bank 2
on bank 3 and bank 3 on the CQ map. Bank 1 has nothing below it and had no
marker. The floorplan now leaves 0.54 um between stacked SRAMs, and global
route runs a second ``repair_design`` with a 10% margin after timing and hold
repair. The slice's ECO stage now runs ``flow/timing_eco.tcl``, as the top's
does.

The slice was rebuilt by ``make slice-abstract`` from the floorplan on, at
commit 481cec3 (the flow files of that commit; the build started from the same
content before it was committed), with 8 pinned threads for detailed routing
and 4 for every other stage. ``signoff run signoff/nsrm_slice.toml --record``
then judged it.

Reports
-------

Global route had no overflow (M3 the fullest at 39.3%, 257,373 um). After
repair, setup was +0.3 ps and hold +8.0 ps, and the largest slew 258 ps.
Detailed routing took 2,654 s and ended clean::

    pass      0      1      2     3    4    5    6
    markers  12566  2263   1830  50   3    3    0

With extracted parasitics, setup read -12.1 ps on the enables of the
per-function clock gates in ``u_interrupts``. The ECO swapped 34 cells on
those paths to SLVT, and no slew or hold swap was needed::

    vt_eco: before setup WNS -12.1 ps, hold WNS 1.3 ps, hold TNS 0.0 ps
    vt_eco: round 1 swaps 34 cells, setup WNS 11.1 ps
    vt_eco: after setup WNS 11.1 ps, hold WNS 1.3 ps, hold TNS 0.0 ps

Clock reports after fill (extracted)::

    insertion flops SS  4554 pins  min  210.1  mean  238.2  max  255.5  spread  45.4 ps
    insertion srams SS     6 pins  min  236.9  mean  243.6  max  248.9  spread  12.0 ps
    insertion all   FF  min  118.7  max  150.1  skew  31.4 ps
    hold buffers 3424, 249.6 um2 of 4200.0 um2 standard-cell area (5.94%)

Sign-off
--------

The whole run ended ``SIGNOFF PASS nsrm_slice: 27 passed``, with frozen,
antenna, rebuilt, levels, goals, faults and record not applicable. From its
report:

.. list-table::
   :header-rows: 1

   * - Figure
     - First build (86a75dc)
     - This build
   * - setup slack, SS
     - +0.45 ps
     - +11.1 ps (``u_interrupts`` clock-gate enable)
   * - hold slack, FF
     - +1.24 ps
     - +1.27 ps (CQ map SRAM address)
   * - router markers
     - 3
     - 0
   * - worst slew, FF
     - 323.5 ps (limit 320)
     - 251.8 ps
   * - IR drop, VDD and VSS
     - 0.46%
     - 0.44% and 0.40% (limit 1%)
   * - clock-pin slew at TT
     - not recorded
     - 34.6 ps (limit 60)
   * - utilization
     - 51.1%
     - 51.2%
   * - power
     - 27.1 mW
     - 27.1 mW
   * - DRC
     - clean
     - clean (36 of 143 windows, as the command draws them)

Not checked
-----------

The flow's one-corner clock reports and the two-corner ECO still read input
hold differently, as noted in the first record; sign-off's figure stands.

.. image:: pictures/slice_rebuilt.png
