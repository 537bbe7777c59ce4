R21 release 1.2 spare-cell plan
===============================

Release 1.2 adds spare-cell islands to release 1.1's final routed database as a
layout-only change, so that later fixes can be made in metal. This record gives
the spare set and its derivation, the islands with their places and free room,
the reach, the leaves and chains that the spare flops take, and the ceilings
that ``signoff/iseo_dss_eco2.toml`` holds as goals on the ``frozen`` figures.
The figures come from ``flow/eco2.tcl`` run with ``ECO2_PLAN_ONLY=1`` on R20's
``build/eco1/flow/6_final.odb`` (release 1.1 as make builds it), which places
and connects the spares and stops before repair and routing. The island table
is ``flow/spares.tcl``. The development trial that followed is listed at the
end against the ceilings.

Spare set
---------

Each function of the set takes the drive and threshold voltage that release
1.1's final netlist uses most. Counts are instances of release 1.1 (R20).

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances in release 1.1
     - Most used cell (its share of the kind)
     - Spare cell
     - In an island (staging)
   * - scan flop
     - 10,576
     - SDFHx1, LVT (100%)
     - ``SDFHx1_ASAP7_75t_L``
     - 2 (2)
   * - NAND2
     - 2,207
     - NAND2x1, LVT (98%)
     - ``NAND2x1_ASAP7_75t_L``
     - 2 (1)
   * - NOR2
     - 2,302
     - NOR2x1, LVT (99.6%)
     - ``NOR2x1_ASAP7_75t_L``
     - 2 (1)
   * - AOI21, OAI21
     - 960, 1,209
     - x1, LVT (99%)
     - ``AOI21x1``, ``OAI21x1``, LVT
     - 1 each
   * - AOI22, OAI22
     - 17, 378
     - x1, LVT (100%)
     - ``AOI22x1``, ``OAI22x1``, LVT
     - 1 each
   * - XOR2, XNOR2
     - 326, 622
     - x2, LVT (97%)
     - ``XOR2x2``, ``XNOR2x2``, LVT
     - 1 each
   * - inverter
     - 8,436
     - INVx1, LVT (96%)
     - ``INVx1_ASAP7_75t_L``
     - 3 (2)
   * - buffer
     - 4,220
     - BUFx2, LVT (45%), then BUFx4f, LVT (15%)
     - ``BUFx4f_ASAP7_75t_L``
     - 2 (3)
   * - hold buffer
     - 2,498
     - HB4xp67, RVT (100%)
     - ``HB4xp67_ASAP7_75t_R``
     - 1 (3)
   * - tie-high, tie-low
     - 24, 6
     - TIEHIx1, TIELOx1, LVT
     - ``TIEHIx1``, ``TIELOx1``, LVT
     - 1 each

The inverter, the most used gate by far, gets three places, and NAND2 and NOR2,
the most used two-input gates, get two. The buffer is the moderate drive that
the flow's own fanout trees use (BUFx4f), since a fix that needs a BUFx2 can
take an inverter pair. An island holds 20 cells (9.2 um of row, 2.5 um2; 9.6 um in the staging set), and 27 islands
hold 540 cells, 0.91% of release 1.1's 59,355 instances. The two staging islands
carry two more hold buffers and one more buffer in place of a NAND2, a NOR2 and
an inverter (design review SP-3). Inputs of NAND2, AOI21 and AOI22 spares are
held high, every other spare input, the flops' D among them, low.

Islands
-------

Each island aims at the mean place of the standard cells in its region and
takes the nearest free sites, widest cells first. Free sites are those under
fill. The lane columns' channels are cut at y = 125 um rather than at the
macro pairs' boundary, and the framer's regions at y = 45 um, so that the
upper islands reach the lane port registers in the north strip and the framer's
north island reaches the staging logic east of S3 (a first cut at the macro
boundaries left a reach of 43.8 um). Free room is the fill area within 10 um of
the aim in x and y.

