Thiers-ULM link protocol models
===============================

The link protocol between a port and its device is modelled twice. A Murphi
message model (model/murphi/ulm_link.m) is checked exhaustively by rumur at
a reduced size, and a Python reference model (model/ulm_link.py) encodes and
decodes every link word at full size and writes the vectors that the benches
read. A second Murphi model, model/murphi/ulm_replay_pipe.m, covers the
replay pipeline of ``ulm_replay`` and ``ulm_dl_tx`` cycle by cycle and states
its own scope in its header. ``make -C model`` checks every Murphi model under
model/murphi/, runs the Python self-test and compares freshly written vectors
with the committed ones. It fails if any of these fails or a verifier runs
longer than 600 s.

Message model
-------------

Each side of the link has a sender and a receiver with the rules of the
specification's link protocol: sequence numbers, acknowledgement by AFC and
NAC, duplicate and out-of-order frames, credits counted in payload words,
replay from the oldest outstanding frame, the replay timer and the AFC timer.
The two directions are ordered channels. Any word in flight may be lost and
any frame in flight may be corrupted, which the receiver sees as a frame with
a bad CRC. A corrupted control word fails its CRC and is dropped, so it is
modelled as a loss. The port also goes through link initialisation after its
reset (INIT_REQ repeated until INIT_ACK, then an AFC), and through hibernate:
``PARK`` with the top's frames parked, ``ENTER`` with both sides quiet,
``HIBERNATED`` with every word in flight lost, ``EXIT``, ``RESTORE`` with a
replay of every outstanding frame and an AFC with the current credit limit,
and ``UNPARK`` with the parked frames ahead of any new one. The device is
never reset alone. A word that its receiver does not expect in its state is
an error.

.. list-table:: Sizes
   :header-rows: 1

   * - quantity
     - specification
     - model
   * - sequence number modulus
     - 32
     - 4
   * - frames outstanding
     - 13
     - 2
   * - duplicate range below the expected number
     - 16
     - 2
   * - RX queue depth (words)
     - 128
     - 2
   * - credit freed before an AFC is due (words)
     - 16
     - 1
   * - words in flight per direction (a frame counts as one)
     - TX FIFO, lanes and elastic buffer
     - 2
   * - frame length (words)
     - 1 to 36
     - 1 or 2 (by frame number)
   * - frames submitted (port, device)
     - unbounded
     - 3, 1
   * - faults (lost words or corrupted frames)
     - unbounded
     - 2
   * - port resets, hibernate cycles
     - unbounded
     - 1 of either per run

The ratios of the specification are kept: the duplicate range covers the
whole window below the expected number and the window fits in the other
half, so frames in flight fall into every class (committed, duplicate,
out of order). The checker tags each frame with its submission number and
asserts at every commit that frames arrive in order, with no duplicate and no
gap other than frames lost to a port reset (those submitted to the port before
the reset, and to the device before the first INIT_REQ of the new
initialisation reaches it). It also asserts that a commit never overruns the
RX queue. Progress is checked in two ways. The verifier reports a deadlock
for any state with no move except the final one, where every frame is
delivered, and a ghost counter fails when timers expire more than four times
with no progress between them. Progress is a commit, an acknowledgement that
frees a frame, a new credit limit, a delivered word, a new frame from the core,
or a change of link or hibernate state.

What the model leaves out:

* Frames are single messages. Interleaving of AFC, NAC and IDLE words inside
  a frame, and frames cut by a bad word, are not modelled apart from a
  corrupted frame.
* The timers are longer than the round trip. Each timer expires only when
  nothing is in flight and nothing is due, and one expiry per run may come
  at any moment. The AFC timer sends only when the peer lacks the latest
  acknowledgement or credit, or to repeat a NAC, and the device's timers are
  still while the port is down with no INIT_ACK on its way.
* No frame number wraps past the modulus within a run (three frames against a
  modulus of 4), so the wrap is exercised only by the initial acknowledged
  number, 3.
* Credit counts do not wrap modulo 2^16.
* A run has a port reset or a hibernate cycle, not both. Allowing both, five
  port frames or two device frames, each alone and with one fault, ran past
  five minutes on one thread, while the committed size with two faults takes
  92 s on four.
