Iseo-DSS design review
======================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and were given only the requirements and the
plan. Each finding below was shown with a failing case. The table keeps the case,
its severity, the fix taken into the plan or the reason for none, and the
bench run, model or flow run that covers it. Bench runs are named by their
plusargs, as the sign-off command names them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One global generation with a function mask loses lines. Round 40 selects
       VF1, and an update to VF1 line 5 after its word was scanned gets stamp 41.
       Round 41 selects only VF2, so generation 41 passes without sending it, and
       round 42 (VF1 again) looks for 42. The line is lost until the generation
       wraps.
     - high
     - One 8-bit generation for each function, advanced only for the functions in
       the round's mask. Updates stamp ``gen[f]`` or ``gen[f]`` + 1. A full bit
       for each function sends all its lines in its first round.
     - bench run ``test=masks``; tag pipeline model (two functions and a mask)
   * - DR-2
     - Registering ``rdreq_ready`` and ``rec_tready`` breaks valid/ready. A
       request accepted at one edge is still on the port at the next and is
       taken twice, and on the stream a beat is lost or sent twice when tready
       falls for one cycle. The only safe rule with a registered ready halves
       both rates.
     - high
     - Both ready inputs drive their port registers' load enables and the first
       pop directly. Registered copies control everything further back.
     - bench run ``test=random``; ``line_rate_pct`` and ``stream_busy_pct`` in
       ``test=workload``; setup slack on the ready paths at the slow corner
   * - DR-3
     - At 8 lanes the compressor reads every second cycle while returns alternate
       staging pairs every cycle, so every read meets a write and waits, and a
       line takes three cycles.
     - medium
     - The 8-lane compressor reads in either of its two cycles, choosing the pair
       not being written, with a one-line holding register.
     - ``line_rate_pct`` in ``test=workload`` at the chosen lane count; returns
       back to back in ``test=workload``
   * - DR-4
     - The line-rate goal of 99% cannot be met at 8 lanes, which the requirements
       accept with half the line rate.
     - medium
     - The goal holds for 16 lanes. If trial synthesis sets 8 lanes, the goal
       changes to 49.5% with the lane count.
     - trial synthesis record in runs/; ``bench_line_rate_pct``
   * - DR-5
     - A core reset alone while the DMA is inside a record leaves the DMA
       expecting payload. The next round's header is taken as payload, and every
       later record is misparsed.
     - high
     - After a core reset the first beat is an abort beat with ``rec_tlast``
       (since DR-14 a null beat). The interface document says what a tlast
       outside an end-of-round record means.
     - bench runs ``test=core_reset,apb_reset`` and ``test=reset_min`` (core reset in mid-record with tready low and
       high, DMA model resynchronizing at tlast, an access on each port in the
       first cycle after the reset)
   * - DR-6
     - Returns of reads issued before a core reset arrive after it. They are
       counted as errors, or taken as the data of a new read that reused the tag.
     - medium
     - The interface bounds the return latency at 200 cycles. After a core reset,
       returns are ignored and not counted until the 256-cycle tag clear ends,
       and no read is issued before that.
     - bench run ``test=core_reset`` (32 reads outstanding across the reset, returns spread over the clear); request and return message model
   * - DR-7
     - The cell limit is 100,000, twice the planned 50,000, and the size check
       allows 1.5 times the limit, so a synthesis far off the planned size
       passes.
     - medium
     - None. Synthesis settings alone move the count by half, so the limit is a
       ceiling at twice the planned size. The planned size of about 50,000
       instances as placed is measured by the project's own count and reported
       against 50,000.
     - instance count as placed in every run record and in the README table
   * - DR-8
     - The north-west region cannot hold 16 tag banks with their channels
       (13,681 um2 with own channels against 9,240), and the plan put the pins
       on a short edge. They lie on the west long edge.
     - high
     - Tag store as four lane columns of two stacked facing pairs sharing one
       12 um channel per column, about 116 x 89 um. Pin edge corrected for both
       macro types.
     - floorplan run with the layout picture; the floorplan check in CI (macro
       orientation, channels, keep-outs)
   * - DR-9
     - The north-east staging region and the east output-buffer region overlap,
       and the east column is too short to stack both (172 um or more against
       168).
     - high
     - Staging as two facing pairs stacked at x 122 to 201. Output buffer
       stacked at the east edge, y 0 to 94, pins east toward the port strip.
     - floorplan run; global route congestion at the staging channel and over
       the output buffer
   * - DR-10
     - The 5,000-instance row for tree, hold and repair buffers is too small.
       2,256 macro inputs need hold cells and scan shift adds hold repair, so 16
       lanes land at 53,000 to 62,000 and the sizing rule leans to 8 lanes.
     - high
     - Buffer row set at 8,000 to 14,000, and pin channels sized for hold cells.
       The lane count is still chosen after the first synthesis and placement to
       come nearest 50,000.
     - trial synthesis and placement records with instance counts by unit
   * - DR-11
     - M7 straps of 2.0 um and M6 straps of 1.0 um cannot be drawn. The LEF
       allows at most 0.544 um, and the deck caps M6 and M7 at 0.64 um.
     - medium
     - Three 0.544 um M7 straps on each feed line (about 12% of tracks) and M6
       pairs of 0.416 um at 5 um (about 20%).
     - power grid run; the track-share script; sign-off drc and ir

