# Eureka-NSRM

Eureka-NSRM is the SR-IOV namespace and interrupt resource manager of a
multi-tenant NVMe SSD controller. It translates the I/O commands of 128 PCIe
functions (one PF and 127 VFs) from namespace LBAs to physical LBAs, refuses
any command that would leave its function's partition, keeps queue and vector
accounting, and turns completion events into MSI-X vector requests. It is
built in ASAP7 at 1.0 GHz as eight identical hardened slices (`nsrm_slice`, 16
functions and six SRAMs each) under a top (`nsrm_top`) that holds the shared
logic.

![Routed subsystem](runs/pictures/top_routed.png)

Both levels are built by make from RTL to GDS: the slice is routed with its
LEF and three timing views, and the top is routed on them. Nothing is signed
off. The slice's sign-off run is SIGNOFF OPEN, with two listed misses. The
top's whole run ended SIGNOFF FAIL on two checks whose inputs changed while it
ran, and a run of those two alone gave both as open on listed misses, so
every check of the top passes or is open (runs/top_route.rst). RTL freeze is
not declared.

## Targets and results

Slice figures come from its sign-off run on the layout of commit 86a75dc
(record [runs/slice_route.rst](runs/slice_route.rst)), top figures from the
top's sign-off run and clock reports on the layout of commit 6f9f708 (record
[runs/top_route.rst](runs/top_route.rst)), and flat figures from the
project's own checks on those two layouts. Timing is with extracted
parasitics, 5% OCV and the specification's uncertainties. The SRAMs have a
typical view only, so every figure through an SRAM is an estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| Throughput (bench workload) | 100% | 100% | met |
| Latency, input to output | 14 cycles or less | 11 cycles | met |
| Cells, slices and top, logic | about 206,000 | 205,605 (8 x 23,898 + 14,421, sign-off) | met |
| Slice setup and hold, every mode and corner | 0 or more | +0.45 ps, +1.24 ps | met |
| Top setup, SS | 0 or more | -75.1 ps (9 endpoints) | open |
| Top hold, SS and FF | 0 or more | -1.3 ps SS, -5.9 ps FF | open |
| Flat setup (SS) and hold (SS, FF) | 0 or more | -50.6 ps, -6.1 ps, -5.9 ps | open |
| Slice utilization | 53% | 51.1% | 1.9 points under |
| Slice aspect ratio | 1:1 to 1.5:1 | 1.19:1 (108 x 128 um) | met |
| Subsystem outline | 1.6:1, long edge north | 1.6:1 (492 x 307.5 um) | met |
| Channels between slices | 12 um or less | 12 um | met |
| core_clk insertion, every instance | 595 ps or less | at most 548.9 ps SS, 356.3 ps FF (flat) | met |
| core_clk skew across slices and top | 100 ps or less | 111.6 ps SS, 81.7 ps FF (flat) | open at SS |
| Hold buffers, share of cell area, flat | under 10% | 6.46% (slice 5.83%, top 11.96% of its own area) | met |
| SLVT share of cells | 35% or less | 0.49% | met |
| Static IR drop | 1% slice, 2% top | 0.46% slice; top 4.43% VDD, 3.59% VSS | open at the top |
| Slew, every pin | Liberty's 320 ps | slice 323.5 ps (14 pins at FF), top 782 ps (93 pins at SS) | open |
| Coverage (lines, branches) | 90% | 99.4%, 98.2% slice; 99.6%, 99.0% top | met |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 at both levels | met |

## What is closed

- The slice passes every sign-off check but routing and electrical, in both
  modes at SS, TT and FF, with DRC and LVS clean.
- The top routes with no marker, and its sign-off passes DRC, LVS,
  equivalence, RTL comparison, crossings, gate-level simulation, placement,
  grid and power (24 checks).
- The own checks pass for the floorplans of both levels, the scan shift
  through all 4 slice chains and all 37 top chains of the final netlists, the
  four-state reset check on RTL and netlists, insertion delay, FF skew,
  hold-buffer area and SLVT share.
- CI runs the lock, design, bench, coverage and mutant checks, the model
  tests, the slice flow through global placement and early sign-off of both
  levels (11 of 11 steps pass at commit 8f7a539).

## What is open

- Top setup misses by 75 ps (50.6 ps flat) on `vec_ready` into the `vec`
  output register. The register is clocked earlier than the SDC's reference
  register and sits about 220 um from the pins. The fix, an output register
  and final select at the pins with the slots one cycle behind, is an RTL and
  floorplan change still to be made, so RTL freeze is not declared.
- Top hold misses by a few ps on scan hops at SS, TT and FF, which the
  threshold-voltage ECO cannot mend without new routing.
- Slew: one slice net and about 90 top pins are over the 320 ps limit after
  repair, the worst on `dsp_data` station inputs at the top. The cause is not
  found yet.
- The top's clock pins on the `reg_clk` read-data registers reach 78 ps of
  slew at TT against sign-off's 60 ps.
- Flat `core_clk` skew at SS is 111.6 ps against 100 ps. The trunk was
  balanced on estimated parasitics, and once extracted the eight slice pins
  spread from 244.5 to 287.5 ps.
- Static IR drop at the top is 4.43% on VDD and 3.59% on VSS against 2%, with
  a bump on every other M9 strap at a 50 um pitch, worst inside the slices.
- The slice keeps 3 M4 spacing markers where two SRAMs' pin edges face each
  other.
- The slice's ECO stage runs `flow/vt_eco.tcl`, the top's `flow/timing_eco.tcl`,
  which differs only in taking database names. The slice moves to the second
  when it is next rebuilt, so that `make` rebuilds its recorded layout
  unchanged until then.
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
