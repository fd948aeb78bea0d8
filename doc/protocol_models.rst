Protocol models
===============

The retry protocol of the link, the pipeline that carries it, and link
training after a restart are checked with three Murphi models, and the flit
format is held in a Python reference model that also writes the test
vectors. The models follow the specification,
sections Link protocol and Lanes and pattern flits. Each model is cut to a
size at which requests still collide: 3-bit sequence numbers, windows of two
or four entries, a few flits in each direction and at most two faults.

You run them with:

.. code-block:: sh

   make model                          # every Murphi model, about 11.5 minutes
   model/run.sh link                   # the link message model alone
   model/run.sh train                  # the training and restart model alone
   model/run.sh window                 # the pipeline model alone
   python3 model/elvan_ref.py --check  # flit model self-test and vector check
   python3 model/elvan_ref.py --write  # rewrite the vectors in tests/cases

``model/run.sh`` needs ``rumur`` (Debian package ``rumur``) and ``gcc``. It
writes one source file per run with the run's constants set, compiles the
verifiers with ``-O2 -mcx16``, four at a time, and then runs them one after the
other on four threads. Sources, verifiers and traces stay in ``build/model``.
Each run prints one line: ``pass`` with its state count, or ``fails as
expected`` for a counterexample run. A run that does not end as expected, or
ends with no result within 300 s, prints ``MISS`` and makes the script exit
with status 1. Set ``MODEL_THREADS`` to change the thread count.

Link message model
------------------

``model/link_messages.m`` has two nodes, each with a transmitter and a
receiver, and one channel in each direction that holds up to two flits in
order. Node 0 sends requests, which cost a credit, and node 1 sends responses,
which may hold the partner's window head while its skid buffer is full. Every
data flit carries the piggyback fields. A rule is one event: a flit sent,
received, corrupted or lost, a flit released from the window, a dispatch queue
entry freed, a timer expiry, a lane failure or a lane-domain reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size in the model
   * - Traffic
     - 3 requests and 1 response in the retry run, 2 requests in the lanes
       run
   * - Sequence numbers
     - 3 bits, starting at 6 or 7, so that sequence numbers, pointers and
       timestamps wrap within a run
   * - Window and replay buffer
     - 2 entries each, indexed by the low bit of the sequence number
   * - Pointers in the piggyback fields
     - 2 bits (twice the window, as 9 bits are for 256 entries), widened
       against the node's own next sequence number
   * - Request credits
     - one pool of 2 entries, cumulative count modulo 4
   * - R skid buffer
     - 1 entry
   * - Lanes
     - 3 physical lanes, 2 active and a spare
   * - Recovery
     - 2 consecutive CRC failures (3 in the retry run), a TRAIN run as one
       flit, a marker countdown of 1 to 0, retry limit 2
   * - Faults
     - at most 2 in a run: a corrupted data or CTRL flit, a lost pattern flit,
       a dead lane, a lane reaching its error threshold, a lane-domain reset

The model checks, in every reachable state:

* every flit is released exactly once and in order (each flit carries its own
  number, and a wrapped or repeated number shows at the window head),
* a replay entry is freed only after its flit has been received, and a new
  flit never overwrites an entry that is not acknowledged,
* credits never go negative or above the queue size, and the request queue
  never overflows,
* the ACK and release pointers never move backwards and never pass the
  partner's real pointers,
* a received sequence number lies in [head - 2, head + 1] and a NAK names only
  flits that were sent,
* the link goes down through the retry limit only when a fault disturbed the
  replay before the last expiry,
* recovery never ends with the two ends of a direction on different lane
  maps,
* from every state the link can still deliver every flit and return every
  credit, or it is legitimately down (a Rumur liveness property).

A flit or pattern flit that its receiver does not expect in its state stops
the check, unless the specification or a decision below says that it is
ignored.

The model leaves out IDLE and SKIP flits (an idle slot on a failed lane is one
event that fails its CRC), bursts, WSTRB flits, the two IDLE flits after the
marker, the recovery timeout, replay parity errors, ``CTRL.link_enable``,
per-lane error attribution (a lane reaching its threshold is one event), and
retraining after the link goes down, which ends a run (the training and restart
model covers it). The replay timer expires
only when no flit or owed CTRL flit could still move the ACK pointer and both
lane maps work, because a real timeout is longer than a round trip and than
the four failures that start recovery. The refresh CTRL flit after 256 cycles
without a PB is sent only while the partner holds older values and nothing
else from the node is in flight. The holdoffs of 64 and 256 cycles after
a TRAIN run and a marker sequence are left out, so stale RECOVER flits and
requests are always answered, which only adds behaviour.