Lesser remarks were taken into the plan as statements. A lane that sends every
update to one bank stops that bank's scan while it lasts, which the requirements
allow. All stamps cleared at reset alias together in a function's 256th round.
The clock trunk and gated branches leave little margin on the 350 ps insertion and
80 ps skew caps.

Second review
-------------

The plan as built was reviewed again in the same way, and five cases were worked
through it. One suspected fault was not confirmed, and the other four were fixed
in the RTL or the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A round starts while an update to a line in word 0 sits in its lane's
       port register. The lane then counts every word as unread, so a scan read
       of word 0 before the update's write-back would leave the line stamped
       ``gen[f]`` after the scan had passed it, and the line would be lost.
     - none
     - Not a fault. The scan's first read comes four edges after the start
       edge, at t+6 for an update accepted in cycle t, after the write-back at
       t+4 or t+5. A directed simulation of the harvest unit with the start
       swept from 8 cycles before to 6 after the update, with and without the
       lane's wait, sent every line once. The plan now states the stamp rule at
       the write-back edge and the look-up delay that the lane relies on.
     - bench run ``+test=stamp_start``
   * - DR-13
     - A core reset during the start handshake. Software cannot tell whether the
       round ran, and a round that follows without the full bit set never sends
       the lines left at stamp 0 by the tag clear until the function's 256th
       round.
     - high
     - A 64-bit full-pending register, set by the core reset and cleared for
       the functions that a start selects, is ORed into the round's full bits.
       A START in transfer at a core reset never starts a round, since the core
       takes no start before the tag clear ends, and it shows as ABORTED.
     - bench run ``+test=reset_start``
   * - DR-14
     - A core reset between the two beats of an end-of-round record that
       straddles a beat boundary. The DMA completes the record with the first
       bytes of the abort record (8 valid bytes with ``rec_tlast``), so it takes
       a wrong line count and round number as the end of the round before it
       meets the ``rec_tlast`` that marks the abort.
     - medium
     - The abort beat has ``rec_tlast`` high and ``rec_tkeep`` and
       ``rec_tdata`` all zero. Every end-of-round beat has at least one valid
       byte, so the DMA tells the two apart in any parser state.
     - bench run ``+test=abort_beat``
   * - DR-15
     - Port budgets count from the mean clock arrival at the block's registers,
       up to 350 ps after the clock pin. A top that clocks its neighbouring
       registers at the pin loses that much from every output budget and needs
       hold delay of that size on every input.
     - high
     - The interface and integration notes state that the top clocks the
       registers facing the block at the block's mean arrival, within the 80 ps
       skew budget, and balances to the insertion delay at each corner given in
       the runs record of the clock-tree run.
     - sign-off timing run (port budgets and skew at the port registers); the
       clock-tree run's record
   * - DR-16
     - The interface allows a return latency of 200 cycles, but 32 tags then
       come round every 203 cycles, about 16 reads in 100 cycles, far below the
       line-rate goal of 49.5% at 8 lanes.
     - medium
     - The 200-cycle bound stays for correct operation. The interface adds 61
       cycles as the largest latency that sustains the line rate: 64 cycles of
       tag round trip less the block's own 3 from a return to the reissue of its
       tag.
     - bench run ``+test=latency`` (``line_rate_pct`` at 61 cycles)

