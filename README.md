# Iseo-DSS

Iseo-DSS is the device-state delta serializer of an SR-IOV enterprise SSD
controller. It tracks which 64-byte context lines of 64 functions (one physical
function and 63 virtual functions) have been written, reads the changed lines back
from the controller's state memory, compresses them and streams them as records to
the migration DMA on a 256-bit AXI4-Stream. Rounds are started and configured over
APB. The block is one flat level, `iseo_dss`, on ASAP7's seven-metal stack (M1 to
M7) at 1.1 GHz, with 22 SRAM macros and about 59,000 standard cells as routed.
Release 2.0 is the same block implemented anew for a 1.2 GHz core clock, level
`iseo_dss_g12`, on release 1.3's outline and pins.

![Release 2.0's routed database: tag banks north-west, staging north, output buffer south-east, spare islands in orange](doc/figures/routed_g12.png)

The picture is release 2.0's routed database from run R30 (its DEF is byte-identical to that of the release run R32), drawn by
`scripts/layout_picture.py` with the spares named. Blue boxes are the SRAM
macros, red the M7 power straps and the M7 signal wires (over the staging
channel and the output buffer), grey the standard-cell rows and orange the 29
spare islands, each grown to show at this scale. Release 1.3's pictures, with
its fix's spares and wires, are `doc/figures/routed.png` and
`doc/figures/eco3_fix.png`.

## Status

Release 2.0, the 1.2 GHz grade, is commit `b6f3cb7` and is **signed off** by
its release run R32. Its design, flow and sign-off files are those of commit
`b057cab`; the later commits up to `b6f3cb7` change where make's bad-input
tests work (`a8009a6`), how many sign-offs make runs at once (`084c201`) and
documents. It is release 1.3's function with an 833 ps
core clock, synthesized, placed, clocked and routed anew on release 1.3's
outline, ports, pins and pin order (plan, Release 2.0). Its trial (run record
R27) found every failing path before placement's own repair in the picker loop
and none after it, so its RTL is release 1.3's patched copy unchanged, and its
own patches are a design file that names its clock, settings and constraints
(`eco/5_g12_design.patch`) and a bench patch that adds a test of CLEARING after
a core reset (`eco/6_g12_bench.patch`). The flow is release 1.0's stage scripts
with the grade's settings (`flow/config_g12.tcl`: the period, its constraints,
a 20 ps setup margin at global route), its spare islands placed before the
tree (`flow/spares_place.tcl`, `flow/spares_g12.tcl`) and one clock gate moved
by its ECO stage (`flow/g12_clock_moves.tcl`). One period variable feeds the
clock, the crossing and reset bounds and the synthesis target, and releases
1.0 to 1.3 rebuild byte-identical with it (R28, R29).

The release run R32 took a clean clone of `b6f3cb7` with an empty build folder
and an empty home folder through `make signoff THREADS=8 RECORD=--record
RELEASE=--release` in 287 minutes on this machine, at the start of a session
with nothing else heavy beside it. It built all five levels in 129 minutes,
then ran the own checks and the ten sign-offs, two at a time. Every level gave
SIGNOFF PASS, and SIGNOFF PASS again under the release bars: releases 1.0 to
1.3 with 28, 29, 30 and 30 checks (29, 30, 31 and 31 under the bars), and
release 2.0 with 30 checks and 31 under the bars (`record` 18 of 18). Make ended
with status 0, so every own check and bad-input test passed on all five levels.
Releases 1.0 to 1.3 rebuilt byte-identical to R25 (databases, DEFs, netlists;
the GDS files differ only in header dates), the grade's final database, DEF and
netlist are byte-identical to those of R31, the previous clean run, and the
layout digests of releases 1.2, 1.3 and 2.0 equal the committed ones.

The grade's development run R30 had built it through make on a development
build; a first sign-off there failed only on the skew of two port registers
(44.8 ps against 5% of the period, 41.65 ps) and on the missing record rows,
and moving their clock gate to its clone's twig in the ECO stage brought the
port skew to 24.3 ps. The first release run, R31, built all five levels but
ended on two faults of `make signoff` itself, the levels' bad-input tests
sharing one work folder and five sign-offs side by side filling the machine's
48 GB; commits `a8009a6` and `084c201` fixed them, and R32 is the first release
run with both fixes.

CI passed with the grade's steps on commit `a08de65` (25 passed, 0 failed, 20
minutes, on a clean checkout with an empty home folder, beside the grade's ECO
stage and sign-off), on commit `addaa6b` (25 passed, 0 failed, 18 minutes,
alone on the machine), on commit `084c201` (25 passed, 0 failed, 19
minutes, beside the grade's sign-off on R31's build), on commit `66830a0`
(25 passed, 0 failed, 17 minutes, 999 s, alone on the machine after R32) and on
commit `d3c2d19` (25 passed, 0 failed, 20 minutes, 1,202 s, alone on the
machine). The commits after `084c201` change only this file, run records, the
runs table, the integration notes, the design review's cover of GR-5, the
interface specification's text and the locked limits of the 16-lane
derivative, which no configuration reads.

Release 2.0 against release 1.3, from their release runs R32 and R25. Timing
is the sign-off's, with the worst path of each class from
`scripts/path_classes.tcl` on each final database with its hand-off extraction,
at SS in the functional mode. Release 2.0's worst paths by class and its
utilization were read on the database of development run R30, whose DEF and
netlist are byte-identical to R32's; R32's recorded sign-off figures equal
R30's row for row:

