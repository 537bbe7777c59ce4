# Iseo-DSS

Iseo-DSS is the device-state delta serializer of an SR-IOV enterprise SSD
controller. It tracks which 64-byte context lines of 64 functions (one physical
function and 63 virtual functions) have been written, reads the changed lines back
from the controller's state memory, compresses them and streams them as records to
the migration DMA on a 256-bit AXI4-Stream. Rounds are started and configured over
APB. The block is one flat level, `iseo_dss`, on ASAP7's seven-metal stack (M1 to
M7) at 1.1 GHz, with 22 SRAM macros and about 59,000 standard cells as routed.

![Routed design: tag banks north-west, staging north, output buffer south-east](doc/figures/routed.png)

The picture is the routed database of run R13, drawn by
`scripts/layout_picture.py`. Blue boxes are the SRAM macros, red the M7 power
straps and the M7 signal wires (over the staging channel and the output buffer),
grey the standard-cell rows.

## Status

Release 1.0 is commit `0c83852`. The design is **not signed off**: the sign-off's
verdict is **SIGNOFF OPEN**, with two checks that the installed `signoff` cannot
run on the locked limits and that own checks stand in for. Run R13 took a clean
checkout of the release commit with an empty build folder through
`make signoff THREADS=8 RECORD=--record`: synthesis, scan, the power grid,
placement, the clock tree, routing, the ECO stage and fill to a GDS, every own
check with the hand-off views, and `signoff run` whole. That run's sign-off
failed on two entries of its list of open items (a row under which nothing
failed any more, and the power check's tool fault, not yet listed). The
sign-off was then run again on R13's database with the list of commit
`f058355`, and gave SIGNOFF OPEN. The figures below come from R13; `runs/`
holds its record and `runs/signoff.csv` the recorded figures.

| Target | Limit | Measured (R13) | State |
|---|---|---|---|
| core clock at SS, setup | >= 0 at 909 ps | +5.2 ps (func), +549 ps (shift) | met |
| hold at FF | >= 0 | +5.7 ps (func and shift) | met |
| clock insertion delay at SS (own report) | <= 350 ps | 296.7 ps (`core_clk`), 142.6 ps (`apb_clk`) | met |
| clock skew at SS (own report) | <= 80 ps | 47.6 ps (`core_clk`), 29.9 ps (`apb_clk`) | met |
| clock-pin slew at TT (sign-off) | <= 60 ps | 41.9 ps | met |
| slew, capacitance (sign-off) | Liberty and SDC limits | worst 295 ps against 320 ps | met |
| static drop, VDD and VSS (own check, standing in) | <= 3% | 1.48%, 1.87% at 124 mW | met; sign-off's drop check cannot run |
| strap share of M6 / M7 tracks | <= 25% | 24.2% / 14.4% | met |
| SLVT share of instances | <= 35% | 2.14% | met |
| no shape on M8, M9, V7, V8 | none | none in the GDS | met |
| routing markers, DRC beyond the stock classes, LVS | none | 0, 0, pass | met |
| outline (`die_area_um2`) | 42,700 to 42,920 um2 | 42,810 (core 250.722 x 167.130 um) | met |
| instances as placed | 58,000 planned, at most 63,800 | 59,063 | met |
| utilization at the floorplan | 53% | 53.3% | met |
| scan chains | 16 core, 1 APB, shift through every chain | 16 core chains of 635 or 636 flops, APB 393; all shift on the final netlist | met |
| four-state run after reset | no unknown control output | 0 unknown values | met |
| full scan (`bench_scan_cycles`) | <= 256 | 256 | met |
| line rate (`bench_line_rate_pct`) at a 61-cycle return latency | >= 49.5 at 8 lanes | 50 | met |
| stream busy (`bench_stream_busy_pct`) | >= 99 | 100 | met |
| RTL line and branch coverage | >= 90% | 100%, 100% | met |
| mutants caught | sign-off's bars | 96.7% (control 95%), survivors 9, 93 | met |
| hand-off views: feed points, port lists, abstract | own checks | pass, pass, pass (worst difference 0.00 ps) | met |
| sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; ir and power open on a tool fault | open |

The instance count of the requirements is an estimate of about 50,000. Eight
compressor lanes synthesize to about 55,000 cells, and the clock tree, repair
and hold cells bring that to about 58,000 as placed, which is the plan that the
own check holds.

Open items, each in `signoff/pending`:

- The drop and power checks of the installed `signoff` stop before any analysis
  on the locked limits' `macro_mw` of 0.0 mW for `fakeram7_256x32` ("must be a
  macro of the layout, with a power above zero"). `make check-ir`
  (`scripts/ir_drop.tcl`) stands in: OpenROAD's static analysis at the feed
  points, with each SRAM at the requirements' 3 mW or 8 mW and the standard
  cells from OpenSTA at the typical corner.
- The hold figures at SRAM inputs and the clock-to-output figures of the
  macros rest on typical-only SRAM views and are estimates.

Known weaknesses:

- Mutant survivors 9 (a START accepted while the previous acknowledge is still
  high) and 93 (a reset that the stream port clears by itself within two
  cycles). Neither can be reached at the specified clocks and reset lengths:
  the acknowledge falls within four `apb_clk` cycles, long before BUSY can
  clear, and the shortest core reset is 44 cycles. `mutants.keep` takes a whole
  module, so they are not listed there.
- The Liberty abstract is corrected against flat timing by the same margin
  procedure that the abstract check uses, so the check shows agreement between
  two tools on one method rather than an independent model. Its
  clock-to-output arcs give the latest arrival only, so a top that reads them
  for hold overestimates its margin at the block's outputs.
- Each detailed route of the ECO stage can stop on DRT-1231 at a pin that the
  ECO did not touch; the stage then routes that net again, which costs about
  20 minutes a round. Since commit `9b20fbf` the stage passes a database with no
  misses through untouched.
- Runs at a fixed thread count did not repeat exactly: R12 and R13 share every
  stage script and gave 10.1 and 10.3 ps of setup at global route, and +15.3
  and -38.4 ps after detailed routing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `iseo_dss.sv` is the top |
| `tb/` | self-checking testbench, reference model, own SRAM models |
| `model/` | Murphi models of the request and return messages and of the tag pipeline |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the shared interface budgets |
| `flow/` | stack script, Yosys synthesis and OpenROAD stages, one Tcl script a stage |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | own checks and reports: cell counts, floorplan check, four-state run, random start states, scan shift, Vt share, clock tree, GDS layers, static drop, feed points, port lists, timing abstract, layout picture |
| `tests/` | each own check run on a bad input |
| `doc/` | plan, interface, design review, models, integration notes |
| `runs/` | the runs table, a record of each run that decided something, and `signoff.csv`, the recorded sign-off figures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, as found
on the machine, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` also needs `rumur` (Debian package `rumur`).

## Use

The test command, which CI runs on every landing:

    bash .ci/run

It runs `signoff run signoff/iseo_dss.toml --only lock,design,bench,mutants,coverage`
beside the flow through placement, then the four-state Icarus run, the
power-on run from 60 random start states, each with its run on a damaged RTL
copy, the early sign-off on the placed database, the floorplan
check and that check's run on a damaged database. Its last line is `N passed, N failed`.

Single steps:

    make place              # stack, synthesis, floorplan, scan swap, power grid, placement
    make count              # instances by unit at synthesis and after placement
    make early              # early sign-off on the placed database
    make check-floorplan    # floorplan, pin and scan targets on the placed database
    make bench              # lock, design and bench checks of the sign-off
    make mutants            # mutant check
    make check-starts       # power_core from 60 random start states, no assertion may fire
    make model              # Murphi models, outside CI
    make groute             # scan stitching, clock tree and global route
    make droute             # detailed route
    make eco                # sizing and buffering on the extracted routed database, rerouting the touched nets
    make finish             # fill, GDS, DEF and netlist
    make check-ir           # static drop at the feed points
    make handoff            # hand-off views in build/handoff: GDS, LEF, Liberty per corner, netlists, SPEF, SDC
    make signoff            # to GDS, every own check, the hand-off views and the whole sign-off (about 2 hours at 8 threads)
    make tests-bad          # each own check on a bad input

`make signoff RECORD=--record` also renews `runs/signoff.csv`. Each stage is redone
only when the content of its inputs changes. `build/` holds every result and can be
removed at any time. The hand-off views and what each rests on are described in
the integration notes.