Window and replay pipeline model
--------------------------------

``model/window_pipeline.m`` follows one direction cycle by cycle. One rule
firing is one clock cycle, and its parameters are the inputs of that cycle: a
new flit offered, the flit on the lanes corrupted, a CTRL flit sent back, an R
beat accepted by the AXI master, and the replay timer expiring.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage or table
     - Model
   * - Transmit
     - arbiter choice (replay ahead of new flits), flit register with the
       replay buffer write or read, output register, one lane register
   * - Receive
     - check stage (CRC, window and NAK), write stage (window write, valid
       bit set after the write edge), head loop (one release a cycle),
       dispatch register into the R skid buffer
   * - Return path
     - two registers and the link controller register
   * - Tables
     - valid map and window, head, ACK pointer (one step a cycle), NAK high
       mark and pending NAK, replay range and cursor, replay buffer
       occupancy, skid occupancy
   * - Sizes
     - 3-bit sequence numbers, window and replay buffer of 4 entries (2 in
       the fault run), skid buffer of 2 entries, 4 or 5 flits, up to 2
       corrupted flits

The only stalls and bypasses are those the specification states: the entry
written in one cycle is readable in the next, one release a cycle, the head
holds an R flit while the skid buffer has no room for it and the flit in
flight, a NAK during a replay widens the range, and the arbiter picks either a
replayed or a new flit, so the single-port replay buffer is read or written in
a cycle, never both. The check stage drops a flit whose number equals that of
the flit in the write stage, as found below.

The model checks window ownership (an entry is never written while it holds a
flit), release order and data, replay buffer ownership (no overwrite of an
unacknowledged entry, no replay of an overwritten one), that no entry is freed
before its flit is received, that the skid buffer never overflows, that a NAK
never names a flit that was received, and, in two runs, that every flit is
released from every state.

It leaves out lost CTRL flits, lane faults and recovery (both in the link
message model), credits and request classes (every flit is an R flit), the
window banks, and the timer period: the timer may expire after any cycle in
which the ACK pointer did not move, so every value of ``REPLAY_TIMEOUT`` is
covered. A NAK range is merged into a running replay in the cycle it arrives,
where the specification allows two cycles and turns a third range into a full
replay. The lanes are one register and the return path three, so the model
covers the order of events but not the latency budget.

Training and restart model
--------------------------

``model/link_training.m`` starts both nodes in TRAINING after reset and lets
one of them restart once, at any step: a core reset, after which the node's
state and receiver are reset and it sends zero words for a while, or a
``CTRL.link_enable`` pulse, after which the node goes DOWN, cleans up and
trains again with its receiver still aligned. Each direction is an in-order
channel of words, and a receiver takes the head at any step, so the latency
varies from zero up to the channel length. A word is a TRAIN word (count,
aligned bit, link-up bit), a sequenced flit, an IDLE flit (which stands for
every good unsequenced flit), a zero word (a CRC failure) or a RECOVER flit.
The node follows the link controller: alignment on the top count, the clear
blocks, the partner's aligned bit from its latest TRAIN word, UP after the
last word of a block, restart detection over a whole block, session data,
the stale clear in TRAINING and the window freshness. Recovery is there only
as far as a restart needs it: zero words start it, RECOVER flits are answered
with a one-block TRAIN run, and the run ends it.

After reset and after each entry into DOWN a node sends ``CLEAR_BLOCKS``
whole TRAIN blocks with its aligned bit clear. They are counted from its
first word with the top count, blocks sent in DOWN count, and the node
neither sends the aligned bit nor goes UP before they are all sent. The link
controller sends three. The model also runs two, and one and none for the
rules that the three clear blocks replaced.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size in the model
   * - TRAIN block
     - 4 words, counts 3 to 0
   * - Clear blocks
     - 3 as in the link controller, or 2, 1 or 0
   * - Channel
     - 1 to 3 words in each direction
   * - Rate
     - the word counts of the two nodes differ by at most 1 to 4 words, or
       by any number
   * - Traffic
     - 1 sequenced flit in each session of each node, window of 2 entries
       (1 in the liveness runs)
   * - Recovery
     - 2 consecutive CRC failures, a TRAIN run of one block
   * - Restarts
     - 1 in a run

