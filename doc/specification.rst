Elvan-D2D specification
=======================

Elvan-D2D is one AXI4 die-to-die tunnel in the base die of a 3D-stacked
server processor. Local masters reach the partner die through the AXI4 slave
port (``s_axi_``), and the partner's requests leave through the AXI4 master
port (``m_axi_``). Traffic crosses the TSV field as 160-bit lane-flits on eight
of nine 20-bit lanes, one lane-flit per core cycle, and a link-level retry
makes the link lossless. The base die carries four tunnels, one per TSV field,
and this document describes one of them. The same block sits on the other side
of the link, so every rule below applies to both ends.

The channel arbitration, the CRC protection of every flit and the retry with
bus cleanup follow "Efficacious Verification of Irreproachable and Steady Data
Transfer Protocol for high-speed die-to-die communication on a 3DIC Chip",
sections II and III. Its ECC response path and delay lines belong to the TSV
I/O cells and are not part of this block.

The port and register tables are in the interface description (Elvan-D2D
interface, ``doc/interface.rst``). This document gives the function, the
protocol on the lanes and the implementation plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 10

   * - Module
     - Function
     - Clock
   * - ``axi_slave_port``
     - AW, W and AR skid buffers, tables of 32 outstanding reads and 32
       outstanding writes, R and B return, error responses for cleanup
     - core
   * - ``axi_master_port``
     - AW, W and AR issue from the dispatch queues, W register slice, R and
       B skid buffers, zero-strobe completion of open write bursts during
       cleanup
     - core
   * - ``input_buffer``
     - registers behind the AXI4 valid and data inputs, with a registered
       ready output
     - core
   * - ``channel_arbiter``
     - class selection, request credits, burst locking, ACK and credit
       piggyback, CTRL and SKIP insertion
     - core
   * - ``flit_packer``
     - sequence number, type, CRC-16 as four slice terms
     - core
   * - ``replay_buffer``
     - 256 entries in four 256x34 single-port macros, replay read, sequence
       and CRC regeneration
     - core
   * - ``lane_striper``
     - eight logical lanes onto nine physical lanes around the spare, output
       registers
     - core
   * - ``lane_deskew_fifo`` (9)
     - asynchronous FIFO of ``DESKEW_DEPTH`` 20-bit words, Gray pointers
     - rx / core
   * - ``lane_destriper``
     - alignment on TRAIN words, nine-to-eight lane map, SKIP removal,
       pattern flit recognition
     - core
   * - ``flit_checker``
     - CRC and sequence check, type decode, per-lane error attribution
     - core
   * - ``reorder_window``
     - 256 payloads in four 128x64 1R1W macros, valid and type maps,
       single-cycle head loop
     - core
   * - ``dispatch_queue``
     - AW 8, AR 8, W 48 beats (credited), R 4 and B 4 (skid only)
     - core
   * - ``link_controller``
     - training, ACK, NAK and release pointer, replay timer, retry limit,
       recovery and restripe, cleanup
     - core
   * - ``config_registers``
     - AXI4-Lite slave, control, status, error counters, interrupt
     - cfg
   * - ``sram_256x34``, ``sram_128x64_1r1w``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``
     - wrappers of kit macros and cells
     - -

Lane-flit format
----------------

