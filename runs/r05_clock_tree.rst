R05 clock tree trials
=====================

The stock tree builder of R03 missed both clock caps by far (531 ps of
insertion delay and 144 ps of skew at SS). These trials looked for the cause and
set the structure of the tree that ``flow/cts.tcl`` now builds. All of them
started from the same scan-stitched database, rebuilt at commit ``c915712``
(placed WNS +1.4 ps at SS, 54,472 cells), at 3 or 4 threads each. Arrivals are
the latest rising arrival at every register and SRAM clock pin of ``core_clk``
at SS, with placement parasitics and clock wires taken as M5, the same query that
``scripts/clock_tree_report.tcl`` makes. They are estimates until the routed
wires are extracted.

Diagnosis
---------

The path to the latest register of the stock tree showed where the time went:

.. code-block:: text

     1   17.6   78.1   45.4   45.4 ^ core_clk (in)
     2   18.4   23.9   27.7   73.1 ^ wire10712/Y (BUFx12f_ASAP7_75t_SL)
     1    2.7   12.8   29.1  102.2 ^ delaybuf_50_core_clk/Y (BUFx12_ASAP7_75t_SL)
   ...  seven more delay buffers ...
     1    1.4   10.8   20.9  276.5 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
   ...  four levels of the register tree ...
     4   12.8   21.7   43.1  444.2 ^ clkbuf_leaf_79_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)

The builder treats the 272 clock gates of the core as macro sinks and builds
them a tree of their own, with a tree below each gate. Gates drive from 8 to 824
registers, so their subtrees differ by up to three levels, and the builder
balances them by delaying the small gates. It then delays the 1,440 free
registers by eight buffers (about 170 ps) to match the gates. The SRAMs, hung on
shared leaves, were the latest sinks at 529 ps, because each clock pin (25 fF)
slows its leaf as much as a cluster of registers does.

Fix
---

Every clock gate with more than 20 registers was cloned, one clone for each
group of up to 20 nearby registers, so that every gate drives its registers
directly and sits one stage above them, like a leaf buffer. Each SRAM got a leaf
buffer of its own. The tree above the leaves was then built by the flow itself
as the plan describes it: a trunk from the port, four taps and two levels in
each quadrant with the same depth everywhere.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest (insertion)
     - Earliest
     - Skew
   * - stock builder, SRAMs on shared leaves, after repair
     - 529.0
     - 398.7
     - 130.3
   * - gates cloned to 20 registers, stock builder above them
     - 412.5
     - 292.4
     - 120.1
   * - own trunk, taps at the centre of each quadrant's leaves
     - 365.9
     - 280.1
     - 85.8
   * - taps at the centres of the core's quadrants
     - 354.6
     - 292.9
     - 61.7
   * - and a trunk buffer at the port
     - 348.7
     - 287.0
     - 61.7
   * - and trunk repeaters every 120 um instead of 80 um
     - 338.0
     - 276.3
     - 61.7

With the taps at the centres of the leaves rather than of the quadrants, the
four trunk branches had different lengths and the east taps were 27 ps later
than the west ones. A buffer at the port cut the outside driver's delay from
about 40 ps to 6 ps, since it no longer sees the wire to the first repeater.
Clusters of 14 or 18 registers, an ICGx4 at the gates and BUFx24 at the trunk
were tried as well and were each 7 to 36 ps later than the last row.

Not tried: the macro clustering options of the stock builder (a size of 20
stopped it with a failed assertion on the APB clock, and 12 changed nothing),
and a double-width rule on the trunk nets.

On the frozen netlist
---------------------

The same tree on the netlist with the full-pending mask and the null abort beat
(the RTL of this run's commit) gave 346.6 ps of insertion delay, 276.3 ps
earliest and 70.3 ps of skew after the stage's timing repair, against the caps
of 350 and 80 ps. Hold repair after this tree inserted about 5,700 delay cells
(3,590 after the stock tree), mostly on scan paths between registers under
different leaves.
