R16 release attempt at 53d6ba2
==============================

``make signoff THREADS=8 RECORD=--record RELEASE=--release`` ran on a clean
clone of commit ``53d6ba2`` with an empty build folder and an empty home
folder, as the release run of release 1.0. It reached GDS and every own check
in 88 minutes (19:24 to 20:53 UTC), and then failed in three ways, so it is
not a release:

- The sign-off stopped at once with ``SIGNOFF ERROR: CI and releases compare
  figures with the record; write it in a run of your own``. It takes
  ``--record`` and ``--release`` only in separate runs. ``make signoff`` now runs
  the release sign-off after the recording one, in a folder of its own (commit
  ``c1037eb``).
- The scan shift check could not build its simulation: ``%Error: Wire inputs
  its own output, creating circular logic (wire x=x)`` at ``assign rec_tvalid =
  rec_tvalid_port``. Placement had buffered the output ``rec_tvalid`` by moving
  the port to a new net ``rec_tvalid_port``, which left the logic on the net
  named ``rec_tvalid``. In a netlist the port and that net are one name, so the
  port drove its own buffer.
- For the same reason the abstract check failed at ``rec_tvalid`` and at
  ``rec_tready``, whose path runs into the loop, at every corner.

Commit ``26e9417`` keeps the port on its own net and moves the logic to a new
net ``rec_tvalid_inner``. Its placement was run on the pre-placement database
of a run of ``999b8e7``, whose netlist is the same, and the netlist written
from it has ``port_buffer_rec_tvalid`` from ``rec_tvalid_inner`` to
``rec_tvalid`` with no ``assign``. No full run of ``26e9417`` was made.

Flow
----

.. code-block:: text

   [INFO RSZ-0039] Resized 347 instances.
   [INFO FLW-0402] rec_tvalid: port buffer after NOR2x1_ASAP7_75t_L u_data.u_stream._3506_
   [INFO RSZ-0051] Resized 30 instances: 8 up, 0 up match, 0 down, 22 VT
   [INFO FLW-0401] placed: wns_ss_ps 2.6, tns_ss_ps 0.0, worst_hold_ps -9.8, standard_cells 55415, flops 10555, clock_gates 279, buffers_and_inverters 11
   [INFO RSZ-0051] Resized 44 instances: 12 up, 0 up match, 0 down, 32 VT
   [INFO RSZ-0032] Inserted 2450 hold buffers.
   [INFO FLW-0601] after repair: setup wns -0.2 ps, tns -0.2 ps at ss, hold wns 12.3 ps at ff, 31.9 ps at ss
   [INFO FLW-0614] hold buffers: scan_shift 383, input_port 1126, sram_input 5, functional 936, total 2450
   [INFO FLW-0701] global route: setup wns -32.3 ps, tns -2278.4 ps at ss, hold wns 3.6 ps at ff, 23.1 ps at ss
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0051] Resized 70 instances: 11 up, 0 up match, 0 down, 59 VT
   [INFO RSZ-0032] Inserted 47 hold buffers.
   [INFO FLW-0701] after repair: setup wns 8.0 ps, tns 0.0 ps at ss, hold wns 13.0 ps at ff, 26.2 ps at ss
   [INFO FLW-0704] global route: no overflow, no antenna violations, nothing above M7
   [INFO FLW-0614] hold buffers: scan_shift 405, input_port 1128, sram_input 5, functional 959, total 2497
   [INFO FLW-0802] detailed route: 0 drc markers
   [INFO FLW-1001] routed: setup wns 14.7 ps, tns 0.0 ps at ss, hold wns -3.7 ps at ff, 6.8 ps at ss
   [INFO FLW-1002] before: 0 at ss, 1 at ff (slew, capacitance, setup and hold)
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO FLW-1003] eco: 18 nets to route, 0 of them lost their wires
   [INFO FLW-1004] eco: 18 nets routed, 0 drc markers
   [INFO FLW-1001] after the eco: setup wns 14.7 ps, tns 0.0 ps at ss, hold wns 8.3 ps at ff, 34.2 ps at ss
   [INFO FLW-1002] after: 0 at ss, 0 at ff (slew, capacitance, setup and hold)

The placed figures equal those of the trial placement, and the ECO stage
routed its 18 nets in one round.

Own checks
----------

