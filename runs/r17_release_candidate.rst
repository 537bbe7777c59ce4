R17 clean run of f376d37 and the ECO stage's DRT-1231
=====================================================

``make signoff THREADS=8 RECORD=--record RELEASE=--release`` ran on a clean
clone of commit ``f376d37`` with an empty build folder and an empty home
folder, from 21:56 to 00:44 UTC (168 minutes). A second clean clone of the same
commit ran the same command beside it, started 23 seconds later. Both reached
GDS and the hand-off views, every own check passed, and the sign-off gave
SIGNOFF PASS with 28 checks passing. The release sign-off on the run's database
gave SIGNOFF PASS with 29 checks passing.

The ECO stage's detailed route stopped twice with DRT-1231, in both runs
alike, and found its way through with the stage's retry in three rounds. That
made the cause visible, and commit ``6b055e0`` removes it. Release 1.0 is
therefore taken from the run of that commit (R18), and R17 stands as the
record of the cause and of the flow's repeatability at eight threads.

Flow
----

.. code-block:: text

   [INFO FLW-0402] rec_tvalid: port buffer after NOR2x1_ASAP7_75t_L u_data.u_stream._3506_
   [INFO FLW-0401] placed: wns_ss_ps 2.6, tns_ss_ps 0.0, worst_hold_ps -9.8, standard_cells 55415, flops 10555, clock_gates 279, buffers_and_inverters 11856
   [INFO FLW-0601] after repair: setup wns -0.2 ps, tns -0.2 ps at ss, hold wns 12.3 ps at ff, 31.9 ps at ss
   [INFO FLW-0614] hold buffers: scan_shift 383, input_port 1126, sram_input 5, functional 936, total 2450
   [INFO FLW-0701] after repair: setup wns 8.0 ps, tns 0.0 ps at ss, hold wns 13.0 ps at ff, 26.2 ps at ss
   [INFO FLW-0704] global route: no overflow, no antenna violations, nothing above M7
   [INFO FLW-0802] detailed route: 0 drc markers
   [INFO FLW-1001] routed: setup wns 16.3 ps, tns 0.0 ps at ss, hold wns -4.0 ps at ff, 6.6 ps at ss
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-1003] eco: 10 nets to route, 0 of them lost their wires
   [WARNING FLW-1007] u_data.u_staging.line_data\[188\]$_DFF_P_/SE has no access point: scan_enable_leaf_408_net is routed again too
   [WARNING FLW-1007] u_data.u_compressor.u_quad.out_data\[188\]$_DFF_P_/SE has no access point: scan_enable_leaf_104_net is routed again too
   [INFO FLW-1004] eco: 12 nets routed, 0 drc markers
   [INFO FLW-1001] after the eco: setup wns 16.3 ps, tns 0.0 ps at ss, hold wns 7.8 ps at ff, 34.7 ps at ss

The placement now buffers ``rec_tvalid`` from the new net ``rec_tvalid_inner``,
and the scan shift and abstract checks, which failed on the loop in R16,
passed. The stage times were longer than in R16, because the second run and a
two-thread ECO trial shared the machine: detailed route ended at 53 minutes
(47 in R16) and the ECO stage took 24 minutes with its three rounds.

DRT-1231 in the ECO stage
-------------------------

Both stops came in the router's iteration 0, 15 to 36 seconds into it, on the
scan-enable pins of two flops that the ECO had not touched:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
   [ERROR DRT-1231] Pin u_data.u_staging.line_data\[188\]$_DFF_P_/SE does not have access point

The router takes a pin into a routing window when a via or a square-cut wire
end of the pin's net lies on the pin shape inside the window, and keeps only
those access points of the pin that lie inside the window. With none left it
stops. The SE, SI and D pins of the scan flops have an M2 bar that reaches
about 20 nm past their last access point, and the first detailed route cuts
some M2 wires exactly on a gcell line over that bar, 3 to 9 nm past the access
point. A window whose edge lies on that gcell line then holds the wire end but
no access point. R10 had found the same 3 nm pattern at its first stop.

``scripts/pin_contact_screen.tcl`` (``make pin-contacts``) lists every such
contact on a routed database, with the router's windows of iterations 0 to 2
(7 by 7 gcells, offsets 0, -2 and -5). On the routed database of R17 it found
6 of 61,803 routed signal nets, and named the two pins that stopped the route
as the only ones cut off in iteration 0:

.. code-block:: text

   net                        pin                                                       gap_um iterations
   u_data.u_compressor.u_quad._1223_  u_data.u_compressor.u_quad.out_length\[3\]$_DFF_P_/SI  0.021 2
   scan_enable_leaf_408_net   u_data.u_staging.line_data\[188\]$_DFF_P_/SE              0.003 0
   scan_enable_leaf_104_net   u_data.u_compressor.u_quad.out_data\[188\]$_DFF_P_/SE     0.003 0
   scan_enable_leaf_246_net   u_harvest.u_request.table_entry\[17\].entry_addr\[11\]$_DFF_P_/SE  0.003 2
   scan_enable_leaf_310_net   u_data.u_compressor.gen_join_halves.first_data\[134\]$_DFF_P_/SE  0.003 2
   u_regs._272_               u_regs.prdata\[25\]$_SDFF_PP0_/SI                          0.003 2

