R08 full pass with sizing and port buffers ahead of routing
==========================================================

The frozen RTL (commit ``1ffd2c5``) went through the flow of commit ``e87dfab``
at 8 threads: synthesis to scan stitching as in R07, then the clock-tree stage
with the clock-driver sizing, the slew sizing and the port buffers that R06 and
R07 called for, global route with a setup margin of 10 ps, detailed route, fill
and the GDS. ``make signoff RECORD=--record`` then ran every own check and the
whole sign-off, in both modes and at every corner. The scan shift simulation
first stopped on the ICGx5 gates, which its cell models lacked; it passed once
commit ``b9ecec8`` added the model.

Stages
------

.. code-block:: text

   [INFO FLW-0609] 61 clock drivers sized up for a clock pin over 80 ps
   [INFO FLW-0612] u_regs.u_start_hold._400_ sized from INVx1_ASAP7_75t_L to INVx8_ASAP7_75t_L
   [INFO RSZ-0032] Inserted 6647 hold buffers.
   [INFO FLW-0601] after repair: setup wns -2.0 ps, tns -8.1 ps at ss, hold wns 12.6 ps at ff, 26.3 ps at ss
   [INFO FLW-0701] after repair: setup wns -2.5 ps, tns -2.5 ps at ss, hold wns 9.4 ps at ff
   [INFO DRT-0267] cpu time = 02:22:31, elapsed time = 00:19:36, memory = 11493.86 (MB), peak = 12662.69 (MB)
   [INFO FLW-0802] detailed route: 0 drc markers
   [INFO FLW-0901] final: 62177 instances with logic or macros, 558072 tap, fill and decap cells

Seven inputs were left on their logic after hold repair and got a buffer each
(``apb_rst_n``, ``core_rst_n``, ``rdreq_ready``, ``rdret_valid``, ``rec_tready``,
``upd_valid[0]`` and ``upd_valid[3]``). Global route repair stopped at -2.5 ps
against its 10 ps margin.

Sign-off
--------

The verdict was SIGNOFF FAIL with 24 checks passing and three failing, the
line-rate goal open and the record written for the first time:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 6 pins over; worst u_data.u_compressor.gen_join_halves.u_first_gate.u_icg_clone3/SE
                      0.3241 ns (at most 0.32); slew/func/FF: 3 pins over; worst u_regs.u_start_hold._435_/A 0.3213 ns
   FAIL  clocks       slew/func/TT: 69.583 ps (at most 60), u_data.u_stream.port_end$_SDFF_PP0_/CLK; 29 of 10570 pins over
   FAIL  ir           drop/VDD: 3.3174 % (at most 3), 23.2 mV at u_harvest.bank[11].u_bank.u_ram.u_ram
                      drop/VSS: 4.6853 % (at most 3), 32.8 mV at u_harvest.bank[0].u_bank.u_ram.u_ram
   OPEN  goals        bench_line_rate_pct 50 (at least 99), listed in signoff/pending
   PASS  lock, size, structure, crossings, design, equiv, rtl, placement, lvs, drc, grid, coverage,
         parasitics, slack, corners, bench, gatesim, mutants, routing, macros, exceptions,
         constrained, sdc, power
   SIGNOFF FAIL iseo_dss (not signed off): 24 passed; failed: ir, clocks, electrical; open: goals

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - setup slack, func at SS (shift at SS)
     - +7.6 ps (+553.4 ps)
   * - hold slack at FF, func and shift
     - +6.9 ps
   * - mean clock arrival of ``core_clk`` at SS, TT, FF
     - 251.2, 200.8, 174.7 ps
   * - mean clock arrival of ``apb_clk`` at SS, TT, FF
     - 132.5, 98.9, 80.7 ps
   * - clock skew, port skew
     - 52.6 ps, 21.7 ps
   * - worst clock-pin slew at TT
     - 69.6 ps
   * - power at full macro activity
     - 191.4 mW (164.6 mW in the macros, 2.9 mW leakage)
   * - static IR drop, VDD and VSS
     - 3.32%, 4.69%
   * - standard cells, cell area, utilization
     - 62,155, 9,036.5 um2, 57.8%
   * - signal wire, vias
     - 486,757 um, 693,794
   * - router markers, DRC violations beyond the stock classes
     - 0, 0
   * - line and branch coverage, mutants caught (control)
     - 100%, 100%, 96.7% (90%)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion delay and skew at SS, extracted wires
     - ``core_clk`` 302.4 ps and 56.3 ps, ``apb_clk`` 150.0 ps and 14.6 ps: pass
   * - scan shift simulation of the final netlist
     - 17 chains, 10,570 flops, 1,338 shift cycles, 0 failed: pass
   * - SLVT share of instances
     - 1.75%: pass
   * - strap share of M6 and M7 tracks
     - 21.9% and 14.4%: pass
   * - utilization at the floorplan
     - 53.1%: pass
   * - instances as placed
     - 62,155 against the planned 50,000 (at most 55,000): fail
   * - no shape on M8, M9, V7 or V8
     - pass
   * - four-state Icarus run
     - 844 requests, 269 beats, 3 ends of round, 0 unknown values: pass

Against R06
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R08
   * - sign-off verdict
     - FAIL, 20 passed
     - FAIL, 24 passed
   * - setup slack at SS
     - -2.4 ps
     - +7.6 ps
   * - hold slack at FF
     - +5.0 ps
     - +6.9 ps
   * - router markers
     - 11
     - 0
   * - pins over their slew limit at SS
     - 153
     - 6
   * - clock pins over 60 ps at TT, worst
     - 639, 80.8 ps
     - 29, 69.6 ps
   * - inputs meeting logic without a buffer
     - 5
     - 0
   * - clock insertion delay and skew (own report)
     - 308.8 ps, 63.5 ps
     - 302.4 ps, 56.3 ps
   * - standard cells
     - 61,996
     - 62,155

Not mended by this run: the IR drop, which needs a denser grid over the tag
store and a new run from the power grid on; the last clock-pin slews, which
the next size of gate or a lower threshold than 80 ps at SS should take; the
slew on the scan enable's chain to the clock gates and on the start-hold reset
net, each within 1.5% of the limit; and the instance count. The figures rest
on the typical-only SRAM views with their 10% derate and are estimates for the
paths that touch the macros.
