Top of release 1.1: hold and clock recovery
===========================================

The top was built again by ``make top-gds`` with the flow files of release
1.1, from the placement of release 1.0 (the stages up to ``4_4_place`` are
unchanged but for the name of the location stitch's chain report). The slice
is the layout of release 1.0: every slice stage was up to date, and its
sign-off run on this build ends ``SIGNOFF PASS nsrm_slice: 29 passed``, the
lock compared. The stages ran on 8 threads and the routers on 12. The
baseline of both levels' hold cells is ``release_1_1_baseline.rst``.

.. image:: pictures/top_1_1.png

What changed
------------

- The top's chains are stitched again on the built tree (stage
  ``7_1_stitch``): in each band, the registers of one leaf in a row and the
  leaves in falling order of clock arrival at FF, within a 6 ps window taking
  the leaf that shares the most of the tree with the last one.
- Hold repair after the tree and at global route, and the post-route hold
  ECO, take the RVT delay cells ``HB1xp67`` to ``HB4xp67``.
- The tree stage balances at SS and FF, against the slices' insertion as flat
  timing read it on release 1.0, builds the stage of release 1.0's clock ECO
  ahead of each slice pin driver, and sends station clusters to their own
  slice's registers. The stations' clock gates drive their registers
  directly. The post-route clock ECO is gone.
- The hold ECO lists its misses one corner a session.

