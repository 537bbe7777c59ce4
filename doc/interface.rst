Iseo-DSS interface
==================

Iseo-DSS tracks which context lines of the 64 functions of the controller (one
physical function and 63 virtual functions) have been written, and streams the
changed lines to the migration DMA as compressed records. Each function owns 256
lines of 64 bytes held outside the block. A line address is 14 bits wide, with the
function in bits 13:8 and the line in bits 7:0.

This document gives everything that can be seen at the ports and registers of the
level ``iseo_dss`` in release 1.3. Release 2.0, the 1.2 GHz grade (level
``iseo_dss_g12``), has the function, ports and budgets of release 1.3 at a
shorter core clock period. Release 1.2 has the function of release 1.1.
Releases 1.0 to 1.2 differ in ``STATUS.BUSY`` and ``STATUS.ABORTED`` around an APB
reset, where the text names the releases, and release 1.0 also in the byte count
of the end-of-round record (see `End-of-round record`_). The internal organisation
is described in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 909 ps (1.1 GHz) in the functional mode, 833 ps (1.2 GHz) in
       release 2.0, 10 ns in scan shift.
       Every port except APB and the scan chain of the APB domain is sampled on
       its rising edge.
   * - ``apb_clk``
     - in
     - APB clock, 10 ns, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asynchronous at the pin.

Each reset passes a two-stage synchronizer in its own domain, and every flip-flop
has a synchronous reset. ``core_rst_n`` is also synchronized into the APB domain,
so that the registers can abandon a round start that the core will never take.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Limited by
   * - ``core_rst_n``
     - 4 ``apb_clk`` cycles (40 ns, 44 ``core_clk`` cycles)
     - the copy of the core reset in the APB domain must be seen before the
       reset ends; the core synchronizer and pipeline need only 3 core cycles
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles (40 ns)
     - synchronizer (2 cycles) plus one cycle of synchronous reset, with a
       cycle of margin for the asynchronous assertion

Both resets may be asserted and released in any order and at any time relative to
each other and to the clocks. Each clock must run during its reset. A core reset
of the minimum length is always seen by the registers, so it drops a START in
transfer and sets ABORTED whenever the round part of BUSY is set (see
`Registers`_). From release 1.3, whatever the order of the resets, BUSY reads 1
from an APB reset until the first status refresh taken while the core is out of
reset, and a core reset seen before that refresh leaves ABORTED at 0.

Core reset alone
~~~~~~~~~~~~~~~~

When the synchronized core reset takes effect:

* a running round is aborted, and the pending read requests, staged lines and
  buffered record beats are discarded;
* ``rdreq_valid`` and ``rec_tvalid`` go low;
* updates and returns are ignored, and returns are not counted as errors;
* the generations of all functions restart at 0.

When the reset ends, the tag store is cleared to 0 in 256 ``core_clk`` cycles
(the tag clear). During the clear, updates are dropped, no read is issued, returns
are ignored without being counted and round starts are held. At the ports the
clear drops updates in cycles E to E+255 and ignores returns in cycles E to
E+254, where E is the first cycle of the abort beat. Since the return
latency is bounded (see `Read return`_), every return for a read issued before the
reset arrives during the reset or the clear.

The first beat on the record stream after a core reset is the abort beat (see
`Abort beat`_). It is presented from the first cycle after the synchronized
reset ends, so that a DMA that was left inside a record can find the next record
boundary.

The registers see the core reset through their own synchronizer. If a round was
running or a START was in transfer (the round part of ``STATUS.BUSY`` is set), that
part clears and ``STATUS.ABORTED`` is set. From release 1.3 the reset part of BUSY,
which an APB reset sets until its first status refresh, does not clear on a core
reset. After an APB reset that no refresh has followed, BUSY therefore stays 1 and
ABORTED stays 0 through the core reset, and BUSY clears at the first refresh after
the registers see the core reset end. CLEARING shows the reason meanwhile. In
releases 1.0 to 1.2 BUSY reads 0 in that case, from the APB reset until the first
refresh after the core reset ends. A START that the registers accepted before they
saw the reset is dropped and never starts a round, since the core takes no start
before the tag clear ends. No round runs after a core reset until software
writes START again. The first round after the reset that selects a function
sends all lines of that function, whatever ``FULL`` holds (see `Rounds`_).

