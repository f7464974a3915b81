Thiers-ULM top verification
===========================

Top testbench
-------------

The testbench ``ulm_top_tb`` (tb/top/ulm_top_tb.sv) places ``ulm_top`` as
``dut`` with its default parameters and a device model (tb/common/ulm_device.sv)
on each of the eight ports. Each device runs its own link layer and PHY
stand-in. The core clock runs at the period given by ``+period_ns`` (888.8 ps
at sign-off), ``hclk`` at 4.0 ns and every symbol clock at 1371.7 ps, with the
device model's offsets (TX +40 ppm, RX lanes -25 ppm) and lane phases. The
eight devices share these settings, because every distinct clock edge costs an
evaluation of the whole design and separate phases made the runs about five
times slower. The later RX lane alternates from port to port. A hibernate exit
restarts the device's clocks, and the bench then shifts them back onto the
edges that the devices share, which made the park run about a third faster.
Their phase against ``core_clk`` still changes at every exit, because the exit
time does. Phase sweeps of one port are left to the partition testbench.

In the test-mode run the bench drives every RX lane and ``phy_rx_lane_up``
itself in place of the devices, and ``scan_clk`` is ``hclk`` at 10 ns.

The host side is a model of the command engine. Each core cycle it reads
``host_space`` and builds one ingress beat with up to four words for different
ports, so it never sends a word beyond the space that it has seen. For the
close-period run it can act on ``host_space`` as seen a number of cycles
earlier, counting the words that it has sent since. An AHB-Lite master reads
and writes registers between beats, holding the address phase while
``hreadyout`` is low.

Every word kept at ingress is handed to its port's device, which checks that
the frames reach it whole, once and in order, with no frame beyond its
credit. The devices run the link rules of the port testbench, including the
initialisation number, which must change at every ``core_rst_n``, and the
check that a port never sends again a frame that an AFC or NAC sent at least
200 symbols earlier has acknowledged. Every frame that a device sends is checked where it leaves
``host_out``, with its frame bounds and error flag. The bench also checks that
no egress beat names a port twice, that a beat held by ``host_out_ready`` = 0
does not change, that ``host_in_ready`` and ``host_out_valid`` are low in
reset, that ``hreadyout`` is 1 from the second hclk edge of ``hresetn`` on,
that every IDLE or BUSY transfer gets a zero-wait OKAY, that ``BANK_STATUS`` never shows a bank draining that is
not allocated, and at the end of each run that every device is quiet, no
port reports an elastic-buffer overflow or a TX protocol error, no port
reports a CRC error or a bad word unless the run injected one, and
``HOST_ERROR`` is clear. The devices tolerate the port's TX words from the
falling edge of ``core_rst_n`` until 32 cycles after its release, since
words in flight can still leave the TX FIFO, and from the start of a run,
when a netlist's TX lanes carry arbitrary register values. A run stops at its first failed check
with a line that starts with ``BENCH FAIL``. A watchdog ends every run. The
verdict, ``BENCH PASS`` or ``BENCH FAIL``, is printed from a final block, so
that it is the last line of every run.

