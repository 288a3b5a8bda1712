Totana-PSX interface
====================

Totana-PSX takes host packets on a 128-bit AXI4-Stream, sends packets and training frames on four
32-bit transmit lanes, receives packets and feedback frames on four return lanes, and reports on a
64-bit AXI4-Stream. This document gives everything that can be seen at the ports: the host packet
formats, the registers, the lane format, the status records, the training handshake and the
resets. A testbench written from this document alone must be able to check the block.

Bits are numbered from 0 at the least significant end. A beat is one transfer of a stream, or one
32-bit word on each of the four lanes in the same lane clock cycle.

Speed grades
------------

The block is built for two speed grades from the same RTL and the same layout. The fast grade
runs every clock 10% faster than the standard grade and keeps the 9:5 ratio of the core to the
lanes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock
     - Standard grade
     - Fast grade
   * - ``core_clk``
     - 1.125 GHz (888.89 ps)
     - 1.25 GHz (800.0 ps)
   * - ``tx_clk``
     - 625 MHz (1.6 ns)
     - 694.44 MHz (1.44 ns)
   * - ``rx_clk0`` to ``rx_clk3``
     - 625 MHz +/-300 ppm
     - 694.44 MHz +/-300 ppm

Every figure that this document gives in cycles, words or beats holds at both grades, and so
does every bound in ns unless it names a grade. A time derived from a count shrinks with the
clock: the deskew window of 25 words is 40.0 ns of lane skew at the standard grade and 36.0 ns at
the fast grade.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Port
     - Dir
     - Clock
     - Use
   * - ``core_clk``
     - in
     -
     - Core clock, 1.125 GHz or 1.25 GHz (Speed grades)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``tx_clk``
     - in
     -
     - Transmit clock, 625 MHz or 694.44 MHz, asynchronous to ``core_clk``
   * - ``tx_rst_n``
     - in
     - async
     - Transmit reset, active low
   * - ``s_axis_tdata[127:0]``
     - in
     - core
     - Host packet data
   * - ``s_axis_tkeep[15:0]``
     - in
     - core
     - Byte enables, checked on template body beats
   * - ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - core
     - Host stream control
   * - ``s_axis_tready``
     - out
     - core
     - Host stream ready, from a flop
   * - ``m_axis_tdata[63:0]``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - core
     - Status records, from flops; ``m_axis_tlast`` is high on every record
   * - ``m_axis_tready``
     - in
     - core
     - Status stream ready
   * - ``tx_laneN_data[31:0]``
     - out
     - tx
     - Transmit lane N (N = 0 to 3), from a flop through a select that a flop drives
   * - ``rx_laneN_data[31:0]``
     - in
     - rx N
     - Return lane N, registered at the pin
   * - ``rx_clkN``
     - in
     -
     - Recovered clock of lane N, 625 MHz or 694.44 MHz, +/-300 ppm
   * - ``rx_rst_nN``
     - in
     - async
     - Reset of return lane N, active low
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - Scan shift enable and test mode; low in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - per chain
     - Scan chains 0 to 10 on ``core_clk``, 11 on ``tx_clk``, 12 to 15 on ``rx_clk0`` to ``rx_clk3``

The host streams follow AXI4-Stream: a beat moves in a ``core_clk`` cycle in which both valid and
ready are high. ``s_axis_tready`` may depend on earlier beats but not on ``s_axis_tvalid`` in the
same cycle. ``m_axis_tvalid`` stays high with stable data until the record is taken.

Host packets
------------

A host packet is one or more beats ending with ``s_axis_tlast``. Its first beat, the command beat,
holds the packet type in ``tdata[127:120]``. Fields not listed below are reserved, sent as zero
and ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Type
     - Name
     - Command beat fields and the beats that follow
   * - 0x01
     - Template
     - ``[9:0]`` payload bytes minus 1 (1 to 1024 bytes), ``[15:10]`` tag, ``[18:16]`` kind,
       ``[31:24]`` repeat. Followed by exactly B = (bytes + 15) / 16 body beats, the last one with
       ``tlast``.
   * - 0x02
     - Pattern
     - ``[7:0]`` start address. Followed by 1 to 256 pattern beats, the last one with ``tlast``,
       written to the pattern memory at the start address and up, wrapping at 256. A 256th beat
       without ``tlast`` makes the packet malformed: it is not written, nor is any beat after it,
       and the 255 beats before it stay written.
   * - 0x03
     - Configuration
     - A single beat with ``tlast``. ``[31:0]`` value, ``[107:104]`` register, ``[108]`` write
       (1) or read (0), ``[119:112]`` tag.

A template is sent repeat + 1 times, each time as a packet with the next packet number. On body
beats ``s_axis_tkeep`` must be all ones, except on the last beat, where it must have exactly the
K = bytes - 16 (B - 1) low bits set. ``s_axis_tkeep`` is not checked on command beats.

A packet is malformed when its type is unknown, when ``tlast`` comes earlier or later than its
format says, or when a body beat's ``tkeep`` is wrong. Ingress then discards the beats through
``tlast``, writes nothing that becomes visible (a template is not sent, a configuration is not
applied; pattern beats already written stay written) and sends a host error record. A body beat
with both a wrong ``tkeep`` and a wrong ``tlast`` reports cause 2.

Capacity and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~

Templates wait in two rings: 128 descriptors and 512 body beats. A template holds its body beats
until its last play has been read from the body memory. Ingress writes a template's descriptor
after all its body beats, so a template becomes eligible for sending only once its whole body is
in memory.

Beyond the rings, ``s_axis`` fills the expander and the input buffer of ingress. The expander
holds three descriptors outside the descriptor ring (the current one and two prefetched), and the
input buffer holds two beats. A command beat that finds the descriptor ring full, or a body beat
that finds no free place, waits at the head of the input buffer, and ``s_axis_tready`` falls once
the next beat has taken the buffer's second place. In training mode, where nothing drains,
``s_axis`` therefore takes 132 templates of one body beat (264 beats) before ``s_axis_tready``
falls: 131 whole templates, then the command beat and the body beat of the next. With the body
ring full, it takes the next template's command beat and two of its body beats. A template that
then waits for room is refused as described below, so ``s_axis_tready`` does not stay low for
ever. ``s_axis_tready`` is also low while a configuration packet is held (Ordering).

A template that waits for room has a timed exit, because the rings drain only while templates
are sent: not while ``TRAIN_MODE`` is 1, and not while the transmit FIFO's core side is not
running (the transmit side in reset or restarting, ``tx_clk`` stopped under its reset among
them). The template is refused when either of these comes first:

- a configuration packet behind it has waited ``DRAIN_TIMEOUT`` core cycles (Ordering);
- with no configuration packet held, the rings have been unable to drain for ``DRAIN_TIMEOUT``
  core cycles in a row, counted from the start of training mode or of the transmit side's
  reset or restart. Once that count has run out, every template that finds no room while the
  rings still cannot drain is refused at once. The count and the refusal follow the state of the
  rings two core cycles late, so the first refusal comes ``DRAIN_TIMEOUT`` + 2 cycles after the
  rings stop draining, and a template that finds no room in the two cycles after they can drain
  again may still be refused.

A refused template is handled as a malformed one: ingress discards its beats through ``tlast``,
nothing of it is sent, the body beats it had written are freed, and a host error record with
cause 4 (no room) and type byte 0x01 is sent. The packets behind it then go on in order.

Ordering
~~~~~~~~

Host packets take effect in the order in which they arrive. The cases in which requests meet on
one resource are settled as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Host body writes against expander reads of a body bank
     - The expander's read goes first, and the write waits a cycle. A template's body is never
       read before it is written, and a body beat is never overwritten before its template's last
       play has read it.
   * - Descriptor writes against descriptor prefetch
     - The prefetch goes first, and the write waits. The prefetch reads only descriptors that
       have been written.
   * - Pattern writes against playback
     - Playback goes first, and the write waits. A pattern word that is played while the host
       rewrites it is sent either old or new; the host must not rewrite a pattern while it plays,
       and the order is otherwise free.
   * - Configuration against traffic in flight
     - A configuration packet (read or write) is held until every template accepted before it
       has completely left the transmit FIFO, then applied, and only then acknowledged. Values
       used on ``tx_clk`` are in force before the acknowledgement is sent. While ``TRAIN_MODE`` is
       1 no template is sent, and a configuration packet does not wait for the templates in the
       rings; one behind a template that waits for room waits until that template has entered or
       been refused (Capacity and backpressure). Packets of templates accepted before a ``CTRL``
       write leave the pins whole with the enables in force before it.
   * - Acknowledgements against receive reports in the status FIFO
     - A configuration packet is applied only once a status entry is reserved for its
       acknowledgement, so acknowledgements are never dropped. One that finds every entry taken
       is taken from ``s_axis`` and held, with ``s_axis_tready`` low, until ``m_axis`` frees an entry. Receive reports, lane events and
       host errors never wait. When they find no room they are dropped and counted, and the next
       one delivered carries the count.

The traffic counts as drained when the condition has held for four core cycles in a row. A held
configuration packet has a timed exit. Its wait counts core cycles from the cycle after
``s_axis`` takes it, through the time behind the packets ahead of it at the parser, the drain and
the transmit side's confirmation of the new values, as one count. It stands still while the
packet waits for a status entry, which ``m_axis`` frees, and in the one cycle in which the entry is
reserved. When the count reaches ``DRAIN_TIMEOUT``:

- a template ahead of the packet that still waits for room is refused (Capacity and
  backpressure);
- if the traffic ahead has not drained, the access is applied anyway;
- if the transmit side has not confirmed the new values, the acknowledgement is sent anyway.

In each of these cases the acknowledgement has the timeout bit set. With the status FIFO empty
and ``m_axis_tready`` high, a timed-out acknowledgement leaves within ``DRAIN_TIMEOUT`` + 16 core
cycles of the packet. For a packet that writes ``DRAIN_TIMEOUT``, the old or the new value may
bound its wait, so a write of a value below the cycles already waited is acknowledged with the
timeout bit.

The transmit side takes new values when the core's update toggle changes, and confirms them by
echoing the toggle. Each access changes the toggle once the echo has caught up with its previous
change. An echo that still differs when an access is applied (after an access that timed out, or
after a core reset while ``tx_clk`` was stopped) means that the transmit side has yet to take the
values, so the change waits for that echo and the transmit side then takes the values once more.
Only the echo of the access's own change confirms it.

A value whose access was acknowledged with the timeout bit while ``tx_clk`` was stopped with its
reset high is on the lanes from the fourth rising edge of ``tx_clk`` after the clock returns,
however many configuration packets were applied during the stop. At the first three edges a lane
may show the old or the new enable. For example, after a ``CTRL`` write of 0x00000020 and a read
of any register while ``tx_clk`` is stopped, both acknowledged with the timeout bit, only lane 1
sends from the fourth edge after the clock returns.

Registers
---------

Sixteen 32-bit registers are reached by configuration packets. Every access returns the register's
value after the access in its acknowledgement. Writes to read-only registers and to reserved bits
are ignored. Counters wrap unless marked saturating.

.. list-table::
   :header-rows: 1
   :widths: 6 16 8 12 58

   * - No.
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``CTRL``
     - RW
     - 0x000000F0
     - ``[0]`` TRAIN_MODE, ``[7:4]`` TX_LANE_EN (lane N sends when bit 4+N is 1, and drives
       zero on its pins otherwise)
   * - 1
     - ``IDLE_LEVEL``
     - RW
     - 0x00000010
     - ``[5:0]`` idle beats are written while the transmit FIFO holds fewer beats than the
       level that this value gives (Revisions); the idle decision uses the value that the
       register held in the previous core cycle. Reads return the value written.
   * - 2
     - ``TRAIN_PATTERN``
     - RW
     - 0x00000F00
     - ``[7:0]`` BASE address, ``[15:8]`` LENGTH minus 1 (words per frame)
   * - 3
     - ``TRAIN_TIMER``
     - RW
     - 0x00041000
     - ``[15:0]`` FEEDBACK_TIMEOUT in core cycles, ``[19:16]`` MAX_TIMEOUTS (0 counts as 1)
   * - 4
     - ``TRAIN_CMD``
     - RW
     - 0
     - Write: ``[0]`` START, ``[1]`` STOP. Read: ``[2:0]`` state (0 idle, 1 playing, 2 done,
       3 failed), ``[11:8]`` consecutive timeouts, ``[31:16]`` feedback frames taken. STOP and
       a clear of ``TRAIN_MODE`` while playing return the state to 0 (idle).
   * - 5
     - ``EQ_LIMITS``
     - RW
     - 0x00003F00
     - ``[7:0]`` EQ_INIT, ``[15:8]`` EQ_MAX
   * - 6
     - ``DRAIN_TIMEOUT``
     - RW
     - 0x0000FFFF
     - ``[15:0]`` core cycles
   * - 7
     - ``EQ_STATE``
     - RO
     - 0
     - Lane N's equalization setting in ``[8N+7:8N]``
   * - 8
     - ``TX_PACKETS``
     - RO
     - 0
     - Packets whose last beat was written to the transmit FIFO
   * - 9
     - ``RX_GOOD``
     - RO
     - 0
     - Packets received with a good CRC and four matching headers
   * - 10
     - ``RX_BAD``
     - RO
     - 0
     - Packets received with any error, and invalid feedback frames
   * - 11
     - ``LANE_EVENTS``
     - RO
     - 0
     - ``[15:0]`` lane events, ``[19:16]`` lane mask of the latest one
   * - 12
     - ``TX_UNDERFLOW``
     - RO
     - 0
     - ``[7:0]`` transmit underflows, saturating at 255 (Idle words and ALIGN)
   * - 13
     - ``DROPPED``
     - RO
     - 0
     - ``[15:0]`` status records dropped, saturating
   * - 14
     - ``SCRATCH``
     - RW
     - 0
     - Free for the host
   * - 15
     - ``ID``
     - RO
     - 0x5053xx04
     - ``[31:16]`` 0x5053, ``[15:8]`` DESKEW_DEPTH, ``[7:0]`` version (4; 3 or 1 on earlier
       releases, Revisions)

