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

The device checks every word that it receives from the port. A frame must
have a good CRC, a length field that matches its payload, the next sequence
number, no more than 13 frames unacknowledged and no more payload than the
device has granted credit for. Its payload must equal, word for word, what the
testbench sent into ``core_tx`` (a frame longer than 36 words is expected cut
after its 36th word). Every AFC and NAC must have a good CRC, acknowledge only
frames that were sent, and advertise no more than the RX queue's 128 words beyond
the words that ``core_rx`` has delivered. A NAC, a replay timeout or an
out-of-order frame from the port fails the run wherever the test injects no
error.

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
``reg_rdata`` must be 0 outside a read. In reset, ``core_tx_credit``,
``core_tx_frame_credit``, ``core_rx_valid`` and ``park_req`` must be low from
the second reset cycle on. The testbench also plays the top's parking
handshake: it raises ``park_busy`` on ``park_req``, pulses ``park_eod`` at the
next frame boundary of its ingress, holds its words while parked, waits 16
cycles after ``park_req`` falls and then drains them into the port.

At the end of each test the link is left at rest and its state is compared
with the device: ``STATUS`` (link up, ``ACTIVE``, locked, both lanes up, the
three sequence numbers), ``FRAMES`` and ``CREDITS``.

Expected values for the encoding come from the reference model
(model/ulm_link.py). The run reads ``tests/cases/model_crc.hex`` (frames as
header, payload and trailer words) and ``tests/cases/model_ctrl.hex`` (AFC,
NAC, INIT_REQ and INIT_ACK words), one link word a line as its 64 data bits
followed by its 8 flags. Every frame's CRC and every control word must match
the testbench's own encoder, and the check value of "123456789" must be
0x29B1. Frames of random traffic are taken from the model whenever one has the
sequence number that the port will give the frame (rotating over up to 16 per
number), and the CRC in the port's trailer must then equal the model's. Frames
of a set length are random, and their CRC is checked by the device's own
encoder. A run whose model files are missing or malformed fails.

Runs
----

Each run is selected by ``+test=NAME``, ends with ``BENCH PASS`` or with
``BENCH FAIL`` and the failed checks, and stops after eight failed checks or
when its watchdog (``+watchdog_us``, 200 us of simulated time by default)
expires. The core clock period comes from ``+period_ns``. The device runs at
HS-G5 with a ppm offset on every clock.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - design review findings and hazards covered
     - result as last run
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
       eight NACs. A NAC during a replay. A NAC with
       a bad CRC, which must start no replay for 200 cycles and count as a bad
       word. A corrupted AFC at a full window of 13 frames with the device's
       AFC timer off, repaired by the port's replay timer with exactly one
       replay counted and no lost or duplicated word.
     - findings 1, 4 and 11
     - pass, 16.3 cycles worst
   * - ``rxerr``
     - RX queue filled to its 128 words of credit with ``core_rx_ready`` low
       and the tenth frame corrupted: the device may send exactly 128 words,
       ``CREDITS`` shows a limit of 128, ``CRC_ERRORS`` is 1, and every word is
       delivered once after ``core_rx_ready`` rises. Then duplicate frames,
       frames out of order, bad words between frames and inside a frame.
       ``NACS`` must count the NACs the device received.
     - credit returned twice for a frame that failed its CRC
     - pass
   * - ``short``
     - 200 one-word frames and 16 maximum-size frames against a device that
       holds each AFC for 150 symbols. Frame credits and word credits must
       both run out at some point. No ``tx_protocol`` event, one credit per
       word and one frame credit per frame.
     - replay buffer and frame table limits
     - pass
   * - ``hib``
     - Eight hibernate rounds with traffic outstanding both ways and words
       parked, alternating the exit gear between HS-G4 and HS-G5. The lanes
       stop at eight successive elastic-buffer pointer values with one lane an
       entry ahead of the other (lane 0 in even rounds, lane 1 in odd), and
       ``park_eod`` comes 0 to 280 cycles after ``park_req``. The device holds
       its AFCs from ``park_eod`` until the port is ``ACTIVE`` again, and every frame left unacknowledged must be replayed
       after exit and followed by an AFC within 200 cycles. Checks that
       ``phy_hibern8_req`` rises only after ``park_eod`` and after every word
       taken before it has reached the device, that no frame is sent into a
       hibernated PHY, ``phy_gear`` at exit and ``hibernate_done`` at entry
       and exit. One round writes the exit into ``CTRL`` while the port is
       parking, and one corrupts the device's first AFC after exit. A last
       entry is made with the device acknowledging nothing from before
       ``PARK``, and must reach ``HIBERNATED`` within 6,000 cycles, because
       ``PARK`` waits for every queued frame to be sent once and not for its
       acknowledgement.
     - findings 3, 4 and 7 (port side)
     - pass
   * - ``deskew``
     - A lane restart with lane 1 later by 3.95 symbols, whose whole burst of
       eight ALIGN words must give lock with no deskew fault or overflow.
       Then lane 1 later by 3.95 symbols with 40 ppm between the lanes, so the skew
       drifts down by about 0.8 symbol over 110 frames each way, then lane 0
       later by four symbols after a lane restart. No ``eb_overflow``,
       ``deskew_fault``, bad word, CRC error or NAC. Then an ALIGN on lane 0
       alone, which must set ``deskew_fault``, after which the link recovers
       with no lost word.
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
       through ``phy_rx_lane_up`` with its clock stopped for 40 symbols.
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
       no interrupt), RW fields, RO registers and unused indices ignoring writes, W1C of
       ``tx_protocol`` while words without credit set it in every cycle (the
       event must win), ``irq`` against ``IRQ_ENABLE``, ``AFC_TIMEOUT`` and
       ``REPLAY_TIMEOUT`` measured on the link, ``CRC_ERRORS`` and ``NACS``
       against injected errors, and a 40-word frame cut after 36 words.
     - register rules of the interface
     - pass

