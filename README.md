# Eureka-NSRM

Eureka-NSRM is the SR-IOV namespace and interrupt resource manager of a
multi-tenant NVMe SSD controller. It translates the I/O commands of 128 PCIe
functions (one PF and 127 VFs) from namespace LBAs to physical LBAs, refuses
any command that would leave its function's partition, keeps queue and vector
accounting, and turns completion events into MSI-X vector requests. It is
built in ASAP7 at 1.0 GHz as eight identical hardened slices (`nsrm_slice`, 16
functions and six SRAMs each) under a top (`nsrm_top`) that holds the shared
logic.

![Routed subsystem, release 1.2](runs/pictures/top_1_2.png)

Both levels are built by make from RTL to GDS: the slice is routed with its
LEF and three timing views, and the top is routed on them.

Release 1.3 mends four faults that release 1.2 showed at its ports (see
"RTL freeze" below): a table access could overtake commands already
accepted, cost the command stream two slots, a mask-clear could overtake a
completion, and the reset pins reached the port handshakes asynchronously.
It changes both levels. Both are rebuilt from the RTL and signed off
([runs/slice_1_3.rst](runs/slice_1_3.rst),
[runs/top_1_3.rst](runs/top_1_3.rst)): `SIGNOFF PASS nsrm_slice: 29 passed`
and `SIGNOFF PASS nsrm_top: 30 passed` with the record compared, at commit
f6288ee, and every own check passes on the builds. `make release` has not been run on it
from a clean checkout, so release 1.2 stays the last released commit.

Release 1.2 is commit 7c4a650, and it is the release: `make release` from a
clean checkout of it, with the locked files beside it, ended `signoff: PASS`
at 02:33 UTC on 2026-12-29 after 5 h 19 min, with `SIGNOFF PASS` at both
levels under the sign-off command's release bars (slice 29 checks, top 30,
the lock and the recorded figures compared) and every own check passing
([runs/release_1_2.rst](runs/release_1_2.rst)). It stitches the slice's scan
chains on the slice's clock tree and repairs the slice's hold with delay
cells, as the top has since 1.1, and gives the slice and the subsystem the
outlines that the utilization and channel rules give for the smaller cell
area: the slice die is 104.382 um by 123.93 um (12,936 um2, derived in
`doc/plan.rst`, section "Floorplan") and the subsystem 477.528 um by
298.455 um. It changes no function, no port, no port budget and no chain
count. The builds are described in [runs/slice_1_2.rst](runs/slice_1_2.rst)
and [runs/top_1_2.rst](runs/top_1_2.rst); the release run's figures equal
those to the last digit printed. The first complete top on the new slice
failed `electrical` alone, on five repeater inputs at 327 to 365 ps of
slew; the flow's slew ECO now splits such nets with a buffer in the column
beside the slice, and the second complete top, built with it, is the one
released.

Release 1.1 is commit 0a02d93, the previous release: `make release` from a
clean checkout of it, with the locked files beside it, ended `signoff: PASS`
at 20:10 UTC on 2026-12-27 after 3 h 22 min, with `SIGNOFF PASS` at both
levels under the sign-off command's release bars (slice 29 checks, top 30,
the lock and the recorded figures compared) and every own check passing
([runs/release_1_1.rst](runs/release_1_1.rst)). It recovers the top's hold
cells and moves its clock balance into the tree stage; it changes no
function, no port and no locked limit, and the slice's layout is that of
release 1.0: against the build of release 1.0's own release run, its
netlist, LEF and views are the same byte for byte and its GDS differs only
in date records. The build and its
sign-off are described in [runs/top_1_1b.rst](runs/top_1_1b.rst), after the
first 1.1 build of [runs/top_1_1.rst](runs/top_1_1.rst), which failed the
`clocks` check on the station gates that drive their registers directly
(those gates are now `ICGx4`).

