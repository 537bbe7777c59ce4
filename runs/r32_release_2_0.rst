R32 release 2.0
===============

``make signoff THREADS=8 RECORD=--record RELEASE=--release`` ran on a clean
clone of commit ``b6f3cb7`` with an empty build folder and an empty home
folder, from 19:37 UTC on 26 December 2026 to 00:25 UTC on 27 December
(287 minutes), at the start of a session and with nothing else heavy on the
machine. It is the release run of release 2.0. It rebuilt and signed off
releases 1.0 to 1.3 again and built and signed off release 2.0, the 1.2 GHz
grade, and make ended with status 0, so every own check passed on all five
levels. Release 2.0 is **signed off** by this run, with the design, flow and
sign-off files of commit ``b057cab``; the later commits up to ``b6f3cb7`` change
where make's bad-input tests work (``a8009a6``), how many sign-offs it runs at
once (``084c201``) and documents.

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
   * - ``iseo_dss_g12`` (release 2.0)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - all pass, and the bad-input tests

.. code-block:: text

   SIGNOFF PASS iseo_dss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iseo_dss_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iseo_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iseo_dss_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iseo_dss_eco2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS iseo_dss_g12: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS iseo_dss_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS iseo_dss_g12: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS iseo_dss_eco3: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS iseo_dss_eco3: 31 passed; not applicable: antenna, levels, faults

The tools, as ``make signoff`` recorded them in ``build/tool_versions.txt``,
were those of R25 and R31 (Yosys 0.69, OpenROAD 26Q2, KLayout 0.30.8, the
sign-off command 1.6d, Verilator 5.046, Icarus Verilog 13.0).

Build
-----

Times of the final GDS files, at eight threads, the two routing stages taking
one lock:

.. list-table::
   :header-rows: 1

   * - Level
     - Final GDS written
     - Minutes into the run
   * - ``iseo_dss`` (release 1.0)
     - 20:48
     - 71
   * - ``iseo_dss_g12`` (release 2.0)
     - 21:00
     - 83
   * - ``iseo_dss_eco1`` (release 1.1)
     - 21:19
     - 102
   * - ``iseo_dss_eco2`` (release 1.2)
     - 21:36
     - 119
   * - ``iseo_dss_eco3`` (release 1.3)
     - 21:46
     - 129

The grade's stages, from the ends of their logs: synthesis and floorplan under
1 minute, placement 4, spares and chains 1, tree 4, global route 7; its
detailed route waited for release 1.0's (to 20:12) and took 23 minutes, and its
ECO stage 25 beside release 1.0's. The grade's stage lines equal R31's:

.. code-block:: text

   [INFO FLW-0701] global route: setup wns -31.8 ps, tns -3410.3 ps at ss, hold wns 1.4 ps at ff, 30.2 ps at ss
   [INFO FLW-0701] after repair: setup wns 11.1 ps, tns 0.0 ps at ss, hold wns 12.5 ps at ff, 30.8 ps at ss
   [INFO FLW-0704] global route: no overflow, no antenna violations, nothing above M7
   [INFO FLW-0802] detailed route: 0 drc markers
   [INFO FLW-1004] eco: 17 nets routed, 0 drc markers
   [INFO FLW-1001] after the eco: setup wns 7.9 ps, tns 0.0 ps at ss, hold wns 8.1 ps at ff, 16.7 ps at ss

The ten sign-offs ran two at a time from 21:16 (``scripts/signoff_slot.sh``);
each took 28 to 35 minutes, and the last ended at 00:24. The machine's memory
in use stayed at or below 27 of 47 GB at the checks made every 20 minutes.

Rebuilds
--------

The final databases (``6_final.odb``), DEFs and netlists of releases 1.0 to 1.3
are byte-identical to R25's, and their GDS files differ from R25's only in the
header dates. The grade's final database, DEF and netlist are byte-identical to
R31's, and its GDS differs from R31's only in the header dates. Against the
development build of R30 its DEF and netlist are equal and its final database
differs as R31's did; so two clean runs agree, and the difference lies with the
development build, whose stages were run in steps. The ``rebuilt`` checks found
the layout digests of releases 1.2, 1.3 and 2.0 equal to the committed
``views/iseo_dss_eco2.digest``, ``views/iseo_dss_eco3.digest`` and
``views/iseo_dss_g12.digest`` under both sign-offs.

The recording sign-offs wrote every level's rows of ``runs/signoff.csv`` equal
to the committed ones (the clone had no change after the run), and each
release-bar sign-off's ``record`` check compared 18 of 18 figures.

Release 2.0
-----------

The grade's recording sign-off, each check with its items passed (the one under
the release bars gave the same, and ``record`` 18 of 18):

.. code-block:: text

   PASS  lock 3/3, design 14/14, bench 16/16, coverage 3/3, mutants 2/2,
         gatesim 24/24, size 2/2, equiv 6/6, rtl 6/6, structure 7/7,
         crossings 6/6, frozen 4/4, placement 4/4, macros 11/11, grid 7/7,
         routing 7/7, power 4/4, ir 2/2, drc 3/3, lvs 7/7, corners 11/11,
         parasitics 3/3, slack 36/36, clocks 16/16, electrical 13/13, sdc 21/21,
         constrained 19/19, exceptions 3/3, rebuilt 1/1, goals 5/5
   SIGNOFF PASS iseo_dss_g12: 30 passed; not applicable: antenna, levels, faults, record
   PASS  record 18/18
   SIGNOFF PASS iseo_dss_g12: 31 passed; not applicable: antenna, levels, faults

Its recorded figures: setup at SS +7.9 ps, hold at FF +8.2 ps, 140.54 mW in the
workload, 8,861.2 um2 of cells, 500,482 um of wire, 56,551 cells synthesized,
49,266 timed endpoints. ``mutants`` passed 2 of 2 items and named the survivors
9 and 93, which the README lists with their reasons.

From the same sign-off: port register skew of ``core_clk`` 24.3 ps at SS
(at most 41.65), clock-pin slew 46.9 ps at TT, shift-mode setup +471.3 ps at
SS, static drop 1.60% on VDD and 2.13% on VSS, 0 of 62,717 signal nets open, no
routing or deck marker, and LVS with 0 shorts and 0 of 62,719 nets open.

.. image:: ../doc/figures/routed_g12.png
   :alt: release 2.0's routed database with its 29 spare islands in orange

The picture was drawn from R30's database, whose DEF is byte-identical to this
run's.

Own checks on the grade: scan shift of 10,635 flops through 17 chains with no
failure; SLVT share 2.50% (56,072 LVT, 2,906 RVT, 1,514 SLVT); clock insertion
309.3 ps and skew 68.5 ps for ``core_clk``, 141.3 and 31.5 ps for ``apb_clk``
at SS; no shape on M8, M9, V7 or V8; the floorplan check with the spare rules;
60,492 instances as placed against 60,500 planned (at most 66,550); the
four-state run on the final netlist and 60 of 60 random start states on it; feed
points, port lists and the abstract check (worst difference 1.16 ps at SS). Its
bad-input tests, each in the grade's own build folder, failed the spare rules on
a damaged copy and both netlist runs on their damaged netlists, as they must.

Not checked
-----------

The netlist runs have none of the RTL's assertions. The ECO stages' stops on
bad inputs are not part of ``make signoff``; run record R26 ran release 1.3's.