Every flit carries two marks that only the model sees. A flit is stale when
its sender's session had ended, the receiver had already taken a word sent
after that end, and the receiver then entered UP. A flit is early when its
sender's UP session began before the sender had taken a word that the
receiver sent after the end of the receiver's previous session. Such a
session was paired with the receiver's old one, even if the sender has since
taken some restart words but not yet a whole block of them. Releasing a
stale or early flit is an error. The liveness property asks that from every
state both nodes can reach UP with no TRAIN or zero word left in either
channel.

Round trip
~~~~~~~~~~

The clear blocks keep stale and early flits out only while the round trip is
shorter than the clear blocks. The round trip is the number of words that a
node sends after one of its words until it checks the first word that the
partner sent after checking that word. A partner that went UP on the node's
words from before a restart goes DOWN on the last word of the first clear
block. Its first DOWN word must be checked before the node sends the last
word of the block that follows the clear ones, because otherwise the node
can go UP there on an older aligned bit of the partner. With N clear blocks of
B words the round trip must therefore stay below N x B words.

In the model a channel of C words and a rate slack of R words give a round
trip of at most 2(C + R) - 1 words. With blocks of 4 words the early check
passes for C + R up to 2N and fails above it, for every N from 1 to 3 that
was run. The block sends blocks of 16 words and holds its aligned bit clear
for three of them, so its round trip must stay under 48 core cycles. The
testbench times the block's turnaround, from the last word of a whole clear
block at its receive pins to its first DOWN word at its transmit pins, at 9 to
11 cycles (run ``resets``, figure ``restart_turnaround_cycles``) and fails at
24. A round trip between two such blocks is the partner's turnaround and the
node's own transmit and receive paths, which together make one more
turnaround, so it stays under 48 cycles.
The liveness holds with any round trip.

The model leaves out sequence numbers that wrap, ACKs, NAKs, replays and the
replay timer, credits, SKIP flits, lane faults and restripes, complemented
TRAIN blocks, the holdoffs after a run, and the recovery timeout (a constant
turns it on). Without the timers the rules alone must bring the link up,
which is what an idle link needs. The aligning word is not checked, as in
the lane destriper, and the stale clear acts on the TRAIN word that triggers
it, where the controller clears one cycle later. The delivery checks are
run for each number of clear blocks just below and just above its limit,
not at longer round trips.

.. list-table::
   :header-rows: 1
   :widths: 24 36 10 12 8 10

   * - Run
     - Configuration
     - Round trip
     - States
     - Time
     - Result
   * - ``train_three_blocks``
     - 3 clear blocks, channel 3, rate slack 3, every check
     - 11 of 12
     - 2,179,392
     - 41 s
     - pass
   * - ``train_three_blocks_live``
     - 3 clear blocks, channel 3, no rate bound, liveness only
     - any
     - 862,035
     - 14 s
     - pass
   * - ``train_two_blocks``
     - 2 clear blocks, channel 2, rate slack 2, every check
     - 7 of 8
     - 500,409
     - 7 s
     - pass
   * - ``train_three_blocks_slow``
     - 3 clear blocks, channel 3, rate slack 4
     - 13 of 12
     - 2,723,689
     - 24 s
     - fails
   * - ``train_two_blocks_slow``
     - 2 clear blocks, channel 2, rate slack 3
     - 9 of 8
     - 691,825
     - 5 s
     - fails
   * - ``train_no_stale_clear``
     - 3 clear blocks, no stale clear, channel 3, rate slack 3, stale flits
       only
     - 11 of 12
     - 2,188,808
     - 20 s
     - fails
   * - ``train_restart_needs_data``
     - 3 clear blocks, restart in UP only with data, channel 2, rate slack 2,
       liveness only
     - 7 of 12
     - 659,581
     - 20 s
     - fails
   * - ``train_no_fresh_window``
     - 3 clear blocks, no window freshness, channel 3, rate slack 3, every
       check
     - 11 of 12
     - 2,419,198
     - 43 s
     - pass
   * - ``train_sessions``
     - no clear block, channel 2, rate slack 2, stale flits only
     - 7 of 0
     - 831,550
     - 2 s
     - pass
   * - ``train_short_down``
     - no clear block, channel 2, rate slack 2, liveness only
     - 7 of 0
     - 727,552
     - 16 s
     - fails
   * - ``train_stale_evidence``
     - no clear block, channel 2, rate slack 2
     - 7 of 0
     - 153,374
     - 1 s
     - fails
   * - ``train_one_block``
     - 1 clear block, channel 1, rate slack 1, every check
     - 3 of 4
     - 48,821
     - 1 s
     - pass
   * - ``train_one_block_live``
     - 1 clear block, channel 3, no rate bound, liveness only
     - any
     - 643,171
     - 10 s
     - pass
   * - ``train_one_block_slow``
     - 1 clear block, channel 2, rate slack 2
     - 7 of 4
     - 404,731
     - 4 s
     - fails

