Iseo-DSS runs
=============

One row for each run that decided something. Slack figures are at the slow
corner (setup) and the fast corner (hold), in ps. Area is standard-cell area in
um2. A blank cell was not measured at that stage. "This commit" is the commit
that added the run's record. From R06 on, WNS, TNS and hold are the sign-off's
figures on the extracted layout and DRC counts the router's markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - `R01 <r01_trial_synthesis.rst>`_ 16 lanes
     - ``e56913d``
     - synthesis
     -
     -
     -
     -
     -
     - 61,784
     - 8,099.9
   * - `R01 <r01_trial_synthesis.rst>`_ 8 lanes
     - ``e56913d``
     - synthesis
     -
     -
     -
     -
     -
     - 54,974
     - 7,237.5
   * - `R02 <r02_placement.rst>`_
     - ``00aff1f``
     - placement
     - +2.8
     - 0
     - -9.8
     -
     -
     - 54,809
     - 8,162.7
   * - `R03 <r03_clock_tree_global_route.rst>`_
     - this commit, on R02's database
     - global route
     - -51.3
     - -4,201.6
     - -2.0
     - 0
     -
     - 65,690
     -
   * - `R04 <r04_placement_grid.rst>`_
     - ``c7d7ac9``
     - placement
     - -0.5
     - -0.8
     - -9.8
     -
     -
     - 54,475
     - 8,136.5
   * - `R05 <r05_clock_tree.rst>`_
     - ``90a7efc``, on a rebuild of ``c915712``
     - clock tree trials
     -
     -
     -
     -
     -
     -
     -
   * - `R06 <r06_first_full_pass.rst>`_
     - ``1ffd2c5`` RTL, ``90a7efc`` flow
     - GDS, sign-off FAIL
     - -2.4
     - -4.5
     - +5.0
     - 0
     - 11
     - 61,996
     - 9,016.8
   * - `R07 <r07_macro_gap_and_eco.rst>`_
     - ``bbfd660``
     - GDS without the ECO, sign-off FAIL
     - +4.1
     - 0
     - +8.1
     - 0
     - 0
     - 62,083
     - 9,027.2
   * - `R08 <r08_full_pass.rst>`_
     - ``1ffd2c5`` RTL, ``e87dfab`` flow
     - GDS, sign-off FAIL
     - +7.6
     - 0
     - +6.9
     - 0
     - 0
     - 62,155
     - 9,036.5
   * - `R09 <r09_ir_grid.rst>`_
     - ``16be5c5``, on R08's database
     - drop analysis and grid trials
     -
     -
     -
     -
     -
     - 62,155
     -
   * - `R10 <r10_eco_stage.rst>`_
     - ``6962dd5``, on R08's database
     - ECO stage to GDS, partial sign-off
     - +7.6 (flow)
     - 0
     - +9.6 (flow)
     - 0
     - 0
     - 62,195
     -
   * - `R11 <r11_clock_leaves_and_chains.rst>`_
     - ``7148164``, on R08's placement
     - detailed route, own extraction
     - +10.1 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 0
     - 58,805
     -
   * - `R12 <r12_closing_pass.rst>`_
     - ``6962dd5``
     - GDS, sign-off FAIL
     - +15.3
     - 0
     - -1.2
     - 0
     - 0
     - 59,038
     - 8,707
   * - `R13 <r13_release_pass.rst>`_ release 1.0
     - ``0c83852``
     - GDS and hand-off views, sign-off OPEN
     - +5.2
     - 0
     - +5.7
     - 0
     - 0
     - 59,063
     - 8,711.1
   * - `R14 <r14_repeatability.rst>`_ two clean clones
     - ``696c647``
     - detailed route, identical at every stage
     - +7.2 (global route)
     - 0
     - +13.0 (global route)
     - 0
     - 0
     -
     -
   * - `R15 <r15_corrected_limits.rst>`_
     - ``482a08c``
     - GDS and hand-off views, SIGNOFF PASS
     - +5.4
     - 0
     - +1.7
     - 0
     - 0
     - 59,105
     - 8,716.1
   * - `R16 <r16_release_attempt.rst>`_ release attempt
     - ``53d6ba2``
     - GDS and hand-off views; sign-off ERROR in the run, FAIL alone on its database
     - +14.7
     - 0
     - +8.3
     - 0
     - 0
     - 59,135
     - 8,723.9
   * - `R17 <r17_release_candidate.rst>`_ two clean clones
     - ``f376d37``
     - sign-off, SIGNOFF PASS; ECO route in three rounds, identical in both clones
     - +16.3
     - 0
     - +7.8
     - 0
     - 0
     - 59,131
     - 8,723.5
   * - `R18 <r18_release.rst>`_ release 1.0
     - ``6b055e0``
     - sign-off, SIGNOFF PASS and release bars SIGNOFF PASS; ECO route in one round
     - +16.3
     - 0
     - +7.8
     - 0
     - 0
     - 59,131
     - 8,723.5
   * - `R19 <r19_eco1_plan.rst>`_ release 1.1 ECO plan
     - ``a5f8731``
     - netlist difference, ceilings, ECO trials on R18's database (figures of trial 4, the stage's own extraction)
     - +12.7
     - 0
     - +7.8
     -
     - 0
     - 59,355
     -
   * - `R20 <r20_release_1_1.rst>`_ release 1.1
     - ``a5f8731``
     - both levels signed off: release 1.0 rebuilt, SIGNOFF PASS and release bars SIGNOFF PASS; release 1.1 (ECO), SIGNOFF PASS and release bars SIGNOFF PASS
     - +12.7
     - 0
     - +7.8
     - 0
     - 0
     - 59,355
     - 8,751.0
   * - `R21 <r21_eco2_plan.rst>`_ release 1.2 spare plan
     - ``5fe8968``
     - spare set, islands, reach, leaves, chains, ceilings; trial on R20's database with its sign-off (setup and hold are the sign-off's on the trial)
     - +14.7
     - 0
     - +7.9
     -
     - 0
     - 59,949
     - 8,823.7
   * - `R22 <r22_release_1_2.rst>`_ release 1.2
     - ``6826806``
     - all three levels signed off: release 1.0 and 1.1 rebuilt byte-identical to R20, release 1.2 (spare islands) SIGNOFF PASS and release bars SIGNOFF PASS, digest equal to the committed one
     - +14.7
     - 0
     - +7.9
     - 0
     - 0
     - 59,949
     - 8,823.7
   * - `R23 <r23_eco3_plan.rst>`_ release 1.3 metal-fix plan
     - ``c333e29``
     - gate-level change in seven apb_west spares, layers held, ceiling of 14 nets; make-driven trial on R22's database with its sign-off (every logic, timing, layout and deck check passed; goals open for want of the bench, which ran apart)
     - +14.7
     - 0
     - +7.9
     - 0
     - 0
     - 59,949
     - 8,823.7
   * - `R24 <r24_release_1_3.rst>`_ release 1.3
     - ``bbe5bd6``
     - release run: releases 1.0 to 1.2 rebuilt and signed off again (SIGNOFF PASS, release bars SIGNOFF PASS), release 1.3 built byte-identical to the trial with its digest equal, every own check passing on all four levels; release 1.3's sign-off SIGNOFF FAIL (27 passed) for want of the patched copy's synthesized netlist, which make did not build (fixed in ``72b1e91``)
     - +14.7
     - 0
     - +7.9
     - 0
     - 0
     - 59,949
     - 8,823.7
   * - `R25 <r25_release_1_3.rst>`_ release 1.3
     - ``9c290d3``
     - release run: all four levels signed off (SIGNOFF PASS, release bars SIGNOFF PASS), every own check passing; databases byte-identical to R24, release 1.3's digest equal to the committed one, ``synth_cells`` recorded
     - +14.7
     - 0
     - +7.9
     - 0
     - 0
     - 59,949
     - 8,823.7
   * - `R26 <r26_finish_and_stage_tests.rst>`_ GDS step and stage stops
     - ``1935b10``
     - on R25's build: the GDS step, which now stops on a missing LEF file, run again on all four levels with databases byte-identical and layout digests equal to R25's; ``make tests-bad``, ``make eco3-tests-bad`` and ``make eco3-tests-stage`` (four bad inputs, each stopping release 1.3's stage) pass
     -
     -
     -
     -
     -
     -
     -
   * - `R27 <r27_grade_trial.rst>`_ 1.2 GHz grade trial and plan
     - ``982a954``
     - release 1.3's patched RTL synthesized and placed at 833 ps with release 1.0's settings, then routed without spares: every failing endpoint before placement's own repair in the picker loop (-197.7 ps, 258 endpoints), none after it; no RTL change called for
     - +3.5
     - 0
     - +8.5
     - 0
     - 0
     - 59,866
     - 8,783.6
   * - `R28 <r28_releases_rebuilt.rst>`_ releases with one period
     - ``2a06f30``
     - releases 1.0 to 1.3 to their final databases with the period variable and the relocatable layer file: byte-identical to R25, layout digests equal
     -
     -
     -
     -
     -
     -
     -
   * - `R29 <r29_releases_rebuilt.rst>`_ releases with the grade's flow changes
     - ``caed501``
     - releases 1.0 to 1.3 to their final databases with the stage scripts' spare handling and settings: byte-identical to R25, layout digests equal
     -
     -
     -
     -
     -
     -
     -
   * - `R30 <r30_grade_make_trial.rst>`_ 1.2 GHz grade through make
     - ``9031764``
     - development build: the grade through make with spares, its digest committed, every own check passing; first sign-off SIGNOFF FAIL on port skew (3.1 ps over) and record rows, then a clock-pin move in the ECO stage and SIGNOFF PASS with 30 checks, recording; release bars not run
     - +7.9
     - 0
     - +8.2
     - 0
     - 0
     - 60,492
     - 8,861.2
   * - `R31 <r31_release_2_0_cut.rst>`_ release 2.0, cut short
     - ``aa55c84``
     - release run of five levels: all built, releases 1.0 to 1.3 byte-identical to R25, the grade's digest equal; releases 1.0 and 1.1 signed off again; ended after 208 minutes on two faults of make signoff (shared test folder, five sign-offs filling the memory), both fixed; the grade's sign-offs then alone on its build: SIGNOFF PASS with 30 checks, release bars SIGNOFF PASS with 31, figures equal to R30's
     - +7.9
     - 0
     - +8.2
     - 0
     - 0
     - 60,492
     - 8,861.2
   * - `R32 <r32_release_2_0.rst>`_ release 2.0
     - ``b6f3cb7``
     - release run of five levels in 287 minutes: releases 1.0 to 1.3 byte-identical to R25, the grade's final database byte-identical to R31's, digests equal; SIGNOFF PASS for all five levels and again under the release bars (release 2.0: 30 checks, 31 with ``record`` 18 of 18), every own check passing; release 2.0 signed off
     - +7.9
     - 0
     - +8.2
     - 0
     - 0
     - 60,492
     - 8,861.2
