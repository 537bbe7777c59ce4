R23 release 1.3 metal-fix plan
==============================

Release 1.3 makes BUSY read 1 after an APB reset until the registers' first
status refresh that loads the status fields (interface specification, Round
start and configuration). It is made in metal alone on release 1.2's final
database: no cell is added, removed, moved or resized, and seven spares of the
``apb_west`` island are rewired. This record gives the gate-level change, the
spares taken and their distance to the logic they serve, the layers that the
change may touch and those it holds, and the ceiling on rerouted nets that
``signoff/iseo_dss_eco3.toml`` holds as a goal. It was fixed before the first
layout run. The netlist figures come from R22's ``build/eco2/flow/6_final.odb``
(release 1.2 as make builds it) and from the synthesis of release 1.3's patched
copy (``build/eco3/flow/1_synth.v``). The connection table is
``flow/eco3_fix.tcl``.

Gate-level change
-----------------

The patched RTL adds one register in the registers (``status_loaded``), cleared
by the synchronized APB reset and set by a status capture while the core is not
seen in reset. Its inverse is ORed into BUSY where BUSY is read and where START
is judged, and ABORTED keeps the round part of BUSY. Synthesis maps it to one
flop with an enable and a synchronous reset. In release 1.2's netlist the three
places are single nets:

.. list-table::
   :header-rows: 1

   * - Release 1.2 net
     - Driver
     - Function
     - Loads
   * - ``u_regs._81_``
     - ``u_regs._379_`` (AND3)
     - START allowed: no round part of BUSY and the core seen running
     - ``u_regs._380_/D`` (START accepted), ``u_regs._565_/A3`` (``pslverr``)
   * - ``u_regs._94_``
     - ``u_regs._641_`` (NAND2)
     - round part of BUSY (START pending or round running)
     - ``u_regs._642_/C2`` (STATUS read multiplexer, bit 0)
   * - ``u_regs.status_capture``
     - ``u_regs._577_`` (AND2)
     - status capture (request and synchronized acknowledge)
     - clock gate enable of the status fields, START clear
   * - ``u_regs.core_running``
     - ``u_regs.u_core_reset_sync._5_``
     - core seen running in the APB domain
     - start and status logic

ABORTED's set term (``u_regs._567_``, AO21) reads the round part of BUSY from
the start pending flop and the round-running field directly, so it keeps its
function and is not touched.

The spare flop holds the new register with its output inverted (SDFHx1 has only
QN), so QN is high from an APB reset until the first loading capture. The fix
in gates is:

.. code-block:: text

   capture_n  = NAND2(status_capture, core_running)
   D          = AOI21(A1 = QN, A2 = capture_n, B = APB reset)     next state of the register
   start_free = NOR2(INV(u_regs._81_), QN)                          to _380_/D and _565_/A3
   busy_read  = INV(NOR2(u_regs._94_, QN))                          to _642_/C2

``u_regs._379_`` and ``u_regs._641_`` stay in place and each now drives only
the spare that takes over its loads. The APB reset comes from
``apb_reset_tree_leaf_0_net``, the reset tree leaf nearest the island that
already serves the registers.

Spares taken
------------

.. list-table::
   :header-rows: 1

   * - Spare
     - Function in the fix
   * - ``spare_apb_west_flop_1``
     - the register; keeps its clock leaf ``clknet_3_0_0_apb_clk_regs``, scan
       input, scan enable and chain place, and QN keeps
       ``spare_apb_west_flop_0/SI``
   * - ``spare_apb_west_nand2_0``
     - ``capture_n``
   * - ``spare_apb_west_aoi21_0``
     - next state
   * - ``spare_apb_west_inv_0``, ``spare_apb_west_nor2_0``
     - START allowed
   * - ``spare_apb_west_nor2_1``, ``spare_apb_west_inv_1``
     - BUSY read

The island lies at the west edge of the core (about 5 to 7 um, 37 to 39 um),
the spare flop stands out 22.9 um from it toward its leaf, and the registers'
start and status gates lie 60 to 77 um east of it. Half-perimeter lengths of
the fix's nets on release 1.2's places:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - HPWL (um)
   * - ``u_regs.status_capture``
     - 4
     - 85.0
   * - ``u_regs.core_running``
     - 8
     - 82.9
   * - ``u_regs._94_``
     - 2
     - 75.6
   * - ``u_regs._81_``
     - 2
     - 74.3
   * - ``busy_fix_read``
     - 2
     - 73.6
   * - ``busy_fix_start_free``
     - 3
     - 73.2
   * - ``apb_reset_tree_leaf_0_net``
     - 11
     - 70.8
   * - ``spare_apb_west_flop_1_scan``
     - 5
     - 24.9
   * - ``busy_fix_loaded_next``
     - 2
     - 23.5
   * - ``busy_fix_read_n``, ``busy_fix_capture_n``, ``busy_fix_start_free_n``
     - 2 each
     - 1.7, 1.2, 0.6