| Figure | Release 1.3 (R25) | Release 2.0 (R32) |
|---|---|---|
| `core_clk` period, functional | 909 ps | 833 ps |
| setup at SS, `core_clk`: func, shift | +14.7 ps, +547.1 ps | +7.9 ps, +471.3 ps |
| hold at FF, `core_clk`: func, shift | +7.9 ps, +7.9 ps | +8.2 ps, +8.2 ps |
| setup at SS, hold at FF, `apb_clk` | +5,750.0 ps, +11.3 ps | +5,749.5 ps, +10.4 ps |
| worst path, scan look-up | +16.3 ps (`bank[1]` scan pointer to `select_function[1]`) | +22.6 ps (`bank[0]` info valid to `select_function[1]`) |
| worst path, picker loop | +17.9 ps (`bank[3]` head valid to `bank[15]` head mask) | +7.9 ps (`bank[3]` head valid to `bank[15]` head word) |
| worst path, SRAM | +67.9 ps (tag bank read to a lane's merge stamp) | +37.3 ps (tag bank read to a lane's merge stamp) |
| worst path, ports | +43.0 ps (`rdreq_ready` to the request address) | +18.8 ps (`rdret_data[93]` to the return register) |
| worst path, crossings and resets | +544.7 ps (`core_rst_n`) | +474.4 ps (`core_rst_n`) |
| worst path, others | +14.7 ps (compressor's round bytes) | +23.2 ps (compressor's code payload) |
| `core_clk` insertion and skew at SS (own report) | 309.2 ps, 67.1 ps | 309.3 ps, 68.5 ps |
| `apb_clk` insertion and skew at SS (own report) | 142.0 ps, 30.6 ps | 141.3 ps, 31.5 ps |
| instances by threshold voltage: LVT, RVT, SLVT | 55,566, 2,958, 1,425 (SLVT 2.38%) | 56,072, 2,906, 1,514 (SLVT 2.50%) |
| leakage, power in the workload (TT, sign-off) | 2.96 mW, 128.9 mW | 2.96 mW, 140.5 mW |
| static drop, VDD and VSS | 1.54%, 2.07% | 1.60%, 2.13% |
| instances as placed, cell area | 59,949, 8,823.7 um2 | 60,492, 8,861.2 um2 |
| utilization after placement (before spares and tree), final | 55.4% (release 1.0), 57.2% | 55.2%, 57.3% |
| spares, reach | 540 in 27 islands (7 used), 38.3 um | 580 in 29 islands, 38.1 um |
| wire length, vias | 499,177 um, 711,446 | 500,482 um, 708,594 |
| stage run times at 8 threads | release 1.0: synthesis 1, placement 3, tree 2, global route 5, detailed route 22, ECO 12 minutes; release 1.3's stage 4 | synthesis and floorplan under 1, placement 4, spares 1, tree 4, global route 7, detailed route 23, ECO 25 minutes (beside release 1.0's stages in R32; alone in R30: placement 3, tree 3, global route 9, detailed route 27, ECO 14) |

Release 1.3 is commit `9c290d3` and is **signed off** by its release run R25, and R32 signed it off again with releases 1.0 to 1.2.
From it, `STATUS.BUSY` reads 1 after an APB reset until
the registers' first status refresh that loads the status fields, and a START
in that window is refused with `apb_pslverr` (interface specification,
Registers), so a driver that reloads and starts at once no longer meets a round
that the core still runs. The change is made in metal alone on release 1.2's
final database (plan, Release 1.3): seven spares of the `apb_west` island are
rewired, and no cell is added, removed, moved or resized. The RTL and bench
changes are `eco/3_busy_reset_rtl.patch` and `eco/4_busy_reset_bench.patch` on
release 1.1's patched copy, the ECO stage is `flow/eco3.tcl` with its
connection table `flow/eco3_fix.tcl`, and the level `iseo_dss_eco3` is held to
release 1.0's limits. The plan (run record R23) derives the gate-level change,
the spares, the layers and the ceiling.

Its release run R25 took a clean checkout of `9c290d3` with an empty build
folder and an empty home folder through `make signoff THREADS=8 RECORD=--record
RELEASE=--release` in 208 minutes on this machine. It rebuilt releases 1.0 to
1.2 byte-identical to R22 and R24 and signed them off again, and release 1.3
(`iseo_dss_eco3`) gave SIGNOFF PASS with 30 checks and, under the release bars,
SIGNOFF PASS with 31, its database byte-identical to R24's and the plan's trial
and its layout digest equal to the committed one. Every own check passed on all
four levels. The first release run of release 1.3, R24 of commit `bbe5bd6`,
had ended SIGNOFF FAIL because make did not build the patched copy's
synthesized netlist that `equiv`, `size` and `gatesim` read; commit `72b1e91`
fixed that. CI passed on commit `1935b10` (18 passed, 0 failed, 20 minutes, on
a clean checkout with an empty home folder, beside R25) and on commit `e92b6b0`
(18 passed, 0 failed, 15 minutes), after which only this file changed.

The commits after `9c290d3` up to `cbf2792` change no stage's output: the specification's
CLEARING text, bad-input tests of release 1.3's stage (`make eco3-tests-stage`)
and of the GDS step, shared lines of the bad-input tests, and a stop in
`flow/finish_gds.py` when the layer file names a missing LEF file, where it
only warned before. Run record R26 wrote the GDS of all four levels again with
that script on R25's build and ran those tests. The later commits add release
2.0, and releases 1.0 to 1.3 rebuild byte-identical with them (R28, R29).

