# Eureka-NSRM

Eureka-NSRM is the SR-IOV namespace and interrupt resource manager of a
multi-tenant NVMe SSD controller. It translates the I/O commands of 128 PCIe
functions (one PF and 127 VFs) from namespace LBAs to physical LBAs, refuses
any command that would leave its function's partition, keeps queue and vector
accounting, and turns completion events into MSI-X vector requests. It is
built in ASAP7 at 1.0 GHz as eight identical hardened slices (`nsrm_slice`, 16
functions and six SRAMs each) under a top (`nsrm_top`) that holds the shared
logic.

![Routed subsystem](runs/pictures/top_clock_eco.png)

Both levels are built by make from RTL to GDS: the slice is routed with its
LEF and three timing views, and the top is routed on them. The top's layout
described here was built from the files of commit 6b8974d; the slice's layout
from those of commit f12200f, whose slice inputs are unchanged at 6b8974d (its
stages are up to date there). The slice, at its frozen outline of 106 x 126
um, is signed off: its whole sign-off run ends SIGNOFF PASS with 28 checks
([runs/slice_outline.rst](runs/slice_outline.rst)).
The top, on the slice's views, is signed off as well: its whole sign-off run
on the layout of commit 6b8974d ends `SIGNOFF PASS nsrm_top: 29 passed`, with
slack, electrical, clocks, ir, routing, DRC, LVS, levels and its outline goal
among them ([runs/top_clock_eco.rst](runs/top_clock_eco.rst)). The project's
own flat checks on both layouts now meet the flat targets: setup +1.0 ps at
SS, hold +6.5 ps (SS) and +4.6 ps (FF), `core_clk` insertion at most 564.1 ps
and skew 88.5 ps (SS) and 63.0 ps (FF). `signoff/pending` lists nothing.
Release 1.0 is commit e5fd090: `make release` from a clean checkout of it
rebuilt both layouts, every stage database bit for bit the same as in the
builds of their records, and ended `signoff: PASS`, with `SIGNOFF PASS` at
both levels under the sign-off command's release bars and every own check
passing ([runs/release_1_0.rst](runs/release_1_0.rst)); the figures
below are that run's.

## Targets and results

Slice and top figures come from the sign-off runs of the release run (`make
release` from a clean checkout of commit e5fd090, record
[runs/release_1_0.rst](runs/release_1_0.rst)), flat figures from the own
checks of that run, and the top's ECO and hold-cell figures from the flow's
reports of the same build. That build is bit for bit the layout of commit
f12200f (slice) and 6b8974d (top), whose records
([runs/slice_outline.rst](runs/slice_outline.rst),
[runs/top_clock_eco.rst](runs/top_clock_eco.rst)) give the same figures.
Timing is with extracted parasitics, 5% OCV and the specification's
uncertainties. The SRAMs have a typical view only, so every figure through an
SRAM is an estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| Throughput (bench workload) | 100% | 100% | met |
| Latency, input to output | 14 cycles or less | 11 cycles | met |
| Cells, slices and top, logic | about 206,000 | 205,683 (8 x 23,898 + 14,499, sign-off) | met |
| Slice setup and hold, every mode and corner | 0 or more | +6.1 ps SS, +3.1 ps FF | met |
| Top setup and hold, every mode and corner (slice views) | 0 or more | setup and hold pass at SS, TT and FF in func and shift (sign-off slack, 36 of 36) | met |
| Flat setup (SS) and hold (SS, FF) | 0 or more | +1.0 ps, +6.5 ps, +4.6 ps, in func and shift | met |
| Slice utilization | 53% | 53.0% | met |
| Slice die area (outline goal) | 13,100 to 13,500 um2 | 13,356 um2 (106 x 126 um, 1.19:1) | met |
| Subsystem outline | 1.6:1, long edge north, at most 146,500 um2 | 484 x 302.5 um, 146,410 um2 | met |
| Channels between slices | 12 um or less | 11.984 to 12.000 um | met |
| core_clk insertion, every instance | 595 ps or less | 564.1 ps SS, 353.0 ps FF (flat) | met |
| core_clk skew across slices and top | 100 ps or less | 88.5 ps SS, 63.0 ps FF (flat) | met |
| Hold buffers, share of cell area, flat | under 10% | 6.52% (slice 5.72%, top 12.68% of its own area), by the flow's record | met |
| SLVT share of cells | 35% or less | 0.49% | met |
| Static IR drop | 1% slice, 2% top | slice 0.44%; top VDD 1.27%, VSS 1.30% (sign-off ir, 16 um pads on a 50 um bump grid) | met |
| Slew, every pin | Liberty's 320 ps | slice within; top within (sign-off electrical, every mode and corner) | met |
| Clock-pin slew at TT | 60 ps | slice 30.8 ps; top within 60 ps (sign-off clocks, 16 of 16) | met |
| Coverage (lines, branches) | 90% | 99.4%, 97.7% slice; 99.6%, 98.8% top | met |
| Mutants caught | 26 of 30, 14 of 20 | 96.7% at both levels (the one survivor changes only round-robin fairness, which the specification does not bound), control 100% | met |

## RTL freeze

RTL freeze was declared at commit a816878. Since then the RTL changed only
for the review at RTL freeze (`doc/design_review.rst`, rows Q2 and Q6, commit
29838e7): reset assertion is timed by two plain flops after each
synchronizer, and the event port is registered at its pins. Both changes are
in the top. The slice RTL is unchanged.

## What is closed

- The slice passes every sign-off check in both modes at SS, TT and FF, DRC,
  LVS and its outline goal included: SIGNOFF PASS (28 checks) at 53.0%.
- The top, on the slice's views, passes every sign-off check in both modes at
  SS, TT and FF, routing, DRC, LVS, ir and its outline goal included, and its
  figures are recorded in `runs/signoff.csv`: SIGNOFF PASS (29 checks).
