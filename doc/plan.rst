Thiers-ULM specification
========================

Thiers-ULM is the UFS 4.0 host link manager of an automotive storage
controller. It serves eight UFS devices, each over two M-PHY lanes in each
direction, and brings their frames into one 1.125 GHz core clock. It is built
in ASAP7 as two hardened levels: the port partition ``ulm_port``, placed eight
times as ``u_port0`` to ``u_port7`` (west to east), and the top ``ulm_top``,
which holds the shared frame store, the crossbar, the 256-bit host stream each
way and the AHB-Lite register block. The planned size is about 192,000 cells
and 32 SRAMs as placed (8 x 22,000 + 16,000 cells, 8 x 2 + 16 SRAMs).

This document is the specification. The ports and registers are listed in
*Thiers-ULM interface* (doc/interface.rst), which is precise enough to verify
from. The review of the plan is in *Thiers-ULM design review*.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name = port)
     - level
     - period
     - source
     - notes
   * - ``core_clk``
     - both
     - 888.8 ps
     - SoC PLL through the top root
     - main clock
   * - ``pN_tx_symclk`` / ``tx_symclk``
     - top / partition
     - 1371.7 ps
     - port N's PHY
     - one per port
   * - ``pN_rx_symclk0``, ``pN_rx_symclk1`` / ``rx_symclk0``, ``rx_symclk1``
     - top / partition
     - 1371.7 ps
     - recovered by the PHY lane
     - stopped in hibernate
   * - ``hclk``
     - top only
     - 4.0 ns
     - fabric
     -
   * - ``scan_clk``
     - both
     - 10 ns
     - tester
     - scan shift only

Every clock is asynchronous to every other, including the two RX lanes of one
port. One symbol clock is 1.543 core cycles, so a lane at HS-G5 delivers 0.648
lane words per core cycle.

There are two modes. In ``func`` (HS-G5, which covers the lower gears, because
their symbol clocks are slower) ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, every register is clocked by ``scan_clk`` through the
clock mux at its domain's root, and the shift SDC defines ``scan_clk`` alone.
The corners are ASAP7's SS (0.63 V, 100 C), TT and FF. Setup is closed at SS,
hold at SS and FF, with 5% OCV, setup uncertainty of 3% of each period and
hold uncertainty of 8 ps.

Data flow
---------

Receive: each RX lane's four symbols per symbol clock are captured at the
south edge, written into the lane's elastic buffer, read into the core clock,
aligned against the other lane and merged into a 64-bit link word with 8 flags.
The RX link layer parses link words into frames and control words, checks the
CRC and the sequence number, and commits good frames into the RX queue, from
which ``core_rx_*`` delivers them to the top.

Transmit: the top sends payload words on ``core_tx_*``. The TX link layer
stores them in the replay buffer, builds frames (header, payload read from the
replay buffer, trailer with the CRC), inserts AFC and NAC words and the ALIGN
run of a lane start, and writes link words into the TX FIFO whenever it has
room. The TX FIFO crosses them into ``tx_symclk``, inserts the idle ALIGN
words and drives both TX lanes from the south edge.

Link words
----------

A link word is 64 data bits and 8 flags, one per byte. Lane 0 carries bits
31:0 and flags 3:0 of a word, lane 1 bits 63:32 and flags 7:4, in the same
symbol clock. Byte k of a word is bits 8k+7:8k, and its flag is 1 for a
control symbol. Within one lane, ``rmmi_rxL_data[7:0]`` is the first symbol in
time and ``rmmi_rxL_ctrl[0]`` its flag.

.. list-table:: Link word kinds
   :header-rows: 1

   * - kind
     - flags
     - byte 0
     - fields
   * - payload
     - 0x00
     - data
     - 64 bits of frame payload
   * - header (SOF)
     - 0x01
     - 0xFB
     - [12:8] sequence number, [13] error flag, [21:16] payload length 1 to 36, other bits 0
   * - trailer (EOF)
     - 0x01
     - 0xFD
     - [63:48] frame CRC, other bits 0
   * - AFC
     - 0x01
     - 0x5C
     - [12:8] acknowledged sequence number, [31:16] credit limit, [63:48] CRC of bytes 0 to 5, other bits 0
   * - NAC
     - 0x01
     - 0x9C
     - as AFC, other bits 0; also asks for a replay of every frame after the acknowledged one
   * - INIT_REQ
     - 0x01
     - 0x3C
     - [12:8] initialisation number, [31:16] credit limit, [63:48] CRC of bytes 0 to 5, other bits 0
   * - INIT_ACK
     - 0x01
     - 0x7C
     - [12:8] the initialisation number of the INIT_REQ it answers, [31:16] credit limit, [63:48] CRC of bytes 0 to 5, other bits 0
   * - IDLE
     - 0x01
     - 0xBC
     - other bits 0
   * - ALIGN
     - 0xFF
     - 0xF7
     - every byte 0xF7; sent on both lanes in the same symbol clock

Bits given as 0 are sent as 0, and a receiver ignores them (a CRC still
covers them). A lane word with ``ctrl`` = 4'b1111 and data 32'hF7F7F7F7 is a
lane ALIGN. The receiver treats any other word with flag 0 set and an unknown
byte 0, a control word whose other flags are not 0, and a control word with a
bad CRC as a *bad word*: it is dropped and counted, and if it falls inside a
frame the frame is bad.

A word whose flag 0 is clear while another flag is set is also a bad word.
A header whose length field is 0 or above 36 starts a bad frame. A header
inside an open frame cuts that frame, which is dropped, and a payload word
or trailer outside a frame is a bad word that makes a NAC due. Bad words are
counted only while the link is up.

A frame is a header, 1 to 36 payload words and a trailer, so a maximum-size
frame is 38 link words (288 payload bytes). AFC, NAC, INIT, IDLE and ALIGN
words may stand between any two words of a frame. They are not part of the
frame or its CRC, so the transmitter can send an acknowledgement without
waiting for a frame boundary.

