Top with the clock ECO
======================

The top's post-route stages were run again by ``make top-gds`` from the
routed database of ``top_feed.rst`` (stage ``8_2_eco``, whose inputs are
unchanged), with the hold ECO stage of commit 6b8974d. The stages before it
were up to date, so the layout is that of commit 6b8974d; the slice is that of
``slice_outline.rst`` (commit f12200f, unchanged). The stage ran on 8 threads
and its detailed routes on 12.

Cause
-----

The layout of ``top_feed.rst`` signed off, but the project's flat checks
missed at SS skew (106.3 ps) and hold on two paths from input ports (-0.9 ps
at SS, -1.5 ps at FF). Flat sessions of that layout, and sessions of the top
alone at one corner, gave the cause:

- the slices' registers sat earlier than the top's as a group: late-rise mean
  488.9 ps over the slices against 517.9 ps at the top (SS), with ``u_slice4``
  and ``u_slice5`` earliest (456.8 and 460.8 ps) and the return stations of
  the merge latest (563.1 ps);
- a port's minimum input delay counts from the register nearest the mean
  clock arrival of the level's registers. Flat timing, with the slices'
  registers in it, put that mean at 456.3 ps (SS) and 281.4 ps (FF), against
  479.2 and 289.5 ps in the top's own session, so ports launched 23 ps (SS)
  and 8 ps (FF) earlier in flat timing. ``scan_in[1]`` to
  ``u_command_skid.skid_data[52]`` had +18.4 ps at SS in the top's session and
  -0.9 ps flat; ``evt_data[4]`` to ``u_event_router.port_data[4]`` had +6.6 ps
  at FF in the top's session and -1.5 ps flat;
- the hold ECO had not repaired ``evt_data[4]``, which it judged above its
  15 ps port margin: its session loads both corners, and the reference
  register that the port budget then takes (``u_reg_core.address[0]``,
  nearest the mean at both corners) arrives 7.1 ps later at FF than the one
  that a session of FF alone takes, as the sign-off does (13.6 against 6.6 ps
  of hold slack on that path).

Moving the slices later as a group answers the first two: it raises the flat
mean, and it lifts the earliest sinks without touching the top's latest. The
boundary had room for it at the old layout (top's own session, ``flow``
mode): hold into the slices at FF at least 45.1 ps, setup out of them at SS
at least 108.7 ps.

Clock ECO
---------

Ahead of the hold cells, the stage now puts ``CLOCK_ECO_CELLS`` (1) BUFx2 in
front of each slice's clock-pin driver (``clkbuf_slice_u_sliceN``), one more
stage of the delay chain that the tree gave that slice, so that the pin
driver still sets the slew at the slice pin. The cells are chosen in the
extracted session and made on the routed database with the hold cells, on
nets of the clock's type and routing rule (8 cells, 0.58 um2, record
``inserted/clock_eco.txt``, not counted as hold cells).

The session reads the new cells without wires on the nets around them. For
seven slices it read the pin 14.4 to 18.3 ps later at SS; for ``u_slice6``
it read the pin 26.2 ps earlier. That slice's pin driver hangs directly on
the east row's trunk net (``clknet_trunk_east_row``, driven from 60 um away),
which lost its extracted wire in the session once one of its loads moved to
the new cell. The hold cells were chosen on that reading, so a few went on
paths out of ``u_slice6`` that extraction then found well met (the merge's
hold cells rose from 267 to 276). The nets that fed the pin drivers (the
near row's branch nets, the east row's trunk net and three delay-chain nets)
were routed again with the new cells, under their own routing rule.

Extracted on the final layout (the flow's clock report), the slice pins moved
as follows::

    slice pin (ps)    SS before  SS after   FF before  FF after
    u_slice0              269.4     289.2       162.8     173.6
    u_slice1              271.3     289.8       164.0     173.9
    u_slice2              276.9     299.1       170.0     182.2
    u_slice3              277.8     296.3       168.2     178.4
    u_slice4              262.9     281.6       165.9     176.3
    u_slice5              266.8     286.0       169.9     180.5
    u_slice6              287.0     302.4       198.4     205.3
    u_slice7              279.3     299.0       179.0     190.1

That is 15.4 to 22.2 ps at SS and 6.9 to 12.2 ps at FF; the top's registers
kept their clock within 1 ps (488.1 to 564.1 ps SS, 292.0 to 353.0 ps FF, against
488.2 to 563.1 and 292.0 to 353.1 ps before).

Hold ECO
--------

With the new clock the hold ECO found 56 endpoints under their margin and put
79 delay cells (5.76 um2) on them. Its first round stopped after 397 s with
DRT-1231 on ``u_completion_buffer.entry_result[445]$_DFF_P_/D``, a pin of the
untouched net ``u_completion_buffer.merge_data[39]``, as on the previous
layout; the second round routed all 144 nets in 3,056 s and ended with no
marker. The stage took 3,658 s. After re-extraction::

    hold_eco: after SS setup WNS 1.0 ps TNS 0.0 ps, hold WNS 6.5 ps TNS 0.0 ps
    hold_eco: after FF setup WNS 185.1 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps

The router's rework around the new cells took 0.8 ps of setup at SS (+1.8 ps
before, on an ICG enable path in the event router).

``make top-hold-report`` on the final top::

    class                         cells  area um2  share of top hold
    dispatch into the slices          0      0.00               0.0%
    8:1 result merge                276     20.12               3.6%
    scan hops                      5655    412.25              74.3%
    register port                   228     16.62               3.0%
    other                          1449    105.63              19.0%

    flat           2475.10 um2 of  37948.24 um2 (6.52%), 8 x nsrm_slice and nsrm_top

