R18 release 1.0
===============

``make signoff THREADS=8 RECORD=--record RELEASE=--release`` ran on a clean
clone of commit ``6b055e0`` with an empty build folder and an empty home
folder, from 00:21 to 02:51 UTC (150 minutes). It is the release run of release
1.0, and its verdict is the release's verdict: the sign-off gave SIGNOFF PASS with 28 checks passing,
and the release sign-off on the same database SIGNOFF PASS with 29 checks passing.
The commit differs from R17's by the ECO stage's check for wires that meet a
pin away from its access points.

Flow
----

.. code-block:: text

   [INFO FLW-0402] rec_tvalid: port buffer after NOR2x1_ASAP7_75t_L u_data.u_stream._3506_
   [INFO FLW-0401] placed: wns_ss_ps 2.6, tns_ss_ps 0.0, worst_hold_ps -9.8, standard_cells 55415, flops 10555, clock_gates 279, buffers_and_inverters 11
   [INFO RSZ-0032] Inserted 2450 hold buffers.
   [INFO FLW-0601] after repair: setup wns -0.2 ps, tns -0.2 ps at ss, hold wns 12.3 ps at ff, 31.9 ps at ss
   [INFO FLW-0614] hold buffers: scan_shift 383, input_port 1126, sram_input 5, functional 936, total 2450
   [INFO FLW-0701] global route: setup wns -32.3 ps, tns -2278.4 ps at ss, hold wns 3.6 ps at ff, 23.1 ps at ss
   [INFO RSZ-0032] Inserted 47 hold buffers.
   [INFO FLW-0701] after repair: setup wns 8.0 ps, tns 0.0 ps at ss, hold wns 13.0 ps at ff, 26.2 ps at ss
   [INFO FLW-0704] global route: no overflow, no antenna violations, nothing above M7
   [INFO FLW-0614] hold buffers: scan_shift 405, input_port 1128, sram_input 5, functional 959, total 2497
   [INFO FLW-0802] detailed route: 0 drc markers
   [INFO FLW-1001] routed: setup wns 16.3 ps, tns 0.0 ps at ss, hold wns -4.0 ps at ff, 6.6 ps at ss
   [INFO FLW-1002] before: 0 at ss, 1 at ff (slew, capacitance, setup and hold)
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-1003] eco: 10 nets to route, 0 of them lost their wires
   [INFO FLW-1009] eco: 6 untouched nets meet a pin away from its access points and are routed again too
   [INFO FLW-1004] eco: 16 nets routed, 0 drc markers
   [INFO FLW-1001] after the eco: setup wns 16.3 ps, tns 0.0 ps at ss, hold wns 7.8 ps at ff, 34.7 ps at ss
   [INFO FLW-1002] after: 0 at ss, 0 at ff (slew, capacitance, setup and hold)

Synthesis, floorplan, placement, clock tree, global and detailed route gave
databases byte-identical to R17's, since only the ECO stage changed. The ECO
stage found the six nets of R17's screen, took their wires off with the ten
touched nets, and routed all 16 in one round in 15 minutes (24 minutes and
three rounds in R17). Its database is byte-identical to that of the trial on
R17's routed database at four threads.

Sign-off
--------

The recording sign-off came first and the release sign-off after it, each in
its own folder. The first wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  crossings    6 of 6 items passed, 81 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  placement    4 of 4 items passed, 155 s
   PASS  grid         7 of 7 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 399 s
   PASS  parasitics   3 of 3 items passed, 475 s
   PASS  electrical   13 of 13 items passed, 475 s
   PASS  slack        36 of 36 items passed, 476 s
   PASS  corners      11 of 11 items passed, 476 s
   PASS  macros       11 of 11 items passed, 555 s
   PASS  bench        16 of 16 items passed, 794 s
   PASS  rtl          6 of 6 items passed, 932 s
   PASS  power        4 of 4 items passed, 956 s
   PASS  ir           2 of 2 items passed, 1351 s
   PASS  exceptions   3 of 3 items passed, 1405 s
   PASS  clocks       16 of 16 items passed, 1405 s
   PASS  constrained  19 of 19 items passed, 1405 s
   PASS  sdc          21 of 21 items passed, 1406 s
   PASS  routing      7 of 7 items passed, 1419 s
   PASS  drc          3 of 3 items passed, 1634 s
   PASS  gatesim      24 of 24 items passed, 1705 s
   PASS  mutants      2 of 2 items passed, 1744 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS iseo_dss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  crossings    6 of 6 items passed, 90 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  placement    4 of 4 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  coverage     3 of 3 items passed, 346 s
   PASS  parasitics   3 of 3 items passed, 440 s
   PASS  electrical   13 of 13 items passed, 441 s
   PASS  slack        36 of 36 items passed, 441 s
   PASS  corners      11 of 11 items passed, 441 s
   PASS  bench        16 of 16 items passed, 480 s
   PASS  grid         7 of 7 items passed, 520 s
   PASS  rtl          6 of 6 items passed, 828 s
   PASS  power        4 of 4 items passed, 1050 s
   PASS  exceptions   3 of 3 items passed, 1093 s
   PASS  clocks       16 of 16 items passed, 1093 s
   PASS  constrained  19 of 19 items passed, 1093 s
   PASS  sdc          21 of 21 items passed, 1094 s
   PASS  routing      7 of 7 items passed, 1143 s
   PASS  macros       11 of 11 items passed, 1143 s
   PASS  ir           2 of 2 items passed, 1523 s
   PASS  drc          3 of 3 items passed, 1744 s
   PASS  gatesim      24 of 24 items passed, 1777 s
   PASS  mutants      2 of 2 items passed, 1821 s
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

Drop and power
--------------

The sign-off's power check ran the bench's workload at TT, and its drop check
held the feed points of ``power.sources`` at the supply.
``scripts/power_figures.py`` read its results:

.. code-block:: text

   VDD: 1.53% (10.7 mV) at clk_tap_2 (68.6880, 126.6300) on M1
   VSS: 2.07% (14.5 mV) at clk_branch_2_0 (19.8180, 117.1800) on M1
   fakeram7_256x32: 16 macros, 3.10 to 3.10 mW each from Liberty, 49.58 mW in all
   fakeram7_64x256: 6 macros, 3.14 to 3.34 mW each from Liberty, 19.11 mW in all

The block drew 128.7 mW in the workload, 98.7 mW of it in the macros.
The 64x256 macros get 5.0 mW each on top of their Liberty figure from the
limits, and the 256x32 tag banks nothing.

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
   FF hold worst difference 0.51 ps at rdreq_addr[8] (fall), 1990 port edges timed
   check_abstract: pass

Not covered
-----------

The run was not repeated. Its repeatability rests on R17's pair of clean runs
at eight threads, whose commit differs only in the ECO stage. The abstract
check times the functional mode only.
