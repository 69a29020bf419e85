Release 1.2: make release from a clean checkout
===============================================

Release 1.2 is commit 7c4a650. ``make release`` (``scripts/signoff.py all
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

An earlier run of the same command on the same commit, started at 16:15 UTC
on 2026-12-28, ended with its machine while the top was in its slew ECO; its
build and logs were lost with the machine, and nothing of it is used here.
This run was started on a new machine, on an empty scratch disk.

The run started at 21:14 UTC on 2026-12-28 and ended at 02:33 UTC on
2026-12-29 (5 h 19 min).

Verdicts
--------

::

    PASS make slice-abstract (7057 s): exit 0
    PASS make top-gds (9944 s): exit 0
      SIGNOFF PASS nsrm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS signoff_nsrm_slice (1043 s): SIGNOFF PASS
    PASS check_floorplan_slice (9 s)
    PASS check_floorplan_top (16 s)
    PASS flat_timing (410 s)
    PASS cell_mix (8 s)
    PASS clock_report (437 s)
    PASS reset_x_rtl (39 s)
    PASS reset_x_netlist (504 s)
    PASS scan_shift_slice (138 s)
    PASS scan_shift_top (927 s)
      SIGNOFF PASS nsrm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS signoff_nsrm_top (1828 s): SIGNOFF PASS
    signoff: PASS

Both reports give ``release: true``. The lock check compared the locked
files at both levels (3 of 3 items each; 0 of 81 locked files missing or
changed), and the record check compared the recorded figures with
``runs/signoff.csv``: 18 of 18 at the slice and 19 of 19 at the top.
``signoff/pending`` was empty. The top's own checks started at 02:15, when
its routing check had ended (1,023 s into its run), and ended at 02:33, after
its DRC (1,820 s).

Figures
-------

From the two sign-off reports and the own checks of this run::

    slice: setup +2.2 ps, hold +5.4 ps; clock-pin slew 33.145 ps at TT, 0 of 4554 pins over
    slice: die 12,936 um2, cell area 3,979.7 um2, IR drop 0.44% VDD and 0.40% VSS
    top:   setup +2.3 ps, hold +6.4 ps, slack 36 of 36; clock-pin slew 40.603 ps at TT, 0 of 4939 pins over
    top:   die 142,520 um2, cell area 3,858 um2, power 223.21 mW, IR drop 1.20% VDD and 1.14% VSS
    PASS flat_timing_setup_ss: func SS WNS +2.3 ps TNS 0.0 ps; shift SS WNS +791.6 ps TNS 0.0 ps
    PASS flat_timing_hold_ss: func SS WNS +17.7 ps TNS 0.0 ps; shift SS WNS +17.7 ps TNS 0.0 ps
    PASS flat_timing_hold_ff: func FF WNS +5.4 ps TNS 0.0 ps; shift FF WNS +5.4 ps TNS 0.0 ps
    PASS clock_latency_ss: core_clk insertion delay at most 549.8 ps over 9 groups, target 595 ps
    PASS clock_skew_ss: 84.3 ps (465.5 to 549.8 ps), target 100 ps
    PASS clock_latency_ff: core_clk insertion delay at most 330.1 ps over 9 groups, target 595 ps
    PASS clock_skew_ff: 45.3 ps (284.8 to 330.1 ps), target 100 ps
    PASS clock_gate_slew_tt: 0 of 406 clock-gate CLK pins over 60 ps, worst 57.2 ps at clkgate_direct_73/CLK on clknet_near_45
    PASS memory_clock_slew_tt: 0 of 48 SRAM clock pins over 60 ps, worst 42.6 ps
    PASS hold_buffer_area: 0.67% of cell area (8 x 22.4 + 60.1 um2 of 35695.9 um2), target under 10.0%
    PASS slvt_share: 0.60% of cells (8 x 124 + 423 of 236579), target at most 35.0%
    PASS scan_shift_nsrm_slice: chains 0 to 3, depth 1139 each, 0 lockups
    PASS scan_shift_nsrm_top: chain 2 on core_clk, depth 1209 with 1 lockup, 65 bits out after 1209 shift edges, inverted

These are the figures of the slice of ``slice_1_2.rst`` and of the second
complete top of ``top_1_2.rst``, to the last digit printed.

The same layouts
----------------

The builds behind ``slice_1_2.rst`` and ``top_1_2.rst`` were lost with
their machine, so this build could not be compared with them file by file.
What was compared: the record check of both sign-off runs found every
recorded figure equal (setup and hold slack to the femtosecond, wire length,
cell area, power); the top's detailed routing ended at 556,058 um of wire, as
there; the slew ECO split the same eight nets at the same points with the
same eight ``BUFx12f`` cells; the timing ECO went from setup -65.2 ps and
hold -4.7 ps to setup +2.4 ps and hold -1.4 ps, and the hold ECO ended at SS
setup +2.3 ps and hold +22.0 ps and FF hold +2.6 ps, as there; and the top's own clock report
on the final database gives the lines of ``top_1_2.rst``::

    insertion top      SS  4838 pins  min  465.5  mean  498.6  max  549.8 ps
    insertion all      SS  min  465.5  max  564.1  skew  98.7 ps
    hold buffers 845, 60.1 um2 of 3857.3 um2 standard-cell area (1.56%), clock delay cells 1250

The flow's picture of the routed top, scaled as before, is the same pixel for
pixel as ``pictures/top_1_2.png`` (ImageMagick ``compare -metric AE``: 0
pixels differ):

.. image:: pictures/top_1_2.png

Run times
---------

The slice's flow took 7,057 s and its sign-off 1,043 s beside the top's
flow. The top's flow took 9,944 s: detailed routing 3,117 s, the slew ECO
stage 2,389 s and the hold ECO stage 2,588 s, each ECO route running the
router's passes over the whole die. The top's sign-off run took 1,828 s at
-j 12, ``scan_shift_top`` being the longest own check (927 s). The run as a
whole took 5 h 19 min, against 3 h 22 min for release 1.1.

Hand-off views
--------------

``make handoff`` and ``make top-hold-report`` were then run in the same
clone on the builds of the release run (stages up to date). ``make
handoff`` wrote its 34 files with their SHA-256 sums in ``MANIFEST``; its 17
checks passed and none failed (the GDS merge 4 of 4, the SDC files by mode
read by plain sta with no error or warning 4 of 4, the pin table, and
``clock_report: 8 passed, 0 failed``). ``runs/clock_hold_report.txt`` is that
clock report with the hold-class tables of ``make top-hold-report`` below
it, both copied unchanged from this clone, and the north-edge pin table in
``doc/integration.rst`` is the one that ``make handoff`` wrote there; it
differs from the one written from the signed-off second top only in the
commit that its header names. The hand-off files were not compared one by
one with those of another build.
