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
     - An estimate of 6.03 entries at full skew put ``EB_DEPTH`` 6 at the
       edge of overflow
     - minor
     - The specification derives the level that the overflow rule sees at
       full skew, at most ``EB_DEPTH/2 + 1`` against ``EB_DEPTH - 2``, so
       depth 6 has no entry to spare and the chosen depth (8) has one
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

Review after the first full pass
--------------------------------

The first full pass signed off the partition and left the top failing in
routing, clocks, IR, DRC, LVS, parasitics, slack and electrical. The changes
that followed move the top's floorplan and the clock plan, so the revised
plan was read once more against the requirements and the measured figures,
by arithmetic only. Where the last column names a check that has not run yet
on the revised layout, it says so.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - The top's frame-bank SRAMs sit at y = 98.010 um. The SRAM's M4 pins
       start 0.060 um above its origin at a 0.288 um pitch and M4 tracks lie
       at 0.012 + 0.048k um, so every pin is 6 nm off its track. All of the
       top's 451 router violations, 144 DRC markers and 90 LVS shorts are
       at these pin edges; the partition's pair at y = 34.560 um is on track
       and routes clean.
     - serious
     - Macro origins on the row grid and the M4 track grid (steps of
       2.16 um in y), and x chosen so that an M5 track crosses every pin;
       ``make macro_grid`` checks it on each level's floorplan
     - ``make macro_grid`` (fails on the old top floorplan); top detailed
       route with no violation; sign-off routing, DRC and LVS at the top
   * - 23
     - The partitions abut the die edge and the top's ``pN_`` pins sit on
       their pins: 1,227 ports have no buffer, 1,232 nets have no wire, and
       shift hold at partition inputs fed straight from top ports misses by
       up to 345 ps where the top's repair cannot reach
     - serious
     - A strip along the south edge with one buffer under each ``pN_`` pin,
       clocks included; host and AHB-Lite ports buffered at the north edge
     - Sign-off electrical and parasitics at the top; flat timing
   * - 24
     - Stitching by location before the tree puts chain neighbours on
       different clock leaves: about 13,600 clock and hold buffers in each
       partition (45,095 placed cells against 27,000 before the tree), the
       top's hold repair at its cap, and -74 ps of FF hold on 1,216 top
       scan links
     - serious
     - Chains re-ordered after the tree, by leaf and then by location within
       the leaf, keeping one domain a chain and no chain ending on a
       synchronizer's first stage
     - Hold buffers by cause in the run record; sign-off hold at both
       levels; the chain check and the scan shift simulation
   * - 25
     - The tree stage balanced the core clock trunk at 393 to 396 ps from
       placement estimates; routed after the signals it reached the
       partition pins at 327 to 454 ps, so CORE_CLK spans 619 to 848 ps with
       229 ps of skew
     - serious
     - Trunk on M6 and M7 at double width and spacing, routed ahead of the
       signal nets, taps trimmed from the routed figures by a scripted ECO
     - ``make clock_tree`` at SS and FF; sign-off clocks check
   * - 26
     - A matched trunk gives every partition the farthest leg: 396 ps of
       trunk and 254 ps inside the partition are 650 ps, 682 ps derated,
       against 595 ps. Even with 205 ps inside, the trunk may take only
       313 ps.
     - serious
     - A faster trunk (fewer, stronger buffers on M7), accepted only when
       trunk and partition tree sum within 595 ps at SS with the late
       derate and room for skew
     - ``make clock_tree`` at SS with the late derate
   * - 27
     - Clearing -345 ps of shift hold on ``rmmi_rx*`` needs about 363 ps of
       padding, which costs about 381 ps of functional setup on inputs with
       177 ps of slack: -204 ps on each of 576 inputs
     - serious
     - The RMMI data pins are not shift paths, since the port flops load
       their scan input; their shift hold checks are cut with a written
       reason and the top's repair never pads an RMMI net
     - Top flat timing in both modes; the scan shift simulation, which
       toggles the RMMI inputs on every shift cycle
   * - 28
     - The strip's clock buffer falls in no budget. The TX path keeps
       438.5 ps at the top pin for the strip's clock buffer, the tree,
       clock-to-Q, the port buffer, the wire and the strip's data buffer;
       a partition that closes with less than about 31 ps of TX slack alone
       fails at the top, and FF hold at the RX port flops loses the clock
       buffer too
     - serious
     - The strip's clock buffer is source latency on each partition symbol
       clock, and the RX and TX budgets at the partition pins carry the
       strip's data buffers (*Thiers-ULM specification*, RMMI budgets at the south edge)
     - Partition sign-off on the new budgets; top flat timing at SS and FF
   * - 29
     - Ordering by location can end the ``tx_symclk`` chain on its
       write-pointer synchronizer, whose first stage is pulled north
       towards its core-side source and the scan ports
     - minor
     - The re-ordering keeps the chain-end rule, and the chain check fails
       on a chain that breaks it
     - The chain check in the floorplan check (CI)
   * - 30
     - An 8-row strip with channels near 12 um makes the top
       1562.4 x 182.8 um, over the 282,511 um2 outline goal
     - minor
     - Strip and channels sized together within the goal; at 4.32 um
       channels a strip up to about 6 um fits
     - Sign-off goal on ``die_area_um2``