A lane-flit is 160 bits wide.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [159:148]
     - ``seq``, the 12-bit sequence number (for unsequenced types, the
       sender's timestamp, see below)
   * - [147:144]
     - ``type``
   * - [143:16]
     - ``payload[127:0]``
   * - [15:0]
     - ``crc``

Logical lane k (0 to 7) carries flit bits [20k+19:20k]. Logical lane 0 thus
carries the CRC and ``payload[3:0]``, and logical lane 7 carries ``seq``,
``type`` and ``payload[127:124]``.

CRC
~~~

The CRC protects the 144 bits D = flit[159:16]. It is CRC-16 with polynomial
0x1021 (x^16 + x^12 + x^5 + 1), initial value 0xFFFF, no reflection and no
final XOR, computed most significant bit first (flit bit 159 first). This is
the same as CRC-16/IBM-3740 over the 18 bytes flit[159:152], flit[151:144] and
so on down to flit[23:16]. Its check value for the ASCII string "123456789" is
0x29B1. The polynomial has Hamming distance 4 up to 32,751 bits, so every
pattern of up to three bit errors in a flit is detected. The nonzero initial
value makes a flit of all zeros (every lane stuck at 0) fail the check.

The CRC is linear in D apart from a constant, so the hardware computes it as
the XOR of four slice terms, one for each 36-bit slice D[36s+35:36s], and the
constant term of the initial value. Each slice term is a 16 x 36 XOR matrix,
which keeps every XOR tree at most 36 inputs deep.

Types
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 66

   * - Code
     - Name
     - Sequenced
     - Payload
   * - 0
     - IDLE
     - no
     - all zero
   * - 1
     - CTRL
     - no
     - piggyback fields and NAK range
   * - 2
     - AW
     - yes
     - piggyback fields and write address
   * - 3
     - AR
     - yes
     - piggyback fields and read address
   * - 4
     - W
     - yes
     - write data beat
   * - 5
     - W_LAST
     - yes
     - last write data beat of a burst
   * - 6
     - WSTRB
     - yes
     - strobes of the next eight W or W_LAST flits
   * - 7
     - R_HDR
     - yes
     - piggyback fields, read context, ID and response
   * - 8
     - R0
     - yes
     - read data beat on context 0
   * - 9
     - R0_LAST
     - yes
     - last read data beat on context 0
   * - 10
     - R1
     - yes
     - read data beat on context 1
   * - 11
     - R1_LAST
     - yes
     - last read data beat on context 1
   * - 12
     - B
     - yes
     - piggyback fields and up to four write responses
   * - 13 to 15
     - reserved
     - no
     - a flit of a reserved type with a good CRC is dropped

Payload layouts
~~~~~~~~~~~~~~~

Bits not listed are zero when sent and ignored when received. Unused response
places of a B flit are zero, and the NAK fields of a CTRL flit without
``nak_valid`` are free and ignored.

The piggyback fields (PB) stand at the same place in AW, AR, R_HDR, B and
CTRL flits:

.. list-table::
   :header-rows: 1

   * - Payload bits
     - Field
   * - [127:119]
     - ``ack[8:0]``, low bits of the sender's ACK pointer
   * - [118:110]
     - ``release[8:0]``, low bits of the sender's release pointer
   * - [109:104]
     - ``aw_credit[5:0]``, cumulative count of AW queue entries freed, modulo 64
   * - [103:98]
     - ``ar_credit[5:0]``, the same for the AR queue
   * - [97:92]
     - ``w_credit[5:0]``, the same for the W queue (in beats)

AW and AR payload[80:0]:

.. list-table::
   :header-rows: 1

   * - Payload bits
     - Field
   * - [80:73]
     - ID
   * - [72:25]
     - address
   * - [24:17]
     - length
   * - [16:14]
     - size
   * - [13:12]
     - burst
   * - [11]
     - lock
   * - [10:7]
     - cache
   * - [6:4]
     - prot
   * - [3:0]
     - qos

An AW flit thus uses 117 of its 128 payload bits.

W and W_LAST: payload[127:0] is the write data. A W flit carries no strobes.
Unless a WSTRB flit says otherwise, every strobe of a beat is set.

WSTRB: payload[16i+15:16i] holds the strobes of the i-th following W or
W_LAST flit of the same burst (i from 0 to 7), counted in sequence order. A
WSTRB flit covers the next eight beats or the beats up to W_LAST, whichever
ends first. Entries beyond W_LAST are ignored. The transmitter sends a WSTRB
flit only ahead of a group of beats that holds a partial strobe, so a 16-beat
burst with every strobe set takes 17 flits, and a narrow 16-beat burst takes at
most 19.

The slave port buffers up to eight beats of write data and offers a beat from
the cycle after it has taken it. A beat with a partial strobe that no earlier
WSTRB flit covers waits until its group (the eight beats from it, or the beats
up to WLAST) is in the buffer. A WSTRB flit for that group then goes ahead of
it, with zero entries beyond WLAST.

R_HDR: payload[10] is the read context (0 or 1), payload[9:2] the ID and
payload[1:0] the response. The header binds the ID and response to the
context until the next R_HDR of that context. R0 and R0_LAST flits carry read
data on context 0, R1 and R1_LAST on context 1, and a ``_LAST`` type marks
RLAST. A burst whose response changes between beats gets a new R_HDR before the
changed beat. Two read bursts on different IDs can thus be interleaved beat by
beat at one flit a beat once both contexts are bound.

The master port binds a new ID and response to the context that already holds
that ID, or else to an unbound context, or else to the context that did not
carry the last data flit. Both contexts are unbound when the link comes up.

B: payload[42:40] is the number of responses (1 to 4), and response i stands
at payload[10i+9:10i] as {ID[7:0], response[1:0]}.

CTRL: the PB fields, then payload[91] ``nak_valid``, payload[90:79]
``nak_first[11:0]`` and payload[78:71] ``nak_count_minus_1[7:0]``. A NAK names
the range of sequence numbers from ``nak_first`` to
``nak_first + nak_count_minus_1``.

Timestamps
~~~~~~~~~~

Piggyback fields are cumulative values, and a replayed flit carries the values
of its first transmission, because the replay must be bit-identical for lane
error attribution. An old value must never move a pointer or a credit count
backwards. Every carrier therefore has a timestamp. For a sequenced flit it is
``seq``. For CTRL and IDLE flits the ``seq`` field holds the sender's next new
sequence number at the time of sending, which is the timestamp. The receiver
keeps the timestamp of the last PB it applied and applies a new PB only if
``(timestamp - last) mod 4096`` is below 2048. Equal timestamps are applied.
The 9-bit pointers are extended against the receiver's own full pointers,
which never differ from them by more than 256.

Lanes and pattern flits
-----------------------

Lane map
~~~~~~~~

The nine physical lanes are wired straight across the TSV field, physical
transmit lane p of one die to physical receive lane p of the other. One
physical lane is the spare, lane 8 after reset. When the spare is lane f,
logical lane k uses physical lane k if k < f and physical lane k + 1 if k >= f.
The spare lane carries TRAIN words. A restripe makes the failing lane the new
spare, so the map shifts around it. There is only one spare: a second lane
failure takes the link down.

In a flit slot the spare lane carries a TRAIN word with count 0 and the
sender's current flag bits, so the spare alone never starts a TRAIN block at
the receiver.

Pattern words
~~~~~~~~~~~~~

Pattern flits put one 20-bit word on every physical lane, the spare included.
The word is {code[7:0], arg[3:0], count[3:0], 4'hA}.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Code
     - arg
     - count
   * - TRAIN
     - 0xD2
     - bit 3 sender link up, bit 2 sender receiver aligned, bits 1:0 zero
     - 15 down to 0 within a block of 16 words
   * - SKIP
     - 0x4B
     - 0
     - 0
   * - RECOVER
     - 0xE1
     - 0
     - 0
   * - RESTRIPE
     - 0x96
     - physical lane to drop (0 to 8)
     - 15 for a request, 3 down to 0 for the marker

A received slot is a pattern flit when its CRC fails and at least 7 of the 9
physical lanes carry the same pattern word. The rule tolerates one dead active
lane and a dead spare, so a single lane failure cannot hide a pattern flit. A
slot with a good CRC is a data flit whatever its lanes carry, because a write
or read beat may repeat a pattern word on the six lanes that hold payload
alone, and the spare lane adds a seventh copy of the TRAIN word. Such a beat is
delivered like any other. Pattern flits are never counted as CRC errors.

Every pattern flit fails the CRC by construction. For every pattern word,
every value of ``arg`` and ``count``, and the complement of each such word
(see Recovery and restripe), the 144 bits that eight copies of the word place over flit[159:16]
give a CRC that differs from the copy's own low 16 bits in flit[15:0]. The
reference model checks this for all 222 words. A pattern flit with one
corrupted lane passes the CRC with a probability of about 2^-16, like any
corrupted data flit, and is then handled as the data flit that its bits
spell.

Training
~~~~~~~~

After reset, and after a link failure once cleanup has finished, a node sends
TRAIN blocks on every lane: 16 words with count 15 down to 0. Its receiver
aligns the lanes. Each lane's read side discards words until it holds a TRAIN
word with count 15, then waits until every physical lane holds one. All lanes
are then read in lockstep and the receiver is aligned. A lane whose FIFO fills
before all lanes line up shows skew beyond the tolerance, when at least 7 of
the 9 lanes hold TRAIN words, plain or complemented, at that time, and every
lane has shown its TRAIN word with count 15 since the search began or has
fallen silent. The receiver then sets the train error status and interrupt,
discards its FIFOs and starts again. A full FIFO while fewer lanes carry TRAIN
words (the partner is still sending data) only restarts the search. The
search begins after reset, after a loss of alignment, after a train error and
after a full FIFO without TRAIN words. No data is delivered while the receiver
is not aligned.

While some lane has not yet shown its word with count 15 in this search, a
lane that holds its word drops it without a train error once that lane reads
more than ``DESKEW_DEPTH`` - 5 words beyond it, because the two can no longer
line up within the tolerance in the same block. This happens when the search
starts after the early lanes have passed the word with count 15 of a block
but before the late lane has. The late lane's word then comes 16 words less
the skew before the early lanes' next block. The late lane drops it once the
early lanes have read one word beyond the tolerance, and skips the rest of its
block at two words a cycle, so it shows its next word with count 15 at most a
cycle after that word arrives. The distance is counted in words, from the
synchronized fill levels and the last read step, since every lane is written
on the same lane clock edge. A lane clock that runs fast therefore does not
shorten it, and a word that waited in the FIFO counts from its arrival.

When a fast lane clock brings two words in one cycle, the early lanes can step
over the word after the tolerance onto their next word with count 15, so the
drop is judged in the cycle in which they show it. At depth 12 and a skew of 7
words, the late lane's synchronized fill reaches the wait limit of
``DESKEW_DEPTH`` - 3 words in that same cycle. A lane that drops its word does
not count towards the wait limit, so the drop gives neither a train error nor
a discard of the words that the other lanes hold. When every lane is ready in
the cycle of a drop, the drop wins and the lanes do not line up, because that
lineup would join two blocks.

Because the TRAIN count repeats every 16 words, a lane late by 16 - k words
cannot be told from a lane early by k words. When k is within the tolerance,
such a lane lines up one block apart from the others and the link comes up.
Its flits then fail the CRC, and recovery treats the lane as faulty.

The receiver judges the skew from the synchronized fill levels that the lanes
show when they line up. It stays aligned when the largest and the smallest
differ by at most ``DESKEW_DEPTH`` - 5 words. A lane that holds its TRAIN word
with count 15 and reaches a synchronized fill level of ``DESKEW_DEPTH`` - 3
words before the others line up counts as a full FIFO. The limit is one word
below the depth minus two, because the synchronizer shows the fill two words
late and the word with count 15 would otherwise be overwritten before the
limit is seen. An aligned receiver that sees a fill
level of ``DESKEW_DEPTH`` - 1 words on a lane has lost alignment, reports a
train error and searches again. The train error status stays set until the
link next comes up.

A lane that shows no TRAIN word with count 15 for 48 cycles is left out of the
alignment, provided it is the only one, and the other lanes line up again on
the next block. One dead lane thus cannot stop training. The link comes up
with the dead lane in the map, and the recovery that follows restripes it.
After a restripe the dropped lane is never waited for.

A lane is left out only once it has been the only silent lane for a further 16
cycles. Lanes that fall silent together, because the partner sends data
between its TRAIN blocks, come back one by one when the next block arrives,
and the last of them is then late rather than dead. It is waited for, and its
skew is judged like that of any other lane. A left-out lane that shows its
TRAIN word with count 15 takes part in the alignment again from that cycle.

In state TRAINING a receiver takes sequenced flits into its window only from
a fresh partner block. Once the node has sent a TRAIN word with its aligned bit
set in its current training, a partner TRAIN block without the link-up bit
whose word with count 15 arrives later opens the window. A partner that went
up on this node's words of an earlier session sent its last TRAIN block before
then, so its flits never enter the new window. The flits of the session are
those that the window has taken since the node last left DOWN or reset, in
TRAINING and in UP. A partner TRAIN word without the link-up bit that arrives
while a node in TRAINING holds flits of the session shows that the partner
has left that session. The window is then emptied, and it opens again on the
partner's next fresh block.

After core reset a node starts in state TRAINING. State DOWN is entered only
from a link failure or from ``CTRL.link_enable`` being cleared. A node in DOWN
sends TRAIN blocks with both flag bits clear.

After reset and after each entry into DOWN, a node holds its aligned bit clear
until it has sent three whole TRAIN blocks, counted from its first word with
count 15 after the reset or the entry into DOWN. Blocks sent in DOWN count. A
partner that went up on the node's earlier words thus receives a whole block
with the aligned bit clear throughout and goes down (see the restart rule
below). Its first words in DOWN reach the node before the node can go up,
because the round trip from the node's last word of that block to the node's
check of the partner's first word in DOWN is shorter than 48 cycles, the span
of three blocks.

A node enters link up (state UP) once its receiver is aligned, it has sent its
three clear blocks, the partner's latest TRAIN word without the link-up bit has
the aligned bit set, and the node has sent the last word (count 0) of its
current TRAIN block. The latest word
includes one checked in that same cycle, so a partner that restarts just then,
with a new block whose flag bits are clear, keeps the node in TRAINING. On entering UP the sequence numbers, ACK and
release pointers start at 0, the request credits are set to the partner's
queue sizes (AW 8, AR 8, W 48), the reference for the cumulative credit
counts received restarts at 0, and the timestamp of the last applied PB is 0.
The cumulative credit counts that a node sends restart at 0 when it enters
TRAINING, after reset or after cleanup. Entries that cleanup discards are
never counted. A node enters TRAINING before its partner can enter UP, because
the partner needs the aligned bit of this node's TRAIN words, so both ends
count the same session's credits.
A node may start sending before its partner has left training. The partner's
window takes those flits when it is open, and otherwise they are replayed
after the partner's link up.
The reorder window keeps the flits that it takes in TRAINING and releases
them to the dispatch queues only from link up, because the ports take released
flits only in link up. No credit is therefore returned before link up.

In UP, a whole TRAIN block without the link-up bit (counts 15 to 0 received in
order in UP, with only SKIP flits between them) means that the partner has
been reset or has taken its link down, if the node holds flits of the session
or if the aligned bit is clear in every word of the block. A partner still in
training after this node went up keeps its aligned bit set, so a block with
the bit clear throughout shows a restart even before any flit of the session
has arrived. The node then takes its link down too. The rule acts in UP with
the receiver in or out of recovery, and not in TRAINING or DOWN.

Clock offset and SKIP
~~~~~~~~~~~~~~~~~~~~~

The lane clock may differ from the core clock by up to 500 ppm, which is one
word in 2,000 cycles. Every node sends a SKIP flit at least once every 512
flits (the transmitter inserts one after 256 flits without one, outside
locked bursts). SKIP flits are removed at the read side, after alignment,
never at the write side, where the lanes are skewed. The read side applies the
pattern flit rule above to the aligned slot, CRC included, so a data flit that
carries SKIP words is never removed. A slot with SKIP words on every active
lane fails the CRC by construction and is removed at once. For a slot with
seven SKIP words and one other lane, the read side computes the CRC a cycle
ahead, from the slot behind the head, and can use it only when every lane
already showed that slot in the previous cycle. Otherwise the slot goes on
with a step of one, and the checker, which applies the same rule, drops it.
Such a SKIP is then not used for clock offset, which costs one word of margin
until the next SKIP. When the synchronized
fill level of the latest lane is above its set point and the aligned slot is a
SKIP flit, every lane's read pointer steps by two in that cycle. When it is
below its set point and the aligned slot is a SKIP flit, no lane's read pointer
moves in that cycle. SKIP flits are never passed on.

The set point is one word of synchronized fill on the latest lane. A slot is
read as soon as every lane shows its word, so below the set point the read
side waits in any case, and a SKIP slot at the set point is dropped with a
step of one.

A SKIP flit becomes due after 256 flits without one and then goes out at the
priority given under Arbitration. After 448 flits it goes ahead of replays
and pattern streams as well, so that the 512-flit bound holds. In both cases
it waits for the start of the next block within a TRAIN block or run, for the
end of a RESTRIPE marker sequence and its two IDLE flits, and for the end of a
burst's lock or of the arming after its AW flit (see Arbitration). Pattern
streams that fill every slot (RECOVER, RESTRIPE requests, TRAIN blocks) thus
still carry SKIP flits.

The tolerated lane-to-lane skew is ``DESKEW_DEPTH`` minus 5 words: two for the
pointer synchronizer, one for the read, and two for the SKIP margin. The
specification requires at least 2 words (1.8 ns), so ``DESKEW_DEPTH`` is 7 to
12. Each word of depth adds about 400 cells, and the first placement at depth
8 already held more than the planned 50,000 instances, so the depth is 7, the
legal value nearest the plan. The block then tolerates 2 words of skew, and 3
words give a train error.

Link protocol
-------------

Sequence numbers and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequenced flits take consecutive 12-bit numbers. The transmitter keeps a copy
of every unacknowledged flit in the replay buffer, indexed by ``seq[7:0]``, so
at most 256 flits are unacknowledged. The receiver's reorder window holds the
payloads of sequence numbers from its head to head + 255.

Two pointers flow back to the transmitter:

* The ACK pointer is the first sequence number not yet received. Every earlier
  flit is in the window or released. It frees replay entries.
* The release pointer is the window's head, the first sequence number not yet
  passed to the dispatch queues.

The transmitter sends no new flit beyond the partner's release pointer plus
255 and no new flit while 256 are unacknowledged. It does not time either
wait, so a master that holds RREADY low only slows the link.

The receiver accepts a sequenced flit with a good CRC if its number lies in
[head, head + 255] and its window entry is empty, and drops it otherwise. A
flit whose number equals that of the flit in the window write stage is also
dropped, because its valid bit is not set yet and the copy would be released
twice. The ACK pointer moves over consecutive received entries, one a cycle.

The receiver keeps a high mark, one past the highest number received or
reported. When a flit arrives beyond the high mark, the numbers from the high
mark up to the flit are missing, and the high mark moves past the flit. The
NAK counts from the high mark and not from the ACK pointer, because the ACK
pointer lags a flit that is still in the write stage, and two flits back to
back would otherwise report a false gap. The NAK goes out in the next CTRL
flit.

Gaps found before the NAK has gone out are merged into one range from the
first missing number to the last. The range may repeat numbers that have
arrived meanwhile, and their replays are dropped as duplicates.

Replay
~~~~~~

A received NAK range is clipped to the unacknowledged flits and replayed ahead
of new flits, in the middle of a burst if necessary. A NAK that arrives during
a replay widens the replay to cover both ranges. The replay reads the stored
type and payload, regenerates the sequence number and CRC, and sends the flit
bit-identical to its first transmission. Each macro of the replay buffer adds
one parity bit over its 33 data bits. A parity error on a replay read takes
the link down, because the flit cannot be rebuilt.

The replay timer runs while flits are unacknowledged. It restarts whenever the
ACK pointer moves. When it reaches ``REPLAY_TIMEOUT`` cycles, the transmitter
replays from the oldest unacknowledged flit to the newest and counts a timer
replay. The ``RETRY_LIMIT``-th consecutive expiry with no ACK progress takes
the link down instead of replaying, so a link that fails this way shows
``RETRY_LIMIT`` - 1 timer replays. The timer and the retry count hold while either end is in recovery.

A ``RETRY_LIMIT`` of 0 acts as 1, and a ``REPLAY_TIMEOUT`` of 0 means 4096
cycles. The timer and the retry count hold while the node's receiver is in
recovery, while the node sends a TRAIN run or a RESTRIPE marker sequence, and
for 64 cycles after each RECOVER flit or RESTRIPE request that it receives.

A NAK range that arrives during a replay is merged into it within two cycles.
A third range that arrives while a merge is still open turns the replay into
one from the oldest unacknowledged flit to the newest. A replay may resend a
flit that has been acknowledged meanwhile, which the receiver drops.

NAK recovery, from the last word of a CTRL flit carrying a NAK at the receive
pins to the first word of the replayed flit at the transmit pins, is at most
16 core cycles when no higher-priority pattern flit is due.

Request credits
~~~~~~~~~~~~~~~

AW, AR and W flits are credited against the partner's dispatch queues (AW 8,
AR 8 and W 48 beats). An AW or AR flit costs one credit of its class, and a W
or W_LAST flit costs one W credit. WSTRB, R and B flits cost none. The
receiver returns a credit when its dispatch queue frees the entry, by counting
it into the cumulative PB field. An entry is freed by the handshake of its
request at the ``m_axi_`` port, because the output register of each queue is
one of its places. W beats pass from their queue through a two-place register
slice whose output register drives the ``m_axi_w`` port. A W credit is
returned only at the port handshake, so the queue and the slice hold at most
48 credited beats in 50 places. The window head therefore never waits for a
request queue. R and B flits may hold the head while their skid buffer is
full, because an AXI master must accept responses without waiting on other
transfers.

A released flit reaches its skid buffer one cycle after the release, so the
window releases an R or B flit only while at most two of the four places of
that buffer are taken after the current cycle. One place stays free for the
flit in flight.

CTRL flits
~~~~~~~~~~

A CTRL flit is owed when the ACK or release pointer or a credit count has
moved since the last PB sent, or a NAK is pending. It goes out in any slot that
no other flit takes, and is forced after 16 owed cycles, except inside a
locked burst of up to 16 beats.

A CTRL flit is also owed after a sequenced flit with a good CRC has been
dropped as a duplicate or as outside the window, because the partner then
holds an old ACK pointer, and after 256 cycles in which no PB was sent,
because a lost CTRL flit could otherwise hold the partner at its window limit
for ever. A forced CTRL flit gives way to an AW, AR, R_HDR or B flit that wins
the same slot while no NAK is pending, because that flit carries the same
fields.

Arbitration
~~~~~~~~~~~

In each cycle the transmitter sends one flit, chosen in this order:

#. a pattern flit owed by the link controller (training, recovery, restripe)
#. a replayed flit
#. the next beat of a locked write burst
#. a forced CTRL flit or a due SKIP flit, outside a locked burst
#. new flits of the classes R, B, AW, W and AR, served round robin among
   those that have a flit and, for request classes, a credit
#. an owed CTRL flit
#. IDLE

Once the first W beat of a burst is sent, the burst is locked: its W beats are
sent back to back as they arrive, and no SKIP or forced CTRL flit is inserted,
until W_LAST or 16 locked cycles. A burst longer than 16 beats can be
interrupted after each 16 locked cycles. A 16-beat write with every strobe set
therefore takes 17 consecutive flits, one AW and sixteen W.

Each AW flit arms the lock, so that no SKIP or forced CTRL flit falls between
the AW flit and the next W beat. The arming lapses 16 cycles after the latest
AW flit if no W beat has been sent. An AW flit sent while a burst is locked
arms the lock when that burst's lock ends. While a due SKIP waits for a lock
or an arming to end, no new AW flit is sent, so the SKIP leaves at most 32
cycles after it became due and the 512-flit bound holds.

The slave port offers the AW flit of a burst only once the W_LAST flit of the
previous burst has been sent and the burst's first beat is in its buffer (or
its W flits have already started). An AW flit thus goes out just ahead of its
own W flits when it has an AW credit; without one, the burst's W flits can go
first. Because the round robin comes to AW before W after a W_LAST flit,
back-to-back bursts keep the 17-flit span.

