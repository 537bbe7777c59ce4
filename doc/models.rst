Iseo-DSS protocol models
========================

Two Murphi models check the protocol of Iseo-DSS before its RTL is trusted. The
message model covers the read requests, read returns, round starts, core resets
and the record stream between the block, the memory side and the migration DMA.
The tag pipeline model covers one tag bank cycle by cycle, with the update
read-modify-write, the scanner and the per-function generations. Both are
explicit-state models checked with rumur (Debian package ``rumur``) at the
smallest size at which requests collide. They live in ``model/``.

Running the models
------------------

``make -C model model`` generates each checker with rumur, compiles it with
``cc -std=c11 -O2 -mcx16`` and runs it with two threads. The target fails when a
checker reports an error, or when it has not finished after 300 s
(``TIME_LIMIT``). Checkers, logs and error traces are written to
``build/model/``. Rumur must be installed beforehand.

.. list-table::
   :header-rows: 1

   * - Target
     - Outcome
   * - ``model``
     - runs both models, must pass
   * - ``messages``, ``tag_pipeline``
     - runs one model, must pass
   * - ``alternatives``
     - runs the tag pipeline model with the stamp chosen in the merge cycle,
       must pass
   * - ``broken-NAME``
     - runs one broken variant, must fail (see `Broken variants`_)
   * - ``broken``
     - runs every broken variant and reports how many failed; it always exits
       with an error

Results
-------

Both models were run with ``make -C model model`` on the project's build machine
(AMD EPYC, two threads). Run times include the liveness pass.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - messages
     - 368,208
     - 2,000,474
     - 5 s
     - no error
   * - tag pipeline
     - 2,449,085
     - 17,783,206
     - 150 s
     - no error
   * - tag pipeline, stamp chosen in the merge cycle (``alternatives``)
     - 2,449,085
     - 17,783,206
     - 145 s
     - no error

Message model
-------------

The model holds four lines, two tags, three staging slots and three beats of
output buffer. A round selects any subset of the four lines, and the picker
requests them in any order, each with the lowest free tag. The memory side takes
a request whenever it is presented, keeps its own record of the tags it holds and
returns them in any order with the line's own address as data. It may also
return a tag that it does not hold at any time. A line record takes two beats
(header and payload), so a core reset can leave the DMA inside a record. The
end-of-round record and the abort beat take one beat each.

Time is counted in ticks, each standing for many core cycles. The memory must
return every read within 2 ticks of its transfer (the return latency bound), and
the tag clear lasts 3 ticks. The two numbers stand for the 200-cycle bound and the
256-cycle clear in the Iseo-DSS interface, Clocks and resets.

A message that the receiving side does not expect is an error. The checks are
listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - the memory never receives a tag that it still holds
     - ownership
   * - outside reset and clear, the block's outstanding tags are exactly the
       tags the memory holds, each with the same address
     - ownership
   * - no read is issued outside a round, so none during the clear
     - order
   * - a return always finds a staging slot
     - ownership
   * - only returns whose tag the memory does not hold are counted in
       ``RET_ERRORS``; returns ignored in reset and clear are not
     - data
   * - every payload carries the data of the line named in its header
     - data
   * - line records leave in the order in which their returns arrived
     - order
   * - a line record belongs to the running round and is sent once in it
     - data
   * - the end-of-round record follows every line of its round, with the line
       count and the error flag that the round earned
     - order
   * - after a core reset the first beat is the abort beat, and an abort
       beat follows only a reset
     - order
   * - the DMA never takes a header as payload or a payload without a header
     - order
   * - from every state, with no further reset, the running round ends and the
       abort beat reaches the DMA
     - deadlock

The model leaves out the APB side and the crossing of the round start (a START is
one event, held during the clear and dropped by a reset), the APB reset, the
stamps and the update path (covered by the tag pipeline model), record packing
across beats, the ready handshakes cycle by cycle (DR-2), the compressor's rate,
and the full counts of 32 tags and 128 slots. A return in the same cycle as the
transfer of its tag is outside the model, because the interface gives no minimum
return latency.

Decisions taken in the message model:

* A tag is outstanding from the transfer of its request, not from its
  allocation. A return that carries the tag now waiting on ``rdreq_tag`` is
  dropped and counted.
* The error flag of the end-of-round record covers unknown-tag returns that
  arrive before the last read of the round has returned (``eor_valid``). Later
  ones, until the end-of-round beat is transferred, are counted in
  ``RET_ERRORS`` only.
* A START taken during the tag clear is held until the clear ends. A core reset
  drops a held START.
* A read is issued only while the staging slots cover every read in flight, the
  one on the port included, plus the staged lines.
* The end-of-round record is appended once every read of the round has returned
  and the staged lines have left for the compressor.

Tag pipeline model
------------------

The model holds one tag bank of two words with two stamps each. Word w holds the
two lines of function w, so the two functions have their own generations and
the round mask selects either, both or neither. One update lane feeds the bank
at most once every two cycles, and the scanner shares the bank port. Every rule
firing is one clock edge, with the update, the round start with its mask and
full bits, and the scanner's stall as free inputs of that cycle.