| Figure | Release 1.2 (R22) | Release 1.3 (R25) |
|---|---|---|
| setup at SS (sign-off), `core_clk` and `apb_clk` | +14.7 ps, +5,750.0 ps | +14.7 ps, +5,750.0 ps (through the fix +9,322.7 ps) |
| hold at FF (sign-off), `core_clk` and `apb_clk` | +7.9 ps, +11.3 ps | +7.9 ps, +11.3 ps (through the fix +26.5 ps) |
| `core_clk` insertion and skew at SS (own report) | 308.6 ps, 67.1 ps | 309.2 ps, 67.1 ps |
| `apb_clk` insertion and skew at SS (own report) | 142.0 ps, 30.6 ps | 142.0 ps, 30.6 ps |
| worst static drop; power in the workload (sign-off) | 2.07%; 128.9 mW | 2.07%; 128.9 mW |
| instances as placed | 59,949 | 59,949 |
| spares used, left | 0, 540 | 7 (all in `apb_west`), 533 |
| masks changed against release 1.2 | | M1, V1, M2, V2, M3, V3, M4 |

| Figure | Bound (R23) | Release 1.3 (R25) |
|---|---|---|
| `cells_added`, `cells_removed`, `cells_moved`, `cells_resized` | 0 | 0, 0, 0, 0 |
| `nets_rerouted` | 14 | 14 |
| held layers (`frozen`) | V4, M5, V5, M6, V6, M7 unchanged | unchanged |
| ECO stage run time | | 4 minutes at 8 threads, then 3 for fill, DEF, netlist and GDS |

Release 1.2 is commit `6826806` and stays **signed off** by its release run R22. It adds 27 islands of spare cells (540
cells: 54 scan flops, 432 gates and buffers, 54 tie cells) to release 1.1's
final database as a layout-only change with no change of function (plan,
Release 1.2), so that a fault found after tape-out can be fixed in metal alone.
Its ECO stage is `flow/eco2.tcl` with the island table `flow/spares.tcl`, and
it is signed off as level `iseo_dss_eco2` with release 1.0's limits. The plan
(run record R21) derives the spare set, the islands, the reach and the
ceilings. Its release run R22 took a clean checkout of that commit with an
empty build folder and an empty home folder through
`make signoff THREADS=8 RECORD=--record RELEASE=--release` in 178 minutes on
this machine. It rebuilt releases 1.0 and 1.1 byte-identical to R20 and signed
them off again (SIGNOFF PASS with 28 and 29 checks, release bars SIGNOFF PASS
with 29 and 30), and release 1.2 gave SIGNOFF PASS with 30 checks and, under
the release bars, SIGNOFF PASS with 31, its layout digest equal to the committed
one. Every own check passed on all three levels, so release 1.2 is **signed
off**. CI passed on commit `6826806` (14 passed, 0 failed, 12 minutes). The
commits after `6826806` change only documents, run records, `runs/signoff.csv`
and the layout picture.

| Figure | Release 1.1 (R20) | Release 1.2 (R22) |
|---|---|---|
| setup at SS | +12.7 ps | +14.7 ps |
| hold at FF | +7.8 ps | +7.9 ps (scan links from +10.9 ps) |
| `core_clk` insertion and skew at SS (own report) | 308.1 ps, 67.4 ps | 308.6 ps, 67.1 ps |
| `apb_clk` insertion and skew at SS (own report) | 142.0 ps, 30.6 ps | 142.0 ps, 30.6 ps |
| clock-pin slew at TT | 45.0 ps | 45.0 ps |
| static drop VDD, VSS; power in the workload | 1.53%, 2.07%; 128.8 mW | 1.54%, 2.07%; 128.9 mW |
| instances as placed, cell area | 59,355, 8,751.0 um2 | 59,949, 8,823.7 um2 |
| SLVT share | 2.40% | 2.38% |
| spares by kind | none | 54 SDFHx1, 52 NAND2, 52 NOR2, 27 each of AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, 79 INVx1, 56 BUFx4f, 31 HB4, 27 each of TIEHI and TIELO |
| reach (largest distance from a cell to a spare) | | 38.3 um (at most 40) |
| flops, longest chain | 10,576, 656 | 10,630, 662 |

| Figure | Bound (R21) | Release 1.2 (R22) |
|---|---|---|
| `cells_added` | 540 to 648 | 594 (540 spares and ties, 54 delay cells on scan links) |
| `cells_removed`, `cells_resized`, `cells_moved` | 0 | 0, 0, 0 |
| `nets_rerouted` | 512 | 485 (271 routed by the stage) |
| ECO stage run time | | 14 minutes at 8 threads, then 2 for fill, DEF, netlist and GDS |

Release 1.1 is commit `a5f8731` and stays **signed off** by its release run R20. It adds the number of bytes of a round's line
records to bits 61:41 of the end-of-round record (interface specification,
End-of-round record), as a functional ECO on release 1.0's final database
(plan, Release 1.1). Its release run R20 took a clean checkout of that commit with an
empty build folder and an empty home folder through
`make signoff THREADS=8 RECORD=--record RELEASE=--release` in 176 minutes on
this machine. It rebuilt release 1.0 byte-identical to R18 and signed it off
again (SIGNOFF PASS with 28 checks, release bars SIGNOFF PASS with 29), and
release 1.1 (`iseo_dss_eco1`) gave SIGNOFF PASS with 29 checks and, under the
release bars, SIGNOFF PASS with 30. Every own check passed on both levels, so
release 1.1 is **signed off**. `runs/` holds the ECO plan (R19) and the run's
record (R20), and `runs/signoff.csv` the figures that both levels recorded.
The commits after `a5f8731` change only documents, run records,
`runs/signoff.csv` and the layout picture's script, which no stage or check
runs.