CRC-16
~~~~~~

The CRC is CRC-16/CCITT with polynomial x^16 + x^12 + x^5 + 1 (0x1021),
initial value 0xFFFF, no reflection and no final inversion. It runs over the
bytes in order, byte 0 of a word first, and each byte from bit 7 down to bit 0.
A frame's CRC covers all eight bytes of its header and of each payload word.
A control word's CRC covers its bytes 0 to 5. The check value of the ASCII
string "123456789" is 0x29B1. The RTL computes the CRC over a whole 64-bit
word in one cycle.

Link protocol
-------------

Each direction of a link has a sender and a receiver with their own sequence
numbers and credits. The rules are the same for the port and for its device.

Sequence numbers and acknowledgement
  Frames carry a 5-bit sequence number, incremented by one per new frame
  modulo 32. After link initialisation the first frame is 0, and the receiver's
  acknowledged number is 31. A sender has at most 13 frames outstanding (sent
  and not acknowledged). An AFC or NAC acknowledges every frame up to and
  including its sequence number. An acknowledgement that does not name one of
  the outstanding frames is stale: it frees nothing, but its credit limit is
  still taken, because the receiver may have freed queue space since it last
  acknowledged. A NAC that names the last acknowledged frame starts a replay
  of every outstanding frame.

Receiver rules
  The receiver expects sequence number E. A frame whose CRC is good and whose
  number is E is committed: its words become visible to the core side, E
  advances, and an AFC is due. A frame with a good CRC whose number lies in
  E-16 to E-1 (modulo 32) is a duplicate: it is dropped and an AFC is due. Any
  other frame, a frame with a bad CRC, a frame whose length field disagrees
  with its payload count, and a frame cut by a bad word are dropped, and a NAC
  is due, unless a NAC was already sent since the last committed frame. When
  the AFC timer expires while the receiver still waits for the frame after a
  NAC, the NAC is sent once more. Later expiries send AFCs, so a corrupted
  duplicate on an idle link does not make the NAC repeat for ever.

Sender rules
  A NAC acknowledges as an AFC does and then starts a replay from the oldest
  outstanding frame. A replay sends every outstanding frame again, in order,
  with its original number, then goes on with new frames. A NAC that arrives
  during a replay restarts it from the oldest outstanding frame, after the
  frame being sent is finished. The replay timer runs while frames are
  outstanding, outside ``ENTER``, ``HIBERNATED`` and ``EXIT``, and restarts
  at 0 on each acknowledgement that frees a frame and on each expiry. An
  expiry starts a replay in the same way as a NAC.

Credits
  Credits count payload words. A receiver's credit limit is the number of
  payload words that it has delivered from its RX queue since link
  initialisation plus the queue depth, modulo 2^16. The sender counts the
  payload words of its new frames (replays are not counted again) and may
  start a new frame of n words only while that count plus n does not pass the
  last credit limit received (a difference taken modulo 2^16 and read as
  signed). Because only committed frames take queue space and each new frame
  is committed once, the RX queue never overflows, and a frame that failed its
  CRC is written again into the space that it had taken.

AFC timing
  An AFC is due after every committed or duplicate frame and whenever at least
  16 words of credit have been freed since the last AFC. Due AFCs and NACs are
  merged: one word carries the latest state. The AFC timer (``AFC_TIMEOUT``)
  sends the current AFC again when no AFC or NAC has been sent for that long,
  so a lost AFC is repaired without help from the other side. The timer
  compares with greater-or-equal, so a lowered ``AFC_TIMEOUT`` takes effect at
  once. An AFC is also due when the link comes up. Control words go ahead of
  frame words, but never two in a row while a frame word waits, so AFC words
  take at most every other TX word and frames leave with every
  ``AFC_TIMEOUT``. A duplicate frame is
  written into the queue before its number is known; if it meets a full queue
  it is dropped as a duplicate all the same.

Link initialisation
  After ``core_rst_n`` the port sends INIT_REQ, with its credit limit and an
  initialisation number, every ``INIT_INTERVAL`` (256) core cycles. The
  number is the low five bits of ``STATUS.init_count``, which counts the
  port's initialisations, so it changes with every port reset. A device that
  receives INIT_REQ clears its sequence numbers, its outstanding frames and
  its credit counts, takes the credit limit, and answers with INIT_ACK
  carrying the same number and its own credit limit. The port takes only an
  INIT_ACK whose number matches its current one, and none while the link is
  up, so an INIT_ACK that answered an INIT_REQ from before a second reset is
  ignored. On a matching INIT_ACK the port takes the credit limit, sends an
  AFC, and the link is up. The device sends no frame until it has received an
  AFC, a NAC or a frame from the port after its INIT_ACK, because a repeated
  INIT_REQ still in flight would otherwise clear a frame that it had already
  sent. The credit limit granted at initialisation is the receiver's free
  queue space at that moment: words that were in its queue before are not
  counted when they are delivered. Until then the port sends and accepts no frame, grants no ``core_tx``
  credit, and drops every received word but INIT_ACK and ALIGN. A device that
  receives INIT_REQ while up answers the same way, so a port reset alone
  always brings both ends back to sequence 0 with fresh credits. Frames that
  were outstanding on either side when the port was reset are lost, and the
  port reports that in ``STATUS.init_count``.

Elastic buffers and deskew
--------------------------

Each RX lane has an elastic buffer of ``EB_DEPTH`` entries of 36 bits
(``EB_DEPTH`` is 8, accepted 6 to 16, even only). The writer, in the lane's
symbol clock, writes every symbol clock while its lane is out of reset and
never looks at the reader. Its Gray write pointer crosses into ``core_clk``
through a two-flop synchronizer. The reader is faster than the writer (1.125
GHz against 729 MHz), so the buffer runs nearly empty and needs no skip
symbols.