* The reverse direction carries one device frame, enough for the
  initialisation cases but not for a second frame after a repeated INIT_REQ.

Amended rules
~~~~~~~~~~~~~

The model refutes five rules of the link protocol as they read in the
specification. Each ``FIX_`` constant in the model restores one of them when
set to 0, and the verifier then fails with the trace summarised below. The
model as committed checks the amended rules, which the Python model
implements too.

.. list-table::
   :header-rows: 1

   * - constant
     - amended rule
     - failure of the plain rule
   * - ``FIX_ACK``
     - An AFC or NAC that names no outstanding frame still delivers its credit
       limit. A NAC that names the last acknowledged frame starts a replay.
     - Frame 0 (1 word) is committed and acknowledged. The receiver delivers
       the word and sends an AFC naming frame 0 with a limit one higher. The
       sender ignores it as stale, and frame 1 (2 words) waits for that credit
       for ever while the AFC timer repeats the same AFC (no progress).
   * - ``FIX_INIT_WAIT``
     - A device that has answered INIT_REQ sends no frame until it receives an
       AFC, NAC or frame from the port.
     - The port repeats INIT_REQ before INIT_ACK arrives. The device answers
       the first and sends frame 0 with number 0, then takes the second
       INIT_REQ and clears frame 0 from its outstanding frames. Frame 0 is
       never sent again (deadlock with frame 0 lost). Had it arrived, the
       device's next frame would carry number 0 again and be dropped as a
       duplicate.
   * - ``FIX_BACKLOG``
     - Words still in the RX queue at initialisation are not counted when
       they are delivered, so the credit limit in INIT_ACK is the queue's free
       space.
     - The device commits a 1-word frame and the port is reset before the
       word is delivered. INIT_ACK grants the full queue, and the port's
       2-word frame overruns it.
   * - ``FIX_INIT_TAG``
     - INIT_REQ carries a number that changes with every port reset, INIT_ACK
       returns the number of the INIT_REQ that it answers, and the port
       accepts only an INIT_ACK with its current number and none while up.
     - The port sends INIT_REQ twice and comes up on the first INIT_ACK.
       The answer to the second is in flight when the port is reset. The port
       comes up on that stale INIT_ACK without the device having seen a new
       INIT_REQ, sends frames from number 0, and the device, which expects 1,
       drops the first as a duplicate (frame lost).
   * - ``FIX_NAC_ONCE``
     - The AFC timer repeats a NAC once. Later expiries send an AFC until a
       frame is committed.
     - A replayed frame that was already committed is corrupted. The
       receiver sends a NAC, and with nothing outstanding no frame follows,
       so the AFC timer repeats the NAC for as long as the link is idle.

Cases for the benches
~~~~~~~~~~~~~~~~~~~~~

Each case comes from a trace of the model or from an amended rule, and is
written for the port and device benches with the specification's sizes.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - ``stale_ack_credit``
     - Send frames until the port's TX credit is exhausted and every frame is
       acknowledged, then let the device deliver RX words without sending a
       new frame.
     - The device's next AFC names the acknowledged frame, the port takes its
       credit limit (``CREDITS``) and sends the waiting frame with no replay
       timer expiry.
   * - ``nac_last_acked``
     - Corrupt the frame after the last acknowledged one.
     - The NAC, which names the acknowledged frame, starts a replay before
       ``REPLAY_TIMEOUT``, and ``REPLAYS`` counts 1.
   * - ``init_repeat``
     - Delay or drop the device's first INIT_ACK so that the port sends
       INIT_REQ twice, with device frames ready.
     - The device sends no frame before the port's AFC. Every device frame
       reaches ``core_rx`` once and in order.
   * - ``init_rx_backlog``
     - Reset the port while the device's RX queue holds undelivered words.
     - The port never sends more payload than the device's free space. No
       RX queue overrun at the device.
   * - ``init_stale_ack``
     - Reset the port twice, the second time while an INIT_ACK answering the
       first initialisation is in flight.
     - The port ignores that INIT_ACK, stays down until the INIT_ACK for its
       current INIT_REQ, and ``STATUS.init_count`` counts both resets.
   * - ``nac_idle``
     - Corrupt a replayed copy of a frame that was already committed, with no
       other frame outstanding, and leave the link idle for ten AFC timeouts.
     - ``NACS`` counts two NACs sent (the first and one repeat), then only
       AFCs.
   * - ``hibernate_restore``
     - Enter hibernate with frames outstanding and their AFC lost at entry,
       with the top sending during ``PARK``.
     - After exit the port replays every outstanding frame, sends an AFC with
       its current credit limit, then the parked frames, then new ones, all
       in order.