.. code-block:: text

   scan_shift: fail (verilator could not build the simulation, see build/flow/scan_shift/build.log)
   database build/flow/6_final.odb cells 59135 lvt 55057 rvt 2875 slvt 1203 slvt_share_pct 2.03 limit_pct 35.00 pass
   clock apb_clk sinks 393 macros 0 insertion_ps 142.1 mean_ps 132.3 earliest_ps 111.6 skew_ps 30.4 pass
   clock core_clk sinks 10184 macros 22 insertion_ps 307.2 mean_ps 271.0 earliest_ps 239.9 skew_ps 67.3 pass
   check_gds_layers: pass
   count_cells: pass, 59135 instances as placed against 58000 planned (at most 63800)
   XCHECK PASS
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
   clock apb_clk 123.1 {u_regs.u_full_high.value[18]$_SDFF_PP0_/CLK}
   clock core_clk 252.1 {u_harvest.u_request.table_entry[29].entry_addr[2]$_DFF_P_/CLK}
   clock apb_clk 92.5 {u_regs.u_full_high.value[18]$_SDFF_PP0_/CLK}
   clock core_clk 202.6 {u_harvest.u_request.table_entry[25].entry_addr[3]$_DFF_P_/CLK}
   clock apb_clk 76.5 {u_regs.u_full_high.value[18]$_SDFF_PP0_/CLK}
   clock core_clk 176.9 {u_data.u_compressor.gen_join_halves.first_data[160]$_DFF_P_/CLK}
   SS setup worst difference 5143988147722112242548736000000000000.00 ps at rec_tready (fall), 1994 port edges timed
   SS hold worst difference 8.25 ps at rec_tvalid (fall), 1990 port edges timed
   check_abstract: 5 port edges off by more than 5.0 ps or timed in one view only at SS
   TT setup worst difference 86843136794566642892800000000000000.00 ps at rec_tready (rise), 1994 port edges timed
   TT hold worst difference 5.06 ps at rec_tvalid (fall), 1990 port edges timed
   check_abstract: 4 port edges off by more than 5.0 ps or timed in one view only at TT
   FF setup worst difference -8.76 ps at rec_tvalid (fall), 1994 port edges timed
   FF hold worst difference 3.42 ps at rec_tvalid (rise), 1990 port edges timed
   check_abstract: 2 port edges off by more than 5.0 ps or timed in one view only at FF
   check_abstract: failed at SS TT FF

On a copy of the final database with the logic's net renamed to
``rec_tvalid_inner``, ``scripts/scan_shift.sh`` passed: 17 chains, 10,555
flops, 0 failed.

Sign-off on the run's database
------------------------------

The sign-off was then run alone on the run's database, with ``--record`` and
its own folder, for the figures of this record. It does not count as the run's
verdict.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   FAIL  structure    5 of 7 items passed, 32 s
   PASS  crossings    6 of 6 items passed, 106 s
   FAIL  equiv        4 of 7 items passed, 128 s
   PASS  design       14 of 14 items passed, 133 s
   PASS  placement    4 of 4 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  bench        16 of 16 items passed, 168 s
   PASS  grid         7 of 7 items passed, 261 s
   PASS  lvs          7 of 7 items passed, 306 s
   PASS  electrical   13 of 13 items passed, 339 s
   PASS  parasitics   3 of 3 items passed, 342 s
   PASS  corners      11 of 11 items passed, 342 s
   PASS  slack        36 of 36 items passed, 343 s
   PASS  macros       11 of 11 items passed, 642 s
   FAIL  rtl          4 of 7 items passed, 712 s
   ERROR power        0 of 1 items passed, 770 s
   ERROR ir           0 of 1 items passed, 770 s
   PASS  routing      7 of 7 items passed, 775 s
   PASS  drc          3 of 3 items passed, 1018 s
   PASS  clocks       16 of 16 items passed, 1084 s
   PASS  exceptions   3 of 3 items passed, 1084 s
   PASS  constrained  19 of 19 items passed, 1084 s
   PASS  sdc          21 of 21 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 1111 s
   FAIL  gatesim      12 of 24 items passed, 1260 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL iseo_dss (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

That sign-off wrote ``runs/signoff.csv``. Its power and drop checks failed too, because the loop stopped the
gate-level workload that they read, so this run has no power or drop figure.
R15's are in its record. Setup and hold passed, with these five worst paths of
each at SS and FF in the functional mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - From
     - To
   * - setup
     - +14.7 ps
     - ``u_harvest.bank[1].u_bank.scan_pointer[3]``
     - ``u_harvest.u_scan_lookup.select_function[0]``
   * - setup
     - +15.2 ps
     - ``u_harvest.bank[1].u_bank.scan_pointer[3]``
     - ``u_harvest.u_scan_lookup.select_function[1]``
   * - setup
     - +19.6 ps
     - ``u_harvest.bank[3].u_bank.head_valid``
     - ``u_harvest.bank[15].u_bank.head_mask[2]``
   * - setup
     - +20.6 ps
     - ``u_harvest.bank[3].u_bank.head_valid``
     - ``u_harvest.bank[7].u_bank.head_word[6]``
   * - setup
     - +21.0 ps
     - ``u_harvest.bank[3].u_bank.head_valid``
     - ``u_harvest.bank[15].u_bank.head_mask[3]``
   * - hold
     - +8.3 ps
     - ``u_harvest.lane[0].u_lane.merge_stamp[6]``
     - ``u_harvest.bank[2].u_bank.u_ram.u_ram``
   * - hold
     - +8.4 ps
     - ``u_harvest.lane[0].u_lane.merge_stamp[6]``
     - ``u_harvest.bank[3].u_bank.u_ram.u_ram``
   * - hold
     - +8.5 ps
     - ``u_harvest.lane[0].u_lane.merge_stamp[3]``
     - ``u_harvest.bank[2].u_bank.u_ram.u_ram``
   * - hold
     - +9.2 ps
     - ``u_harvest.lane[0].u_lane.merge_stamp[7]``
     - ``u_harvest.bank[2].u_bank.u_ram.u_ram``
   * - hold
     - +9.5 ps
     - ``u_harvest.lane[0].u_lane.merge_stamp[3]``
     - ``u_harvest.bank[3].u_bank.u_ram.u_ram``

Not covered
-----------

The placement fix of ``26e9417`` went through placement only, and the
sign-off's release bars were not applied to any database of this run.