The round trip column gives the longest round trip of the run against N x B,
in words. ``model/run.sh train`` checks all fourteen in 4 minutes on four
threads, 32 s of it compiling. A run that fails does so on one thread.

With three clear blocks and a round trip of 13 words
(``train_three_blocks_slow``) the early check fails as follows. Node 0 goes
UP and is reset. Node 1 goes UP on the aligned bit that node 0 sent before
the reset, and node 0, realigned, takes the last TRAIN word of node 1 from
before node 1 went UP, which has the aligned bit set. Node 1 takes the first
clear words of node 0 and sends a flit, still in its old session. It sees
the whole first clear block and goes DOWN. Node 0 sends two more clear
blocks and one with the aligned bit and goes UP on that old aligned bit,
because the DOWN words of node 1 have not arrived. It then takes the flit of
node 1, which was sent ahead of those DOWN words, and releases it in its new
session. With a round trip of 11 words the DOWN words arrive in time, node 0
stays in TRAINING, and the flit is dropped there. ``train_two_blocks_slow``
and ``train_one_block_slow`` fail the same way.

The runs ``train_no_stale_clear`` and ``train_restart_needs_data`` take the
stale clear and the restart without session data out again and still fail
with three clear blocks. The window freshness is no longer needed. With
three clear blocks and a round trip below them, ``train_no_fresh_window``
passes every check, because a partner's DOWN words always reach the node
before it goes UP and the stale clear empties whatever the partner's old
flits put into the window in TRAINING. The link controller keeps the
freshness all the same.

The rules without clear blocks fail in two ways, and the three clear blocks
were added for them.

* ``train_short_down``: node 1 goes UP and sends a flit, which node 0 takes
  in TRAINING. Node 1 is reset. Node 0, which still holds the aligned bit
  from the last block of node 1, goes UP, sees zero words and enters
  recovery, so it sends only RECOVER flits. Node 1 aligns on the TRAIN words
  of node 0, goes UP on its aligned bit, and takes no flit of the session.
  Node 0 sees the whole block of node 1, holds flits of the session, and goes
  DOWN. Its cleanup ends within a block, so its next block starts with the
  aligned bit clear and ends with it set. Node 1 holds no flit of the session
  and sees no block with the bit clear throughout, so it stays UP, and node 0
  waits in TRAINING for an aligned bit that node 1 no longer sends. A
  ``CTRL.link_enable`` pulse shorter than a block does the same. It needs no
  long latency, so it is a fault of the rules. The replay timer ends it only
  when node 1 has flits waiting for an ACK.
* ``train_stale_evidence``: both nodes go UP and node 0 sends a flit. Node 1
  gets a ``CTRL.link_enable`` pulse, leaves DOWN within a block, and takes the
  last TRAIN word of node 0, sent before node 0 went UP, as the aligned bit of
  its partner. It goes UP at the end of its block and releases the flit of
  node 0 in its new session. Node 0 never sees the restart, for the same
  reason as above. It does no harm when the old session exchanged nothing, as
  here, but the same order of events carries a response of the old session
  into the new one.

One clear block removes both, but only for a round trip below one block,
which ``train_one_block`` reaches with channels of a single word. In the
block that would be a round trip under 16 cycles, against 25 to 43.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 44 14 10 10

   * - Run
     - Configuration
     - States
     - Time
     - Result
   * - ``link_retry``
     - 3 requests, 1 response, lost and corrupted flits, no lane faults
     - 1,172,621
     - 63 s
     - pass
   * - ``link_lanes``
     - 2 requests, every fault kind
     - 3,268,292
     - 105 s
     - pass
   * - ``window_wide``
     - window 4, 5 flits, 1 fault, no progress check
     - 5,484,537
     - 62 s
     - pass
   * - ``window_faults``
     - window 2, 4 flits, 2 faults
     - 793,763
     - 52 s
     - pass
   * - ``window_clean``
     - window 4, 4 flits, no fault
     - 397,941
     - 24 s
     - pass

