R07 macro gap, and an ECO on the routed database that did not converge
=====================================================================

The flow of commit ``bbfd660`` (stacked macros 0.576 um apart) was run from
synthesis to detailed routing at 8 threads, on the frozen RTL. An ECO stage was
then tried on its routed database to mend the misses that R06 left at sign-off.

Routing
-------

.. code-block:: text

   [INFO FLW-0701] after repair: setup wns -4.4 ps, tns -5.2 ps at ss, hold wns 15.0 ps at ff
   [INFO FLW-0704] global route: no overflow, no antenna violations, nothing above M7
   [INFO DRT-0267] cpu time = 02:34:07, elapsed time = 00:21:51, memory = 11532.55 (MB), peak = 12731.55 (MB)
   [INFO FLW-0802] detailed route: 0 drc markers

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after detailed route
     - Detailed route time
   * - R06, stacked macros abutting
     - 11
     - 39 min 32 s
   * - R07, stacked macros 0.576 um apart
     - 0
     - 21 min 51 s

ECO
---

The stage read the routed wires' extraction back as a SPEF (setup +4.1 ps, hold
+5.9 ps at FF), buffered the five inputs, sized up the reset net's driver and 65
clock gates and leaf buffers whose clock pins were over 80 ps at SS, repaired
setup and hold, destroyed the wires of the 492 nets whose cells had been added,
moved or resized, and routed them again with ``global_route -end_incremental``
and ``detailed_route``. The router read guides for the whole design and began
again from them:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     647308
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 2192244.

Against 27,163 violations after the first iteration of the full route of R06,
this would not have converged within the session, and the stage was stopped.
The sizing, the port buffers and a setup margin of 10 ps at global route were
moved ahead of routing instead, into the clock-tree and global-route stages
(run R08), and the ECO stage was taken out of the flow. An ECO on a routed
database remains to be made to work. One way not yet tried is to hold the
untouched nets' wires as special wires in a session read from DEF and to route
only the touched nets.

The routed database of this run was then finished without the ECO (fill and
GDS) and signed off whole beside run R08, at 4 threads. It gave SIGNOFF FAIL
with 24 checks passing: setup +4.1 ps at SS and hold +8.1 ps at FF passed, the
routing check found no marker, and the misses were the IR drop (3.3% and 4.7%),
the clock-pin slew at TT (85.3 ps, against 60), the slew and the unbuffered
inputs that R06 showed, and the record, which no run had written yet.