Review of the routed trunk
--------------------------

The trunk as built departs from the revised plan: its buffers are SLVT, its
non-default rule doubles the spacing only (a double width is no legal M6 or
M7 width), and the partition's own tree stays over its 205 ps share. It was
read once more against the specification, by arithmetic on the tree stage's
own figures (the trial with the partition's build B views), with these
findings.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - Every tap's registers come after the partitions' (mean 494.7 against
       470.3 ps at SS, 58 of 70 taps late). Trims only add delay, so the
       skew over both levels stays at 109.7 ps, over 100 ps.
     - serious
     - The partition trunk starts with delay buffers that bring the
       partitions' registers level with the latest tap on placement
       estimates; the trims then bring every earlier tap up to the
       partitions on the routed trunk
     - ``make clock_tree`` at SS; sign-off clocks check
   * - 32
     - The large clock gates' taps hang on the slice's feed beside the
       slice taps, not one trunk level up as the flow's comment said, so
       their ICG stage is not made up for
     - serious
     - Tried one level up: the 42 taps loaded the half nodes' nets so much
       that the latest tap came about 90 ps later. They stay on the feed;
       the partition delay of row 31 and the trims level them
     - Tree stage report (latest tap, trims)
   * - 33
     - A trim BUFx2 put after a tap drives the tap's whole wire and tree:
       46 to 75 ps where a 20 ps step was counted on, so late taps rose
       from 48 to 58 between the passes
     - serious
     - Trims are BUFx12f, one a pass on each tap still early by more than
       half a step, until no tap is
     - Tree stage report, trim passes
   * - 34
     - The partition's views are written without the SDC's derates, while
       the top's arrivals carry the late one: the latency inside is read
       12.5 ps short at SS, and hold at the partition pins is read up to
       8.7 ps optimistic at FF, beyond the top's 6 ps hold margin
     - serious
     - The flow scales the views' latency by the SDC's late derate for the
       trims and the clock reports. Hold across the boundary is judged by
       flat timing of both netlists
     - Flat timing at SS and FF (``make own_timing``)
   * - 35
     - The clock report added the SS view's latency at FF too: the FF skew
       read 138.9 ps where the FF view gives about 67 ps
     - minor
     - Each corner's report reads that corner's view
     - Tree stage and final reports
   * - 36
     - The router drops the spacing rule (GRT-0273) on the four legs into
       the partition pins and on the half node's net for ports 4 to 7, but
       not on its mirror, so once the signals fill the next tracks ports 4
       to 7 may see about 24 ps more than ports 0 to 3
     - serious (estimate)
     - Not fixed in the trunk. The ECO stage trims the top's taps again on
       the extracted wires; a spread between the partition pins stays and
       is measured
     - Partition pin spread in the final stage report and the clock table
   * - 37
     - The trims at the tree stage rest on placement estimates below the
       taps (tap wires up to 131.55 um)
     - minor
     - The ECO stage trims the taps again on the extracted wires
     - ECO stage report (trim passes)
   * - 38
     - The plan's words did not match what is built: an LVT trunk, taps of
       240 registers (small-gate taps take up to 240 gates), a 44.4 ps
       port-register skew for the AHB-Lite registers (on ``hclk``, whose
       5% is 200 ps)
     - minor
     - *Thiers-ULM specification* (clock trees) describes the trunk as
       built
     - Reading