The times are those of one run on four threads. Compiling these thirteen
verifiers takes another 90 to 120 s, and every counterexample run below ends
within 5 s, so they take about 7.5 minutes. The fourteen runs of the training
and restart model add about 4 minutes, compiling included, which brings
``make model`` to about 11.5 minutes. Of these, the checks of
the link message model take 3 minutes and its seven verifiers about 1.5 minutes
to compile, and the checks of the pipeline model 2.5 minutes with half a minute
to compile. The progress check (liveness) takes about two thirds of each
checking time.

Counterexamples
---------------

Each run below takes one rule out again, or reads the specification's wording
literally, and must fail. Together they show why the rule is in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - Run
     - Trace
     - Rule that prevents it
     - Bench scenario
   * - ``link_no_duplicate_ack``
     - Node 0 sends one flit. The CTRL flit that acknowledges it is lost and
       node 1 has nothing else to send. Node 0's timer replays the flit,
       node 1 drops the duplicate and owes nothing, and the second expiry
       takes the link down after a single fault.
     - A CTRL flit is owed after a dropped duplicate.
     - ``crc_errors``: with the partner idle, corrupt the last CTRL flit in
       each direction. One timer replay, no link down.
   * - ``link_no_refresh``
     - Node 0 sends three requests. The CTRL flit that returns the last
       credit and release pointer is lost, node 1 is idle, and node 0 waits
       for the credit for ever, since neither wait is timed.
     - A CTRL flit is owed after 256 cycles without a PB.
     - ``crc_errors``: use all 8 AR credits, stop traffic, corrupt the CTRL
       flit that returns them. The ninth read crosses within 300 cycles.
   * - ``link_stale_patterns``
     - A lane-domain reset at node 0. Node 0 sends RECOVER twice before the
       TRAIN run arrives, node 1 answers both, and the second run reaches
       node 0 after it has left recovery.
     - A receiver outside recovery ignores a TRAIN run with the link-up bit
       set, and one without a request ignores a marker for its spare.
     - ``lane_stuck_rx`` with 80 cycles of lane delay in each direction, so
       that RECOVER flits outlast the 64-cycle holdoff. No loss, one restripe.
   * - ``link_request_dropped``
     - Lane 0 reaches its error threshold at node 0, which requests a
       restripe. A lane-domain reset at node 0 drops the request, node 1
       sends the markers to the unaligned node 0 and switches, and node 0,
       realigned on the TRAIN run, finds no failing lane and leaves recovery
       on its old map.
     - An interrupted request is repeated after the TRAIN run.
     - ``resets``: assert ``rx_rst_n`` between the threshold request and the
       partner's marker. Both maps end on the same spare, no loss.
   * - ``link_no_timestamps``
     - Node 0 replays a request that still carries the ACK pointer of its
       first transmission, after a CTRL flit has delivered a newer one, and
       node 1's ACK pointer moves backwards.
     - The timestamp rule for piggyback fields.
     - ``crc_errors``: corrupt an R_HDR flit after a CTRL flit that returned
       credits. The credit counts never exceed the queue sizes.
   * - ``window_nak_from_ack``
     - Two flits back to back, no fault. The second is checked while the
       first is in the write stage and the ACK pointer has not moved, so the
       first is NAKed.
     - The NAK counts from one past the highest number received or reported,
       not from the ACK pointer.
     - ``workload``: ``NAK_REPLAY_COUNT`` stays 0 at both ends.
   * - ``window_no_bypass``
     - A flit is lost, and the NAK for it arrives just after the timer replay
       has sent it. The widened replay sends it again in the next slot, the
       check stage accepts both copies, and the second sets the valid bit
       again after the head released the first.
     - The check stage drops a flit whose number is in the write stage.
     - ``crc_errors``: the partner sends one sequenced flit twice in
       consecutive slots. One copy is released, no error counted.
   * - ``window_skid_full``
     - The skid buffer has one free place, a released R flit is in the
       dispatch register, and the head releases the next one.
     - The head counts the flit in flight against the skid buffer.
     - ``rready_hold``, as it stands.