Release 1.0 is commit e5fd090, whose `make release` from a clean checkout
also ended `signoff: PASS` ([runs/release_1_0.rst](runs/release_1_0.rst)).

## Targets and results

The 1.0 column comes from the release run of commit e5fd090 (record
[runs/release_1_0.rst](runs/release_1_0.rst)): slice and top figures from its
sign-off runs, flat figures from its own checks, hold-cell figures from the
flow's reports of the same build. The 1.1 column comes from the release run
of commit 0a02d93 (record [runs/release_1_1.rst](runs/release_1_1.rst)) in
the same way; its figures equal those of the build of
[runs/top_1_1b.rst](runs/top_1_1b.rst) to the last digit printed. Timing is with extracted parasitics, 5% OCV and the
specification's uncertainties. The SRAMs have a typical view only, so every
figure through an SRAM is an estimate.

The 1.2 column comes from the release run of commit 7c4a650 (record
[runs/release_1_2.rst](runs/release_1_2.rst)) in the same way; its figures
equal those of the slice of [runs/slice_1_2.rst](runs/slice_1_2.rst) and the
second complete top of [runs/top_1_2.rst](runs/top_1_2.rst) to the last digit
printed.

The 1.3 column comes from the builds of this checkout: the slice of
[runs/slice_1_3.rst](runs/slice_1_3.rst) with its recording sign-off run
(commit 8cc82ba), the top of [runs/top_1_3.rst](runs/top_1_3.rst) with its
recording sign-off run and the own checks on it (commit 9901b83 for the
build), and the sign-off command's function groups on the 1.3 RTL for the
top's coverage and mutants (commit 362905f).