The deskew unit reads both lanes. Out of lock, it drops entries of each lane
until a lane ALIGN is at its head, then holds that lane and drops entries of
the other lane until a lane ALIGN is at its head too. It then pops both
together and is locked. Because the transmitter starts with a run of ALIGN
words, a lane that came up late can lock a word or two into the run. So just
after lock the unit settles: while one lane still shows ALIGN and the other
does not, it pops the ALIGN lane alone, up to ``EB_DEPTH/2`` entries, and the
lanes line up on the end of the run. A lane that waits more than ``EB_DEPTH/2`` entries for
the other lane's ALIGN starts the search again. Note that a lane whose
writer starts about 2.5 to 4.5 symbols into its run, after the other lane's
run has been dropped, finds no partner for its remaining ALIGN words: deskew
then flags faults and an overflow until it locks on the next idle ALIGN,
about 130 words later. Locked, it pops one entry of
each lane when both have one, and merges them into a link word. An ALIGN on
one lane and not on the other is a deskew fault: lock is lost and the fault is
counted. ALIGN words are consumed by deskew and never reach the link layer.

The core side flags an overflow when the synchronized write pointer runs more
than ``EB_DEPTH - 2`` entries ahead of the read pointer, which counts the
entries moved into the lane's head register. An overflow drops lock and
resets both lanes' core-side halves.

We take the later lane's words to arrive s after the early lane's, with a
symbol clock T of 1371.7 ps and a core cycle Tc of 888.8 ps. The early lane
holds word k at its head until the later lane's word k has crossed that
lane's synchronizer, within 2 Tc of its write, and has been loaded into its
head in the next cycle. Both are then popped, at most s + 3 Tc after the
early word k was written. The early lane's word k + n counts in the level
only once it has crossed, more than nT + Tc after word k, so the level
reaches n only if nT < s + 2 Tc. As 2 Tc is 1.30 T, full skew
(``EB_DEPTH/2`` symbols) gives at most ``EB_DEPTH/2 + 1`` entries against
the threshold of ``EB_DEPTH - 2``. Depth 6 reaches 4 at the worst phase, the
threshold itself, and a fifth entry would need 2T < 2 Tc (2,743 ps against
1,778 ps), which takes more than 3.70 symbols of skew. Depth 8 reaches 5
against 6. The bench runs at full skew with the lanes' phases varied and
checks that no overflow is flagged.

Transmitters send eight ALIGN words in consecutive symbol clocks after each
lane start (reset release or hibernate exit), and an ALIGN in place of IDLE
whenever they are idle and 128 words have left since the last ALIGN, so an
idle link carries 128 words between two ALIGN words at every gear. The port
sends no word but IDLE in ``ENTER``, ``HIBERNATED`` and ``EXIT``.

Port units
----------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - RX capture
     - ``ulm_rx_capture``
     - ``rx_symclkN``
     - port flops for one lane's 36 bits at the south edge
   * - elastic buffer
     - ``ulm_elastic_buffer``
     - ``rx_symclkN`` to ``core_clk``
     - asynchronous FIFO of ``EB_DEPTH`` entries, Gray write pointer
   * - deskew and merge
     - ``ulm_deskew``
     - ``core_clk``
     - lane alignment, 64-bit link word and 8 flags
   * - RX link layer
     - ``ulm_dl_rx``
     - ``core_clk``
     - parse, CRC check, sequence check, AFC and NAC requests, credits, RX queue
   * - TX link layer
     - ``ulm_dl_tx``
     - ``core_clk``
     - frame build, CRC, AFC and NAC insertion, replay control, ALIGN run after a lane start
   * - replay buffer
     - ``ulm_replay``
     - ``core_clk``
     - two 256x64 SRAMs and the frame table; also the TX queue
   * - TX FIFO
     - ``ulm_tx_fifo``
     - ``core_clk`` to ``tx_symclk``
     - asynchronous FIFO of link words, split into lanes at the write side, idle ALIGN insertion, port flops
   * - hibernate manager
     - ``ulm_hibernate``
     - ``core_clk``
     - hibernate entry and exit with gear change, replay and credit restore
   * - registers
     - ``ulm_port_regs``
     - ``core_clk``
     - control and status behind the register port