Decisions
---------

The models had to decide the following, which the specification leaves open
or states only for the implementation.

* A NAK number up to half the sequence space below the ACK pointer is old and
  ignored. Any other number outside the unacknowledged flits is an error.
* Gaps found before the NAK goes out are merged into one range, which may name
  flits that have arrived. The specification now states this.
* The replay cursor skips flits that are acknowledged while the replay runs.
* The timer does not expire in a cycle in which the ACK pointer moves, its
  replay covers the flits sent before the expiry cycle, and it restarts the
  replay cursor at the oldest unacknowledged flit.
* An aligned receiver takes good data and CTRL flits during recovery. Pattern
  flits neither count as CRC failures nor clear the count.
* An unaligned receiver acts on RECOVER flits, RESTRIPE requests and TRAIN
  runs, which fill every slot, but not on markers or data.
* A lost or corrupted marker slot counts as the first other slot after a
  marker, so the receiver switches its map there.
* A transmitter answers a request that names its current spare with the marker
  sequence again, on the same map. A request that names another lane after a
  restripe takes the link down.
* A receiver outside recovery ignores a TRAIN run with the link-up bit set,
  and a receiver without a pending request ignores a marker that names its
  current spare. A marker that names another lane is an error.
* The head releases an R flit while the skid occupancy plus the flit in
  flight is below the depth. The specification keeps one more place free,
  which only delays releases, and the model covers any delay through the
  master's ready input.
* If a valid bit is set and cleared in the same cycle, the set wins. With the
  check-stage bypass this never happens.

Flit reference model and vectors
--------------------------------

``model/elvan_ref.py`` packs every flit type with the payload layouts of the
specification, computes the CRC-16/IBM-3740 over flit[159:16] bit by bit, with
a byte table and as the constant 0x45ab plus four slice terms of 16 x 36 bits,
stripes and destripes the lanes for every spare position, builds the pattern
words, plain and complemented, and applies the pattern rule (7 of 9 lanes and
a failing CRC). It checks that all 222 pattern words, every code with every
arg and count and the complement of each, give a pattern flit that fails the
CRC, and that a data flit carrying seven TRAIN or SKIP words with a good CRC
stays data. ``--check`` runs its self-test, checks
every vector file against the model and confirms that the deliberately wrong
file is rejected. It must report ``all checks pass``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - File
     - Word
     - Fields, separated by ``_``
   * - ``crc_vectors.hex``
     - 224 bits
     - flit[159:16], CRC, slice terms 3 to 0 (211 vectors: zero, ones,
       "123456789" twice, every single bit, 64 random)
   * - ``flit_vectors.hex``
     - 160 bits
     - the flit as seq, type, payload and CRC, with the packed fields in a
       comment (27 flits covering every type)
   * - ``lane_map_vectors.hex``
     - 344 bits
     - spare lane, logical lanes 7 to 0, physical lanes 8 to 0 (3 flits for
       each of the 9 spare positions, the spare lane carrying the TRAIN word
       0xd2c0a of a node in link up)
   * - ``pattern_vectors.hex``
     - 204 bits
     - physical lanes 8 to 0, recognized flag, pattern word (33 vectors:
       clean pattern flits, one and two lanes stuck, three lanes stuck,
       complemented TRAIN words, a data flit, a word with a wrong tail, and
       data flits with seven TRAIN or SKIP words and a good CRC)
   * - ``crc_vectors_bad.hex``
     - 224 bits
     - ``crc_vectors.hex`` with bit 0 of the CRC on line 5 flipped

Each file begins with a comment line that names the script and the field
layout. A testbench reads a file with ``$readmemh`` into a memory of the given
word width, one vector a line. To see the check fail on a bad input, run:

.. code-block:: sh

   python3 model/elvan_ref.py --check tests/cases/crc_vectors_bad.hex

It reports the mismatch on line 5 and exits with status 1.

The model also reads every pattern flit as a data flit with one lane stuck at
0 or at 1, for every spare position. Of the 21,760 such flits built from the
four pattern codes and the complemented TRAIN word, with every arg and count,
none passes the CRC. Over all
256 values of the code field, 18 of 1,114,112 pass, close to the 1 in 65,536
that a 16-bit CRC lets through, so the result holds for the chosen codes and
must be checked again if a code changes.
