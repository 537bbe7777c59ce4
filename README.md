# Iseo-DSS

Iseo-DSS is the device-state delta serializer of an SR-IOV enterprise SSD
controller. It tracks which 64-byte context lines of 64 functions (one physical
function and 63 virtual functions) have been written, reads the changed lines back
from the controller's state memory, compresses them and streams them as records to
the migration DMA on a 256-bit AXI4-Stream. Rounds are started and configured over
APB. The block is one flat level, `iseo_dss`, on ASAP7's seven-metal stack (M1 to
M7) at 1.1 GHz, with 22 SRAM macros and about 59,000 standard cells as routed.

![Routed design: tag banks north-west, staging north, output buffer south-east](doc/figures/routed.png)

The picture is the routed database of run @RUN@, drawn by
`scripts/layout_picture.py`. Blue boxes are the SRAM macros, red the M7 power
straps and the M7 signal wires (over the staging channel and the output buffer),
grey the standard-cell rows.

## Status

Release 1.0 has not been made yet, and the design is **not signed off**. Run
@RUN@ took a clean checkout of commit `@COMMIT@` with an empty build folder through
`make signoff THREADS=8 RECORD=--record RELEASE=--release`: synthesis, scan, the
power grid, placement, the clock tree, routing, the ECO stage and fill to a GDS,
every own check with the hand-off views, and `signoff run` whole under the
release bars. The sign-off gave **@VERDICT@** (@PASSED@ checks), and the run took
@MINUTES@ minutes. Two own checks failed on the run's netlist. Placement had
given the output `rec_tvalid` a buffer by moving the port to a new net, and the
netlist written from the database then gave the logic's net the port's name, so
that the port drove its own buffer. The scan shift simulation could not be
built from that netlist (Verilator: "Wire inputs its own output"), and the
abstract check timed `rec_tvalid` through the loop (about 400 ps of setup
missed with either view, so 5 edges differed by more than 5 ps). Commit
`26e9417` keeps the port on its own net and moves the logic instead. On a copy
of the run's database with the logic's net renamed, all 17 chains shifted. A release is one
commit whose one clean run passes, so release 1.0 waits for a clean
`make signoff` of `26e9417` or a later commit. The figures below come from
@RUN@; `runs/` holds its record and `runs/signoff.csv` its recorded figures.
An earlier version of this file named commit `0c83852` as release 1.0. That
commit's own clean run ended SIGNOFF FAIL, so the statement is withdrawn.

| Target | Limit | Measured (@RUN@) | State |
|---|---|---|---|
| core clock at SS, setup | >= 0 at 909 ps | @SETUP@ ps (func), @SETUP_SHIFT@ ps (shift) | @S1@ |
| hold at FF | >= 0 | @HOLD@ ps (func and shift) | @S2@ |
| clock insertion delay at SS (own report) | <= 350 ps | @INS@ ps (`core_clk`), @INS_APB@ ps (`apb_clk`) | met |
| clock skew at SS (own report) | <= 80 ps | @SKEW@ ps (`core_clk`), @SKEW_APB@ ps (`apb_clk`) | met |
| clock-pin slew at TT (sign-off) | <= 60 ps | @SLEW@ ps | met |
| slew, capacitance, port buffers (sign-off) | Liberty and SDC limits | @ELEC@ | @S3@ |
| static drop, VDD and VSS (sign-off) | <= 3% | @VDD_PCT@%, @VSS_PCT@% at @POWER@ mW | met |
| strap share of M6 / M7 tracks | <= 25% | @M6@% / @M7@% | met |
| SLVT share of instances | <= 35% | @SLVT@% | met |
| no shape on M8, M9, V7, V8 | none | none in the GDS | met |
| routing markers, DRC beyond the stock classes, LVS | none | 0, 0, pass | @S4@ |
| outline (`die_area_um2`) | 42,700 to 42,920 um2 | 42,810 (core 250.722 x 167.130 um) | met |
| instances as placed | 58,000 planned, at most 63,800 | @CELLS@ | met |
| utilization at the floorplan | 53% | 53.3% | met |
| scan chains | 16 core, 1 APB, shift through every chain | @CHAINS_SHORT@ | open |
| four-state run after reset | no unknown control output | 0 unknown values | met |
| power-on from 60 random start states | no assertion fires | 0 of 60 | met |
| full scan (`bench_scan_cycles`) | <= 256 | 256 | met |
| line rate (`bench_line_rate_pct`) at a 61-cycle return latency | >= 49.5 at 8 lanes | 50 | met |
| stream busy (`bench_stream_busy_pct`) | >= 99 | 100 | met |
| RTL line and branch coverage | >= 90% | 100%, 100% | met |
| mutants caught | sign-off's bars | @MUTANTS@ | met |
| hand-off views: feed points, port lists, abstract | own checks | pass, pass, @ABSTRACT_STATE@ | @S5@ |
| sign-off (`signoff run --release`) | SIGNOFF PASS | @VERDICT@, @PASSED@ checks pass | @S6@ |
| every own check in `make signoff` | pass | all but the scan shift and abstract checks, which failed on the netlist's loop at `rec_tvalid` | open |

