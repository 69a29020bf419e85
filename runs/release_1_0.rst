Release 1.0: make release from a clean checkout
===============================================

Release 1.0 is commit e5fd090. ``make release`` (``scripts/signoff.py all
--build --release``, that is ``make signoff`` with the sign-off command's
release bars) was run once in a fresh clone of that commit, with an empty
``build/`` that was a plain folder and not a link. make built both levels from
the RTL at the flow's pinned thread counts (4 and 8, 8 and 12 for routing),
the sign-off command judged the slice while make built the top
(``signoff run signoff/nsrm_slice.toml -j 4 --release``), then the top
(``signoff run signoff/nsrm_top.toml -j 12 --release``), and the project's own
checks ran on what those two runs wrote, four at a time, beside the top's run.
Under the release bars the recorded figures are compared with
``runs/signoff.csv`` and nothing may be open.

The run started at 21:28 UTC and ended at 03:07 UTC the next day (5 h 39 min
in all), at a load of up to 12 of the machine's 15 cores.

Verdicts
--------

::

    PASS make slice-abstract (4093 s)
    PASS make top-gds (13256 s)
    SIGNOFF PASS nsrm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS signoff_nsrm_slice (1389 s)
    PASS check_floorplan_slice (13 s)
    PASS check_floorplan_top (16 s)
    PASS flat_timing (485 s)
    PASS cell_mix (11 s)
    PASS reset_x_rtl (25 s)
    PASS reset_x_netlist (645 s)
    PASS scan_shift_slice (98 s)
    PASS scan_shift_top (1219 s)
    SIGNOFF PASS nsrm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS signoff_nsrm_top (3005 s)
    signoff: PASS

Both sign-off runs ran with ``--release`` and its report gives ``release:
true``. Under it the record check compared the recorded figures with
``runs/signoff.csv``: 18 of 18 at the slice and 19 of 19 at the top passed.
``signoff/pending`` was empty, so nothing was left open. The own checks'
``flat_timing`` printed one SKIP, as it has on every run: its flat clock-slew
item needs a clock-path transition limit in the SDC, which neither level's
SDC sets, so flat clock slew is not judged by the project; clock-pin slew is
judged per level by the sign-off command's clocks check (10 of 10 at the
slice, 16 of 16 at the top).

The locked limits
-----------------

The clone was made on the scratch disk, where the project's locked limits did
not lie beside the checkout, so the slice's run marked its lock check N/A:
nothing was compared there. The locked limits were then put
beside the clone, unchanged, before the top's run began: ``signoff lock`` in
the clone printed ``LOCK PASS`` (0 of 2 locked files missing or changed), and
``signoff run signoff/nsrm_slice.toml --only lock`` with an output folder of
its own passed the lock check (2 of 2), so the slice's limits files at the
release commit are the locked ones. The top's run compared the lock itself
(``PASS lock 2 of 2 items passed``).

Reproducibility
---------------

Every stage of both levels was compared, by SHA-256 of its database and its
stage hash, with the builds behind the records ``slice_outline.rst`` (slice,
commit f12200f) and ``top_clock_eco.rst`` (top, commit 6b8974d):

- every stage hash and every database of the slice (``2_1_init.odb`` to
  ``final.odb``), its netlists, LEF and the Liberty views at SS, TT and FF
  are bit for bit the same;
- the slice's SPEF files differ only in their ``*DATE`` line, and its GDS only
  in its 105 BGNLIB and BGNSTR records, which carry the date;
- every stage hash (32) and every database of the top, ``2_1_init.odb`` to
  ``final.odb`` with ``routed_hold.odb`` of the hold ECO, and its netlists are
  the same; its SPEF files differ only in their ``*DATE`` line and its GDS
  only in its 143 BGNLIB and BGNSTR records.

So the layouts that the README describes are those that a clean checkout of
the release commit builds, and the recorded figures reproduce exactly.

Figures
-------

