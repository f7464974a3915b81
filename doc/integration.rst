Thiers-ULM integration notes
============================

``ulm_top`` is a hard macro of 1511.136 x 186.300 um in ASAP7. It holds the
eight port partitions ``u_port0`` to ``u_port7`` in a row along its south
edge, west to east, and above them the crossbar, the frame store of sixteen
256x64 SRAMs and the host and AHB-Lite logic. The block's own power grid ends
on M7, so the chip keeps M8 and above for its straps and for the feeds into
the block. These notes give what the chip must provide at each pin. The
figures are those of the layout named in the first line of each generated
table, and signoff/pending lists what is still open.

Outline and pins
----------------

The die is 1511.136 x 186.300 um and the core 1508.976 x 184.140 um. The
partition's die is 183.924 x 77.760 um, and the partitions stand 188.352 um
apart with channels of 4.428 um, 4.32 um north of the die edge above the
port strip, so port N's pins repeat every 188.352 um from port 0's. Every signal pin is on M5, 0.192 um apart within a group. The
block is placed with its south edge on the die edge, facing the eight M-PHYs.

On the south edge each port's pins lie straight below its partition's
pins, each behind one strip buffer: RX lane 0, RX lane 1, TX lane 0, TX lane 1, then the
``phy_*`` pins. Each RX lane's clock sits in the middle of its data bits and
the TX clock between the two TX lanes. For port 0 the pins
span x 6.3 to 186.3 um, with ``p0_rx_symclk0`` at 27.084, ``p0_rx_symclk1`` at
70.908 and ``p0_tx_symclk`` at 135.516 um. On the north edge the host stream
sits in the middle (x 649.6 to 829.3 um), with ``core_clk`` at x 755.580 um
between its ingress and egress halves, then ``hclk``, the AHB-Lite slave,
``core_rst_n``, ``irq`` and the scan controls (x 829.5 to 864.1 um), among
them the top's own scan pins 64 to 71. Port N's eight ``scan_in`` and
``scan_out`` pins lie on the north edge above the east end of its partition
(x 174.0 to 185.5 um for port 0).

Budgets are those of ``constraints/ulm_top_func.sdc`` and
``constraints/ulm_top_shift.sdc``. A budget against a symbol clock counts from
the clock's edge at the block's pin. A budget against ``core_clk`` or
``hclk`` counts from the mean clock arrival over the block's registers, so the
chip must treat the block as if its registers were clocked at that mean.

.. list-table:: Pins by interface (ps)
   :header-rows: 1

   * - interface
     - pins
     - edge
     - reference
     - outside the block (max / min)
   * - RMMI receive
     - ``pN_rmmi_rx0_data``, ``pN_rmmi_rx0_ctrl``, ``pN_rmmi_rx1_data``,
       ``pN_rmmi_rx1_ctrl`` (576 inputs)
     - south
     - ``pN_rx_symclk0`` or ``pN_rx_symclk1`` at its pin
     - input delay 892 / 0
   * - RMMI transmit
     - ``pN_rmmi_tx0_*``, ``pN_rmmi_tx1_*`` (576 outputs)
     - south
     - ``pN_tx_symclk`` at its pin
     - output delay 892 / 0
   * - PHY control
     - ``pN_phy_hibern8_req``, ``pN_phy_gear`` (32 outputs)
     - south
     - ``core_clk``, mean arrival
     - output delay 311 / 0
   * - PHY status
     - ``pN_phy_hibern8_ack``, ``pN_phy_rx_lane_up`` (24 inputs)
     - south
     - asynchronous
     - at most 600 from the pin to the partition's synchronizer
   * - host stream
     - ``host_in_*``, ``host_out_*``, ``host_space`` (282 inputs, 366 outputs)
     - north
     - ``core_clk``, mean arrival
     - 400 / 0 each way
   * - AHB-Lite
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``hwdata``, ``hready`` in; ``hreadyout``,
       ``hrdata``, ``hresp`` out
     - north
     - ``hclk``, mean arrival
     - 2000 / 0 each way
   * - interrupt
     - ``irq``
     - north
     - ``core_clk``, mean arrival
     - output delay 311 / 0
   * - resets
     - ``core_rst_n``
     - north
     - asynchronous
     - at most 600 from the pin to the core clock's reset synchronizer
   * - scan
     - ``scan_in``, ``scan_out`` (72 each)
     - north
     - in ``func`` the clock of the chain, in ``shift`` ``scan_clk``, mean
       arrival
     - 311 / 0 in ``func``, 3000 / 0 in ``shift``
   * - test controls
     - ``test_mode``, ``scan_en``
     - north
     - static
     - held at 0 in ``func`` and 1 in ``shift``

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
with a 4 fF load. The symbol clocks run at 1371.7 ps, so of each symbol
period 1371.7 - 892 - 41.2 = 438.5 ps remain for the block's side of an RMMI
path after the setup uncertainty.

