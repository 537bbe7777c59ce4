# Iseo-DSS

Iseo-DSS is the device-state delta serializer of an SR-IOV enterprise SSD
controller. It tracks which 64-byte context lines of 64 functions (one physical
function and 63 virtual functions) have been written, reads the changed lines back
from the controller's state memory, compresses them and streams them as records to
the migration DMA on a 256-bit AXI4-Stream. Rounds are started and configured over
APB. The block is one flat level, `iseo_dss`, on ASAP7's seven-metal stack (M1 to
M7) at 1.1 GHz, with 22 SRAM macros and about 59,000 standard cells as routed.

![Routed design: tag banks north-west, staging north, output buffer south-east](doc/figures/routed.png)

The picture is the routed database of run R16, drawn by
`scripts/layout_picture.py`. Blue boxes are the SRAM macros, red the M7 power
straps and the M7 signal wires (over the staging channel and the output buffer),
grey the standard-cell rows.

## Status

Release 1.0 has not been made yet, and the design is **not signed off**. Run
R16 took a clean checkout of commit `53d6ba2` with an empty build folder through
`make signoff THREADS=8 RECORD=--record RELEASE=--release`. It reached GDS,
every own check and the hand-off views in 88 minutes, and then failed in
three ways:

- The sign-off stopped at once with SIGNOFF ERROR, because it takes `--record`
  and `--release` only in separate runs. `make signoff RELEASE=--release` now
  runs the release sign-off after the recording one (commit `c1037eb`).
- Placement had given the output `rec_tvalid` a buffer by moving the port to a
  new net, and the netlist written from the database then gave the logic's net
  the port's name, so that the port drove its own buffer. The scan shift check
  could not build its simulation (Verilator: "Wire inputs its own output"), and
  the abstract check failed at `rec_tvalid` and `rec_tready`. Commit `26e9417`
  keeps the port on its own net and moves the logic instead.
- Run alone on the run's database afterwards, the sign-off gave SIGNOFF FAIL with
  22 checks passing, and failed on the same loop (gatesim, equiv, rtl, structure, power, ir).

On a copy of the run's database with the logic's net renamed, all 17 scan
chains shifted. A release is one commit whose one clean run passes, so release
1.0 waits for a clean `make signoff RECORD=--record RELEASE=--release` of
`c1037eb` or a later commit. The figures below come from R16 and from the
sign-off run alone on its database; `runs/` holds the record and
`runs/signoff.csv` the figures recorded by that sign-off. An earlier version
of this file named commit `0c83852` as release 1.0. That commit's own clean run
ended SIGNOFF FAIL, so the statement is withdrawn.

| Target | Limit | Measured (R16) | State |
|---|---|---|---|
| core clock at SS, setup | >= 0 at 909 ps | +14.7 ps (func), +550.2 ps (shift) | met |
| hold at FF | >= 0 | +8.3 ps (func and shift) | met |
| clock insertion delay at SS (own report) | <= 350 ps | 307.2 ps (`core_clk`), 142.1 ps (`apb_clk`) | met |
| clock skew at SS (own report) | <= 80 ps | 67.3 ps (`core_clk`), 30.4 ps (`apb_clk`) | met |
| clock-pin slew at TT (sign-off) | <= 60 ps | 42.3 ps | met |
| slew, capacitance, port buffers (sign-off) | Liberty and SDC limits | worst slew 269 ps against 320 ps, every output port buffered | met |
| static drop, VDD and VSS (sign-off) | <= 3% | 1.50%, 2.02% at 128.7 mW in R15; in R16 the check failed with its gate-level workload on the loop | open |
| strap share of M6 / M7 tracks | <= 25% | 24.2% / 14.4% | met |
| SLVT share of instances | <= 35% | 2.03% | met |
| no shape on M8, M9, V7, V8 | none | none in the GDS | met |
| routing markers, DRC beyond the stock classes, LVS | none | 0, 0, pass | met |
| outline (`die_area_um2`) | 42,700 to 42,920 um2 | 42,810 (core 250.722 x 167.130 um) | met |
| instances as placed | 58,000 planned, at most 63,800 | 59,135 | met |
| utilization at the floorplan | 53% | 53.3% | met |
| scan chains | 16 core, 1 APB, shift through every chain | 16 core chains of 635 or 636 flops, APB 393; the own check could not build its simulation from the run's netlist, and all chains shift on a copy with the logic's net renamed | open |
| four-state run after reset | no unknown control output | 0 unknown values | met |
| power-on from 60 random start states | no assertion fires | 0 of 60 | met |
| full scan (`bench_scan_cycles`) | <= 256 | 256 | met |
| line rate (`bench_line_rate_pct`) at a 61-cycle return latency | >= 49.5 at 8 lanes | 50 | met |
| stream busy (`bench_stream_busy_pct`) | >= 99 | 100 | met |
| RTL line and branch coverage | >= 90% | 100%, 100% | met |
| mutants caught | sign-off's bars | 96.7% (control 95%) | met |
| hand-off views: feed points, port lists, abstract | own checks | pass, pass, fail at `rec_tvalid` and `rec_tready` (the netlist's loop; within 1.16 ps on every port in R15) | open |
| sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF ERROR in the run; SIGNOFF FAIL alone on its database, 22 checks pass, failed: gatesim, equiv, rtl, structure, power, ir | open |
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
- Where a port's path meets a combinational loop, the abstract check prints a
  slack of about 1e35 ps with the netlist instead of naming the path unbounded
  (run R16). It still fails the port.
- The placement fix for output port buffers (`26e9417`) has been run only
  through placement, on the netlist of commit `999b8e7`; no full run of it
  exists.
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
    make signoff            # to GDS, every own check, the hand-off views and the whole sign-off (88 minutes at 8 threads to the views in run R16, and about 30 for the sign-off)
    make tests-bad          # each own check on a bad input

`make signoff RECORD=--record` also renews `runs/signoff.csv`, and
`RELEASE=--release` applies the sign-off's release bars. Each stage is redone
only when the content of its inputs changes. `build/` holds every result and can be
removed at any time. The hand-off views and what each rests on are described in
the integration notes.
