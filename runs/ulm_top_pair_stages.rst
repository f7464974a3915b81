ulm_top: crossbar stages at their pairs and the partition trunk on M6 (build 13)
===============================================================================

The release run's top (runs/ulm_top_release_1.rst, commit ae97f5e) ended its
layout with setup -51.1 ps at SS into ``u_port7/reg_addr[0]`` and 626.5 ps
of core clock insertion with 109.0 ps of skew. Both were read on that
layout, path by path and net by net, and each has a cause in the top's
flow. Build 13 takes the release run's stages up to global placement (the
partition's views, synthesis, floorplan, power grid, scan and ``5_gpl``,
copied) through the changed placement and clock tree stages and on to the
final stage, at commit e1bdaf7.

Register ports of the outer partitions
--------------------------------------

The failing path, from the release run's final stage report:

.. code-block:: text

   Startpoint: u_crossbar.gen_half[1].outer_fields[32]$_DFF_P_ (clocked by core_clk)
   Endpoint: u_port7 (rising edge-triggered flip-flop clocked by core_clk)
                      584.0  584.0   clock network delay (propagated)
     2    3.0   60.9  105.2  689.2 ^ u_crossbar.gen_half[1].outer_fields[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1   23.1   63.5   21.7  710.9 v _26808_/Y (INVx4_ASAP7_75t_SL)
     1   18.4   21.1   73.2  784.1 v wire21313/Y (BUFx16f_ASAP7_75t_SL)
     2   17.0   19.8   67.1  851.1 v rebuffer23735/Y (BUFx16f_ASAP7_75t_SL)
     1   25.0   17.1   51.7  902.8 v rebuffer23734/Y (BUFx12f_ASAP7_75t_SL)
               111.2   36.4  939.3 v u_port7/reg_addr[0] (ulm_port)
                     -271.3  888.2   library setup time
                             -51.1   slack (VIOLATED)

The crossbar's register bus has a stage at each pair of partitions
(architecture, "Top": the crossbar "has a register stage at each pair of
partitions"), and the partition gives the top 311 ps after the edge to
reach its register-port pins. Global placement had put the east outer stage
(38 field and 2 valid registers, which drive ports 6 and 7) at x = 1,058 to
1,150 um, pulled towards the inner stage that feeds it, while port 7's
register pins stand at x = 1,435 um: the path crossed 375 um in four
buffers. The west outer stage sat at x = 481 to 546 um for pins at 117 and
305 um. Of the 1,560 partition input pins of that layout (slew and slack
read in an OpenROAD session on the final database with its views and
SPEF at SS), only six missed, all on ``reg_addr`` of ports 7 and 0.

``flow/ulm_top/pair_stages.tcl`` now moves each stage's registers after
global placement to the middle of its pair's register pins, 4 um north of
the partition row, with the inverters and buffers on their outputs (the
mapped flops give QN, and a first trial that moved the flops alone left
port 7's ``reg_valid`` behind 16 wire buffers, out to the inverter's old
place and back: -229.1 ps) and the gates that feed them alone (the answer
stages' OR of the pair's read data and its reset gate). The legalizer and
the placement stage's repair follow. Worst setup slack at each partition's
register-port inputs after the placement stage, on the release run's
global placement (ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - partition
     - release run
     - build 13
   * - u_port0
     - +11.4
     - +160.4
   * - u_port1
     - +131.2
     - +243.0
   * - u_port2
     - +7.4
     - +81.5
   * - u_port3
     - +154.9
     - +241.3
   * - u_port4
     - +237.4
     - +177.0
   * - u_port5
     - +105.1
     - +152.3
   * - u_port6
     - +123.0
     - +164.5
   * - u_port7
     - +3.7
     - +242.9

The register answers out of the partitions (``reg_rdata``, ``reg_ack``)
moved from +58.4 to +30.5 ps at port 7 and from +4.5 to +14.2 ps at port 0.

Partition trunk legs on M4
--------------------------

The trunk reached the partition pins 44 to 72 ps later in the routed and
extracted layout than at the tree stage, where it is routed alone. Its nets'
parasitics in the tree stage's SPEF against the final stage's, and their
wires in the databases:

.. code-block:: text

   net                   tree stage  final     wire
   core_clk_trunk_4_out  14.4 fF     40.4 fF   188.4 um on M4, 3.7 kohm
   core_clk_trunk_5_out  14.5 fF     43.5 fF   188.4 um on M4
   core_clk_trunk_8_out  14.4 fF     39.0 fF   188.4 um on M4
   core_clk_trunk_9_out  14.4 fF     31.2 fF   188.4 um on M4
   core_clk_trunk_1_out  39.0 fF     54.0 fF   376.2 um on M6

These four nets are the pair nodes' legs to both partitions' ``core_clk``
pins: the tree stage's global route had logged ``GRT-0273 Disabled NDR (to
reduce congestion)`` for them, and the router ran each 94 um leg on M4 along
the partitions' edge, where the signal route later laid the crossbar's wires
beside it (29.8 fF of trunk_4's 40.4 fF is coupling to nets such as
``core_rx_data[385]``). The comment of the trunk builder already spoke of an
end buffer above each partition pin; the code hung both pins of a pair on
the pair node's net.

The tree stage now puts an end buffer in the band straight above each
partition pin, so that the pair node's net runs along the band and the end
buffer drops 6 um to its pin. A first trial with end buffers alone still
logged GRT-0273 on a dozen trunk nets and laid one half-to-pair net 187 um
on M4: every level of the trunk ran along one height, where the levels
overlap along the row. The pair, half and row nodes now stand 4, 8 and 12
rows above the ends' band (``TRUNK_LEVEL_ROWS``), so that each level's
horizontal run has a height of its own. At build 13's tree stage GRT-0273
names only the eight 6 um drops, every other trunk net lies on M6 (and M7
from the root), and the partition pins arrive at 295.8 ps at SS (release
run: 297.1 ps, with one more BUFx2 ahead of the trunk).

Results
-------

Build 13 ran the placement and tree stages, global route, route and both
ECO rounds under make at e1bdaf7. Its second ECO round stopped with
``ODB-0440 Attempt to connect iterm scan_en_leaf_105/A to a null net``: the
round's repair of routed nets over the slew limit named its buffer and net
``far_net_0`` again, which the first round had already made, so
``dbNet_create`` returned none. The names now carry the round, and a name
that is taken stops the session with a message of its own; build 13's
second round was then run by hand with that fix (make would have redone the
first round too, whose key holds the same script), followed by the final
stage. The figures below are the final stage's own report on the partition's
views, which equalled sign-off's on the release run (-51.1 ps both).

.. list-table::
   :header-rows: 1

   * - figure (SS with the late derate unless named)
     - release run
     - build 13
   * - func setup, worst
     - -51.1 ps, ``u_port7/reg_addr[0]``
     - -47.3 ps, ``u_port0/core_rx_data[43]`` into the crossbar's
       ``gen_port[0].gen_stage[0].gen_rx`` stage
   * - register-port inputs, worst
     - -51.1 ps
     - met
   * - AHB-Lite datapath limits
     - +4.0 ps
     - +0.2 ps
   * - func hold, SS and FF
     - +24.7 and +5.9 ps
     - +17.2 and +5.4 ps
   * - core clock insertion and skew
     - 626.5 and 109.0 ps
     - 619.5 and 95.1 ps
   * - partition pins, routed (tree stage)
     - 333.5 to 367.0 ps (291.4 to 303.1)
     - 340.3 to 359.9 ps (295.8)
   * - hold buffers at the tree stage
     - 2,081 (140 scan links, 907 functional, 1,034 ports)
     - 2,156 (133, 793, 1,230)
   * - SRAM pins left without a wire after the route's pin repair
     - 0
     - 1 (bank 3, first SRAM, ``wd_in[58]``: no wire on its track within
       5 um), an open that LVS would fail

What the build shows:

- The register-port misses are gone. The worst path is now the crossbar's
  RX data stage of port 0, which global placement left near the centre as it
  had the register stages (the release layout's ``gen_port[0]`` stages sat
  at x = 90 to 715 um for a partition at 4 to 188 um): 540.6 ps of the
  partition's clock-to-output, then nine wire buffers over about 400 um, one
  of them 139.3 ps on a 36.3 fF net. The data stages (``gen_port[N].
  gen_stage[S]``) belong at their pairs as the register stages do; they are
  not moved yet.
- The skew is within 100 ps; the insertion is still 24.5 ps over 595. At
  the tree stage the partition pins are at 295.8 ps, routed they are at 340
  to 360 ps: every trunk level is now on M6, but each trunk net gains 5 to 19
  fF once the signals are routed (``core_clk_trunk_3_out`` 37.9 fF at the
  tree stage, 56.4 fF at the first ECO round's start, of which 17.9 fF is
  coupling, 17.0 fF of it to five long signal nets beside it at the double
  spacing). Wider spacing, a wider wire (M6 takes 0.16 um) or shorter spans
  are the next trials; none is tried yet.
- The open SRAM pin makes build 13 a debug build only: the route stage's
  pin repair found no wire on the pin's track, where the release layout's
  route had left none open.

Flat over both levels (``make clock_tree`` and ``make flat_timing`` from
commit d768156, which takes the partition's shift cuts through its pins, on
build 13's final netlists and SPEF):

.. code-block:: text

   clock_tree: FAIL SS: FAIL core_clk insertion 622.0 ps (limit 595), skew 83.3 ps (limit 100)
     (release run: 640.4 ps, 98.4 ps)
   flat_timing: FAIL func SS: setup -46.2 ps, 60 failing (release run: -72.1 ps, 162);
     func FF: hold -10.3 ps, 8 failing (-5.6 ps, 6); shift SS: hold -24.8 ps, 16 failing
     (-24.4 ps, 18); shift FF: hold -57.0 ps, 326 failing (-53.5 ps, 97)

Flat, the worst setup paths are from the host port ``host_in_lane_valid[0]``
into ``u_ingress.beat_eof[0]`` and its neighbours (-46.2 ps), and no path of
``u_port7``'s register port fails. Every hold miss, in both modes, is from
``u_port4/core_rx_data`` into the crossbar's word register beside it, which
the top's own timing on the partition's views reads as met; no RMMI path
appears in shift, with the cuts now taken from the partition's SDC.

Not run on build 13: sign-off (its memory does not fit beside the release
run's top sign-off on this machine, where a build 13 route was killed by the
kernel once), and the shift mode's timing beyond the ECO's shift session.

Crossbar registers at the partitions' core pins (build 14, placement)
----------------------------------------------------------------------

Build 13's worst path is the egress word register of port 0, which the
crossbar's comments place beside the partition and global placement had put
at x = 695 um, behind five wire buffers from ``u_port0/core_rx_data[43]``
at x = 166 um. The placement stage now also moves, for each partition, each
register that a core output pin feeds (through the wire buffers on the net)
and each register that drives a core input pin (through its inverter) to
just north of its pin (``anchor_port_registers`` in
``flow/ulm_top/pair_stages.tcl``): 124 to 134 registers a partition. Worst
setup slack at each group of partition pins after the placement stage, on
the release run's global placement (ideal clocks, placement parasitics),
build 13 against build 14:

.. list-table::
   :header-rows: 1

   * - partition
     - core_rx outputs
     - core_tx inputs
     - register-port inputs
   * - u_port0
     - -0.3 / +387.7
     - +65.7 / +453.9
     - +160.4 / +161.2
   * - u_port1
     - +42.5 / +414.9
     - +197.7 / +449.8
     - +243.0 / +236.8
   * - u_port2
     - +192.4 / +448.8
     - +317.8 / +352.3
     - +81.5 / +80.2
   * - u_port3
     - +437.9 / +547.0
     - +422.7 / +385.0
     - +241.3 / +240.8
   * - u_port4
     - +541.1 / +546.5
     - +391.2 / +438.3
     - +177.0 / +171.7
   * - u_port5
     - +359.4 / +523.2
     - +301.6 / +401.9
     - +152.3 / +146.0
   * - u_port6
     - +181.2 / +434.9
     - +193.0 / +483.4
     - +164.5 / +164.8
   * - u_port7
     - +25.4 / +390.1
     - +21.0 / +482.8
     - +242.9 / +243.3

The worst core clock endpoint at placement moves from port 0's egress word
register (-0.3 ps) to bank 0's ``write_pointer[9]`` (-21.9 ps), not yet
traced. Build 14 (this flow and every fix above, from the release run's
global placement) was run through global route; its route and ECO rounds
wait for the top's ``--release`` sign-off to end, since both do not fit in
the machine's memory at once, and their results are not in this record. At
its global route the partition pins arrive at 294.9 to 295.9 ps and the core
clock reads 555.4 ps of insertion and 76.4 ps of skew, as in build 13, but
setup after the stage's repair reads -157.1 ps (build 13: -90.2 ps, release
run: -81.0 ps), led by the host ingress (``u_ingress.beat_sof[7]``, -168.6
ps before repair). In build 13 the same ingress endpoints were the worst
flat (-46.2 ps), on paths from ``host_in_lane_valid[0]`` that carry a dozen
hold buffers from the shift stage's repair: functional setup there and shift
hold at the host inputs pull against each other, not yet resolved. With
placement estimates on build 14's global-route database the worst
core-clock endpoints are the west outer answer stage (-36.5 ps) and the RX
valid and data stages of ports 0 and 1 (-29 to -31 ps), the stages after the
moved word registers. Judged at global route, the move of the core-pin
registers is worse than build 13 without it (269 endpoints failing before
the stage's repair against 107, -157.1 against -90.2 ps after it), so the
placement stage no longer calls it (the procedure stays in the script with
this reason); build 14's route, which still has it, is left to run.

Builds 15 and 17 (runs/ulm_top_host_cut.rst) repeat builds 13 and 14 with the
host inputs cut in shift and read the same setup slack at global route, so
the host ingress's shift hold buffers did not cause build 14's shortfall; its
moved registers did, by taking the long wires onto the paths before them.
