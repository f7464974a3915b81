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
times slower. The later RX lane alternates from port to port, and a port's
clocks take a new phase at each hibernate exit. Phase sweeps of one port are
left to the partition testbench.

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
does not change, that ``host_in_ready``, ``host_out_valid`` and ``hreadyout``
are low in reset, that ``BANK_STATUS`` never shows a bank draining that is
not allocated, and at the end of each run that every device is quiet, no
port reports an elastic-buffer overflow or a TX protocol error, no port
reports a CRC error or a bad word unless the run injected one, and
``HOST_ERROR`` is clear. A run stops at its first failed check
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
       host words per core cycle over 2,000 cycles of steady traffic, and the
       window's bounds in ns for the power activity.
     - throughput goal of 4.0 words per cycle
     - pass, figure 4.000
   * - ``+test=park``
     - Hibernate entry requested on ports 0 and 7 at each of the 36 cycle
       offsets of a train of maximum-size frames while the other ports
       stream, each frame arriving once and in order. Then port 0 hibernated
       at full load until its bank is full, and port 3 parking while that bank
       drains. The drain must end within 512 / 0.61 cycles, and no more than
       two banks may be allocated.
     - design review: hibernate entry splits a frame, one port takes the
       whole store
     - pass
   * - ``+test=full``
     - Ports 2 and 5 filled while their devices withhold acknowledgements
       and credit. The six other ports, offered 0.5 words per cycle each,
       must take every offered word over 1,500 cycles, and every word must
       arrive once the two devices release.
       Then every device holds its acknowledgements for 700 cycles with
       ``REPLAY_TIMEOUT`` at 300 on every port, and each port must count a
       replay and resend no frame that an earlier AFC acknowledged.
     - design review: a full port stalls the crossbar, replay timer of
       every port
     - pass
   * - ``+test=close``
     - Port 2 leaves hibernate while the engine, acting on ``host_space``
       eight cycles old, is in mid-frame and sends beats with words for port 2
       and three other ports. Words sent after ``host_space`` closes must
       arrive behind the parked words, and the other ports keep their space
       and ``host_in_ready`` through the close period.
     - close period of 16 cycles
     - pass
   * - ``+test=sameport``
     - A word for a port without space (before its link is up) is dropped
       and sets ``HOST_ERROR.no_space``. A beat with three words for port 4
       keeps the first in lane order, drops the others, sets
       ``HOST_ERROR.same_port`` and takes one word of ``host_space``. Checks
       the interrupt and the write-one-to-clear.
     - ingress lane rules
     - pass
   * - ``+test=shortframes``
     - 100 two-word frames for hibernated port 2. ``host_space`` must show
       the bank's free words after each word and 0 once the 32 frame entries
       are used. All 100 frames reach the device with two words each. Other
       ports use one-word and random frames under random ``host_out_ready``,
       and every device corrupts two of its frames, which ``CRC_ERRORS``
       must count and the replay must deliver intact. Then all eight ports
       are parked at once: ``BANK_STATUS`` must show eight banks allocated,
       and each bank's frame table fills with 32 two-word frames while every
       port's ``host_space`` is checked in every cycle as above. The ports
       then leave hibernate one at a time from port 7 down, each bank being
       freed before the next exit, and every frame reaches its device in
       order.
     - frame table of a bank, frame credits, every bank in use, CRC check
       of every port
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
       or ``eb_overflow``.
     - resets, lane down on every port
     - pass

The last results are from
``signoff run signoff/ulm_top.toml --only design,bench --out build/tb2/so_top``,
run on 24 December 2026 at 23:35 UTC against the RTL committed at 23:01 UTC
(the 128-word RX queue, the numbered link initialisation and the fixed bank
pairs). Design passed with 14 of 14 items and bench with 37 of 37, and every
run ended with ``BENCH PASS``. The eight runs took 44 s together on a loaded
machine, above the 40 s budget: park took 23 s, shortframes and ahb 4.7 s
each, resets 3.4 s, workload 3.1 s, full 2.8 s, close 1.1 s and sameport
0.9 s. Sign-off notes that more than 40 s slows its gate-level and mutant
runs.

Mutants
~~~~~~~

``signoff run signoff/ulm_top.toml --only mutants --out build/tb2/mut_top``,
run on 24 December 2026 at 23:35 UTC (28 minutes on four cores), caught 25
of 30 mutants over all modules, one below the bar of 26, and passed the
control-logic bar. The run before the replay, CRC, all-banks and lane-down
additions above caught 24 of 30 on the same RTL, and 21 of 30 on the RTL
before its second revision. The shortframes run now catches two survivors of
the earlier runs, a port that takes a frame with a bad CRC and a bank shown
draining under another bank's number. A replay that starts at the last
acknowledged frame, against which the full run's replay section was added,
was not drawn this time, so that section is not yet seen to catch anything.
The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run catches it
   * - ``ulm_reset_sync.sv:23``, ``test_mode`` stuck at 0 in port 2's RX lane
       0 reset
     - only in ``test_mode``, which this testbench never sets; the partition
       testbench's scan run covers the core domain's clock mux only
   * - ``ulm_ingress.sv:259``, bit 4 inverted in ``bank_frames - 1`` of port 0
     - the exact ``host_space`` checks of the shortframes run, over 0 to 32
       frames in every bank, do not show it, and it is not yet understood
       which count it changes
   * - ``ulm_deskew.sv:120``, ``!live1`` stuck at 1 in port 1
     - port 1's lane 0 is the later lane, so lane 0 never has to hold its
       ALIGN, also after the lane-down in the resets run
   * - ``ulm_port.sv:165``, ``lane_up[0]`` stuck at 1 in port 1's lane reset
     - the lane-down of the resets run does not show it; the lane's
       core-side reset also depends on its symbol domain's status
   * - ``ulm_sram_256x64.sv:11``, clock inverted at an SRAM of bank 4
     - no run shows a difference. In zero-delay simulation an SRAM clocked
       on the falling edge still sees the address and data that its
       registers hold for the whole cycle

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

``host_out_ready`` is held at 1 in this run, and every one of the 2,000
cycles of the window carries an egress beat of four words. With the 64-word
RX queue of the earlier RTL the egress side reached only 2.979 words per
cycle, because a device could not start its next maximum-size frame before
the previous one had been delivered and its credit had come back.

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

The command that sign-off runs is given by the ``bench`` key of design.json.
To run one test by hand from the project's root::

    verilator --binary --timing -j 4 --top-module ulm_top_tb -Mdir build/tbtop/obj \
      $(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
    build/tbtop/obj/Vulm_top_tb +test=park +period_ns=0.8888