Common wrappers: ``ulm_sync`` (two-flop synchronizer, three stages where
asked), ``ulm_reset_sync`` (asynchronous assertion, release through two flops
of the target clock, forced released in ``test_mode``), ``ulm_clock_gate``
(the kit's ICG cell, test enable from ``scan_en``), ``ulm_clock_mux`` (the
domain root's ``test_mode`` mux onto ``scan_clk``) and ``ulm_sram_256x64``
(one ``fakeram_256x64``).

RX queue
~~~~~~~~

The RX queue is a flop queue of ``RXQ_DEPTH`` = 128 words with an end-of-frame
and an error bit each. Words of the frame being received are written beyond
the committed tail. When the trailer's CRC and the sequence check pass, the
tail moves past the frame, which is then visible on ``core_rx_*``; on failure
the write pointer returns to the tail. A frame is visible only whole, so
``core_rx_valid`` never stalls inside a frame for want of received words, and
the queue delivers one word per core cycle while ``core_rx_ready`` is high.

The depth comes from the credit loop. Because a frame is held until its
trailer, the credit window must cover a whole frame on the wire (36 payload
words, 59 core cycles at HS-G5), a committed frame still draining toward the
host, and the words sent during the credit return (about 30 cycles through
the AFC, the TX FIFO and the device, 18 words). That is about 90 words. When
frames also stream toward the device, up to 8 frame words wait ahead of the
AFC in the TX FIFO, which adds up to 12 cycles and brings the sum to about
100 words. With 64 words the top bench's workload delivered 0.37 words a
cycle per port and 2.98 host words a cycle; with 128 it delivered the full
4.0.

``core_rx_error`` is set on the last word of a frame whose header had the
error flag set by the device. The port passes it on unchanged.

Replay buffer
~~~~~~~~~~~~~

The replay buffer stores payload words only, 512 of them, in two 256x64 SRAMs
striped by address parity (even addresses in SRAM 0, odd in SRAM 1). Headers
and trailers are built when a frame is read. A frame table of 32 entries,
indexed by sequence number, holds each frame's start address (9 bits) and
length (6 bits) and its error flag. A frame gets its number and its table
entry when its first word arrives from ``core_tx``; frames therefore queue
behind the outstanding ones in the same table and the same SRAMs.

Credits toward the top are given per payload word (``core_tx_credit``) and per
table entry (``core_tx_frame_credit``). After link initialisation the port
grants 512 word credits and 31 frame credits, one of each per cycle at most,
and then one more of each kind for every word and entry that an
acknowledgement frees. One entry is kept back so that the table, which is
indexed by a 5-bit number, never wraps onto an occupied entry.

A new word and a read for transmission or replay can go in one cycle when they
fall in different SRAMs. When they meet in one SRAM the read goes first and the
word waits in the write holding register. The held word and the next incoming
word always fall in different SRAMs, so both can be written in the next cycle.
When the holding register is full and a read meets it again, the write goes
first and the read waits a cycle. So the core side accepts a word every cycle
while the buffer has room.

A frame of more than 36 payload words is cut: words after the 36th are dropped
with their credit returned, ``IRQ.tx_protocol`` is set, and the next word that
starts a frame is taken normally. A word that arrives without a credit is
dropped and flagged the same way.

Rewind on a NAC
~~~~~~~~~~~~~~~

The NAC's acknowledged number is compared with the outstanding range, and
the frame to replay from is chosen and registered, in the cycle in which the
NAC is decoded, in parallel with its CRC check. The replay issues only if that
check passes in the next cycle, so a NAC whose CRC fails never starts one.
The chosen frame's start address is read from the frame table into the read
pointer, a register that drives the SRAM's address pins directly, so the
rewind reaches the SRAM through a one-cycle path from a register.

The time from the NAC's last symbol arriving on the RMMI, on the later lane,
to the first replayed symbol leaving is at most 32 core cycles with the TX
idle or at a frame boundary. A NAC that arrives while a frame is being sent
also waits for the rest of that frame. The planned sum is:

.. list-table::
   :header-rows: 1

   * - stage
     - core cycles
   * - capture and elastic-buffer write (2 symbol clocks)
     - 3.1
   * - write-pointer synchronizer
     - 3
   * - read and deskew
     - 2
   * - parse and NAC decode
     - 1
   * - rewind
     - 1
   * - SRAM read and output register
     - 2
   * - frame build and CRC
     - 2
   * - lane split and TX FIFO write
     - 1
   * - TX pointer synchronizer (3 symbol clocks)
     - 4.6
   * - TX FIFO read and output flop (2 symbol clocks)
     - 3.1
   * - total
     - 22.8

Lane skew adds nothing, because the count starts on the later lane.

TX FIFO
~~~~~~~

The TX FIFO holds 8 link words, each split at the write side into its two lane
halves (32 data bits and 4 flags). Its Gray write pointer crosses into
``tx_symclk`` and its Gray read pointer back into ``core_clk``, both through
two-flop synchronizers. The TX link layer writes a word whenever the FIFO has
room as seen through the read-pointer synchronizer. Eight words cover the
pointer round trip at HS-G5, so words written back to back leave in
consecutive symbol clocks. While frames stream the FIFO holds up to 8 words,
so a replay that starts then waits behind them.

When the FIFO holds no word, the read side sends IDLE on both lanes, or an
ALIGN once 128 words have left since the last ALIGN, stored or inserted. It
counts the words in ``tx_symclk``, so the interval does not depend on the
gear. The hibernate manager can hold the link quiet, which stops the
inserted ALIGN words and holds the count at 0, so that after a hibernate exit
the first ALIGN on the lanes is the first of the eight-ALIGN run. Its request crosses into ``tx_symclk`` through a
two-flop synchronizer, and the read side's acknowledge comes back the same
way.

After ``core_rst_n`` or ``CTRL.tx_reset``, the core half takes words only
once its synchronizers have shown the TX side in reset and then out of it at
read position 0. Every word written after the reset therefore leaves,
starting with the eight-ALIGN run. The TX link layer writes the run ahead of
its output register, so a word loaded in the cycle of the lane start, or
waiting in the register while the FIFO's core half is in reset, follows the
run.

Hibernate and gear change
-------------------------

Hibernate is requested by writing ``CTRL.hibernate`` = 1 and ended by writing
0, with the gear for the exit in ``CTRL.gear``. The manager's states are:

.. list-table::
   :header-rows: 1

   * - state
     - action
     - leaves when
   * - ``ACTIVE``
     - normal traffic
     - ``CTRL.hibernate`` = 1 and ``park_busy`` = 0
   * - ``PARK``
     - ``park_req`` = 1; takes every ``core_tx`` word ahead of ``park_eod``; once every frame word has left the TX link layer, asks the TX FIFO to hold the link quiet and holds AFC and NAC words
     - ``park_eod`` seen, the link up, every queued frame sent once, TX FIFO empty, and the quiet request acknowledged by the TX side
   * - ``ENTER``
     - ``phy_hibern8_req`` = 1
     - synchronized ``phy_hibern8_ack`` = 1
   * - ``HIBERNATED``
     - RX clocks may stop; RX lanes held in reset
     - ``CTRL.hibernate`` = 0
   * - ``EXIT``
     - ``phy_hibern8_req`` = 0 with ``phy_gear`` from ``CTRL.gear``
     - ``phy_hibern8_ack`` = 0, both lanes up, out of reset and deskew locked
   * - ``RESTORE``
     - eight ALIGN words, replay of every outstanding frame in order, an AFC with the current credit limit; AFC and NAC words are then held
     - the replay has sent every outstanding frame, the AFC has been sent and the TX FIFO is empty
   * - ``UNPARK``
     - ``park_req`` = 0; the top drains the parked words into the port, then reopens the direct path
     - at once, back to ``ACTIVE``

``PARK`` and ``RESTORE`` end only on an empty TX FIFO, and a word spends about
three symbol clocks in it. With ``AFC_TIMEOUT`` below that, a new AFC would
enter before the last one left, so AFC and NAC words are held at the end of
both states. Those held in ``PARK`` go in ``RESTORE`` with its AFC, and those
held in ``RESTORE`` once the port is ``ACTIVE`` again. Every value of
``AFC_TIMEOUT``, 0 included, is allowed.

Sequence numbers, outstanding frames and credits are kept through hibernate.
The device model stops sending at a frame boundary when ``phy_hibern8_req``
rises, and the PHY raises ``phy_hibern8_ack`` once both directions are quiet.
A register write to ``CTRL.hibernate`` during ``PARK`` or ``ENTER`` is
recorded and acted on when ``HIBERNATED`` is reached, so an exit requested
early follows at once; a write of 1 during ``EXIT`` or ``RESTORE`` is acted on
in ``ACTIVE``.

Frame store and host stream (top)
---------------------------------

The host stream carries up to four 64-bit words a beat each way, each in a
lane with its own valid, port number, start and end of frame. The valid lanes
of one ingress beat must name different ports. A beat that breaks this rule is
taken, the first word for each port (in lane order) is kept, the others are
dropped, and ``HOST_ERROR.same_port`` is set.

Ingress is credit based. The top keeps, for each port, a word credit count and
a frame credit count, which the port fills by ``core_tx_credit`` and
``core_tx_frame_credit``. ``host_space`` shows the engine, for each port, the
number of words it may send: the word count, or 0 when the port is between
frames and has no frame credit. It counts every beat accepted before the
current cycle, so the engine may send up to that many words for the port from
the current cycle on. A word for a port whose ``host_space`` was 0 in its cycle
is dropped and flags ``HOST_ERROR.no_space``. The crossbar never waits on a
port.

Parking: when a port raises ``park_req``, the top takes a bank from the free
list and switches that port's ingress to the bank at the next frame boundary
of its ingress. It sends ``park_eod`` to the port behind the last direct word.
From then on ``host_space`` for that port shows the bank's free words (and
free frame-table entries, as for a port). A bank holds 512 words and a
32-entry frame length table. When ``park_req`` falls, ``host_space`` for the
port drops to 0 and the bank keeps accepting words for ``CLOSE_CYCLES`` = 16
cycles, within which the engine must have stopped using the space it saw.
Words in the closing period are taken into the bank within the space last
shown and are not flagged as ``no_space``. All 32 entries of a bank's frame
table are usable, because the bank's table is a queue and not indexed by a
sequence number.
The top then waits until the crossbar pipeline holds no word for the port,
drains the bank into the port, paced by the port's credits, returns the bank to
the free list, and reopens the direct path. ``park_busy`` is 1 from the
bank's allocation until it is free again, and a port does not raise
``park_req`` while it is 1. A bank never takes a read and a write in one
cycle. The drain of a full bank ends within 512 / 0.61 cycles when the link
runs at line rate.

