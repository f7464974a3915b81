Thiers-ULM interface
====================

This document gives every port and register of ``ulm_port`` and ``ulm_top``
as the testbenches see them. Behaviour behind the ports is in the
*Thiers-ULM specification*. All ports are active high unless their name ends
in ``_n`` or is ``hresetn``. Every ``core_clk`` input is sampled on the rising
edge and every output comes from a register unless the table says otherwise.

Port partition ulm_port
-----------------------

South edge (PHY)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rx_symclk0``, ``rx_symclk1``
     - in
     - 1
     -
     - recovered clock of RX lane 0 and 1, 1371.7 ps at HS-G5; may stop while ``phy_rx_lane_up`` of its lane is 0
   * - ``tx_symclk``
     - in
     - 1
     -
     - TX symbol clock from the PHY, never stops
   * - ``rmmi_rx0_data``, ``rmmi_rx1_data``
     - in
     - 32
     - ``rx_symclkL``
     - four symbols of lane L, byte 0 first in time
   * - ``rmmi_rx0_ctrl``, ``rmmi_rx1_ctrl``
     - in
     - 4
     - ``rx_symclkL``
     - control flag of each symbol
   * - ``rmmi_tx0_data``, ``rmmi_tx1_data``
     - out
     - 32
     - ``tx_symclk``
     - four symbols of TX lane L
   * - ``rmmi_tx0_ctrl``, ``rmmi_tx1_ctrl``
     - out
     - 4
     - ``tx_symclk``
     - control flags
   * - ``phy_hibern8_req``
     - out
     - 1
     - ``core_clk``
     - 1 asks the PHY to enter hibernate, 0 to leave it
   * - ``phy_hibern8_ack``
     - in
     - 1
     - async
     - follows ``phy_hibern8_req`` once the PHY has done it
   * - ``phy_gear``
     - out
     - 3
     - ``core_clk``
     - gear for the next hibernate exit, 1 to 5 (HS-G1 to HS-G5)
   * - ``phy_rx_lane_up``
     - in
     - 2
     - async
     - bit L is 1 while RX lane L has a running, locked clock

North edge (core side)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 888.8 ps
   * - ``core_rst_n``
     - in
     - 1
     - reset, synchronous to ``core_clk``, at least 16 cycles
   * - ``core_tx_valid``
     - in
     - 1
     - a payload word for the device is on ``core_tx_data``
   * - ``core_tx_data``
     - in
     - 64
     - payload word
   * - ``core_tx_sof``, ``core_tx_eof``
     - in
     - 1
     - first and last word of a frame (both on a one-word frame)
   * - ``core_tx_credit``
     - out
     - 1
     - one word credit returned (a pulse per word)
   * - ``core_tx_frame_credit``
     - out
     - 1
     - one frame credit returned
   * - ``core_rx_valid``, ``core_rx_ready``
     - out, in
     - 1
     - valid/ready handshake for received words
   * - ``core_rx_data``
     - out
     - 64
     - received payload word
   * - ``core_rx_sof``, ``core_rx_eof``
     - out
     - 1
     - first and last word of a frame
   * - ``core_rx_error``
     - out
     - 1
     - with ``core_rx_eof``: the device flagged the frame as in error
   * - ``reg_valid``
     - in
     - 1
     - register access in this cycle
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 5
     - register index (byte address / 4)
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - one cycle after ``reg_valid``: the access is done
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack`` after a read, 0 otherwise
   * - ``park_req``
     - out
     - 1
     - the port asks the top to park its ingress (level)
   * - ``park_eod``
     - in
     - 1
     - one-cycle pulse: every direct word has been sent; never with ``core_tx_valid``
   * - ``park_busy``
     - in
     - 1
     - the port's bank is allocated or draining
   * - ``irq``
     - out
     - 1
     - OR of ``IRQ_STATUS & IRQ_ENABLE``
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     - scan shift clock and controls; 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains; ``scan_out`` is tied low in the RTL

A register access is taken in every cycle in which ``reg_valid`` is 1 and the
port is out of reset, and answered one cycle later. Accesses do not overlap
beyond that, so a write followed by a read of the same register in the next
cycle reads the new value.