| Target | Required | 1.0 (e5fd090) | 1.1 (0a02d93) | State at 1.1 | 1.2 (7c4a650), release run | 1.3 (RTL d3839bc), this checkout's build |
|---|---|---|---|---|---|---|
| Throughput (bench workload) | 100% | 100% | 100% (RTL unchanged) | met | 100% (RTL unchanged, slice sign-off bench) | 100% (slice sign-off bench) |
| Latency, input to output | 14 cycles or less | 11 cycles | 11 cycles | met | 11 cycles (slice sign-off bench) | 11 cycles (slice sign-off bench); at most 12 right after a table access, 11 settled (directed `token_slots`) |
| Cells, slices and top, logic | about 206,000 | 205,683 | the slice's unchanged; top sign-off `size` passes | met | synthesis unchanged (23,898 a slice) | 24,168 a slice, 14,534 top (207,878) |
| Slice setup and hold, every mode and corner | 0 or more | +6.1 ps SS, +3.1 ps FF | the same layout, SIGNOFF PASS (+6.1 ps SS, +3.1 ps FF) | met | SIGNOFF PASS, +2.2 ps SS, +5.4 ps FF | SIGNOFF PASS, +7.6 ps SS, +4.6 ps FF |
| Top setup and hold, every mode and corner (slice views) | 0 or more | sign-off slack 36 of 36 | sign-off slack 36 of 36 (+8.9 ps setup, +8.8 ps hold) | met | SIGNOFF PASS, slack 36 of 36 (+2.3 ps setup, +6.4 ps hold) | SIGNOFF PASS, slack 36 of 36 (+12.9 ps setup, +9.6 ps hold) |
| Flat setup (SS) and hold (SS, FF) | 0 or more | +1.0, +6.5, +4.6 ps | +8.9, +11.6, +5.2 ps, in func and shift | met | +2.3, +17.7, +5.4 ps, in func and shift | +8.8, +12.3, +6.7 ps, in func and shift |
| Slice utilization | 53% | 53.0% | 53.0% (unchanged) | met | 52.94% | 53.25% |
| Slice die area (outline goal) | 12,700 to 13,500 um2 (13,100 to 13,500 until 1.2) | 13,356 um2 | 13,356 um2 | met | 12,936 um2 (104.382 x 123.93 um) | 12,936 um2 (outline unchanged) |
| Subsystem outline | 1.6:1, long edge north, at most 146,500 um2 | 146,410 um2 | 146,410 um2 (unchanged floorplan) | met | 142,521 um2 (477.528 x 298.455 um) | 142,521 um2 (unchanged) |
| Channels between slices | 12 um or less | 11.984 to 12.000 um | unchanged | met | 11.922 to 12.000 um | unchanged |
| core_clk insertion, every instance | 595 ps or less | 564.1 ps SS, 353.0 ps FF | 558.0 ps SS, 339.1 ps FF (flat) | met | 549.8 ps SS, 330.1 ps FF (flat) | 562.8 ps SS, 356.5 ps FF (flat) |
| core_clk skew across slices and top | 100 ps or less | 88.5 ps SS, 63.0 ps FF | 90.1 ps SS, 55.0 ps FF (flat) | met | 84.3 ps SS, 45.3 ps FF (flat) | 90.5 ps SS, 69.1 ps FF (flat) |
| Hold buffers, share of cell area, flat | under 10% | 6.52% (top 12.68%) | 5.31% (top 1.75%) | met | 0.67% (slice 0.56%, top 1.56%) | 0.63% (8 x 20.3 + 64.2 um2) |
| SLVT share of cells | 35% or less | 0.49% | 0.46% (8 x 121 + 226 of 260,728) | met | 0.60% (8 x 124 + 423 of 236,579) | 0.67% (8 x 149 + 415 of 240,203) |
| Static IR drop | 1% slice, 2% top | slice 0.44%; top 1.27%, 1.30% | top 1.27% (VDD), 1.30% (VSS) | met | slice 0.44%, 0.40%; top 1.20% (VDD), 1.14% (VSS) | slice 0.44%; top 1.20% (VDD) |
| Slew, every pin | Liberty's 320 ps | within | sign-off `electrical` passes | met | slice and top `electrical` pass (the top after the slew ECO split eight nets) | slice and top `electrical` pass (the top after the slew ECO split four nets) |
| Clock-pin slew at TT | 60 ps | slice 30.8 ps; top within 60 ps | top 41.1 ps, 0 of 4,938 pins over | met | slice 33.1 ps; gates 57.2 ps, SRAM pins 42.6 ps (flat) | slice 34.7 ps; top registers 39.0 ps; gates 56.8 ps, SRAM pins 43.2 ps (flat) |
| Coverage (lines, branches) | 90% | 99.6%, 98.8% top | 99.6%, 98.8% top | met | slice 99.4%, 97.7%; top 99.6%, 98.8% | slice 99.4%, 98.2%; top 99.6%, 99.0% (function groups of sign-off) |
| Mutants caught | 26 of 30, 14 of 20 | 96.7% at both levels | 96.7% | met | 96.7% at both levels | 96.7% at both levels (control 100%) |

The targets of release 1.1 itself, measured by the project's own scripts
(none is in the locked limits):

| Figure | 1.0 | 1.1 target | 1.1 (0a02d93) | State |
|---|---|---|---|---|
| Top hold-cell area, share of its own cell area | 12.68% | at most 5% | 1.75% (67.26 of 3,841.8 um2) | met |
| Top hold cells on scan hops | 5,655 | at most 600 | 246 | met |
| Flat hold-buffer share | 6.52% | below 6.52% | 5.31% | met |
| Flat setup at SS, hold at SS and FF, both modes | +1.0, +6.5, +4.6 ps | at least 0, the setup path answered | +8.9, +11.6, +5.2 ps; the gate of that path now drives its registers directly | met |

The targets of release 1.2, measured by the project's own scripts (only the
die area is in the locked limits):