Banks are taken from the free list lowest number first, and the number shows
in ``BANK_STATUS``. A parking port's words are kept in the SRAM pair north of
its own partition, so the bank number is a label and the store needs no
switch from any port to any bank. A bank's frame table
holds each parked frame's length. The port cuts frames at 36 words, so a
parked frame never needs more. ``BANK_STATUS`` shows a port as parked from
``park_eod`` until its direct path reopens.

Egress: each port's ``core_rx`` words go through the crossbar to
``host_out``. Each beat carries at most one word for a port. Ports are served
round-robin, and words of one port leave in order. The crossbar has a register
stage at each pair of partitions (about 320 um apart). Its latency is free; its
throughput is one word per cycle per port and four per cycle each way on the
host stream. Egress is credit based, so that ``core_rx_ready`` comes from a
flop beside the partition: a count there holds the free places of the port's
queue at the centre, and each word that leaves the queue sends its credit back
along the row. A credit returns 4 cycles after it is spent for ports 2 to 5 and
6 cycles for the outer ports, so their queues hold 4 and 6 words.

Registers: the AHB-Lite slave runs on ``hclk``. Every register access crosses
into ``core_clk`` by a four-phase handshake and is answered with wait states.
The address map and the registers are in the interface document.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - minimum length
   * - ``core_rst_n``
     - every core-clock register of top and ports but the port's
       initialisation count, which steps by one at the start of every reset
       so that each initialisation has a new number; through each port's
       symbol-domain reset synchronizers every symbol domain; the link then
       initialises again. ``phy_gear`` and ``CTRL.gear`` return to 5, and
       ``phy_gear`` acts only at the next hibernate exit, so the link keeps
       the PHY's gear until then. Nothing in the port depends on the link's
       gear.
     - 16 core cycles
   * - ``hresetn``
     - the AHB-Lite slave and the hclk half of the register handshake, which
       take ``hresetn`` directly as their synchronous reset, because AHB-Lite
       releases it on an ``hclk`` edge. The core half of the handshake is
       reset through a synchronizer in ``core_clk`` of ``hresetn`` as
       registered in ``hclk``.
       Port and top core-clock registers keep their values.
     - 4 hclk cycles
   * - port soft reset ``CTRL.tx_reset``
     - the ``tx_symclk`` domain and the core-side half of the TX FIFO, which
       then waits for the TX side as given under *TX FIFO*
     - the bit is written 1 and then 0; the domain stays in reset at least 2
       of its clocks after the 0
   * - port soft reset ``CTRL.rx_reset[L]``
     - lane L's symbol domain, its elastic buffer's core-side half and the
       deskew state; deskew searches again
     - as ``CTRL.tx_reset``
   * - lane down (``phy_rx_lane_up[L]`` = 0)
     - as ``CTRL.rx_reset[L]``, held until the lane's clock has run two cycles
       after the lane is up again
     - none
   * - reset inputs in ``test_mode``
     - every reset is held released, so that shift is not cut
     -