Changes since the review
------------------------

The implementation departs from the reviewed plan in five places, each described
with its reason in the plan: one tag read register for each lane instead of each
bank, a bypass that keeps only the previous stamp, five generation look-ups
instead of twenty, a 256-state generation sequence in place of a binary count,
and a three-beat stage at the stream port instead of two. The compressor runs at
8 lanes. Besides the bench runs, the mutant check and, for the tag pipeline, the
model, these changes are covered by the review of the built design below.

Review of the built design
--------------------------

The design as built was reviewed with the changes above among its subjects. No
serious fault was found in the tag read register for each lane, the bypass of
the previous stamp, the start timing under the shared look-up, the 256-state
generation sequence, the three-beat stream stage or the compressor at 8 lanes.
Two faults of throughput were found, and both were fixed in the RTL and the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - Banks that stall in different functions stay out of step under the
       shared scan look-up granted round robin. A round selects every function,
       and bank b has one written line in each of words 16b and 16b+1.
       ``rdreq_ready`` is low for the first 300 cycles, so banks 3 to 15 stop
       with a full hit buffer, each in a different function, four apart. When
       ready rises, the 13 banks take turns at the look-up and each reads 4
       words every 13 cycles. The rest of the scan takes about 390 cycles
       against about 210 with a look-up for each bank.
     - medium
     - The look-up grants the lowest wanted function first, found by a tree
       over the 64 functions that the banks ask for. A bank asks for functions
       in increasing order within a round, so the bank furthest behind scans
       at full rate and the banks ahead slow down until it has caught up.
     - bench run ``+test=latency,scan_skew`` (the case above, checking when
       the scan ends)
   * - DR-18
     - One slow read stops every read behind it. Tags are issued in sequence,
       and only the next tag is tested. Tags 0 to 31 go out in cycles 0 to 31,
       tag 0 returns after 200 cycles and the others after 20. The port waits
       for tag 0 until about cycle 203 while 31 tags are free from about cycle
       54, and the interface's statement that a returned tag is on the port
       three cycles later does not hold.
     - medium
     - The port issues the lowest free tag, found by a tree over the tags that
       are not outstanding, not on the port and not in the transfer register.
       The interface states that a tag returned in cycle r is free for issue
       from cycle r+3.
     - bench run ``+test=returns,slow_read`` (one read returned at 200 cycles
       among short ones, out of order)

Review of the release 1.1 change
--------------------------------

