Iseo-DSS integration
====================

Iseo-DSS is delivered to the controller top as one hard block, ``iseo_dss``, on
ASAP7's seven-metal stack. It takes context writes from four update lanes and
streams compressed records of the written lines to the migration DMA. The top
connects its update lanes, its state memory's read port, the DMA's AXI4-Stream,
APB, two clocks, two resets, the scan ports and the supply. The behaviour at the
ports is specified in the Iseo-DSS interface.

Hand-off files
--------------

``make handoff`` builds the block's views from the final routed database,
``6_final.odb`` with its ``6_final.gds`` (after the ECO stage), into
``build/handoff/``. None of them is committed. The rules are in
``flow/handoff.mk``. They read the flow's folder and write nothing into it, and
have no rule for the final database, so ``make finish`` (or ``make signoff``)
must have run first. Every view rests on that database and on the seven-metal
platform that ``make stack`` derives from the installed kit. The timing views
and constraints also rest on the kit's Liberty files and the committed
constraints.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``iseo_dss.gds``
     - the layout as signed off, with no shape on V7, M8, V8 or M9
     - a copy of ``6_final.gds``, after ``scripts/check_gds_layers.py``
   * - ``iseo_dss.lef``
     - the abstract (see `Abstract`_)
     - ``flow/handoff_lef.tcl``
   * - ``iseo_dss.v``
     - the netlist with scan chains and clock tree, without tap and filler cells
     - ``write_verilog`` in ``flow/handoff_extract.tcl``
   * - ``iseo_dss_pg.v``
     - the same netlist with VDD and VSS on every cell, for the top's LVS
     - ``write_verilog -include_pwr_gnd``
   * - ``spef/iseo_dss_SS.spef``, ``_TT``, ``_FF``
     - parasitics of every routed net
     - ``extract_parasitics`` in ``flow/handoff_extract.tcl``
   * - ``lib/iseo_dss_SS.lib``, ``_TT``, ``_FF``
     - the timing abstract at each corner, late library (see `Timing abstract`_)
     - ``write_timing_model`` in ``flow/handoff_abstract.tcl``
   * - ``lib/iseo_dss_SS_min.lib``, ``_TT_min``, ``_FF_min``
     - the timing abstract at each corner, early library
     - the same session as the late library
   * - ``sdc/iseo_dss_MODE_CORNER.sdc``
     - the constraints of the ``func`` and ``shift`` modes at each corner (see
       `Constraints`_)
     - ``flow/handoff_sdc.tcl``

The kit has no layout of the ``fakeram7`` macros, so they stand in the GDS as
empty cells of their LEF size. ASAP7 has one set of extraction rules, and
sign-off reads one extraction at every corner. The three SPEF files are
therefore links to one extraction, made with the cut resistances that sign-off
sets (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6). The netlists leave
out the tap and filler cells, which hold no logic. The stack itself is handed
over as ``flow/stack.tcl`` and its command, ``make stack`` (see `Stack`_).

The views of release 1.0 come from the final database of run R18, a clean
``make signoff`` of commit ``6b055e0``, whose sign-off gave SIGNOFF PASS.

Release 1.1
~~~~~~~~~~~

