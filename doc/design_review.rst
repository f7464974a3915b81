Thiers-ULM design review
========================

The plan was reviewed by reading and arithmetic before any design work, and
again after a second reading of the plan against the requirements. Each
finding below is a case that failed on the plan as first written. The fix is
in the specification, and the last column names the testbench run or flow run
that covers it. Bench runs are named ``port:NAME`` for the ``ulm_port`` bench
and ``top:NAME`` for the ``ulm_top`` bench; their status is in the test plan
of *Thiers-ULM verification*.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - NAC-to-replay latency summed with 1.24 core cycles a symbol instead of
       1.543, and counted from the early lane, gave 31 to 37 cycles against 32
     - serious
     - Count from the NAC's last symbol on the later lane, start the rewind at
       NAC decode in parallel with the CRC check, two-flop pointer
       synchronizers; planned sum 22.8 cycles
     - ``port:nac`` (worst latency at full skew and varied phases, fails above
       32)
   * - 2
     - An elastic-buffer writer that waits on the synchronized read pointer
       drops a word at the edge of the deskew range, because the RMMI cannot
       stall
     - serious
     - The writer writes every symbol clock and never looks at the reader; the
       core side flags overflow past ``EB_DEPTH - 2``; no read-pointer Gray bus
     - ``port:deskew``
   * - 3
     - A symbol-domain reset cleared only the writer's half of a FIFO, so the
       reader saw 12 entries in an 8-entry buffer after hibernate
     - serious
     - A symbol-domain reset also resets the core-side half, which stays in
       reset until the synchronized status shows the writer out of reset at
       pointer 0
     - ``port:hib``, ``port:rst_soft``
   * - 4
     - A lost or corrupted AFC at a full window of 13 frames deadlocks the link
     - serious
     - Replay timer in the sender and AFC timer in the receiver; the message
       model has a lossy channel
     - Murphi message model; ``port:nac`` (corrupted AFC at a full window),
       ``port:hib`` (AFC after exit)
   * - 5
     - One hibernated port under load takes all eight banks, and a second port
       then finds none
     - serious
     - One bank per port from the free list; ``host_space`` stays 0 after exit
       until the bank has drained; no new park while the bank drains
     - ``top:park``
   * - 6
     - A full port stalls the shared crossbar for every port
     - serious
     - Credit-based ingress with a word and frame credit count per port, shown
       as ``host_space``
     - ``top:full``
   * - 7
     - Hibernate entry splits a frame between port and frame store
     - serious
     - One switch point at the top's ingress at a frame boundary, with
       ``park_eod`` behind the last direct word
     - ``top:park`` (entry at every offset across a frame, ports 0 and 7)
   * - 8
     - CORE_CLK insertion split as 380 plus 200 ps exceeds 595 ps once
       derated
     - serious
     - 360 ps trunk and 205 ps in the partition, LVT trunk on M6 and M7
     - own clock script on the flat layout (not yet run)
   * - 9
     - The RMMI TX budget cannot close with a 350 ps tree
     - serious
     - TX port flops on a short ungated first branch of at most 250 ps
     - sign-off setup on ``rmmi_tx*`` (not yet run)
   * - 10
     - The top's grid was planned above M7
     - serious
     - M6 and M7 mesh at the top, fed at stated points on M7
     - sign-off routing and IR checks (not yet run)
   * - 11
     - Sizing by ``EB_DEPTH`` moved the NAC latency and read as padding
     - serious
     - Latency no longer depends on the depth; depth is set within its range
       from the first placement
     - runs/ cell counts; ``port:nac`` at the chosen depth
   * - 12
     - ``EB_DEPTH`` 6 holds 6.03 entries at full skew
     - minor
     - The specification derives occupancy at the chosen depth (8)
     - ``port:deskew``
   * - 13
     - Both partition SRAMs face west, leaving no room for hold buffers
     - minor
     - One SRAM mirrored, pin edges facing across a 10 um channel
     - floorplan check in CI
   * - 14
     - Cells counted at synthesis rather than as placed
     - minor
     - ``placed_cells`` from the first placement sets ``EB_DEPTH``
     - runs/ placed count

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - After ``core_rst_n`` alone the port restarts at sequence 0 while the
       device expects 7, so seven new frames are taken as duplicates and lost
     - serious
     - Link initialisation: INIT_REQ and INIT_ACK clear sequence numbers and
       credits at both ends; no frame and no ``core_tx`` credit before it ends;
       in the message model
     - Murphi message model; ``port:rst_core`` (device not reset)
   * - 16
     - A received frame that fails its CRC holds RX queue space and credit
       that its replay needs again
     - serious
     - Frames become visible only after the CRC and sequence checks; a failed
       frame's write pointer returns to the tail; credit limit counts
       delivered words only
     - ``port:rxerr``
   * - 17
     - Replay credits counted payload words while frames were stored with
       header and trailer
     - serious
     - The replay SRAMs hold payload only; header and trailer are built at
       read; one credit per payload word
     - ``port:short``
   * - 18
     - ``host_space`` drops to 0 at exit while the engine still uses space it
       was shown
     - serious
     - A closing period of 16 cycles after ``host_space`` falls, then the
       drain once the crossbar holds no word for the port
     - ``top:close``
   * - 19
     - Frame boundaries have no storage in the 64-bit SRAMs
     - serious
     - A 32-entry frame table in each bank and in the replay buffer, with frame
       credits that ``host_space`` accounts for
     - ``port:short``, ``top:shortframes``
   * - 20
     - A host beat with several words for one port loses words or reorders
       them
     - serious
     - The interface requires different ports in one beat; a beat that
       breaks it keeps the first word per port in lane order and flags
       ``HOST_ERROR.same_port``
     - ``top:sameport``

Third review
------------

The third review worked the top's registered ingress and credit-based egress
through reset, stall, park and drain cases. Its findings are against the RTL,
and the fix column gives the proposed change.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - Egress queues one word short of the credit round trip (3 words for
       ports 2 to 5, 5 for the outer ports) hold a port to 0.75 or 0.83 words
       a cycle against the specification's one, and every top run still
       passes with ``FIGURE host_words_per_cycle`` at 4.000. A link at line
       rate delivers about 0.61 words a cycle, and eight ports at full load
       share four lanes at 0.5 each, so no run asks one port for a word
       every cycle. The queues as built are exactly the round trip, with no
       margin.
     - minor
     - A top run that stalls ``host_out_ready`` until the RX queues of one
       inner and one outer port hold a backlog, with the other ports idle,
       then requires one word a cycle from each port until its backlog ends
     - ``top:egress`` (not yet written); ``top:workload`` and
       ``top:shortframes`` do not cover it
