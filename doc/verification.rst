Thiers-ULM port verification
============================

The port partition ``ulm_port`` is verified by a self-checking testbench,
``ulm_port_tb`` (tb/port/ulm_port_tb.sv), written from the specification and
the interface document alone. It instantiates the partition as ``dut`` with
its default parameters, never looks inside it, and plays both of its
neighbours: the top on the north edge and the device with its PHY on the
south edge.

Testbench
---------

The device model ``ulm_device`` (tb/common/ulm_device.sv) is the far end of
one port's link and is shared with the top-level testbench. It runs its own
link layer by the specification's rules: frames with CRC, sequence numbers,
AFC and NAC, credits, replay, a replay timer and an AFC timer, and link
initialisation answering INIT_REQ with INIT_ACK. It generates ``tx_symclk``
and its own two RX lane clocks, each with a ppm offset and phase, and holds
each lane back by a whole number of symbols, so the lane skew is set in
symbols plus a fraction. Lane data changes on the falling edge of its lane
clock. The PHY stand-in answers ``phy_hibern8_req``, stops the RX clocks in
hibernate, drives ``phy_rx_lane_up`` and, at hibernate exit, takes the
symbol period of ``phy_gear`` (HS-G5 is 1.3717 ns and each lower gear
doubles it).

The device follows the amended link rules of the protocol models. Its
INIT_ACK returns the initialisation number of the INIT_REQ that it answers,
and after an INIT_ACK it sends no frame until an AFC, a NAC or a frame has
come from the port. Its AFC timer repeats a NAC once and then sends AFCs. The
device has an RX queue of its own (4,096 words unless a run sets it), whose
delivery a run can hold. The credit limit in its INIT_ACK is the free space
of that queue, and words that were queued at initialisation are not counted
when they are delivered. A run can also hold back an INIT_ACK for a number of
symbols, or keep INIT_ACKs queued and release them one at a time, which puts
an INIT_ACK in flight across a port reset. A frame that the device corrupts
has one payload bit flipped on the wire under its original CRC.

The device checks every word that it receives from the port. A frame must
have a good CRC, a length field that matches its payload, the next sequence
number, no more than 13 frames unacknowledged, no more payload than the
device has granted credit for, and room in the device's RX queue. Its payload
must equal, word for word, what the testbench sent into ``core_tx`` (a frame
longer than 36 words is expected cut after its 36th word). Every AFC and NAC
must have a good CRC, acknowledge only frames that were sent, and advertise
no more than the RX queue's 128 words beyond the words that ``core_rx`` has
delivered. INIT_REQ must carry a credit limit of 128, and the first INIT_REQ
after each port reset must carry another initialisation number than the one
before. After a port reset the port must send no AFC, NAC or frame before its
INIT_REQ, and no frame header may follow ``phy_hibern8_req`` by two symbol
clocks or more. The port must not send again a frame that an AFC or NAC of
the device acknowledged at least 200 symbols earlier, unless words on the
lanes may have been lost since (a lane restart, a deskew fault or a
hibernate). A NAC, a replay timeout or an out-of-order frame from the port
fails the run wherever the test injects no error.

On the core side the testbench keeps word and frame credit counts from
``core_tx_credit`` and ``core_tx_frame_credit`` and sends a word only with a
credit (and a frame credit at its first word). It fails when it holds more
than 512 word or 31 frame credits, when the port has returned more credits
than the device has acknowledged words and frames, and when the counts at rest
are not exactly 512 and 31. Every ``core_rx`` word is compared with the
device's record of the frames it sent new, in order, with ``core_rx_sof``,
``core_rx_eof`` and ``core_rx_error``. ``core_rx_valid`` must not fall inside
a frame, and a word held with ``core_rx_ready`` low must not change. Each
register access must be answered by ``reg_ack`` exactly one cycle later, and
``reg_rdata`` must be 0 outside a read. These two are judged from the edge
after the first core edge in reset, since a netlist starts from arbitrary
register values, and the device ignores the TX lanes until the reset has
reached the TX domain through its run flop and synchronizer. In reset,
``core_tx_credit``, ``core_tx_frame_credit``, ``core_rx_valid`` and
``park_req`` must be low from the second reset cycle on. The testbench also plays the top's parking
handshake: it raises ``park_busy`` on ``park_req``, pulses ``park_eod`` at the
next frame boundary of its ingress, holds its words while parked, waits 16
cycles after ``park_req`` falls and then drains them into the port.