The synchronized core reset reaches each partition through a flop at the
inner pair of partitions of its half of the row and one more at the outer
pair. The top's stages and bank beside a partition leave reset in the same
cycle as that partition, one or two cycles after the centre, and the core
half of the register handshake leaves reset with the outer pairs, so no port
register access reaches a partition in reset.

Registers have synchronous resets, because ASAP7 has no scan flop with an
asynchronous reset. Only the reset synchronizers' flops are asynchronous, and
they stay off the scan chains. No interface accepts a transfer while the logic
behind it is in reset: ``host_in_ready``, ``core_rx_valid`` and
``core_tx_credit`` are low through reset, and a port that is in reset or whose
link is down returns no credit. During ``hresetn`` the slave takes no
transfer and holds ``hreadyout`` at 1, as AHB-Lite requires. From the first
``hclk`` edge at which ``hresetn`` is sampled high every transfer is served,
with wait states while the core half of the handshake is still in reset. A
register access made during ``core_rst_n`` waits with ``hreadyout`` low
until the core side is out of reset.

RMMI budgets at the south edge
------------------------------

The specification gives the RMMI lanes 892 ps of input and output delay at
the top's ``pN_`` pins, measured against the PHY's clock pin, with a minimum
of 0 ps both ways. The partition's own pins lie a few rows further north,
across the top's south strip. There every top pin has one buffer
(BUFx6f_ASAP7_75t_L on a symbol clock, BUFx4_ASAP7_75t_L on RMMI data), with
1 to 2 um of M5 from the top pin to the buffer and 3 to 6 um from the buffer
to the partition pin. The partition SDC carries the strip in its RMMI
budgets, so that a partition that closes on its own also closes at the top.
The strip's clock buffer becomes the symbol clocks' source latency, and its
data buffers go into the port delays.

The strip delays were measured in OpenSTA with the kit's LVT Liberty and the
5% derates. Each buffer is driven by the top's pin driver (BUFx4_ASAP7_75t_R
for the clock and RX pins, the partition's own port buffer for TX) and loads
the partition pin's extracted net (0.4 to 1.6 fF) or the top's 4 fF output
load. The wires use the platform's M5 model (19 ohm and 0.17 fF per um). Late
figures take the longest wires and the heaviest loads, early figures the
shortest and the lightest. The SDC adds 2 ps of margin to each, late
figures up and early ones down. That also covers the partition's own driver
model at its pins, which repeats up to 1.5 ps of an early strip delay. All
figures are in ps.

.. list-table::
   :header-rows: 1

   * - strip delay
     - SS
     - TT
     - FF
   * - clock, early / late
     - 16.1 / 24.7
     - 11.5 / 16.7
     - 8.8 / 12.4
   * - RX data, early / late
     - 24.3 / 36.4
     - 17.8 / 24.6
     - 13.8 / 18.2
   * - TX data, early / late
     - 28.9 / 37.2
     - 20.9 / 25.2
     - 16.1 / 18.7
   * - SDC: clock early, clock late, RX data late, TX data late
     - 14, 27, 39, 40
     - 9, 19, 27, 28
     - 6, 15, 21, 21

OpenSTA adds a clock's source latency on both sides of a port path. It goes
into the launch of an input delay (the late latency for setup, the early one
for hold, shown as clock network delay in a full_clock_expanded report) and
into the capture of an output delay, as well as into the registers' clocks.
``-source_latency_included`` takes it off the port side alone, and
``-network_latency_included`` changes nothing with propagated clocks. Both
flags belong to the port's delay rather than to its -max or -min value, so
the last set_input_delay on a port sets them for both. We leave the flags off
and write every RMMI port delay from the partition's clock pin. With the
clock's early and late latencies Ce and Cl, the RX data's late delay Rl and
early delay Re, and the TX data's Tl and Te:

- RX setup: OpenSTA launches at Cl plus the input delay, while the data
  really arrive 892 + Rl after the PHY's edge, so the input delay -max is
  892 + Rl - Cl. The capture clock carries Ce.
- RX hold: OpenSTA launches at Ce plus the input delay, while the data
  arrive no earlier than Re, so the exact -min would be Re - Ce. That is
  positive (5 ps at FF, 8 ps at SS), and the specification allows no
  positive minimum, so -min stays 0 and the hold check forgoes those few ps.
- TX setup: the data must reach the top's pin by 892 ps ahead of the PHY's
  edge, so they must leave the partition pin Tl earlier. OpenSTA's required
  time is the period plus Ce less the output delay, so -max is 892 + Tl + Ce.
  The launch clock carries Cl.
- TX hold: the exact -min would be Cl + Te; it stays at 0, so the hold
  check forgoes both buffers. The TX outputs have over 140 ps of hold slack.

An input delay of 892 + Rl would count the clock buffer a second time on
the data side, because OpenSTA launches the input at Cl. With the values
above, every strip delay is counted once in each setup check and at most
once in each hold check, as the reports on the routed partition show for
``rmmi_rx0_data[23]`` and ``rmmi_tx0_ctrl[1]``.

One set of figures for every corner (late from SS, early from FF) does not
serve. At FF it puts SS's late clock buffer on the RX capture clock, 12 ps
more than FF's own, and RX hold at FF has only about 11 ps of slack before
the strip. The SDC therefore takes the figures of the corner that a sign-off
session names in ``SIGNOFF_CORNER``. A session with several corners, such as
the flow's, takes SS late and FF early (6, 27, 39 and 40 ps), which is safe
at both corners and costs the flow about 12 ps of extra hold repair on the RX
inputs at FF.

