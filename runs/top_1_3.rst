Top of release 1.3
==================

The top of release 1.3 carries three of the four repairs of the RTL
(``doc/design_review.rst``, rows Z1, Z2 and Z4): the dispatch counts the
commands ahead of a token, the completion buffer retires a token as the
``cmd_out`` register frees, and the port handshakes are masked by the timed
synchronizer flop. It stands on the slice of ``slice_1_3.rst`` with the
floorplan, tree and ECO stages of release 1.2.

Build
-----

``make signoff`` built the top after the slice, from synthesis, with the RTL
of commit d3839bc and the flow files of release 1.2, 4 threads and 8 for
detailed routing, beside the slice's sign-off run. Synthesis gives 14,534
logic cells and 4,941 registers. The floorplan is that of release 1.2::

    outline 477.528 x 298.455 um, slices 104.382 x 123.930 um, north strip 32.595 um
    channels 11.922 11.922 11.970 11.970 11.970 11.970 12.000 um

The second stitch put no lockup latch in any chain. The tree's report on
global routes, which reads registers about 40 to 55 ps later than
extraction (``top_1_2.rst``)::

    insertion top      SS  4841 pins  min  531.5  mean  551.4  max  579.2 ps
    insertion all      SS  min  531.5  max  632.8  skew 101.2 ps
    insertion all      FF  min  317.2  max  397.7  skew  80.5 ps

Global routing left no overflow (598,132 um), and repair on its routes ended
at setup +0.2 ps at SS and hold +12.0 ps at FF. Detailed routing took
3,649 s and ended with no marker::

    markers  12939  1999  1431  ...  7  7  0

Slew ECO
--------

The clock part moved one driver up to the largest buffer and left five
clock-gate pins over its 57 ps bound::

    slew_eco: round 1, 5 clock pins over 57.0 ps at TT, worst 70.3 ps
    slew_eco: ... clkbuf_near_9 BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L
    slew_eco: round 2, 5 clock pins over 57.0 ps at TT, worst 66.0 ps
    slew_eco: ... clkbuf_near_9 BUFx16f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L
    slew_eco: round 3, 5 clock pins over 57.0 ps at TT, worst 63.3 ps
    slew_eco: left: u_completion_buffer.g_entry\[8\].u_request_gate.u_icg/CLK 63.3 ps on clknet_near_9, its driver clkbuf_near_9 BUFx24_ASAP7_75t_L has no larger size

The tree had moved 23 of the 29 clock pins of a leaf net, the request gates
of the completion buffer's entries, to ``clkbuf_near_9`` (47.4 fF of pins,
13.5 um from their driver), and the routed net spreads them over about
60 um of the strip. No single buffer drives that wire under 60 ps at TT.

The signal part split four nets whose wire took a load over 288 ps at SS and
listed 17 pins that their drivers set, at 288 to 348 ps, for the timing ECO
after it. The router's first round stopped on a pin with no access point
(``DRT-1231`` on ``dsp_data[146]$_DFF_P_/D``), and the route's loop took
that net into its second round.
The second round routed the ten nets with no marker.

The timing ECO then swapped 273 cells for setup and 6 slew drivers (the
INVx1 drivers among the pins that their drivers set), which the hold ECO
takes::

    vt_eco: before setup WNS -49.6 ps, hold WNS 2.1 ps, hold TNS 0.0 ps
    vt_eco: after setup WNS 12.5 ps, hold WNS 2.1 ps, hold TNS 0.0 ps
    hold_eco: before SS setup WNS 12.5 ps TNS 0.0 ps, hold WNS -4.6 ps TNS -15.4 ps
    hold_eco: before FF setup WNS 194.7 ps TNS 0.0 ps, hold WNS -1.8 ps TNS -3.2 ps

The hold ECO put 67 delay cells (4.04 um2) on the listed endpoints.

A clock split that was not finished
-----------------------------------

For ``clknet_near_9`` a change of the slew ECO's clock part was tried in a
copy of this build: a net still over with its largest driver gets a copy of
that driver on the same input net, which takes the half of the pins beyond
their median along the longer side of their box and stands at their centre
(11 of the 23 pins, at (96.5, 295.2), 30.5 um from the driver). Its place
step ran, but its route was stopped in its second round, before any timing
or slew figure of it existed, so that the build above could finish within
the session. It is not in the flow.

The hold ECO's first route round stopped on another pin with no access
point (``u_completion_buffer.entry_request[1094]$_DFF_P_/D``) and its second
round routed the cells with no marker (stage 3,346 s)::

    hold_eco: after SS setup WNS 12.9 ps TNS 0.0 ps, hold WNS 22.1 ps TNS 0.0 ps
    hold_eco: after FF setup WNS 194.9 ps TNS 0.0 ps, hold WNS 9.6 ps TNS 0.0 ps

