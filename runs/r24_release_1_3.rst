R24 release 1.3
===============

``make signoff THREADS=8 RECORD=--record RELEASE=--release`` ran on a clean
clone of commit ``bbe5bd6`` with an empty build folder and an empty home
folder, from 22:06 to 01:16 UTC (190 minutes). It was the release run of
release 1.3. It rebuilt and signed off releases 1.0, 1.1 and 1.2 again, and
built release 1.3 beside release 1.2's checks and sign-off. Release 1.3's
sign-off failed, because make had not built the patched copy's synthesized
netlist that its ``equiv``, ``size`` and ``gatesim`` checks read. Every other
check of release 1.3 passed, as did every own check on all four levels, so
release 1.3 is **not signed off** by this run.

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
     - SIGNOFF FAIL, 27 passed; failed ``gatesim``, ``size``, ``equiv``
     - SIGNOFF FAIL, 28 passed; failed ``gatesim``, ``size``, ``equiv``
     - all pass, and the bad-input tests

The tools, as ``make signoff`` recorded them in ``build/tool_versions.txt``,
were those of R22.

Cause and fix
-------------

The three checks stopped on the same line:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco3/flow/1_synth.v
   ERROR equiv        0 of 1 items passed, 49 s
           error run: files.synth: there is no file build/eco3/flow/1_synth.v
   ERROR gatesim      12 of 13 items passed
           error synth/build: files.synth: there is no file build/eco3/flow/1_synth.v

Release 1.1's ECO stage reads its patched copy's synthesis, so make builds it
on the way to release 1.1's database. Release 1.3's stage reads none, and
``make eco3-signoff`` did not name it, so on a clean build nothing made it. The
make-driven trial of run record R23 had built it by hand with
``make eco3-synth``, which hid the gap. Commit ``72b1e91`` makes
``eco3-signoff`` depend on the synthesized netlist. The twelve bench runs of
``gatesim`` on release 1.3's final netlist passed before the synthesis item
failed.

Rebuilds
--------

Releases 1.0 and 1.1 came out byte-identical to R22's databases and final
netlists, and release 1.2's ``6_final.odb`` and netlist too, its digest equal to
the committed one (``rebuilt`` passed). Release 1.3's ECO database,
``6_final.odb``, DEF and netlist are byte-identical to those of the trial of
run record R23, and the sign-off's ``rebuilt`` check found the digest equal to
the committed ``views/iseo_dss_eco3.digest``. Release 1.0's GDS was written 45
minutes into the run, release 1.1's at 61 and release 1.2's at 77.

ECO stage
---------

The stage started from release 1.2's final database at 23:24 and wrote its
routed database at 23:28 (4 minutes at 8 threads); fill, DEF, netlist and GDS
took seven more, beside release 1.2's checks.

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

.. image:: ../doc/figures/eco3_fix.png
   :alt: release 1.3's used spares in orange and the fix's routing in purple, x 0 to 85 um, y 15 to 45 um

Worst APB paths
---------------

From the recording sign-off's functional mode, ``apb_clk`` group, both equal
to release 1.2's in R22:

.. code-block:: text

   setup at SS
     5750.0 ps  apb_paddr[4] (input port clocked by apb_clk) -> u_regs.bus_address[2]
     5752.8 ps  apb_pwrite (input port clocked by apb_clk) -> u_regs.bus_write
     5753.3 ps  apb_pwdata[8] (input port clocked by apb_clk) -> u_regs.bus_write_data[8]
   hold at FF
       11.3 ps  u_regs.u_start_hold.value[81] -> u_regs.u_start_hold.value[32]
       12.7 ps  u_regs.u_mask_low.value[20] -> u_regs.u_full_low.value[23]
       12.9 ps  u_regs.bus_write_data[25] -> u_regs.u_mask_low.value[25]

The fix's own paths lie far from these (9.32 ns of setup, 26.5 ps of hold at
the stage's extraction). Release 1.2's scan link from
``spare_apb_west_flop_1`` to ``spare_apb_west_flop_0/SI``, 12.1 ps of hold at
FF in R22, now carries the fix's loads and left the five worst.

Sign-off of release 1.3
-----------------------

The recording sign-off's checks, in the order of their times:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   ERROR size         0 of 1 items passed
   PASS  rebuilt      1 of 1 items passed
   PASS  goals        10 of 10 items passed
   ERROR equiv        0 of 1 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       12 of 12 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   ERROR gatesim      12 of 13 items passed
   PASS  routing      7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL iseo_dss_eco3 (not signed off): 27 passed; failed: gatesim, size, equiv; not applicable: antenna, levels, faults, record

The frozen figures against the goals of run record R23:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound (R23)
     - R24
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

The recording sign-off wrote release 1.3's rows of ``runs/signoff.csv`` (15
figures; the synthesized cell count is missing with the netlist), and those of
the other three levels are unchanged.

Own checks on release 1.3: clock insertion 309.2 ps and skew 67.1 ps for
``core_clk``, 142.0 and 30.6 ps for ``apb_clk`` at SS; SLVT share 2.38%; no
shape on M8, M9, V7 or V8; 59,949 instances as placed; scan shift of 10,630
flops through 17 chains with no failure; the floorplan check with the spare
rules and the fix's list (540 spares, all fixed, 7 named as used with 12 inputs
off the ties, reach 38.3 um to the 533 unused); the four-state run on the final
netlist (0 unknown values) and 60 of 60 random start states on it; feed points,
port lists and the abstract check pass. The spare list marks the seven used
spares (``apb_west``: 20, 7 used, 13 left). The bad-input tests failed the
spare rules on a copy with a spare rewired that the list does not name, and
both netlist runs on their damaged netlists.

Sign-off after the synthesis
---------------------------

After the run, ``make eco3-synth`` built the missing netlist in R24's build
folder, and the sign-off of ``iseo_dss_eco3`` was run once more on that folder
without ``--record`` or ``--release`` (01:21 to 01:42 UTC):

.. code-block:: text

   PASS  size         2 of 2 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  gatesim      24 of 24 items passed, 1117 s
   FAIL  record       16 of 17 items passed, 0 s
   SIGNOFF FAIL iseo_dss_eco3 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every check that R24 had run passed again, and the three that had stopped
passed. ``record`` failed because R24's recording sign-off, which had no
netlist, wrote no ``synth_cells`` row for the level; a recording run writes
it. This run is no release run: it started from a build folder that R24 had
left, with one stage added by hand.

Masks
-----

Release 1.3's layout digest differs from release 1.2's on the lines of M1, V1,
M2, V2, M3, V3 and M4, and equals it on the cell line and on V4, M5, V5, M6, V6,
M7 and every base layer.

Not checked
-----------

Release 1.3 has no clean release run that passed, and its rows of
``runs/signoff.csv`` lack ``synth_cells`` until one records them. The stage's stops on a
routing marker and on a wire meeting a pin away from its access points were
never seen on a bad input. The netlist runs have none of the RTL's assertions.