The release 1.1 change, a byte count in the end-of-round record added as an ECO
on release 1.0's routed database, was reviewed in the same way together with its
ECO method. The review read the interface, the plan, the RTL that the change
touches, release 1.0's ECO stage and the sign-off's frozen check. The count held
in every case worked (8-lane lines, round order, back-to-back rounds, dropped
returns, the largest count within 21 bits), with the sum kept where records are
loaded into the record register. Three faults in the method were shown, and the
plan's section Release 1.1 carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - Release 1.0 ends at +7.8 ps of hold at FF, below the 8 ps hold margin of
       its ECO stage, so that stage run again repairs hold and design rules over
       the whole block (in run R18 it added 5 hold buffers, and its pin-contact
       screen routed 6 untouched nets again). Hold buffers on the new scan links
       and the new flops' clock, scan-enable and scan-input nets exist only in
       layout. Ceilings taken from a netlist comparison alone are then exceeded,
       and ``iseo_dss_eco1`` fails its own goals.
     - high
     - Repair is confined to paths through new or rewired pins. The ceilings
       are the netlist difference plus an allowance for work that exists only
       in layout (scan-link hold buffers, the new flops' clock and scan nets,
       nets that the pin-contact screen reroutes) and the tap buffers that keep
       new loads off start nets, derived in the ECO plan.
     - ECO plan record R19 in runs/; the frozen figures against the ECO's own
       goals in the release run
   * - ECO-2
     - A start cell upsized by repair changes its footprint, for example a
       BUFx2 on the header select raised to BUFx4 for its 21 new loads. A
       legalizer that locks only the start cells of unchanged footprint shifts
       that cell or a neighbour in the filled database, so ``cells_moved`` is 1
       or more and the frozen placement fails.
     - high
     - Start cells change only by swaps of the same footprint (threshold
       voltage) and stay locked during legalization. Fill is removed only where
       new cells go, and new cells are sized freely.
     - frozen ``placement`` and ``cells_moved`` in the release run
   * - ECO-3
     - The 21 new flops on one nearby leaf exceed a leaf's load (up to 20
       registers on a BUFx12 leaf), which raises the clock-pin slew and that
       leaf's arrival against 12.6 ps of skew headroom (67.4 ps of 80 ps in run
       R18). The nearest leaves are
       clones of the record register's clock gate, which would gate the
       free-running ``round_bytes``.
     - medium
     - The new flops go on the nearest ungated ``core_clk`` leaves with room, at
       most 20 sinks a leaf (the fullest ungated leaf of release 1.0), spread
       over several leaves as needed.
     - clock tree report and the sign-off's clock checks on the ECO database;
       the sign-off's bench on the ECO's gate-level netlist

Review of the release 1.2 change
--------------------------------

The release 1.2 change, spare-cell islands added to release 1.1's routed
database as a layout-only change, was worked through against the plan's section
Release 1.2, the last release run, release 1.1's ECO stage and configuration and
the sign-off's frozen check. Instance count, SLVT share, drop and power, the
sign-off's logic checks on spares without loads, crossings and the load on the
tie cells held. Four faults were shown, and the plan's section Release 1.2
carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - Spare flops with data, scan input and scan enable all tied and on no
       chain fail the scan shift check, which lists every scan flop off a chain,
       and the floorplan check, which finds their SE off ``scan_en``. Both are
       own checks of every level, so release 1.2 could not be signed off.
     - high
     - Spare flops join the nearest chain of their clock, each ahead of the
       nearest chain flop with that flop's scan enable, as release 1.1's new
       registers did. Only their data input is tied, so a later fix changes only
       a spare flop's data input and output.
     - scan shift through every chain and the floorplan check on release 1.2's
       database
   * - SP-2
     - Release 1.2 is taped out from a run at 8 threads. A later metal-only fix
       from a clean checkout at the Makefile's default of 4 threads, or with
       another tool version, rebuilds other databases (they repeat only at one
       thread count), the islands land on other sites, the fix signs off
       against its own rebuild, and its metal misses the spares on silicon.
     - high
     - Make runs every stage up to each release's final database at 8 threads
       whatever ``THREADS`` says, the release run records the tool versions, and
       a digest of release 1.2's placed cells and GDS layers is committed and
       compared after every rebuild by the sign-off's ``rebuilt`` check.
     - ``rebuilt`` check of ``iseo_dss_eco2`` in the release run
   * - SP-3
     - The staging channel is already full by the placed-database rule that
       keeps room for five hold buffers on each macro input (182 um2 free
       against 192 um2 in run R18). The two staging islands either break that
       rule or move out of the channel, where the nearest sites lie about 47 um
       from its middle, beyond the 40 um reach.
     - medium
     - The staging islands stand in the channel and carry two more hold buffers
       and one more buffer each in place of a NAND2, a NOR2 and an inverter,
       since after tape-out that room can be used only through spares. The
       channel rule applies to placed databases only.
     - reach figure of the floorplan check and the spare list of release 1.2
   * - SP-4
     - The leaf rule bounds sinks but not distance. Only about a hundred leaves
       are ungated and the one beside the record register (``clk_leaf_80``)
       has been full since release 1.1, so an island there takes a distant
       leaf. A 60 um branch on M3 adds about 11 ps at the spare and slows the
       leaf's other sinks, against 12.6 ps of skew headroom; leaves without a
       span bound gave 69.6 ps of clock-pin slew at TT in run R08 against
       60 ps.
     - medium
     - A spare flop takes a leaf only if the leaf's sink span with the spare
       stays within the flow's 45 um, the island's flops stand at its side
       nearest such a leaf, and the stage stops if there is none.
     - clock tree report (insertion delay and skew) and clock-pin slew on
       release 1.2's database; leaf rule of the floorplan check