At the end of each test the link is left at rest and its state is compared
with the device: ``STATUS`` (link up, ``ACTIVE``, locked, both lanes up, the
three sequence numbers, and the low five bits of ``init_count`` against the
number of the last INIT_REQ), ``FRAMES`` and ``CREDITS``.
``STATUS.init_count`` steps at every port reset, so that the number changes,
and therefore has no reset value. The testbench masks it in the reset values
and checks instead that it steps by one for each reset.

Expected values for the encoding come from the reference model
(model/ulm_link.py). The run reads ``tests/cases/model_crc.hex`` (frames as
header, payload and trailer words) and ``tests/cases/model_ctrl.hex`` (AFC,
NAC, INIT_REQ and INIT_ACK words with their numbers), one link word a line as
its 64 data bits followed by its 8 flags. Every frame's CRC and every control
word must match the testbench's own encoder, and the check value of
"123456789" must be 0x29B1. Frames of random traffic are taken from the model
whenever one has the sequence number that the port will give the frame
(rotating over up to 16 per number), and the CRC in the port's trailer must
then equal the model's. Frames of a set length are random, and their CRC is
checked by the device's own encoder. A run whose model files are missing or
malformed fails.

Runs
----

Sign-off allows twelve runs, so five runs have a second part, which follows
the first in the same simulation and starts with a reset of its own. Each run
is selected by ``+test=NAME`` and stops after eight failed checks or
when its watchdog (``+watchdog_us``, 200 us of simulated time by default and
400 us in the regs run) expires. Its last line is ``BENCH PASS``, or
``BENCH FAIL`` with the count of failed checks, printed from a final block
after everything else. The core
clock period comes from ``+period_ns``. The device runs at HS-G5 with a ppm
offset on every clock.