``TRAIN_CMD`` START is ignored while ``TRAIN_MODE`` is 0. A write of ``CTRL`` that clears
``TRAIN_MODE`` also stops the trainer. ``RX_GOOD``, ``RX_BAD`` and ``LANE_EVENTS`` count every
frame and event, also those whose records were dropped.

Lane format
-----------

Every lane carries one 32-bit word per ``tx_clk`` cycle. The same format is used on the return
lanes, one word per ``rx_clkN`` cycle.

Markers
~~~~~~~

A marker is sent unscrambled as ``{code[23:0], 3'b000, number[4:0]}``. A word is a marker when
bits ``[31:5]`` equal ``{code, 3'b000}``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Marker
     - Code
     - Use
   * - START
     - 0x5CB5E1
     - First beat of a packet, on all four lanes; number = packet number modulo 32
   * - TRAIN
     - 0x5C7A2D
     - First beat of a training frame, on all four lanes; number = frame count modulo 32
   * - FEEDBACK
     - 0x5CFB33
     - First beat of a feedback frame from the device, on all four lanes, with one number
   * - ALIGN
     - 0x5CA1C6
     - Sent on one lane in place of an idle word (number 0)

Packets
~~~~~~~

A packet of B payload beats takes B + 3 beats, sent back to back:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Beat
     - Each lane
   * - 0
     - START marker with the packet number
   * - 1
     - Header word ``{2'b00, ecc[5:0], header[23:0]}``, the same on all four lanes, scrambled
   * - 2 to B + 1
     - Payload: lane N carries ``tdata[32N+31:32N]`` of each body beat, scrambled. Bytes past the
       payload in the last beat are zero.
   * - B + 2
     - CRC beat: lane 0 ``[15:0]`` holds the CRC, all other bits are zero, scrambled

The header is ``{kind[2:0], tag[5:0], number[4:0], bytes_m1[9:0]}``, where number equals the
marker's number and bytes_m1 is the payload length in bytes minus 1. Packet and TRAIN marker
numbers count the frames made, from 0 after a core reset, so frames lost to a transmit reset leave
gaps.

Header ECC
~~~~~~~~~~

The header is protected by an extended Hamming code that corrects one error and detects two.
Data bit d\ :sub:`j` (j = 0 to 23) takes position 3, 5, 6, 7, 9, ..., 29 in turn (every position
from 3 to 29 that is not a power of two). Check bit c\ :sub:`i` (i = 0 to 4) is the XOR of the
data bits whose position has bit i set. c\ :sub:`5` is the XOR of all data bits and
c\ :sub:`0` to c\ :sub:`4`. The word carries c\ :sub:`5` in bit 29 and c\ :sub:`4` to
c\ :sub:`0` in bits 28 to 24.

On receipt the syndrome s is the received check bits c\ :sub:`0` to c\ :sub:`4` XOR those
recomputed from the received data, and p is the XOR of bits 29 to 0. With p = 0 and s = 0 the
header is good. With p = 1 and s = 0, or s a power of two, a check bit is wrong and the header is
corrected (unchanged). With p = 1 and s another value from 3 to 29, the data bit at position s is
flipped and the header is corrected. Every other case (p = 0 with s not 0, or s of 30 or 31) is
uncorrectable. Bits 31 and 30 are ignored.

CRC
~~~

The CRC-16 uses the polynomial 0x1021, starts at 0xFFFF, and has no reflection and no final XOR
(the CCITT-FALSE form, whose check value for the ASCII string ``123456789`` is 0x29B1). It covers
the payload bytes in order, byte k of a body beat being ``tdata[8k+7:8k]``, most significant bit
first, and only the payload's own bytes of the last beat.

Scrambler
~~~~~~~~~

Each lane N has an additive scrambler, a 31-bit register s with the polynomial x\ :sup:`31` +
x\ :sup:`28` + 1. For each scrambled word, 32 bits are made in turn: bit i (i = 0 first) is
b = s[30] XOR s[27], after which s becomes ``{s[29:0], b}``. The word is XORed with these 32 bits.
After every marker s is loaded with the seed ``{4'(N+1), 27'h5A5A5A5}`` of its lane, so the first
word after a marker uses the first 32 bits from the seed. Headers, payload, CRC beats and idle
words are scrambled and advance s. Markers and the words of training and feedback frames are
neither scrambled nor advance s.

Idle words and ALIGN
~~~~~~~~~~~~~~~~~~~~

An idle word is 0x00000000 before scrambling. Idle beats fill the time between packets and
training frames. If a lane's scrambled idle word would be a marker, that lane sends ALIGN instead,
and its scrambler is loaded with the seed. No marker pattern therefore appears on a lane outside
the frames. A transmitted idle word never counts as a packet beat.

After every restart of the transmit FIFO, and after a core reset, the first idle beat is ALIGN
on all four lanes, so that a receiver can follow the scramblers again, unless a frame's marker
comes first and reseeds them. In training mode idle
beats are held to the same fill cap as training beats (below).

If no beat is ready when the transmit side reads, every lane sends the filler word 0x0F0F0F0F
(not scrambled) and ``TX_UNDERFLOW`` counts one. Between frames the idle level keeps the FIFO
from running dry at every ``IDLE_LEVEL`` value on revisions 3 and 4 and from 8 up on revision 1
(Revisions). Filler sent while the FIFO restarts, and before the first beat after a restart, is
not counted. A lane whose ``TX_LANE_EN`` bit is 0 drives
zero.

The count lives on ``tx_clk`` and crosses to the core in Gray code. The transmit side clears it
in every cycle in which its side of the FIFO is at restart phase 0, so its jump to zero comes at
least one cycle after that side has left phase 3. The register follows the count only while the
core side of the FIFO runs, and holds its value while the FIFO restarts, so it never takes a
value from the jump. After a transmit reset alone it keeps the value from before the reset until
the FIFO runs again, and from then on it reads 0 and counts the new underflows. A core reset
clears it, alone or together with a transmit reset, and it reads 0 until new underflows are
counted after the FIFO runs again. For example, a register that reads 17 before a transmit reset
still reads 17 while the FIFO restarts, and 0 once it runs.

Receiving
~~~~~~~~~

Each return lane is framed on its own. Outside a frame, a START or FEEDBACK marker begins a frame,
and every other word, ALIGN and TRAIN included, is discarded unread. A START frame is the marker,
the header word, B payload words and the CRC word, where B comes from that lane's own decoded
header (corrected where it can be, as received where it cannot). A FEEDBACK frame is the marker
and one feedback word. The lanes may carry different numbers of idle words, so the device or a
lane model may add or drop idle words between frames to match rates.

Frames are aligned across the lanes on their markers. The first lane to show a marker opens a
window of ``DESKEW_DEPTH`` words (25 in this build, 40.0 ns at the standard grade and 36.0 ns at
the fast grade), counted on that lane. Every lane
must show a marker of the same kind and number inside the window, and the four frames are then
released in lockstep. A lane event is reported and all four lanes are flushed, followed by a new
hunt for markers, when:

- a lane shows no marker inside the window (cause lost);
- the markers differ in kind or number, or the lanes' frames do not end in the same beat (cause
  mismatch);
- a lane's elastic buffer is in reset or has overflowed (cause lane down).

Markers are compared only once every lane shows one, so a lane without a marker inside the window
gives the lost event whatever the others show.

A flush discards everything buffered on all four lanes behind their input registers. The hunt
that follows takes the first marker seen, which may lie inside a frame that was cut. Its frame is
then confirmed by the four markers agreeing and by the header check. From a flush until the first
frame is released, two rules let the hunt lock onto skewed lanes in back-to-back traffic: a lane
whose marker number is 1 to 15 behind another lane's drops that frame without an event, and when
the window runs out the lost event is reported but the lanes that hold a marker drop only that
frame. A core reset counts as a flush for these rules. Once a frame has been released, every rule
above applies as stated.

If the release stalls inside a frame because a lane stops delivering words, the other lanes wait
``DESKEW_DEPTH`` + 1 words, and a lost event is then reported for the missing lanes. The words are
counted from the release of the last beat, which can come up to two of their words after that
beat reaches the pins. Counted at the pins, a lane that misses ``DESKEW_DEPTH`` words or fewer
inside a frame therefore gives no event, and one that misses more than ``DESKEW_DEPTH`` + 2 words
while the others deliver theirs gives the lost event (a stop right after the marker's edge is
given below). Both hold while the words that a delivering
lane runs ahead of the missing ones and the words missed stay within ``DESKEW_DEPTH`` + 2 together
(Revisions, erratum of skewed lanes). A lane down
event is reported three cycles after the first lane goes down, so that lanes which follow it and
the overflow flag are included. Lanes that are down as the core leaves reset give no event.
Feedback frames reach the trainer only while ``TRAIN_MODE`` is 1.

Each lane's elastic buffer holds 8 words. It overflows only when the core side stops taking the
lane's words. The deskew holds ``DESKEW_DEPTH`` + 3 words of each lane and, for lanes that were
in step when one stopped, its window runs out first, so a lane that stops, or waits for a marker
that never comes, gives a lost event and not an overflow. Overflow is a backstop: it loses the
buffer's words and is reported as lane down with the overflow mask.

A lane whose recovered clock stops right after the edge that takes a frame's marker waits with
that marker in its input register, so the marker reaches the deskew late. For a stop of S words
the outcome is as follows, while the other lanes deliver the whole frame.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stop S
     - Outcome
   * - up to ``DESKEW_DEPTH`` - 1
     - the receive report, no event
   * - ``DESKEW_DEPTH`` and ``DESKEW_DEPTH`` + 1
     - the receive report, or the lost event for that lane
   * - ``DESKEW_DEPTH`` + 2 and ``DESKEW_DEPTH`` + 3
     - the lost event for that lane
   * - ``DESKEW_DEPTH`` + 4
     - the lost event for that lane, which may be followed by a second lost event naming the
       other three lanes
   * - more than ``DESKEW_DEPTH`` + 4
     - the lost event for that lane, then a second lost event naming the other three lanes

The second event comes when the waiting marker reaches the deskew after the flush and opens a new
window, which the other lanes cannot fill. Nothing is lost beyond the frame.

Each released START frame gives one receive report: its header copies are decoded, compared and
checked against the marker number, and its CRC is checked. The CRC check takes the payload length
from lane 0's header, corrected where it can be. Each released FEEDBACK frame goes to the trainer.

Status records
--------------

Each record is one 64-bit beat with ``m_axis_tlast`` high. ``[63:60]`` gives its type.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Type
     - Record
     - Fields
   * - 1
     - Acknowledgement
     - ``[59:52]`` tag, ``[51:48]`` register, ``[47]`` write, ``[46]`` timeout, ``[31:0]`` value
       after the access
   * - 2
     - Receive report
     - ``[59:55]`` marker number, ``[54:52]`` kind, ``[51:46]`` tag, ``[45:36]`` bytes minus 1,
       ``[35]`` CRC good, ``[34]`` headers good (no uncorrectable copy, four equal corrected
       copies, number equal to the marker's), ``[33:30]`` lanes corrected, ``[29:26]`` lanes
       uncorrectable, ``[15:0]`` records dropped before this one. Kind, tag and length are lane
       0's corrected header.
   * - 3
     - Lane event
     - ``[59:56]`` cause (1 lost, 2 mismatch, 3 lane down), ``[55:52]`` lanes (lost: the lanes
       without a marker; mismatch: the lanes that differ from lane 0 in the first beat in which
       the lanes disagree, or all four when lane 0 alone differs; lane down: the lanes down),
       ``[51:48]`` lanes down by overflow,
       ``[15:0]`` records dropped before this one
   * - 4
     - Training event
     - ``[59:56]`` event (1 started, 2 done, 3 timeout, 4 failed, 5 stopped), ``[51:48]``
       consecutive timeouts, ``[31:0]`` equalization settings as in ``EQ_STATE``
   * - 5
     - Host error
     - ``[59:56]`` cause (1 unknown type, 2 tlast early or late, 3 tkeep, 4 no room: a template
       refused, Capacity and backpressure), ``[55:48]`` type byte, ``[15:0]`` records dropped
       before this one

The status FIFO holds 16 records. Receive reports, lane events and host errors enter only while
fewer than 12 records are queued. Training events never take the last free entry, which is kept
for acknowledgements at all times. A receive report, lane event or host error that finds no room
is dropped. The dropped count in the next such record that is queued tells how many were dropped
since the last one (saturating at 65535), and ``DROPPED`` counts them all. A training event that
finds fewer than two free entries is dropped and counted the same way.

Training
--------

Training runs while ``TRAIN_MODE`` is 1. The transmit side then sends training frames instead of
packets, and the device answers with feedback frames.

A START command sets every lane's equalization setting to EQ_INIT, clears the timeout count,
reports the event started and begins playing. While playing, the trainer sends frames back to
back: a TRAIN marker beat, then LENGTH words, word k being pattern memory address BASE + k
(modulo 256). Lane N of each word is ``{eq_N[7:0], pattern[32N+23:32N]}``; pattern bits
``[32N+31:32N+24]`` are not sent.

A feedback frame is a FEEDBACK marker beat followed by one word per lane,
``{8'hFB, 8'h00, eq_seen[7:0], 6'b0, request[1:0]}``, unscrambled. Requests are 0 hold,
1 increase, 2 decrease and 3 done. A frame in which any lane's top byte is not 0xFB is invalid.
Invalid feedback frames are counted in ``RX_BAD`` in every state and mode and are otherwise
ignored, as are valid ones while the trainer is not playing.

A valid feedback frame is applied only when every lane's eq_seen equals that lane's current
setting. Any other frame answers a word sent before the last change, and is ignored: it changes
no setting, is not counted and does not restart the timer. A device can therefore never step a
lane twice for one request, even when it answers every frame.

The trainer takes a valid feedback frame in two core cycles: in the cycle in which the frame
reaches the trainer it compares the frame with the current settings and steps them, and in the
next it applies the result. Both cycles count as the frame's own in the order of causes below.

On an applied feedback frame each lane's setting rises or falls by one, held between 0 and EQ_MAX,
and the timeout count is cleared. A decrease or an increase from above EQ_MAX gives EQ_MAX, and
hold and done leave the setting as it is. The settings change only at START and at an applied
feedback frame. Every training word that the trainer sends from then on carries the new settings,
in mid-frame too. The first beat with the new settings leaves the transmit pins within 36 ns, on
all four lanes in the same beat. The 36 ns count from the ``rx_clkN`` edge that takes the latest
lane's feedback word to the ``tx_clk`` edge that launches the adapted word. When all four
requests are done, the trainer reports done and stops playing, and the lanes then carry idle
beats.

Each state that waits on the device has a timed exit:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Wait
     - Exit
   * - Playing, for feedback
     - After FEEDBACK_TIMEOUT core cycles without a valid feedback frame, a timeout is reported
       and the count rises. At MAX_TIMEOUTS the trainer reports failed and stops. The timer
       restarts at every valid feedback frame and every timeout.
   * - Alignment of a frame across the lanes
     - ``DESKEW_DEPTH`` words on the first lane, then a lane event and a new hunt.
   * - Held configuration packet
     - ``DRAIN_TIMEOUT`` core cycles from the packet, counted once across the drain and the
       transmit side's confirmation, then applied and acknowledged with the timeout bit set.
   * - Template waiting for room in the rings
     - Refused with a host error (cause 4) when a configuration packet behind it times out, or
       after the rings have been unable to drain for ``DRAIN_TIMEOUT`` core cycles (Capacity and
       backpressure).
   * - Two-clock FIFO restart exchange
     - None by design: a partner whose clock has stopped delays the release (Two-clock FIFO
       resets, below).

A STOP command, or clearing ``TRAIN_MODE``, stops playing and reports stopped. While not
playing, STOP, a clear of ``TRAIN_MODE`` and a ``TRAIN_CMD`` write with both bits set do nothing.
STOP, done and failed end playing at a frame boundary: the frames on their way, those already
written to the transmit FIFO among them, are sent whole, and so is the next one if its marker is
already in the trainer's output register. Clearing ``TRAIN_MODE`` cuts the frame at once. A STOP
or a clear takes effect a few core cycles after its packet is taken, before its stopped record
and its acknowledgement. Counted from that record, or from the acknowledgement
if it leaves first, at most 1 + ceil(7/F) TRAIN markers leave the pins after a STOP, and at most
ceil(7/F) after a clear, where F is the number of beats (the marker and the words) of the shortest
frame that may be on its way. Done and failed are counted the same way from their records. For
frames of seven words or more that is two frames and one. START while playing starts again without a break in the frames: the frame on its
way goes on, the settings return to EQ_INIT, the counts of timeouts and feedback frames taken are
cleared, and the event started is reported. The words change to EQ_INIT as after an applied
feedback frame, on all four lanes in the same beat, and the first of them leaves the pins within
36 ns of the acknowledgement of the START. A START that follows a STOP within a few cycles may
leave one gap of idle beats between the first two frames.

When several causes meet in one cycle, clearing ``TRAIN_MODE`` goes first, then STOP, START,
feedback and the timeout, so a ``TRAIN_CMD`` write with both bits set stops, and a feedback frame
applied in the cycle in which the timer expires wins. A clear of ``TRAIN_MODE``, a STOP or a START
in the cycle in which a frame reaches the trainer, or in the next, in which it would be applied,
wins over that frame, which is then dropped. The timer does not expire in either cycle, and a
stale feedback frame, which is otherwise ignored, also puts off by one cycle a timeout that falls
in the cycle in which it arrives. The timeout that brings the count to MAX_TIMEOUTS reports
failed only. FEEDBACK_TIMEOUT counts from START, from every applied feedback frame and from
every timeout, and 0 acts as 1.

BASE and LENGTH are read as each frame starts, which the trainer does ahead of the frame leaving,
so a write while playing never changes a frame in progress. Every frame has either the old or
the new values throughout, no frame with the old values follows one with the new values, and
every frame whose TRAIN marker leaves the pins 36 ns or more after the acknowledgement of the
write has the new values.

While playing, the transmit FIFO holds at most eight beats, counting the training beats already
on their way through the trainer and distributor: the beats written to the FIFO and not yet
read, the beat being written and the word waiting in the trainer's output register together
never exceed eight. An adapted word therefore has at most seven ahead of it.

Revisions
---------

Three revisions of the block exist, told apart by the version field of ``ID``; version 2 is not
used. Revision 1 is releases 1.0 to 1.5, revision 3 is release 1.6, and revision 4 is release 1.7.
Where this document gives one rule, it holds for all three. They differ in these rows alone.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Behaviour
     - Revision 1
     - Revision 3
     - Revision 4
   * - ``ID``
     - 0x50531901
     - 0x50531903
     - 0x50531904
   * - Level at ``IDLE_LEVEL`` 0 to 7 (Idle level, below)
     - the value (erratum)
     - the value plus 8
     - the value plus 8
   * - ``TX_LANE_EN`` on the lanes after a core reset (Transmit lanes under resets)
     - the value from before the reset until the next configuration packet, after an even
       number of configuration packets since the previous reset (erratum)
     - the reset value
     - the reset value
   * - A template that waits for room in the rings (Capacity and backpressure)
     - waits while the rings cannot drain, without an exit; a configuration packet behind it is
       neither applied nor acknowledged until it has entered (erratum)
     - refused with a host error, cause 4
     - refused with a host error, cause 4
   * - Wait of a held configuration packet (Ordering)
     - counted from when the packet reaches the parser, and again for the transmit side's
       confirmation: up to twice ``DRAIN_TIMEOUT`` (erratum)
     - counted once from when ``s_axis`` takes the packet
     - counted once from when ``s_axis`` takes the packet
   * - Confirmation by an echo that was stale before the access (Ordering)
     - taken at once, so the access is acknowledged without the timeout bit though the transmit
       side has not taken it (erratum)
     - taken only after the echo has shown the old value
     - the toggle changes once the echo has caught up, and only the echo of that change confirms
   * - ``TX_LANE_EN`` on the lanes after configuration packets applied without confirmation
       while ``tx_clk`` is stopped (Ordering)
     - the value from before them until the next configuration packet, after an even number of
       them (erratum)
     - the value from before them until the next configuration packet, after an even number of
       them (erratum)
     - the value that ``CTRL`` holds, from the fourth ``tx_clk`` edge after the clock returns

Idle level
~~~~~~~~~~

The distributor writes an idle beat into the transmit FIFO in a cycle with no frame in progress
and no beat offered when the FIFO holds fewer beats than the level. It counts the beats from its
own write pointer and the transmit side's read pointer, which reaches it through a two-flop
synchronizer on ``core_clk`` and a register, so the reads of the last seven beats or so are not
yet counted. A level of 8 or more covers that delay: with both clocks running and the transmit
side reading one beat a ``tx_clk`` cycle, a beat is always waiting, so between frames the lanes
send idle words and never filler, and ``TX_UNDERFLOW`` does not count, whether the packets come
back to back or with gaps. With the reads stopped, the write side tops the FIFO up to exactly the level and waits
there. The level applies only while ``TRAIN_MODE`` is 0. In training mode idle beats are held to
the fill cap of training beats (Training).

Revisions 3 and 4 take the level as the register's value from 8 to 63, and as the value plus 8
from 0 to 7 (bit 3 is set while bits 5:4 are 0). A value of 0 therefore acts as 8 and a value of 7
as 15, so no value lets the FIFO run dry between frames. The register reads back the value written
on every revision.

Errata of revision 1
~~~~~~~~~~~~~~~~~~~~

Revision 1 takes the register's value itself as the level. From 1 to 7 the FIFO can run dry
between packets, and the lanes then send filler and ``TX_UNDERFLOW`` counts. At 0 no idle beat is
ever written: the lanes send filler whenever no frame beat is ready, and after a restart or a core
reset the ALIGN beat is not sent until a frame's marker reseeds the scramblers. Software on
revision 1 must keep ``IDLE_LEVEL`` at 8 or more (the reset value is 16).

On revision 1 the transmit lanes take ``TX_LANE_EN`` only when the core's update toggle changes.
A core reset clears the toggle, so after an even number of configuration packets since the
previous reset the lanes keep the enables from before the reset, though ``CTRL`` reads the reset
value, until the next configuration packet. Software on revision 1 writes ``CTRL`` after every
core reset.

On revision 1 a template that waits for room while the rings cannot drain waits for ever, and so
does a configuration packet behind it, which ends training mode only by a core reset. Software on
revision 1 queues no more than the rings hold while ``TRAIN_MODE`` is 1 or the transmit side is in
reset. Its held configuration packet can wait up to twice ``DRAIN_TIMEOUT`` before its
acknowledgement. After a core reset while ``tx_clk`` is stopped, or after an access that timed out,
its next access can be acknowledged without the timeout bit on an echo given for another access.

Erratum of revisions 1 and 3: lane enables applied while ``tx_clk`` is stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On revisions 1 and 3 every access changes the core's update toggle, also when the transmit side
has not yet echoed the previous change. Two changes that a stopped ``tx_clk`` never sees cancel,
so after an even number of configuration packets applied while ``tx_clk`` was stopped with its
reset high, the lanes keep the enables from before them, though ``CTRL`` reads the new value,
until the next configuration packet. After an odd number the lanes follow ``CTRL`` within a few
``tx_clk`` edges of its return. Software on these revisions writes ``CTRL`` again once ``tx_clk``
runs.

Erratum of all revisions: a FIFO clock that stops with the resets high
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side of the transmit FIFO moves its pointer at one edge of its clock and moves the beat
itself at the next: the transmit side's memory delivers a beat one ``tx_clk`` edge after the read
pointer has passed it, and the write side's memory takes a beat one ``core_clk`` edge after the
write pointer has published it. While both clocks run, the other side sees the pointer much later
than that. A clock that stops between the two edges, with ``tx_rst_n`` and ``core_rst_n`` high,
breaks the lane format in two ways:

* ``tx_clk`` stopped: the slot whose beat is still due counts as free. Idle beats alone fill the
  FIFO to 63 beats, but frame beats can take the 64th slot, and a frame beat written there
  overwrites the due beat. When the clock returns, the lanes send the newer beat in its place and
  then again in its own place. The unit testbench ``tx_stop_full`` shows it and stays in as a
  listed miss.
* ``core_clk`` stopped in the cycle after a beat was written: the transmit side reads that slot
  before the memory has taken the beat and sends the slot's old content.

The system must therefore hold a clock's own reset low while that clock is stopped (as for a PLL
out of lock), which restarts the FIFO empty (Transmit lanes under resets). ``tx_clk`` may also
stop with its reset high while no frame is on its way (no template queued or arriving, and the
trainer not playing). This is a condition on the system, because a stopped ``tx_clk`` with its
reset high counts as a running transmit side, also for the timed exit of a template that waits
for room (Capacity and backpressure). A ``core_clk`` that stops with its reset high while no beat
is on its way into the memory (the write side waiting at the idle level behind a stopped
``tx_clk``, for example) is safe: the transmit side then sends what the FIFO holds and filler
after it, which ``TX_UNDERFLOW`` counts and the register shows once ``core_clk`` runs again.

Erratum of all revisions: skewed lanes that stop inside a frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wait for a stalled release counts the words from the release of the last beat, not the words
that the delivering lanes already hold. When a lane runs X words ahead of the others and they stop
inside a frame for S words, the leading lane's deskew store fills once X + S passes its
``DESKEW_DEPTH`` + 3 words, before the window has run out, and its elastic buffer then overflows.
The block reports lane down with the overflow mask on the leading lane and flushes, where the
rules of Receiving give no event (S up to ``DESKEW_DEPTH``) or the lost event for the stopped
lanes. In simulation every case with X + S up to 27.5 words passed, and 8 of 64 cases at 28
overflowed (``DESKEW_DEPTH`` 25). The frame is then not reported, and every frame after the flush
is. Lane skew within the window with no stop, and a stop of lanes in step, keep the rules.

Resets
------

Each reset pin is active low. Its fall is caught at once by the domain's reset synchronizer,
whose two flops clear asynchronously, and reaches the rest of the domain through two plain flops,
so that every flop of the domain enters and leaves reset on the same edge. Counting the rising
edges of the domain's clock after the pin falls, the handshake flop of a port is cleared at the
second edge and all other flops at the third. Counting after the pin rises, all other flops run
again from the fifth edge and the handshake flops from the sixth. Each pin must stay low for at least four rising
edges of its own clock, with that clock running (3.6 ns for ``core_rst_n`` and 6.4 ns for the others at the standard grade, 3.2
ns and 5.76 ns at the fast grade). At power-up, when the flops
hold arbitrary values, all six pins must be low together, with every clock that is present running, for at least
16 cycles of the slowest clock (25.6 ns at the standard grade, 23.04 ns at the fast grade), so that both sides of every two-clock FIFO are in reset
together and every register of their crossings is set. No port accepts or offers a
transfer while the logic behind it is in reset: ``s_axis_tready`` and ``m_axis_tvalid`` are low
from one cycle before the core logic enters reset until one cycle after it leaves. A beat that
moves at the second edge after ``core_rst_n`` falls is taken by logic that is not yet in reset,
and is then cleared with everything else queued.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What a reset of this domain alone does
   * - ``core_rst_n``
     - Clears the registers, the template rings (queued templates are lost), the host packet
       parser (the next beat taken is a command beat, so the rest of a packet cut by the reset is
       taken as a new packet and is usually malformed), the status FIFO, the trainer and the
       deskew. The contents of every memory, the pattern memory's included, are kept. The
       transmit FIFO and the four elastic buffers restart empty, both sides together. The frame
       on the lanes is cut at the first ``tx_clk`` edge after the fall, and the beats already read
       from the FIFO are not sent. From that edge the lanes send the filler word until the FIFO
       runs again. Packet numbers restart at 0.
   * - ``tx_rst_n``
     - Clears the transmit side. The transmit FIFO restarts empty, losing the beats it held, and
       the beats already read from it are not sent. From the first ``tx_clk`` edge after the fall
       the lanes send the filler word until the FIFO runs again, and this filler is not counted
       as an underflow. The distributor discards the rest of the packet or training frame that
       it was writing, so that the lanes resume at a frame boundary.
   * - ``rx_rst_nN``
     - Clears lane N's input register and its elastic buffer, which restarts empty. The deskew
       reports lane down for lane N, flushes all four lanes and hunts again once the lane is up.

Transmit lanes under resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under every reset, in any order and overlap and with any clock running or stopped, each word on a
transmit lane is one of three: a beat that the transmit FIFO delivered since it last restarted,
the filler word 0x0F0F0F0F on an enabled lane, or zero on a lane whose ``TX_LANE_EN`` bit is 0. A
lane changes between these only as a whole word, at a rising edge of ``tx_clk``.

When ``tx_rst_n`` or ``core_rst_n`` falls, every enabled lane sends the filler word, and every
disabled lane zero, from the first rising edge of ``tx_clk`` after the fall. No word read from the
transmit FIFO before the fall leaves the lanes after that edge.

A core reset returns ``TX_LANE_EN`` to its reset value, all four lanes on, and the lanes follow
it. Each lane keeps the enable it had before the reset at the first two rising edges of ``tx_clk``
after ``core_rst_n`` falls, and at every ``tx_clk`` edge before the third rising edge of
``core_clk`` after the fall. It follows the reset value from the third ``tx_clk`` edge after the
fall or from the second ``tx_clk`` edge after that ``core_clk`` edge, whichever is later, and at
the first ``tx_clk`` edge after that ``core_clk`` edge it may show either. From then on every lane
sends filler during the reset and sends normally after it, the ALIGN beat after the restart
included. A transmit reset alone leaves ``TX_LANE_EN`` as the core holds it. This holds whether ``tx_clk`` runs
at the fall or is stopped and returns later, so after a reset while ``tx_clk`` is stopped the first
word on every lane is filler or zero.

The lanes stay switched until the transmit side has left reset and its pipeline is empty. Counting
the rising edges of ``tx_clk`` after the pin rises (the later pin, if both were low), the lanes
show the pipeline's output again from the fifth edge, the same edge at which the other flops of
the transmit side run again. The pipeline then sends the filler word until the transmit FIFO runs
again, as after any restart. For example, a pulse on ``tx_rst_n`` while ``tx_clk`` is stopped gives
filler at the first four edges after the clock returns, and the pipeline's own filler from the
fifth, until the restarted FIFO delivers its first beat (an ALIGN beat, or a frame's marker).

We switch the lanes after their output registers, with one ``tx_clk`` flop that samples the
asynchronously cleared stage of the two reset synchronizers. Its sample can be metastable only
when a pin falls within a flop's aperture of an edge, and it then settles to one value for the
whole word well within the 1.44 ns cycle of the fast grade. The lanes' copy of ``TX_LANE_EN`` is
taken at every ``tx_clk`` edge during a reset, and the one edge at which the core's register
changes under it is the edge at which either value is allowed; it settles in the same way.

Two-clock FIFO resets
~~~~~~~~~~~~~~~~~~~~~

The transmit FIFO and each elastic buffer have a write side and a read side in different clocks.
Both sides reset together, or one side's restart brings the other into a restart, and they
restart through an exchange in which no pointer value serves as an answer:

1. Each side is held in reset while its own domain is in reset, and while the other side's reset
   pin is low, seen through a reset synchronizer of this side's clock built like the domain's
   own: two flops with an asynchronous clear and two plain flops. Both paths therefore assert and
   release on the same edges of the side's clock (the third after the pin falls, the fifth after
   it rises), and every flop of the side takes the reset on one edge. A pulse wider than the clear
   pulse width of the synchronizer flops is caught on both sides, even while a clock is stopped;
   a narrower one may be caught on one side only, and the exchange then restarts the other side.
   The reset sets every register of the crossing on that side (table below). The pointer clears
   in every cycle in which the phase is 0, so one cycle after the phase leaves 3 and at least once
   before it can leave 0; the other side therefore always sees this side stop before its
   pointer changes.
2. Each side shows a restart phase from 0 to 3 on two wires in Gray code (00, 01, 11, 10), so
   that every step changes one wire. Reset takes the phase to 0, from 2 through 1, so a reset
   of one cycle (from a runt caught by one flop of a synchronizer) takes phase 2 only to 1,
   which is safe because a side below phase 3 has not run since its pointer last cleared. The
   synchronizer stages of the other side's phase are set to phase 3 (10) by the reset, not
   cleared, so that no step is taken before the view has been filled from the other side.
3. Out of reset, the writer leads and the reader follows: the writer steps from phase k to k + 1
   when it sees the reader at k, and the reader steps from k to k + 1 when it sees the writer at
   k + 1. A side at phase 3 runs, writing or reading from pointer zero, while it sees the other
   side at 3.
4. A side at phase 3 restarts when it sees the other side anywhere but 3 once it has run, and
   before it has run the reader restarts on anything but 3 and the writer on the reader at 0 or
   1 (the reader at 2 has not yet answered, so the writer waits). A restart sets the same
   registers as a reset, the views of the other side's phase included, and takes the phase to 0
   in one step. A side has run once it has spent one cycle at phase 3 seeing the other side at
   3, whether or not it moved a word. Below phase 3, a side that sees the other side behind
   where it can be (the writer: the reader two phases behind; the reader: the writer behind its
   own phase) steps back one phase, which needs no clear, since it has not run.
5. In the cycle after a step, a step back, a restart or a cycle of reset, a side does nothing:
   it takes no step, does not restart and does not run. From the next cycle on it follows rules
   3 and 4 on the second stage of its view, which then holds a value sampled at or after its own
   latest change, or the reset value 3, which causes no step at phases 0 and 1. Without this
   wait a side can answer a phase that the other side showed before it saw this side's change,
   and under some schedules of two clocks of different speeds (7 edges of one against 4 of the
   other, for example) the sides then restart for ever.
6. An elastic buffer overflow is a restart that the core side asks for. The lane side, running,
   that finds the buffer full sets its overflow bit and stops writing. The core side, running,
   that sees the bit restarts, and the lane counts as down by overflow (bits [51:48] of a lane
   event) from that cycle until the core side runs again. A reset of the lane alone does not end
   that, a core reset does, and a core-side reset in or before the core cycle in which the core
   side would act on the bit takes the lane down without the overflow. The lane side then sees the core side leave phase 3 and
   restarts too, which clears the bit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Register of a FIFO side
     - Set by reset and restart to
     - Also changed by
   * - Restart phase
     - 0 (from 2 through 1 in reset)
     - the steps and step-backs of the exchange
   * - Has run
     - 0
     - set by a cycle in which the side runs (rule 3, once settled)
   * - Settled
     - 0
     - set at the end of a cycle without reset, restart or change of phase (rule 5)
   * - Two stages of the other side's phase
     - phase 3
     - sampling
   * - Two stages of the other side's pointer, and of the overflow bit on the core side
     - 0
     - sampling
   * - Pointer
     - 0, one cycle after the phase reaches 0
     - each word written or read
   * - Overflow bit (lane side of an elastic buffer)
     - 0
     - an overflow

While either side is not running the FIFO accepts no write and offers no read, and a restarted
FIFO starts empty. Once the power-up reset has run, every register of the crossing holds a
value set by reset, whatever it held at power-up. A recovered clock that is absent at power-up
leaves its lane side unset until it first runs. A side whose clock was stopped, or absent, while
a pin pulsed first runs two edges on what it held, since the pulse cleared only the
synchronizers' asynchronous stages, and is in reset from its third edge. Words that it moves in
those two edges belong to the old session and are dropped by the restart, and the other side
cannot run before, since it climbs only on phases that this side shows in order. A side whose
partner clock has stopped, such as a lane whose CDR has lost lock, waits where it is: the partner
resets itself from the pin it caught when its clock returns, and the exchange completes after
that.

The exchange has a bound. Counting the edges of whichever clock makes fewer of them, from the
moment the later of the two reset pins rises, or from the edge at which a running side restarts,
until both sides have run, there are at most 70, for any pattern of edges in which neither clock
makes more than two edges between two of the other (any ratio from 1:2 to 2:1, whether fixed
such as 9:5 or 7:4, or drifting). A clock that stops adds the time it is stopped. The
bound is 112 ns at 625 MHz and 100.8 ns at 694.44 MHz. The FIFO restart model proves the bound for every
such pattern (verification document, FIFO restart model). Counted at the transmit pins, the first
beat after a restart of the transmit FIFO leaves at most 16 ``tx_clk`` cycles after both sides
have run.