RMMI budgets and the south strip
--------------------------------

The top keeps the specification's RMMI budgets at its own pins: 892 ps and
0 against the symbol clock at the pin. Between each ``pN_`` pin and its
partition pin a strip along the top's south edge holds one buffer,
``BUFx4_ASAP7_75t_L`` for data and control and ``BUFx6f_ASAP7_75t_L`` for
the 24 symbol clocks, with the partition row 4.32 um north of the die edge.
The partition carries the strip in its own budgets (*Thiers-ULM
specification*, RMMI budgets at the south edge): the strip's clock buffer
is the symbol clocks' source latency, and the data buffers narrow the
partition's input and output delays, so a partition that closes alone also
closes at the top. Repair at the top never touches an RMMI net or its strip
buffer. The PHY control pins (``pN_phy_*``) are asynchronous, and their nets
behind the strip buffer may carry hold buffers.

In ``shift`` the RMMI pins carry no path, because the port flops load their
scan input. The partition's shift SDC cuts them at its pins, so its shift
views carry no arc there and the top's ``pN_rmmi_*`` ports reach no
register in shift; a flat analysis takes the partition's cuts through each
instance's RMMI pins, as the project's flat timing does. The scan shift
simulation of each level drives every RMMI input with random values on each
shift cycle.

The top's host stream and AHB-Lite inputs (``host_in_*``, ``host_out_ready``
and the ``h*`` inputs) carry no shift path for the same reason: every
register that they reach loads its scan input in shift, and the two clock
gates whose enables ``host_out_ready`` reaches are held open by scan enable.
The top's shift SDC
cuts them, so that hold repair in shift never pads a host input, where each
buffer would cost functional setup against the host's 400 ps budget, and
the top's scan shift simulation drives them with random values on each shift
cycle too.

Clocks
------

Every clock is asynchronous to every other, including the two RX lanes of one
port.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - root pin
     - what the chip provides
     - insertion and skew, the specification's limits
   * - ``core_clk``
     - 888.8
     - north edge, x 755.580 um
     - one root from the SoC PLL
     - 595 ps from the pin to every register of both levels, 100 ps skew
   * - ``pN_tx_symclk``
     - 1371.7
     - south edge, port N
     - port N's PHY, never stops
     - 350 ps, 80 ps skew; 250 ps to the TX port flops
   * - ``pN_rx_symclk0``, ``pN_rx_symclk1``
     - 1371.7
     - south edge, port N
     - recovered by each lane, stopped in hibernate
     - 350 ps, 80 ps skew
   * - ``hclk``
     - 4000
     - north edge, x 829.5 um
     - fabric clock
     - none
   * - ``scan_clk``
     - 10000
     - north edge, x 858.684 um
     - tester clock, shift only
     - none