The cases of the protocol models (``stale_ack_credit`` and the others of
*Thiers-ULM link protocol models*, "Cases for the benches") are placed in the
runs named in the table.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - finding or model case covered
     - last result
   * - ``workload``
     - 13 maximum-size frames sent as one burst once all credits are held,
       then a backlog of at least 112 words drained from the RX queue with
       ``core_rx_ready`` held low until then, then 120 frames each way with
       random sizes and ``core_rx_ready`` low 15% of the time. Prints
       ``FIGURE port_words_per_cycle``, the lower of the TX burst and RX drain
       rates. It is also the activity for power.
     - throughput goal
     - pass, 1.000
   * - ``nac``
     - Lane 1 later than lane 0 by 3.95 symbols. NAC to replay latency in
       eight rounds with the TX idle and the device clocks shifted by a
       different fraction of a symbol each round, failing above 32 core cycles
       (prints ``FIGURE nac_replay_cycles``), with ``REPLAYS`` at 8 after the
       eight NACs. In each round with no other TX word near the replay, the
       launch of the first replayed word must fall on the clock edge that the
       stages give: two edges of the later lane (capture and elastic-buffer
       write), two core edges (write-pointer synchronizer), the nine core
       cycles of the specification's stage table from read and deskew to the
       TX FIFO write, then three ``tx_symclk`` edges (TX pointer synchronizer
       and output flop). At least four of the eight rounds must be compared.
       Then NACs while frames stream: for each payload length of 1 to 6
       words, twelve frames queued and a NAC sent at each symbol offset from
       0 to length + 2 after the fourth header. A NAC is timed to the first
       header of a frame already sent once, and one whose frames are all
       acknowledged before any is sent again is not timed. The shortest time
       of each length is the NAC that meets a frame boundary; the worst of
       these is printed as ``FIGURE nac_boundary_replay_cycles`` and must be
       at most 32 over at least 30 timed NACs. The longest time, which
       includes the frame in progress, is reported.
       A NAC during a replay. A NAC with a bad CRC, which must start no
       replay for 200 cycles and count as a bad word. A corrupted AFC
       at a full window of 13 frames with the device's AFC timer off,
       repaired by the port's replay timer with exactly one replay counted.
       Then a frame taken as corrupted right after the last acknowledged one,
       whose NAC must start a replay within 200 cycles with no replay timeout
       and one more ``REPLAYS``. Then a corrupted copy of a committed frame
       on an idle link with ``AFC_TIMEOUT`` at 64: exactly two NACs from the
       port (``NACS[31:16]`` up by 2), then at least eight AFCs in ten
       timeouts.
     - findings 1, 4 and 11, ``nac_last_acked``, ``nac_idle``
     - pass, 17.4 cycles worst
   * - ``rxerr``
     - RX queue filled to its 128 words of credit with ``core_rx_ready`` low
       and the tenth frame corrupted: the device may send exactly 128 words,
       ``CREDITS`` shows a limit of 128, ``CRC_ERRORS`` is 1, and every word is
       delivered once after ``core_rx_ready`` rises. Then duplicate frames,
       frames out of order, bad words between frames and inside a frame.
       ``NACS`` must count the NACs the device received. Then a payload word
       and, separately, a trailer sent outside a frame on an idle link with
       ``AFC_TIMEOUT`` at 64, each after a committed frame. Each must set
       ``IRQ_STATUS.bad_word`` alone, which a write of 1 clears, and bring a
       NAC within 32 core cycles of the word's last symbol on the later lane,
       the bound that the specification sets from a NAC's arrival to its
       replay, taken here for a word's way in and a NAC's way out. The AFC
       timer must repeat the NAC once, 62 to 72 cycles after the first, and
       then send at least eight AFCs in ten timeouts. No word may reach
       ``core_rx``, ``NACS[31:16]`` must rise by 2, and ``CREDITS``,
       ``FRAMES`` and the sequence numbers in ``STATUS`` must not change.
       Four frames each way follow.
     - credit returned twice for a frame that failed its CRC, payload word
       and trailer outside a frame
     - pass
   * - ``short``
     - 200 one-word frames and 16 maximum-size frames against a device that
       holds each AFC for 150 symbols. Frame credits and word credits must
       both run out at some point. No ``tx_protocol`` event, one credit per
       word and one frame credit per frame. Then every table entry taken
       with the device holding its AFCs, and a first word sent with a word
       credit and no frame credit: it must be dropped, never reach the
       device, set ``tx_protocol`` and have its word credit returned.
     - replay buffer and frame table limits
     - pass
   * - ``hib``
     - Eight hibernate rounds with traffic outstanding both ways and words
       parked, alternating the exit gear between HS-G4 and HS-G5. The lanes
       stop at eight successive elastic-buffer pointer values with one lane
       an entry ahead of the other, and ``park_eod`` comes 0 to 280 cycles
       after ``park_req``. The device holds its AFCs from ``park_eod`` until
       the port is ``ACTIVE`` again. In odd rounds the frames that the port
       still sends in ``PARK`` are lost and the device sends a NAC when
       ``phy_hibern8_req`` rises, so frames are outstanding in ``ENTER``.
       After exit every outstanding frame must be replayed before any new
       frame, followed by an AFC whose credit limit is not below the one
       advertised before entry, then the parked and new frames in order.
       Checks that ``phy_hibern8_req`` rises only after ``park_eod`` and after
       every word taken before it has been sent, that no frame follows
       ``phy_hibern8_req``, ``phy_gear`` at exit and ``hibernate_done`` at
       entry and exit. Where ``park_eod`` came at least six core edges before
       the last TX word's launch, ``phy_hibern8_req`` must
       rise exactly five core edges after the launch of the last TX word: the
       read pointer's two-flop synchronizer, the FIFO's empty flag, the
       hibernate state and the output flop. At least four of the nine entries
       must be timed this way. One round writes the exit into ``CTRL`` while
       the port is parking, and one corrupts the device's first AFC after
       exit. A last
       entry with the device acknowledging nothing from before ``PARK`` must
       reach ``HIBERNATED`` within 6,000 cycles. Then exits at HS-G3, HS-G2 and
       HS-G1 on an idle link with one frame each way at each gear, and back
       to HS-G5.
     - findings 3, 4 and 7 (port side), ``hibernate_restore``
     - pass
   * - ``deskew``
     - A lane restart with lane 1 later by 3.95 symbols, whose whole burst of
       eight ALIGN words must give lock with no deskew fault or overflow.
       Then lane 1 later by 3.95 symbols with 40 ppm between the lanes, so the
       skew drifts down by about 0.8 symbol over 110 frames each way, then
       lane 0 later by four symbols after a lane restart. No ``eb_overflow``,
       ``deskew_fault``, bad word, CRC error or NAC. Then an ALIGN on lane 0
       alone, which must set ``deskew_fault``, after which the link recovers
       with no lost word. Then a lane restart with lane 1 later by nine
       symbols, beyond the range: ``eb_overflow`` must be set, and once it is
       cleared it must not be set again within 150 cycles, since the overflow
       restarts both buffers empty and deskew drops entries until the next
       ALIGN. The link must recover after a restart at 3.95 symbols.
     - findings 2 and 12
     - pass
   * - ``rst_core``
     - ``core_rst_n`` alone for 16 cycles at three random points of traffic,
       with the device running on. Frames lost across the reset are reported
       and none is misdelivered. In the first cycle after each reset a read of
       ``CTRL`` must return its reset value, and a ``core_tx`` word sent
       without credit must be dropped and flagged as ``tx_protocol``.
     - finding 3, reset rules
     - pass
   * - ``rst_soft``
     - ``CTRL.tx_reset``, ``CTRL.rx_reset[0]`` and ``CTRL.rx_reset[1]`` each
       alone, written 1 and then 0 in the next cycle while a frame crosses,
       followed by a frame as soon as the state returns. Each lane taken down
       through ``phy_rx_lane_up`` with its clock stopped for 40 symbols. Then
       each lane down for 400 symbols on an idle link, while the other lane
       carries its idle ALIGN words: deskew is held in reset, so neither
       ``eb_overflow`` nor ``deskew_fault`` may be set.
     - finding 3, reset rules
     - pass
   * - ``rst_all``
     - Every reset at once at its minimum length, then ``core_rst_n``,
       ``tx_reset``, ``rx_reset[0]`` and ``rx_reset[1]`` each started at core
       cycle 0, 1 and 2 after a symbol clock edge while a frame crosses.
     - reset rules
     - pass
   * - ``regs``
     - Reset values of every register read from the first cycles after reset,
       three frames sent by the device while the link is down (dropped, with
       no interrupt), RW fields, RO registers and unused indices ignoring
       writes, W1C of ``tx_protocol`` while words without credit set it in
       every cycle (the event must win), ``irq`` against ``IRQ_ENABLE``,
       ``AFC_TIMEOUT`` and ``REPLAY_TIMEOUT`` measured on the link,
       ``CRC_ERRORS`` and ``NACS`` against injected errors, and a 40-word
       frame cut after 36 words. Then ``NACS[31:16]`` taken to saturation: the
       device sends one-word frames, each followed by a trailer outside a
       frame, with ``AFC_TIMEOUT`` at 1, so that each frame brings a NAC and
       its repeat (the device starts no replay for these NACs, since no frame
       was lost). The count must equal the device's at about 65,000 and read
       65,535 after 65,599.
     - register rules of the interface
     - pass
   * - ``init``
     - The first INIT_ACK after a reset held for 155 symbols, with device
       frames queued once the device has the INIT_REQ: the port must send
       INIT_REQ at least twice, come up once, ignore the later INIT_ACK and
       deliver every device frame once and in order. Then two resets, the
       second while the INIT_ACK of the first is held: that INIT_ACK is sent
       once the port is locked again and must leave it down with no AFC for
       300 cycles, and ``init_count`` must step by two. Then 60 words held in
       the device's RX queue of 128 across a reset: ``CREDITS`` must show 68,
       and of five 20-word frames the port may send three. Once those are
       acknowledged and the device delivers its queue, the AFC that follows
       names the frame already acknowledged, and the waiting frames must go
       within 300 cycles with no NAC, replay or replay timeout.
     - ``init_repeat``, ``init_stale_ack``, ``init_rx_backlog``,
       ``stale_ack_credit``
     - pass
   * - ``scan``
     - ``test_mode`` = 1 and ``scan_en`` = 0 with ``scan_clk`` at 10 ns on
       every domain: ``core_rst_n`` for 16 ``scan_clk`` cycles, ``CTRL`` at
       its reset value, and ``REPLAY_TIMEOUT`` and ``IRQ_ENABLE`` written and
       read back, each access answered one ``scan_clk`` cycle later. Then
       ``CTRL.tx_reset`` set: the TX side, whose reset test mode holds
       released, must send at least two idle ALIGN words in 300 ``scan_clk``
       cycles.
     - clock mux at each domain root, resets held released in test mode
     - pass
   * - ``init``, second part
     - The TX lanes watched word by word after twelve lane starts: power-up
       at HS-G5, ``core_rst_n`` for 16 cycles started at core cycle 0, 1 and
       2 after a ``tx_symclk`` edge on an idle link and once while frames
       cross, ``CTRL.tx_reset`` written 1 and then 0 at the same three
       offsets and once while frames cross, ten times with ``AFC_TIMEOUT``
       at 12 to 30 in steps of 2, so that an AFC is due at almost any moment,
       hibernate exits to HS-G4, HS-G2 and HS-G5, and three exits (HS-G5,
       HS-G4, HS-G5) with ``AFC_TIMEOUT`` at 256 after 400 cycles in
       ``HIBERNATED``, so that an AFC is due as the port leaves ``EXIT``. A
       ``CTRL.tx_reset`` is watched from the write of 0, while the TX side is
       still in reset. Words left on the lanes from before the start are
       skipped up to the first IDLE. After it, the first word other than IDLE
       must be an ALIGN, and the run must be exactly eight ALIGN words in
       consecutive symbol clocks.
     - eight ALIGN words in a row after each lane start, ahead of every other word
     - pass, 25 runs of exactly eight words
   * - ``rst_core``, second part
     - The link at HS-G1 after a hibernate exit, idle, reset just after the
       ``tx_symclk`` edge at which the TX FIFO's read position reaches a
       multiple of 16 (counted on the lanes as the words other than IDLE
       since the TX side left reset, with IDLE launched at that edge). Twice
       ``core_rst_n`` for 16 cycles, then twice ``CTRL.tx_reset`` written 1
       and 0 with the writes 21 cycles (18.7 ns) apart. No ``tx_symclk`` edge
       may fall inside the reset, or the run fails. After each reset the full
       eight-ALIGN run must appear, the link must come up again and four
       short frames each way must pass with the link state checked at rest.
       Back to HS-G5 at the end.
     - TX link layer holds off writes until the TX side is seen out of reset
       at pointer 0, eight ALIGN words in a row after each lane start
     - pass
   * - ``hib``, second part
     - Idle ALIGN spacing with ``AFC_TIMEOUT`` at 65,535, so that the idle
       link carries only IDLE and ALIGN words. Three spacings at HS-G5 without
       a reset, then two at each of HS-G3, HS-G2 and HS-G1 after a hibernate
       exit to that gear and ``core_rst_n`` for 40, 28 and 16 cycles. Exactly
       128 words must lie between two idle ALIGN words. An ALIGN right after
       another is taken as part of a run, and a stretch with any other word
       in it is skipped and reported. Short frames each way at each gear, and
       back to HS-G5 at the end. Then hibernate entry and exit with short AFC
       timers: ``AFC_TIMEOUT`` at 2 and 0 at HS-G5, 8 at HS-G4, 40 at HS-G1
       and 4 for an entry from HS-G1 and an exit to HS-G5, written before the
       entry and again while ``HIBERNATED``. Entry must reach ``HIBERNATED``
       within 6,000 cycles and exit ``ACTIVE`` within 20,000 with
       ``park_req`` at 0, and the device must receive at least ten AFCs in
       the 80 symbols after the exit.
     - one ALIGN whenever the link is idle and 128 words have left since the
       last, at every gear; hibernate ends with every ``AFC_TIMEOUT``
     - pass, no stretch skipped
   * - ``rxerr``, second part
     - ``AFC_TIMEOUT`` at 20,000 and ``core_rx_ready`` low. The device sends a
       7-word frame, which the port must acknowledge with an AFC carrying a
       credit limit of 128, and ``CREDITS[31:16]`` must read 128. Once the 7
       words are delivered, fewer than 16 freed, no AFC may follow and
       ``CREDITS[31:16]`` must still read 128. With ``AFC_TIMEOUT`` at 64 the
       next AFC must carry 135 and ``CREDITS[31:16]`` must follow it.
     - ``CREDITS`` [31:16] is the RX credit limit last sent
     - pass
   * - ``nac``, second part
     - Three 4-word frames outstanding with the device's acknowledgements
       held, ``REPLAY_TIMEOUT`` at 1 for 2,000 cycles and then at 8 for 2,000
       cycles, each followed by 300 cycles at 65,535 to let the replay in
       progress end. In each window ``REPLAYS`` must rise by at least one
       third and at most all of the frame copies that the device received.
       Then ``REPLAY_TIMEOUT`` at 1,024, the acknowledgements released, and
       two NACs, each of which must raise ``REPLAYS`` by exactly one.
     - ``REPLAYS`` counts replays started, one per start or restart
     - pass, up by 217 and 216 for 219 copies each
   * - ``short``, second part
     - A new link, a hibernate exit to HS-G4 with ``REPLAY_TIMEOUT`` at 2,048
       and ``AFC_TIMEOUT`` at 512, then ``AFC_TIMEOUT`` at 0 and
       ``REPLAY_TIMEOUT`` at 65,535, and 300 cycles later twelve frames of 1
       to 8 payload words (70 link words) on ``core_tx``. The same at HS-G4
       with 1, HS-G3 with 4, HS-G2 with 10, HS-G1 with 22 and 0, and HS-G5
       with 0, each value at or below one symbol clock less two core cycles.
       The twelve frames must reach the device within twice their words in
       symbol clocks, plus 40 symbol clocks and 300 core cycles, with at
       least 12 AFCs meanwhile, and the link state is checked at rest after
       each.
     - frames leave with every ``AFC_TIMEOUT``, control and frame words in
       turn
     - pass, 230 to 3,669 cycles for the twelve frames

