Slice of release 1.2 on the 1.1 outline: a measurement
======================================================

The slice flow of release 1.2 stitches the four chains again on the slice's
clock tree and repairs hold with the ``HB1xp67`` to ``HB4xp67`` delay cells,
as the top has since release 1.1. This build ran it once on the 1.1 outline
(106 um by 126 um) to measure the routed cell area from which the new outline
is derived. It is not a release candidate, and it was not signed off.

``make BUILD=/var/cache/nsrm-meas slice-route`` built it from the RTL with
the flow files of commit 84db3c9, except that its SRAM delay buffers still
stood at the SRAM clock pins (they moved ahead of the leaf buffers in the same
commit, after this build had passed its tree stage). Threads were pinned at 4,
and 8 for detailed routing, while a second slice and a top tree stage ran
beside it.

Chains and hold
---------------

The chains came out of the second stitch within two registers of each other
and no lockup, and almost every hop already held at both corners before
repair::

    scan_restitch: SS hold slack at scan inputs before lockups  -1000..-30: 0  -30..-20: 1  -20..-10: 2  -10..0: 0  0..8: 1  8..20: 5  20..1000: 4545
    scan_restitch: FF hold slack at scan inputs before lockups  -1000..-30: 0  -30..-20: 0  -20..-10: 1  -10..0: 3  0..8: 22  8..20: 1934  20..1000: 2594
    scan_restitch: chain 0 core_clk, 1139 registers, 0 lockups, 7872 um between registers
    scan_restitch: chain 3 core_clk, 1137 registers, 0 lockups, 6604 um between registers

Hold repair after the tree put in 195 delay cells (14.67 um2), and global
route 21 more (1.22 um2). Global route had no overflow (M3 the fullest at
43.3%), detailed routing ended with no marker after 2,843 s, and the timing
ECO swapped 126 cells to SLVT for setup (-22.5 to +0.7 ps at SS).

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, extracted)
     - Release 1.1 slice
     - This build
   * - hold cells
     - 3,293 (240.06 um2)
     - 216 (15.89 um2)
   * - hold share of the standard-cell area
     - 5.72%
     - 0.40%
   * - standard-cell area
     - 4,196.65 um2
     - 3,972.3 um2
   * - cells, taps and SRAMs over the core (utilization)
     - 53.07%
     - 51.28%
   * - setup WNS SS, hold WNS FF
     - +11.1 ps, +1.3 ps
     - +0.7 ps, +2.9 ps
   * - insertion SS, flops min to max
     - 210.1 to 255.5 ps
     - 216.5 to 262.7 ps

Outline
-------

``scripts/slice_outline.py`` read the routed database: cells and SRAMs
6,537.78 um2 and taps 53.63 um2 (0.417% of the core, a share that stays with
the core's area). It then takes the smallest width on the site grid at which
the smallest row-grid height that fills at most 53% of the core keeps the
strip of top logic at 32.5 um (``19.5 + 2.5w - 2h``)::

    width um  height um  core um         die um2    fill %   strip um  aspect
     104.328    123.930  102.276 x 121.770    12929.4   52.91     32.46  1.188
     104.382    123.930  102.330 x 121.770    12936.1   52.88     32.60  1.187  <- first to meet the strip
    outline: 104.382 x 123.930 um (12936.1 um2, aspect 1.187), core 102.330 x 121.770 um, expected fill 52.88%, strip 32.60 um

The same script on the database after global route gave the same area to the
hundredth, since detailed routing, the threshold-voltage swaps and fill add
no cell area, and the release 1.2 slice was started from that figure while
this build was still routing. The floorplan check fails this layout's
utilization, as it must on the old outline::

    FAIL utilization: 51.28% of the core, routed, planned 52.5% to 53.5%

.. image:: pictures/slice_1_2_measure.png
