Top clock tree
==============

The stock tree builder centred the top's tree on the middle of the die, over
the slices, because the top's registers reach into the channels and the south
margin. It gave 187 to 563 ps of insertion to the top's registers and 376 ps of
skew. A tree along the strip with one tap per column gave 343 to 632 ps.

The tree now in ``flow/nsrm_top/cts.tcl`` is built by hand down to taps and
left to the tree builder only below them. Placed buffers run from the root at
the middle of the north edge to a hub in the strip above each pair of columns.
Near-row branches continue along the strip, far-row branches go down that
column's channel to the row channel, and both have five stages to the slice
pin. Delay cells in front of the near branches and a sized last driver bring
the eight pins within about 5 ps of each other. The top's registers hang on
taps off the branch of the slice they serve (dispatch, event and return
stations by their index, the rest by column), and each group on one clock net
is trimmed with BUFx2 delay cells to the slice pin plus the slice's mean
insertion (607 cells). The ``reg_clk`` tree is balanced to ``core_clk`` as well,
because the ``reg_clk`` copy of the ``scan_en`` input delay otherwise broke hold
at every ``core_clk`` register.

What the reports said
---------------------

The routed slice's views were not ready, so these figures use the placed
slice's timing view with its clock pin capacitance set to 12 fF (the placed
view, written before the slice's tree, had 594 fF) and its tables shifted by
the slice's measured mean insertion (253 ps at SS, 143 ps at FF). The slice's
internal spread comes from its own clock report with a 5% late derate. All of
these are estimates with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - slice clock pins
     - 271.1 to 275.9
     - 167.7 to 182.2
   * - slice registers, all eight
     - 516.4 to 561.9
     - 305.4 to 344.1
   * - top registers (4,800)
     - 521.0 to 553.9
     - 313.5 to 345.8
   * - all core_clk sinks, skew
     - 516.4 to 561.9, 45.5
     - 305.4 to 345.8, 40.3

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS
     - Setup WNS FF
     - Hold WNS SS
     - Hold WNS FF
   * - after the tree
     - -326.6 ps
     - +4.6 ps
     - -87.9 ps
     - -64.1 ps
   * - after timing and hold repair
     - -280.5 ps
     - -10.0 ps
     - +4.7 ps
     - +0.3 ps

No path between a station and its slice failed hold, so clocking each station
from its slice's branch works. Hold repair added 5,308 buffers (10.45% of the
top's own cell area, about 6% counted flat with the slices).

The setup failures left are not clock faults. ``rst_n`` fails its recovery
bound by 280 ps: its input delay counts from the mean clock arrival (about
540 ps), while the 1,000 ps maximum delay counts from 0. The ``scan_out`` ports
fed from ``u_slice3`` and ``u_slice7`` miss the 450 ps flow-mode budget across the
die by 264 ps.

Not checked
-----------

A trial global route had no overflow and added 603 hold buffers. Its first
detailed-route pass took 35 minutes and left 10,873 violations, and it was
stopped. Nothing was measured on the routed slice's views or with extracted
parasitics, and the top has no GDS.

.. image:: pictures/top_clock_tree.png