The partition's timing views leave the strip out, because the top times its
own strip buffers. The view script drops the clock latency and every command
that uses the strip figures, so the views keep the specification's 892 ps
budgets and their arcs are unchanged.

In shift the RX and TX port flops load their scan input, so the RMMI pins
carry no shift path, and the shift SDC cuts their paths. Every RMMI input
reaches only the D pin of one RX port flop, and no register on the chip
captures an RMMI output. The cut takes setup as well as hold, because
sign-off keeps the hold check of any port that is timed for setup. The scan
shift simulation drives every RMMI input with new random values on each
shift cycle and checks that every chain still shifts its pattern exactly.

The top's host stream and AHB-Lite inputs are cut in shift on the same
ground: they reach only the D pins of the host interface's and the register
block's scan flops, which load their scan input in shift, and
``host_out_ready`` also reaches the enables of the host egress's two clock
gates, which scan enable holds open in shift. Timed, their hold
checks against the scan clock tree gave the host ingress a dozen shift hold
buffers a path, and each one cost functional setup against the host's
462 ps. The top's scan shift simulation drives them with new random values
on each shift cycle.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - Gray write pointer of each elastic buffer
     - ``core_clk``
     - two-flop synchronizer per bit; entries qualified by it
   * - Gray write pointer of the TX FIFO
     - ``tx_symclk``
     - as above
   * - Gray read pointer of the TX FIFO
     - ``core_clk``
     - as above
   * - symbol-domain reset status (pointer at 0, out of reset)
     - ``core_clk``
     - two-flop synchronizer
   * - hibernate manager's quiet request to the TX FIFO
     - ``tx_symclk``
     - two-flop synchronizer
   * - TX FIFO's acknowledge of the quiet request
     - ``core_clk``
     - two-flop synchronizer
   * - ``phy_hibern8_ack``, ``phy_rx_lane_up``
     - ``core_clk`` (and the lane's clock for the lane reset)
     - two-flop synchronizer
   * - AHB request and response
     - ``hclk`` and ``core_clk``
     - four-phase handshake, request and acknowledge through two-flop
       synchronizers, data held stable
   * - ``core_rst_n``
     - ``core_clk``
     - reset synchronizer
   * - ``hresetn``
     - ``hclk``
     - used directly as the slave's synchronous reset, since AHB-Lite
       releases it on an ``hclk`` edge
   * - ``hresetn``, registered in ``hclk``
     - ``core_clk`` (core half of the register handshake)
     - reset synchronizer

Every Gray bus has bit-to-bit skew of at most 120 ps and delay of at most 600
ps, bounded in the SDC with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, and measured by our own script.

Scan and clock gating
---------------------

Full scan. Flops are swapped to SDFH scan flops in the flow and stitched by
location after placement. Once the clock tree is built, every chain is taken
apart and linked again by clock leaf, then by location within the leaf, so
that neighbours on a chain share a leaf and a scan link needs no hold buffer.
The re-ordering keeps each chain's domain, scan ports and length, and no
chain ends on a synchronizer's first stage. A partition has eight chains: 0 to 4 on
``core_clk``, 5 on ``rx_symclk0``, 6 on ``rx_symclk1`` and 7 on
``tx_symclk``. The top has 72 scan inputs and outputs: bits 8N to 8N+7 are
port N's chains, 64 to 70 the top's ``core_clk`` chains and 71 its ``hclk``
chain. Scan ports are declared in the RTL with outputs tied low. Clock gates
are the ICG behind ``ulm_clock_gate``, with ``scan_en`` as test enable.

Sizing
------

The size compared with the estimate is the placed instance count without
taps, end caps or fill. At the first placement on the full RTL the partition
had 20,767 placed cells with ``EB_DEPTH`` = 8 and the 64-word RX queue. The
credit loop then set the RX queue at 128 words (see *RX queue*), which added
about 7,000 cells: the partition now places 27,179 cells at ``EB_DEPTH`` = 8
(25,873 after synthesis). Each step of two entries moves the count by about
400 cells, so no depth from 6 to 16 comes within the estimate of 22,000.
Depth 6 would come nearest, at about 26,800 cells, but at full skew it
reaches the overflow threshold with no entry to spare, where depth 8 keeps
one (see *Elastic buffers and deskew*). So the depth stays at 8 and the
planned partition size is corrected to about 27,000 cells. The top's own
logic places about 40,000 cells against its estimate of 16,000; most of it
is the frame store's any-port-to-any-bank switch, the crossbar's register
stages along the row, the egress queues at the centre (40 words in all) and
the registered egress. The chip total is then about
8 x 27,000 + 40,000 = 256,000 cells and 32 SRAMs before the clock trees.
With the trees, the hold buffers and the ECO rounds the partition places
33,470 cells, of which about 1,550 are hold buffers once the chains follow
the clock leaves.

Floorplan
---------

The partition's die is 183.924 x 77.760 um (core 181.764 x 75.600 um, with
a margin of 1.08 um), the outline frozen with the RTL. Its starting
utilization, scan flops and SRAMs over the core, is 54.4%. The RMMI pins are
on the south edge on M5, facing the PHYs: RX lane 0, RX lane 1, then the TX
lanes with ``tx_symclk`` between them, then ``phy_*``. The core, register,
reset and scan pins are on the north edge. The RX path fills the west half
and the TX path the east half. The two replay SRAMs stand against the north
edge in the east half, the west one mirrored so that their pin edges face
each other across a 10 um channel with the replay controller in it. Their
origins sit at y = 34.560 um, on the M4 track grid, so that every SRAM pin
lies on an M4 track. Signals route on M2 to M6.