Release 1.0 is commit `6b055e0` and stays **signed off** by its clean run R18
(SIGNOFF PASS with 28 checks, release bars SIGNOFF PASS with 29). Its RTL,
testbench, constraints and flow scripts are unchanged in release 1.1, and
`make signoff` rebuilds its database and signs it off, and runs the ECO level
beside release 1.0's own checks and sign-off. The
RTL and bench changes of release 1.1 are patches in `eco/`, which make applies
to a copy of the sources, and the ECO stage is `flow/eco1.tcl` with its
netlist comparison `flow/eco1_diff.py`. An earlier version of this file named
commit `0c83852` as release 1.0. That commit's own clean run ended SIGNOFF
FAIL, so the statement is withdrawn.

What the ECO changed, from run R20 (release 1.0 rebuilt and release 1.1 in the
same run):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| setup at SS, func and shift | +16.3 ps, +549.0 ps | +12.7 ps, +548.9 ps |
| hold at FF | +7.8 ps | +7.8 ps |
| `core_clk` insertion and skew at SS (own report) | 308.1 ps, 67.4 ps | 308.1 ps, 67.4 ps |
| `apb_clk` insertion and skew at SS (own report) | 141.9 ps, 30.6 ps | 142.0 ps, 30.6 ps |
| clock-pin slew at TT | 45.0 ps | 45.0 ps |
| static drop, VDD and VSS | 1.53%, 2.07% | 1.53%, 2.07% |
| power in the workload (of it in macros) | 128.7 mW (98.7 mW) | 128.8 mW (98.7 mW) |
| instances as placed, cell area | 59,131, 8,723.5 um2 | 59,355, 8,751.0 um2 |
| SLVT share | 2.03% | 2.40% |
| flops, longest chain | 10,555, 636 | 10,576, 656 (chain 5) |
| bits 61:41 of the end-of-round header | 0 | the round's byte count |

The ECO's own targets are goals on the sign-off's `frozen` figures, with the
ceilings derived in the ECO plan (run record R19) before the ECO ran through
make:

| Figure | Ceiling | Release 1.1 (R20) |
|---|---|---|
| `cells_added` | 327 | 245 (21 registers, 177 gates, 45 tap buffers, 2 hold buffers) |
| `cells_removed` | 23 | 21 (the AND gates that zeroed bits 61:41) |
| `cells_resized` | 0 | 0 |
| `cells_moved` | 0 | 0 |
| `nets_rerouted` | 934 | 466 (296 routed by the stage, the rest neighbours that the router rewired) |
| ECO stage run time | | 18 minutes at 8 threads, then 3 for fill, DEF, netlist and GDS |

The targets of the requirements, for release 1.3 (R25) and release 2.0 (R32),
each from its release run:

| Target | Limit | Release 1.3 (R25) | Release 2.0 (R32) | State |
|---|---|---|---|---|
| core clock at SS, setup | >= 0 at 909 ps; 833 ps for release 2.0 | +14.7 ps (func) | +7.9 ps (func) | met |
| hold at FF | >= 0 | +7.9 ps | +8.2 ps | met |
| clock insertion delay at SS (own report) | <= 350 ps | 309.2 ps (`core_clk`), 142.0 ps (`apb_clk`) | 309.3 ps (`core_clk`), 141.3 ps (`apb_clk`) | met |
| clock skew at SS (own report) | <= 80 ps | 67.1 ps (`core_clk`), 30.6 ps (`apb_clk`) | 68.5 ps (`core_clk`), 31.5 ps (`apb_clk`) | met |
| port register skew (sign-off) | <= 5% of the period | 28.5 ps | 24.3 ps | met |
| clock-pin slew at TT (sign-off) | <= 60 ps | 45.0 ps | 46.9 ps | met |
| slew, capacitance, port buffers (sign-off) | Liberty and SDC limits | worst slew 266 ps against 320 ps, every output port buffered | every check passing | met |
| static drop, VDD and VSS (sign-off) | <= 3% | 1.54%, 2.07% at 128.9 mW | 1.60%, 2.13% at 140.5 mW | met |
| strap share of M6 / M7 tracks | <= 25% | 24.2% / 14.4% | 24.2% / 14.4% | met |
| SLVT share of instances | <= 35% | 2.38% | 2.50% | met |
| no shape on M8, M9, V7, V8 | none | none in the GDS | none in the GDS | met |
| routing markers, DRC beyond the stock classes, LVS | none | 0, 0, pass | 0, 0, pass | met |
| outline (`die_area_um2`) | 42,700 to 42,920 um2 | 42,810 (core 250.722 x 167.130 um) | 42,810, the same outline and pins (`frozen`) | met |
| instances as placed | 58,000 planned, at most 63,800; for release 2.0 60,500, at most 66,550 | 59,949 (540 of them spares, 7 used by release 1.3) | 60,492 (580 of them spares) | met |
| utilization at the floorplan | 53% | 53.3% | 53.3% | met |
| scan chains | 16 core, 1 APB, shift through every chain | 16 core chains of 635 to 662 flops, APB 397, all shift, spare flops included | 16 core chains of 639 and 640 flops, APB 398, all shift, spare flops included | met |
| four-state run after reset | no unknown control output | 0 unknown values, on the RTL and on the final netlist | 0 unknown values, on the RTL and on the final netlist | met |
| power-on from 60 random start states | no assertion fires | 60 of 60 pass on the final netlist, judged by the bench | 60 of 60 on the final netlist | met |
| full scan (`bench_scan_cycles`) | <= 256 | 256 | 256 | met |
| line rate (`bench_line_rate_pct`) at a 61-cycle return latency | >= 49.5 at 8 lanes | 50 | 50 | met |
| stream busy (`bench_stream_busy_pct`) | >= 99 | 100 | 100 | met |
| RTL line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | met |
| mutants caught | sign-off's bars | 96.7%, 29 of 30 (control 95%) | 96.7%, 29 of 30 (control 95%) | met |
| hand-off views: feed points, port lists, abstract | own checks | pass, pass, pass (abstract within 1.16 ps of the netlist on every port) | pass, pass, pass (abstract within 1.16 ps of the netlist on every port) | met |
| sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks; release bars SIGNOFF PASS, 31 checks (`record` 18 of 18), in the five-level release run | met |
| every own check in `make signoff` | pass | all pass | all pass, with the bad-input tests | met |