Review of the release 1.3 change
--------------------------------

The release 1.3 change, BUSY held after an APB reset until the first status
refresh that loads the fields, made in metal alone on release 1.2's spares, was
worked through against the plan's section Release 1.3. Driver reload with and
without a round, a START in the first cycle after an APB reset, the status
handshake in flight at the reset, power-up, four-state and random start
states, scan shift, the spare budget of ``apb_west``, the clock leaf and the
held base layers held. Five faults were shown, and the plan's section Release
1.3 carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO-1
     - After an APB reset a round runs. The core raises the status
       acknowledge and its reset falls just before an APB edge, so two edges
       later the registers see the acknowledge and the core reset together and
       a capture fires in the cycle where the fields take their reset. The new
       register would be set and BUSY read 0 for the rest of the core reset.
     - medium
     - The register is set only by a capture that loads the fields, one taken
       while the core is not seen in reset (``status_capture`` and
       ``core_running`` into the spare NAND2).
     - bench run ``busy_refresh`` of release 1.3's patched copy: a core reset
       falling in each ``core_clk`` cycle over the first status refresh after
       an APB reset, with STATUS read every cycle
   * - MO-2
     - An APB reset, then a core reset seen before any refresh. The
       specification's Registers text, Core reset alone and the start-table
       row for a core reset while BUSY = 1 said that BUSY clears and ABORTED is
       set, so a bench written from it would expect ABORTED = 1 and BUSY = 0.
       The APB reset alone text and its start-table row were stale too.
     - medium
     - ABORTED is defined on the round part of BUSY, the reset part does not
       clear on a core reset, and every place of the interface specification
       that states BUSY or ABORTED around a reset carries the release 1.3 rule.
     - bench run ``busy_order``: an APB reset and a core reset in both orders
       and overlapping, with BUSY, CLEARING and ABORTED checked; the
       specification's section Registers and its start table
   * - MO-3
     - The routing session of the earlier ECOs routes with M2 to M7, and the
       detailed router moves neighbours and clock trunks whatever their flags
       say (release 1.2 routed 271 nets and changed 485). The ``core_clk`` trunk
       on M6 and M7 passes ``apb_west``, so one moved segment fails the held
       layers, and a ceiling in release 1.2's ratio would expect other nets to
       change.
     - high
     - Every other net's wiring is held as fixed obstruction while only the
       fix's nets are routed with M4 as top layer, ``nets_rerouted`` is held to
       exactly the fix's 14 nets, and a routing marker or pin-contact hit stops
       the stage.
     - frozen check's held layers and ``nets_rerouted`` in the trial (R23) and
       the release runs (R24, R25); the marker and pin-contact stops seen on
       bad inputs by ``make eco3-tests-stage`` (R26)
   * - MO-4
     - Release 1.2 sets every spare dont-touch and the floorplan check requires
       it, so the first connection to a spare stops on dont-touch, or, with the
       flag cleared and left so, the spare rules fail on every used spare.
     - medium
     - The stage clears dont-touch on the named spares alone, rewires them and
       sets it again; the spare rules take the fix's list of used spares.
     - floorplan check's spare rules on release 1.3's database, and its bad
       test with a rewired spare that the list does not name
   * - MO-5
     - CI ran only the early sign-off on an ECO level, which runs no test. A
       patch that ORs the new register into the STATUS read but not into the
       START decision would land, and the failing bench case would show only in
       the release run.
     - medium
     - CI runs release 1.3's patched copy through the sign-off's lock, design
       and bench checks with mutants and coverage, and its four-state run, as it
       does release 1.1's.
     - CI steps ``eco3_rtl`` and ``eco3_xcheck``; bench runs ``reset_first``
       and ``round_bytes``, which failed a copy of the RTL whose START decision
       leaves out the new register (run by hand, not kept as a test)