On R16's routed database the screen found four such nets, all cut off only in
iteration 2. An ECO run on that database with a hold margin of 25 ps and a
hold-buffer share of 1% (664 hold buffers, 3,919 nets to route, 1,718
violations after iteration 0) stopped in iteration 2 on one of the four:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_regs.u_start_hold.value\[122\]$_SDFF_PP0_/SI does not have access point

That pin's M2 bar runs from x = 56.897 to 57.020 um, its last access point lies
at 56.997 um, and the net's M2 wire is cut at 57.000 um, on a gcell line where
an iteration-2 window starts.

Commit ``6b055e0`` runs the same test in the ECO stage after the incremental
global route, over the whole die, and takes the wires off every untouched net
that has such a contact, so that the router lays it afresh. Both trials were
run again with it:

.. list-table::
   :header-rows: 1

   * - Routed database, ECO margins
     - Without the check
     - With the check
   * - R17, as in the flow (8 threads without, 4 with)
     - 3 rounds, 12 nets routed
     - 1 round, 6 nets added, 16 nets routed, 0 markers
   * - R16, hold margin 25 ps, 1% hold buffers (2 threads)
     - stopped in iteration 2
     - 1 round, 4 nets added, 3,923 nets routed, 0 markers

The ECO with the check gave the same timing on R17's database as the three
rounds without it (setup +16.3 ps, hold +7.8 ps at FF). The screen itself takes
about 2 minutes. The route lays new square-cut ends of its own, and on the
trial's result the screen found one new contact of this kind on a net that the
ECO had made. A later ECO on such a database meets it with the same check. The
retry stays, for a stop that the check does not foresee.

Repeatability
-------------

The two clean clones of ``f376d37`` at eight threads gave byte-identical files
at every stage: ``1_synth.v``, every database from the floorplan to
``6_final.odb``, the final DEF and netlist, and the SPEF and GDS apart from
their date stamps (the SPEF's ``*DATE`` line and the GDS's library and
structure dates). The ECO stage took the same three rounds in both. The
sign-off reports agreed in every check, item and figure except the RTL
simulation's run time, and both wrote the same ``runs/signoff.csv``. Synthesis
and floorplan were also identical to those of R16, whose commit differs only
in placement.

Sign-off
--------

The recording sign-off came first and the release sign-off after it, each in
its own folder. The second clone's release sign-off was stopped unfinished to
free the machine for R18.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  crossings    6 of 6 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  placement    4 of 4 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  bench        16 of 16 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 322 s
   PASS  parasitics   3 of 3 items passed, 344 s
   PASS  electrical   13 of 13 items passed, 344 s
   PASS  corners      11 of 11 items passed, 344 s
   PASS  slack        36 of 36 items passed, 345 s
   PASS  grid         7 of 7 items passed, 582 s
   PASS  power        4 of 4 items passed, 819 s
   PASS  macros       11 of 11 items passed, 822 s
   PASS  rtl          6 of 6 items passed, 846 s
   PASS  ir           2 of 2 items passed, 1091 s
   PASS  exceptions   3 of 3 items passed, 1441 s
   PASS  clocks       16 of 16 items passed, 1442 s
   PASS  constrained  19 of 19 items passed, 1442 s
   PASS  sdc          21 of 21 items passed, 1443 s
   PASS  routing      7 of 7 items passed, 1498 s
   PASS  gatesim      24 of 24 items passed, 1917 s
   PASS  drc          3 of 3 items passed, 2002 s
   PASS  mutants      2 of 2 items passed, 2089 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS iseo_dss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  crossings    6 of 6 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 365 s
   PASS  bench        16 of 16 items passed, 374 s
   PASS  placement    4 of 4 items passed, 434 s
   PASS  grid         7 of 7 items passed, 474 s
   PASS  electrical   13 of 13 items passed, 588 s
   PASS  parasitics   3 of 3 items passed, 590 s
   PASS  slack        36 of 36 items passed, 590 s
   PASS  corners      11 of 11 items passed, 590 s
   PASS  macros       11 of 11 items passed, 985 s
   PASS  rtl          6 of 6 items passed, 1020 s
   PASS  power        4 of 4 items passed, 1352 s
   PASS  exceptions   3 of 3 items passed, 1378 s
   PASS  constrained  19 of 19 items passed, 1378 s
   PASS  clocks       16 of 16 items passed, 1378 s
   PASS  sdc          21 of 21 items passed, 1379 s
   PASS  gatesim      24 of 24 items passed, 1629 s
   PASS  routing      7 of 7 items passed, 1714 s
   PASS  drc          3 of 3 items passed, 1737 s
   PASS  ir           2 of 2 items passed, 1796 s
   PASS  mutants      2 of 2 items passed, 1817 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iseo_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Five worst setup paths at SS and hold paths at FF in the functional mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - From
     - To
   * - setup
     - +16.3 ps
     - ``u_harvest.bank[1].u_bank.scan_pointer[3]``
     - ``u_harvest.u_scan_lookup.select_function[1]``
   * - setup
     - +17.2 ps
     - ``u_harvest.bank[14].u_bank.info_valid[1]``
     - ``u_harvest.u_scan_lookup.select_function[0]``
   * - setup
     - +17.6 ps
     - ``u_harvest.bank[3].u_bank.head_valid``
     - ``u_harvest.bank[15].u_bank.head_mask[2]``
   * - setup
     - +19.1 ps
     - ``u_harvest.bank[3].u_bank.head_valid``
     - ``u_harvest.bank[15].u_bank.head_mask[3]``
   * - setup
     - +20.4 ps
     - ``u_harvest.bank[3].u_bank.head_valid``
     - ``u_harvest.bank[7].u_bank.head_word[7]``
   * - hold
     - +7.8 ps
     - ``u_harvest.lane[0].u_lane.merge_stamp[6]``
     - ``u_harvest.bank[2].u_bank.u_ram.u_ram``
   * - hold
     - +8.2 ps
     - ``u_data.u_framer.stock[255]``
     - ``u_data.u_output.u_o1.u_ram``
   * - hold
     - +8.2 ps
     - ``u_data.u_framer.stock[36]``
     - ``u_data.u_output.u_o1.u_ram``
   * - hold
     - +8.3 ps
     - ``u_harvest.lane[0].u_lane.merge_stamp[4]``
     - ``u_harvest.bank[2].u_bank.u_ram.u_ram``
   * - hold
     - +8.4 ps
     - ``u_harvest.lane[0].u_lane.merge_stamp[7]``
     - ``u_harvest.bank[2].u_bank.u_ram.u_ram``