APB reset alone
~~~~~~~~~~~~~~~

The APB reset returns the registers to their reset values. A running round is not
affected: it finishes with the mask and full bits that it took at its start. A
START still in transfer when the APB reset takes effect may start a round or may
be lost, and the status refresh that follows shows which. ``STATUS`` and
``ROUND_INFO`` show the state of the core from the first status refresh after the
reset, at most 24 ``apb_clk`` cycles after it ends or after the registers see the
end of a core reset, whichever is later. The refresh is requested only after the
reset and crosses to the core and back, so it is taken no earlier than four
``apb_clk`` cycles after the synchronized reset ends. Before it the fields read as
0, with two exceptions. CLEARING also shows a core reset that the registers see
through their own synchronizer. From release 1.3 BUSY reads 1 until that refresh,
so software waits for BUSY = 0 as after its own START, and a START written before
it is refused. In releases 1.0 to 1.2 BUSY reads 0 until that refresh, even while a
round still runs in the core.

While either domain is in reset, no port of that domain accepts a transfer:
``apb_pready`` stays low, and the core drops updates and returns and does not
assert ``rdreq_valid`` or ``rec_tvalid``. A beat can still be transferred up to
the second ``core_clk`` edge after ``core_rst_n`` falls and a read request up to
the third, and an APB transfer can end up to the third ``apb_clk`` edge after
``apb_rst_n`` falls. These transfers belong to the state before the reset.

The synchronized APB reset ends two ``apb_clk`` edges after ``apb_rst_n`` rises.
A transfer whose setup phase is in the first cycle after the pin rises therefore
has up to three wait states instead of two. From release 1.3 that transfer reads
BUSY = 1, and a START written there is refused with ``apb_pslverr``, whether or not
a round runs in the core. In releases 1.0 to 1.2 it reads BUSY = 0 and a START
there is accepted.

Update lanes
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``upd_valid``
     - 4
     - in
     - Bit n reports a context write on lane n in this cycle.
   * - ``upd_addr``
     - 56
     - in
     - Line address of lane n in bits 14n+13:14n.

The lanes have no backpressure. An update is accepted in every cycle in which its
valid bit is high, except during a core reset and the tag clear. Lane n carries
only lines whose address bits 3:2 equal n, that is lines of tag banks 4n to 4n+3,
and carries at most one update every two cycles. The block does not check either
rule; bits 3:2 of the address are not used, and an update in the cycle after
another on the same lane gives undefined stamps on that lane's banks.

Every update marks its line as written. The rules in `Rounds`_ decide in which
round the line is sent. Two updates to lines that share a tag word (the same bank
and word, that is the same address bits 13:6 and 3:0), on one lane in cycles t
and t+2, both take effect. An update accepted in cycle t is seen by the scan
from cycle t+6 on.

Rounds
------

Each function f has an 8-bit write generation ``gen[f]``, and each line an 8-bit
stamp. A round is started by software with a 64-bit function mask (``MASK``) and
a 64-bit full mask (``FULL``), both taken when the round starts. The start
increments ``gen[f]`` of every function in the mask, modulo 256.

The round then scans the stamps of all 16,384 lines once. A line of function f is
sent in the round when f is in the mask and either its stamp equals ``gen[f]`` or
f is full in the round. Lines of functions outside the mask are never sent.

Function f is full in a round when bit f of ``FULL`` is set or f is still
pending. Every function becomes pending at a core reset, and stays pending until
the start of the first round whose mask selects it. A function's first round
after a core reset therefore sends all 256 of its lines, however many rounds
without it come first. A round aborted by a core reset leaves its functions
pending again, since the reset sets every function pending.

An update to a line of function f writes its stamp when it is written back to
its tag word, four or five cycles after it is accepted. The stamp is:

* ``gen[f]`` when a round is running, f is in its mask, and the scan has not yet
  read the line's tag word;
* ``gen[f]`` + 1 otherwise (no round running, f not in the mask, or the word
  already read).