The instance count of the requirements is an estimate of about 50,000. Eight
compressor lanes synthesize to about 56,000 cells, and the clock tree, repair
and hold cells bring that to about 59,000 as placed, which the own check holds
against the plan of 58,000.

`signoff/pending` is empty. The hold figures at SRAM inputs, where the worst
hold paths end, and the clock-to-output figures of the macros rest on
typical-only SRAM views and are estimates, as the sign-off notes.

Known weaknesses:

- The grade's final database from the release runs R31 and R32 (byte-identical
  to each other) differs from that of the development build of R30 in 621
  bytes from global route on, two lists of the same 12 object numbers standing
  in another split, with DEF, netlist, GDS layers, digest and recorded
  sign-off figures equal. The development build ran its stages in steps; the
  cause was not traced further.
- The release run takes 287 minutes (R32), about two thirds of a session, so
  it must start a session; ten sign-offs, two at a time, take about 160
  minutes of it.
- Release 2.0 meets setup at SS by 7.9 ps, where release 1.3 had 14.7 ps, on
  the picker loop (a bank's head valid bit through the 16-way round robin to
  the pops of every bank), which placement's repair alone closes.
- The grade's ECO stage moves one clock gate by a table that names instances
  of this build (`flow/g12_clock_moves.tcl`); a change of any earlier stage
  can rename or move them, and the table must then be made again from the
  sign-off's port skew.
- Release 2.0's `apb_west` spare flops hang on a leaf buffer of their own,
  49.5 um from the centre of the nearest apb leaf's sinks, since no apb leaf
  lies within the leaf bounds of that island. The island `staging_east` was
  added as margin (39.8 um at the trial) and the reach without it was not
  measured on the final database.
- CI checks the grade's placement without the spare rules, which need the
  chains and trees; they run on the final database in `make g12-signoff` and
  `make signoff`.
- `flow/spares_place.tcl` repeats four pieces of `flow/eco2.tcl` (the island's
  aim, the spares and their ties), which release 1.2's stage keeps as it built
  it, and its reach count repeats the floorplan check's, which is kept apart
  from the flow that it checks.
- The plan places release 1.3's fix in `apb_west`, which in this layout stands
  at the west edge beside the scan port buffers, 55 to 77 um from the
  registers' start and status gates. `apb_east` stands beside those gates and is
  left whole. Six of the fix's nets are therefore about 70 um long, which costs
  nothing at the 10 ns `apb_clk` period (worst setup through the fix 9.32 ns).
- Release 1.3's Liberty views move the APB scan ports most against release 1.2
  (`scan_apb_out` 14.2 ps later at SS, setup of `scan_apb_in` 7.3 ps larger),
  since their buffers stand beside the rewired spares, and the own report's
  `core_clk` insertion rose from 308.6 to 309.2 ps with an unchanged tree. A top
  must time its scan paths again with the new views.
- Release 1.3's stage stops on bad inputs are tested by
  `make eco3-tests-stage` (run record R26), which is not part of
  `make signoff`, since its route case takes 10 to 20 minutes. The marker case is made by a
  ring of routing blockages round one gate and the pin-contact case by removing
  a master's access points, not by a route that the router itself left short
  or a wire moved off its access point.
- Up to release 1.3's commit `9c290d3`, `flow/finish_gds.py` only warned when
  KLayout could not open a LEF file that the layer file names (the stack writes
  them there with absolute paths), and then wrote a GDS without that file's
  vias. It happened once in development, on a build folder moved from another
  checkout, and the layout digest showed it. The step now stops on a missing
  LEF file or on a layer file that names none (`tests/finish_gds_bad.sh`, in
  `make tests-bad`). The layer file now names its LEF files relative to its
  own folder, and the test also writes a GDS from a moved copy of the platform.
- Seven spare flops stand out from their islands toward the leaves that take
  them (both of `apb_west` by 22.9 um, both of `compressor_southeast` by 13.9
  um, both of `staging_lower` by 8.3 um and one of `lane3_lower` by 8.8 um),
  since no ungated leaf with room lies closer. A fix that needs a flop and a
  gate of one of those islands has a longer wire between them.
- The frozen check's exceptions of release 1.2 name the 41 start flops whose
  scan input now comes from a spare flop, as found in the plan's trial. They
  hold only for that database, which the committed digest also fixes.
- Release 1.2's scan links end at +10.9 ps of hold at FF at the stage's own
  extraction, with a 12 ps repair margin taken over from release 1.1. Sign-off's
  worst hold is release 1.1's SRAM input at +7.9 ps.