The core clock runs from its pin into two trunks of ``BUFx16f_ASAP7_75t_SL``
along the crossbar band, each a binary tree with a repeater every 190 um.
The partition trunk starts with two delay buffers and reaches each
partition's ``core_clk`` pin (x 108.1 um from the partition's west edge, on
its north edge) in five stages, at about 297 ps at SS. The top trunk starts
behind the top's clock mux and ends in taps above each partition, below
which the tree builder clocks that slice of the top's registers. Both trunks
are routed before any signal net, on M6 and M7 with double spacing, and laid
again along the same routes in the detailed route. The taps are trimmed so that the top's registers arrive with the
partitions' registers, whose latency inside the partition is 175 to 247 ps
at SS in its view (184 to 260 ps with the late derate). Insertion counts
from the block's ``core_clk`` pin, where the chip's tree must end.

The symbol clocks go straight from their top pins to the partition's pins
below them, so their insertion is the partition's own tree plus the short
pass-through. ``scan_clk`` reaches each partition through the partition's
own ``scan_clk`` pin, about 860 ps at SS on average. The top's core registers
get it through the core trunk and a short delay line on the scan input of the
core clock mux. The hclk registers get it from a leaf of the core trunk,
gated with ``test_mode`` onto the scan input of the hclk mux, so that they
follow the core registers at every corner.
Over every register the arrival still spreads from 472.5 ps to 1093.9 ps at
SS on build 11 over build 8 (463.7 to 1261.9 ps on an earlier layout, from a
partition's TX port flops on the ``tx_symclk`` domain's mux to core registers
of a partition's RX queue), as the table below shows.

The table below is measured flat, with both levels' netlists and SPEF, from
each clock's root pin to every register and SRAM clock pin that it reaches.
Insertion is the late arrival of the rising edge with the SDC's late derate,
at SS and at FF, and skew is the spread of those arrivals.

.. include:: figures/clock_table.rst

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - every core-clock register of the top and the ports, and through each
       port's reset synchronizers every symbol domain, after which the links
       initialise again
     - 16 ``core_clk`` cycles
   * - ``hresetn``
     - the AHB-Lite slave and the hclk half of the register handshake
     - 4 ``hclk`` cycles
   * - ``CTRL.tx_reset``, ``CTRL.rx_reset[L]`` (port registers)
     - the port's TX or RX lane L symbol domain and its FIFO's core-side half
     - written 1 then 0; the domain stays in reset at least 2 of its clocks
   * - ``pN_phy_rx_lane_up[L]`` at 0
     - as ``CTRL.rx_reset[L]``
     - none, held until the lane's clock has run 2 cycles after the lane is up

Both reset pins may be asserted asynchronously. ``core_rst_n`` is released
through the core clock's synchronizer. ``hresetn`` must be released on an
``hclk`` edge, as AHB-Lite requires, within the AHB-Lite input budget,
because the slave's hclk registers take it directly as their synchronous
reset. The core half of the register handshake is reset through a
synchronizer in ``core_clk`` of ``hresetn`` as registered in ``hclk``, so it
enters reset one ``hclk`` edge after ``hresetn`` falls. ``core_clk`` must run while
either reset is held, and ``hclk`` while ``hresetn`` is held. Registers
reset synchronously, because ASAP7 has no scan flop with an asynchronous
reset, and only the synchronizers' flops are asynchronous. The two resets
are independent, and ``hresetn`` leaves the port and top core-clock
registers as they are.

After ``core_rst_n`` is released, the synchronized reset reaches each
partition through one flop at the inner pair of partitions of its half of the
row and one more at the outer pair. Each partition leaves reset one or two
cycles after the centre, together with the top's stages and bank beside it,
and the core half of the register handshake leaves with the outer pairs, so
no register access reaches a partition in reset. Each port then initialises
its link, and ``host_space`` stays 0 for a port until its link is up and the
port has granted credit. ``host_in_ready`` and the ports' credits are low
throughout reset. ``hreadyout`` is 1 during ``hresetn``, and a register
access made during ``core_rst_n`` waits with ``hreadyout`` low until the core
side is out of reset. In ``test_mode`` both resets are held released inside
the block, so that shift is never cut.

Power
-----

The grid has M1 and M2 rails, M5 straps 5.4 um apart, and an M6 and M7 mesh.
The M7 straps are vertical, 0.544 um wide, one pair of VDD and VSS every
10.752 um across the whole die, and they cross the partitions, whose supply
pins are their M6 straps. The chip's M8 straps must run east to west in rows
43.2 um apart, the first at y 3.915 um from the block's south edge (then
47.115, 90.315, 133.515 and 176.715 um), and land a via stack on every M7
strap of their net that they cross. Sign-off takes those crossings as the
block's power sources (700 points on VDD, 705 on VSS).