| Figure | 1.1 | 1.2 target | 1.2 (7c4a650), release run | State |
|---|---|---|---|---|
| Slice hold-cell area, share of its own cell area | 5.72% | at most 2% | 0.56% (22.35 of 3,977.9 um2) | met |
| Slice hold cells on scan hops | 2,766 | at most 300 | 24 | met |
| Slice routed utilization, die | 53.07% at 106 x 126 um | 52.5% to 53.5% in the derived outline, aspect 1:1 to 1.5:1 | 52.94% at 104.382 x 123.93 um, 1.19:1 | met |
| Subsystem outline | 484 x 302.5 um | 1.6:1 on the new slice, channels at most 12 um, strip at least 32.5 um | 477.528 x 298.455 um, channels 11.922 to 12.000 um, strip 32.595 um | met (floorplan check) |
| Flat hold-buffer share | 5.31% | at most 2.5% | 0.67% | met |
| Top hold-cell area, share of its own cell area | 1.75% | at most 5% | 1.56% (60.08 of 3,857.30 um2) | met |
| Clock-gate clock-pin slew at TT, every gate | 75.9 ps | at most 60 ps | 57.2 ps, after the slew ECO resized one leaf buffer (64.8 ps before) | met |
| Post-route clock cell swaps | 9 | none, or the trim kept with its reason | the trim is gone; the slew ECO resizes one clock buffer, `clkbuf_near_16` (`BUFx8` to `BUFx12f`), for the gates' slew at TT | met, with that reason |
| Flat setup at SS, hold at SS and FF, both modes | +8.9, +11.6, +5.2 ps | at least 0 | +2.3, +17.7, +5.4 ps | met |

## RTL freeze

RTL freeze was declared at commit a816878. Since then the RTL changed for the
review at RTL freeze (`doc/design_review.rst`, rows Q2 and Q6, commit
29838e7), where reset assertion became timed by two plain flops after each
synchronizer and the event port registered at its pins, both in the top, and
for four faults at the ports of release 1.2 (rows Z1 to Z4, commit d3839bc),
which change both levels:

- A table token waits at dispatch for the commands that the skid buffer
  held when it arrived, so no command accepted before a register request is
  translated with the new entry, and it still takes the place of one command
  in a full-rate stream (top).
- A token retires in the cycle in which the `cmd_out` register frees, so a
  table access costs one slot and the stream's latency returns to 11 (top).
- Mask-clear events reach the mask bits two cycles later, together with the
  completions, so a completion accepted before a mask-clear merges into the
  message of its masked, pending vector (slice).
- The handshake outputs are masked by the timed synchronizer flop and
  change only on an edge of their own clock (top).

## What is closed

- Release 1.0 (commit e5fd090): both levels signed off under the release
  bars from a clean checkout, every own check passing.
- Release 1.1 (commit 0a02d93): `make release` from a clean checkout ended
  `signoff: PASS`, `SIGNOFF PASS nsrm_slice: 29 passed` and `SIGNOFF PASS
  nsrm_top: 30 passed` under the release bars, every own check passing
  ([runs/release_1_1.rst](runs/release_1_1.rst)).
- The slice of release 1.1 is the slice of release 1.0: the release run
  rebuilt it from the RTL to the same netlist, LEF and timing views.
- Release 1.1, hand-off views: `make handoff` in the release run's clone wrote GDS, LEF,
  Liberty, netlists, SPEF, SDC by mode and pin files of both levels, and the
  clock and hold report; `runs/clock_hold_report.txt` and the north-edge pin
  table in `doc/integration.rst` come from it.
- Release 1.1, hold cells at the top: 966 cells, 67.26 um2, 1.75% of the top's cell area
  (7,608 and 12.68% in 1.0), 246 of them on scan hops (5,655), 28 on the
  merge (276). Repairs and the hold ECO take the RVT delay cells `HB1xp67` to
  `HB4xp67`, largest first, in one call each (`flow/hold_cells.tcl`).