- Release 1.2's Liberty views move by up to 6.9 ps against release 1.1's (hold
  of `rdret_tag[3]`), so a top must time its paths again with them.
- The four-state and random start runs on a final netlist have none of the
  RTL's assertions, so only the benches' own checks judge them, and the
  four-state run on the netlist counts the cycles with an unknown chain output
  instead of failing on them, since a chain ends on a data register without
  reset.
- `flow/eco2.tcl` and `flow/eco3.tcl` repeat cell and pin bookkeeping, the
  clock-leaf walk, the routing retry and the figure count of `flow/eco1.tcl`
  and `flow/eco.tcl`, which are kept as their releases built them, and
  `flow/eco3.mk` repeats the patched-copy rules of `flow/eco1.mk` and the level
  rules of `flow/eco2.mk` (the duplicates listing of this tree). Some bad-input
  test scripts share their setup lines.
- Release 1.1's floorplan check on the ECO's final database leaves out the rule
  that the pin channels keep room for hold buffers (`FLOORPLAN_ROUTED=1`),
  because a routed and filled database has used that room: R18's final
  database has 182 um2 free there without fill against the 192 um2 that the
  rule asks of a placed one. Every other rule of that check runs on the ECO's
  database against release 1.0's floorplan.
- The 21 new registers all joined chain 5, since each went ahead of its
  nearest chain flop and the nearest was often another new register. That
  chain now has 656 flops against 635 or 636 in the others, so a full shift
  takes 21 more cycles.
- The ECO stage's netlist comparison decides which register inputs changed
  from 4,096 random evaluations of both cones, which is not a proof. The 564
  inputs that it leaves as release 1.0 built them are proved equal by the
  sign-off's `equiv` check on the ECO's database.
- The ECO stage repairs new paths to 25 ps of setup and 12 ps of hold, margins
  taken from the difference between its placement estimates and the routed
  extraction in the plan's trials (run record R19).
- `flow/eco1.tcl` repeats the cell and pin bookkeeping and the routing retry
  of release 1.0's `flow/eco.tcl`, since release 1.0's flow scripts are kept as
  they are.
- The mutant draw of the patched copy put no mutant into the new logic. Six
  wrong versions of the RTL patch were run by hand against the bench, and five
  failed it. The sixth, which sums on `join_valid` instead of `join_load`,
  cannot differ at 8 lanes: the record register stalls only in the cycle after
  a second half-line, when the stage ahead holds a first half or nothing.
  These runs are not kept as a test of the project.
- In every release CLEARING reads 0 from the cycle in which the registers see
  a core reset end until the next status refresh, although the tag clear runs.
  The interface specification (Registers) now states that window and what a
  START in it does; the benches of releases 1.0 to 1.3 tolerate the window and
  do not check that CLEARING reads 0 in it. Release 2.0's bench patch checks
  it (`clearing_window`), assuming that a read and a write set up in the same
  `apb_clk` cycle reach the registers in the same cycle, which the
  specification does not state; in this RTL the window is one `apb_clk` cycle,
  and one of the test's 56 reads falls in it.
- Mutant survivors 9 (a START accepted while the previous acknowledge is still
  high) and 93 (a reset that the stream port clears by itself within two
  cycles). Neither can be reached at the specified clocks and reset lengths:
  the acknowledge falls within four `apb_clk` cycles, long before BUSY can
  clear, and the shortest core reset is 44 cycles. `mutants.keep` takes a whole
  module, so they are not listed there. Release 1.3's patched copy leaves the
  same two (29 of 30 caught, one proved equivalent).
- The Liberty abstract's arcs are scalar and hold for the constraints'
  `BUFx4_ASAP7_75t_R` at every input and clock pin. A top whose drivers give
  another slew at the pins is not modelled exactly. The abstract check times
  the functional mode only, and leaves a systematic gap of about 1 ps between
  abstract and netlist unexplained.
- The ECO stage's detailed route stopped with DRT-1231 on pins of flops that
  the ECO had not touched (R10, R12, R13 and twice in R17). The first detailed
  route cuts some M2 wires on a gcell line a few nanometres past a pin's last
  access point, and a router window that starts on that line holds the wire end
  but no access point. Since commit `6b055e0` the stage takes the wires off
  every such net before its route (6 nets in the routed database of R17 and
  R18), and the release run's ECO routed in one round (run records R17, R18). The route can lay such ends
  anew, so the stage keeps its retry for a stop that the check does not foresee.
- Sign-off's worst hold at a scan input came out about 4 ps below the ECO
  stage's own extraction in R12 and R15, while in R17 and R18 both gave +7.8 ps at an
  SRAM input. The cause is not known, and the stage keeps 8 ps of hold margin
  for it.
- The ECO stage repairs setup without rebuffering, because rebuffering stopped
  on RSZ-0074 on a routed database (run R15).
- Where a port's path meets a combinational loop, the abstract check prints a
  slack of about 1e35 ps with the netlist instead of naming the path unbounded
  (run R16). It still fails the port.
- Two clean runs of one commit at eight threads gave byte-identical results
  from synthesis through the ECO stage, fill, GDS and the sign-off's figures,
  apart from date stamps (R17), and two at four threads were identical to
  detailed route (R14). Other thread counts give other databases, so a result
  is repeated only at the thread count of its run, and make now runs every
  stage at 8 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `iseo_dss.sv` is the top |