.. list-table::
   :header-rows: 1

   * - Island
     - Clock
     - Region (um)
     - Aim (um)
     - Free room (um2)
     - Flops out (um)
   * - ``lane0_upper`` ... ``lane3_upper``
     - core_clk
     - channel of column n, y 125.0 to 168.2
     - (15.8, 130.6), (44.5, 131.0), (73.2, 132.0), (101.7, 147.5)
     - 121, 111, 104, 88
     - 0
   * - ``lane0_lower`` ... ``lane3_lower``
     - core_clk
     - channel of column n, y 75.6 to 125.0
     - (15.4, 101.4), (44.1, 101.1), (73.0, 100.9), (101.8, 102.1)
     - 90, 84, 87, 81
     - 0, 0, 0, 8.8 (one flop)
   * - ``north_lanes``, ``north_request``, ``north_return``
     - core_clk
     - y 160.2 to 168.2, x 1.1 to 95.6; x 116.0 to 123.1 (y from 150); x 123.1 to 201.6
     - (91.2, 164.4), (119.6, 160.1), (156.7, 165.0)
     - 113, 66, 51
     - 0
   * - ``staging_upper``, ``staging_lower``
     - core_clk
     - channel x 156.3 to 168.3, split at y 113.4
     - (162.2, 133.9), (162.7, 88.7)
     - 109, 76
     - 0; 8.3
   * - ``picker_west``, ``picker_middle``, ``picker_east``
     - core_clk
     - y 41.1 to 75.6, x 1.1 to 45, 45 to 80, 80 to 123.1
     - (40.1, 60.9), (62.9, 58.6), (105.0, 54.3)
     - 342, 199, 259
     - 0
   * - ``compressor_northwest`` ... ``southeast``
     - core_clk
     - x 112 to 168, y 1.1 to 66, in quarters
     - NW (126.0, 49.0), NE (154.2, 48.7), SW (129.4, 20.9), SE (154.1, 18.0)
     - 158, 143, 200, 186
     - 0, 0, 0, 13.9
   * - ``framer_north``, ``framer_south``, ``framer_northeast``
     - core_clk
     - x 168 to 206.5, y 45 to 95.3 and 1.1 to 45; x 201.6 to 251.8, y 66 to 168.2
     - (187.3, 55.2), (187.0, 23.5), (230.2, 132.5)
     - 182, 179, 224
     - 0
   * - ``output_north``, ``output_south``
     - core_clk
     - strip x 239.8 to 251.8, split at y 48.5
     - (246.3, 70.3), (246.1, 28.5)
     - 83, 85
     - 0
   * - ``apb_west``, ``apb_east``
     - apb_clk
     - y 1.1 to 41.1, x 1.1 to 40 and 40 to 80
     - (6.0, 37.9), (62.6, 30.8)
     - 291, 168
     - 22.9; 0

Reach
-----

The reach is the largest distance from the centre of a standard cell of
release 1.1 to the centre of the nearest spare. It is 38.3 um, from the lane 0
valid port's buffer at (28.6, 168.1) to ``lane0_upper``, within the plan's
40 um. The staging islands stand in the channel (SP-3): the channel gives the
fill under 40 spare cells (5.2 um2) to them, and that room holds six hold
buffers and six buffers ready for a later hold fix there.

Leaves and chains
-----------------

A flop takes an ungated leaf of its island's clock with fewer than 20 sinks
whose sink span with the flop stays within 45 um, the flow's own leaf bounds
(SP-4). Where no leaf takes a flop at the island's aim, the flop stands out
toward the leaf that it reaches with the least move, by at most 25 um. Of the
119 ungated leaves, 32 take the 54 spare flops, and seven flops stand out: one
of ``lane3_lower`` (8.8 um), both of ``staging_lower`` (8.3 um, toward
``clk_leaf_102`` beside the upper staging pair), both of
``compressor_southeast`` (13.9 um, toward ``clk_leaf_78`` at the compressor's
west edge) and both of ``apb_west`` (22.9 um, toward the APB register leaves).
The widest spans after insertion are 44.0 um (``clknet_3_0_0_apb_clk_regs``,
apb_west), 43.7 um (``clk_leaf_49``) and 41.4 um (``clk_leaf_102``).

Each flop joins the chain of the nearest flop of its clock, ahead of it, with
its scan enable (SP-1). The chains grow as follows.

.. list-table::
   :header-rows: 1

   * - Chain
     - Spare flops
     - Length after
   * - ``scan_core_in[9]``
     - 10 (lower lane islands, ``staging_lower``)
     - 645
   * - ``scan_core_in[11]``
     - 8
     - 643
   * - ``scan_core_in[5]``, ``[1]``
     - 6 each
     - 662 (release 1.1's 656), 641
   * - ``scan_core_in[6]``, ``[14]``, ``scan_apb_in``
     - 4 each
     - 639, 639, 397
   * - ``scan_core_in[2]``, ``[3]``, ``[7]``, ``[12]``, ``[13]``, ``[15]``
     - 2 each
     - 637

Ceilings
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 540 to 648
     - 540 spares and ties, and at most one delay cell on each of the 108 scan
       inputs that a spare flop's insertion changes (its own and the one of the
       flop behind it)
   * - ``nets_rerouted``
     - 512
     - 217 nets that the insertion makes or changes (54 tie nets, 32 clock
       leaves, 54 scan outputs, the scan links and scan-enable nets that gain a
       pin), plus one net for each allowed delay cell (108), times 466 / 296,
       release 1.1's ratio of rerouted nets to the nets that its stage routed
   * - ``cells_moved``, ``cells_removed``, ``cells_resized``
     - 0
     - no start cell is touched; fill is not counted

