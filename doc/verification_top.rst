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
credit. Every frame that a device sends is checked where it leaves
``host_out``, with its frame bounds and error flag. The bench also checks that
no egress beat names a port twice, that a beat held by ``host_out_ready`` = 0
does not change, that ``host_in_ready``, ``host_out_valid`` and ``hreadyout``
are low in reset, and at the end of each run that every device is quiet, no
port reports a CRC error, an elastic-buffer overflow, a TX protocol error or
a bad word, and ``HOST_ERROR`` is clear. A run stops at its first failed check
with a line that starts with ``BENCH FAIL``. A watchdog ends every run.

The device compares each credit limit that the port sends with the words
that have left ``host_out``. Words the port has delivered can still be in the
top's egress pipeline, so the bench allows 32 such words per port
(``EGRESS_IN_FLIGHT``).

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
     - pass, figure 2.979 (goal missed)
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
     - design review: a full port stalls the crossbar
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
       ports use one-word and random frames under random ``host_out_ready``.
     - frame table of a bank, frame credits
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
     - resets
     - pass

The last results are from ``signoff run signoff/ulm_top.toml --only
design,bench`` on the RTL as it stood at the time of writing. The eight runs
took about 27 s together, of which the park run took about 16 s.

Throughput
~~~~~~~~~~

The workload run meets the ingress side of the goal but not the egress side.

.. list-table::
   :header-rows: 1

   * - direction
     - host words per core cycle
     - per port
   * - ingress (``host_in``)
     - 4.000
     - 0.500
   * - egress (``host_out``)
     - 2.979
     - 0.365 to 0.378

``host_out_ready`` is held at 1 in this run, and 133 of the 2,000 cycles have
no egress beat while most beats carry fewer than four words, so the ports
deliver too few received words rather than the crossbar holding them back.
Each port receives maximum-size frames at about 0.37 words per cycle, below
the line rate of about 0.61 payload words per cycle. This fits the credit
loop of the link. A frame is committed to the RX queue only after its trailer
(38 link words, about 59 core cycles at HS-G5), and with 64 words of credit
the device can start a second 36-word frame only after words of the first
have been delivered and the AFC carrying the new limit has come back. Frames
then cannot follow each other without a gap, which gives roughly 36 words
every 95 cycles. The egress goal is therefore missed by the link's credit
sizing (``RXQ_DEPTH`` against the maximum frame), not by the top.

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

The command that sign-off runs is given by the ``bench`` key of design.json.
To run one test by hand from the project's root::

    verilator --binary --timing -j 4 --top-module ulm_top_tb -Mdir build/tbtop/obj \
      $(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
    build/tbtop/obj/Vulm_top_tb +test=park +period_ns=0.8888