The pipeline follows the planned update path. The port register captures the
update at t+1, the SRAM read is at t+2, the tag read register captures it at t+3
and the merged word is written at t+4. The bank port serves the update write,
then the update read, then the scan read, so an update read that meets the
previous write waits one cycle and moves the write to t+5. The merge takes the
word from the write register when the previous edge wrote the same word
(write-to-read bypass). A round start increments ``gen[f]`` of the selected
functions and restarts the scan pointer. After the last word is read the round
drains for any number of cycles before it ends.

A reference runs beside the pipeline and applies the rule of the Iseo-DSS
interface, Rounds, at each write. A write that comes before the scan read of its
word in a round selecting its function is owed in that round, and any other
write is owed in the next round that selects its function. The reference also
keeps the stamp that the rule gives.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - a line owed in the round is sent when its word is read (no lost line),
       also across rounds that leave its function out (DR-1)
     - data
   * - no line is sent twice in a round
     - data
   * - every scan result equals the one the reference stamp gives, so a line is
       sent again only when its stamp aliases or its full bit is set
     - data
   * - a scan read at edge t+6 or later sees every update accepted in cycle t
     - order
   * - every update is written back by t+5
     - order
   * - the lane's port register is never overwritten
     - ownership
   * - from every state a round ends (no deadlock)
     - deadlock

Generations and stamps are 2 bits wide, so a stamp aliases after 4 rounds of its
function instead of 256, and the reference expects that extra send. Since only
the difference between a stamp and its generation matters, the model rebases
each function's stamps to its generation at every edge.

The model leaves out the other 15 banks and 3 lanes, which share no port and no
state with this bank except the generations, the words beyond two and the stamps
beyond two per word, the tag clear (no update and no round runs during it), the
picker and the read requests (covered by the message model), core reset, and
updates on one lane in consecutive cycles, whose stamps the interface leaves
undefined.

Decisions taken in the tag pipeline model:

* The stamp is chosen in the read data cycle, between the SRAM read and the tag
  read register, from one snapshot of ``gen[f]``, the round mask, the round state
  and the scan pointer. A scan read of the word at the next edge counts as a read
  before the write. A round start between that cycle and the write does no harm,
  because the stamp ``gen[f]`` + 1 chosen before the start equals the new
  ``gen[f]``. Choosing the stamp in the merge cycle instead passes as well.
* The write register holds the word written at the previous edge only. That is
  the only write that can fall between an update's read and its merge.
* A write at the edge of a round start is decided with the state before the
  start, and its line goes out in the new round when its function is selected.
* The scanner's hit buffer and the picker appear only as a free stall of the
  scan read.
* A full bit sends every line of its function and leaves the stamps unchanged.

Findings
--------

The planned update path looks up ``gen[f]`` at t+1 but decides between
``gen[f]`` and ``gen[f]`` + 1 from the round state at the write. A round start
between the two loses the line. The counterexample (``broken-early-generation``)
runs as follows, with no round running.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - t+1
     - update to a line of function f captured in the port register
   * - t+2
     - SRAM read, ``gen[f]`` = g looked up
   * - t+3
     - round start selecting f takes effect, ``gen[f]`` becomes g+1
   * - t+4
     - write back with stamp g, since f is selected and its word not yet read
   * - t+5
     - scan read of the word finds g, not g+1, so the line is not sent
   * - next rounds
     - the scan looks for g+2 and later, so the line is lost until the
       generation wraps

The stamp must therefore be chosen from one snapshot of the generation and the
round state, as in the first decision above. The other decisions in the message
model are choices the interface left open. The end-of-round error flag in
particular is described there as covering returns during the running round,
which lasts until the end-of-round beat is transferred, while the flag is
already fixed when the last read returns.

Broken variants
---------------

Each variant changes one constant of a model and must fail. ``make -C model
broken`` runs them all and reports that every one failed. State counts of a
failing run vary slightly between runs, since the two threads share the search.

.. list-table::
   :header-rows: 1

   * - Target
     - Change
     - Error reported
   * - ``broken-clear``
     - the tag clear lasts 2 ticks, no longer than the latency bound (DR-6)
     - block and memory disagree on a tag after the clear
   * - ``broken-abort``
     - no abort beat after a core reset (DR-5)
     - a record after a core reset ahead of the abort beat
   * - ``broken-tag-table``
     - a tag counts as outstanding from its allocation
     - a return with the tag waiting on the port is taken as data, not counted
   * - ``broken-bypass``
     - no write-to-read bypass
     - line lost
   * - ``broken-stamp``
     - every update stamps ``gen[f]``
     - line lost
   * - ``broken-global-generation``
     - every round start advances the generations of all functions (DR-1)
     - line lost
   * - ``broken-early-generation``
     - the generation is looked up at the SRAM read, as planned
     - line lost