The device compares each credit limit that the port sends with the words
that have left ``host_out``. Words the port has delivered can still be in the
top's egress pipeline, so each device is told to allow 32 such words
(``EGRESS_IN_FLIGHT``, the device's ``port_delivery_slack``). The credit limit
of INIT_REQ is still checked against the RX queue's 128 words exactly.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - covers
     - last result
   * - ``+test=workload``
     - All eight links at HS-G5 with maximum-size frames both ways. Prints
       ``FIGURE host_words_per_cycle``, the lower of the ingress and egress
       host words per core cycle over 1,000 cycles of steady traffic that
       start 800 cycles after the links are up, and the window's bounds in
       ns for the power activity.
     - throughput goal of 4.0 words per cycle
     - pass, figure 4.000
   * - ``+test=park``
     - Hibernate entry requested at each of the 36 cycle offsets of a train
       of maximum-size frames while the other ports stream, each frame
       arriving once and in order: ports 0 and 7 at the even offsets and
       ports 3 and 4 at the odd ones, one pair's writes going out while the
       other pair is in hibernate. Then every port but 3 hibernated at full
       load until its bank is full, so that both SRAMs of seven banks carry
       data, with ``BANK_STATUS`` showing banks 0 to 6 taken. Port 3 parks
       at full load while port 0's bank drains and must take bank 7, the one
       still free. The drain must end within 512 / 0.61 cycles, and the
       seven other full banks then drain together, so every bank's SRAM pair
       has carried data.
     - design review: hibernate entry splits a frame, one port takes the
       whole store; free list order, both SRAMs of a bank
     - pass
   * - ``+test=full``
     - Ports 2 and 5 filled while their devices withhold acknowledgements
       and credit. The six other ports, offered 0.5 words per cycle each,
       must take every offered word over 1,000 cycles, and every word must
       arrive once the two devices release.
       Then every device holds its acknowledgements for 700 cycles with
       ``REPLAY_TIMEOUT`` at 300 on every port, and each port must count a
       replay and resend no frame that an earlier AFC acknowledged.
       Last, each device refuses one four-word frame from its port as if
       it were corrupted and answers with a NAC. ``NACS`` must hold the
       number of NACs that the device has sent, ``IRQ_STATUS.nac_received``
       must be set, and the replayed frame must reach the device.
     - design review: a full port stalls the crossbar, replay timer of
       every port, NAC from the device
     - pass
   * - ``+test=close``
     - Port 2 leaves hibernate while the engine, acting on ``host_space``
       eight cycles old, is in mid-frame and sends beats with words for port 2
       and three other ports. The engine pauses port 2 at a frame boundary
       for the exit write and begins a maximum-size frame as the write
       completes, so the close falls mid-frame whatever the random frame
       lengths before it. Words sent after ``host_space`` closes must
       arrive behind the parked words, and the other ports keep their space
       and ``host_in_ready`` through the close period.
     - close period of 16 cycles
     - pass
   * - ``+test=sameport``
     - A word for a port without space (before its link is up) is dropped
       and sets ``HOST_ERROR.no_space``. A beat with three words for port 4
       keeps the first in lane order, drops the others, sets
       ``HOST_ERROR.same_port`` and takes one word of ``host_space``. Checks
       the interrupt and the write-one-to-clear. Port 0 then parks twelve
       maximum-size frames and leaves hibernate. A word for it sent at least
       24 cycles after its ``host_space`` closed, while ``BANK_STATUS`` still
       shows it parked, must be dropped and set ``HOST_ERROR.no_space``.
     - ingress lane rules, a word after the close period
     - pass
   * - ``+test=shortframes``
     - 100 two-word frames for hibernated port 2. ``host_space`` must show
       the bank's free words after each word and 0 once the 32 frame entries
       are used. All 100 frames reach the device with two words each. Other
       ports use one-word and random frames under random ``host_out_ready``,
       and every device corrupts two of its frames, which ``CRC_ERRORS``
       must count and the replay must deliver intact, and cuts one with a
       bad word, which must set ``IRQ_STATUS.bad_word``, leave
       ``CRC_ERRORS`` alone and also be replayed. Each device then ends one
       frame with a trailer whose byte 1 also carries a control flag. Every
       port must take it as a bad word, not as the trailer, so it must set
       ``IRQ_STATUS.bad_word`` again, send a NAC and receive the frame once
       more. Then all eight ports
       are parked at once: ``BANK_STATUS`` must show eight banks allocated,
       and each bank's frame table fills with 32 two-word frames while every
       port's ``host_space`` is checked in every cycle as above. The ports
       then leave hibernate one at a time from port 7 down, each bank being
       freed before the next exit, and every frame reaches its device in
       order. The lanes come back from this hibernate with the other lane
       ahead. Each device then sends one ALIGN on lane 0 alone while idle:
       every port must count a ``deskew_fault`` and lock again on the next
       single ALIGN pair, with no ALIGN burst. Last, every port parks once
       more and is sent one-word frames, each taking a word and a table
       entry. ``host_space`` of every port is checked in every cycle: the
       bank's free words in the cycle after each frame, and 0 once the 32
       entries are used. The ports leave hibernate together, and every frame
       reaches its device.
     - frame table of a bank, frame credits, every bank in use, CRC check
       of every port, a trailer with a stray flag, lock on one ALIGN pair
       with either lane ahead, ``host_space`` after a one-word frame
     - pass
   * - ``+test=ahb``
     - Every top register, the reset values and access rules of every port
       register (tests/cases/top_port_registers.hex), address bits that are
       ignored, ERROR responses for other sizes, misaligned and unmapped
       addresses, and ``hresetn`` alone at each of eight hclk cycles of a port
       register read during traffic. Port registers keep their values, and a
       read in the first hclk cycle after each reset completes.
     - AHB-Lite map, ``hresetn``
     - pass
   * - ``+test=ahbreset``
     - ``hresetn`` alone for 4 hclk cycles, long after ``core_rst_n``, then
       one transfer whose address phase is sampled at the second hclk edge
       after ``hresetn`` rises, the first that a master leaving the same
       reset can present. Writes of port 2's ``AFC_TIMEOUT`` (600) and of
       ``TOP_IRQ_ENABLE`` must land, and reads of ``TOP_ID`` and of that
       ``AFC_TIMEOUT`` must return their values, each with OKAY after its
       wait states. Then ``hresetn`` for 6 hclk cycles with IDLE transfers
       presented through it, BUSY and IDLE transfers at the edges after it,
       and IDLE and BUSY behind a port register write. ``hreadyout`` must
       be 1 and ``hresp`` 0 at each of the six edges after the release, and
       the IDLE and BUSY writes to port 2 must leave its registers alone.
     - AHB-Lite reset release, ``hreadyout`` in reset, IDLE and BUSY
       responses
     - pass
   * - ``+test=resets``
     - Both resets at their minimum lengths together from a random start
       state, ``core_rst_n`` alone in mid-traffic with the devices running,
       and both together in mid-traffic, each followed by a register read in
       the first hclk cycle and ingress from the first cycle with space.
       ``STATUS.init_count`` of every port must step by one over the
       ``core_rst_n`` alone, and every device checks that the first INIT_REQ
       after each reset carries a new number. Between the resets each lane
       of every port goes down for 40 symbols in traffic, lane 0 and then
       lane 1, and every port must be locked again with no ``deskew_fault``
       or ``eb_overflow``. Then the lone ALIGN of the shortframes run, with
       the lanes in their first order. Before the last reset every port parks
       in traffic until its bank is half full and then leaves hibernate. The
       TX FIFO holds only eight words, so every bank drains at the rate of
       its link, and both resets come 100 cycles after ``BANK_STATUS`` shows
       all eight banks draining, while reads are in flight. After them every
       port parks again and takes words into its bank, and every bank must
       drain and be freed within 2,000 cycles once every port is out of
       hibernate.
     - resets, lane down on every port, a reset while every bank drains
     - pass
   * - ``+test=testmode``
     - The links are not brought up. After both resets the run enters
       ``test_mode`` with ``scan_en`` at 0, so that every domain runs on
       ``scan_clk``, while the bench sends a lane ALIGN pair every 16 cycles
       and IDLE words between them. Every port must be locked. With
       ``core_rst_n`` and ``hresetn`` both asserted, ``host_in_ready`` stays
       1 and the top and port registers keep their values. Then
       ``phy_rx_lane_up`` of lane 0, and later of lane 1, of every port falls
       for 2 ns between two ``scan_clk`` edges, which only the lane's reset
       synchronizer sees. It holds its reset released, so no port may report
       a ``deskew_fault`` or ``eb_overflow`` (watched through ``irq``).
     - reset inputs in ``test_mode``
     - pass
   * - ``+test=egress``
     - ``host_out_ready`` is held at 0 while the devices of ports 3 (inner)
       and 6 (outer) send 16-word frames until the port's credit stops
       them, which leaves 128 words waiting for each port (more than 112
       are required). The other ports stay idle. Once ``host_out_ready`` rises, each of the two ports must
       deliver at least 198 words in the 200 cycles that start with its
       first word, and every word is checked against its device as in the
       other runs. The backlog, refilled by the link at about 0.5 words a
       cycle, lasts about 215 cycles, so the window is kept at 200.
     - one word a cycle per port at egress, egress queues as deep as the
       credit round trip (4 words inner, 6 outer)
     - pass

The last results are from
``signoff run signoff/ulm_top.toml --only design,bench --out build/tb39/so_bench``,
run on 31 December 2026 at 16:17 UTC against the RTL of commit 04cad46 and
the bench of commit 66379f1 (the working copy just before that commit, with
the same bench). Design passed with 14 of 14 items and bench with 40 of 40,
and every run ended with ``BENCH PASS``. The workload figure was 4.000. The
eleven runs took 31.3 s together, within the 40 s budget, at a load average
of about 2 on 15 cores. The earlier column is the same check with the bench
of commit c7a1bba, ``--out build/tb39/so_base``, at 16:01 UTC on the same
machine, which took 27.7 s.

.. list-table::
   :header-rows: 1

   * - run
     - seconds, bench of c7a1bba
     - seconds, bench of 66379f1
   * - workload
     - 0.9
     - 1.0
   * - park
     - 9.2
     - 10.0
   * - full
     - 2.8
     - 2.6
   * - close
     - 0.5
     - 0.8
   * - sameport
     - 1.4
     - 1.3
   * - shortframes
     - 3.8
     - 4.3
   * - ahb
     - 3.7
     - 4.6
   * - ahbreset
     - 0.3
     - 0.3
   * - resets
     - 2.3
     - 3.4
   * - testmode
     - 2.2
     - 2.5
   * - egress
     - 0.6
     - 0.5

Sign-off's gatesim check, ``--only gatesim --out build/tb39/so_gate`` at
20:55 UTC on the same day, ran this bench on the synthesized netlist of the
top (partition build 11's views rebuilt): all 44 runs passed, the eleven
runs each from three random starts and from all ones. Its item for the final
netlist failed, because this machine held no laid-out top, so the bench of
66379f1 has not been run on the final netlist.

The two runs that gained checks grew by 1.1 s (resets, from 6 to 8 us of
simulated time) and 0.5 s (shortframes). The unchanged runs moved by up to
0.9 s with the load of the machine, so these are rough figures.

Mutants
~~~~~~~

``signoff run signoff/ulm_top.toml --only coverage,mutants --out build/tb39/so_mut``,
run on 31 December 2026 from 16:21 UTC against the RTL of commit 04cad46
and the bench of commit 66379f1, caught 26 of 30 mutants over all modules
(86.7%, bar 85%) and 20 of 20 in control logic (100%, bar 70%), in 12
minutes with the partition flow running beside it. It proved two mutants
of each draw equivalent and set one control mutant aside by rule (a
replay RAM's chip enable stuck at 1), and replaced them. The same check
with the bench of commit c7a1bba (``--only mutants``, in a checkout of that
commit, at 16:58 UTC) drew the same mutants and gave the same verdicts but
one: the control mutant below, which survived it, so it read 26 of 30 and
19 of 20.

``ulm_row_pipe.sv:19``, the clear of bank 7's return stage
(``u_return_control``) lost, named by sign-off after the net that it shares
with port 6's crossbar status stage, is caught by the resets run with
``port 7 IRQ_STATUS 000000a0``: port 7 reports ``tx_protocol``. With the
clear gone the stage keeps its value through a reset. A reset that comes
while bank 7 returns a word leaves that word's valid in the stage, and after
the reset it enters port 7's last crossbar stage as a word that the port
gave no credit for. The resets run now resets the top while every bank
drains; no run did that before. A copy of the RTL in which only that stage
keeps its value in reset fails the resets run with the same line in the
same cycle (8,931), and from a start of zeros with the same line in cycle
8,818.

The four survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run catches it
   * - ``ulm_ahb_regs.sv:86``, ``acknowledge_sync`` stuck at 0 where
       ``WAIT`` raises ``hreadyout``
     - the slave still leaves ``WAIT`` and loads ``hrdata`` on the
       acknowledge, and raises ``hreadyout`` in the next cycle from
       ``IDLE``, so every access takes one more wait state. The interface
       gives no count of wait states, so no check that it supports can tell
   * - ``ulm_port.sv:165``, ``lane_up[0]`` stuck at 1 in port 1's lane reset
     - no stimulus within the interface shows it, as far as we can see. When
       a lane's symbol domain is reset, its writer drops its active flag one
       symbol clock before it moves its position, and the reader disarms on
       that flag, so the core-side reset from the synchronized
       ``phy_rx_lane_up`` repeats what the flag already does. The resets
       and park runs pass with this change on every port in a copy of the
       RTL. Not proved.
   * - ``ulm_skid_buffer.sv:62``, ``advance`` stuck at 0 in the spare
       entry's clock-gate enable of the host output stage
     - equivalent by this argument, not proved within sign-off's time. The
       spare entry is then loaded on every beat taken, but it is read only
       while ``spare_valid`` is 1, which only a load with ``advance`` low
       sets, and no beat is taken while it is 1, because ``in_ready`` is
       low. The top sign-off run of 30 December on the same RTL and the
       bench of c7a1bba did not list it as a survivor; both runs of 31
       December, with either bench, did.
   * - ``ulm_ingress.sv:317``, bit 4 inverted in ``bank_frames - 1`` of
       port 0
     - equivalent on the states that can be reached. From its load value of
       32 the mutated count runs 47, 62, 45, 60 and so on and reaches 0 after
       exactly 32 frame starts, and its decrement is 0 only at 17, which it
       reaches after 31, as the correct count reaches 1. Every use of the
       count is a test against 0, and every park loads 32 again, so
       ``host_space`` never differs. The proof from zeros needs 32 frames
       and does not finish within its minute. It survives the exact
       ``host_space`` checks of the shortframes run, with two-word and with
       one-word frames.

No better test is known for these four.

Two one-line faults outside the sign-off draw passed every run of the bench
of commit c7a1bba, each in a copy of the RTL with the line changed in every
instance of its module: all eleven runs ended with ``BENCH PASS``. The bench
of commit 66379f1 catches both. Each was also put into one instance alone,
in a further copy of the RTL (port 5's ingress, bank 6), and the run named
stops there too. These copies were run with sign-off's bench build and its
plusargs, outside sign-off.

.. list-table::
   :header-rows: 1

   * - fault
     - why no run caught it
     - caught now
   * - ``ulm_ingress.sv:384``, ``single_allowed_before <=
       single_allowed`` removed, so the register keeps its reset value 0
     - a one-word frame then closes its port's ``host_space`` for one
       cycle: it reads 0 in the cycle after the frame, and a word sent in
       that cycle would be refused. The engine acts on ``host_space`` and
       waits that cycle, so no word is lost, and the exact ``host_space``
       checks ran only on two-word parked frames, where the last word's
       outcome applies. Direct one-word frames were sent, but their
       ``host_space`` depends on the port's credits and was not checked
       exactly
     - shortframes, in its last phase: ``parked port 0 shows 0 words after
       1 one-word frames, expected 511``; with port 5 alone, ``parked port
       5 shows 0 words after 1 one-word frames, expected 511``
   * - ``ulm_frame_bank.sv:255``, the reset of ``reads_in_flight`` removed
     - a core reset then keeps in the count the reads that were issued and
       had not returned, while the return stage is cleared, so they never
       come back. The bank never reports itself drained, its port stays in
       the drain state with ``host_space`` at 0, and the bank is never
       freed. From a random start the count also starts at a random value.
       No run parked a port after a reset that came with reads in flight,
       and the resets run, the only one from a random start, parked none
     - resets: ``BANK_STATUS stays 00f7f7f7`` (after the second park seven
       ports stay parked, their banks allocated and draining). From a start of
       zeros (the same run without ``+verilator+rand+reset+2``), where only
       the reset in mid-drain can show it, ``BANK_STATUS stays 00ffffff``.
       With bank 6 alone, port 6's, ``BANK_STATUS stays 00404040`` from
       both starts

The resets run also passes on the RTL of 04cad46 from random starts with
seeds 3, 5 and 11 and from a start of zeros, besides the bench's seed 7.

Checks written for earlier survivors of the draw, each seen to fail on its
mutant:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - ``ulm_dl_rx.sv:71``, ``flags_clean`` stuck at 1 in port 5's trailer
       decode
     - shortframes. Port 5 takes a trailer whose byte 1 carries a control
       flag as a trailer and commits the frame, so ``IRQ_STATUS.bad_word``
       stays clear: ``port 5 IRQ_STATUS.bad_word after a trailer with a
       flag on byte 1 reads 00000001, expected 00000040 under mask
       00000040``
   * - ``ulm_ingress.sv:303``, ``state_next == PARKED`` stuck at 1 in port
       0's ``source_bank``
     - sameport. While port 0's bank is flushed and drained, the ingress
       keeps the bank's space open behind a ``host_space`` of 0, so a word
       sent then is taken without a flag: ``HOST_ERROR reads 00000000,
       expected 00000002 under mask 00000003``
   * - ``ulm_port_regs.sv:59``, bit 11 of ``count + 1'b1`` inverted in port
       6's count of NACs received
     - full. Each NAC received toggles bit 11 of the count, so after the one
       NAC from its device port 6 reads 0x0801: ``port 6 NACS against the
       NACs of its device reads 00000801, expected 00000001 under mask
       0000ffff``
   * - ``ulm_reset_sync.sv:23``, ``test_mode`` stuck at 0 in port 2's RX lane
       0 reset
     - testmode: after the lane-up pulse lane 0 loses words against lane 1,
       and the port reports ``deskew_fault`` and ``eb_overflow``
   * - ``ulm_deskew.sv:120``, ``!live1`` stuck at 1 in port 1
     - shortframes: with lane 0 ahead, port 1 drops its lane 0 ALIGN instead
       of holding it and never locks again after the lone ALIGN
   * - ``ulm_sram_256x64.sv:11``, clock inverted at the upper SRAM of bank 4
     - park: port 4's full bank reads the upper SRAM on consecutive cycles,
       and each word arrives one place early

The NAC count is checked after a single NAC on purpose. The mutant restores
the right count at every second NAC, and a check in which the device
repeated its NAC once its AFC timer ran out passed on it. The device refuses
a frame instead of sending a NAC on an idle link, and the replayed frame
clears the NAC before the timer can repeat it.

Coverage
~~~~~~~~

The run ``--out build/tb39/so_mut`` of *Mutants* passed both bars of the
coverage check with the bench of commit 66379f1: lines 98.6% (1,301 of
1,319) and branches 98.7% (542 of 549), bar 90% each. Six points in
constant functions, or in code that constants switch off, are not counted.
The coverage check was not run with the bench of commit c7a1bba on the same
day, so the gain of the new checks, if any, is not measured.

The seven branches not reached are in three modules. ``ulm_replay`` has
four, all on words that break the ``core_tx`` rules and set
``IRQ_STATUS.tx_protocol``: a start inside an open frame, a start without a
frame credit, a frame cut after its 36th word and a word without a word
credit inside a frame. ``ulm_frame_bank`` has two, on a parked frame of more
than 63 words, and ``ulm_ingress`` one, the flush of the park sequence
waiting on the bank's writes. The partition testbench covers the port's
cases. A frame of more than 36 words from the host is not forbidden by the
ingress rules, so a run that sends one, direct and parked, would reach the
frame-cut and bank branches; it has not been written.

Throughput
~~~~~~~~~~

The workload run meets the goal both ways.

.. list-table::
   :header-rows: 1

   * - direction
     - host words per core cycle
     - per port
   * - ingress (``host_in``)
     - 4.000
     - 0.500
   * - egress (``host_out``)
     - 4.000
     - 0.500

``host_out_ready`` is held at 1 in this run, and every one of the 1,000
cycles of the window carries an egress beat of four words. With the 64-word
RX queue of the earlier RTL the egress side reached only 2.979 words per
cycle, because a device could not start its next maximum-size frame before
the previous one had been delivered and its credit had come back.

The workload run cannot show one port at one word a cycle, since each link
brings only about 0.61. The egress run does, from a backlog of 128 words:
ports 3 and 6 each delivered 200 words in 200 cycles.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each of these faults was put into a copy of the testbench, and the run named
stopped with the failure shown.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failure
   * - engine sends one word beyond ``host_space``
     - full
     - ports beside the full ports slowed to 375 words in 1,000 cycles
   * - wrong lane expected to survive a same-port beat
     - sameport
     - device 4 receives a word other than the one expected
   * - bank frame table expected to hold 31 frames
     - shortframes
     - parked port shows 450 words after 31 frames, expected 0
   * - one egress data bit inverted in the check
     - workload
     - core_rx word differs from the word the device sent
   * - close run with an engine that sees ``host_space`` at once
     - close
     - no word was in flight when ``host_space`` closed
   * - no allowance for words in the egress pipeline (``EGRESS_IN_FLIGHT`` = 0)
     - workload, shortframes
     - port advertised credit limit 1775 with 1646 words delivered and a
       queue of 128
   * - egress run with frames from port 3's device only
     - egress
     - port 6 holds a backlog of 0 words only

These checks were seen to fail on faults put into a copy
of the RTL, each in every instance of its module:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failure
   * - lane 0 reset synchronizer of every port without ``test_mode``
     - testmode
     - lane 0 lost its place after a lane-up pulse in test mode,
       ``TOP_IRQ_STATUS`` 0x0FF
   * - clock inverted at the upper SRAM of every bank
     - park
     - the device receives frame 2 word 4 one place early
   * - ``!live1`` taken as 1 in the deskew of every port
     - shortframes, resets
     - port 1 never locked again after a lone ALIGN; in resets, port 0
       never offers ``host_space``
   * - every egress queue one word short of its credit round trip (3
       words inner, 5 outer), ``DEPTH`` of ``ulm_crossbar`` at
       ``2 * STAGES + 1``
     - egress
     - port 3 delivered 151 words in 200 cycles from its backlog (port 6,
       167), the nine other runs passing
   * - ``single_allowed_before`` of the ingress never loaded (the one-word
       frame's ``host_space`` outcome lost)
     - shortframes
     - parked port 0 shows 0 words after 1 one-word frames, expected 511
   * - no reset of a bank's ``reads_in_flight``
     - resets
     - ``BANK_STATUS`` stays 00f7f7f7 after every port parked again

The short egress queues were run through sign-off's bench check with a copy
of design.json that names the changed copy of the RTL. With queues of 3 and
5 words a port can deliver only 0.75 or 0.83 words a cycle, which is what
ports 3 and 6 reached. The workload run does not see it, because a loaded
link brings only about 0.61 words a cycle.

The command that sign-off runs is given by the ``bench`` key of design.json.
To run one test by hand from the project's root::

    verilator --binary --timing -j 4 --top-module ulm_top_tb -Mdir build/tbtop/obj \
      $(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
    build/tbtop/obj/Vulm_top_tb +test=park +period_ns=0.8888
