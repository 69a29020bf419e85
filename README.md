# Eureka-NSRM

Eureka-NSRM is the SR-IOV namespace and interrupt resource manager of a
multi-tenant NVMe SSD controller. It translates the I/O commands of 128 PCIe
functions (one PF and 127 VFs) from namespace LBAs to physical LBAs, refuses
any command that would leave its function's partition, keeps queue and vector
accounting, and turns completion events into MSI-X vector requests. It is
built in ASAP7 at 1.0 GHz as eight identical hardened slices (`nsrm_slice`, 16
functions and six SRAMs each) under a top (`nsrm_top`) that holds the shared
logic.

![Placed subsystem](runs/pictures/top_placed.png)

The design is at its trial netlist: both levels are placed at full size with
every unit and all 48 SRAMs, and the slice has its clock tree. Neither level is
routed to a clean database yet, and nothing is signed off.

## Targets and results

Figures come from commit `b19f0e3` (run record
[runs/trial_placement.rst](runs/trial_placement.rst)) unless the row says
otherwise. Placed timing is at the slow corner with 5% OCV and 30 ps of setup
uncertainty, with ideal clocks.

| Target | Required | Measured | State |
|---|---|---|---|
| Throughput (bench workload) | 100% | 100% | met |
| Latency, input to output | 14 cycles or less | 11 cycles | met |
| Cells, slices and top as synthesized | about 206,000 | 205,545 | met |
| Slice placed WNS at SS | 0 | +9.6 ps | met at placement, estimate |
| Top placed WNS at SS | 0 | +1.8 ps | met at placement, estimate |
| Slice utilization | 53% | 48.2% placed | open until routed |
| Insertion delay in the slice, SS | 595 ps with the top's trunk | 234 to 272 ps (commit b79e260, estimated parasitics) | slice only, see runs/slice_clock_tree.rst |
| Insertion delay, all instances, SS | 595 ps or less | 516 to 562 ps (estimate on the placed slice view) | met as estimated, see runs/top_clock_tree.rst |
| Skew across all slices and the top | 100 ps or less | 45.5 ps SS, 40.3 ps FF (same estimate) | met as estimated |
| Hold buffers, share of cell area, flat | under 10% | about 6% (slice 5.6%, top 10.45% of its own area; estimate, commit 1e306b9) | met as estimated |
| SLVT share | 35% or less | 0% slice, 0.3% top | met at placement |
| Static IR drop | 1% slice, 2% top | not measured | open |
| Coverage (lines, branches) | 90% | 99.6%, 99.0% (commit 18d67bd) | met |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 at both levels (commit 18d67bd) | met |

## What is open

- The slice's first detailed route was down to 3 violations at pass 33 and had
  not finished when this was written, so there is no final database, GDS or
  routed timing view of the slice yet.
- The top's clock tree meets the insertion and skew targets only as estimated
  on the placed slice's view, the top misses setup by 280 ps (the `rst_n`
  recovery bound and cross-die `scan_out` budgets, not clock faults), and it is
  not routed.
- No whole `signoff run` has been made at either level. Every check that cannot
  pass yet stands in `signoff/pending` with its reason, and the project's own
  checks (flat timing, insertion and skew per instance, hold-buffer and SLVT
  shares, four-state reset, scan shift) wait for the final netlists. They have
  been seen to fail on their bad inputs (`make signoff-bad-inputs`).
- RTL freeze is not declared: the clock-gate enables in the slice's interrupt
  unit and the top's `vec_ready` and `evt_data` input paths are the first
  candidates for an RTL change once routed timing is known.

## Using it

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD with its Python, Yosys with `read_slang`,
Verilator, Icarus Verilog and Python 3 with pytest. The ASAP7 platform is read
in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench and mutant checks, model tests, the slice flow through global placement, early sign-off of both levels and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and placement of the slice, then of the top |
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
