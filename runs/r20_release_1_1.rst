R20 release 1.1
===============

``make signoff THREADS=8 RECORD=--record RELEASE=--release`` ran on a clean
clone of commit ``a5f8731`` with an empty build folder and an empty home
folder, from 09:57 to 12:52 UTC (176 minutes). It is the release run of
release 1.1, and its verdict is the release's verdict. It rebuilt and signed off
release 1.0, then ran the ECO level beside release 1.0's own checks and
sign-off. The release sign-off of ``iseo_dss_eco1`` compared its figures with
the rows that the recording sign-off had just written (``record``, 18 of 18
items), which is its thirtieth check.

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

Release 1.0 rebuilt
-------------------

Synthesis, every database from placement to ``6_final.odb``, the final netlist
and DEF came out byte-identical to R18's (the DEF apart from its date). The
release's own ECO stage again routed 16 nets in one round:

.. code-block:: text

   [INFO FLW-1001] routed: setup wns 16.3 ps, tns 0.0 ps at ss, hold wns -4.0 ps at ff, 6.6 ps at ss
   [INFO FLW-1009] eco: 6 untouched nets meet a pin away from its access points and are routed again too
   [INFO FLW-1004] eco: 16 nets routed, 0 drc markers
   [INFO FLW-1001] after the eco: setup wns 16.3 ps, tns 0.0 ps at ss, hold wns 7.8 ps at ff, 34.7 ps at ss

Its GDS was written 58 minutes into the run.

ECO stage
---------

The patched copy synthesized to 56,379 standard cells. The ECO stage started
from release 1.0's final database at 10:56 and wrote its routed database at
11:14 (18 minutes at 8 threads); fill, DEF, netlist and GDS took 3 more.

.. code-block:: text

   patch: 21 registers, 177 combinational cells, 21 inputs rewired
   [INFO FLW-1106] eco1: 243 cells added (21 registers), 21 inputs rewired, 21 cells without loads removed
   [INFO FLW-1109] eco1: 21 registers stitched into their nearest chains
   [INFO FLW-1110] eco1: clk_leaf_80_net takes 19 new registers, 20 sinks in all (at most 20)
   [INFO FLW-1110] eco1: clk_leaf_87_net takes 2 new registers, 7 sinks in all (at most 20)
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-1111] eco1, repaired, placement estimate: setup wns 20.1 ps, tns 0.0 ps at ss, hold wns 12.9 ps at ff, 32.0 ps at ss
   [INFO FLW-1108] eco1: new cells legalized; 1091 fill cells removed under them
   [INFO FLW-1113] eco1: 296 nets to route, 0 untouched nets meet a pin away from its access points and are routed again too
   [INFO FLW-1116] eco1: 296 nets routed, 0 drc markers
   [INFO FLW-1117] eco1, routed: setup wns 12.7 ps, tns 0.0 ps at ss, hold wns 7.8 ps at ff, 34.0 ps at ss
   [INFO FLW-1120] eco1: new cells lie within x 58.0 to 246.9 um, y 26.7 to 89.6 um
   [INFO FLW-1118] eco1: cells added 245, removed 1112, resized 0, moved 0; nets routed again 296

The stage's own count of removed cells takes in the 1,091 fill cells under new
cells; the sign-off's ``frozen`` figures leave fill out. The setup repair
before routing stopped short of its 25 ps margin (RSZ-0062), which the route
left at +12.7 ps. The ECO's databases are byte-identical to those of the
plan's trial 4 on R18's database and of the make-driven trial at six threads
(run record R19).

Where the new cells sit
~~~~~~~~~~~~~~~~~~~~~~~

The 21 registers lie at x 145.8 to 157.7 um and y 40.5 to 50.8 um, beside the
compressor's record register, and the 177 gates and 2 hold buffers at x 145.4
to 204.3 um and y 38.1 to 67.2 um. Of the 45 tap buffers, 42 lie in the same
area and three at their drivers elsewhere: ``core_reset`` at (58.1, 37.0),
``line_codes[41]`` at (167.2, 26.7) and the framer's ``beat_ready`` at
(246.6, 89.4). The README's layout picture draws them in orange.

Chain change
~~~~~~~~~~~~

Every new register went ahead of its nearest chain flop, which was
``u_data.u_compressor.u_octet.out_data[31]`` for the first and another new
register for the rest, so all 21 joined chain 5 (``scan_core_in[5]``), which
grew from 635 to 656 flops. The scan shift check passed every chain:

.. code-block:: text

   chain scan_core_in[5] scan_core_out[5] core_clk length 656 true measured 656 true pass
   17 chains, 10576 flops, 1376 shift cycles, 0 failed

Worst paths after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off's functional mode, ``core_clk`` group:

.. code-block:: text

   setup at SS
     12.7 ps  u_data.u_compressor.gen_join_halves.first_length[1] -> u_data.u_compressor.round_bytes[20]
     16.3 ps  u_harvest.bank[1].u_bank.scan_pointer[3] -> u_harvest.u_scan_lookup.select_function[1]
     17.2 ps  u_harvest.bank[14].u_bank.info_valid[1] -> u_harvest.u_scan_lookup.select_function[0]
     17.6 ps  u_harvest.bank[3].u_bank.head_valid -> u_harvest.bank[15].u_bank.head_mask[2]
     17.8 ps  u_data.u_compressor.gen_join_halves.first_length[1] -> u_data.u_compressor.round_bytes[15]
   hold at FF
      7.8 ps  u_harvest.lane[0].u_lane.merge_stamp[6] -> u_harvest.bank[2].u_bank.u_ram.u_ram
      7.9 ps  u_data.u_framer.stock[36] -> u_data.u_output.u_o1.u_ram
      8.0 ps  u_data.u_framer.stock[255] -> u_data.u_output.u_o1.u_ram
      8.3 ps  u_harvest.lane[0].u_lane.merge_stamp[4] -> u_harvest.bank[2].u_bank.u_ram.u_ram
      8.4 ps  u_harvest.lane[0].u_lane.merge_stamp[7] -> u_harvest.bank[2].u_bank.u_ram.u_ram

The worst setup path is the new accumulator's, from the halves' length
registers through release 1.0's length adder. The worst hold paths are release
1.0's, at SRAM inputs; the new registers' scan and data inputs hold at least
+29.4 ps in the stage's extraction.

Sign-off
--------

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  placement    4 of 4 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  frozen       6 of 6 items passed, 238 s
   PASS  crossings    6 of 6 items passed, 256 s
   PASS  parasitics   3 of 3 items passed, 322 s
   PASS  electrical   13 of 13 items passed, 323 s
   PASS  slack        36 of 36 items passed, 327 s
   PASS  corners      11 of 11 items passed, 329 s
   PASS  grid         7 of 7 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 378 s
   PASS  macros       11 of 11 items passed, 884 s
   PASS  exceptions   3 of 3 items passed, 1075 s
   PASS  clocks       16 of 16 items passed, 1075 s
   PASS  constrained  19 of 19 items passed, 1075 s
   PASS  sdc          21 of 21 items passed, 1077 s
   PASS  power        4 of 4 items passed, 1099 s
   PASS  bench        16 of 16 items passed, 1136 s
   PASS  ir           2 of 2 items passed, 1407 s
   PASS  routing      7 of 7 items passed, 1413 s
   PASS  rtl          6 of 6 items passed, 1461 s
   PASS  gatesim      24 of 24 items passed, 1746 s
   PASS  drc          3 of 3 items passed, 1867 s
   PASS  mutants      2 of 2 items passed, 1940 s
   SIGNOFF PASS iseo_dss_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The recording sign-off of ``iseo_dss_eco1`` wrote the level's rows of
``runs/signoff.csv``. The ``frozen`` figures against the ECO's own goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Ceiling (R19)
     - R20
   * - ``cells_added``
     - 327
     - 245
   * - ``cells_removed``
     - 23
     - 21
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 934
     - 466

Own checks on release 1.1: clock insertion 308.1 ps and skew 67.4 ps for
``core_clk``, 142.0 and 30.6 ps for ``apb_clk`` at SS; SLVT share 2.40%; no
shape on M8, M9, V7 or V8; 59,355 instances as placed; the four-state run and
the 60 random start states pass on the patched copy; feed points and port lists
pass; the abstract check's worst differences are 1.16, 0.71 and 0.51 ps at SS,
TT and FF. The floorplan check ran on the final database against release 1.0's
floorplan without its rule on channel room for hold buffers, which a routed
database has used.

Not checked
-----------

The mutant draw of the patched copy put no mutant into the new logic, and the
wrong versions of the RTL patch that the bench was seen to fail are not part of
the run. The comparison's 4,096 random evaluations are not a proof of which
register inputs changed; ``equiv`` proves the result.
