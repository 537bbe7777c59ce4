R19 release 1.1 ECO plan
========================

Release 1.1 adds the round's byte count to bits 61:41 of the end-of-round header
as a functional ECO on release 1.0's final database. This record gives the
netlist difference that the ECO must build, the allowance for work that exists
only in layout, and the ceilings that ``signoff/iseo_dss_eco1.toml`` holds as
goals on the ``frozen`` figures. The ceilings were set from the comparison and
from release 1.0's own figures. The development trials that followed on a copy
of R18's database are listed at the end against them.

Netlist difference
------------------

``make eco1-sources`` applied ``eco/1_round_bytes_rtl.patch`` to a copy of the
sources, and release 1.0's synthesis script synthesized the copy.
``flow/eco1_diff.py`` compared the result with R18's ``1_synth.v``. Registers
are matched by name without Yosys's type suffix, and each register input's cone
is evaluated 4,096 times from random register and port values in both netlists.

.. code-block:: text

   base netlist 1_synth.v (release 1.0): 56479 cells, 10555 registers
   new netlist 1_synth.v (patched copy): 56401 cells, 10576 registers
   units whose cell count changed
     u_data.u_compressor: 6656 -> 6578
   registers added: 21 (u_data.u_compressor.round_bytes[20:0])
   register inputs whose next state changed (4096 random evaluations): 21
     (u_data.u_compressor.record_data[61:41]/D)
   register inputs with another cone structure and the same next state: 564
   patch: 21 registers, 177 combinational cells, 21 inputs rewired
   cells of the base netlist that only the rewired inputs read: 23

Only the compressor changes. Synthesis maps that whole unit again, so 564 of its
register inputs come out with other gates and the same next state. They stay as
release 1.0 built them, and the sign-off's ``equiv`` check proves them against
the patched netlist. The 23 cells that only the rewired inputs read are the
AND gates that zeroed header bits 61:41 in the end-of-round record (21) and two
synthesis buffers, which release 1.0's flow had already removed.

The patch's cones stop at register outputs (10 start registers) and at 35 named
nets that release 1.0's database still has with the same value (``join_load``,
``advance``, ``octet_valid``, ``line_codes[45:25]``, the halves' lengths,
``core_reset``). Each of these 45 start nets feeds the new logic through a
buffer of its own at the net's driver, so that the start net gains one input
pin and no wire. Read directly, the new loads on ``join_load`` and ``advance``
cost release 1.0's paths through them 28 ps (trial 3 below). The new gates are
SLVT, since the accumulator starts from release 1.0's length adder late in the
cycle.

What the ECO changes
--------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Nets
   * - new registers (scan flops SDFHx1, LVT)
     - 21 added
     - 21 new
   * - new gates (SLVT)
     - 177 added
     - 177 new
   * - buffers on the start nets that the new logic reads
     - 45 added
     - 45 new, 45 start nets gain one pin
   * - rewired inputs ``record_data[61:41]/D``
     - 21 removed (AND2x2)
     - 21 lose their loads
   * - scan links: each new register ahead of its nearest chain flop
     -
     - 21 links split
   * - scan enable of each new register, from its follower's leaf
     -
     - up to 21
   * - clock of each new register, on an ungated ``core_clk`` leaf
     -
     - up to 21

Allowance for layout-only work
------------------------------

- Hold. Every endpoint whose path is new may need one delay cell: the 21 new
  registers' scan inputs, the 21 followers' scan inputs, the 21 new registers'
  data inputs and the 21 rewired inputs, so 84 cells and 84 nets.
- Setup repair sizes new cells only. Start cells are held and are never
  resized, so no start cell changes its footprint.
- Pin contacts. R18's routed database had 6 nets that the pin-contact screen
  names; the same allowance is kept for the ECO's start database. A DRT-1231
  retry adds one net each, at most 5.