All three conditions are taken as they stand just before the write-back. A
round that starts at the write-back or later finds the update already written.
"Already read" is decided by the order of the update's write and the scan's read
on the tag bank. In consequence:

* a line written before the scan reads its word goes out in the running round;
* a line written after the scan has read its word goes out in the next round that
  selects its function, however many rounds without that function pass between;
* a line is sent at most once a round.

A stamp aliases when its function has had 256 rounds with no write to the line,
and the line is then sent once more. Since all stamps are 0 after a core reset,
the lines of a function that is never written after the reset are all sent again
in the function's 256th round. No written line is ever lost by aliasing.

The 16 tag banks are scanned side by side, each at up to one tag word a cycle.
Updates to a bank or a full read path can hold a bank up, so that it falls
behind the others. The banks share one generation look-up, which serves the
lowest function that any bank is waiting for first. The bank furthest behind
therefore scans at full rate, and the banks ahead of it slow down until it has
caught up with them.

A round ends when every selected line has been sent and its end-of-round record has
left the block on the record stream. ``STATUS.BUSY`` then clears.

Read request
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rdreq_valid``
     - 1
     - out
     - A line read is requested.
   * - ``rdreq_ready``
     - 1
     - in
     - The controller takes the request in this cycle.
   * - ``rdreq_addr``
     - 14
     - out
     - Line address.
   * - ``rdreq_tag``
     - 5
     - out
     - Tag of the read, returned with its data.

A request is transferred in each cycle in which ``rdreq_valid`` and
``rdreq_ready`` are both high. Once ``rdreq_valid`` is high, it stays high with
address and tag unchanged until the transfer, except that a core reset withdraws
it. ``rdreq_ready`` may change in any cycle and may be high without a request.

At most 32 reads are outstanding, one for each tag. A tag is outstanding from its
transfer until its return. A tag is free when it is not outstanding and its read
did not return in the last two cycles. Each new request carries the lowest tag
that is free in the cycle in which it first stands on ``rdreq_valid``, so a read
that is slow to return holds back no other tag. Each line selected in a round is
requested once in that round. The order of requests within a round is not
specified.

``rdreq_ready`` drives the request port registers directly, and its input delay
budget is the interface's 360 ps.

Read return
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rdret_valid``
     - 1
     - in
     - Read data returns in this cycle.
   * - ``rdret_tag``
     - 5
     - in
     - Tag of the read.
   * - ``rdret_data``
     - 512
     - in
     - The 64-byte line, byte i in bits 8i+7:8i, 32-bit word j in bits 32j+31:32j.

Returns have no backpressure and may come in any order, one per cycle at most.
The controller returns every read at least one cycle and at most 200 ``core_clk``
cycles after its request transfer (the return latency bound). The block operates
correctly at any latency within this bound.

At 8 compressor lanes the line-rate goal is one line every two cycles,
sustained up to a return latency of 61 cycles and not beyond, since each of the
32 tags must then complete its round trip within 64 cycles. At 16 lanes it is
one line a cycle, sustained up to 29 cycles, a round trip of 32 cycles. A tag
returned in cycle r is free for issue from cycle r+3 (return register, tag freed,
request port register), so it can be on ``rdreq_valid`` again from cycle r+3. At
a longer latency the block stays correct and issues at most 32 reads in every
latency + 3 cycles. Records longer than 64 bytes on average at 8 lanes, or 32
bytes at 16 lanes, lower the rate to what the stream carries.

A return whose tag is outstanding completes that read, and the tag is free again
three cycles later. A tag waiting on the request port is not yet outstanding. A
return in the cycle in which its tag's request transfers has an unknown tag. A
return whose tag is not outstanding is dropped and counted in ``RET_ERRORS``,
except during a core reset and the tag clear, when returns are ignored without
being counted (see `Core reset alone`_ for the cycles). It also sets the error
flag of the running round's end-of-round record if it arrives while a read of the
round is outstanding or waiting on the request port. After the round's last read
has returned, the flag is set by an unknown return that arrives before the scan
has ended and up to two cycles after that return, and by no later one. The scan's
end is not seen at the ports, so for such a return the order is free.

Lines are encoded and sent in the order in which their returns arrive.