The plan gives each in full (sections "Test", "Clock" and "Routing and timing
ECO").

Runs
----

A first build of these changes, without the direct-drive station gates, went
to global route: 928 hold cells (69.3 um2, 1.78% of the top's cell area),
setup +0.1 ps, hold +11.9 ps at FF. Its latest registers were the merge's
``g_return[3]``, at 644.9 ps at SS in the global-route estimate (605.1 ps in
release 1.0), fed from ``u_slice3``'s branch 94 um west to their gate and
back east below it. Its detailed routing was stopped 35 minutes in, and the
direct drive went into the build of this record, which a scratch run had
taken to global route first with the same figures as below. ::

    stage (SS unless marked)       1.0            1.1
    hold cells after the tree      5,753          573 (45.4 um2)
    hold cells after global route  7,529 (548.9 um2, 12.56%)  750 (55.9 um2, 1.46%)
    setup WNS, global route        -0.1 ps        -0.4 ps
    hold WNS FF, global route      -3.5 ps        +4.4 ps
    delay cells in the tree        1,271          1,051
    top registers, global route    544.9 to 605.1 527.4 to 623.5 ps

Detailed routing took 4,108 s and ended with no marker. The timing ECO swapped
90 cells (setup -42.8 to +0.3 ps). The hold ECO listed 1 endpoint at SS and 88
at FF (15 ps margin from ports, 5 ps elsewhere), put 109 delay cells on them
(74 ``HB1xp67``, 32 ``HB2xp67``, 3 ``HB3xp67``, 6.91 um2), and routed them in
two rounds: the first stopped after 2,463 s with DRT-1231 on
``dsp_data[95]$_DFF_P_/SE`` and released ``scan_en_tree_0_23_net``, the
second routed 198 nets in 3,258 s with no marker. Its routes took 1.1 ps of
setup at SS::

    hold_eco: after SS setup WNS -0.8 ps TNS -0.8 ps, hold WNS 19.6 ps TNS 0.0 ps
    hold_eco: after FF setup WNS 188.2 ps TNS 0.0 ps, hold WNS 5.5 ps TNS 0.0 ps

Flat timing of that layout missed twice: setup -0.8 ps at SS
(``map_slice[0]`` to ``q_resp_data[11]``), and skew 112.4 ps at SS, from
``u_slice3``'s earliest register (471.1 ps) to the merge's ``g_return[3]``
at 583.5 ps. Those registers are the two groups of the gate's copies in the
strip over ``u_slice1``, fed 176 um from ``u_slice3``'s branch through four
repeaters and given five delay cells each by the balancing, which reads the
feeds with the M5 estimate. The stage ``8_2_trim`` then swapped 9 of their
clock cells to SLVT (8 delay cells and the leaf driver ``clkbuf_near_22``),
which needs no new wire, and one more round of the timing ECO's setup swaps
took 13 cells to SLVT::

    clock_trim: slices' earliest register about 477.1 ps, limit 562.1 ps
    clock_trim: before, latest register 583.5 ps
    clock_trim: 9 clock cells to swap, latest register 561.2 ps against 562.1 ps
    vt_eco: before setup WNS -0.8 ps, hold WNS 5.5 ps, hold TNS 0.0 ps
    vt_eco: after setup WNS 11.3 ps, hold WNS 5.5 ps, hold TNS 0.0 ps

Scan chains
-----------

The second stitch left 123 of the 4,932 scan inputs under 8 ps of hold slack
at FF and 14 at SS, before any hold cell, and one hop below -30 ps, which took
the lockup ``scan_lockup_0`` (``u_completion_buffer.entry_result[722]`` to
``g_return[2].station_data[20]``, -45.3 ps at SS)::

    scan_restitch: chain 0 core_clk, 1209 registers, 0 lockups, 6095 um between registers
    scan_restitch: chain 1 core_clk, 1209 registers, 0 lockups, 6490 um between registers
    scan_restitch: chain 2 core_clk, 1209 registers, 1 lockups, 6214 um between registers
    scan_restitch: chain 3 core_clk, 1208 registers, 0 lockups, 4436 um between registers
    scan_restitch: chain 4 reg_clk, 97 registers, 0 lockups, 228 um between registers

The chains stitched by location were 2,492 to 3,295 um long, so the second
stitch adds about 12 mm of scan wire.

Hold cells by class
-------------------

``make top-hold-report`` on the final top::

    class                       1.0 cells  um2       1.1 cells  um2
    dispatch into the slices          0    0.00             0    0.00
    8:1 result merge                276   20.12            41    2.57
    scan hops                      5655  412.25           230   13.75
    register port                   228   16.62            47    2.74
    other                          1449  105.63           541   43.78
    all                            7608  554.62           859   62.84

    nsrm_top         62.84 um2 of   3833.13 um2 (1.64%)
    nsrm_slice      240.06 um2 of   4196.65 um2 (5.72%)
    flat           1983.32 um2 of  37406.32 um2 (5.30%), 8 x nsrm_slice and nsrm_top

Most of what is left serves paths from input ports (``other``), whose
minimum input delay counts from the mean clock arrival of the top's
registers.

Clock
-----

The flow's clock report on the final top (extracted; its slice sinks add the
slice's own report and read later than flat timing)::

    slice pin (ps)   1.0 SS   1.1 SS   1.0 FF   1.1 FF
    u_slice0          289.2    284.1    173.6    174.7
    u_slice1          289.8    283.4    173.9    174.7
    u_slice2          299.1    297.3    182.2    183.6
    u_slice3          296.3    282.3    178.4    171.8
    u_slice4          281.6    280.0    176.3    177.6
    u_slice5          286.0    280.2    180.5    177.7
    u_slice6          302.4    289.1    205.3    186.4
    u_slice7          299.0    285.4    190.1    180.9
    top registers     488.1 to 564.1 (mean 517.8)   481.5 to 561.2 (mean 508.0) at SS
                      292.0 to 353.0 (mean 310.9)   285.9 to 343.9 (mean 306.5) at FF

The slice pins spread 17.3 ps at SS and 14.6 ps at FF, against 20.8 and
31.7 ps in release 1.0, with no post-route clock cell.

Flat timing
-----------

The project's flat check on the final layouts (both netlists, the flow's
extracted parasitics of each level, func and shift, one corner a session)::

    figure (ps)                  1.0            1.1 before the trim   1.1
    setup SS, func               +1.0           -0.8                  +11.3
    hold SS, func and shift      +6.5           +10.8                 +10.8
    hold FF, func and shift      +4.6           +5.2                  +5.2
    insertion SS, at most        564.1          583.5                 561.2
    skew SS                      88.5           112.4                 90.1
    insertion FF, at most        353.0          351.3                 343.9
    skew FF                      63.0           65.4                  58.0

The ten worst flat setup paths at SS in func, from scratch flat sessions of
both netlists with the flow's extracted parasitics of each level (launch is
the late arrival at the start register's clock pin, capture the early arrival
at the endpoint's, in ps). Release 1.0::

    slack  launch capture  startpoint -> endpoint
     +1.0   528.1   370.9  map_valid -> u_event_router.g_station[4].u_gate.u_icg/ENA
     +4.3   533.2   447.7  u_event_router.port_data[14] -> vec_data[3]
     +7.3   519.1   439.6  alloc_nlb[6] -> dsp_data[360]
     +9.5   516.6   440.0  alloc_token -> dsp_data[367]
    +12.2   504.2   363.0  u_slice3/completion_function[0] -> u_slice3/u_interrupts.g_function[5].u_bits.u_gate.u_icg/ENA
    +12.2   497.0   356.4  the same in u_slice0
    +12.2   497.7   356.8  the same in u_slice1
    +12.5   533.2   448.0  u_event_router.port_data[14] -> vec_data[13]
    +12.8   491.0   351.4  the same gate path in u_slice5
    +12.8   486.7   348.1  the same gate path in u_slice4

Release 1.1::

    slack  launch capture  startpoint -> endpoint
    +11.3   527.1   442.6  map_slice[2] -> u_queue_sequencer.vec_pool_count[13]
    +11.7   527.1   447.4  map_slice[2] -> u_queue_sequencer.vec_pool_count[9]
    +11.9   506.9   420.2  alloc_token -> dsp_data[192]
    +12.1   527.1   447.3  map_slice[2] -> u_queue_sequencer.vec_pool_count[8]
    +12.2   497.0   356.6  u_slice6/completion_function[0] -> u_slice6/u_interrupts.g_function[5].u_bits.u_gate.u_icg/ENA
    +12.2   488.1   349.7  the same in u_slice5
    +12.2   487.9   349.7  the same in u_slice4
    +13.0   488.9   351.0  the same in u_slice7
    +13.8   527.1   442.8  map_slice[2] -> seq_read_data[1]
    +13.9   484.0   345.7  the same gate path in u_slice0

The gate of the event router's ``g_station[4]`` now drives 11 of its
registers directly and its copy ``clkgate_direct_58`` the other 10. Its
clock pin arrives at 464.9 ps late at SS and its registers at 498.0 to
498.3 ps, a lead of 33 ps (62 to 65 ps in release 1.0), and its enable has
+49.7 ps of setup slack (+1.0 ps). The slices' own gate paths (five of the
ten) lie inside the slice, whose layout stays as released.