Review of the release 2.0 plan
------------------------------

The plan for release 2.0, the 1.2 GHz grade, was worked through before the
grade was built, once against the budgets and limits of the faster clock and
once through the build and the release. Six faults were shown, and the plan's
section on the grade carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The grade's settings give 833 ps, but no stage reads a period from the
       settings. Every stage reads the functional constraints at 909 ps, the
       crossing and reset bounds are a literal 909 ps, synthesis aims at 700 ps
       and the sign-off's functional mode, which every level includes, names
       the same file. The grade would be placed, repaired and routed at 909 ps
       and fail its ``sdc`` check only after a full run.
     - high
     - One period variable, 909 ps unless a level's own constraints set
       another, feeds the clock, the crossing and reset bounds and the
       synthesis target; the grade sets 833 ps in its settings and its own
       constraints, which its own sign-off modes name, and every stage checks
       that the constraints' period is the settings' one.
     - the grade's synthesis, placement and early sign-off logs (R27); releases
       1.0 to 1.3 rebuilt byte-identical (R28, R29); ``tests/period_bad.sh``
   * - GR-2
     - The scan ports' functional budget was 40% of the period, which is
       333.2 ps at 833 ps, while the common sign-off file requires 363.6 ps, so
       the grade's ``sdc`` check fails, and 333.2 ps would move the controller's
       scan budget.
     - medium
     - The scan ports keep release 1.0's 363.6 ps at any period, like every
       other port budget.
     - ``sdc`` and ``constrained`` checks of ``iseo_dss_g12`` (R27, R30)
   * - GR-3
     - Moving a macro moves the pins derived from it, so ``[frozen]`` fails on
       pins and pin order, the floorplan check holds the macros to release
       1.0's places, and the island regions are coordinates. Release 1.2's
       reach was 38.3 um of 40 um on another placement, and the count check's
       58,000 leaves little for the grade's repair.
     - high
     - Macros and pins stay at release 1.0's places, since no path calls for a
       move; islands take the centre of their region's cells in the grade's own
       placement, and two islands are added where the grade's trees would
       exceed the reach; the grade's planned count is release 1.3's with the
       repair that its trial adds.
     - ``[frozen]`` ports, pins and pin order, the floorplan check with the
       grade's island table and the count check (R30)
   * - GR-4
     - Release 1.3 uses the twelve runs that the sign-off allows and the locked
       top of the bench dispatches them, so a test in a new file is never
       called, and a look-up stage whose in-flight exclusion missed the extra
       stage would go untested.
     - high
     - The grade's own tests come as one bench patch that adds test names to
       existing runs and new files and alters no release 1.3 test. The grade
       has no RTL change, so it has no new register or loop to test; the patch
       checks CLEARING after a core reset.
     - bench run ``clearing_window`` in the core reset run, which three
       damaged copies of the RTL fail (``make g12-tests-bench``), mutants and
       gate-level runs of the grade's sign-off
   * - GR-5
     - A full implementation takes 150 minutes with its checks (R18) and four
       levels 208 (R25), so five levels one after the other take about six
       hours, more than a session gives one run.
     - high
     - Make builds the grade's stages beside release 1.0's and signs it off
       beside the other levels; the routing stages take one lock, so two
       eight-thread routers never run at once. Closure works on the grade's
       own targets, and the five-level release run starts a session, after
       the grade's digest is committed.
     - R31: five levels built in 131 minutes, and the run ended after 208
       minutes on two faults of ``make signoff`` (shared test folder, five
       sign-offs filling the memory), both fixed. R32: the whole release run
       of five levels, at most two sign-offs at once, in 287 minutes at the
       start of a session, every level signed off
   * - GR-6
     - CI took 15 minutes alone and 20 beside a release run, and the grade adds
       a synthesis, a bench with mutants, a four-state run, a placement with the
       floorplan check and an early sign-off.
     - medium
     - The grade's steps run beside release 1.0's, and CI's time is measured on
       the commit that adds them.
     - CI's duration on that commit (README)