``make top-gds`` ended at 21:15 UTC. The tree's report on the final routes
(the slices from their views)::

    insertion top      SS  4841 pins  min  481.4  mean  508.0  max  540.6 ps
    insertion all      SS  min  481.4  max  595.5  skew 114.0 ps
    insertion all      FF  min  287.4  max  367.8  skew  80.4 ps

.. image:: pictures/top_1_3.png
   :width: 600

Own checks
----------

``make signoff-own`` ran the project's checks on this build once the top's
sign-off had passed its routing check, all passing::

    PASS flat_timing_setup_ss: func SS WNS +8.8 ps TNS 0.0 ps; shift SS WNS +827.7 ps TNS 0.0 ps
    PASS flat_timing_hold_ss: func SS WNS +12.3 ps TNS 0.0 ps; shift SS WNS +12.3 ps TNS 0.0 ps
    PASS flat_timing_hold_ff: func FF WNS +6.7 ps TNS 0.0 ps; shift FF WNS +6.7 ps TNS 0.0 ps
    PASS clock_latency_ss: core_clk insertion delay at most 562.8 ps over 9 groups, target 595 ps
    PASS clock_skew_ss: 90.5 ps, target 100 ps
    PASS clock_latency_ff: core_clk insertion delay at most 356.5 ps over 9 groups, target 595 ps
    PASS clock_skew_ff: 69.1 ps, target 100 ps
    PASS clock_gate_slew_tt: 0 of 399 clock-gate CLK pins over 60 ps, worst 56.8 ps at u_completion_buffer.g_entry[8].u_request_gate.u_icg/CLK on clknet_near_9
    PASS memory_clock_slew_tt: 0 of 48 SRAM clock pins over 60 ps, worst 43.2 ps
    PASS hold_buffer_area: 0.63% of cell area (8 x 20.3 + 64.2 um2 of 36004.4 um2), target under 10.0%
    PASS slvt_share: 0.67% of cells (8 x 149 + 415 of 240203), target at most 35.0%

The scan shift passes through every chain of both levels (the top's chain 2
with one lockup), and the four-state reset checks pass at RTL and on the
netlist. The gates of ``clknet_near_9`` read 56.8 ps at TT with the
parasitics of the sign-off run, where the slew ECO's own extraction had read
63.3 ps. The own check judges the sign-off parasitics, so the pins pass, with
3.2 ps to spare, and the clock split above is not needed for this build.

Sign-off
--------

``make signoff``'s own run of the top was replaced, as it started, by
``signoff run signoff/nsrm_top.toml -j 8 --out build/signoff/nsrm_top
--record``, so that the new figures were recorded in the same run. It ended
``SIGNOFF FAIL nsrm_top (not signed off): 28 passed; failed: levels``::

    fail nsrm_slice: build/signoff/nsrm_slice/report.json says FAIL

Every check of the top itself passed: ``slack`` 36 of 36 (setup +12.9 ps,
hold +9.6 ps), ``electrical`` 13 of 13, ``clocks``, ``drc``, ``lvs``,
``routing``, ``ir`` (1.20%), ``mutants`` and ``gatesim``. ``levels`` reads
the slice's report under ``build/signoff``, which is that of ``make
signoff``'s slice run, failed on its record alone (``slice_1_3.rst``); the
slice's recording run, which passed, had written to a folder of its own.
The slice's sign-off was therefore run again into ``build/signoff``, now
against its renewed record, and the top's once more beside it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2
     - Release 1.3
   * - setup, hold
     - +2.3 ps, +6.4 ps
     - +12.9 ps, +9.6 ps
   * - top cell area
     - 3,858 um2
     - 3,852.3 um2
   * - wire length
     - 555,948 um
     - 548,388 um
   * - power
     - 223.21 mW
     - 223.51 mW
   * - IR drop VDD
     - 1.20%
     - 1.20%
   * - register clock-pin slew at TT
     - 40.6 ps
     - 39.0 ps

The second runs, both at commit f6288ee with the same builds, ended::

    SIGNOFF PASS nsrm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nsrm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's run wrote to ``build/signoff/nsrm_slice``, where ``levels``
reads it, and its ``record`` compared 18 of 18 figures. The top's run
(``signoff run signoff/nsrm_top.toml -j 10``, its own output folder) passed
``levels`` and compared 19 of 19 recorded figures, with the figures of the
recording run to the last digit printed.