Record stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rec_tvalid``
     - 1
     - out
     - A beat is presented.
   * - ``rec_tready``
     - 1
     - in
     - The DMA takes the beat in this cycle.
   * - ``rec_tdata``
     - 256
     - out
     - Stream bytes, byte i in bits 8i+7:8i; byte 0 comes first.
   * - ``rec_tkeep``
     - 32
     - out
     - Bit i marks byte i as valid.
   * - ``rec_tlast``
     - 1
     - out
     - The beat ends a round (end-of-round record) or is the abort beat.

The stream follows AXI4-Stream. A beat is transferred in each cycle in which
``rec_tvalid`` and ``rec_tready`` are both high, and once presented it stays
unchanged until then, except that a core reset withdraws it.

Records are packed back to back with no padding, so every beat of a round carries
32 valid bytes (``rec_tkeep`` all ones) except the last. The last beat of a round
carries the end of its end-of-round record, with ``rec_tlast`` high and
``rec_tkeep`` marking the valid bytes from byte 0. The next round starts on a new
beat. With ``rec_tready`` held high, a beat is transferred in every cycle while
records are available.

``rec_tready`` drives the stream's port registers directly, and its input delay
budget is 320 ps.

Record format
~~~~~~~~~~~~~

Every record starts with an 8-byte header, a 64-bit little-endian word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Line record
     - End-of-round record
   * - 1:0
     - type
     - 1
     - 2
   * - 15:2
     - address
     - line address
     - 0
   * - 63:16
     - codes
     - code of word i in bits 16+3i+2:16+3i
     - see below

The payload of a line record follows its header, word by word from word 0 to word
15. Each word gets the first code in this list that applies to it:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Applies when
     - Payload bytes
   * - 0
     - zero
     - the word is 0
     - 0
   * - 1
     - repeat
     - the word equals the word before it in the line (not for word 0)
     - 0
   * - 2
     - byte
     - bits 31:7 of the word are all equal
     - 1, bits 7:0
   * - 3
     - halfword
     - bits 31:15 of the word are all equal
     - 2, bits 15:0
   * - 4
     - raw
     - always
     - 4, bits 31:0

Payload bytes are sent least significant first. A line record is therefore 8 to
72 bytes long. Codes 5 to 7 are not used, and records of types 0 and 3 are never
sent.

End-of-round record
~~~~~~~~~~~~~~~~~~~

Each round ends with an 8-byte record of type 2. Its fields within bits 63:16:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Sent from
   * - 31:16
     - number of line records sent in the round
     - release 1.0
   * - 39:32
     - round number, counted from 1 after a core reset, modulo 256
     - release 1.0
   * - 40
     - a return with an unknown tag was dropped during the round
     - release 1.0
   * - 61:41
     - number of bytes of the round's line records, each counted as its header
       and payload (8 + payload bytes), with the end-of-round record itself
       excluded
     - release 1.1
   * - 63:62
     - 0
     - release 1.0

Release 1.0 sends 0 in bits 63:41. A round without line records has a byte count
of 0, and the largest count is 1,179,648 (16,384 line records of 72 bytes). A
round aborted by a core reset sends no end-of-round record, and the next round
counts its bytes from 0.

The beat that carries its last byte has ``rec_tlast`` set. A round that selects no
line consists of its end-of-round record alone.

Abort beat
~~~~~~~~~~

After every core reset, power-up included, the first beat is the abort beat:
``rec_tlast`` high, ``rec_tkeep`` all zero and ``rec_tdata`` zero, a beat of null
bytes in AXI4-Stream terms. It carries no record. Every other beat with
``rec_tlast`` high ends an end-of-round record and has at least one valid byte,
so a DMA recognises the abort beat in any parser state, inside a record or
between records. A DMA that meets it discards the partial round and treats the
next beat as the start of a record. Any stream logic between the block and the
DMA must pass the abort beat, although all its bytes are null.