- Release 1.1, scan: the top's chains are stitched again on the built tree, leaf by leaf
  in falling order of clock arrival at FF, and a hop whose hold slack stays
  below -30 ps gets a `DLLx1` lockup latch. On release 1.1 no hop needed
  one (the worst read -20 to -30 ps before hold repair); the first 1.1 build
  had one. The chain report gives each chain's clock, register count and
  lockups, the own floorplan check holds the chain rules (one clock a chain,
  1,500 registers, the four `core_clk` chains within one register), and the
  scan shift simulation takes the register count as the depth. Both are seen
  to fail on kept bad inputs.
- Release 1.1, clock: the tree balances at SS and FF against the slices' insertion as flat
  timing reads it, and builds release 1.0's clock ECO stage; the post-route
  clock ECO is gone. The slice pins spread 15.2 ps at SS and 12.5 ps at FF
  (20.8 and 31.7 ps in 1.0). Flat insertion is at most 558.0 ps (SS) and
  339.1 ps (FF), flat skew 90.1 and 55.0 ps. The station gates that drive
  their registers directly are `ICGx4`, and the worst register clock pin
  reads 41.1 ps at TT in sign-off (68.98 ps with `ICGx2`).
- Release 1.1, flat setup +8.9 ps at SS, hold +11.6 ps SS and +5.2 ps FF in both modes.
  The clock gate whose enable held flat setup to +1.0 ps in 1.0 now drives
  its registers directly, as do the other station gates.
- The hold ECO lists its misses one corner a session, as sign-off times them,
  and judges its cells by the change in slack that they make.
- The plan states that one register serves the reset of the top and all
  eight slices, with its flat timing; the own `flat_timing` check has no
  clock-slew item, since no SDC limits clock-path slew.
- `make signoff` and `make release` start the own checks once the top's
  `routing` check has ended, since its router was killed for memory when
  they ran beside it.
- Release 1.2, slice: the chains are stitched again on the slice's tree
  (no lockup needed), hold repair and a post-route hold ECO use the delay
  cells, and the slice stands on the outline derived from a measurement
  build, 104.382 x 123.93 um. `SIGNOFF PASS nsrm_slice: 28 passed` at commit
  c94b4a8 (setup +2.2 ps, hold +5.4 ps, IR 0.44%, utilization 52.94%), with
  299 hold cells (0.56%), 24 on scan hops ([runs/slice_1_2.rst](runs/slice_1_2.rst)).
- Release 1.2, checks: the project's clock report reads every clock-gate
  and SRAM clock pin at TT, flat, and `make signoff` fails where one is over
  60 ps (own check `clock_report`); it fails on release 1.1 (gates at 75.9 ps,
  SRAM pins at 79.0 ps) and on the kept case `tests/cases/clock_slew`. The
  floorplan check holds the strip of top logic to 32.5 um and fails on a
  kept top with a 30.1 um strip; it fails on a kept slice chain file as well.
- Release 1.2, lock: the locked slice goal is 12,700 to 13,500 um2. A clean
  checkout of 0a02d93 passes `signoff lock` against a lock folder filled from
  its own copies and fails against the current lock
  ([runs/lock_release_1_1.rst](runs/lock_release_1_1.rst)).