Trial on R20's database
-----------------------

Trial 1 ran the whole stage, ``flow/eco2.tcl`` at 8 threads and then
``flow/finish.tcl``, on R20's release 1.1 database, outside make. The stage took
15 minutes and finish one. The first attempt stopped before routing with
ODB-0360, because the delay cells were legalized while the instance list was
being walked; they are now collected first.

.. code-block:: text

   [INFO FLW-1209] eco2: 540 spares in 27 islands, 2454 fill cells removed under them
   [INFO FLW-1211] eco2: reach 38.3 um, from the cell at 28.6 168.1 um (at most 40 um)
   [INFO FLW-1221] eco2: 217 nets new or with changed pins before repair (32 clock leaves)
   [INFO RSZ-0046] Found 56 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 54 hold buffers.
   [INFO FLW-1213] eco2, repaired, placement estimate: setup wns 15.0 ps, tns 0.0 ps at ss, hold wns 11.5 ps at ff, 31.6 ps at ss
   [INFO FLW-1215] eco2: 271 nets to route, 0 untouched nets meet a pin away from its access points and are routed again too
   [INFO FLW-1218] eco2: 271 nets routed, 0 drc markers
   [INFO FLW-1219] eco2, routed: setup wns 14.7 ps, tns 0.0 ps at ss, hold wns 7.9 ps at ff, 26.2 ps at ss
   [INFO FLW-1220] eco2: cells added 594 (540 spares, 54 delay cells), removed 0, resized 0, moved 0; 2663 fill cells removed; nets routed again 271

Every spare flop's insertion left a hold miss on its own scan input or on the
one behind it at the placement estimate, and repair put one delay cell on 54 of
the 108 links. The worst scan link after routing is +10.9 ps at FF
(``spare_framer_south_flop_0/SI``). Release 1.1's own worst hold (+7.8 ps at
FF, at an SRAM input) and worst setup stand as they were. On the trial's
database the own checks gave: 17 chains, 10,630 flops, all shifting; core_clk
insertion 308.6 ps and skew 67.1 ps at SS (release 1.1: 308.1 and 67.4);
apb_clk unchanged; SLVT 2.38%; 59,949 instances against 58,000 planned; the
floorplan check's existing rules pass.

The sign-off ran on the trial's database with a scratch configuration of level
``iseo_dss_eco2`` (37 minutes at 6 jobs). Every check that judges the layout,
timing and function passed: slack (setup +14.7 ps at SS, hold +7.9 ps at FF),
clocks (clock-pin slew 45.0 ps), drop (1.54% VDD, 2.07% VSS at 128.9 mW), DRC,
LVS, equivalence with release 1.1's synthesized netlist, the bench on both
gate-level netlists and crossings. ``frozen`` first stopped on a reason shorter
than three words, and then failed ``logic`` with 41 changes: the start flops
whose scan input now comes from a spare flop ahead of them. They are named in
the configuration's ``except`` list with the 54 spare flops, after which
``frozen`` passed all seven items with ``nets_rerouted`` at 485 against the
ceiling of 512. ``record`` needs a recording run. The abstract check on the
trial's views gave worst differences of 1.16, 0.71 and 0.51 ps at SS, TT and
FF, as release 1.1's did.

Make-driven trial
-----------------

``make eco2-finish eco2-digest THREADS=8`` then ran on a clean clone of commit
``87d605e`` with a copy of R20's build folder. Make redid nothing of releases
1.0 and 1.1, ran the ECO stage (21 minutes, beside a CI run) and finish, and
wrote the layout digest. The stage printed the same lines as trial 1, both its
``5_4_eco.odb`` and ``6_final.odb`` are byte-identical to trial 1's, and the
digest equals the committed ``views/iseo_dss_eco2.digest`` (625,173 placed
cells with fill, 38 GDS layers), which was written from trial 1's database.