The specification allows 3% of static IR drop on each rail, 2% in the top's
grid and 1% in each partition's, with 3.0 mW assumed for each SRAM. The
partition reads 0.923% on VDD and 0.782% on VSS in sign-off (build 8, with
29.60 mW from the bench's workload). The top has no sign-off figure yet with
the partitions' real power; the project's own analysis, with each
partition's 29.73 mW spread along its supply pins, reads 1.050% on VDD and
1.028% on VSS on build 5's layout (``make ir_spread``).

Test
----

Scan is full, with 72 chains. Chains 8N to 8N+7 run through port N, which
has eight of its own: 0 to 4 on ``core_clk``, 5 on ``rx_symclk0``, 6 on
``rx_symclk1`` and 7 on ``tx_symclk``. Chains 64 to 70 are the top's
``core_clk`` chains and 71 its ``hclk`` chain. The longest chain has 2,255
flops, so a full load takes 2,255 shift cycles. The reset synchronizers'
flops are on no chain.

To shift, hold ``test_mode`` and ``scan_en`` at 1, hold ``core_clk`` and the
symbol clocks low, and clock ``scan_clk`` at 10 ns or slower. Every domain
root then selects ``scan_clk`` and every clock gate is open. The scan inputs
and outputs and every other pin are timed in shift against the mean
``scan_clk`` arrival over the block's registers (about 860 ps at SS), with
3000 ps on each side, so the tester's strobe must allow for that latency. The
shift simulation on the final netlists of both levels passes on every chain.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - what its SDC covers
   * - ``func``
     - ``test_mode`` and ``scan_en`` at 0
     - HS-G5, which covers the lower gears, with every clock but
       ``scan_clk``, the budgets above, the bounded crossings, and the scan
       pins against their chains' clocks
   * - ``shift``
     - ``test_mode`` and ``scan_en`` at 1, functional clocks low
     - ``scan_clk`` alone, with every pin against its mean arrival

Both modes use 5% on-chip variation, twice that on the SRAM, a setup
uncertainty of 3% of each period and a hold uncertainty of 8 ps. Setup is
closed at SS and hold at SS and FF. The hand-off SDC of each mode is the one that the flow writes
from the final layout, in which every budget against a mean arrival is bound
to the register nearest that mean. No SDC covers a capture cycle
(``test_mode`` at 1 and ``scan_en`` at 0).

Every Gray pointer bus is bounded in the SDC with ``set_max_delay
-ignore_clock_latency`` and measured by our own script. Each partition has
four, and the table comes from the partition's own layout, which all eight
instances repeat. Delay runs from the launch flop's clock pin to the capture
flop's D, and skew is the spread over the bits of launch clock arrival plus
delay, late against late.

.. include:: figures/gray_table.rst

SRAM models
-----------

Every SRAM is ``fakeram_256x64``, two in each partition and sixteen at the
top. The kit has only a typical Liberty view and a LEF of it, and no layout,
so its cell is empty in both streams. Its view is read at every corner, with
a derate of 0.90 and 1.10 in place of the cells' 0.95 and 1.05. Every figure
that rests on it is an estimate: the timing of paths into and out of the
SRAMs at SS and FF, their clock pin insertion in the clock table, the 3.0 mW
each in the power and IR figures, and DRC and LVS, which see the SRAM as a
black box. The chip's SRAM must be checked against those figures when it
replaces the model.

Hand-off views
--------------

``make handoff`` writes one folder for each level under ``build/handoff``
from that level's final files, which ``make final gds`` must have built
first:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - stream, with the kit's cells and, at the top, the partition's stream
   * - ``LEVEL.lef``
     - abstract, with every layer that the level uses blocked, so the chip
       crosses the top on M8 and above
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models in ``func``, written one corner a session without
       ``set_driving_cell``; the partition's setup and hold checks at its
       input pins are tables over the input slew (0 to 400 ps)
   * - ``ulm_port_shift_SS.lib``, ``ulm_port_shift_FF.lib``
     - the partition in ``shift``, timed from its ``scan_clk`` pin
   * - ``LEVEL.v``
     - netlist without fillers
   * - ``LEVEL.spef``
     - parasitics, one file for SS, TT and FF, since the kit has one set of
       extraction rules
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as timed on the final layout
   * - ``contents.txt``
     - source database, commit and a checksum of every file

The partition's views are those that the top is built on. OpenSTA's
``write_timing_model`` takes each check with an ideal edge at the pin and
leaves out the SDC's derates, so the views are written once for each input
slew of the index and their checks merged into tables. The derates stay out
of the checks, so a path behind an input pin is about 5% faster in the model
than in flat timing, which reads both levels' netlists. On build 11's layout
the path into ``u_port7/reg_addr[2]`` read -13.9 ps on the scalar model,
-46.7 ps on the tables and -68.9 ps flat. The top's models
are written flat, from both levels' netlists and SPEF with the top's SDC and
the partitions' exceptions, as the flat timing checks read them. One corner
takes 16 to 19 minutes and 6 GB in one sta session, of which about 10
minutes go to the search for the registers' mean clock arrival that the
budgets count from.

A model written from the top's database, with each partition as a block
timed by its own model, took 3 minutes and 4 GB. Its arcs at the pins came
within 17 ps of the flat ones, but its clock tree paths leave out the
partitions' registers (``core_clk`` at most 451 ps against 833 ps flat, and 0
for the symbol clocks), so the chip's clock tree would be balanced to the
wrong insertion. Note that at a pin with arcs to several clocks, such as
``pN_phy_rx_lane_up``, the order of the arcs in the top's models changes from
run to run, so a rebuilt model can differ in its bytes and checksum while
its arcs are the same.