Sign-off
--------

``signoff run signoff/nsrm_slice.toml -j 4`` on the slice of this build ends
``SIGNOFF PASS nsrm_slice: 29 passed``, the lock compared. ``signoff run
signoff/nsrm_top.toml -j 12 --record`` on the top fails one check and could
not finish another::

    FAIL  clocks       14 of 16 items passed, 995 s
            fail slew/func/TT: 68.983 ps (at most 60), u_completion_buffer.g_return[2].station_data[19]$_DFF_P_/CLK; 31 of 4939 pins over
            fail slew/shift/TT: 68.983 ps (at most 60), u_completion_buffer.g_return[2].station_data[19]$_DFF_P_/CLK; 31 of 4939 pins over
    ERROR routing      5 of 6 items passed, 1218 s
            error rules: openroad exited with -9

The pins over the limit hang on the nets of the direct-drive station gates
(``g_return[2]``'s own gate with 16 registers, 69.0 ps at TT in a session of
the top alone, ``clkgate_direct_10`` 61.0 ps) and on the leaf net of
``u_slice1``'s gated tap, which now reaches the gates' copies too. The
release 1.0 tree had these registers on buffers of the tree builder below
each gate. A trial swap of those nets' drivers to SLVT on the routed database
read the worst pin 1.6 ps better, since the slew comes from the wires, so the
fix belongs in the tree stage: smaller groups, and the copies' clock pins on
buffers of their own. That needs the top built again from the tree, and it
was not done in this run. The routing check's router was killed by the
kernel for memory (``oom-kill`` of openroad.bin at 9.3 GB resident) while the
own checks and a scratch timing session shared the machine. Run again alone
with an output folder of its own (``signoff run signoff/nsrm_top.toml --only
routing``), it passed::

    PASS  routing      6 of 6 items passed, 510 s

Every other check that finished passed: lock, size, structure (one latch
listed), design, bench, equiv, coverage, crossings, placement, gatesim,
grid, macros, parasitics, electrical, power, slack (36 of 36), corners, rtl,
mutants, lvs, exceptions, constrained, sdc, ir and drc. The whole run ended
``SIGNOFF FAIL nsrm_top (not signed off): 27 passed; failed: routing,
clocks``, and wrote its figures to ``runs/signoff.csv`` (``--record``). The own checks on the same
build pass both floorplans (the chain rules with the lockup), ``flat_timing``
(the figures above), ``cell_mix`` (hold cells 5.30% flat, SLVT 0.46%),
``reset_x`` on RTL and netlist, and the scan shift of both levels, in which
the top's chain 2 holds the lockup::

    PASS scan_shift_nsrm_top: chain 2 on core_clk, depth 1209 with 1 lockup, 65 bits out after 1209 shift edges, inverted

A first try at the fix
----------------------

A scratch run took the tree stage to global route with the station gates
split before the tree instead, in groups of at most 8, each copy named after
its gate so that it keeps its station's tap, and no tree below the gates'
own nets. The tree builder then clocked the copies, but worse than before::

    at global route                  this build     groups of 8 before the tree
    clock delay cells in the tree    1,051          2,115
    top registers, SS                527.4 to 623.5 539.6 to 648.9 ps
    clock pins over 60 ps at TT      106            27
    worst clock-pin slew at TT       80.6 ps        126.3 ps (the clock pin of g_entry[6]'s result gate)

(The global-route estimate reads clock-pin slew high: on release 1.0 it
gave 74.6 ps and 21 pins over 60 ps for a layout that the clocks check
passed.) The register target rose to 510.5 ps at SS, the balancing doubled
its delay cells, and a gate of the completion buffer lost its clock slew, so
the change was not kept and the flow stays as built here. A fix that keeps
the copies off the gated taps' trees and gives the tree builder the copies'
pins in its clusters is still to be found.

What was not checked
--------------------

The tree's M5 estimate of long feeds was not corrected in the tree stage: the
clock trim answers it after routing, so release 1.1 still has a post-route
clock fix, of another kind than release 1.0's clock ECO. ``make release`` was
not run, and the hand-off views were not rebuilt.

The clock-pin slew was then fixed by giving the direct-drive gates ``ICGx4``
in the tree stage; that build and its sign-off are ``top_1_1b.rst``.