The worst hold paths end at SRAM inputs, whose hold figures rest on the
typical-only SRAM views.

Drop and power
--------------

.. code-block:: text

   VDD: 1.53% (10.7 mV) at clk_tap_2 (68.6880, 126.6300) on M1
   VSS: 2.07% (14.5 mV) at clk_branch_2_0 (19.8180, 117.1800) on M1
   fakeram7_256x32: 16 macros, 3.10 to 3.10 mW each from Liberty, 49.58 mW in all
   fakeram7_64x256: 6 macros, 3.14 to 3.34 mW each from Liberty, 19.11 mW in all

The block drew 128.7 mW in the workload, 98.7 mW of it in the macros.

Own checks
----------

.. code-block:: text

   17 chains, 10555 flops, 1336 shift cycles, 0 failed
   scan_shift: pass
   database build/flow/6_final.odb cells 59131 lvt 55057 rvt 2871 slvt 1203 slvt_share_pct 2.03 limit_pct 35.00 pass
   clock apb_clk sinks 393 macros 0 insertion_ps 141.9 mean_ps 132.3 earliest_ps 111.3 skew_ps 30.6 pass
   clock core_clk sinks 10184 macros 22 insertion_ps 308.1 mean_ps 271.6 earliest_ps 240.7 skew_ps 67.4 pass
   check_gds_layers: pass
   count_cells: pass, 59131 instances as placed against 58000 planned (at most 63800)
   XCHECK PASS
   check_floorplan: straps take 24.2% of the M6 tracks (633 of 2612)
   check_floorplan: straps take 14.4% of the M7 tracks (565 of 3918)
   check_floorplan: utilization 53.3% at the floorplan, 10555 flops, core 250.722 x 167.130 um
   check_floorplan: pass
   STARTS PASS: 60 start states
   check_gds_layers: pass
   VDD: 54 feed points on 9 feed lines at x = 7.5 + 30i, 27 straps on M7
   VSS: 48 feed points on 8 feed lines at x = 22.5 + 30i, 24 straps on M7
   check_feed_points: pass
   check_ports: pass
   check_ports: pass
   check_ports: pass
   check_ports: pass
   check_ports: pass
   check_ports: pass
   SS setup worst difference 1.16 ps at rdret_data[162] (rise), 1994 port edges timed
   SS hold worst difference 1.16 ps at rec_tlast (rise), 1990 port edges timed
   check_abstract: pass
   TT setup worst difference 0.71 ps at rdret_data[110] (rise), 1994 port edges timed
   TT hold worst difference 0.71 ps at rec_tdata[158] (rise), 1990 port edges timed
   check_abstract: pass
   FF setup worst difference 0.51 ps at rdret_data[100] (rise), 1994 port edges timed
   FF hold worst difference 0.51 ps at rdreq_addr[3] (fall), 1990 port edges timed
   check_abstract: pass
