R25 release 1.3
===============

``make signoff THREADS=8 RECORD=--record RELEASE=--release`` ran on a clean
clone of commit ``9c290d3`` with an empty build folder and an empty home
folder, from 01:59 to 05:27 UTC on 26 December 2026 (208 minutes; a CI run and
development tests shared the machine for part of it). It is the release run of
release 1.3. It rebuilt and signed off releases 1.0, 1.1 and 1.2 again and
built and signed off release 1.3, and make ended with status 0, so every own
check passed on all four levels. Release 1.3 is **signed off** by this run.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Release bars
     - Own checks
   * - ``iseo_dss`` (release 1.0)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - all pass
   * - ``iseo_dss_eco1`` (release 1.1)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - all pass
   * - ``iseo_dss_eco2`` (release 1.2)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - all pass, and the bad-input tests
   * - ``iseo_dss_eco3`` (release 1.3)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - all pass, and the bad-input tests

The tools, as ``make signoff`` recorded them in ``build/tool_versions.txt``,
were those of R22 and R24 (the sign-off command reported version 1.6d).

Rebuilds
--------

The final databases (``6_final.odb``), DEFs and netlists of all four levels are
byte-identical to those of R24, and so to R22's for releases 1.0 to 1.2 and to
the plan's trial for release 1.3. The sign-off's ``rebuilt`` check found release
1.2's and release 1.3's layout digests equal to the committed
``views/iseo_dss_eco2.digest`` and ``views/iseo_dss_eco3.digest``. The hand-off
views of every level equal R24's but for the date lines of the SPEF files and
the GDS headers; the layout digests of release 1.3's hand-off GDS from both runs
are equal. Release 1.0's GDS was written 47 minutes into the run, release
1.1's at 64, release 1.2's at 84 and release 1.3's at 91.

ECO stage
---------

The stage started from release 1.2's final database at 03:25 and wrote its
routed database at 03:28 (4 minutes at 8 threads); fill, DEF, netlist and GDS
took three more. Its lines equal R24's:

.. code-block:: text

   [INFO FLW-1308] eco3: spare spare_apb_west_flop_1    SDFHx1_ASAP7_75t_L   at   27.92   36.45 um  CLK=clknet_3_0_0_apb_clk_regs QN=spare_apb_west_flop_1_scan D=busy_fix_loaded_next SE=scan_enable_leaf_14_net SI=u_regs.u_core_reset_sync._2_
   [INFO FLW-1308] eco3: spare spare_apb_west_nand2_0   NAND2x1_ASAP7_75t_L  at    5.40   38.07 um  A=u_regs.status_capture B=u_regs.core_running Y=busy_fix_capture_n
   [INFO FLW-1308] eco3: spare spare_apb_west_aoi21_0   AOI21x1_ASAP7_75t_L  at    6.26   37.80 um  A1=spare_apb_west_flop_1_scan A2=busy_fix_capture_n B=apb_reset_tree_leaf_0_net Y=busy_fix_loaded_next
   [INFO FLW-1308] eco3: spare spare_apb_west_inv_0     INVx1_ASAP7_75t_L    at    5.56   37.26 um  A=u_regs._81_ Y=busy_fix_start_free_n
   [INFO FLW-1308] eco3: spare spare_apb_west_nor2_0    NOR2x1_ASAP7_75t_L   at    5.83   36.99 um  A=busy_fix_start_free_n B=spare_apb_west_flop_1_scan Y=busy_fix_start_free
   [INFO FLW-1308] eco3: spare spare_apb_west_nor2_1    NOR2x1_ASAP7_75t_L   at    5.83   38.61 um  A=u_regs._94_ B=spare_apb_west_flop_1_scan Y=busy_fix_read_n
   [INFO FLW-1308] eco3: spare spare_apb_west_inv_1     INVx1_ASAP7_75t_L    at    6.26   37.26 um  A=busy_fix_read_n Y=busy_fix_read
   [INFO FLW-1309] eco3: start gate u_regs._379_ AND3x1_ASAP7_75t_L loses u_regs._380_/D, u_regs._565_/A3 (start allowed: round idle and core running, now also gated by the status register)
   [INFO FLW-1309] eco3: start gate u_regs._641_ NAND2x1_ASAP7_75t_L loses u_regs._642_/C2 (round part of BUSY, now ORed with the status register before the read multiplexer)
   [INFO FLW-1318] eco3: 14 nets routed up to M4, 0 drc markers, 0 pin contacts away from access points
   [INFO FLW-1319] eco3, routed: setup wns 14.7 ps, tns 0.0 ps at ss, hold wns 7.9 ps at ff, 26.2 ps at ss
   [INFO FLW-1320] eco3: worst paths through the fix's nets: setup 9322.7 ps at ss, hold 26.5 ps at ff
   [INFO FLW-1321] eco3: cells added 0, removed 0, resized 0, moved 0 (fill included); nets routed 14; the fix's nets use M1 V1 M2 V2 M3 V3 M4 in the start database and M1 V1 M2 V2 M3 V3 M4 now

