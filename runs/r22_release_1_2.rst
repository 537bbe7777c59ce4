R22 release 1.2
===============

``make signoff THREADS=8 RECORD=--record RELEASE=--release`` ran on a clean
clone of commit ``6826806`` with an empty build folder and an empty home
folder, from 16:04 to 19:02 UTC (178 minutes). It is the release run of
release 1.2, and its verdict is the release's verdict. It rebuilt and signed off
release 1.0, then release 1.1 beside release 1.0's checks and sign-off, then
release 1.2 beside release 1.1's. Each release-bar sign-off compared its
figures with the rows that the recording sign-off of its level had just
written.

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
     - all pass, and the bad-input tests of the spare rules and netlist runs

The tools, as ``make signoff`` recorded them in ``build/tool_versions.txt``:

.. code-block:: text

   yosys            Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   openroad         26Q2
   klayout          KLayout 0.30.8
   signoff          signoff 1.6d
   verilator        Verilator 5.046 2026-02-28 rev conda-forge build 0
   iverilog         Icarus Verilog version 13.0 (stable) (v13_0)
   python           Python 3.11.7
   klayout-python   0.30.12
   make             GNU Make 4.4.1

Rebuilds
--------

Release 1.0's synthesis and every database from the floorplan to
``6_final.odb``, with the final netlist, came out byte-identical to R20's, and
so did release 1.1's synthesis, ECO database, ``6_final.odb`` and netlist.
Release 1.1's GDS was written 72 minutes into the run. Release 1.2's ECO
database, ``6_final.odb``, DEF and netlist are byte-identical to those of the
plan's trial and of its make-driven trial (run record R21), and the sign-off's
``rebuilt`` check found the layout digest equal to the committed
``views/iseo_dss_eco2.digest``.

ECO stage
---------

The stage started from release 1.1's final database at 17:16 and wrote its
routed database at 17:30 (14 minutes at 8 threads); fill, DEF, netlist and GDS
took two more.

.. code-block:: text

   [INFO FLW-1201] eco2: 59325 standard cells, 40686 free runs of 16036 um2
   [INFO FLW-1203] eco2: 119 ungated leaves, at most 20 sinks and 45 um of span each
   [INFO FLW-1209] eco2: 540 spares in 27 islands, 2454 fill cells removed under them
   [INFO FLW-1211] eco2: reach 38.3 um, from the cell at 28.6 168.1 um (at most 40 um)
   [INFO FLW-1221] eco2: 217 nets new or with changed pins before repair (32 clock leaves)
   [INFO FLW-1213] eco2, repaired, placement estimate: setup wns 15.0 ps, tns 0.0 ps at ss, hold wns 11.5 ps at ff, 31.6 ps at ss
   [INFO FLW-1214] eco2: 54 delay cells on scan links; spares fixed and dont-touch
   [INFO FLW-1215] eco2: 271 nets to route, 0 untouched nets meet a pin away from its access points and are routed again too
   [INFO FLW-1218] eco2: 271 nets routed, 0 drc markers
   [INFO FLW-1219] eco2, routed: setup wns 14.7 ps, tns 0.0 ps at ss, hold wns 7.9 ps at ff, 26.2 ps at ss
   [INFO FLW-1220] eco2: cells added 594 (540 spares, 54 delay cells), removed 0, resized 0, moved 0; 2663 fill cells removed; nets routed again 271

Where the islands sit
~~~~~~~~~~~~~~~~~~~~~

The islands stand at the places of run record R21. Each island's centre lies
within 0.5 um of its aim, apart from ``north_return`` (3.2 um east, where the
north strip has free sites) and the four islands whose flops stand out toward
their leaves. The spare
list ``build/eco2/handoff/iseo_dss_spares.txt`` gives every spare's place, and
the integration notes give the inventory by island.

.. image:: ../doc/figures/routed_eco2.png
   :alt: release 1.2's routed database, spares and their delay cells in orange

Leaves and chains
~~~~~~~~~~~~~~~~~

The 54 spare flops took 32 ungated leaves, at most 20 sinks each and a widest
sink span of 44.1 um (``clknet_3_0_0_apb_clk_regs``, the two flops of
``apb_west``), and joined 13 chains: ``scan_core_in[9]`` took 10,
``scan_core_in[11]`` 8, ``scan_core_in[1]`` and ``[5]`` 6 each,
``scan_core_in[6]``, ``[14]`` and ``scan_apb_in`` 4 each, and ``[2]``,
``[3]``, ``[7]``, ``[12]``, ``[13]`` and ``[15]`` 2 each. The longest chain is
``scan_core_in[5]`` with 662 flops, and the scan shift check shifted 10,630
flops through the 17 chains in 1,388 cycles with no failure.

Worst paths
~~~~~~~~~~~

From the sign-off's functional mode, ``core_clk`` group:

.. code-block:: text

   setup at SS
     14.7 ps  u_data.u_compressor.gen_join_halves.first_length[1] -> u_data.u_compressor.round_bytes[20]
     16.3 ps  u_harvest.bank[1].u_bank.scan_pointer[3] -> u_harvest.u_scan_lookup.select_function[1]
     17.5 ps  u_harvest.bank[14].u_bank.info_valid[1] -> u_harvest.u_scan_lookup.select_function[0]
     17.9 ps  u_harvest.bank[3].u_bank.head_valid -> u_harvest.bank[15].u_bank.head_mask[2]
     19.3 ps  u_harvest.bank[3].u_bank.head_valid -> u_harvest.bank[15].u_bank.head_mask[3]
   hold at FF
      7.9 ps  u_data.u_framer.stock[36] -> u_data.u_output.u_o1.u_ram
      8.0 ps  u_data.u_framer.stock[255] -> u_data.u_output.u_o1.u_ram
      8.3 ps  u_harvest.lane[0].u_lane.merge_stamp[6] -> u_harvest.bank[2].u_bank.u_ram.u_ram
      8.8 ps  u_harvest.lane[0].u_lane.merge_stamp[4] -> u_harvest.bank[2].u_bank.u_ram.u_ram
      8.9 ps  u_harvest.lane[0].u_lane.merge_stamp[7] -> u_harvest.bank[2].u_bank.u_ram.u_ram

The worst paths are release 1.1's own, and no spare lies on any of them. The
worst setup path has 2.0 ps more slack than in R20 and the worst hold path
0.1 ps more. The cause of the setup change was not traced.

Sign-off of release 1.2
-----------------------

The recording sign-off's checks, from its ``report.json`` in the order of their
times:

.. code-block:: text

   PASS  goals        11 of 11 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  crossings    6 of 6 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  design       14 of 14 items passed, 160 s
   PASS  placement    4 of 4 items passed, 200 s
   PASS  frozen       7 of 7 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 290 s
   PASS  electrical   13 of 13 items passed, 319 s
   PASS  parasitics   3 of 3 items passed, 321 s
   PASS  corners      11 of 11 items passed, 321 s
   PASS  slack        36 of 36 items passed, 322 s
   PASS  grid         7 of 7 items passed, 368 s
   PASS  coverage     3 of 3 items passed, 421 s
   PASS  bench        16 of 16 items passed, 831 s
   PASS  rtl          6 of 6 items passed, 909 s
   PASS  exceptions   3 of 3 items passed, 958 s
   PASS  clocks       16 of 16 items passed, 958 s
   PASS  constrained  19 of 19 items passed, 958 s
   PASS  sdc          21 of 21 items passed, 960 s
   PASS  macros       11 of 11 items passed, 969 s
   PASS  power        4 of 4 items passed, 1103 s
   PASS  routing      7 of 7 items passed, 1240 s
   PASS  ir           2 of 2 items passed, 1312 s
   PASS  gatesim      24 of 24 items passed, 1333 s
   PASS  drc          3 of 3 items passed, 1396 s
   PASS  mutants      2 of 2 items passed, 1467 s
   SIGNOFF PASS iseo_dss_eco2: 30 passed; not applicable: antenna, levels, faults, record

The recording sign-off wrote the level's rows of ``runs/signoff.csv``, and the
release-bar sign-off passed 31 checks, ``record`` (18 of 18 items) among them.
The ``frozen`` figures against the goals of run record R21:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound (R21)
     - R22
   * - ``cells_added``
     - 540 to 648
     - 594
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 512
     - 485

Own checks on release 1.2: clock insertion 308.6 ps and skew 67.1 ps for
``core_clk`` (10,255 sinks), 142.0 and 30.6 ps for ``apb_clk`` (397 sinks) at
SS; SLVT share 2.38%; no shape on M8, M9, V7 or V8; 59,949 instances as placed
against 58,000 planned; the floorplan check with the spare rules (540 of 540
spares in 27 islands, all fixed, reach 38.3 um, 914 inputs tied, 54 flops on
32 leaves of at most 20 sinks and 44.1 um, on 13 chains); the four-state run on
the final netlist (844 requests, 269 beats, 3 ends of round, 0 unknown values,
705 cycles with an unknown chain output not judged) and the 60 random start
states on the final netlist, judged by the bench alone; feed points and port
lists pass; the abstract check's worst differences are 1.16, 0.71 and 0.51 ps
at SS, TT and FF. The bad-input tests failed the spare rules on a copy without
``lane0_upper`` (``spare_set``, and with it ``spare_reach`` at 42.9 um and
``spare_scan``) and on a copy with ``spare_compressor_northeast_oai21_0/A1``
floating (``spare_tie``), and failed both netlist runs on their damaged
netlists. The spare list holds 540 spares in 27 islands, all 54 flops on a
chain.

Not checked
-----------

Two builds of release 1.2's views from the same database (the trial's and
R22's) gave Liberty files that list one arc's related pin in another order;
their values agree. Only the layout digest is compared across builds.
The netlist runs have none of the RTL's assertions, and the four-state run on
the netlist does not judge the chain outputs. No metal-only fix was made on the
release database, so the rule that such a fix keeps the base layers was not
tried with the sign-off.
