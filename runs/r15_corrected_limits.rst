R15 full pass on the corrected limits, and ECO stage trials
===========================================================

``make signoff THREADS=8 RECORD=--record`` ran on a clean clone of commit
``482a08c`` with an empty build folder. That commit has the locked power
figures without added power for the 256x32 tag banks, no pending rows, and no
own drop check. The run took 118 minutes, with two four-thread runs of R14
beside it for most of that time. Its synthesis still came before the sorted
netlist of R14, so it is not the release.

Flow
----

.. code-block:: text

   [INFO FLW-0601] after repair: setup wns 0.6 ps, tns 0.0 ps at ss, hold wns 12.1 ps at ff, 21.1 ps at ss
   [INFO FLW-0701] after repair: setup wns 8.6 ps, tns 0.0 ps at ss, hold wns 13.0 ps at ff, 31.0 ps at ss
   [INFO FLW-0802] detailed route: 0 drc markers
   [INFO FLW-1001] routed: setup wns -11.8 ps, tns -19.7 ps at ss, hold wns 2.9 ps at ff, 9.2 ps at ss
   [INFO FLW-1004] eco: 6 nets routed, 0 drc markers
   [INFO FLW-1001] after the eco: setup wns 5.4 ps, tns 0.0 ps at ss, hold wns 5.4 ps at ff, 9.2 ps at ss

The ECO stage resized four cells and added one hold buffer, and routed in one
round.

Sign-off
--------

.. code-block:: text

   PASS  power        4 of 4 items passed, 1180 s
   PASS  ir           2 of 2 items passed, 1426 s
   PASS  mutants      2 of 2 items passed, 1841 s
   SIGNOFF PASS iseo_dss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed. The drop and power checks ran on the corrected limits:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - static drop, VDD
     - 1.50% (10.5 mV) at the clock tap buffer ``clk_tap_2``, (68.7, 126.6)
   * - static drop, VSS
     - 2.02% (14.1 mV) at the clock buffer ``clk_macro_3``, (39.8, 117.2)
   * - power in the workload at TT
     - 128.7 mW, 98.7 mW of it in the macros
   * - ``fakeram7_256x32``, 16 macros
     - 3.10 mW each from Liberty
   * - ``fakeram7_64x256``, 6 macros
     - 3.14 to 3.35 mW each from Liberty, and 5.0 mW each added by the limits

The worst hold at sign-off was +1.7 ps at FF, from ``scan_core_in[1]`` to a
scan input of the compressor, where the ECO stage's own extraction had read
+5.4 ps. R12 had shown the same gap of 4 ps at a scan input, so the ECO stage's
hold margin went from 5 to 8 ps (commit ``999b8e7``).

ECO stage trials
----------------

Earlier full runs had stopped the ECO stage's detailed route with DRT-1231 on
the scan-enable pins of flops that the ECO had not touched, up to four times in
one run. The router raises it when a net's existing wire ends on a pin inside a
routing window but none of that pin's access points lies in the window. The
stage was run three more times on R15's routed database, each in a session of
its own at four threads, with wider margins so that it had more to repair:

.. list-table::
   :header-rows: 1

   * - Setup / hold margin
     - Repair
     - Nets routed
     - Route rounds
     - After the ECO
   * - 2 / 5 ps (R15 itself)
     - 1 slew resize, 1 up, 2 threshold swaps, 1 hold buffer
     - 6
     - 1
     - +5.4 / +5.4 ps
   * - 10 / 10 ps
     - 1 slew resize, 3 up, 2 threshold swaps, hold repair on 22 endpoints
     - 32
     - 1
     - +10.1 / +9.1 ps
   * - 25 / 12 ps
     - stopped in setup repair with RSZ-0074
     -
     -
     -
   * - 25 / 12 ps, no rebuffering
     - 1 slew resize, 6 up, 16 threshold swaps, 16 hold buffers
     - 78
     - 1
     - +25.6 / +9.1 ps

None of them met DRT-1231, so its cause in the earlier runs was not found and
the stage keeps its retry, which routes the named net again. Running the
router's pin access again on R15's routed database in a fresh session gave the
same preferred access point for every pin, and three flops given another
threshold voltage changed only their own. The whole access-point lists were
not compared.

With a setup margin of 25 ps, setup repair stopped with RSZ-0074 ("Failed to
build tree from global routes") on a net whose global route no longer reached
all its pins after detailed routing. Rebuffering builds its trees from the
global routes, so the ECO stage now repairs setup by sizing and threshold
voltage only (commit ``999b8e7``). In both wider trials hold repair stopped at
+9.1 ps at FF, short of its margin. The trials' databases went through neither
fill nor sign-off.