Running
-------

Sign-off builds and runs the testbench from designs/ulm_port.json::

    signoff run signoff/ulm_port.toml --only design,bench --out build/tbport/so

Without sign-off, from the project root, with our simulation models of the
clock gate and the SRAM (tb/port/ulm_port_cell_models.sv)::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
      --top-module ulm_port_tb -Mdir build/tbport/obj -o sim \
      tb/port/ulm_port_cell_models.sv \
      $(python3 -c 'import json; d = json.load(open("designs/ulm_port.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
    for t in workload nac rxerr short hib deskew rst_core rst_soft rst_all regs; do
      build/tbport/obj/sim +test=$t +period_ns=0.8888 | tail -1
    done

The device model prints every non-IDLE word it sends and receives with
``+device_verbose``.

Results
-------

The specification now sets ``RXQ_DEPTH`` to 128 words, and the testbench
expects that depth. Against the RTL with a 64-word queue, every run fails on
its first check, the credit limit of INIT_REQ (64, expected 128), and then on
``CREDITS`` at rest. The latency and hibernate checks of those runs pass.

The last full pass was against the RTL with a 64-word queue, when the
specification gave that depth: design and bench passed in
``signoff run signoff/ulm_port.toml --only design,bench --out build/tbport/so``,
every run ended with ``BENCH PASS``, and the figures were
``bench_port_words_per_cycle`` = 1 and ``bench_nac_replay_cycles`` = 16.3. The
same ten runs passed when built with the command above. The runs simulate
3,200 to 13,400 core cycles each and take about 4 s of wall time together. The
mutant check of that RTL caught 24 of 30 mutants over all modules, below its
bar of 26, and passed the control-logic bar.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - notes from the last full pass
   * - ``workload``
     - 7,150
     - TX burst and RX drain both 1.000 words per cycle
   * - ``nac``
     - 4,658
     - NAC to replay 15.1 to 16.3 core cycles over eight phases
   * - ``rxerr``
     - 3,233
     - device held to exactly the queue's credit with egress stalled
   * - ``short``
     - 6,533
     - both kinds of credit ran out
   * - ``hib``
     - 12,870
     - up to 20 frames replayed after an exit, never fewer than were unacknowledged
   * - ``deskew``
     - 11,338
     - no overflow, fault or NAC at four symbols of skew either way
   * - ``rst_core``
     - 6,952
     - 9 frames toward the core and 44 toward the device lost over three resets, none misdelivered
   * - ``rst_soft``
     - 9,018
     -
   * - ``rst_all``
     - 13,434
     -
   * - ``regs``
     - 4,817
     -

The model checks were seen to fail on bad input: a trailer CRC changed by one
bit in a copy of the model file, and missing model files, each fail the run.
The checks against the RTL are measured by sign-off's mutant check.

Limits
------

The four-state check after reset is a separate script. The random start state
of ``core_rst_n`` is covered by sign-off's gate-level runs from random
starts. This testbench reaches a random state only by resetting at random
points of traffic.