The instance count of the requirements is an estimate of about 50,000. Eight
compressor lanes synthesize to about 56,000 cells, and the clock tree, repair
and hold cells bring that to about 59,000 as placed, which the own check holds
against the plan of 58,000.

`signoff/pending` is empty. The hold figures at SRAM inputs and the
clock-to-output figures of the macros rest on typical-only SRAM views and are
estimates, as the sign-off notes.

Known weaknesses:

- Mutant survivors 9 (a START accepted while the previous acknowledge is still
  high) and 93 (a reset that the stream port clears by itself within two
  cycles). Neither can be reached at the specified clocks and reset lengths:
  the acknowledge falls within four `apb_clk` cycles, long before BUSY can
  clear, and the shortest core reset is 44 cycles. `mutants.keep` takes a whole
  module, so they are not listed there.
- The Liberty abstract's arcs are scalar and hold for the constraints'
  `BUFx4_ASAP7_75t_R` at every input and clock pin. A top whose drivers give
  another slew at the pins is not modelled exactly. The abstract check times
  the functional mode only, and leaves a systematic gap of about 1 ps between
  abstract and netlist unexplained.
- Earlier full runs stopped the ECO stage's detailed route with DRT-1231 on the
  scan-enable pins of flops that the ECO had not touched, up to four times a
  run at about 12 minutes a round. Three trials on run R15's routed database and
  the runs since did not meet it, so its cause was not found. The stage keeps
  its retry, which routes the named net again.
- Sign-off's worst hold at a scan input came out about 4 ps below the ECO
  stage's own extraction in R12 and R15. The cause is not known, and the stage
  keeps 8 ps of hold margin for it.
- The ECO stage repairs setup without rebuffering, because rebuffering stopped
  on RSZ-0074 on a routed database (run R15).
- Two clean runs of one commit gave identical databases from synthesis to
  detailed route at four threads (R14), after synthesis was sorted. Runs at
  other thread counts were not compared, and the ECO stage, fill and sign-off
  were not run twice.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `iseo_dss.sv` is the top |
| `tb/` | self-checking testbench, reference model, own SRAM models |
| `model/` | Murphi models of the request and return messages and of the tag pipeline |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the shared interface budgets |
| `flow/` | stack script, Yosys synthesis and OpenROAD stages, one Tcl script a stage |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | own checks and reports: cell counts, floorplan check, four-state run, random start states, scan shift, Vt share, clock tree, GDS layers, feed points, port lists, timing abstract, drop and SRAM power figures, layout picture |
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
    make eco                # sizing and hold buffers on the extracted routed database, rerouting the touched nets
    make finish             # fill, GDS, DEF and netlist
    make handoff            # hand-off views in build/handoff: GDS, LEF, Liberty per corner, netlists, SPEF, SDC
    make signoff            # to GDS, every own check, the hand-off views and the whole sign-off (@MINUTES@ minutes at 8 threads in run @RUN@)
    make tests-bad          # each own check on a bad input

`make signoff RECORD=--record` also renews `runs/signoff.csv`, and
`RELEASE=--release` applies the sign-off's release bars. Each stage is redone
only when the content of its inputs changes. `build/` holds every result and can be
removed at any time. The hand-off views and what each rests on are described in
the integration notes.