- The top's north edge is in the front-end's order, with `core_clk` at its
  middle, and `vec_ready` is met by a placement region that holds the output
  stage at the `vec` pins.
- Clock insertion: a register group that lies more than 50 um from its driver
  is clocked from the trunk node of its branch, by a repeated feed that keeps
  out of the slices, through a copy of its clock gate where it is gated. The
  return stations that were clocked at up to 685.5 ps now reach 563.1 ps at
  most (flat, SS), and the longest feed below the trunk is 40.2 um. The merge's
  hold cells fell from 971 to 267.
- The channels between slices are at most 12 um: the floorplan steps a slice
  west until its channel fits, since `place_macro` snaps it to the tracks.
- Flat skew and flat hold: the post-route stage first delays every slice's
  clock by one more BUFx2 in front of its pin driver, since flat timing read
  the slices' registers as a group earlier than the top's, which set the flat
  skew at SS and moved the mean clock arrival of the port budgets earlier in
  flat timing. The slice pins came 15.4 to 22.2 ps later at SS, the top's
  registers kept their clock, and flat skew fell from 106.3 to 88.5 ps (SS)
  and from 74.0 to 63.0 ps (FF); the two flat hold misses on input-port paths
  (-0.9 ps SS, -1.5 ps FF) became +6.5 and +4.6 ps at the worst endpoint.
- The post-route hold ECO routes its nets with every other net as a regular
  net, so the router checks them by all of its rules, and releases a net that
  stops it with DRT-1231 for the next round. On the final top it placed 79
  delay cells and 8 clock cells and ended with no marker, hold +6.5 ps SS and
  +4.6 ps FF in the top's own timing; it takes about an hour, most of it the
  router's full-die passes.
- Every repair call records the cells that it inserts, and the hold-buffer
  share is measured from that record (`cell_mix`, `scripts/hold_report.py`).
- The VSS rail of the channel between the rows is fed, and the `reg_clk`
  leaves are split by their registers' spread.
- The own checks pass for both floorplans, the four-state reset check on RTL
  and netlists, flat setup at SS and hold at SS and FF in both modes, flat
  insertion and skew at SS and FF, hold-buffer area and SLVT share (`make
  signoff-own`, judged against `signoff/pending`), and the scan shift through
  every chain of both final netlists. On the files of the top's whole
  sign-off run of this layout it ends `signoff: PASS`.
- CI: `bash .ci/run` passes 12 of 12 steps at commit b0120e3 (612 s), in a fresh clone with an empty HOME: lock, design, bench, coverage and mutants of both levels, model tests, the own checks on their bad inputs, the slice flow through global placement with early sign-off and the floorplan check, the top's pin file, and the top's synthesis with early sign-off.

## What is open

- The hold ECO times both corners in one session, and there the port
  budgets' reference register is the one nearest the mean at both corners,
  not the one that a session of one corner (as sign-off runs) takes: on the
  earlier layout it arrived 7.1 ps later at FF, so the ECO read a port path
  7 ps better than sign-off does. The 15 ps port margin covers it on this
  layout; the stage does not correct it.
- The clock ECO's session reads the nets in front of its new cells without
  their extracted wires: it read `u_slice6`'s pin 26.2 ps early, where
  extraction then found it 15.4 ps later, and a few hold cells went on paths
  out of that slice that did not need them (merge hold cells 267 to 276).
- Flat setup keeps 1.0 ps at SS (an ICG enable path in the event router), the
  thinnest of the top's margins.
- The return stations are balanced at SS only, so at FF the merge's hold is
  still met by some delay cells (276) rather than by the clock alone.
- Scan hops still cross branches (229 listed by the tree) and take three
  quarters of the top's hold cells; there is no lockup latch. The worst flat
  hold endpoints are such hops between return stations of two slices
  (`g_return[4]` to `g_return[0]` at SS, `g_return[6]` to `g_return[3]` at
  FF).
- Yosys still merges the eight slice reset copies into one flop; the shared
  synthesis script does not set keep.
- Clock-pin slew is judged at each level by the sign-off command's clocks
  check, and not flat. Neither level's SDC limits the slew on clock paths, so
  the own `flat_timing` check has no clock-slew item.
- `signoff/pending` is empty: every check, the sign-off command's and the
  project's own, passes on the layouts described here.

## Release 1.0

Release 1.0 is commit e5fd090, the commit whose figures this README gives.
`make release` was run once in a fresh clone of it with an empty `build/`:
make rebuilt both levels from the RTL, and the run ended `signoff: PASS`:

    SIGNOFF PASS nsrm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nsrm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS check_floorplan_slice, check_floorplan_top, flat_timing, cell_mix,
         reset_x_rtl, reset_x_netlist, scan_shift_slice, scan_shift_top
    signoff: PASS

Every stage database of both levels came out bit for bit the same as the
builds behind the records of the two layouts. The clone lay where the
project's locked limits were not beside it, so the slice's sign-off run marked
its lock check N/A; `signoff lock` in the clone then passed (0 of 2 locked
files missing or changed), and the top's run compared the lock itself. The
whole run took 5 h 39 min. `make handoff` in the same clone then built every
hand-off view; they match those of the builds of the records but for dates,
commit stamps and folders (record [runs/release_1_0.rst](runs/release_1_0.rst)).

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
| `make clock-report` | insertion per instance, skew and hold-buffer area, flat on both routed levels |
| `make top-hold-report` | the top's hold cells by path class, from the flow's records |
| `make signoff` | make builds both levels (all of it from a clean checkout: about five and a half hours in all), the sign-off command judges the slice while the top is built and then the top, and the own checks run four at a time beside the top's run once its parasitics are written |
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
