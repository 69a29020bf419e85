# Eureka-NSRM

Eureka-NSRM is the SR-IOV namespace and interrupt resource manager of a
multi-tenant NVMe SSD controller. It translates the I/O commands of 128 PCIe
functions (one PF and 127 VFs) from namespace LBAs to physical LBAs, refuses
any command that would leave its function's partition, keeps queue and vector
accounting, and turns completion events into MSI-X vector requests. It is
built in ASAP7 at 1.0 GHz as eight identical hardened slices (`nsrm_slice`, 16
functions and six SRAMs each) under a top (`nsrm_top`) that holds the shared
logic.

![Routed subsystem](runs/pictures/top_rebuilt.png)

Both levels are built by make from RTL to GDS: the slice is routed with its
LEF and three timing views, and the top is routed on them. The slice is
signed off: its whole sign-off run ends SIGNOFF PASS
([runs/slice_rebuild.rst](runs/slice_rebuild.rst)). The top is not. Its whole
run passed 25 checks, DRC, LVS and levels among them, and ended SIGNOFF FAIL on
ir and clocks, whose misses were not yet listed when it started. A run of
those two alone, with the current list, gives both as open, so every check of
the top passes or is open on a listed miss.
RTL freeze is declared at commit a816878 (below).

## Targets and results

Slice figures come from its sign-off run on the layout of commit 481cec3,
top figures from the top's sign-off run and clock reports on the layout of
commit 47f00a4 (record [runs/top_rebuild.rst](runs/top_rebuild.rst)), and
flat figures from the project's own checks on those two layouts. Timing is
with extracted parasitics, 5% OCV and the specification's uncertainties. The
SRAMs have a typical view only, so every figure through an SRAM is an
estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| Throughput (bench workload) | 100% | 100% | met |
| Latency, input to output | 14 cycles or less | 11 cycles | met |
| Cells, slices and top, logic | about 206,000 | 205,601 (8 x 23,898 + 14,417, sign-off) | met |
| Slice setup and hold, every mode and corner | 0 or more | +11.1 ps, +1.27 ps | met |
| Top setup, SS | 0 or more | -5.4 ps (1 endpoint, `evt_data[0]` to `input_malformed`) | open |
| Top hold, FF | 0 or more | -6.4 ps (2 scan-hop endpoints) | open |
| Flat setup (SS) and hold (SS, FF) | 0 or more | +15.0 ps, +3.7 ps, -6.4 ps | open at FF |
| Slice utilization | 53% | 51.2% | 1.8 points under |
| Slice aspect ratio | 1:1 to 1.5:1 | 1.19:1 (108 x 128 um) | met |
| Subsystem outline | 1.6:1, long edge north | 1.6:1 (492 x 307.5 um) | met |
| Channels between slices | 12 um or less | 12 um | met |
| core_clk insertion, every instance | 595 ps or less | at most 546.0 ps SS, 345.2 ps FF (flat) | met |
| core_clk skew across slices and top | 100 ps or less | 102.0 ps SS, 73.7 ps FF (flat) | open at SS |
| Hold buffers, share of cell area, flat | under 10% | 6.71% (slice 5.94%, top 12.90% of its own area) | met |
| SLVT share of cells | 35% or less | 0.38% | met |
| Static IR drop | 1% slice, 2% top | slice 0.44%; top VDD 0.93%, VSS 2.62% | open at the top |
| Slew, every pin | Liberty's 320 ps | slice 263.8 ps; top 2 pins at SS, worst 343.7 ps | open at the top |
| Clock-pin slew at TT | 60 ps | slice 34.6 ps; top 75.6 ps on 12 pins | open at the top |
| Coverage (lines, branches) | 90% | 99.4%, 98.2% slice; 99.6%, 99.0% top | met |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 at both levels, 20 of 20 control | met |

## RTL freeze

RTL freeze is declared at commit a816878, the last change to `rtl/`: it
lets `vec_ready` steer only the arbiter's output stage, which the first routed
top called for (review row P1). From here on an RTL change needs a reason
from a report, a review or a failing test. The misses that remain are in
timing closure, the clock tree and the power grid, and none calls for RTL.

## What is closed

- The slice passes every sign-off check in both modes at SS, TT and FF, DRC
  and LVS included: SIGNOFF PASS (27 checks).
- The top routes with no marker, and its sign-off passes DRC, LVS,
  equivalence, RTL comparison, crossings, gate-level simulation, placement,
  grid, power, mutants, levels and goals (25 checks). No path from
  `vec_ready` misses any more.
- The own checks pass for the floorplans of both levels, the scan shift
  through all 4 slice chains and all 37 top chains of the final netlists, the
  four-state reset check on RTL and netlists, flat setup at SS and hold at SS,
  insertion delay, FF skew, hold-buffer area and SLVT share.
- CI runs the lock, design, bench, coverage and mutant checks, the model
  tests, the slice flow through global placement and early sign-off of both
  levels (11 of 11 steps pass at commit fbafc33, in a fresh clone with an
  empty HOME).

## What is open

- Top setup misses by 5.4 ps on one endpoint, the event input's malformed
  check, timed against the slice's views. Flat timing gives +15.0 ps there.
- Top hold misses by 6.4 ps at FF on two scan hops between the `u_slice2` and
  `u_slice3` taps, a direct `QN` to `SI` connection that the
  threshold-voltage ECO cannot slow down. A post-route ECO that inserts delay
  cells was tried and dropped, because its incremental detailed route ran like
  a full one.
- Two repeater inputs at the top are over the 320 ps slew limit at SS (worst
  343.7 ps).
- Four `reg_clk` registers in the east margin share a leaf net with eight in
  the strip 90 um away: 75.6 ps of clock-pin slew at TT against 60. The leaf
  rule of the top's tree looks at a net's centre, so it did not split this
  one.
- The top's VSS drops 2.62% against 2%, at a repeater in the channel between
  the rows, where VDD drops only 0.93%. The cause of the difference was not
  traced.
- Flat `core_clk` skew at SS is 102.0 ps against 100 ps. Extracted, the slice
  pins spread from 257.9 to 282.6 ps.
- The top has 7,422 cells named hold<N> where its hold repairs report 297,
  so the own check of their names fails; the area share counts them all.
- Every miss stands in `signoff/pending` with its figure.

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
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and pin files of both levels in `build/handoff` |
| `make signoff` | both levels from a clean build, the sign-off command on each, then the own checks (hours) |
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
- `runs/`: the run table and the records of the runs that decided something.
