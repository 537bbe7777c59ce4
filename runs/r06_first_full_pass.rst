R06 first full pass
===================

The frozen RTL (commit ``1ffd2c5``) was taken from synthesis to a GDS with the
flow of commit ``90a7efc`` at 8 threads, and the whole sign-off was run on the
result. Fill came from the finish stage with the three-flavour fillers that
commit ``fd6ee88`` holds, since the first attempt stopped on one flavour:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime
     - Result
   * - synthesis to placement
     - about 16 min
     - 55,261 cells at synthesis, 54,741 placed, WNS +8.8 ps at SS (ideal clocks)
   * - scan stitching, clock tree and repair
     - about 12 min
     - 16 chains of 636 and one of 393; 5,724 hold cells; setup -15.5 ps
   * - global route and repair
     - about 20 min
     - no overflow; setup -1.1 ps, hold +15.0 ps at FF (estimates)
   * - detailed route
     - 39 min 32 s
     - 11 markers after 64 iterations
   * - finish
     - 1 min
     - 61,996 standard cells, 22 macros, GDS with the SRAMs as empty boxes

The detailed router stopped with 11 markers that no iteration removed:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_harvest.bank\[6\].u_bank.u_ram.u_ram net:u_harvest.bank\[4\].u_bank.read_data[0]
     bbox = (38.1360, 118.2240) - (38.1600, 118.2720) on Layer M4

Each lay at ``rd_out[0]`` of an upper macro in a stack, whose pin starts 0.048
um above the macro's lower edge. With the macros abutting, no access to that pin
kept M4 spacing to the obstruction of the macro below. The floorplan now leaves
0.576 um (12 M4 tracks) between stacked macros (commit ``bbfd660``), and run R07
routes with no marker.

Sign-off
--------

``signoff run`` on the finished database, whole, in both modes and at every
corner, gave SIGNOFF FAIL with 20 checks passing:

.. code-block:: text

   FAIL  structure    8 unread inputs not listed: upd_addr[16], upd_addr[17], upd_addr[2], ...
   FAIL  electrical   slew/func/SS: 153 pins over; worst u_regs.u_start_hold._448_/A 1.081 ns (at most 0.32)
                      port_buffers: 5 ports meet logic with no buffer or pad between: apb_rst_n,
                      core_rst_n, rdreq_ready, rdret_valid, rec_tready
   FAIL  slack        setup/func/SS: -0.002436 ns, select_function[1] to select_function[5]; 3 of 23963 endpoints miss
   FAIL  clocks       slew/func/TT: 80.846 ps (at most 60), ...gen_slot[98].value[10]$_DFF_P_/CLK; 639 of 10570 pins over
   FAIL  ir           drop/VDD: 3.398 % (at most 3); drop/VSS: 4.684 % (at most 3), at u_harvest.bank[0]
   FAIL  gatesim      synth/test=abort_beat: the dma that sees no reset found 10 aborts ...; 9 core resets
   FAIL  routing      rules/Metal_Spacing/M4: 11
   PASS  lock, size, design, crossings, equiv, rtl, lvs, drc, bench, coverage, mutants,
         parasitics, corners, grid, placement, power, constrained, exceptions, sdc, macros

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - setup slack at SS, func
     - -2.4 ps
   * - hold slack at FF
     - +5.0 ps
   * - mean clock arrival at SS (``clock_latency_ns``)
     - 248.8 ps
   * - clock skew (``clock_skew_ns``)
     - 59.8 ps
   * - port skew
     - 24.5 ps
   * - power, at full macro activity
     - 191.4 mW (164.6 mW in the macros)
   * - static IR drop, VDD and VSS
     - 3.40%, 4.68%
   * - router markers, DRC violations beyond the stock classes
     - 11, 0

Own checks on the same database: clock insertion delay 308.8 ps and skew 63.5 ps
for ``core_clk`` at SS with the extracted wires, 146.5 ps and 32.1 ps for
``apb_clk`` (``scripts/clock_tree_report.tcl`` as of commit ``fd6ee88``); SLVT
share 1.57%; no shape on M8, M9, V7 or V8; 61,996 instances as placed against
the planned 50,000 (fail above 55,000).

Diagnosis and fixes
-------------------

- The flow's own extraction left the timer without wire parasitics, because
  ``extract_parasitics`` keeps its result in the database. The first clock-tree
  report read 163 ps of insertion delay and 15 ps of skew, and the ECO's first
  trial read +19.5 ps of setup and -23.2 ps of hold where sign-off read -2.4 ps
  and +5.0 ps. Both now write a SPEF and read it back for each corner, and agree
  with sign-off within a few ps.
- The ready inputs, ``rdret_valid`` and the resets reached logic directly. The
  new ECO stage (``flow/eco.tcl``) puts a buffer beside each such pin.
- ``repair_design`` left the inverted APB reset of the start hold register on
  one INVx1 for 128 loads. The ECO sizes the driver of every net over its slew
  limit to x8.
- The lane bits of ``upd_addr`` are listed under ``[[allow]]`` with their reason.
- The bench's reset-blind DMA counted a beat shown by the synthesized netlist
  before the first reset reached the port registers. It now ignores the port
  while ``core_rst_n`` is low.
- The setup miss of 2.4 ps is left to the ECO's setup repair.

Not fixed in this pass: the clock-pin slew at the typical corner (80.8 ps
against 60 ps), which the flow's own timing does not reproduce (27 ps at the
same pin at SS with the same extraction), and the IR drop, which needs a denser
grid over the tag banks. Both stand in ``signoff/pending``.
