Release 1.1: make release from a clean checkout
===============================================

Release 1.1 is commit 0a02d93. ``make release`` (``scripts/signoff.py all
--build --release``) was run once in a fresh clone of that commit on the
scratch disk, with the project's locked limits beside the checkout and an
empty ``build/`` that was a plain folder and not a link. Copying the locked
files into the clone (``rsync -rl --exclude pending``) changed no file. make
built both levels from the RTL at the flow's pinned thread counts (4 and 8,
8 and 12 for routing), the sign-off command judged the slice while make built
the top (``signoff run signoff/nsrm_slice.toml -j 4 --release``), then the
top (``signoff run signoff/nsrm_top.toml -j 12 --release``), and the own
checks ran on what those runs wrote, four at a time, once the top's routing
check had ended. Under the release bars the recorded figures are compared
with ``runs/signoff.csv`` and nothing may be open.

The run started at 16:48 UTC and ended at 20:10 UTC (3 h 22 min).

Verdicts
--------

::

    PASS make slice-abstract (2956 s): exit 0
    PASS make top-gds (6851 s): exit 0
      SIGNOFF PASS nsrm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS signoff_nsrm_slice (998 s): SIGNOFF PASS
    PASS check_floorplan_slice (10 s)
    PASS check_floorplan_top (15 s)
    PASS flat_timing (406 s)
    PASS cell_mix (9 s)
    PASS reset_x_rtl (29 s)
    PASS reset_x_netlist (477 s)
    PASS scan_shift_slice (95 s)
    PASS scan_shift_top (938 s)
      SIGNOFF PASS nsrm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS signoff_nsrm_top (2163 s): SIGNOFF PASS
    signoff: PASS

Both reports give ``release: true``. The lock check compared the locked
files at both levels (3 of 3 items each), and the record check compared the
recorded figures with ``runs/signoff.csv``: 18 of 18 at the slice and 19 of
19 at the top. ``signoff/pending`` was empty. The top's own checks started at
19:50, when its routing check had ended (1,121 s into its run), and were done
before its DRC (2,152 s).

Figures
-------

From the two sign-off reports and the own checks of this run::

    slice: setup +6.1 ps, hold +3.1 ps; clock-pin slew 30.807 ps at TT, 0 of 4554 pins over
    top:   setup +8.9 ps, hold +8.8 ps, slack 36 of 36; clock-pin slew 41.089 ps at TT, 0 of 4938 pins over
    top:   cell area 3,842.5 um2, power 222.95 mW, IR drop 1.27% VDD and 1.30% VSS
    PASS flat_timing_setup_ss: func SS WNS +8.9 ps TNS 0.0 ps; shift SS WNS +778.8 ps TNS 0.0 ps
    PASS flat_timing_hold_ss: func SS WNS +11.6 ps TNS 0.0 ps; shift SS WNS +11.6 ps TNS 0.0 ps
    PASS flat_timing_hold_ff: func FF WNS +5.2 ps TNS 0.0 ps; shift FF WNS +5.2 ps TNS 0.0 ps
    PASS clock_latency_ss: core_clk insertion delay at most 558.0 ps, target 595 ps
    PASS clock_skew_ss: 90.1 ps, target 100 ps
    PASS clock_latency_ff: core_clk insertion delay at most 339.1 ps, target 595 ps
    PASS clock_skew_ff: 55.0 ps, target 100 ps
    PASS hold_buffer_area: 5.31% of cell area (8 x 240.1 + 67.3 um2 of 37430.8 um2), target under 10.0%
    PASS slvt_share: 0.46% of cells (8 x 121 + 226 of 260728), target at most 35.0%
    PASS scan_shift_nsrm_top: chain 2 on core_clk, depth 1209 with 0 lockups, 65 bits out after 1209 shift edges, inverted

These are the figures of ``top_1_1b.rst``, to the last digit printed.

The same layouts
----------------

The release's builds were compared with those of ``top_1_1b.rst`` (slice of
release 1.0, top rebuilt from the tree with the flow files of this commit):
the slice's and the top's netlists, the slice's LEF and timing views are the
same byte for byte, the SPEF files differ only in their ``*DATE`` line, and
the top's GDS (17,464,961 records) differs only in the 154 date records of
its library and structure headers. The slice was also compared with the
build of release 1.0's own release run (its clean checkout of e5fd090): the
netlist, the LEF and the three timing views are the same byte for byte, and
the GDS (6,061,385 records) differs only in its 105 date records. The slice
is thus the layout of release 1.0, as the release asks, and the picture of
``top_1_1b.rst`` is this build's:

.. image:: pictures/top_1_1b.png

Run times
---------

The slice's flow took 2,956 s and its sign-off 998 s beside the top's flow.
The top's flow took 6,851 s: detailed routing 2,782 s and the hold ECO
stage, routed in one round, most of the rest. The top's sign-off run took
2,163 s at -j 12, ``scan_shift_top`` being the longest own check (938 s).

Hand-off views
--------------

``make handoff`` and ``make top-hold-report`` were then run in the same
clone on the builds of the release run (stages up to date). ``make
handoff`` wrote its 33 files with their SHA-256 sums in ``MANIFEST`` and
ended with ``clock_report: 5 passed, 0 failed``; its SDC files by mode were
read by plain sta with no error or warning. ``runs/clock_hold_report.txt``
is that clock report with the hold-class table of ``make top-hold-report``
below it, both copied unchanged from this clone, and the north-edge pin
table in ``doc/integration.rst`` is the one that ``make handoff`` wrote
there; it differs from release 1.0's only in the commit that its header
names. The hand-off files were not compared one by one with those of
another build; the layouts behind them are the ones compared above.