Sign-off figures, as both runs wrote them (the same as ``runs/signoff.csv``)::

    nsrm_slice  setup +6.1 ps  hold +3.1 ps  die 13,356 um2  cells 23,898  cell area 4,198.5 um2  27.1 mW
    nsrm_top    setup +1.0 ps  hold +4.6 ps  die 146,410 um2  cell area 4,375.7 um2  223.3 mW

    ir  slice  VDD 0.44%  VSS 0.40%  (at most 1%)
    ir  top    VDD 1.27%  VSS 1.30%  (at most 2%)
    drc slice  36 of 143 windows, top 304 of 1519 windows (the command's draw)

The own checks, on the files that the two sign-off runs wrote::

    PASS flat_timing_setup_ss: func SS WNS +1.0 ps TNS 0.0 ps; shift SS WNS +799.3 ps TNS 0.0 ps
    PASS flat_timing_hold_ss: func SS WNS +6.5 ps TNS 0.0 ps; shift SS WNS +6.5 ps TNS 0.0 ps
    PASS flat_timing_hold_ff: func FF WNS +4.6 ps TNS 0.0 ps; shift FF WNS +4.6 ps TNS 0.0 ps
    PASS clock_latency_ss: core_clk insertion delay at most 564.1 ps, target 595 ps
    PASS clock_skew_ss: 88.5 ps from u_slice4/u_translate.decode_table[0]$_DFF_P_/CLK to u_completion_buffer.g_return[3].station_data[21]$_DFF_P_/CLK, target 100 ps
    PASS clock_latency_ff: core_clk insertion delay at most 353.0 ps, target 595 ps
    PASS clock_skew_ff: 63.0 ps from u_slice0/u_translate.decode_table[0]$_DFF_P_/CLK to u_completion_buffer.g_return[4].station_data[27]$_DFF_P_/CLK, target 100 ps
    PASS hold_buffer_area: 6.52% of cell area (8 x 240.1 + 554.6 um2 of 37964.0 um2), target under 10.0%
    PASS slvt_share: 0.49% of cells (8 x 121 + 353 of 267732), target at most 35.0%
    check_floorplan nsrm_slice: 15 passed, 0 failed
    check_floorplan nsrm_top: 14 passed, 0 failed
    reset_x rtl: 18 passed, 0 failed
    reset_x netlist: 18 passed, 0 failed
    scan_shift nsrm_slice: 5 passed, 0 failed
    scan_shift nsrm_top: 38 passed, 0 failed

These are the figures of ``slice_outline.rst`` and ``top_clock_eco.rst``,
to the last digit printed.

Run times
---------

The slice's flow took 4,093 s (detailed routing 2,974 s), its
sign-off run 1,389 s beside the top's flow. The top's flow took 13,256 s:
detailed routing 6,555 s and the hold ECO stage 4,223 s (its first round
534 s, stopped by DRT-1231 on the D pin of
``u_completion_buffer.entry_result[445]`` as
before), both longer than on the builds of the records (about 5,140 s and
3,658 s), since the slice's sign-off run shared the machine with them. The
top's sign-off run took 3,005 s at -j 12, and the own checks, started beside
it once its parasitics check had ended, ended before it (``scan_shift_top``
the longest, 1,219 s).

Hand-off views
--------------

``make handoff`` was then run in the same clone, on the builds of the release
run (stages up to date), and ended with ``clock_report: 5 passed, 0 failed``.
Its 33 files were compared by SHA-256 with the hand-off views built on the
layout of ``top_clock_eco.rst``: the LEF, the Liberty views at SS, TT and FF,
the netlists, the SDC files by mode and the pin and scan-chain files are the
same. The others differ only where they carry the date, the commit or the
build folder: the GDS files (date records), the SPEF files (``*DATE``), the
SDC read logs (paths), the pin table and ``integration.rst`` (its header names
commit e5fd090 instead of 6b8974d) and the clock and hold report (commit and
run folders in its header and on each verdict line; every figure the same).
So ``runs/clock_hold_report.txt`` and the pin table in ``doc/integration.rst``,
written on the build of commit 6b8974d, give the release's figures.

The layout is that of ``top_clock_eco.rst``, bit for bit, so its picture
stands for this build as well:

.. image:: pictures/top_clock_eco.png