The fix's 21 connections are those of ``flow/eco3_fix.tcl``: the status
capture and the core-running flag into ``spare_apb_west_nand2_0``, its output
with the spare flop's output and the synchronized APB reset into
``spare_apb_west_aoi21_0``, which drives the spare flop's data input; the start
decision ``u_regs._81_`` inverted and NORed with the flop into
``u_regs._380_/D`` and ``u_regs._565_/A3``; the round part of BUSY
``u_regs._94_`` NORed with the flop and inverted into ``u_regs._642_/C2``.

.. image:: ../doc/figures/eco3_fix.png
   :alt: release 1.3's used spares in orange and the fix's routing in purple, x 0 to 85 um, y 15 to 45 um

The picture was drawn from R24's database, which is byte-identical to this
run's.

Worst APB paths
---------------

From the recording sign-off of ``iseo_dss_eco3``, functional mode, ``apb_clk``
group (``build/signoff/iseo_dss_eco3/timing/func``), equal to R22's and R24's:

.. code-block:: text

   setup at SS
     5750.0 ps  apb_paddr[4] (input port clocked by apb_clk) -> u_regs.bus_address[2]
     5752.8 ps  apb_pwrite (input port clocked by apb_clk) -> u_regs.bus_write
     5753.3 ps  apb_pwdata[8] (input port clocked by apb_clk) -> u_regs.bus_write_data[8]
   hold at FF
       11.3 ps  u_regs.u_start_hold.value[81] -> u_regs.u_start_hold.value[32]
       12.7 ps  u_regs.u_mask_low.value[20] -> u_regs.u_full_low.value[23]
       12.9 ps  u_regs.bus_write_data[25] -> u_regs.u_mask_low.value[25]

Sign-off of release 1.3
-----------------------

The recording sign-off's checks, each with its items passed (the release-bar
sign-off gave the same, and ``record`` 18 of 18):

.. code-block:: text

   PASS  lock 2/2, design 14/14, bench 16/16, coverage 3/3, mutants 2/2,
         gatesim 24/24, size 2/2, equiv 6/6, rtl 6/6, structure 7/7,
         crossings 6/6, frozen 12/12, placement 4/4, macros 11/11, grid 7/7,
         routing 7/7, power 4/4, ir 2/2, drc 3/3, lvs 7/7, corners 11/11,
         parasitics 3/3, slack 36/36, clocks 16/16, electrical 13/13, sdc 21/21,
         constrained 19/19, exceptions 3/3, rebuilt 1/1, goals 10/10
   SIGNOFF PASS iseo_dss_eco3: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS iseo_dss_eco3: 31 passed; not applicable: antenna, levels, faults

``equiv`` proved 344 of 344 outputs, 10,618 of 10,618 register next states and
2,278 of 2,278 macro inputs of release 1.3's database equal to the patched
copy's synthesized netlist (56,551 cells), and ``rtl`` the same against the
patched RTL. ``mutants``: 29 of 30 caught, one proved equivalent (control 19 of
20). Coverage 663 of 663 lines and 260 of 260 branches.

The frozen figures against the goals of run record R23:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound (R23)
     - R25
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 14
     - 14
   * - held layers V4, M5, V5, M6, V6, M7
     - unchanged
     - unchanged (12 of 12 items, with ports, pins, pin order, outline, base
       layers and clock tree)

The recording sign-off wrote release 1.3's rows of ``runs/signoff.csv`` again,
now with ``synth_cells`` (56,551); the other rows of all four levels are
unchanged.

Own checks on release 1.3: clock insertion 309.2 ps and skew 67.1 ps for
``core_clk``, 142.0 and 30.6 ps for ``apb_clk`` at SS; SLVT share 2.38%; no
shape on M8, M9, V7 or V8; 59,949 instances as placed; scan shift of 10,630
flops through 17 chains with no failure; the floorplan check with the spare
rules and the fix's list; the four-state run on the final netlist and 60 of 60
random start states on it; feed points, port lists and the abstract check. The
bad-input tests failed the spare rules on a copy with a spare rewired that the
list does not name, and both netlist runs on their damaged netlists.

Masks
-----

Release 1.3's layout digest differs from release 1.2's on the lines of M1, V1,
M2, V2, M3, V3 and M4, and equals it on the cell line and on V4, M5, V5, M6, V6,
M7 and every base layer.

Not checked
-----------

The netlist runs have none of the RTL's assertions. The stage's stops on bad
inputs are not part of ``make signoff``; run record R26 runs them.