Release 1.1 adds the round's byte count to the end-of-round record (Iseo-DSS
interface, End-of-round record) as an ECO on release 1.0's final database.
``make eco1-handoff`` (or ``make signoff``) writes its views into
``build/eco1/handoff/`` by the same rules and with the same names. For the top,
the change is this:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 against release 1.0
   * - ``iseo_dss.lef``
     - identical: the same outline, signal pins, supply pins and obstructions
   * - ``lib/*.lib``
     - the same cell, pins and arcs. No arc moved by more than 1.6 ps at SS and
       1.2 ps at TT and FF in the late libraries (clock to output of
       ``rec_tvalid``), or by more than 0.8 ps in the early ones (hold of
       ``scan_core_in[1]``)
   * - ``iseo_dss.v``, ``iseo_dss_pg.v``
     - 224 more cells (245 added, 21 removed) and their nets, with the same
       ports
   * - ``iseo_dss.gds``, ``spef/*.spef``
     - the new cells and their wires inside the block
   * - ``sdc/*.sdc``
     - the same constraints, with the clock arrivals of release 1.1's tree. The
       mean ``core_clk`` arrival is 253.0, 203.5 and 177.6 ps at SS, TT and FF,
       against 252.8, 203.2 and 177.5 ps, and ``apb_clk`` moved by 0.1 ps at
       most

No port, pin, supply pin, obstruction or constraint changes, so a top built on
release 1.0's views takes release 1.1's without a change of its own. Release
1.1's abstract check (see `Timing abstract`_) gave worst differences of 1.16,
0.71 and 0.51 ps against the flat netlist at SS, TT and FF, as release 1.0's
did. The figures come from run R20, a clean ``make signoff`` of commit
``a5f8731``.

Release 1.2
~~~~~~~~~~~

Release 1.2 adds 27 islands of spare cells to release 1.1's final database as a
layout-only change (plan, Release 1.2), with no change of function. ``make
eco2-handoff`` (or ``make signoff``) writes its views into ``build/eco2/handoff/``
by the same rules and with the same names, and adds ``iseo_dss_spares.txt``, the
spare list generated from the database (instance, island, cell, place, clock
leaf and chain of every spare). For the top, the change is this:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2 against release 1.1
   * - ``iseo_dss.lef``
     - identical
   * - ``lib/*.lib``
     - the same cell, pins and arcs. The largest move is 6.9 ps, the hold
       constraint of ``rdret_tag[3]`` at TT (6.4 ps at SS, 4.3 ps at FF), in
       the early and the late libraries
   * - ``iseo_dss.v``, ``iseo_dss_pg.v``
     - 594 more cells (540 spares and ties, 54 delay cells on scan links) and
       their nets, with the same ports
   * - ``iseo_dss.gds``, ``spef/*.spef``
     - the spares and their wires inside the block
   * - ``sdc/*.sdc``
     - the same constraints, with the clock arrivals of release 1.2's tree. The
       mean ``core_clk`` arrival is 253.7, 204.0 and 178.2 ps at SS, TT and FF,
       against 253.0, 203.5 and 177.6 ps, and ``apb_clk`` did not move

The figures come from run R22, a clean ``make signoff`` of commit ``6826806``,
whose release 1.2 database is byte-identical to the plan's trial (run record
R21). A top built on release 1.1's views takes release 1.2's without a change of
its own, but its timing must be run again with the new Liberty and SDC. The
abstract check gave worst differences of 1.16, 0.71 and 0.51 ps at SS, TT and
FF, as for release 1.1.

Each island holds two SDFHx1 flops, two NAND2x1, two NOR2x1, one each of
AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2 and XNOR2x2, three INVx1, two BUFx4f,
one HB4xp67 and a TIEHIx1 and TIELOx1, all LVT apart from the RVT hold buffer.
The two staging islands (set ``staging``) have one NAND2, one NOR2 and two
inverters, and three buffers and three hold buffers instead. Inputs of NAND2,
AOI21 and AOI22 spares sit on the island's tie-high cell, every other spare
input on its tie-low cell. Every standard cell lies within 38.3 um of a spare.

.. list-table::
   :header-rows: 1

   * - Island
     - Clock
     - Centre (um)
     - Set
     - Spare flops' leaves
   * - ``lane0_upper``
     - core_clk
     - 15.7, 130.6
     - logic
     - ``clk_leaf_23``, ``clk_leaf_27``
   * - ``lane0_lower``
     - core_clk
     - 15.6, 101.2
     - logic
     - ``clk_leaf_0``, ``clk_leaf_14``
   * - ``lane1_upper``
     - core_clk
     - 44.4, 130.9
     - logic
     - ``clk_leaf_32``, ``clk_leaf_36``
   * - ``lane1_lower``
     - core_clk
     - 44.1, 101.0
     - logic
     - ``clk_leaf_18``, ``clk_leaf_8``
   * - ``lane2_upper``
     - core_clk
     - 73.0, 131.9
     - logic
     - ``clk_leaf_55``, ``clk_leaf_59``
   * - ``lane2_lower``
     - core_clk
     - 72.9, 100.5
     - logic
     - ``clk_leaf_10``, ``clk_leaf_50``
   * - ``lane3_upper``
     - core_clk
     - 101.7, 147.5
     - logic
     - ``clk_leaf_84``
   * - ``lane3_lower``
     - core_clk
     - 101.6, 102.0
     - logic
     - ``clk_leaf_49``, ``clk_leaf_70``
   * - ``north_lanes``
     - core_clk
     - 91.2, 164.5
     - logic
     - ``clk_leaf_85``
   * - ``north_request``
     - core_clk
     - 119.7, 160.5
     - logic
     - ``clk_leaf_85``
   * - ``north_return``
     - core_clk
     - 159.9, 164.3
     - logic
     - ``clk_leaf_100``
   * - ``staging_upper``
     - core_clk
     - 162.0, 134.2
     - staging
     - ``clk_leaf_101``
   * - ``staging_lower``
     - core_clk
     - 162.9, 89.9
     - staging
     - ``clk_leaf_102``
   * - ``picker_west``
     - core_clk
     - 40.1, 61.1
     - logic
     - ``clk_leaf_8``
   * - ``picker_middle``
     - core_clk
     - 63.1, 58.6
     - logic
     - ``clk_leaf_5``
   * - ``picker_east``
     - core_clk
     - 104.8, 54.1
     - logic
     - ``clk_leaf_65``
   * - ``compressor_northwest``
     - core_clk
     - 126.0, 49.2
     - logic
     - ``clk_leaf_79``
   * - ``compressor_northeast``
     - core_clk
     - 154.5, 49.0
     - logic
     - ``clk_leaf_86``
   * - ``compressor_southwest``
     - core_clk
     - 129.5, 21.0
     - logic
     - ``clk_leaf_77``
   * - ``compressor_southeast``
     - core_clk
     - 152.8, 18.2
     - logic
     - ``clk_leaf_78``
   * - ``framer_north``
     - core_clk
     - 187.2, 55.1
     - logic
     - ``clk_leaf_89``
   * - ``framer_south``
     - core_clk
     - 187.1, 23.7
     - logic
     - ``clk_leaf_88``
   * - ``framer_northeast``
     - core_clk
     - 230.4, 132.4
     - logic
     - ``clk_leaf_105``
   * - ``output_north``
     - core_clk
     - 246.4, 70.5
     - logic
     - ``clk_leaf_96``
   * - ``output_south``
     - core_clk
     - 246.0, 28.7
     - logic
     - ``clk_leaf_94``
   * - ``apb_west``
     - apb_clk
     - 8.2, 37.8
     - logic
     - ``clknet_3_0_0_apb_clk_regs``
   * - ``apb_east``
     - apb_clk
     - 62.5, 30.9
     - logic
     - ``clknet_3_2_0_apb_clk_regs``

A metal-only fix rewires spares and leaves every cell where it is. It may
change the metal and via masks, M1 to M7 and V1 to V6, and keeps the base
layers (wells, diffusion, implants, gate poly and the cells' own contacts),
fill included. A spare gate is used by taking its inputs off the tie nets and
wiring its output, and a spare flop by rewiring its data input and its output.
Its clock, scan input and scan enable are already wired and routed, and its
scan output feeds the next flop of its chain, so a fix that uses a spare flop's
output keeps that link. The fix is signed off as a level of its own whose
``[frozen]`` table starts from release 1.2's final database and keeps
``base_layers`` (the same cells in the same places, fill too), so the sign-off
fails any change below the metal. It must start from release 1.2's database
rebuilt by make at 8 threads with the tool versions of the release run, which
the sign-off's ``rebuilt`` check compares with the committed digest
``views/iseo_dss_eco2.digest``.

Release 1.3
~~~~~~~~~~~

Release 1.3 changes one register rule, in metal alone (plan, Release 1.3).
From release 1.3, ``STATUS.BUSY`` reads 1 after an APB reset until the
registers take their first status refresh that loads the status fields, and a
START written in that window is refused with ``apb_pslverr`` (interface
specification, Registers and Round start and configuration). A driver that
reloads and starts at once must therefore wait for BUSY = 0, as it does after
its own START. While the core is in reset no refresh loads the fields, so BUSY
stays 1 after an APB reset until the core reset has ended, with CLEARING set
meanwhile, and a core reset that the registers see before that first refresh
leaves ABORTED at 0.
Releases 1.0 to 1.2 read BUSY = 0 in that window and accept the START.

``make eco3-handoff`` (or ``make signoff``) writes its views into
``build/eco3/handoff/`` by the same rules and with the same names, and the spare
list ``iseo_dss_spares.txt`` marks the spares that release 1.3 uses in its
``used`` column. Against release 1.2, from the views of run R25 (the release
run, a clean ``make signoff`` of commit ``9c290d3``), which equal those of run
R24 but for the date lines of the SPEF files and the GDS header:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3 against release 1.2
   * - ``iseo_dss.lef``
     - identical
   * - ``lib/*.lib``
     - the same cell, pins and arcs. The scan ports of the APB chain move
       most, since their buffers stand beside the rewired spares:
       ``scan_apb_out`` 14.2 ps later at SS (6.9 ps at FF) and the setup of
       ``scan_apb_in`` 7.3 ps larger at SS. Every other arc moves by at most
       1.5 ps (setup of ``core_rst_n``)
   * - ``iseo_dss.v``, ``iseo_dss_pg.v``
     - the same cells, with 21 spare and start-gate pins on other nets and six
       new nets
   * - ``iseo_dss.gds``, ``spef/*.spef``
     - new wires of the fix's 14 nets on M1 to M4
   * - ``sdc/*.sdc``
     - the same constraints; the mean ``core_clk`` arrival at SS is 254.3 ps
       against 253.7 ps, and ``apb_clk`` did not move

Masks: the fix changes M1, V1, M2, V2, M3, V3 and M4, and keeps V4, M5, V5,
M6, V6 and M7 and every base layer (wells, diffusion, implants, gate poly,
the cells' contacts and fill). The per-layer lines of release 1.2's and release
1.3's layout digests (``views/iseo_dss_eco2.digest`` and
``views/iseo_dss_eco3.digest``) differ on exactly the seven changed layers,
and the sign-off's ``frozen`` check holds the other six unchanged. A top that
takes release 1.3 needs new masks for M1 to M4 and V1 to V3 only.

Release 1.3 uses seven of the 20 spares of ``apb_west``: one flop, one NAND2,
one AOI21, both NOR2 and two inverters. Left there are one flop, one NAND2,
one inverter, AOI22, OAI21, OAI22, XOR2, XNOR2, both buffers, the hold buffer
and the tie cells, and the other 26 islands are untouched (533 spares left in
all). The used spares stay fixed and dont-touch.

Release 1.3 is signed off by its release run R25 (SIGNOFF PASS, and SIGNOFF
PASS under the release bars), so a top can take these views for tape-out.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the 1.2 GHz grade of the block, level ``iseo_dss_g12`` (plan,
Release 2.0). It has release 1.3's function, ports, pins, pin order, outline
and port budgets, and runs its core clock at 833 ps. It is a new
implementation, so every cell and wire is laid anew and a top takes all of its
views and masks. ``make g12-handoff`` (or ``make signoff``) writes them into
``build/g12/handoff/`` by the same rules and with the same names as those of
the other releases.

Against release 1.3, from the views of release run R32, which equal those of
development run R30 but for the date lines of the SPEF files and the GDS
headers:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.0 against release 1.3
   * - ``iseo_dss.lef``
     - identical: outline, pins, supply pins and obstructions
   * - ``lib/*.lib``
     - the same cell, pins and arcs, with the figures of the new layout. At SS
       the setup arcs move by -88.5 to +111.2 ps, the hold arcs by -92.2 to
       +73.6 ps and the clock-to-output arcs by -115.1 to +50.3 ps, and the
       reset pins' setup arcs by at most 3 ps. A top must time every path to
       and from the block again at its own 833 ps.
   * - ``iseo_dss.v``, ``iseo_dss_pg.v``
     - a new netlist of the same ports (60,492 instances, 580 of them spares)
   * - ``iseo_dss.gds``, ``spef/*.spef``
     - new
   * - ``sdc/*.sdc``
     - ``core_clk`` at 833 ps and the crossing and reset bounds at 833 ps; every
       port budget stays in picoseconds, the scan ports' 363.6 ps included
   * - ``iseo_dss_spares.txt``
     - 29 islands, release 1.2's 27 and ``north_corner`` and ``staging_east``,
       580 spares, none used

The top's supply grid must carry the grade's power. The sign-off's workload
gives the block 140.5 mW at the typical corner, against 128.9 mW for release
1.3, 107.7 mW of it in the macros, whose figure the limits scale to 1.2 GHz.
The static drop from the feed points is 1.60% on VDD and 2.13% on VSS, so the
share of the chip's 3% left to the top is smaller than with release 1.3. The
feed points, straps and their places are unchanged.

The clock tree is the grade's own: the mean ``core_clk`` arrival at the port
registers is 251.5 ps at SS (254.3 ps in release 1.3), which the grade's SDC
files carry for the top's balancing, as for the other releases.

Abstract
~~~~~~~~

The abstract gives the outline (252.882 x 169.290 um, origin at the south-west
corner), the 1,010 signal pins as placed (see `Outline and pins`_), the supply
pins and the obstructions. Nothing lies on M8 or M9.

Each feed line is one port of its net, made of the three M7 straps that the
power grid centres on it. The straps are 0.544 um wide at a 0.704 um pitch and
run from y = 1.071 um to the core's north edge, so VDD has 9 ports and VSS 8
(see `Power`_). Every feed point of the sign-off configuration's
``power.sources`` lies on the middle strap of its line.

Obstructions cover M1 to M7 over the whole outline except an outer ring of
0.084 um, the depth of the signal pins, so that the top reaches a pin only from
outside the block. On M7 the straps themselves are left open.

Timing abstract
~~~~~~~~~~~~~~~

Each corner is written in an OpenROAD session of its own, from the final
database with its extracted parasitics and the functional mode's constraints.
With several corners loaded, the fast view would take the slow corner's clock to
output. Each corner has two libraries with the same cell and pins, a late one
(``iseo_dss_SS.lib``) and an early one (``iseo_dss_SS_min.lib``). Both carry the
same setup and hold arcs, setup from the latest data and hold from the
earliest. The clock-to-output arcs give the latest arrival in the late library
and the earliest in the early one, so the top's hold checks on the block's
outputs read the earliest arrival.

Every input has setup and hold arcs from the rising edge of ``core_clk`` or
``apb_clk`` (``core_rst_n`` from both, and ``scan_en`` none, since it is held at
0), every output a clock-to-output arc from its clock pin. The reset pins have
setup arcs only, without the clock latency, as the constraints bound them with
``set_max_delay -ignore_clock_latency``. The clock pins carry the tree's
shortest and longest insertion delay. VDD and VSS are power and ground pins at
the corner's voltage (0.63, 0.70 and 0.77 V).

The top reads the late library of each corner as its maximum view and the early
library as its minimum view. The arcs already hold the block's derates, so the
top sets a derate of 1.0 on the block's instance. For an instance ``u_dss``:

.. code-block:: tcl

   define_corners ss tt ff
   foreach {corner name} {ss SS tt TT ff FF} {
     read_liberty -corner $corner -max build/handoff/lib/iseo_dss_$name.lib
     read_liberty -corner $corner -min build/handoff/lib/iseo_dss_${name}_min.lib
   }
   foreach side {-early -late} {
     set_timing_derate $side -cell_delay 1.0 [get_cells u_dss]
     set_timing_derate $side -cell_check 1.0 [get_cells u_dss]
   }

``write_timing_model`` sets the constraints' derates aside, its clock-to-output
tables leave out the load of the port's own net, and it counts a clock port's
driving cell into every arc. The model is therefore written without the
drivers, and the session then times the block flat with the derates (5% on
cells and nets, 10% on the SRAMs) and with the constraints' BUFx4_ASAP7_75t_R on
every input and clock pin. Each setup, hold and clock-to-output figure is
replaced by the flat one, less the drive delay at the pins as a top computes it
with the port's net as one capacitance, the pin capacitance of the abstract.
The top adds its own drive delay there. A clock-to-output table is shifted as a
whole so that it gives the flat arrival at the 5 fF load of the constraints plus
the pin's own capacitance, which the top adds to the load. The figures moved as
follows in the views built from the final database of run R18 (a negative move
lowers the figure):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup arcs, other inputs
     - Setup arcs, reset pins
     - Hold arcs
     - Late clock-to-output arcs
     - Early clock-to-output arcs
   * - SS
     - 8.5 to 33.2 ps
     - 88.9 to 218.1 ps
     - 9.8 to 27.3 ps
     - 15.6 to 40.8 ps
     - -301.8 to -9.8 ps
   * - TT
     - 8.1 to 24.4 ps
     - 71.4 to 175.9 ps
     - 5.0 to 19.6 ps
     - 9.0 to 30.1 ps
     - -217.2 to -9.0 ps
   * - FF
     - 7.3 to 19.3 ps
     - 61.6 to 153.5 ps
     - 3.3 to 15.8 ps
     - 6.2 to 24.3 ps
     - -169.6 to -7.7 ps

The reset pins' setup arcs move furthest, since the written model counts the
clock latency into them. The early and late clock-to-output
arcs are furthest apart at ``rec_tvalid``, which is the stream's valid bit
ANDed with the synchronized core reset:

.. list-table::
   :header-rows: 1

   * - Corner
     - Late arc, rising
     - Early arc, rising
   * - SS
     - 733.6 ps
     - 391.0 ps
   * - TT
     - 548.3 ps
     - 301.0 ps
   * - FF
     - 445.0 ps
     - 251.1 ps

These are the arcs at the 5 fF load plus the pin's own capacitance, from the
clock pin. The arcs hold for the
constraints' driver at every input. A top whose drivers give another slew at
the pins moves the block's first cells in a way that the scalar arcs do not
follow. The insertion delays on the clock pins are as written, without derates
and without the drivers.

No port's worst path starts or ends at an SRAM, and the mean clock arrivals
below leave the SRAMs out. The SRAMs' clock pins still load the tree with the
capacitance of their typical-only view at every corner, so the insertion delays,
the arcs and the mean arrivals at SS and FF are estimates in that respect.

Constraints
~~~~~~~~~~~

Each SDC file is the committed constraint file of its mode with
``constraints/interfaces.tcl`` written in, the flow's switches resolved as they
stand after the tree, and no file to source. Sign-off's helper, which picks the
register nearest the mean clock arrival at the block's registers as the
reference of every port budget, is replaced by the register that it picks at
that corner. Every budget thus counts from the same clock edge as in sign-off,
and a comment gives the mean arrival. The figures come from the hand-off run's
own measurement on the extracted database (``build/handoff_work/arrival_*``),
in the way sign-off measures them. As in sign-off, the clock gates' Liberty arcs
are read without their ``when`` condition, since OpenSTA otherwise passes no
edge through a gate whose SE is held at 1 and loses the gated registers of the
shift mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - ``core_clk`` mean arrival
     - ``apb_clk`` mean arrival
   * - func
     - SS
     - 252.8 ps
     - 123.0 ps
   * - func
     - TT
     - 203.2 ps
     - 92.5 ps
   * - func
     - FF
     - 177.5 ps
     - 76.6 ps

These are the means of run R18, which its sign-off's port-skew check measured
in the same way. The shift mode has the same figures and reference registers at
every corner.

The functional file at SS and the shift file at FF were read in OpenROAD with
run R08's final database, and ``write_sdc`` gave the same constraints for each as
for the committed file read the way sign-off reads it. No check repeats this
comparison. The reference registers are inside the block, so the files apply to
timing of the block's netlist. A top that reads the Liberty abstract instead
counts each budget from the clock pin plus the mean arrival above.

Own checks on the views
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs three checks on the views, and ``make tests-bad`` shows
each of them failing on a damaged copy. On the views built from run R18's final
database ``check-feed`` and ``check-ports`` pass, with 54 VDD and 48 VSS feed
points on 9 and 8 lines and 31 ports of 1,010 bits. ``check-ports`` reads the
late and the early library of every corner, and passed on all six.

``check-abstract`` times the abstract as a top reads it. It writes a wrapper
top (``build/handoff_work/check_abstract_top.v``) that instantiates
``iseo_dss`` with every port brought out, and times it at each corner in two
``sta`` sessions, once with the late and early libraries and once with
``iseo_dss.v`` and its SPEF. Both read the functional constraints at the
wrapper's ports, with the clocks, the BUFx4_ASAP7_75t_R drivers, the 5 fF loads
and the budgets counted from each clock's mean arrival at the block's
registers. On run R18 it passed at every corner, in about 3 minutes a corner,
nearly all of it the netlist:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup difference
     - Worst hold difference
   * - SS
     - 1.16 ps (``rdret_data[162]``, rising)
     - 1.16 ps (``rec_tlast``, rising)
   * - TT
     - 0.71 ps (``rdret_data[110]``, rising)
     - 0.71 ps (``rec_tdata[158]``, rising)
   * - FF
     - 0.51 ps (``rdret_data[100]``, rising)
     - 0.51 ps (``rdreq_addr[8]``, falling)

A top that times the block's netlist inside its own reads its own SPEF first
and the block's after it with ``read_spef -path u_dss
-keep_capacitive_coupling``. OpenSTA joins a port net of the block to the top's
driver only when the top's net already has parasitics, and it drops the
coupling capacitance of the block's port nets without the option (1.1 fF at
``rec_tdata[42]``, 6.4 ps of clock to output at SS).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Passes when
   * - ``check-feed``
     - ``scripts/check_feed_points.py``
     - every supply port of the abstract lies on M7, centred on a feed line of
       its net, each of the configuration's 54 VDD and 48 VSS feed points meets
       a pin of its net, those feed points are the ones that
       ``scripts/feed_points.py`` gives for the abstract's outline, and every
       strap of the abstract lies on M7 in the GDS
   * - ``check-abstract``
     - ``scripts/check_abstract.tcl``, ``scripts/port_slack.tcl``
     - at each corner, the worst setup and hold slack of every input and
       output, rising and falling, is within 5 ps between the wrapper top timed
       with the two libraries and timed with the netlist and SPEF, and no port
       is timed in one and not the other
   * - ``check-ports``
     - ``scripts/check_ports.py``
     - the LEF, both Liberty views of each corner, both netlists and the RTL top
       as Yosys reads it (scan ports included) have the same ports with the
       same directions and widths, and the same supplies

Stack
-----

The block uses M1 to M7 and their vias, and no shape may lie on M8, M9, V7 or
V8. ``flow/stack.tcl`` derives the stack from the installed kit by removal only.
It drops the layers V7, M8, V8, M9, V9 and Pad with every via and via rule that
names them from the technology LEF, the KLayout layer map, connectivity and
layer properties, and the RC and track settings. It checks that every line it
keeps appears in the same order in the kit's file, and lists each removal in
``build/platform/stack.txt``. The top must use the same derived stack, so that
the kit's rule decks still apply.

Signals are routed on M2 to M7 and the clock on M4 to M7 over the whole block,
and the power grid holds M1, M2 and M5 to M7. The top should route nothing
across the block.

Outline and pins
----------------

The die is 252.882 x 169.290 um, wide side north, with the core inset by 1.08 um
on every side. Pins on the north and south edges are on M5, those on the east
and west edges on M4. The regions below are fixed by the floorplan, and the
positions within them are those of the abstract of release 1.0 (run R18).
Coordinates are in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - north
     - ``upd_valid[n]`` and ``upd_addr[14n+13:14n]`` of lane n
     - within lane column n, x 1.1 + 28.72n to 29.8 + 28.72n, at its east end
       in run R02
   * - north
     - ``rdreq_valid``, ``rdreq_ready``, ``rdreq_tag``, ``rdreq_addr``
     - x 121.1 to 123.0
   * - north
     - ``rdret_valid``, ``rdret_tag``, ``rdret_data``
     - x 137.6 to 187.2
   * - east
     - ``rec_tvalid``, ``rec_tready``, ``rec_tlast``, ``rec_tkeep``,
       ``rec_tdata``
     - y 34.0 to 61.8
   * - south
     - ``apb_p*``
     - x 1.2 to 61.1
   * - west
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``, ``scan_en``,
       ``scan_core_*``, ``scan_apb_*``
     - y 37.3 to 41.0

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift mode
     - Ports timed on it
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - every port except APB and the APB scan chain
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``core_clk``

Both clocks enter on the west edge near the south-west corner, where the
controller's clock spine ends. Inside the block the core clock must reach every
register and macro clock pin within 350 ps with at most 80 ps of skew at the
slow corner. The clock uncertainty is 27 ps for setup and 8 ps for hold on both
clocks. The tree of run R18 meets both caps, with 308.1 ps of insertion delay and
67.4 ps of skew for the core clock at SS on the extracted wires, and 45.0 ps of
clock-pin slew at the typical corner (60 ps allowed).

Port delays count from the mean clock arrival at the block's registers, with
propagated clocks, and not from the clock pins. The block clocks its port
registers at that arrival within the tolerance of the sign-off's skew check, so
the delays count from the clock at the port registers. The top must clock the
registers that face the block's ports at the same arrival, within the 80 ps skew
budget: the update sources, the state memory's request and return registers,
the DMA's stream registers and the APB master. The figure to balance to is the
block's mean clock arrival at its registers at each corner, which the hand-off
SDC files state (see `Constraints`_) and the Liberty abstract carries on its
clock pins.

With the registers on both sides clocked at the same arrival, the inputs need no
hold delay to make up for the block's insertion delay.

Port budgets
------------

The budgets below are the time taken outside the block, at the slow corner,
against the mean clock arrival at the block's registers (see `Clocks`_). Every
input has a minimum delay of 0. The block assumes a BUFx4_ASAP7_75t_R driving
each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``upd_*``
     - ``core_clk``
     - 410 ps
     -
   * - ``rdret_*``
     - ``core_clk``
     - 450 ps
     -
   * - ``rdreq_ready``, other ``rdreq_*``
     - ``core_clk``
     - 360 ps
     - 360 ps
   * - ``rec_tready``, other ``rec_*``
     - ``core_clk``
     - 320 ps
     - 320 ps
   * - ``apb_p*``
     - ``apb_clk``
     - 4 ns
     - 4 ns
   * - ``scan_en``, ``scan_core_*``, functional mode
     - ``core_clk``
     - 363.6 ps
     - 363.6 ps
   * - ``scan_*``, scan shift mode
     - own clock
     - 4 ns
     - 4 ns
   * - ``scan_apb_*``, functional mode
     - ``apb_clk``
     - 4 ns
     - 4 ns

In the scan shift mode the functional ports keep their budgets above. Every
input is captured in a port register behind at most a load enable or a clock
gate, except ``rdreq_ready`` and ``rec_tready``, which drive the load enables of
their port registers and so reach a few more gates. Every output comes from a
register, except ``rec_tvalid``, which is the stream port's valid bit ANDed with
the synchronized core reset so that the abort beat can be presented in the
first cycle after the reset.

Resets
------

Both resets are active low. Each may be asserted and released asynchronously, at
any time and in any order, and is synchronized inside the block in its own
domain. ``core_rst_n`` is also synchronized into the APB domain. Each clock must
run while its reset is low. Inside the block each reset pin is bounded to one
core period to its synchronizers, with no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 40 ns (4 ``apb_clk`` cycles, 44 ``core_clk`` cycles)
   * - ``apb_rst_n``
     - 40 ns (4 ``apb_clk`` cycles)

While a domain is in reset, none of its ports accepts a transfer. ``apb_pready``
stays low during an APB reset. During a core reset ``rdreq_valid`` and
``rec_tvalid`` are low and updates and returns are ignored. After a core reset
the block clears its tag store for 256 ``core_clk`` cycles, and updates in that
time are dropped. The block therefore sends every line of a function in the
function's first round after a core reset without help from software, as the
Iseo-DSS interface, Rounds, describes. A START in transfer at a core reset is
dropped and shows as ``STATUS.ABORTED``, and software writes START again.

Power
-----

The supply arrives at feed points that the top places on M7 at a 30 um pitch.
VDD feed lines lie at x = 7.5 + 30i and VSS feed lines at x = 22.5 + 30i, from
the die's west edge, with a feed point on each line every 30 um in y. The
block's supply pins are its M7 straps on these lines, running the core's full
height, so any feed point position along a line meets a pin.

.. list-table::
   :header-rows: 1

   * - Net
     - Feed lines (x in um from the die's west edge)
     - Lines
   * - VDD
     - 7.5, 37.5, 67.5, 97.5, 127.5, 157.5, 187.5, 217.5, 247.5
     - 9
   * - VSS
     - 22.5, 52.5, 82.5, 112.5, 142.5, 172.5, 202.5, 232.5
     - 8

Each line holds three 0.544 um M7 straps, VDD on 9 lines and VSS on 8, as the
floorplan check confirms. The abstract is accepted only with its power pins on
these lines. The sign-off feeds every line at y = 15 + 30j um from the die's
south edge, and the grid's M6 pairs are centred on these rows, so a feed point
on another row of the top meets the side straps only through the nearest pair
and gives a higher drop.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Share of tracks
   * - M7
     - three 0.544 um straps centred on each feed line
     - 14.4%
   * - M6
     - a VSS and VDD pair every 5 um, centred on the feed rows, 0.416 um wide
       and 0.544 um across the tag store (y 75.6 to 160.2 um)
     - 24.2%
   * - M5
     - a pair of 0.12 um straps every 5.4 um, and every 2.7 um across the
       macros
     - not limited

The sign-off's power check runs the bench's workload at the typical corner and
gives the block 128.7 mW in run R18, 98.7 mW of it in the 22 macros.
Each 256x32 tag bank draws 3.10 mW from its Liberty view alone, and each
64x256 macro 3.14 to 3.34 mW, to which the limits add 5.0 mW. The static drop
budget is 3% of the supply on VDD and 3% on VSS, measured from the feed points
held at the supply. The drop of the top's own grid up to the feed points adds
to it. The chip's static drop target is also 3%, so the share left to the top
has not been agreed.

.. list-table::
   :header-rows: 1

   * - Net
     - Static drop
     - Worst place
   * - VDD
     - 1.53% (10.7 mV)
     - ``clk_tap_2`` at (68.7, 126.6)
   * - VSS
     - 2.07% (14.5 mV)
     - ``clk_branch_2_0`` at (19.8, 117.2)

These figures come from the sign-off's drop check on the final database of run
R18, with sources only at the feed points (``scripts/power_figures.py`` reads
them from its results). The drop builds up on M7 between the feed point and the
nearest M6 row and on M6 between the feed line and the macros. The macros' M5
straps and cuts take 5 to 7% of it (run record R09).

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Chains
   * - ``scan_en``
     - 1
     - shift enable for every chain
   * - ``scan_core_in``, ``scan_core_out``
     - 16
     - chain i of the ``core_clk`` domain from ``scan_core_in[i]`` to
       ``scan_core_out[i]``
   * - ``scan_apb_in``, ``scan_apb_out``
     - 1
     - the one chain of the ``apb_clk`` domain

``scan_en`` must be held at 0 in the functional mode. At 1 it selects the scan
input of every flip-flop and opens every clock gate, and both clocks then run at
100 MHz. The 16 core chains are of nearly equal length, since a synchronizer's
two stages stay together. Every scan flop has an inverting output, so each chain
inverts at every stage, and the test patterns must account for it. The chains
are stitched after placement, leaf by leaf of the clock tree, so their order
comes with the routed netlist. In run R18 two core chains hold 636 flops, 14 core chains hold 635 flops, and the APB chain 393. In the shift mode both clocks run at
100 MHz, and a full load of the longest chain takes 636 cycles. In the RTL and the synthesized netlist the
chain outputs are tied low.

Record stream and the DMA
-------------------------

The DMA must accept a beat with ``rec_tlast`` high at any time, not only at the
end of a round. After every core reset, power-up included, the first beat is the
abort beat: ``rec_tlast`` high with ``rec_tkeep`` and ``rec_tdata`` all zero. An
end-of-round beat always has at least one valid byte, so the DMA can tell the
abort beat from it in any parser state. The DMA then discards the partial round
and takes the next beat as the start of a record. AXI4-Stream allows
interconnect to remove null bytes, so any register slice, width converter or
switch between the block and the DMA must be configured to pass a beat whose
bytes are all null. The record formats are given in the Iseo-DSS interface,
Record format.

Memory side
-----------

The memory side must return every read exactly once, at least 1 and at most 200
``core_clk`` cycles after its request transfer, in any order and at most one a
cycle. Returns have no backpressure. The bound is what makes a core reset safe.
The block ignores returns until its 256-cycle tag clear ends, so every return of
a read issued before the reset must arrive inside the clear. A later one is
counted in ``RET_ERRORS``, or is taken as the data of a new read that reuses its
tag. The memory side must not rely on the order of tags or requests. The block
keeps its line rate only at a shorter latency, given in the Iseo-DSS interface,
Read return.

The update lanes have no backpressure either. Lane n may carry only lines whose
address bits 3:2 equal n, and at most one update every two cycles. The block
does not check either rule, and a lane that breaks the second leaves undefined
stamps on its banks.