APB
---

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``apb_psel``
     - 1
     - in
     - Select.
   * - ``apb_penable``
     - 1
     - in
     - Access phase.
   * - ``apb_pwrite``
     - 1
     - in
     - Write.
   * - ``apb_paddr``
     - 12
     - in
     - Byte address; bits 1:0 are ignored.
   * - ``apb_pwdata``
     - 32
     - in
     - Write data.
   * - ``apb_prdata``
     - 32
     - out
     - Read data, valid while ``apb_pready`` is high.
   * - ``apb_pready``
     - 1
     - out
     - Ends the access phase.
   * - ``apb_pslverr``
     - 1
     - out
     - Error, valid while ``apb_pready`` is high.

The slave follows APB3 and is clocked by ``apb_clk``. ``apb_rst_n`` is the bus
reset (PRESETn) and also resets the APB master, which abandons a transfer in
progress and begins the next one with a setup phase after the reset. The slave's
inputs and outputs are registered, so every transfer has two wait states:
``apb_pready`` is high in the third cycle of the access phase, for one cycle.
``apb_prdata`` is 0 on writes.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - W
     - 0
     - Bit 0 START: writing 1 starts a round. Reads as 0.
   * - 0x004
     - ``STATUS``
     - R, bit 2 W1C
     - 1 (0 in releases 1.0 to 1.2)
     - Bit 0 BUSY, bit 1 CLEARING, bit 2 ABORTED; other bits 0.
   * - 0x008
     - ``MASK_LO``
     - RW
     - 0
     - Function mask, functions 31 to 0.
   * - 0x00C
     - ``MASK_HI``
     - RW
     - 0
     - Function mask, functions 63 to 32.
   * - 0x010
     - ``FULL_LO``
     - RW
     - 0
     - Full bits, functions 31 to 0.
   * - 0x014
     - ``FULL_HI``
     - RW
     - 0
     - Full bits, functions 63 to 32.
   * - 0x018
     - ``ROUND_INFO``
     - R
     - 0
     - Bits 15:0 line records of the last finished round, bits 23:16 its round
       number, bits 31:24 0.
   * - 0x01C
     - ``RET_ERRORS``
     - R
     - 0
     - Returns dropped for an unknown tag since the last core reset, saturating
       at 65,535, in bits 15:0.

An access to any other offset reads 0, writes nothing and ends with
``apb_pslverr`` high. Writes to read-only registers and bits are ignored without
an error.

BUSY has two parts and reads 1 while either is set. The round part is set by an
accepted START or by a status refresh that shows a round running, and stays set
while the start is in transfer to the core and while the latest status refresh
shows the round running. From release 1.3 the reset part is set by an APB reset,
power-up included, and cleared by the first status refresh that loads the status
fields, that is the first refresh taken while the registers do not see the core in
reset. A refresh taken in the cycle in which they first see a core reset loads
nothing and leaves the reset part set. No refresh loads the fields while the core
is in reset, so after an APB reset BUSY stays 1 until the core reset has ended,
and at power-up until the first refresh after both resets. Releases 1.0 to 1.2
have no reset part, and there BUSY reads 0 after an APB reset until the first
refresh.

CLEARING shows that the core is in reset or running the tag clear, as the registers
see it: it reads 1 while they see the core in reset, and from the cycle in which
they see the reset end it reads the tag clear as the status fields hold it. Those
fields are cleared by the core reset, so CLEARING reads 0 from that cycle until the
first status refresh after it, although the tag clear runs; each refresh from then
on shows whether the tag clear still runs. This holds in every release. A START
written in that window with BUSY = 0 is accepted, and its round starts when the tag
clear ends (see `Round start and configuration`_). ABORTED is set when the registers
see a core reset while the round part of BUSY is set, and is cleared by writing 1 to
bit 2 of ``STATUS`` or by an APB reset. An APB reset followed by a core reset that
the registers see before the first refresh therefore leaves ABORTED at 0 in release
1.3, since neither a START nor a refresh sets the round part in between.

The status fields that come from the core (BUSY's round part, CLEARING,
``ROUND_INFO`` and ``RET_ERRORS``) are refreshed at least every 24 ``apb_clk``
cycles while the core is out of reset. Each refresh loads the state of the core
as it stood at most 5 ``apb_clk`` cycles earlier. A refresh that shows the round
over clears the round part only once it was taken after the core took the start.