- Release 1.2, second complete top: SIGNOFF PASS nsrm_top (29 passed;
  setup +2.3 ps, hold +6.4 ps, IR 1.20% VDD and 1.14% VSS), built to GDS on
  the signed-off slice with no router marker; every own check passes on its
  sign-off run (flat setup +2.3 ps, hold +17.7 ps SS and +5.4 ps FF in both
  modes, flat skew 84.3 ps SS and 45.3 ps FF, clock-gate pins 57.2 ps and
  SRAM clock pins 42.6 ps at TT, hold buffers 0.67% flat, the scan shift
  through all chains with chain 2's lockup)
  ([runs/top_1_2.rst](runs/top_1_2.rst)). The first complete top failed
  `electrical` alone.
- Release 1.2, slew ECO: a scripted stage after detailed routing resizes the
  driver of a clock net with a pin over 57 ps at TT (one leaf buffer, 64.8
  to 54.6 ps), and splits each net whose wire takes a load over 288 ps at SS
  with a `BUFx12f` at the point in the rows that halves its longer span
  (eight nets on the second complete top); the hold ECO's router routes
  their nets with no marker.
- Release 1.2 (commit 7c4a650): `make release` from a clean checkout ended
  `signoff: PASS`, with `SIGNOFF PASS nsrm_slice: 29 passed` and `SIGNOFF
  PASS nsrm_top: 30 passed` under the release bars and every own check
  passing ([runs/release_1_2.rst](runs/release_1_2.rst)). The first complete
  1.2 top, which failed `electrical` alone, and the stopped sign-off reruns
  around it are superseded ([runs/top_1_2.rst](runs/top_1_2.rst)). `make
  handoff` and `make top-hold-report` then ran in the release run's clone:
  17 checks passed, none failed, and `runs/clock_hold_report.txt` and the
  north-edge pin table in `doc/integration.rst` come from that run.
- CI: `bash .ci/run` passes 12 of 12 steps at commit 3634157 (the release
  record), in a fresh clone with an empty HOME.
- Release 1.3, RTL: the four faults of "RTL freeze" are mended, each with a
  directed test that fails on release 1.2's RTL and passes on 1.3
  (`token_order`, `token_slots`, `mask_merge`, `reset_edges`), and the 12
  cases pass with and without the link checker. The specification states
  the reset masks' edge, the new latency bounds of register and queue
  accesses, and rules that it had left open.
- Release 1.3, both levels: `SIGNOFF PASS nsrm_slice: 29 passed` and
  `SIGNOFF PASS nsrm_top: 30 passed` on the 1.3 builds with the record
  compared, every own check passing (flat setup +8.8 ps, hold +12.3 and
  +6.7 ps, flat skew 90.5 and 69.1 ps, clock-gate pins 56.8 ps at TT, scan
  shift through every chain, four-state reset at RTL and netlist)
  ([runs/top_1_3.rst](runs/top_1_3.rst)).
- CI: `bash .ci/run` passes 12 of 12 steps at commit 3a030f8, in a fresh
  clone with an empty HOME.
- Release 1.3, slice: `SIGNOFF PASS nsrm_slice: 28 passed` on the rebuilt
  slice with `--record` (setup +7.6 ps, hold +4.6 ps, IR 0.44%,
  utilization 53.25%); the mutants that its new logic brought are caught
  by the extended `mask_window` case ([runs/slice_1_3.rst](runs/slice_1_3.rst)).

## What is open

- The nets from the strip to the channel between the slice rows are split
  after detailed routing, by the slew ECO, and not at placement, where the
  repair after the tree puts their repeater at the far end of the slice.
  Splitting them in the column at placement would spare the ECO its route
  (its stage took 2,659 s on the second top); that is not done.
- The tree sizes a moved group's buffer on its clock pins' load and not its
  wire, which is why the slew ECO resizes a clock buffer at all; folding the
  wire into that sizing is left for a later release. Each ECO route at the
  top runs the router's passes over the whole die (44 and 49 minutes for the
  slew and hold ECO stages of the second top), so a full build takes about
  an hour and a half after detailed routing, and a release run from a clean
  checkout more than the 3 h 22 min of 1.1.
- The M5 straps of the slice stand on the core's 5.4 um grid, so the east
  banks, flush with the narrower core's east edge, lie under one strap of
  each rail where they lay under two: 55 supply vias a rail against 110.
  The slice's IR drop did not move (0.44%), and the grid is as it was.
- The flow's sessions take the port budgets' reference register when they
  read the constraints, before parasitics, and with both corners loaded. The
  top's flow mode gives its port budgets 15 ps more for that, and the hold
  ECO of both levels reads parasitics first, as sign-off does; the other
  stages do not.