| `tb/` | self-checking testbench, reference model, own SRAM models |
| `eco/` | RTL and testbench changes as patches, which make applies to copies of release 1.0's sources: release 1.1's round bytes (1, 2), release 1.3's BUSY after an APB reset (3, 4, on top of release 1.1's), and release 2.0's design file and bench test (5, 6, on top of release 1.3's) |
| `model/` | Murphi models of the request and return messages and of the tag pipeline |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), the shared interface budgets, and release 2.0's modes at 833 ps (`g12_func.sdc`, `g12_shift.sdc`) |
| `flow/` | stack script, Yosys synthesis and OpenROAD stages, one Tcl script a stage, release 1.1's ECO stage (`eco1.tcl`, `eco1_diff.py`, `eco1.mk`), release 1.2's spare-island table and make rules (`spares.tcl`, `eco2.mk`), release 1.3's metal-only stage, connection table and make rules (`eco3.tcl`, `eco3_fix.tcl`, `eco3.mk`), and release 2.0's settings, make rules, spare stage, island table and clock-pin moves (`config_g12.tcl`, `g12.mk`, `spares_place.tcl`, `spares_g12.tcl`, `g12_clock_moves.tcl`) |
| `signoff/` | sign-off configurations of the five levels, their shared settings, the modes of releases 1.0 to 1.3, locked limits and the list of open items; `iseo_dss_l16.limits.toml` holds the locked limits of the 16-lane derivative, which no configuration reads yet, since the derivative is not built |
| `scripts/` | own checks and reports: cell counts, floorplan check, four-state run, random start states, scan shift, Vt share, clock tree, GDS layers, feed points, port lists, timing abstract, drop and SRAM power figures, wire contacts on pins, layout picture, layout digest, spare list, tool versions, failing paths by class, placement without its setup repair, the slots in which make runs sign-offs |
| `tests/` | each own check run on a bad input |
| `views/` | committed digests of the placed cells and GDS layers of releases 1.2, 1.3 and 2.0 |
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
check and that check's run on a damaged database. The same sign-off checks and
the four-state run on the patched copies of release 1.1
(`signoff/iseo_dss_eco1.toml`) and release 1.3 (`signoff/iseo_dss_eco3.toml`)
run beside those later steps, and so does the early sign-off of the ECO levels,
`iseo_dss_eco1` and `iseo_dss_eco2` on release 1.1's synthesized netlist and
`iseo_dss_eco3` on release 1.3's. Release 2.0's patched copy takes the same
sign-off checks and four-state run, and its flow runs through the spare islands
(`make g12-spares`) beside release 1.0's, followed by its early sign-off and the
floorplan check on that placement.
An early step passes only with SIGNOFF PARTIAL and no failed check. Its last
line is `N passed, N failed`.

