R26 GDS step and stage stops
============================

Commit ``1935b10`` was pulled into R25's checkout, and make ran on R25's build
folder with R25's empty home folder, from 05:35 to 06:32 UTC on 26 December
2026. The commits after ``9c290d3`` change ``flow/finish_gds.py`` (the GDS
step now stops on a missing LEF file, where it only warned), add bad-input
tests and change documents, so this run checks that the GDS step writes the
same layouts and that the new tests pass on the release run's databases.

GDS step
--------

``make -j 2 finish eco1-finish eco2-finish eco3-finish THREADS=8``: the finish
inputs of all four levels had changed with the script, and the step ran again on
each. Against R25's files, read before the run:

.. list-table::
   :header-rows: 1

   * - Level
     - ``6_final.odb``, ``.def``, ``.v``
     - layout digest of ``6_final.gds``
   * - release 1.0
     - byte-identical
     - equal
   * - release 1.1
     - byte-identical
     - equal
   * - release 1.2
     - byte-identical
     - equal
   * - release 1.3
     - byte-identical
     - equal

The digests were made by ``scripts/layout_digest.py`` from each level's DEF and
GDS (one line for the placed cells and one for each GDS layer). The ECO stages
did not run again, since their inputs' content was unchanged.

Bad-input tests
---------------

``make tests-bad THREADS=8`` (release 1.0; its hand-off views were written
again first, since the step had rewritten ``6_final.odb``) passed, each test
with its own line, among them the new GDS step test:

.. code-block:: text

   finish_gds_bad: stopped on a missing LEF file and on none, and rewrote the flow's GDS

``make eco3-tests-bad THREADS=8`` passed: the spare rules failed on a copy of
release 1.3's database with a spare rewired that the list of used spares does
not name and passed once the list named it, and the four-state and start-state
runs failed on their damaged copies of release 1.3's netlist.

``make eco3-tests-stage THREADS=8`` ran release 1.3's stage on four bad
inputs, each in a folder of its own:

.. code-block:: text

   [ERROR FLW-1302] eco3: spare_apb_east_nand2_0 is no spare of the apb_west island
   [ERROR FLW-1307] eco3: u_regs._642_/C1 is neither on a named spare nor a load of a start gate
   [ERROR FLW-1311] eco3: 5 untouched nets meet a pin away from its access points: net9460 u_harvest.bank\[1\].u_bank._166_ u_harvest.bank\[1\].u_bank._167_ u_harvest.bank\[1\].u_bank._333_ u_harvest.bank\[1\].u_bank.want
   [ERROR FLW-1312] eco3: scratch route failed ([ERROR FLW-1331] eco3 route: detailed route left 6 drc markers, see build/tests/eco3_stage_bad/ring/reports/eco3_drc.rpt), see build/tests/eco3_stage_bad/ring/reports/eco3_route.log
   eco3_stage_bad: 4 bad inputs stopped the stage

- A fix table with ``spare_apb_east_nand2_0`` in place of
  ``spare_apb_west_nand2_0`` stopped at the spare check.
- A fix table with one more connection, ``u_regs._642_/C1`` (a pin on
  ``u_regs._53_``, which no start gate drives) onto ``busy_fix_read``, stopped
  at the connection check.
- A copy of release 1.2's database with the 26 access points of
  ``AND4x1_ASAP7_75t_SL`` removed (the master is used once, by
  ``u_harvest.bank[1].u_bank._623_``) stopped at the pin-contact screen,
  which named exactly that cell's five nets.
- A copy with a ring of routing blockages on M1 to M4 round ``u_regs._642_``
  (4.65 by 4.27 um) passed every check before the route, and the scratch
  session's detailed route left six shorts against the blockages, with which
  it stopped; the stage then stopped too.

No case wrote a ``5_4_eco.odb``. The route case took 14 minutes at 8 threads,
beside the three others.

Not checked
-----------

The hand-off views, own checks and sign-offs were not run again on the
rewritten GDS files; their layout digests equal R25's, whose sign-off read
them.