- The tree of the 1.3 top put 23 clock-gate pins of the completion buffer
  (`clknet_near_9`) on one buffer. The slew ECO's largest size (`BUFx24`)
  leaves them at 63.3 ps at TT by the flow's own extraction and 56.8 ps by
  the sign-off parasitics that the own `clock_report` check reads, so they
  pass with 3.2 ps to spare. Capping a group's load in the tree stage is
  left for a later release; a split of that net by a copy of its driver
  was tried in a copy of the build, stopped before its route ended, and is
  not in the flow ([runs/top_1_3.rst](runs/top_1_3.rst)).
- The slew and hold ECO routes of the 1.3 top each stopped once on a pin
  with no access point (`DRT-1231`) and finished in their second round,
  which made each of those stages take about 56 minutes.
- The four directed tests run in CI (`scripts/run_bench.sh`) and not in
  the sign-off command's bench, which plays the case bench only.
- `make release` has not been run on 1.3 from a clean checkout.
- `signoff/pending` is empty.

## Releases

| Release | Commit | State | How to rebuild |
|---|---|---|---|
| 1.0 | e5fd090 | previous release, `make release` from a clean checkout ended `signoff: PASS` ([runs/release_1_0.rst](runs/release_1_0.rst)) | a clean checkout of e5fd090, with a lock folder beside it filled from that checkout's own copies of the locked files (the current lock holds release 1.2's slice goal), then `make release` (about 5 h 40 min) |
| 1.1 | 0a02d93 | previous release, `make release` from a clean checkout ended `signoff: PASS` ([runs/release_1_1.rst](runs/release_1_1.rst)) | a clean checkout of 0a02d93, with a lock folder beside it filled from that checkout's own copies of the locked files ([runs/lock_release_1_1.rst](runs/lock_release_1_1.rst)), then `make release` (about 3 h 20 min) |
| 1.3 | not yet released | both levels at SIGNOFF PASS with every own check passing; no `make release` from a clean checkout yet | the checkout at the newest commit, then `make signoff` |
| 1.2 | 7c4a650 | the release, `make release` from a clean checkout ended `signoff: PASS` ([runs/release_1_2.rst](runs/release_1_2.rst)) | a clean checkout of 7c4a650 with the current lock beside it, then `make release` (about 5 h 20 min) |

## Using it

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD with its Python, Yosys with `read_slang`,
Verilator, Icarus Verilog and Python 3 with pytest. The ASAP7 platform is read
in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench and mutant checks, model tests, the slice flow through global placement, early sign-off of both levels and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and placement of the slice, then of the top |
| `make slice-abstract` | the slice to GDS, with its LEF and a timing view for SS, TT and FF, one corner a session |
| `make top-gds` | the top to GDS on the slice's views, with the slices' GDS merged |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, plain SDC by mode and pin files of both levels, the north-edge pin table and the clock and hold report, in `build/handoff` |
| `make clock-report` | insertion per instance, skew, the slew at every clock-gate and SRAM clock pin at TT (from the sign-off runs' TT parasitics) and hold-buffer area, flat on both routed levels |
| `make top-hold-report` | the top's hold cells by path class, from the flow's records |
| `make signoff` | make builds both levels (all of it from a clean checkout: 5 h 19 min for release 1.2), the sign-off command judges the slice while the top is built and then the top, and the own checks run four at a time beside the top's run once its routing check has ended |
| `make release` | the same run with the sign-off command's release bars (`--release`), under which nothing may be open |
| `make signoff-own` | the own checks alone, on the last sign-off runs |
| `make cases` | regenerates the bench cases from the reference model |
| `bash scripts/run_bench.sh --all` | builds the bench with Verilator and runs every case |

Flow results go to `build/`, which may be a link to a scratch disk.

## Documents

- `doc/interface.rst`: the ports, register map and rules at the top's
  boundary, the specification that the bench and the model follow.
- `doc/plan.rst`: the pipeline, the partition interface, floorplan, clock,
  power and test plans, with the derived sizes and budgets.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: how to place, connect and time the block, with the
  north-edge pin table.
- `runs/`: the run table and the records of the runs that decided something.