B responses are gathered up to four in a B flit. A B flit goes out when four
are gathered or when the B class wins a slot. The master port offers a B flit
as soon as one response waits and adds further responses to the offered flit
until the arbiter takes it.

Recovery and restripe
~~~~~~~~~~~~~~~~~~~~~

Four consecutive CRC failures with no good flit in between put the receiver
into recovery. So do four CRC failures with no movement of the ACK pointer in
between, counted from the last movement, from link up and from the end of the
last recovery. The second rule catches a flit whose every copy fails, such as
a flit that carries a 1 on a wire stuck at 0, while the flits around it pass.
Without it the replay timer would reach ``RETRY_LIMIT`` and take the link down
with the spare unused. The original, the NAK replay and two timer replays make
four failures, so the rule acts before link down for a ``RETRY_LIMIT`` of 3 or
more. A failure is counted two cycles after its check, because the ACK pointer
still steps over the flits checked just ahead of it. On an idle link the ACK
pointer stands still, so four CRC failures at any spacing start a recovery,
which costs a TRAIN run and loses nothing. Its node holds its replay timer and retry count and sends
RECOVER pattern flits in every slot until the partner's TRAIN run arrives. A
node that receives a RECOVER flit sends a TRAIN run of four blocks (64 flits)
with the link-up bit set, and then replays from its oldest unacknowledged
flit. The second and fourth blocks of a run are sent complemented, every bit
of every lane inverted, so that each wire carries both values during the run
and a wire stuck at either value differs from the majority. A complemented
TRAIN word is {~0xD2, ~arg, ~count, 4'h5}. The receiver takes it as a TRAIN
flit of the run but never as an alignment point, because lanes align only on
an uninverted word with count 15. A node that has lost alignment (after its own lane-domain reset, for
example) also enters recovery, and realigns on the TRAIN run.

During the TRAIN run the receiver compares each active lane's word with the
majority word. A lane whose word is wrong in more than a quarter of the run
is the failing lane. The receiver then sends RESTRIPE requests naming that physical lane, in
every slot, until the partner's marker arrives. The partner, on a RESTRIPE
request, sends the RESTRIPE marker four times with count 3 down to 0, then two
IDLE flits on the new map, then uses the new map, and replays from its oldest
unacknowledged flit. The receiver switches to the new map after the marker
with count 0. When no lane is wrong during the run, recovery ends without a
restripe.

A slowly failing lane, whose attributed CRC errors reach
``LANE_ERROR_THRESHOLD``, goes through the same handshake, starting at the
RESTRIPE request. Recovery has a timeout, ``RECOVERY_TIMEOUT`` cycles, after
which the link goes down. A lane failure with no spare left also takes the
link down.

Pattern flits can arrive late, since RECOVER flits sent during a long round
trip outlast the holdoff after a TRAIN run and bring a second run. A receiver
outside recovery ignores a TRAIN run with the link-up bit set, and a receiver
with no pending request ignores a marker that names its current spare.

When both directions need recovery at once, each node serves the partner's
requests first. Its transmit priority among pattern flits is: RESTRIPE marker
sequence, TRAIN run, RESTRIPE request, RECOVER.

The TRAIN run that a receiver watches ends at the first slot that is not a
TRAIN flit. A lane is failing when its word differed from the majority word in
more than a quarter of the TRAIN flits seen. A wire stuck at one value
differs in about half of them, because half the run is complemented, while a
lane with occasional bit errors stays far below a quarter. When no lane is failing but a RESTRIPE
request was interrupted (by a lane-domain reset, for example), the receiver
requests the same lane again. Two failing lanes take the link down. The
receiver switches its map after the marker with count 0, or at the first
other slot after a marker of its request. It ignores the CRC of the first slot
after the switch, because that slot was checked on the old map. The restripe
interrupt is raised when the receive map switches.

A node ignores RECOVER flits while it sends a TRAIN run and for 64 cycles
after it. After a marker sequence it ignores requests that name the same lane
for 256 cycles; a later one repeats the marker sequence without changing the
map. A request that names another lane after a restripe is a second lane
failure.

``LANE_ERROR_THRESHOLD`` is reached when an attribution brings a lane's count
to the threshold or above, and a threshold of 0 turns the check off. A
``RECOVERY_TIMEOUT`` of 0 means 65,536 cycles.

Per-lane error attribution
~~~~~~~~~~~~~~~~~~~~~~~~~~

The checker keeps the raw 160 bits of a flit that failed its CRC. If exactly
one sequence number turns out to be missing, and its replay arrives with a good
CRC on the same lane map, the lanes whose 20-bit words differ between the two
copies are each charged one error. A held flit that cannot be matched this way
(a corrupted unsequenced flit, a gap of more than one number, or a second
failure before the match) is counted as an unattributed error.

CRC failures while the receiver is in recovery cannot be matched and are
counted as unattributed errors.

Link down and cleanup
~~~~~~~~~~~~~~~~~~~~~

The link goes down after ``RETRY_LIMIT`` timer expiries, a recovery timeout, a
second lane failure, a replay parity error, a partner restart seen as a TRAIN
block without the link-up bit, or a write of 0 to ``CTRL.link_enable``. Both
ports then clean up:

* Every outstanding slave-port transaction completes with SLVERR. A read
  returns its full beat count with RLAST on the last beat, counting the beats
  already returned. Responses that crossed the link before it went down are
  returned as they came, including a response flit that the window released
  in the last cycle of link up.
* Open master-port write bursts complete with zero strobes and WLAST. The beat
  at the port and up to two beats behind it (in the slice's second place and
  the queue's output register) are issued with their data first. Requests
  in the dispatch queues that have not been issued are discarded. Responses to
  transactions issued before the link went down are accepted and discarded.

Slave-port cleanup ends when every transaction that the port has taken has its
response queued and all data of its taken writes has arrived, so a master that
holds back write data also holds the link down. Master-port cleanup ends when
every issued transaction has been answered.

Up to three flits already in the transmit pipeline still leave after the node
has left UP, with the link-up bit clear on the spare lane, and the TRAIN blocks
follow them.

Both lane maps, transmit and receive, return to the reset map (spare lane 8)
whenever the link goes down, so the two ends agree again after either one is
reset. A lane that is still failing is found again by recovery.

Once cleanup has finished the node returns to training, if
``CTRL.link_enable`` is set. While cleanup runs and while the link is in
training, the slave port does not accept new requests. In state DOWN with
``CTRL.link_enable`` clear it accepts them and answers them with SLVERR.

Resets
------

Each clock domain has its own reset port, asserted asynchronously and released
through a ``reset_sync`` in its domain. Every other register resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect of this reset alone
   * - ``core_rst_n``
     - Takes the link down. The partner sees a TRAIN block without the link-up
       bit and cleans up. ``core_rst_n`` is also the ARESETn of the master and
       slave attached to the two AXI4 ports, so their transactions in flight
       are dropped with it.
   * - ``cfg_rst_n``
     - Restores every register value and leaves the link running. It is also
       the ARESETn of the AXI4-Lite master. Counters live in the core domain
       and keep their values. ``sb_link_up`` and ``sb_irq`` are registers of
       this domain and are 0 from the first ``cfg_clk`` edge after
       ``cfg_rst_n`` is asserted until the third edge after its release.
   * - ``rx_rst_n``
     - Drops lane alignment. The receiver enters recovery, realigns on the
       partner's TRAIN run, and the partner replays, so no flit is lost.

A core reset also resets the write side of the deskew FIFOs, whose pointers
the core side must match, so the receiver realigns after it.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Transmit
     - Receive
   * - 1
     - AXI skid register
     - lane register (lane clock)
   * - 2
     - arbiter decision, credit update
     - FIFO write (lane clock), pointer into the core domain through two flops
   * - 3
     - flit register with CRC, replay write
     - FIFO read of aligned words, lane map, flit register
   * - 4
     - striper and output register
     - CRC, sequence and type check register
   * - 5
     -
     - window write and valid set, or CTRL to the link controller
   * - 6
     -
     - head loop, window read address
   * - 7
     -
     - window data into the dispatch queue

The NAK recovery budget, in core cycles from the NAK's last word at the receive
pins, is: lane register and FIFO write 2, synchronizer 2 to 3, FIFO read 1,
check 1, link controller 1, replay read address 1, SRAM read and CRC
regeneration 1, striper and output register 1. That is 10 to 11 cycles against
the limit of 16, which leaves 5 cycles for registers that timing closure may
add.

The W credit loop between two copies of this block is the partner's transmit
pipeline (3 cycles), this receive pipeline to dispatch (9 to 10), the W
register slice at the master port (1), the slave's acceptance (1), the
credit's wait for a slot (1 when the return path is idle, at most 16), this
transmit pipeline (3) and the partner's receive pipeline to its credit counter
(7 to 8). That is 25 to 43 cycles, below the 48 W credits, which cover 51
cycles of full-rate writes (48 x 17/16). Each receive register that closure
adds costs 2 cycles of this margin, so two can be added before the loop
reaches 48 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organization
   * - Replay buffer
     - ``fakeram7_256x34`` (8.93 x 42.0 um)
     - 4
     - 256 x 136: type, payload and one parity bit per macro, single port,
       read only during replay
   * - Reorder window
     - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 4
     - two banks of 128 x 128 selected by ``seq[0]``, one write and one read
       port, both on ``core_clk``

Both macros have typical timing only, so every path through them carries a
10% derate, and figures that rest on them are estimates. A window entry is
written in one cycle and can be read from the next, because the valid bit is
set only after the write edge. Power is assumed at 3 mW per macro.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 909 ps
     - main clock
   * - ``cfg_clk``
     - 1818 ps
     - divided by 2 from ``core_clk`` at the top, in phase at the block's pins,
       timed as synchronous
   * - ``rx_clk``
     - 909 ps
     - forwarded by the partner, asynchronous to ``core_clk``

The crossings are the Gray pointers of the deskew FIFOs, the reset
synchronizers and the synchronized status bits. ``core_clk`` to ``cfg_clk``
paths are timed as synchronous.

In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` both
are 1 and all three clocks run at 200 MHz. Scan is full, with 16 chains of one
clock domain each: 13 on ``core_clk``, 2 on ``rx_clk`` and 1 on ``cfg_clk``,
balanced within 10% inside each domain. Every clock gate is an integrated
clock gate whose test enable is ``test_mode | scan_en``.

Floorplan
---------

The block is one flat level on ASAP7 with signals on M1 to M7 and the supply
mesh on M8 and M9. The figures below come from the placement run
``rtl_place_4`` (``runs/runs.csv``) and rest on typical-only macro views.

Outline
~~~~~~~

The outline is fixed at 217.120 x 136.480 um (29,633 um2), so that a late
netlist change no longer moves it. It was sized from the frozen netlist, with
every flop counted at the area of its scan twin and padding not counted: cells
take 11,376 um2 and the eight macros 2,624 um2. At 52% utilization of the core
outside the TSV keep-out, which removes 0.30 x 0.25 = 7.5% of the core, and at
an aspect ratio of 1.6, the core is 216.0 x 135.0 um (4,000 sites, 500 rows of
0.27 um), with two rows and ten sites of margin to the die edge for pin access.
That die of 217.08 x 136.08 um is then widened to the next edges that suit the
reserved tracks, as below. The limit on the die area is 29,650 um2. The outline
script reports the utilization that the current netlist reaches in the fixed
core (51.9% for the netlist of run ``full_pass_3``).

The M6 and M7 tracks lie at 0.016 + 0.064k um from the block's origin and the
reserved ones at 0.016 + 0.256k um. M4 and M5, which carry the pins, lie at
0.012 + 0.048k um. A copy that is mirrored about its vertical axis (``MY``) moves
a track at x to W - x, so its tracks fall on the same grid as an unmirrored
copy's exactly when W - 0.016 is again 0.016 past a whole number of periods,
that is when W is 0.032 um past a multiple of 0.256 um. The same holds for H
and ``MX``. W = 217.120 um (848 periods + 0.032) and H = 136.480 um (533 periods +
0.032) are the smallest such edges at or above the sized die.

The copies on the other TSV fields may be placed in ``R0``, ``MX``, ``MY`` and
``R180``. The chip must put each copy's lower-left corner on a multiple of
0.768 um (the common period of the 0.256 um reserved tracks and the 0.048 um pin
tracks) in both directions. Every copy's reserved and other M6 and M7 tracks then
fall on the kit's own track grid, whose M6 and M7 origin is 0.016 um. The pin
tracks cannot follow in a mirrored direction: 0.016 and 0.012 differ by a
quarter of their common step of 0.016 um, so no width serves both grids. With W
and H as chosen, the M5 pins of an ``MY`` or ``R180`` copy and the M4 pins of an
``MX`` or ``R180`` copy lie 0.008 um from the kit's M5 and M4 tracks (at
0.004 + 0.048k um from the chip's origin, against 0.012 + 0.048k). The chip must
therefore give its M4 and M5 tracks over those copies an origin of 0.004 um, or
reach those pins by off-track access.

The TSV keep-out covers the southeast corner from x = 150.1 um and up to
y = 33.75 um, rounded outwards to the site and row grid. It holds a placement
blockage and a routing obstruction on every layer, and the power grid stops at
its edge.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pitch
   * - ``s_axi_``, ``m_axi_`` (932 pins)
     - north, on M5, off the reserved tracks
     - 0.228 um
   * - ``rx_lane``, ``rx_clk``, ``rx_rst_n``
     - south, west half of the span west of the keep-out, in lane order
     - 0.405 um
   * - ``tx_lane``
     - south, east half of that span, next to the keep-out, in lane order
     - 0.409 um
   * - ``s_axil_``, ``sb_``, ``scan_``, ``test_mode``, ``core_clk``,
       ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - west, on M4
     - 0.9 um

Macros and regions
~~~~~~~~~~~~~~~~~~

The reorder window's four register-file macros sit center-west, above the
receive lane logic, and the replay buffer's four RAM macros sit center-east,
above the transmit lane logic and at least 18 um clear of the keep-out. Each
group is two back-to-back pairs, one macro in R0 with its pins west and one in
MY with its pins east, so every pin faces an 18 um logic channel. The macros
stand at mid-height, which keeps the 128-bit buses from the north ports short
on the upper metal that the reserved tracks and clock trunks also need.

The rows north of the keep-out and east of the replay macros (x 137 to
216.5 um, y 34.6 to 50 um, 1,224 um2) stay nearly empty after global placement
(5% covered in run ``full_pass_3``). Nothing blocks them: the only placement
blockage is the keep-out, the floorplan script cuts only the row just above it,
and the macro script lifts the replay macros 18 um clear of it. No pin lies on
the east edge or over the field, and at a target density of 0.68 no net pulls
cells there. The W queue directly above it is the densest part of the block
(86 to 92% of the rows covered after the tree), so it is the unit that could
use that area.

The ``rx_clk`` domain (the lane registers and the write side of the deskew
FIFOs, 1,854 registers) is fenced in a region of 75.4 x 18.9 um behind the
receive pins. The fence steers global placement only, because legalization
with padding and a region together fails in the placer.

Manufacturing rules
~~~~~~~~~~~~~~~~~~~

The rules script derives the three rules from the installed kit at every
build. M6 and M7 have a pitch of 0.064 um, so every fourth track gives a
period of 0.256 um, and on the fixed outline 534 of 2,133 M6 tracks and 849 of
3,393 M7 tracks are reserved by routing obstructions. Clock trunk nets get a non-default rule of
double spacing (0.064 um) on M6 and M7.

A trunk net is a clock net that reaches no register or macro clock pin: the
nets from the root down to the last buffers above the leaf clusters, the
nets that feed clock gates, and the nets inside a gated branch above its own
leaf buffers. This is the set that the global router keeps on its clock
layers, which are set to M6 and M7, so the router itself holds the trunks
there. The global router overrates a double-spaced rule on nets held to two
layers, so the rule is assigned after global routing and applies in detailed
routing. The detailed router does not hold to the global router's layers: in
the routed database of run ``full_pass_3`` it left 3,797 trunk runs on M2 to
M5, which the rules report counts as violations, and 4,237 in that of run
``full_pass_4``. One site of padding on each side goes
to 228 masters: 46 flops, 20 clock gates and 162 cells with four or more
signal inputs.

Power grid
~~~~~~~~~~

M1 and M2 carry follow-pin rails. Vertical M5 straps join the rails through M3
and M4, and an M8 and M9 mesh carries the supply, with the power pins on M9.
Rails stacked straight up to M8 would put via pads on reserved M6 tracks in a
quarter of the rows, because the 0.27 um row pitch does not divide the
0.256 um track period. M5 therefore joins M8 only at crossings whose M6 and M7
pads stay at least 0.064 um from every reserved track centre. The rules
script checks every pad and removes the stacks of straps clipped at a macro
halo, which would land off that phase (30 shapes in ``rtl_place_4``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per rail (um)
     - Joined to
   * - M1, M2
     - 0.018
     - row pitch
     - M5 at every crossing
   * - M5 over logic
     - 0.12
     - 4.096
     - M8 by one stack at every crossing
   * - M5 over a macro
     - 0.12
     - 0.512
     - the macro's M4 pins, and M8 at every crossing
   * - M8
     - 1.56
     - 5.12
     - M9 by via arrays of 0.114 um cut pitch
   * - M9
     - 2.0
     - 6.0
     - power pins

The static drop is judged at 0.7 V, with 3% (21 mV) allowed on each rail, and
with each macro drawing its Liberty power plus 3 mW. Each rail is fed at one
point per supply bump, on a 50 um grid for each rail, the two rails offset by
half a pitch. ``scripts/power_sources.py`` moves each bump onto the nearest M9
strap of its rail and leaves out the three bumps that fall over the TSV
keep-out, where no grid is drawn.

In run ``full_pass_3`` the solver measured 97.6 mV on VDD and 110 mV on VSS at
the reorder window macros, and 32 and 34 mV at the median cell, on a grid with
M8 straps 0.512 um wide every 6.656 um and M9 straps 1.024 um wide every
26.6 um. Broken down along the path of largest current, most of it came from
the spread out of each bump across that thin mesh (the platform gives M8 and M9
no resistance, the sign-off solver 0.401 ohm a square) and from the few
single-cut stacks under the macros. A register-file bank draws 9.1 mW on
281 um2, about 30 times the logic's density. The grid above is sized from that
breakdown. M8 and M9 carry nothing but supply, so their straps are as wide as
the kit's rules allow with 1 um between long edges (M8.S.8 and M9.S.8). The M5
straps over a macro alternate every reserved-track period, and each meets every
M8 strap with a stack. A mesh of 0.9 um straps 0.124 um apart measured 13.1 and
14.0 mV on a rebuilt copy of ``full_pass_3`` but breaks those spacing rules.

The grid script estimates the drop from the same breakdown: the spread from a
bump (a disc fed at its centre), the spread from the macro and its back-to-back
partner, the stacks, the macro's M4 pins, M5, the vias to M2 and the rails. On
the fixed outline it gives 17.1 mV at the worst macro and 7.5 mV at the median
cell. On the routed database of run ``full_pass_4`` the solver measured
16.9 mV (2.42%) on VDD and 20.7 mV (2.95%) on VSS, both at register-file banks.
With M9 straps at the deck's widest 2.0 um every 6.0 um and M8 straps 1.56 um
wide (grid E2), run ``full_pass_6`` measured 16.2 mV (2.31%) on VDD and
19.9 mV (2.84%) on VSS, with the workload's power up from 85.7 to 91.5 mW.
In run ``full_pass_10`` the worst VSS point moved to a rail end in the
channel beside ``u_window.u_bank2``, 21.9 mV (3.13%). That rail runs 3.0 um
past the last M5 strap to the macro's halo, and the tree's leaf buffer for
the macro's clock pins and a large repair buffer stood at its end, so their
current crossed 3 um of M1 and M2 rail. Elsewhere the M5 strap pitch of
4.1 um keeps every cell within about 2 um of a strap. The ECO stage moves the
cells listed in ``ECO_STRAP_CELLS`` onto their nearest VSS strap, and run
``full_pass_10_eco`` measured 16.1 mV (2.30%) on VDD and 19.8 mV (2.83%) on
VSS, at a register-file bank's pin again. The check of 3% passes, and the
project's goal of 19 mV misses on VSS. These figures rest on estimated macro
power and are therefore estimates. Each bump
feeds one point of one M9 strap. A real bump's pad covers several straps of
its rail, which would spread its current with less drop than a point, so the
model is on the safe side; it stays because the chip gives no pad size, and
the goal is judged against it.

Clock trees
~~~~~~~~~~~

The tree builder runs once for all three clocks, with clock wires estimated on
M5 (about a third of the platform's default resistance). Nearly every
register sits behind one of about 520 clock gates, whose branches range from 5
to 200 registers. The builder balances the root tree up to the gates but not
the branches below them, so at the slow corner a small branch ends up to
120 ps before a large one. The balancing script then walks each tree from its
root and puts a chain of buffers in front of every node whose whole subtree
ends at least one step (27 ps, a little above one buffer's delay) before the
latest register. The chain stands beside the node, so the wire that reached
the node now reaches the chain. The receive clock tree is built from the
receive registers alone, and any of its buffers that the builder places
outside the receive region is moved into it.

``cfg_clk`` reaches about 150 registers, so its tree ends some 270 ps before
the core tree. Buffers at its root then delay it until the mean register
arrivals of the two clocks agree within 10 ps, because the paths between them
are timed as synchronous.

The skew script reports each clock's skew from the routed database at the slow
corner, as the spread of register and macro clock-pin arrivals, and the
offset between the mean arrivals of ``cfg_clk`` and ``core_clk``. Both must be
80 ps or less. On the routed database of run ``full_pass_3`` it reads 113.6 ps
for the core clock, whose latest registers are W queue entries in the most
crowded rows, 33.4 ps for the receive clock, 5.5 ps for ``cfg_clk`` and an
offset of -3.1 ps. On that of run ``full_pass_4``, with
clock wires split at 50 um, it reads 121.4 ps for the core clock (86.3 ps
estimated at the tree), 46.7 ps for the receive clock, 5.5 ps for ``cfg_clk``
and an offset of -18.6 ps.

The tree's estimate and extraction disagree in two directions. On the
routed database of run ``full_pass_3``, timed once with the flow's estimate
(clock wires on M5) and once with its extracted parasitics, the earliest
register pin arrived 40 ps sooner extracted than estimated and the latest at
the same time, which turned 72.8 ps of estimated skew into 113.6 ps. The
upper trunks really route on M6 and M7 and are about 17 ps faster than the M5
estimate. The W queue's gated branches are slower than estimated, and the
placement estimate shows almost none of a long leaf wire's slew degradation
(48 ps estimated against 102.9 ps extracted at TT on one W queue register in
``full_pass_4``). No single wire resistance fits both, so the tree step keeps
the M5 estimate and removes the long leaves at their cause instead.

The cause is the W queue's placement in bit order, which spreads each entry's
145 registers over the whole queue (a half-perimeter of about 170 um). Two
steps keep the W queue's leaves short. Global placement sees the queue's
registers as the widest scan flop (SDFHx4) and detailed placement gets them
back at their own size, so the queue keeps room beside its registers for the
tree. Before the tree is built, every clock gate whose registers number more
than 24 or span more than 50 um gets a copy for each local group of them,
placed at the group's middle, with the same clock, enable and test enable
(976 copies in ``full_pass_5``). The tree step also splits clock wires longer
than 50 um. On the routed database of run ``full_pass_6`` the skew script
reads 112.4 ps for the core clock (77.3 ps estimated at the tree), 24.1 ps for
the receive clock, 9.2 ps for ``cfg_clk`` and an offset of +2.1 ps, and every
register clock pin is within 60 ps of slew at TT (40.3 ps at worst). The
copies' enables reach up to 17 gates each, so setup into them starts about
200 ps short before repair at the tree, which closes it.

Two steps follow the balancing. Every leaf net with a register pin above
42 ps of slew at the slow corner is split in two, each half on its own copy
of the driving buffer, because leaf wires route on M2 and M3 and one routed
leaf read 67.8 ps at TT where the estimate gave 54 ps at SS. The port registers of
one leaf net that end more than 20 ps before their clock's mean then move
together behind a chain of buffers, since sign-off allows port registers a
twentieth of the period (45.45 ps) from the mean. On the routed database of
run ``full_pass_10_eco`` the skew script reads 98.7 ps for the core clock,
20.7 ps for the receive clock, 9.9 ps for ``cfg_clk`` and an offset of
-12.6 ps. Sign-off reads 28.4 ps of port register skew for the core clock at
SS and at most 44.9 ps of register clock pin slew at TT.

Sizes
~~~~~

The planned size of about 50,000 placed instances does not hold. At
``DESKEW_DEPTH`` 7, the smallest depth that meets the skew tolerance, the
synthesized netlist of run ``full_pass_10`` holds 61,741 cells (61,440 in
``full_pass_6``, 60,060 in ``full_pass_3``, before the W register slice). That of run ``full_pass_5``
held 61,468, among them 19,070 flops and 510 clock gates, and its placement
61,182 standard cells. The routed block of run ``full_pass_10_eco`` holds
74,155 with the clock gate copies and the tree, hold and repair cells, and
with the 94 hold buffers and 10 other buffers of its ECO stage (fillers,
decaps and taps not counted; 73,654 in ``full_pass_6``, 69,915 in
``full_pass_4``). The difference is carried by
the units themselves, mainly the master port's 48-entry W queue and the slave
port's two 32-entry outstanding tables, each entry behind its own clock gate.

The table gives the routed block of run ``full_pass_5`` by unit and kind, as
``make cell-counts`` reports it. Flat synthesis keeps unit names only on
registers and clock gates, so the script assigns every other logic cell to the
unit of most of its neighbours. Tree, hold and repair cells are counted for the
block as a whole.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Logic
     - Total
   * - ``u_master_port``
     - 9,398
     - 909
     - 9,166
     - 19,473
   * - ``u_slave_port``
     - 3,839
     - 218
     - 8,763
     - 12,820
   * - ``u_deskew`` (nine lanes)
     - 1,944
     - 63
     - 3,434
     - 5,441
   * - ``u_window``
     - 1,461
     - 256
     - 3,669
     - 5,386
   * - ``u_link``
     - 667
     - 0
     - 3,229
     - 3,896
   * - ``u_destriper``
     - 300
     - 8
     - 3,013
     - 3,321
   * - ``u_checker``
     - 418
     - 24
     - 1,665
     - 2,107
   * - ``u_replay``
     - 199
     - 8
     - 1,646
     - 1,853
   * - ``u_arbiter``
     - 290
     - 0
     - 1,141
     - 1,431
   * - ``u_packer``
     - 214
     - 0
     - 883
     - 1,097
   * - ``u_regs``
     - 152
     - 0
     - 553
     - 705
   * - ``u_striper``
     - 180
     - 0
     - 363
     - 543
   * - reset synchronizers and other
     - 8
     - 0
     - 36
     - 44
   * - clock trees
     -
     -
     - 6,736
     - 6,736
   * - hold buffers
     -
     -
     - 3,719
     - 3,719
   * - repair and port buffers
     -
     -
     - 4,703
     - 4,703
   * - Total
     - 19,070
     - 1,486
     - 52,719
     - 73,275