Open items
----------

The partition is signed off (``SIGNOFF PASS``, rebuilt byte for byte from an
empty folder in the release run, runs/ulm_top_release_1.rst); the top is not
(``SIGNOFF FAIL``, 25 passed). Each miss of signoff/pending, with its figure
from the release run:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - ``core_clk`` insertion and skew
     - 626.5 ps and 109.0 ps at SS with the late derate on the top's final
       layout, against 595 and 100 ps (flat over both levels: 640.4 and
       98.4 ps); 202.8 to 264.5 ps inside the partition against its 205 ps
       share. Build 13, with the trunk on M6: 619.5 and 95.1 ps
   * - top slack (sign-off)
     - ``func`` setup -51.1 ps at SS, at ``u_port7/reg_addr[0]``; ``shift``
       hold -7.1 ps at FF at ``host_in_sof[1]``; every other mode and corner
       met
   * - flat timing
     - ``func`` setup -72.1 ps at SS inside ``u_port7`` behind its register
       port; ``func`` hold -5.6 ps at FF and ``shift`` hold -53.5 ps at FF
       from ``u_port4/core_rx_data`` into the crossbar
   * - top exceptions (sign-off)
     - two shift cuts of the top's SDC on the RMMI ports matched no path on
       the partition's views; removed after the run, not yet signed off
   * - top IR (sign-off)
     - 3.14% VDD and 3.21% VSS at the partitions' current nodes against the
       top's 2%, a ``tool:`` item; the project's own analysis with each
       partition's current spread along its pins reads 0.938% and 0.945%
   * - IR over both levels
     - 4.07% VDD and 3.99% VSS, the sum of sign-off's figures, against 3%
   * - top record (sign-off)
     - 8 of 18 figures off build 11's record; to be written again
   * - partition starting utilization
     - 54.44% against 54% on the outline frozen with the RTL