The top's die is 1511.136 x 186.300 um (281,525 um2). The eight partitions
stand in a row at y = 4.32 um, 188.352 um apart, with channels of 4.428 um.
Below them a strip of 4.32 um holds one buffer for each ``pN_`` pin, straight
under the partition pin that it serves (BUFx4_ASAP7_75t_L on data,
BUFx6f_ASAP7_75t_L on the symbol clocks; 1,232 buffers in four rows), and the
top's pin lies on the die edge below it. The crossbar band runs above the
row. Frame bank N stands above partition N at y = 103.680 um, two SRAMs with
their pin edges facing each other across 16.058 um. That y puts every SRAM
pin on an M4 track, and each SRAM's x puts an M5 track across each pin; ``make
macro_grid`` checks both at each level. The host interface and the AHB-Lite
block sit at the centre of the north band, where their pins are, and every
north pin has its own buffer beside it (910 buffers). Rows are cut out of
every keep-out before the taps go in. Signals route on M2 to M7.

The crossbar's register stages are meant to stand at their pairs of
partitions, but global placement draws them towards the centre: in the
release run the east outer register stage sat at x = 1,058 to 1,150 um, 285
um short of port 7's register pins. From commit e1bdaf7 on (build 13) the
placement stage moves each register-bus stage, with the inverters on its
outputs and the gates that feed it alone, to the middle of its pair's
register pins, 4 um above the partition row, before legalization. The data
stages (``gen_port[N].gen_stage[S]``) are not moved yet.

Clock trees
-----------

In the partition, ``core_clk`` enters through the clock mux at the north
pin and runs through the flow's own tree by location: a root, one driver
for each of 16 regions, a node in each region, taps, then a copy of each
clock gate for each group of its registers that lie together, and leaf
buffers for the registers behind no gate. Delay buffers balance the
branches on their latest register. The symbol clocks are built by
OpenROAD's tree builder from their PHY pins, and the TX port flops hang on a
short first branch of ``tx_symclk``. The SRAM clock pins are hung on the
register tree after it is built, so that the SRAMs are not clocked ahead of
the registers around them.

The 16 region drivers are BUFx16f cells, and each drives a wire of up to
105 um to its region. They stand in an array of four columns and four rows,
one M5 strap pitch (5.4 um) apart each way, starting a pitch south of the
root, with the westmost regions' drivers in the west column. The array keeps
a pitch clear of the end of its row segment. When the drivers stood side by
side at the root, at the end of a row beside an SRAM, they caused the
partition's worst static IR drop (7.75 mV on VSS, against 7 mV for its 1%
share). In rows two apart they still read 7.7 mV, because the top rows are
fed from one side only.

At the top, ``core_clk`` runs along the crossbar band in two trunks of
BUFx16f_ASAP7_75t_SL. Each is a binary tree with a repeater every 190 um,
through the centre of the row, of each half and of each pair, so that the
eight legs are alike. The partition trunk runs from the pin to each
partition's ``core_clk`` pin in five stages. The top trunk starts behind the
top's clock mux and ends above each partition, where taps take that slice of
the top's registers (up to 240 on a tap, a large clock gate on a tap of its
own, the small gates on shared taps), and the tree builder clocks each tap.
The trunk nets get double spacing on M6 and M7 and are routed alone in the
tree stage, ahead of every signal, so the trims and the repairs up to global
route see their routed delay. Every cell on them is then kept in place and
size. The detailed router lays the trunk's wires again with the signals,
along its global routes, because it broke a fixed trunk net in its passes.
In the release run the pair nodes drove both partitions' pins on one net,
and four of those legs ran 188 um on M4, where the global router had dropped
their spacing rule. From commit e1bdaf7 on (build 13, not yet a release)
each partition pin has an end buffer in the band straight above it, and the
pair, half and row nodes stand 4, 8 and 12 rows above the ends' band, so
that every level of the trunk lies on M6 at a height of its own.

The tree builder gives some taps a level more than others with the same
load, so the latest tap's registers come about 50 ps after the earliest.
Delay can only be added, so the partition trunk starts with delay buffers
that bring the partitions' registers level with the latest tap, and every
earlier tap is then trimmed up to them, one BUFx12f after the tap a pass.
The target is the partitions' mean pin arrival plus the middle of the
latency inside that the partition's view gives, taken with the SDC's late
derate, since the views are written without it. The trims are made once on
the routed trunk at the tree stage and again in the ECO stage on the
extracted wires. ``hclk`` gets a tree of its own. Each symbol clock is one
strip buffer from its pin to its partition's pin. The insertion and skew
that were reached are in the integration notes.

In ``shift``, ``scan_clk`` reaches each partition's own ``scan_clk`` pin on
a buffered net from the north centre, so the central partitions would take it
about 440 ps before the end ones at SS. The shift stage puts a delay line of
BUFx2 cells ahead of each partition pin that is more than half a 20 ps step
early, up to the latest pin. It then delays the scan input of the top's
``core_clk`` mux up to the partitions' mean register arrival. The ``hclk``
mux takes its scan input from a leaf of the core trunk, gated with
``test_mode``, which the last ECO round connects on the routed top. A delay
line of cells there would speed up more from SS to FF than the trunk, whose
delay is mostly wire: with one, the hclk registers clocked 174 ps before the
core registers at FF, and the held request fields then needed hold buffers in
shift that broke their 600 ps bound at SS. The ECO repairs shift hold again
on the extracted wires.

Power grid
----------

The partition has rails on M1 and M2, straps on M5 and M6 at a pitch of
5.4 um, and its supply pins on the M6 straps. The SRAMs' supply bars on M4 are
joined from M5 straps at a pitch of 2.7 um that cross them. The top has the
same rails and straps, and an M6 and M7 mesh whose M7 straps (0.544 um wide,
10.752 um pitch) cross the partitions and join their M6 pins through V6
cuts at a pitch of 0.078 um. The chip's M8 feeds the top's M7 straps in rows
43.2 um apart, on every strap of each net that a row crosses; the sign-off
configuration takes those crossings as its power sources. The static IR
drop of 3% per rail is shared as 1% in the partition and 2% at the top.

