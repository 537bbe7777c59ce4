R31 release run of release 2.0, cut short
=========================================

``make signoff THREADS=8 RECORD=--record RELEASE=--release`` ran on a clean
clone of commit ``aa55c84`` (release 2.0's commit ``b057cab`` with README
changes only) with an empty build folder and an empty home folder, from 13:17
UTC on 26 December 2026, at the start of a session. It built all five levels,
rebuilt releases 1.0 to 1.3 byte-identical to R25 and signed off releases 1.0
and 1.1, and then showed two faults of ``make signoff`` itself: the levels'
bad-input tests shared one work folder, and five sign-offs side by side filled
the machine's memory. The run ended after 208 minutes without a result for
releases 1.2, 1.3 and 2.0, so release 2.0 is **not signed off** by it. Both
faults are fixed (commits ``a8009a6`` and ``084c201``), and the grade's two
sign-offs were then run alone on this run's build (below).

Build
-----

Times from the files' stamps, at eight threads, the two routing stages taking
one lock:

.. list-table::
   :header-rows: 1

   * - Level
     - Final GDS written
     - Minutes into the run
   * - ``iseo_dss`` (release 1.0)
     - 14:30
     - 73
   * - ``iseo_dss_g12`` (release 2.0)
     - 14:44
     - 87
   * - ``iseo_dss_eco1`` (release 1.1)
     - 15:02
     - 105
   * - ``iseo_dss_eco2`` (release 1.2)
     - 15:20
     - 123
   * - ``iseo_dss_eco3`` (release 1.3)
     - 15:28
     - 131

The grade's stages: synthesis 1 minute, floorplan, scan swap and grid under 1,
placement 4, spares and chains 1, tree 3, global route 7; its detailed route
waited for release 1.0's (13:30 to 13:53) and took 24 minutes, its ECO stage
25 beside release 1.0's.

Rebuilds
--------

The final databases (``6_final.odb``), DEFs and netlists of releases 1.0 to 1.3
are byte-identical to R25's, and their GDS files differ from R25's only in the
header dates. The grade's final DEF and netlist are byte-identical to those of
the development build of run R30, and its GDS differs only in the header dates.
Its databases are byte-identical to R30's through the tree and differ from
global route on: the global-route database by 8 bytes of length, the final one
in 621 bytes, in an early section of the file where two lists of the same 12
object numbers stand in another split (5 and 7 against 7 and 5); the global
route's log is the same line for line. The cause was not traced. The
sign-off's ``rebuilt`` check found the grade's layout digest equal to the
committed ``views/iseo_dss_g12.digest``.

Sign-offs
---------

.. code-block:: text

   SIGNOFF PASS iseo_dss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iseo_dss_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iseo_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0's and release 1.1's own checks all passed. The recording sign-offs
wrote the same rows of ``runs/signoff.csv`` as R25.

Faults
------

The bad-input tests of releases 1.2, 1.3 and 2.0 (spare rules, four-state and
start-state runs on damaged netlists) wrote into ``build/tests`` whatever the
level, and make ran them side by side. Release 1.3's spare-rule test read the
grade's logs and the grade's start-state test lost its folder to release 1.3's:

.. code-block:: text

   check_floorplan_spares_bad: no line matching '^FAIL spare_set: island lane0_upper has none of its [0-9]* spares' in build/tests/check_floorplan_spares_bad/island.log
   make[2]: *** [flow/checks.mk:37: tests-bad-spares] Error 1
   grep: build/tests/reset_starts_bad_netlist/reset.log: No such file or directory
   reset_starts_bad: no STARTS ERROR line for the missing abort record
   make[2]: *** [flow/checks.mk:46: tests-bad-netlist] Error 1

Both levels would have ended failed. R25 had run release 1.2's and 1.3's
tests at different times. Each level's tests now work in its own build folder
(``TESTS_OUT``, which make sets from the level's ``BUILD``). Release 1.3's and
the grade's tests, run side by side on this run's final databases from commit
``a8009a6`` into ``build/eco3/tests`` and ``build/g12/tests``, both passed.

At 16:26 the sign-offs of releases 1.1 (release bars), 1.2, 1.3 and 2.0 ran
side by side with the own checks of the later levels, and at 16:45 the machine
stopped answering commands and the run ended with the session's shell. A second
``make signoff`` in the same build folder (from 16:46) found every stage up to
date, ran the own checks again (with the same test collisions) and started all
five sign-offs within minutes of each other. Memory stood at 46 of 47 GB with a
load of 37, the kernel killed release 1.2's sign-off (``Killed  signoff run
signoff/iseo_dss_eco2.toml``), and the make was stopped without a result. Each
sign-off process held 6 to 9 GB besides its own jobs. ``make signoff`` now runs
at most two sign-offs at once (``scripts/signoff_slot.sh``, ``SIGNOFF_SLOTS``).

The grade's sign-offs alone
---------------------------

On this run's build, with nothing else of the run active, the grade's
recording sign-off and its sign-off under the release bars were run one after
the other by the sign-off command with make's arguments (``signoff run
signoff/iseo_dss_g12.toml -j 8 -D eco3=build/eco3/flow -D g12=build/g12/flow``
with ``--record`` and then ``--release``):

.. code-block:: text

   PASS  rebuilt 1/1, lock 3/3, size 2/2, structure 7/7, design 14/14, equiv 6/6,
         frozen 4/4, parasitics 3/3, electrical 13/13, slack 36/36, corners 11/11,
         placement 4/4, grid 7/7, crossings 6/6, lvs 7/7, coverage 3/3, macros 11/11,
         exceptions 3/3, constrained 19/19, clocks 16/16, sdc 21/21, power 4/4,
         bench 16/16, rtl 6/6, routing 7/7, ir 2/2, drc 3/3, gatesim 24/24,
         mutants 2/2, goals 5/5
   SIGNOFF PASS iseo_dss_g12: 30 passed; not applicable: antenna, levels, faults, record
   PASS  record 18/18
   SIGNOFF PASS iseo_dss_g12: 31 passed; not applicable: antenna, levels, faults

The recording sign-off took 29 minutes and the one under the release bars 27.
The grade's rows of ``runs/signoff.csv`` came out equal to those committed from
R30 (setup at SS +7.9 ps, hold at FF +8.2 ps, 140.54 mW, 8,861.2 um2 of cells),
and the release bars' ``record`` check compared 18 of 18
figures with them. This is the grade's first sign-off under the release bars.
It was not part of one make with the other levels, so it does not count as the
release run.

The grade's own checks had all passed in the first make (scan shift through 17
chains, SLVT 2.50%, clock tree, GDS layers, floorplan with the spare rules,
60,492 instances against 60,500 planned, four-state run and 60 start states on
the final netlist, feed points, port lists, abstract), and so had its spare-rule
and four-state bad-input tests; only its start-state bad-input test was spoiled
by the shared folder. Release 1.1's sign-off under the release bars had not
ended when the run ended.

Not done
--------

A release run that builds and signs off all five levels in one make, with
every own check, has not been made; it is the next one, from the first commit
with both fixes. Releases 1.2 and 1.3 were not signed off again in this run.
