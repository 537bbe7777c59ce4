# Iseo-DSS

Iseo-DSS is the device-state delta serializer of an SR-IOV enterprise SSD
controller. It tracks which 64-byte context lines of 64 functions (one physical
function and 63 virtual functions) have been written, reads the changed lines back
from the controller's state memory, compresses them and streams them as records to
the migration DMA on a 256-bit AXI4-Stream. Rounds are started and configured over
APB. The block is one flat level, `iseo_dss`, on ASAP7's seven-metal stack (M1 to
M7) at 1.1 GHz, with 22 SRAM macros and about 62,000 standard cells as routed.

![Routed design: tag banks north-west, staging north, output buffer south-east](doc/figures/routed.png)

The picture is the routed database of run R08, drawn by
`scripts/layout_picture.py`. Blue boxes are the SRAM macros, red the M7 power
straps and the M7 signal wires (over the staging channel and the output buffer),
grey the standard-cell rows.

## Status

The design is **not signed off**. The RTL is frozen at commit `1ffd2c5`. Run
R08 took the frozen RTL with the flow of commit `e87dfab` through
synthesis, scan, the clock tree, routing and fill to a GDS, and `signoff run` ran
on it whole, in both modes and at every corner, with verdict **SIGNOFF FAIL**. The
figures below come from that run unless the table says otherwise; `runs/index.rst`
lists every run, and the misses stand in `signoff/pending`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| core clock at SS, setup | >= 0 at 909 ps | +7.6 ps (func), +553.4 ps (shift) | R08 | met |
| hold at FF | >= 0 | +6.9 ps (func and shift) | R08 | met |
| clock insertion delay at SS (own report) | <= 350 ps | 302.4 ps (`core_clk`), 150.0 ps (`apb_clk`) | R08 | met |
| clock skew at SS (own report) | <= 80 ps | 56.3 ps (`core_clk`), 14.6 ps (`apb_clk`) | R08 | met |
| clock-pin slew at TT (sign-off) | <= 60 ps | 69.6 ps on 29 of 10,570 pins | R08 | missed |
| slew, capacitance (sign-off) | Liberty and SDC limits | 6 pins at 324 ps at SS, 3 at 321 ps at FF, against 320 ps | R08 | missed |
| static IR drop, VDD and VSS | <= 3% | 3.32%, 4.69% at 191 mW | R08 | missed |
| strap share of M6 / M7 tracks | <= 25% | 21.9% / 14.4% | R08 | met |
| SLVT share of instances | <= 35% | 1.75% | R08 | met |
| no shape on M8, M9, V7, V8 | none | none in the GDS | R08 | met |
| routing markers, DRC beyond the stock classes, LVS | none | 0, 0, pass | R08 | met |
| instances as placed | about 50,000 (at most 55,000 by the own check) | 62,155 (54,741 before the tree and hold cells) | R08 | over the plan |
| utilization at the floorplan | 53% | 53.1% (57.8% as routed) | R08 | met |
| scan chains | 16 core, 1 APB, shift through every chain | 16 x 636 or 637, APB 393; all shift correctly on the final netlist | R08 | met |
| four-state run after reset | no unknown control output | 0 unknown values | R08 | met |
| full scan (`bench_scan_cycles`) | <= 256 | 256 | R08 | met |
| line rate (`bench_line_rate_pct`) at a 61-cycle return latency | 49.5 at 8 lanes (99 at 16) | 50 | R08 | pending: the locked goal states 99 |
| stream busy (`bench_stream_busy_pct`) | >= 99 | 100 | R08 | met |
| RTL line and branch coverage | >= 90% | 100%, 100% | R08 | met |
| mutants caught | sign-off's bars | 96.7% (control 90%), survivors 9, 93, 106 | R08 | met |
| bench on the synthesized and final netlists, equivalence, crossings | pass | pass | R08 | met |
| sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; ir, clocks and electrical fail; the line-rate goal is open | R08 | open |

Open items, each with its figure in `signoff/pending`:

- Static IR drop over the 3% budget on both supplies, worst at the tag banks on
  the west edge. The mesh over the tag store must be made denser; this needs a
  run from the power grid on.
- Clock-pin slew at the typical corner on 29 pins, and the slew of nine data pins
  on the scan enable's chain to two clock gates and on the start-hold reset net,
  each within 1.5% of its limit.
- The instance count, 24% over the planned 50,000: hold cells on scan paths
  between leaves make up most of the growth.
- The line-rate goal of the locked limits is written for 16 compressor lanes;
  the design runs 8, at which the design review sets 49.5%.
- An ECO stage on the routed database did not converge (R07) and was withdrawn.
  The hand-off views beyond the GDS, DEF and netlist are not built.
- R08 ran at commit `e87dfab`. Commit `b9ecec8` added the cell model that its
  scan shift simulation needed, and that check was run again and passed. Commit
  `16b242f` merged repeated procedures of the clock-tree and global-route stages;
  rerun on R08's scan database, those stages gave the same figures, and the
  later stages were not rerun. Other later commits change documents, tests and
  the open-items list.

Known weaknesses of the bench: mutant survivors 9 (a START accepted while the
previous acknowledge is still high), 93 (a reset that the register clears by
itself within two cycles) and 106 (the scan pointers' reset, which a round start
always repeats before the pointers are read, and which the full-pending rule now
makes unobservable); the `stamp_start` run assumes a fixed distance between the
scan of word 0 and the first request, which the specification does not promise;
the `reset_start` run reaches the phases of the start handshake by timing alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `iseo_dss.sv` is the top |
| `tb/` | self-checking testbench, reference model, own SRAM models |
| `model/` | Murphi models of the request and return messages and of the tag pipeline |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the shared interface budgets |
| `flow/` | stack script, Yosys synthesis and OpenROAD stages, one Tcl script a stage |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | own checks and reports: cell counts, floorplan check, four-state run, scan shift, Vt share, clock tree, GDS layers, feed points, layout picture |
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
beside the flow through placement, then the four-state Icarus run and its run
on a damaged RTL copy, the early sign-off on the placed database, the floorplan
check and that check's run on a damaged database. Its last line is `N passed, N failed`.

Single steps:

    make place              # stack, synthesis, floorplan, scan swap, power grid, placement
    make count              # instances by unit at synthesis and after placement
    make early              # early sign-off on the placed database
    make check-floorplan    # floorplan, pin and scan targets on the placed database
    make bench              # lock, design and bench checks of the sign-off
    make mutants            # mutant check
    make model              # Murphi models, outside CI
    make groute             # scan stitching, clock tree and global route
    make finish             # detailed route, fill, GDS, DEF and netlist
    make signoff            # to GDS, every own check and the whole sign-off (about 2 hours at 8 threads)
    make tests-bad          # each own check on a bad input

`make signoff RECORD=--record` also renews `runs/signoff.csv`. Each stage is redone
only when the content of its inputs changes. `build/` holds every result and can be
removed at any time. The hand-off views beyond the GDS, DEF and netlist (LEF
abstract, Liberty, SPEF, SDC) are not built yet.
