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
every unit and all 48 SRAMs. It is not routed and not signed off.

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
| Insertion delay, skew, hold buffers | 595 ps, 100 ps, under 10% | not measured | open: no clock tree yet |
| SLVT share | 35% or less | 0% slice, 0.3% top | met at placement |
| Static IR drop | 1% slice, 2% top | not measured | open |
| Coverage (lines, branches) | 90% | 99.6%, 99.0% (commit 18d67bd) | met |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 at both levels (commit 18d67bd) | met |

## What is open

Clock trees, routing, GDS and the full sign-off at both levels have not been
run. Everything that `signoff` cannot judge yet is listed with its reason in
`signoff/pending`.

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