Round start and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START written with BUSY = 0 and the core not in reset
     - Accepted. ``MASK`` and ``FULL`` are copied at that write and carried to
       the core with the start. The round starts at most 16 ``apb_clk`` cycles
       later, or when the tag clear ends if that is later.
   * - START written with BUSY = 1
     - Ignored; the write ends with ``apb_pslverr`` high.
   * - START written while the registers see the core in reset
     - Ignored; the write ends with ``apb_pslverr`` high.
   * - START written after an APB reset and before its first status refresh
       (within 24 cycles of the reset's end while the core is out of reset)
     - Release 1.3: refused with ``apb_pslverr``, since BUSY reads 1 until that
       refresh, whether or not a round still runs in the core. Releases 1.0 to
       1.2: accepted, since BUSY reads 0 until that refresh, and if a round still
       runs the core takes the start when it ends.
   * - Write to ``MASK`` or ``FULL`` during a round
     - Takes effect at the next START. The running round keeps its copy.
   * - Core reset while BUSY = 1
     - The round is aborted, or never starts if the core had not taken the
       START. If the round part of BUSY is set, it clears and ABORTED is set.
       If BUSY is 1 only from an APB reset that no refresh has followed
       (release 1.3), ABORTED stays 0 and BUSY stays 1 until the first refresh
       after the core reset ends. Software writes START again once BUSY reads 0.
   * - APB reset during a round
     - The round finishes. Release 1.3: BUSY reads 1 from the reset until a
       refresh shows the round over. Releases 1.0 to 1.2: BUSY reads 0 until
       the first status refresh, then 1 until a refresh shows the round over.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Update and scan on one tag bank in one cycle
     - The update goes first and the scan waits. The scan reads the word with
       the update merged if the update's write comes first on the bank.
   * - Update and round start in nearby cycles
     - The line is sent once, in the starting round or in the next round that
       selects its function. The core cycle of the start cannot be seen at the
       ports, so which of the two is free.
   * - Two updates to one tag word (same lane, cycles t and t+2)
     - Both stamps are merged; neither is lost.
   * - Updates to one bank in every other cycle for a long time
     - Each update reads and writes the bank, so at this rate the bank has no
       free cycle. Its scan, and with it the round, waits until the updates to
       that bank slow down. The requirements allow this, and no line is lost.
   * - Return and line read on one staging pair
     - The return is written first, and the read waits one cycle. No line is
       lost or reordered.
   * - Record write and stream read on one output buffer macro
     - The stream read goes first, and the write waits one cycle.
   * - APB write during a round
     - See `Round start and configuration`_.
   * - START while a round drains
     - Ignored with ``apb_pslverr`` (BUSY is still set).
   * - Return with an unknown tag
     - Dropped and counted; the round goes on.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable; 0 in the functional mode. It also opens every clock
       gate.
   * - ``scan_core_in``
     - 16
     - in
     - Inputs of the 16 chains of the core domain.
   * - ``scan_core_out``
     - 16
     - out
     - Outputs of the 16 chains of the core domain.
   * - ``scan_apb_in``
     - 1
     - in
     - Input of the chain of the APB domain.
   * - ``scan_apb_out``
     - 1
     - out
     - Output of the chain of the APB domain.

The chains are stitched after synthesis. In the RTL the chain outputs are tied
low. In the scan shift mode (``scan_en`` = 1) both clocks run at 100 MHz.

Timing budgets
--------------

Port delays count from the mean clock arrival at the block's registers, with
propagated clocks, and not from the clock pins. Every port register is clocked
at that arrival within the tolerance of the sign-off's skew check, so a budget is
the time outside the block between a register of the top and the block's port
register, both clocked at that arrival. The top must clock the registers that
face these ports at the same arrival, within the 80 ps skew budget. The arrival
to balance to is the block's insertion delay of each clock at each corner, which
the runs record of the clock-tree run gives (see Iseo-DSS runs). The budgets
below are at the slow corner, and every input has a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``upd_*``
     - 410 ps
     -
   * - ``rdret_*``
     - 450 ps
     -
   * - ``rdreq_*``
     - 360 ps (``rdreq_ready``)
     - 360 ps
   * - ``rec_*``
     - 320 ps (``rec_tready``)
     - 320 ps
   * - ``apb_p*``
     - 4 ns
     - 4 ns