Running
-------

Sign-off builds and runs the testbench from designs/ulm_port.json::

    signoff run signoff/ulm_port.toml --only design,bench --out build/tbport/so_bench

Without sign-off, from the project root, with our simulation models of the
clock gate and the SRAM (tb/port/ulm_port_cell_models.sv)::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
      --output-split-cfuncs 1000 --output-groups 4 \
      --top-module ulm_port_tb -Mdir build/tbport/obj -o sim \
      tb/port/ulm_port_cell_models.sv \
      $(python3 -c 'import json; d = json.load(open("designs/ulm_port.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
    for t in workload nac rxerr short hib deskew rst_core rst_soft rst_all regs init scan; do
      build/tbport/obj/sim +test=$t +period_ns=0.8888 | grep -v '^-' | tail -n 1
    done

The bench's main process is long, and an optimising C++ compiler takes a few
minutes over it. The device model prints every non-IDLE word it sends and
receives with ``+device_verbose``.

Results
-------

The runs below passed under sign-off on 30 December 2026, in the whole
sign-off of partition build 11 against the RTL of commit 04cad46. They
simulate 3,893 to 208,571 core cycles each, most of it the NAC storm of the
regs run. The cycle counts include each run's second part.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - notes from the last pass
   * - ``workload``
     - 6,854
     - TX burst and RX drain both 1.000 words per cycle
   * - ``nac``
     - 21,392
     - NAC to replay 15.8 to 17.9 core cycles over eight phases; six rounds
       compared with the clock edges, each on the edge that nine core stages
       give; 26 cycles from a bad frame to its replay after a NAC naming the
       last acknowledged frame
   * - ``rxerr``
     - 7,140
     - device held to exactly the queue's credit with egress stalled; NAC
       15.3 core cycles after a payload word and 13.8 after a trailer outside
       a frame, each repeated 64.8 to 66.4 cycles later
   * - ``short``
     - 26,226
     - both kinds of credit ran out; the twelve frames with a short
       ``AFC_TIMEOUT`` reached the device in 230 to 3,669 cycles
   * - ``hib``
     - 57,605
     - up to 12 frames outstanding after exit, all replayed before the
       restore AFC. In the odd rounds, where a NAC reached the port in
       ``ENTER``, the port replays some frames twice before that AFC (14
       replays for 9 outstanding frames in round 1). ``phy_hibern8_req``
       timed against the last TX word at 7 of the 13 entries
   * - ``deskew``
     - 13,498
     - no overflow, fault or NAC at four symbols of skew either way; one
       overflow at nine symbols
   * - ``rst_core``
     - 30,414
     -
   * - ``rst_soft``
     - 11,928
     - one replayed frame fewer than with the ``ulm_dl_rx`` of the last
       commit (11,800 cycles)
   * - ``rst_all``
     - 16,099
     -
   * - ``regs``
     - 208,571
     - 65,606 NACs sent in the storm, at about 1.9 per one-word frame
   * - ``init``
     - 15,325
     - two INIT_REQs and two INIT_ACKs with the first INIT_ACK held, the
       waiting frame sent 26 cycles after the device delivered its queue
   * - ``scan``
     - 3,893
     - about 346 ``scan_clk`` cycles, with the TX soft reset in test mode

In that run design passed with 14 of 14 items and bench with 19 of 19, and
each clock ran at its period, ``scan_clk`` at 10 ns in the scan run. The
figures were ``bench_port_words_per_cycle`` = 1 and
``bench_nac_replay_cycles`` = 17.9.

Mutants
~~~~~~~

``signoff run signoff/ulm_port.toml --only mutants --out build/tbport/mut4``,
run on 25 December 2026 (4.5 minutes on four cores), caught 30 of 30
mutants over all modules against the bar of 26, and 19 of 20 in control
logic against the bar of 14. With the bench before these changes the same
draw caught 25 of 30 and 19 of 20. The five survivors of that draw are now
caught as follows.

.. list-table::
   :header-rows: 1

   * - mutant
     - run and check that catch it
   * - ``ulm_port_regs.sv:59``, ``nacs_sent[11]`` stuck at 1 in the
       saturation compare
     - regs: ``NACS[31:16]`` stops at 63,487 while the device has received
       65,007 NACs
   * - ``ulm_sync.sv:28``, stage index of the TX FIFO's read pointer
       synchronizer
     - hib: ``phy_hibern8_req`` rises four core edges after the last TX word
       instead of five
   * - ``ulm_dl_tx.sv:241``, ``nac_rewind`` stuck at 0
     - nac: the first replayed word leaves one or two symbol clocks after the
       edge that the stages give
   * - ``ulm_elastic_buffer.sv:130``, ``running`` stuck at 1
     - deskew: after the overflow at nine symbols of skew, lane 0's reader
       flags an overflow again while it waits to restart, six cycles after
       the first
   * - ``ulm_deskew.sv:47``, ``seen1`` stuck at 1
     - rst_soft: with lane 1 down, deskew holds lane 0 on its idle ALIGN and
       lane 0's buffer overflows

On the RTL with the TX pacing, idle ALIGN and TX FIFO reset order of commit
6153252, sign-off's draw (``--only bench,coverage,mutants``) caught 29 of 30
and 19 of 20, with 99.1% of lines and 99.4% of branches. One of its control
mutants, ``ulm_reset_sync.sv:23`` with ``test_mode`` stuck at 0 in the TX
domain's reset, first survived and is now caught by the scan run's idle ALIGN
check (seen to fail with the ``test_mode`` term removed from the
synchronizer). The survivors, which no check that the specification supports
can catch:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run catches it
   * - ``ulm_elastic_buffer.sv:52``, ``wr_addr[2]`` stuck at 0 (control)
     - it changes the write address held in the first cycle out of reset,
       which differs from 0 only after a writer reset of one symbol clock.
       The reset synchronizer holds the writer in reset for at least two
       edges of its clock however short the reset input is, and two edges
       clear the address
   * - ``ulm_sync.sv:18``, reset value of the TX FIFO's quiet request
       synchronizer stuck at 0
     - the value shows only while the TX side is in reset and the FIFO's
       core half is not, for the two TX edges after ``CTRL.tx_reset`` falls.
       The eight-ALIGN run that follows keeps ``PARK`` from ending then, so
       the acknowledge that it feeds is not yet read

Coverage
~~~~~~~~

``signoff run signoff/ulm_port.toml --only coverage --out build/tbport/cov2``
gave 99.1% of lines (840 of 848) and 99.4% of branches (340 of 342), against
90% each. Before these changes the figures were 98.3% (834 of 848) and 98.0%
(335 of 342). The first word without a frame credit (short run), the exits
at HS-G3 to HS-G1 (hib run) and the search restart of deskew (deskew run)
were reached by the new checks. Every other module is covered whole. What is
left is in ``ulm_replay``:

.. list-table::
   :header-rows: 1

   * - place
     - why it is not reached
   * - ``ulm_replay.sv:116``, a first word inside an open frame
     - the interface gives no rule for it, so the bench has nothing to check
       against
   * - ``ulm_replay.sv:167``, a word without word credit inside an open
       frame
     - the RTL then marks the open frame in error, and the specification
       does not say what becomes of that frame

Findings
~~~~~~~~

*Link words* makes a payload word or a trailer outside a frame a bad word that
makes a NAC due, and bad words are counted while the link is up. The rxerr run
checks both. Against the earlier ``ulm_dl_rx``, a payload word
outside a frame sets no ``IRQ_STATUS.bad_word`` and brings no NAC, and a
trailer outside a frame brings a NAC 13.9 core cycles after the word and its
repeat but sets no ``bad_word``. There a payload word outside a frame is
dropped without an outcome, and a trailer outside a frame gives an outcome but
is not a parse error. With ``ulm_dl_rx`` fixed to flag both words as bad and
to give both an outcome that fails, the run passes: the NAC leaves 15.3 core
cycles after a payload word and 13.8 after a trailer, and its repeat 64.8 and
66.4 cycles after the first.

In a trial of the hib rounds with exits at HS-G3, the entry that followed
never left ``PARK`` (297 words owed to the device). The device holds its AFCs
from ``park_eod``, and at the lower rate more than 13 frames were still queued
then, so the port could not send every queued frame once. That comes from the
bench's held AFCs and not from the port, so the hib run exits at HS-G3 to
HS-G1 only on an idle link.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The model checks were seen to fail on bad input: a trailer CRC changed by one
bit in a copy of the model file, and missing model files, each fail the run.
Each fault below was put into a copy of the RTL under build/tb2/faults, and
the port testbench was built against it. The check on frames after
``phy_hibern8_req`` and the scan run were seen to fail through sign-off's
mutants: the constant of ``current == ENTER`` behind ``tx_hold`` fails the
hib run, and ``scan_clk`` stuck at 0 in the core clock's mux fails the scan
run. The six faults from ``nacs_sent`` saturating at 63,487 to a first word
taken without a frame credit were built under build/tbport (the first five as
sign-off's mutants draw them, each in the one instance that it names), and
sign-off's mutant check then caught the same mutants in the same runs. The
last four rows concern words outside a frame. The first is the earlier ``ulm_dl_rx``,
and the other three faults were put into copies of the fixed RTL.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failure
   * - INIT_ACK taken whatever its number
     - init
     - port came up on the INIT_ACK of its earlier initialisation
   * - initialisation number 0 in INIT_REQ and in the INIT_ACK match
     - init, rst_core
     - INIT_REQ after a port reset repeats initialisation number 0
   * - INIT_REQ number 0, INIT_ACK matched against ``init_count``
     - nac, init, rst_core
     - link not up after 6,000 cycles
   * - ``link_up`` kept through ``core_rst_n``
     - init, rst_core
     - AFC from the port after its reset and before its INIT_REQ
   * - credit limit taken only from an acknowledgement that frees a frame
     - init
     - the waiting frame never sent, seen as the run's watchdog with the
       earlier form of the check, which waited without a bound; the bounded
       form has not been run against this fault
   * - no replay for a NAC naming the last acknowledged frame
     - nac
     - no replay within 400 cycles of a NAC
   * - AFC timer repeating a NAC for ever
     - nac
     - idle link after a bad duplicate: 13 NACs, then 0 AFCs in ten AFC
       timeouts
   * - ``nacs_sent`` saturating at 63,487 (bit 11 forced in its compare)
     - regs
     - ``NACS`` reads F7FF0001, expected FDEF0000 under mask FFFF0000
   * - TX FIFO read-pointer synchronizer of one stage
     - hib
     - ``phy_hibern8_req`` rose 4 core edges after the last TX word, at each
       of the seven timed entries
   * - ``nac_rewind`` held at 0
     - nac
     - first replayed word 1.4 to 2.7 ns later than the clock edges give, in
       seven rounds
   * - lane 0's elastic buffer with ``running`` held at 1
     - deskew
     - ``eb_overflow`` again 6 cycles after the first
   * - deskew's ``seen1`` held at 1
     - rst_soft
     - lane 1 down for 400 symbols on an idle link: ``IRQ_STATUS`` 00000008
   * - a first word taken without a frame credit
     - short
     - not flagged, and the device received a frame that the bench never
       gave the port
   * - the earlier ``ulm_dl_rx``: no bad word for a payload word or a
       trailer outside a frame, and no outcome for the payload word
     - rxerr
     - no NAC within 400 cycles of the payload word, then ``IRQ_STATUS``
       00000000 after it and after the trailer, with ``bad_word`` expected
   * - the NAC for a payload word outside a frame delayed by 32 core cycles
     - rxerr
     - NAC 46.2 core cycles after the word, above 32
   * - a payload word outside a frame written into the RX queue and committed
     - rxerr
     - ``core_rx`` delivered the word with no frame outstanding, then a credit
       limit of 620 with 491 words delivered
   * - a trailer outside a frame committed as a frame
     - rxerr
     - the port acknowledged a frame that the device never sent, and sent no
       NAC within 400 cycles
   * - the RTL of commit cf6c803 (TX pacing by a level estimate)
     - init, hib
     - run of 3 ALIGN words after power-up, then IDLE; 129 words between
       two idle ALIGN words at HS-G5, 31 at HS-G3 after ``core_rst_n``
   * - the same (TX FIFO arming on stale status)
     - rst_core
     - ``core_rst_n`` of 16 cycles at HS-G1: run of 3 ALIGN words, then
       INIT_REQ
   * - the same (``CREDITS`` from the live limit, ``REPLAYS`` per request)
     - rxerr, nac
     - ``CREDITS`` reads 0x0087 with no AFC sent; ``REPLAYS`` up by 1,001
       while 215 frame copies were sent
   * - ``test_mode`` removed from the reset synchronizer
     - scan
     - 0 idle ALIGN words in 300 ``scan_clk`` cycles with ``CTRL.tx_reset``
       set

Limits
------

The four-state check after reset is a separate script. The random start state
of ``core_rst_n`` is covered by sign-off's gate-level runs from random
starts. This testbench reaches a random state only by resetting at random
points of traffic. The scan run checks the core domain's clock mux through
the register port only, because in ``test_mode`` the symbol domains are never
reset and the lanes are not clocked by their own clocks.

Three checks count clock edges through the port's pipeline: the NAC replay
against nine core stages, ``phy_hibern8_req`` against five core edges after
the last TX word, and the overflow that must not come back within 150 cycles.
A change of the RTL that adds or removes a register on those paths fails them,
and the constants ``NAC_CORE_CYCLES`` and ``HIB_REQ_EDGES`` in the bench must
then follow the specification's stage table. Rounds where an edge falls within
3 ps of another, or where another TX word goes out near the replay, are not
compared, and each run fails if fewer than four rounds or entries remain.

The checks after a word outside a frame that ``core_rx`` delivers nothing and
that ``CREDITS``, ``FRAMES`` and ``STATUS`` keep their values have not been
seen to fail on their own. The faults that broke them were caught first by the
device's checks of ``core_rx`` words, of the credit limit and of
acknowledgements, and the run stopped at its eight failed checks before
reaching them.