All of them are in the APB domain (10 ns period), where about 150 um of added
wire and two gates cost well under a nanosecond. Left in ``apb_west`` after the
fix: one flop, one NAND2, one inverter, AOI22, OAI21, OAI22, XOR2, XNOR2, two
buffers, the hold buffer and the tie cells.

Check on the netlist
--------------------

The connections were applied to a copy of R22's release 1.2 database without
routing, and the sign-off was run on it with ``--only`` against the patched
copy's synthesis: equiv and rtl passed 6 of 6 items each (compared with
``scan_en`` = 0), and structure, crossings and frozen passed, frozen with 0
changes on every kept item and 0 nets rerouted, since no wire had changed.

Layers and ceiling
------------------

The fix's own nets are the eight nets of release 1.2 that it cuts or joins
(the four above, ``apb_reset_tree_leaf_0_net``, ``spare_apb_west_flop_1_scan``
and the island's tie nets ``spare_apb_west_high`` and ``spare_apb_west_low``,
which lose the taken spares' inputs) and the six nets that it creates. In
release 1.2 the eight use these layers (from R22's ``6_final.def``):

.. list-table::
   :header-rows: 1

   * - Net
     - Metal
     - Vias
   * - ``apb_reset_tree_leaf_0_net``, ``u_regs.core_running``
     - M1 to M4
     - V1 to V3
   * - ``spare_apb_west_high``, ``spare_apb_west_low``,
       ``spare_apb_west_flop_1_scan``, ``u_regs._81_``, ``u_regs._94_``,
       ``u_regs.status_capture``
     - M1 to M3
     - V1, V2

They are routed again with M4 as their top layer, so only M1 to M4 and V1 to V3
can change. The frozen check holds V4, M5, V5, M6, V6 and M7, which no net of
the fix uses before or after. The ceiling on ``nets_rerouted`` is 14, the count
of the fix's own nets, and every cell figure is held at 0.

Trial
-----

``flow/eco3.tcl`` was then run by make (``make eco3-finish eco3-digest
THREADS=8``) on R22's release 1.2 database, and its digest was committed as
``views/iseo_dss_eco3.digest``. The stage took 5.4 minutes at 8 threads and the
finish one more, and two runs in different folders gave byte-identical
``5_4_eco.odb``:

.. code-block:: text

   [INFO FLW-1310] eco3: 14 nets with changed pins (6 new): apb_reset_tree_leaf_0_net u_regs._81_ u_regs._94_ u_regs.core_running u_regs.status_capture spare_apb_west_high spare_apb_west_low spare_apb_west_flop_1_scan busy_fix_capture_n busy_fix_loaded_next busy_fix_start_free_n busy_fix_start_free busy_fix_read_n busy_fix_read
   [INFO FLW-1330] eco3 route: 62198 nets held as 1387956 special shapes, 14 nets to route
   [INFO FLW-1318] eco3: 14 nets routed up to M4, 0 drc markers, 0 pin contacts away from access points
   [INFO FLW-1319] eco3, routed: setup wns 14.7 ps, tns 0.0 ps at ss, hold wns 7.9 ps at ff, 26.2 ps at ss
   [INFO FLW-1320] eco3: worst paths through the fix's nets: setup 9322.7 ps at ss, hold 26.5 ps at ff
   [INFO FLW-1321] eco3: cells added 0, removed 0, resized 0, moved 0 (fill included); nets routed 14; the fix's nets use M1 V1 M2 V2 M3 V3 M4 in the start database and M1 V1 M2 V2 M3 V3 M4 now

The worst hold through the fix's nets is the scan link from
``spare_apb_west_flop_1`` to ``spare_apb_west_flop_0/SI``, and the new data
input of ``spare_apb_west_flop_1`` has 47.5 ps. The sign-off of the trial with
``--only logic,timing,layout,decks,rebuilt,goals`` passed 23 checks (frozen 12
of 12 items with V4 to M7 held, ``nets_rerouted`` 14, drc 0 violations, lvs,
equiv and rtl each passed), and failed only goals, whose bench figures come from
the bench, which was not in that run. The bench, coverage and mutants on release
1.3's patched copy passed apart (``make eco3-ci-signoff``), as did every own
check on the trial's database and netlist.

Against release 1.2's committed digest, the per-layer lines differ on 19/0,
20/0, 21/0, 25/0, 30/0, 35/0 and 40/0 (M1, M2, V1, V2, M3, V3, M4), and the cell
line and every other layer are equal. A first finish of the trial wrote a GDS
without signal vias, because the build folder had been moved from another
checkout and the layer file names the LEF files by absolute path. KLayout only
warned, and the digest showed every via layer changed. The finish was run again
with the path restored, and this GDS is the one recorded.