Single steps:

    make place              # stack, synthesis, floorplan, scan swap, power grid, placement
    make count              # instances by unit at synthesis and after placement
    make early              # early sign-off on the placed database
    make check-floorplan    # floorplan, pin and scan targets on the placed database; FLOORPLAN_SPARES=flow/spares.tcl adds the spare-island rules, and FLOORPLAN_SPARES_USED=flow/eco3_fix.tcl exempts the spares of a fix's list fix_spares from the ties and measures the reach to unused spares
    make bench              # lock, design and bench checks of the sign-off
    make mutants            # mutant check
    make check-xcheck       # four-state Icarus run after reset; NETLIST=.../6_final.v runs it on a final netlist
    make check-starts       # power_core from 60 random start states, no assertion may fire; NETLIST as for check-xcheck
    make model              # Murphi models, outside CI
    make groute             # scan stitching, clock tree and global route
    make droute             # detailed route
    make eco                # sizing and hold buffers on the extracted routed database, rerouting the touched nets
    make pin-contacts       # wires that meet a pin in a gcell without its access points, on the routed database
    make finish             # fill, GDS, DEF and netlist
    make handoff            # hand-off views in build/handoff: GDS, LEF, Liberty per corner, netlists, SPEF, SDC
    make signoff            # tool versions, then each release to GDS with its views, own checks and sign-off: release 2.0's stages beside release 1.0's, each level's checks beside the next level's stages and at most `SIGNOFF_SLOTS` (2) sign-offs at once (287 minutes for all five levels at 8 threads in R32 on this machine)
    make tool-versions      # versions of every tool in build/tool_versions.txt, which make signoff writes first
    make tests-bad          # each own check on a bad input
    make tests-bad-spares PLACED_DB=...  # the floorplan check's spare rules on damaged copies of a database with spares, and on spares rewired that FLOORPLAN_SPARES_USED does not name
    make tests-bad-netlist NETLIST=... DESIGN_JSON=...  # the four-state and start-state runs on damaged copies of a final netlist
    make eco1-sources       # release 1.0's design.json, rtl/ and tb/ with the patches in eco/, in build/eco1/src
    make eco1-synth         # synthesis of the patched copy with the release's synthesis script
    make eco1               # the ECO stage on release 1.0's final database
    make eco1-finish        # fill, GDS, DEF and netlist of release 1.1
    make eco1-handoff       # hand-off views of release 1.1 in build/eco1/handoff
    make eco1-check-scan    # one own check on the ECO level, named as for release 1.0
    make eco1-checks        # every own check on the ECO level
    make eco1-bench         # lock, design and bench checks of the sign-off on the patched copy
    make eco1-ci-signoff    # CI's sign-off checks on the patched copy
    make eco1-signoff       # the ECO level's views, own checks and sign-off
    make eco1-early         # early sign-off of iseo_dss_eco1 on the patched copy's netlist
    make eco2               # release 1.2's ECO stage, spare islands on release 1.1's final database
    make eco2-finish        # fill, GDS, DEF and netlist of release 1.2
    make eco2-handoff       # hand-off views of release 1.2 in build/eco2/handoff, with the spare list
    make eco2-spares        # spare list build/eco2/handoff/iseo_dss_spares.txt; FLOORPLAN_SPARES_USED adds a used column and the used and left spares of each island
    make eco2-digest        # digest of release 1.2's placed cells and GDS layers, build/eco2/flow/layout_digest.txt
    make eco2-check-scan    # one own check on release 1.2, named as for release 1.0
    make eco2-checks        # every own check on release 1.2
    make eco2-early         # early sign-off of iseo_dss_eco2 on the patched copy's netlist
    make eco2-tests-bad     # the spare rules and the netlist runs on damaged copies of release 1.2's database and netlist
    make eco2-signoff       # release 1.2's views, spare list, digest, own checks, their bad-input tests and sign-off
    make eco3-sources       # release 1.1's patched copy with eco/3 and eco/4 applied, in build/eco3/src
    make eco3-synth         # synthesis of release 1.3's patched copy, the netlist that equiv proves against
    make eco3               # release 1.3's metal-only stage on release 1.2's final database
    make eco3-finish        # fill, GDS, DEF and netlist of release 1.3
    make eco3-handoff       # hand-off views of release 1.3 in build/eco3/handoff, with the spare list marking the used spares
    make eco3-spares        # spare list of release 1.3 with its used column
    make eco3-digest        # digest of release 1.3's placed cells and GDS layers, build/eco3/flow/layout_digest.txt
    make eco3-check-scan    # one own check on release 1.3, named as for release 1.0
    make eco3-checks        # every own check on release 1.3
    make eco3-bench         # lock, design and bench checks of the sign-off on release 1.3's patched copy
    make eco3-ci-signoff    # CI's sign-off checks on release 1.3's patched copy
    make eco3-xcheck-rtl    # four-state run of release 1.3's patched RTL
    make eco3-early         # early sign-off of iseo_dss_eco3 on its synthesized netlist
    make eco3-tests-bad     # the spare rules and the netlist runs on damaged copies of release 1.3's database and netlist
    make eco3-tests-stage   # release 1.3's stage on four bad inputs (two fix tables, two damaged copies of release 1.2's database), each of which must stop it; 10 to 20 minutes
    make eco3-signoff       # release 1.3's views, spare list, digest, own checks, their bad-input tests and sign-off
    make g12-sources        # release 1.3's patched copy with eco/5 and eco/6 applied, in build/g12/src
    make g12-place          # release 2.0's stages up to placement in build/g12/flow, at 833 ps; likewise g12-synth, g12-spares, g12-scan-stitch, g12-cts, g12-groute, g12-droute, g12-eco, g12-finish
    make g12-early          # early sign-off of iseo_dss_g12 on its placement with spares
    make g12-check-placed   # the floorplan check on that placement, as CI runs it
    make g12-bench          # lock, design and bench checks of the sign-off on release 2.0's patched copy
    make g12-mutants        # mutant check on release 2.0's patched copy
    make g12-ci-signoff     # CI's sign-off checks on release 2.0's patched copy
    make g12-xcheck-rtl     # four-state run of release 2.0's patched RTL
    make g12-tests-bench    # the CLEARING test on three damaged copies of the RTL, each of which must fail it
    make g12-handoff        # hand-off views of release 2.0 in build/g12/handoff, with the spare list
    make g12-digest         # digest of release 2.0's placed cells and GDS layers, build/g12/flow/layout_digest.txt
    make g12-check-scan     # one own check on release 2.0, named as for release 1.0
    make g12-checks         # every own check on release 2.0
    make g12-tests-bad      # the spare rules and the netlist runs on damaged copies of release 2.0's database and netlist
    make g12-signoff        # release 2.0's views, spare list, digest, own checks, their bad-input tests and sign-off

`make signoff RECORD=--record` also renews `runs/signoff.csv`, and
`RELEASE=--release` applies the sign-off's release bars. Every level records
into that file under its own name (`iseo_dss`, `iseo_dss_eco1`,
`iseo_dss_eco2`, `iseo_dss_eco3` and `iseo_dss_g12`), and a recording run
renews only its own level's rows. Release
1.0's sign-off writes to `build/signoff/iseo_dss` and `build/signoff/release`,
release 1.1's to `build/signoff/iseo_dss_eco1` and `build/signoff/release_eco1`,
release 1.2's to `build/signoff/iseo_dss_eco2` and
`build/signoff/release_eco2`, and release 1.3's to `build/signoff/iseo_dss_eco3`
and `build/signoff/release_eco3`, and release 2.0's to `build/signoff/iseo_dss_g12`
and `build/signoff/release_g12`. Each stage is redone only when the content of its
inputs changes, and every stage up to a release's final database runs at 8
threads whatever `THREADS` says, which sets only the checks, views and sign-off.
Release 1.2's sign-off compares `views/iseo_dss_eco2.digest` with the digest of
the database just built, release 1.3's `views/iseo_dss_eco3.digest` and release
2.0's `views/iseo_dss_g12.digest`, so a
rebuild that moves any cell or shape fails it. A
change that is meant to move them is a new release, whose digest is written by
`make eco2-digest` in a make-driven trial and committed before its release run. `build/` holds every result and can be
removed at any time. The hand-off views and what each rests on are described in
the integration notes.