Port registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - fields (reset value 0 unless given)
   * - 0
     - ``CTRL``
     - RW
     - [0] ``hibernate``, [3:1] ``gear``, 1 to 5, other values forbidden (reset 5), [4] ``tx_reset``, [5] ``rx_reset[0]``, [6] ``rx_reset[1]``
   * - 1
     - ``STATUS``
     - RO
     - [0] ``link_up``, [3:1] hibernate state (0 ``ACTIVE``, 1 ``PARK``, 2 ``ENTER``, 3 ``HIBERNATED``, 4 ``EXIT``, 5 ``RESTORE``, 6 ``UNPARK``), [4] ``deskew_locked``, [6:5] ``lane_up`` (``phy_rx_lane_up`` through a two-flop synchronizer, 0 in reset), [7] ``replay_active``, [15:8] ``init_count``, [20:16] number of the next new frame to be sent on the link, [25:21] last acknowledged TX sequence number, [30:26] expected RX sequence number
   * - 2
     - ``IRQ_STATUS``
     - W1C
     - [0] ``crc_error``, [1] ``nac_received``, [2] ``replay_timeout``, [3] ``eb_overflow``, [4] ``deskew_fault``, [5] ``tx_protocol``, [6] ``bad_word``, [7] ``hibernate_done`` (set when ``ENTER`` ends with the PHY's acknowledgement and when ``RESTORE`` ends)
   * - 3
     - ``IRQ_ENABLE``
     - RW
     - one bit per ``IRQ_STATUS`` bit
   * - 4
     - ``CRC_ERRORS``
     - RO
     - [15:0] frames dropped for a bad CRC, saturating
   * - 5
     - ``NACS``
     - RO
     - [15:0] NACs received, [31:16] NACs sent, saturating
   * - 6
     - ``REPLAYS``
     - RO
     - [15:0] replays started (one count per replay start or restart, however many NACs and expiries it merges), saturating
   * - 7
     - ``REPLAY_TIMEOUT``
     - RW
     - [15:0] replay timer in core cycles, reset 1024
   * - 8
     - ``AFC_TIMEOUT``
     - RW
     - [15:0] AFC timer in core cycles, reset 256
   * - 9
     - ``CREDITS``
     - RO
     - [15:0] TX credit limit last received, [31:16] RX credit limit last sent in an AFC, NAC or INIT_REQ (reset 128)
   * - 10
     - ``FRAMES``
     - RO
     - [15:0] frames committed on RX, [31:16] new frames sent on TX, both wrapping

``STATUS.init_count`` is the one field that ``core_rst_n`` does not clear: it
steps by one at the start of every reset, so its value after power-up is
undefined until the first reset and then counts the port's initialisations.
An index without a register reads 0 and ignores writes, and so do bits
outside the fields. ``IRQ_STATUS`` bits are set by their event and cleared by
writing 1; an event in the same cycle as the clearing write wins.

Top ulm_top
-----------

South edge
~~~~~~~~~~

Each port's south ports appear with the prefix ``pN_`` (N = 0 to 7):
``pN_rx_symclk0``, ``pN_rx_symclk1``, ``pN_tx_symclk``, ``pN_rmmi_rx0_data``,
``pN_rmmi_rx0_ctrl``, ``pN_rmmi_rx1_data``, ``pN_rmmi_rx1_ctrl``,
``pN_rmmi_tx0_data``, ``pN_rmmi_tx0_ctrl``, ``pN_rmmi_tx1_data``,
``pN_rmmi_tx1_ctrl``, ``pN_phy_hibern8_req``, ``pN_phy_hibern8_ack``,
``pN_phy_gear`` and ``pN_phy_rx_lane_up``, with the partition's widths and
meanings.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock; reset, asserted asynchronously, released through the top's synchronizer
   * - ``host_in_valid``, ``host_in_ready``
     - in, out
     - 1
     - ingress beat handshake; ``host_in_ready`` is 1 whenever the top is out of reset
   * - ``host_in_lane_valid``
     - in
     - 4
     - lane k holds a word
   * - ``host_in_port``
     - in
     - 12
     - port of lane k in bits 3k+2:3k
   * - ``host_in_sof``, ``host_in_eof``
     - in
     - 4
     - frame start and end of lane k
   * - ``host_in_data``
     - in
     - 256
     - word of lane k in bits 64k+63:64k
   * - ``host_space``
     - out
     - 80
     - words the engine may send to port N, in bits 10N+9:10N (0 to 512)
   * - ``host_out_valid``, ``host_out_ready``
     - out, in
     - 1
     - egress beat handshake
   * - ``host_out_lane_valid``, ``host_out_port``, ``host_out_sof``, ``host_out_eof``, ``host_out_data``
     - out
     - 4, 12, 4, 4, 256
     - as for ingress
   * - ``host_out_error``
     - out
     - 4
     - ``core_rx_error`` of lane k's word
   * - ``hclk``, ``hresetn``
     - in
     - 1
     - AHB-Lite clock; reset, released on an ``hclk`` edge
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - OR of the ports' interrupts and the top's, under ``TOP_IRQ_ENABLE``
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72
     - bits 8N to 8N+7 port N's chains, 64 to 71 the top's own

Ingress rules: a beat is taken when ``host_in_valid`` and ``host_in_ready``
are 1. The valid lanes of a beat name different ports. Words of one port keep
their order across beats. The engine may send a word to port N in a cycle only
while the words it sends to port N from that cycle on stay within
``host_space`` of that cycle.

Egress rules: a beat is held until ``host_out_ready`` is 1. Each valid lane
names a different port, and words of one port leave in order.

AHB-Lite address map
~~~~~~~~~~~~~~~~~~~~

Only single 32-bit transfers are served (``hsize`` = 2, ``haddr[1:0]`` = 0).
``hburst`` is ignored, and every beat is served as a single transfer. A
transfer of any other size, or to an address outside the map, gets a two-cycle
ERROR response. ``haddr[11:8]`` selects the block: 0 for the top, N+1 for
port N, so only blocks 9 to 15 are outside the map. ``haddr[6:2]`` is the
register index, and an index without a register reads 0 and ignores writes
in every block. Bits 31:12 and 7 are ignored.

.. list-table:: Top registers
   :header-rows: 1

   * - index
     - name
     - access
     - fields
   * - 0
     - ``TOP_ID``
     - RO
     - 0x554C4D01
   * - 1
     - ``TOP_IRQ_STATUS``
     - RO
     - [7:0] each port's ``irq``, [8] ``HOST_ERROR`` not zero
   * - 2
     - ``TOP_IRQ_ENABLE``
     - RW
     - one bit per ``TOP_IRQ_STATUS`` bit, reset 0
   * - 3
     - ``HOST_ERROR``
     - W1C
     - [0] ``same_port``, [1] ``no_space``
   * - 4
     - ``BANK_STATUS``
     - RO
     - [7:0] port N parked, [15:8] bank N allocated, [23:16] bank N draining

``hreadyout`` is 1 during ``hresetn``. Every register access waits for the
handshake into ``core_clk`` and back, a few hclk cycles with ``hreadyout``
low, and an access made during ``core_rst_n`` waits until the core side is
out of reset. Writes to one register from AHB and from the port's own events
follow the port's rules.