- Neighbours. The detailed router changes wires of nets next to those it
  routes. On R18's own ECO stage the sign-off's ``frozen`` check counted 24
  rerouted nets for 16 routed, so the ceiling allows one neighbour for each
  routed net.
- Fill is removed only under new cells and is not counted by the ``frozen``
  figures.

Ceilings
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Ceiling
   * - ``cells_added``
     - 198 patch cells + 45 buffers + 84 delay cells
     - 327
   * - ``cells_removed``
     - cells that only the rewired inputs read
     - 23
   * - ``cells_resized``
     - no start cell is resized
     - 0
   * - ``cells_moved``
     - start cells stay locked
     - 0
   * - ``nets_rerouted``
     - 2 x (243 + 84 + 45 + 21 + 21 + 21 + 21 + 6 + 5)
     - 934

``[frozen]`` keeps ports, pins, pin order, outline and placement. Placement
fails on a removed start cell, so the 21 AND gates are listed under ``except``.

Trials
------

Four trials ran ``flow/eco1.tcl`` by hand on a copy of R18's final database at
8 threads, each in about 17 minutes, with 0 router markers. The ceilings above
take in the tap buffers that trial 3 showed to be needed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage as then
     - Cells added
     - Nets routed
     - Setup, new paths
     - Setup, whole block
     - Hold, whole block
   * - 1
     - no repair
     - 198
     - 254
     - -39.1
     - -39.1
     - 0.3
   * - 2
     - repair to 2 ps setup, 8 ps hold
     - 201
     - 257
     - -14.8
     - -14.8
     - 7.0
   * - 3
     - repair to 25 ps setup, 12 ps hold
     - 203
     - 259
     - +4.7
     - -12.1
     - 7.8
   * - 4
     - tap buffers, SLVT gates, repair as 3
     - 245
     - 296
     - +12.7
     - +12.7
     - 7.8

Slack is in ps from the stage's own extraction, setup at SS and hold at FF.
Release 1.0 ends at +16.3 and +7.8 ps. In trial 1 the worst path ran from
``gen_join_halves.first_length[1]`` through release 1.0's length adder and the
new LVT accumulator into ``round_bytes[20]``, whose leaf ``clk_leaf_80``
arrives about 38 ps before the launching flop's. Trial 1's worst hold, 0.3 ps,
was a new scan link. In trial 3 the new paths met timing, but the new loads on
``join_load`` and ``advance`` slowed release 1.0's paths from
``u_output.in_flight`` into ``u_framer.stock`` and the staging clock gates to
-12.1 ps. Trial 4 buffers every start net that the new logic reads at its
driver and makes the new gates SLVT. Its worst setup path is the new
accumulator's (+12.7 ps, ``round_bytes[20]``), the release's own paths keep
their +16.3 ps, and its worst hold is release 1.0's +7.8 ps at an SRAM input.
The new registers' scan and data inputs hold at least +29.4 ps.

Trial 1's ``frozen`` check counted 198 cells added, 21 removed (the AND gates,
and no fill), 0 resized, 0 moved and 412 nets rerouted for 254 routed. In all
four trials the 21 new registers joined chain 5 (``scan_core_in[5]``), ahead
of ``u_data.u_compressor.u_octet.out_data[31]``, and 19 of them went on
``clk_leaf_80`` (20 sinks in all) and 2 on ``clk_leaf_87`` (7 sinks).

A fifth trial ran the committed stage through make, ``make eco1-signoff
THREADS=6`` in a clone of commit ``a5f8731`` whose build folder held a copy of
R18's. Make redid nothing of release 1.0. The ECO stage gave trial 4's figures,
every own check passed on the ECO's database and views, and the sign-off of
``iseo_dss_eco1`` passed 29 checks and failed ``record`` alone, because
``runs/signoff.csv`` had no row for the level before a recording run. Its
``frozen`` figures were 245 cells added, 21 removed, 0 resized, 0 moved and 466
nets rerouted, within the ceilings above, and ``equiv`` proved the ECO's
netlist against the patched copy's.