The flow's clock report adds the slice's own insertion (from its own run) to
each slice pin, which reads the slices' sinks about 22 ps later than flat
timing does (``insertion all`` 81.1 ps of skew at SS against 88.5 ps flat), so
the flat figures below are the ones that count.

Flat timing, before the run
---------------------------

Before the stage was written, the layout of ``top_feed.rst`` was read in
scratch sessions: flat (both netlists and parasitics of its sign-off run) and
the top alone on the slice's views, at SS and FF, one corner a session, and
the top with both corners loaded as the hold ECO loads them. They gave the
figures under Cause above and the boundary's room: in the top's session
(``flow`` mode), hold into the slices at FF at least 45.1 ps and setup out of
them at SS at least 108.7 ps.

Sign-off
--------

One whole run of ``signoff run signoff/nsrm_top.toml -j 12 --record`` on this
layout (about 38 minutes) passed every check::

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

Its recorded figures (``runs/signoff.csv``): setup slack +1.0 ps, hold slack
+4.6 ps, die 146,410 um2, cell area 4,375.7 um2, 223.3 mW.

Own checks
----------

``make signoff-own`` on the files of that sign-off run (and the slice's of
``slice_outline.rst``) ended ``signoff: PASS`` with ``signoff/pending`` empty:
both floorplan checks, cell_mix (hold cells 6.52% flat, 12.68% of the top's
own area), the reset checks on RTL and netlists, the scan shift through every
chain of both netlists, and flat_timing::

    PASS flat_timing_setup_ss: func SS WNS +1.0 ps TNS 0.0 ps; shift SS WNS +799.3 ps TNS 0.0 ps
    PASS flat_timing_hold_ss: func SS WNS +6.5 ps TNS 0.0 ps; shift SS WNS +6.5 ps TNS 0.0 ps
    PASS flat_timing_hold_ff: func FF WNS +4.6 ps TNS 0.0 ps; shift FF WNS +4.6 ps TNS 0.0 ps
    PASS clock_latency_ss: core_clk insertion delay at most 564.1 ps (u_completion_buffer.g_return[3].station_data[21]$_DFF_P_/CLK) over 9 groups, target 595 ps
    PASS clock_skew_ss: 88.5 ps from u_slice4/u_translate.decode_table[0]$_DFF_P_/CLK to u_completion_buffer.g_return[3].station_data[21]$_DFF_P_/CLK, target 100 ps
    PASS clock_latency_ff: core_clk insertion delay at most 353.0 ps (u_completion_buffer.g_return[4].station_data[27]$_DFF_P_/CLK) over 9 groups, target 595 ps
    PASS clock_skew_ff: 63.0 ps from u_slice0/u_translate.decode_table[0]$_DFF_P_/CLK to u_completion_buffer.g_return[4].station_data[27]$_DFF_P_/CLK, target 100 ps

The worst flat setup path is the same as before (``map_valid`` to the clock
gate enable of ``u_event_router.g_station[4]``, +1.0 ps at SS); the worst flat
hold endpoints are now scan hops between return stations of two slices
(``g_return[4]`` to ``g_return[0]`` at SS, ``g_return[6]`` to ``g_return[3]``
at FF), which the hold ECO held to its 5 ps margin. ``make handoff`` rebuilt
the hand-off views from this layout and its clock report
(``runs/clock_hold_report.txt``) gives the same flat figures on the flow's
own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous top (2f9bd25)
     - This top (6b8974d)
   * - sign-off
     - PASS, 29 checks
     - PASS, 29 checks
   * - flat setup SS, hold SS and FF
     - +1.8, -0.9, -1.5 ps
     - +1.0, +6.5, +4.6 ps
   * - flat insertion, SS and FF
     - 563.1, 353.1 ps
     - 564.1, 353.0 ps
   * - flat skew, SS and FF
     - 106.3, 74.0 ps
     - 88.5, 63.0 ps
   * - hold ECO cells, clock ECO cells
     - 72, none
     - 79, 8
   * - hold cells, top and flat
     - 12.67%, 6.52%
     - 12.68%, 6.52%
   * - own checks
     - OPEN (flat skew SS, flat hold SS and FF)
     - PASS

Release bars on these builds
----------------------------

``make release`` (``scripts/signoff.py all --build --release``) was run once
at commit cb30335 on the builds of this layout, whose stages were all up to
date: it is not a run from a clean checkout, and so not the release. Both
sign-off runs passed with the command's release bars, under which the
recorded figures are compared with ``runs/signoff.csv``::

    SIGNOFF PASS nsrm_slice: 29 passed (record 18 of 18, mutants 2 of 2, coverage 3 of 3)
    SIGNOFF PASS nsrm_top: 30 passed (record 19 of 19, mutants 2 of 2, coverage 3 of 3)
    signoff: PASS (both floorplans, flat_timing, cell_mix, reset_x_rtl, reset_x_netlist, scan_shift_slice, scan_shift_top)

The slice's run took 1,543 s at -j 4 (alone here, since make had nothing to
build), the top's 2,463 s at -j 12, and the own checks, four at a time,
about 1,100 s after it (``scan_shift_top`` the longest). From a clean
checkout the flow itself takes about 280 minutes (slice about 75, top about
200 with 87 of detailed routing and 61 of hold ECO), so the own checks now
start beside the top's sign-off run once its parasitics check has ended. A
second ``make release`` with that change (the commit that carries this
section) ended the same way, ``signoff: PASS``: the slice's run took 1,713 s,
the top's 2,580 s, and the own checks, started 555 s into it, ended about
17 minutes before it. A clean-checkout run should therefore take about
280 minutes of flow and 45 of the top's sign-off, the slice's sign-off
running beside the top's flow.

.. image:: pictures/top_clock_eco.png