Python reference model
----------------------

model/ulm_link.py encodes and decodes every link word kind of the
specification's table and computes the CRC-16 bit by bit, byte 0 of a word
first and each byte from bit 7 down. ``FrameParser`` splits a word stream into
frames and control words. ``Sender`` and ``Receiver`` hold one direction's
sequence numbers, outstanding frames, credits, replay, AFC and NAC rules,
with the amended rules above. ``PortInit`` and ``DeviceInit`` hold the
initialisation: INIT words carry the initialisation number in bits 12:8, the
device echoes it, and the port takes only an INIT_ACK with its current
number. Words that were in a receiver's queue at initialisation are not
counted when they are delivered, so the credit limit granted is the free
space.

The decoder had to settle cases that the specification leaves open:

* A word with flag 0 clear and any other flag set is a bad word.
* Reserved bits of a header, trailer or IDLE are not checked.
* A frame whose length field is 0 or above 36 is dropped as a length error.
* A payload word or trailer outside a frame is a bad word, and a header inside
  a frame cuts that frame, which is dropped.

``python3 -m model.ulm_link --self-test`` checks the CRC check value of
"123456789" (0x29B1), the CRC of 43 random strings against Python's
``binascii.crc_hqx``, the round trip of every word kind over all sequence
numbers, the rejection of control words with a flipped CRC bit, other flags
set or an unknown byte 0, a frame with a flipped payload bit, and four runs
of 400 frames over a lossy, corrupting channel with both timers, which must
deliver every payload once and in order.

``python3 -m model.ulm_link --write tests/cases`` writes the vectors. Each
line is one link word, 16 hex digits of data followed by 2 of flags, so a
bench reads it with ``$readmemh`` into a 72-bit array, data in bits 71:8.
The first line is a comment that names the generator and the line count.

.. list-table::
   :header-rows: 1

   * - file
     - lines after the comment
     - contents
   * - tests/cases/model_crc.hex
     - 6126
     - 300 frames, each a header, its payload words and a trailer with the
       expected CRC. Frames 0 to 35 have lengths 1 to 36, the rest random
       lengths. Sequence numbers run 0 to 31 in turn, every seventh frame
       has the error flag, and payloads cycle through random, all-zero,
       all-one, walking-one and counting patterns.
   * - tests/cases/model_ctrl.hex
     - 256
     - 64 each of AFC, NAC, INIT_REQ and INIT_ACK, with sequence numbers 0 to
       31 twice (the initialisation number for INIT), credit limits 0x0000, 0xFFFF, 0x0040, 0x8000
       and random values, and their CRCs.

Results
-------

The order of work was not kept exactly. The RTL of ``ulm_dl_tx``,
``ulm_replay`` and ``ulm_hibernate`` was first written while the message
model was still being built, and ``ulm_dl_rx`` before it had passed; the
replay-pipeline model came before the replay RTL. The five amended rules
reached the RTL after the message model passed, in the RTL's second revision,
and the benches test each of them.


.. list-table::
   :header-rows: 1

   * - check
     - result
     - states
     - time (4 threads)
   * - ulm_link.m as committed
     - no error
     - 15,421,526
     - 92 s
   * - ulm_link.m, ``FIX_ACK`` = 0
     - no progress
     - 1,188,459
     - 15 s (1 thread)
   * - ulm_link.m, ``FIX_INIT_WAIT`` = 0
     - deadlock
     - 459,856
     - 6 s (1 thread)
   * - ulm_link.m, ``FIX_BACKLOG`` = 0
     - RX queue overrun
     - 104,339
     - 1 s (1 thread)
   * - ulm_link.m, ``FIX_INIT_TAG`` = 0
     - frame lost
     - 787,623
     - 9 s (1 thread)
   * - ulm_link.m, ``FIX_NAC_ONCE`` = 0
     - no progress
     - 2,533,980
     - 33 s (1 thread)
   * - Python self-test
     - passed
     -
     - 4 s
