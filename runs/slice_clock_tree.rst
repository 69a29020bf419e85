Slice clock tree and the first route
====================================

The slice tree was built from its north-edge clock pin with the SRAM clock pins
disconnected, clock wires estimated on M5, and BUFx4f to BUFx12f buffers. Each
SRAM then got a leaf buffer of its own, fed from the ungated register tree,
with BUFx2 delay cells added until it sat within 10 ps of the register mean.
The SDC was read again with the tree marked as built, so the port budgets
follow the mean arrival, and setup and hold were repaired with the SS and FF
libraries both loaded.

What the reports said
---------------------

From ``build/nsrm_slice/cts_clock_SS.rpt`` and ``cts_clock_FF.rpt``, estimated
parasitics::

    insertion flops SS  4554 pins  min  233.6  mean  253.2  max  272.4  spread  38.8 ps
    insertion srams SS     6 pins  min  250.7  mean  257.3  max  263.6  spread  12.9 ps
    insertion all   FF  min  131.2  max  154.1  skew  22.9 ps
    hold buffers 3199, 233.2 um2 of 4184.7 um2 standard-cell area (5.57%)
    setup WNS 1.0 ps TNS 0.0 ps, hold WNS 3.7 ps (SS)

Diagnosis and fixes
-------------------

The first tree clocked the SRAMs 70 ps ahead of the flops (113 ps of skew),
because the tree builder puts them on a short macro tree of their own. Hanging
each one on the register tree through a measured leaf buffer brought the
spread to 38.8 ps at SS.

A hold margin of 15 ps inserted 5,488 hold buffers; 8 ps gave 3,199, most of
them on the SRAM inputs (50 ps of hold in the SRAM view), on the slice inputs
(a 0 ps minimum budget at the pins) and on short scan hops. ``scan_en`` into the
clock gates' test pins missed by 143 ps at 1 ns in the flow's mode. It only
switches at the 10 ns shift clock, so the flow mode now gives it the ten
cycles that the shift mode has (sign-off's modes are unchanged).

The worst setup path after the tree (+1.0 ps) ends at a clock gate's enable:
the per-function gates of the mask and pending bits sit near the root of the
tree (145 ps) while their enables come from flops at 270 ps, so the gating
check loses 125 ps on a 14-level enable. Registering that enable, or opening
the gate from an earlier stage, is the first RTL change to make once routed
timing is known.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (SS)
     - Hold WNS (SS, FF)
     - Skew (SS)
     - Hold buffers
   * - First tree, SRAMs on their own tree
     - -143 ps (scan_en)
     - repaired
     - 113 ps
     - 5,488 (15 ps margin)
   * - SRAMs hung on the register tree, 8 ps margin
     - +1.0 ps
     - +3.7, +0.7 ps
     - 38.8 ps
     - 3,199
   * - After global route and repair
     - +0.3 ps
     - +8.0 ps
     - not measured
     - 3,357

Global routing had no overflow (258,328 um of wire). Detailed routing on four
threads went from 12,609 violations after the first pass (mostly M2
end-of-line keep-out and shorts, 18 minutes) to 2,428, 1,943, 73 and 6 after
the next four (about 60 minutes in all), and then held 3 violations from pass
14 to pass 33, when the run was stopped with the session. The passes after
the fourth took one to five minutes each.

Not checked
-----------

Insertion, skew and slack after detailed routing with extracted parasitics,
DRC, antennas, the GDS and the sign-off run were not reached in this run.
