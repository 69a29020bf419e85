Runs
====

Each row is one flow run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty. Before the
clock tree the clocks are ideal and the parasitics estimated, and the SRAM
views are typical-only, so these figures are estimates. Hold is not repaired
before the clock tree. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial placement
     - b19f0e3
     - slice
     - detailed placement
     - +9.6
     - 0
     - not repaired
     - 0
     - not routed
     - 3,860
     - trial_placement.rst
   * - trial placement
     - b19f0e3
     - top
     - detailed placement
     - +1.8
     - 0
     - not repaired
     - 0
     - not routed
     - 3,413
     - trial_placement.rst
   * - slice clock tree
     - b79e260
     - slice
     - global route
     - +0.3
     - 0
     - +8.0 (SS and FF)
     - 0
     - 6 after pass 4, 3 from pass 14 to 33, run not finished
     - 4,185 after the tree
     - slice_clock_tree.rst
   * - top clock tree
     - 1e306b9
     - top
     - clock tree and repair
     - -280.5
     - not recorded
     - +4.7 SS, +0.3 FF
     - 0 (trial)
     - 10,873 after pass 0, stopped
     - 3,704
     - top_clock_tree.rst
   * - slice route and ECO
     - 86a75dc
     - slice
     - GDS, views and sign-off
     - +0.45 (sign-off)
     - 0
     - +1.24 (sign-off)
     - 0
     - 3 router markers on M4; DRC deck clean
     - 4,198
     - slice_route.rst
   * - top route and ECO
     - 6f9f708
     - top
     - GDS and sign-off
     - -75.1 (sign-off)
     - -311.9
     - -1.3 SS, -5.9 FF (sign-off)
     - 0
     - 0 after pass 6
     - 3,869
     - top_route.rst
   * - slice rebuild, spaced SRAMs
     - 481cec3
     - slice
     - GDS, views and sign-off (PASS)
     - +11.1 (sign-off)
     - 0
     - +1.27 (sign-off)
     - 0
     - 0 after pass 6; DRC deck clean
     - 4,202
     - slice_rebuild.rst
   * - top rebuild, vec output stage
     - 47f00a4
     - top
     - GDS and sign-off
     - -5.4 (sign-off)
     - -5.4
     - -6.4 FF (sign-off)
     - 0
     - 0 after pass 7; DRC deck clean
     - 4,194
     - top_rebuild.rst
   * - slice at 106 x 126 um
     - 65d9254
     - slice
     - GDS, views and sign-off (PASS)
     - +6.1 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0 after pass 4; DRC deck clean
     - 4,199
     - slice_outline.rst
   * - top closure, front-end pin order
     - f12200f
     - top
     - GDS and sign-off
     - +9.5 (flow, extracted)
     - 0
     - +5.9 SS, +5.1 FF (flow, after the hold ECO)
     - 0
     - 0 after pass 8; 14 routing and 11 DRC-deck spacing faults from the hold ECO
     - 4,453
     - top_closure.rst
   * - top with fed far groups (two earlier forms of the tree rule stopped, see record)
     - 2f9bd25
     - top
     - GDS and sign-off
     - +1.8 (flow, extracted, after the hold ECO)
     - 0
     - +7.2 SS, +5.2 FF (flow, after the hold ECO)
     - 0
     - 0 after pass 9; hold ECO 0 after its second round
     - 4,374
     - top_feed.rst
   * - top with the clock ECO (post-route stages only, from the routed database of the row above)
     - 6b8974d
     - top
     - GDS and sign-off
     - +1.0 (flow, extracted, after the hold ECO)
     - 0
     - +6.5 SS, +4.6 FF (flow, after the hold ECO)
     - 0
     - hold ECO 0 after its second round
     - 4,376
     - top_clock_eco.rst
   * - release 1.0: make release from a clean checkout, slice
     - e5fd090
     - slice
     - GDS and sign-off (release bars)
     - +6.1 (sign-off)
     - 0
     - +3.1 FF (sign-off)
     - 0
     - 0
     - 4,199
     - release_1_0.rst
   * - release 1.0: make release from a clean checkout, top
     - e5fd090
     - top
     - GDS and sign-off (release bars)
     - +1.0 (sign-off)
     - 0
     - +4.6 FF (sign-off)
     - 0
     - hold ECO 0 after its second round
     - 4,376
     - release_1_0.rst
   * - release 1.1 trial: tree at SS and FF, chains stitched again, delay cells (no direct-drive station gates)
     - 97403b0 less its direct-drive gates
     - top
     - global route; detailed routing stopped after 35 minutes
     - +0.1
     - 0
     - +11.9 FF
     - 0
     - not reached
     - 3,886
     - top_1_1.rst
   * - release 1.1: station gates drive their registers, clock trim after the hold ECO
     - e50cbee
     - top
     - GDS; sign-off fails clocks (clock-pin slew at TT)
     - +11.3 (flow, extracted)
     - 0
     - +5.5 FF (flow, extracted)
     - 0
     - hold ECO 0 after its second round
     - 3,833
     - top_1_1.rst
   * - release 1.1 trial of the slew fix: station gates split in groups of 8 before the tree
     - d739df1 with the split moved ahead of the tree (not kept)
     - top
     - global route (scratch)
     - -0.2
     - -0.3
     - +11.6 FF
     - 0
     - not reached
     - 3,930
     - top_1_1.rst
   * - release 1.1 candidate: direct-drive station gates as ICGx4, rebuilt from the tree
     - 3dd290e (flow files as in 0a02d93)
     - top
     - GDS; SIGNOFF PASS nsrm_top (29)
     - +8.9 (sign-off)
     - 0
     - +8.8 FF (sign-off)
     - 0
     - hold ECO 0 after its first round
     - 3,842
     - top_1_1b.rst
   * - release 1.1: make release from a clean checkout
     - 0a02d93
     - both
     - GDS; signoff: PASS under the release bars (slice 29, top 30)
     - +8.9 top, +6.1 slice (sign-off)
     - 0
     - +8.8 top, +3.1 slice (sign-off)
     - 0
     - 0 (sign-off drc passes)
     - 3,842 top, 4,199 slice
     - release_1_1.rst
   * - release 1.2 measurement: the new slice flow on the 1.1 outline
     - 84db3c9 (flow files, SRAM delay buffers as before)
     - slice
     - fill (not signed off)
     - +0.7 (flow, extracted)
     - 0
     - +2.9 FF (flow)
     - 0
     - 0 (router)
     - 3,972
     - slice_1_2_measure.rst
   * - release 1.2 slice, first build on 104.382 x 123.93 um
     - 84db3c9
     - slice
     - GDS; SIGNOFF FAIL nsrm_slice (slack, electrical on scan_in[0])
     - +1.0 (sign-off)
     - 0
     - -21.6 SS (sign-off)
     - 0
     - 0 (sign-off drc passes)
     - 3,975
     - slice_1_2.rst
   * - release 1.2 slice: scan_in buffers kept, post-route hold ECO
     - 6084def
     - slice
     - GDS; SIGNOFF PASS nsrm_slice (28)
     - +2.2 (sign-off)
     - 0
     - +5.4 FF (sign-off)
     - 0
     - 0 (sign-off drc passes)
     - 3,980
     - slice_1_2.rst
   * - release 1.2 top on the first 1.2 slice's views (probe)
     - 6084def
     - top
     - global route (scratch)
     - -0.6 (flow mode), +0.1 (func)
     - -1.9
     - +9.8 FF
     - 0
     - not reached
     - 3,816
     - top_1_2.rst
   * - release 1.2 top on the signed-off slice
     - 6084def
     - top
     - timing ECO after detailed routing; hold ECO not finished
     - +1.4 (flow, extracted)
     - 0
     - +0.8 (flow)
     - 0
     - 0 (router)
     - 3,850 (before the hold ECO)
     - top_1_2.rst
   * - release 1.2 top with the slew ECO's clock part (first complete 1.2 top)
     - 55eebb9 and the slew ECO's clock part
     - top
     - GDS; sign-off FAIL on ``electrical`` alone (5 pins over 320 ps)
     - +2.0 (flow); flat +2.0
     - 0
     - +2.5 FF (flow); flat +17.7 SS, +5.4 FF
     - 0
     - 0 (router)
     - 3,855
     - top_1_2.rst
   * - release 1.2 top with the slew ECO's split nets (second complete 1.2 top)
     - e3ad263
     - top
     - GDS; SIGNOFF PASS nsrm_top (29 passed)
     - +2.3 (sign-off); flat +2.3
     - 0
     - +6.4 (sign-off); flat +17.7 SS, +5.4 FF
     - 0
     - 0 (sign-off drc passes)
     - 3,858
     - top_1_2.rst
   * - release 1.2: make release from a clean checkout
     - 7c4a650
     - both
     - GDS; signoff: PASS under the release bars (slice 29, top 30)
     - +2.3 top, +2.2 slice (sign-off)
     - 0
     - +6.4 top, +5.4 slice (sign-off)
     - 0
     - 0 (sign-off drc passes)
     - 3,858 top, 3,980 slice
     - release_1_2.rst
   * - 1.3: make signoff stages in this checkout, sign-off runs again
     - d3839bc (RTL), f6288ee (sign-off)
     - both
     - GDS; SIGNOFF PASS slice 29, top 30, every own check passing
     - +12.9 top, +7.6 slice (sign-off)
     - 0
     - +9.6 top, +4.6 slice (sign-off)
     - 0
     - 0 (sign-off drc passes)
     - 3,852 top, 4,019 slice
     - slice_1_3.rst, top_1_3.rst
