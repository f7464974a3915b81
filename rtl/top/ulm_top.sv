// Thiers-ULM top: eight port partitions, frame store, crossbar and host interfaces.
// The top's registers run on its own core_clk and hclk roots and synchronized
// resets. Each partition takes the raw core_clk, since it has its own clock mux,
// and the core reset of its pair, one or two flops after the synchronizer.
module ulm_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [3:0]   host_in_lane_valid,
  input  logic [11:0]  host_in_port,
  input  logic [3:0]   host_in_sof,
  input  logic [3:0]   host_in_eof,
  input  logic [255:0] host_in_data,
  output logic [79:0]  host_space,
  output logic         host_out_valid,
  input  logic         host_out_ready,
  output logic [3:0]   host_out_lane_valid,
  output logic [11:0]  host_out_port,
  output logic [3:0]   host_out_sof,
  output logic [3:0]   host_out_eof,
  output logic [255:0] host_out_data,
  output logic [3:0]   host_out_error,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  // Bursts are served as single transfers and protection is not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         irq,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  // Bits 64 to 71 feed the top's own chains, which the flow inserts
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out,

  input  logic         p0_rx_symclk0,
  input  logic         p0_rx_symclk1,
  input  logic         p0_tx_symclk,
  input  logic [31:0]  p0_rmmi_rx0_data,
  input  logic [3:0]   p0_rmmi_rx0_ctrl,
  input  logic [31:0]  p0_rmmi_rx1_data,
  input  logic [3:0]   p0_rmmi_rx1_ctrl,
  output logic [31:0]  p0_rmmi_tx0_data,
  output logic [3:0]   p0_rmmi_tx0_ctrl,
  output logic [31:0]  p0_rmmi_tx1_data,
  output logic [3:0]   p0_rmmi_tx1_ctrl,
  output logic         p0_phy_hibern8_req,
  input  logic         p0_phy_hibern8_ack,
  output logic [2:0]   p0_phy_gear,
  input  logic [1:0]   p0_phy_rx_lane_up,

  input  logic         p1_rx_symclk0,
  input  logic         p1_rx_symclk1,
  input  logic         p1_tx_symclk,
  input  logic [31:0]  p1_rmmi_rx0_data,
  input  logic [3:0]   p1_rmmi_rx0_ctrl,
  input  logic [31:0]  p1_rmmi_rx1_data,
  input  logic [3:0]   p1_rmmi_rx1_ctrl,
  output logic [31:0]  p1_rmmi_tx0_data,
  output logic [3:0]   p1_rmmi_tx0_ctrl,
  output logic [31:0]  p1_rmmi_tx1_data,
  output logic [3:0]   p1_rmmi_tx1_ctrl,
  output logic         p1_phy_hibern8_req,
  input  logic         p1_phy_hibern8_ack,
  output logic [2:0]   p1_phy_gear,
  input  logic [1:0]   p1_phy_rx_lane_up,

  input  logic         p2_rx_symclk0,
  input  logic         p2_rx_symclk1,
  input  logic         p2_tx_symclk,
  input  logic [31:0]  p2_rmmi_rx0_data,
  input  logic [3:0]   p2_rmmi_rx0_ctrl,
  input  logic [31:0]  p2_rmmi_rx1_data,
  input  logic [3:0]   p2_rmmi_rx1_ctrl,
  output logic [31:0]  p2_rmmi_tx0_data,
  output logic [3:0]   p2_rmmi_tx0_ctrl,
  output logic [31:0]  p2_rmmi_tx1_data,
  output logic [3:0]   p2_rmmi_tx1_ctrl,
  output logic         p2_phy_hibern8_req,
  input  logic         p2_phy_hibern8_ack,
  output logic [2:0]   p2_phy_gear,
  input  logic [1:0]   p2_phy_rx_lane_up,

  input  logic         p3_rx_symclk0,
  input  logic         p3_rx_symclk1,
  input  logic         p3_tx_symclk,
  input  logic [31:0]  p3_rmmi_rx0_data,
  input  logic [3:0]   p3_rmmi_rx0_ctrl,
  input  logic [31:0]  p3_rmmi_rx1_data,
  input  logic [3:0]   p3_rmmi_rx1_ctrl,
  output logic [31:0]  p3_rmmi_tx0_data,
  output logic [3:0]   p3_rmmi_tx0_ctrl,
  output logic [31:0]  p3_rmmi_tx1_data,
  output logic [3:0]   p3_rmmi_tx1_ctrl,
  output logic         p3_phy_hibern8_req,
  input  logic         p3_phy_hibern8_ack,
  output logic [2:0]   p3_phy_gear,
  input  logic [1:0]   p3_phy_rx_lane_up,

  input  logic         p4_rx_symclk0,
  input  logic         p4_rx_symclk1,
  input  logic         p4_tx_symclk,
  input  logic [31:0]  p4_rmmi_rx0_data,
  input  logic [3:0]   p4_rmmi_rx0_ctrl,
  input  logic [31:0]  p4_rmmi_rx1_data,
  input  logic [3:0]   p4_rmmi_rx1_ctrl,
  output logic [31:0]  p4_rmmi_tx0_data,
  output logic [3:0]   p4_rmmi_tx0_ctrl,
  output logic [31:0]  p4_rmmi_tx1_data,
  output logic [3:0]   p4_rmmi_tx1_ctrl,
  output logic         p4_phy_hibern8_req,
  input  logic         p4_phy_hibern8_ack,
  output logic [2:0]   p4_phy_gear,
  input  logic [1:0]   p4_phy_rx_lane_up,

  input  logic         p5_rx_symclk0,
  input  logic         p5_rx_symclk1,
  input  logic         p5_tx_symclk,
  input  logic [31:0]  p5_rmmi_rx0_data,
  input  logic [3:0]   p5_rmmi_rx0_ctrl,
  input  logic [31:0]  p5_rmmi_rx1_data,
  input  logic [3:0]   p5_rmmi_rx1_ctrl,
  output logic [31:0]  p5_rmmi_tx0_data,
  output logic [3:0]   p5_rmmi_tx0_ctrl,
  output logic [31:0]  p5_rmmi_tx1_data,
  output logic [3:0]   p5_rmmi_tx1_ctrl,
  output logic         p5_phy_hibern8_req,
  input  logic         p5_phy_hibern8_ack,
  output logic [2:0]   p5_phy_gear,
  input  logic [1:0]   p5_phy_rx_lane_up,

  input  logic         p6_rx_symclk0,
  input  logic         p6_rx_symclk1,
  input  logic         p6_tx_symclk,
  input  logic [31:0]  p6_rmmi_rx0_data,
  input  logic [3:0]   p6_rmmi_rx0_ctrl,
  input  logic [31:0]  p6_rmmi_rx1_data,
  input  logic [3:0]   p6_rmmi_rx1_ctrl,
  output logic [31:0]  p6_rmmi_tx0_data,
  output logic [3:0]   p6_rmmi_tx0_ctrl,
  output logic [31:0]  p6_rmmi_tx1_data,
  output logic [3:0]   p6_rmmi_tx1_ctrl,
  output logic         p6_phy_hibern8_req,
  input  logic         p6_phy_hibern8_ack,
  output logic [2:0]   p6_phy_gear,
  input  logic [1:0]   p6_phy_rx_lane_up,

  input  logic         p7_rx_symclk0,
  input  logic         p7_rx_symclk1,
  input  logic         p7_tx_symclk,
  input  logic [31:0]  p7_rmmi_rx0_data,
  input  logic [3:0]   p7_rmmi_rx0_ctrl,
  input  logic [31:0]  p7_rmmi_rx1_data,
  input  logic [3:0]   p7_rmmi_rx1_ctrl,
  output logic [31:0]  p7_rmmi_tx0_data,
  output logic [3:0]   p7_rmmi_tx0_ctrl,
  output logic [31:0]  p7_rmmi_tx1_data,
  output logic [3:0]   p7_rmmi_tx1_ctrl,
  output logic         p7_phy_hibern8_req,
  input  logic         p7_phy_hibern8_ack,
  output logic [2:0]   p7_phy_gear,
  input  logic [1:0]   p7_phy_rx_lane_up
);

  // Clock roots and resets
  logic top_clk;
  logic top_hclk;
  logic top_rst_n;
  logic top_hrst_n;
  logic handshake_hrst_n;
  logic handshake_rst_n;

  ulm_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (top_clk)
  );

  ulm_clock_mux u_hclk_mux (
    .func_clk (hclk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (top_hclk)
  );

  ulm_reset_sync u_core_reset_sync (
    .clk        (top_clk),
    .rst_n_async(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (top_rst_n)
  );

  // AHB-Lite releases hresetn on an hclk edge, so the slave's hclk registers
  // take it as their synchronous reset with no synchronizer. A transfer in the
  // first cycle after reset is then served.
  assign top_hrst_n = hresetn | test_mode;

  // The core half of the register handshake clears on a registered copy of
  // hresetn, so that the pin is timed as an AHB-Lite input alone and the copy
  // crosses into the core clock from an hclk register.
  logic bus_reset_n;

  always_ff @(posedge top_hclk) begin
    bus_reset_n <= hresetn;
  end

  ulm_reset_sync u_handshake_reset_sync (
    .clk        (top_clk),
    .rst_n_async(bus_reset_n),
    .test_mode  (test_mode),
    .rst_n      (handshake_hrst_n)
  );

  // Core reset out along the row, one flop at the inner pair of each half and one
  // more at the outer pair. Each partition has a flop of its own beside the one
  // for the top's stages at its pair, with the same input, so that both leave
  // reset in the same cycle, later than the centre.
  logic [3:0] pair_rst_n;
  logic [7:0] port_rst_n;
  logic       register_rst_n;

  for (genvar h = 0; h < 2; h++) begin : gen_reset
    localparam int INNER = (h == 0) ? 1 : 2;
    localparam int OUTER = (h == 0) ? 0 : 3;

    ulm_row_pipe #(.STAGES(1), .WIDTH(1), .CLEAR(1'b0)) u_inner (
      .clk  (top_clk),
      .rst_n(top_rst_n),
      .d    (top_rst_n),
      .q    (pair_rst_n[INNER])
    );

    ulm_row_pipe #(.STAGES(1), .WIDTH(2), .CLEAR(1'b0)) u_inner_ports (
      .clk  (top_clk),
      .rst_n(top_rst_n),
      .d    ({2{top_rst_n}}),
      .q    (port_rst_n[2*INNER +: 2])
    );

    ulm_row_pipe #(.STAGES(1), .WIDTH(1), .CLEAR(1'b0)) u_outer (
      .clk  (top_clk),
      .rst_n(top_rst_n),
      .d    (pair_rst_n[INNER]),
      .q    (pair_rst_n[OUTER])
    );

    ulm_row_pipe #(.STAGES(1), .WIDTH(2), .CLEAR(1'b0)) u_outer_ports (
      .clk  (top_clk),
      .rst_n(top_rst_n),
      .d    ({2{pair_rst_n[INNER]}}),
      .q    (port_rst_n[2*OUTER +: 2])
    );
  end

  // Port register accesses start only once the outer pairs are out of reset,
  // since a partition in reset drops reg_valid and would never answer
  ulm_row_pipe #(.STAGES(2), .WIDTH(1), .CLEAR(1'b0)) u_register_reset (
    .clk  (top_clk),
    .rst_n(top_rst_n),
    .d    (top_rst_n),
    .q    (register_rst_n)
  );

  assign handshake_rst_n = register_rst_n && handshake_hrst_n;

  // Partition signals
  logic [7:0]  core_tx_valid;
  logic [63:0] core_tx_data [8];
  logic [7:0]  core_tx_sof;
  logic [7:0]  core_tx_eof;
  logic [7:0]  core_tx_credit;
  logic [7:0]  core_tx_frame_credit;
  logic [7:0]  core_rx_valid;
  logic [7:0]  core_rx_ready;
  logic [63:0] core_rx_data [8];
  logic [7:0]  core_rx_sof;
  logic [7:0]  core_rx_eof;
  logic [7:0]  core_rx_error;
  logic [7:0]  reg_valid;
  logic [7:0]  reg_write;
  logic [4:0]  reg_addr [8];
  logic [31:0] reg_wdata [8];
  logic [7:0]  reg_ack;
  logic [31:0] reg_rdata [8];
  logic [7:0]  park_req;
  logic [7:0]  park_eod;
  logic [7:0]  park_busy;
  logic [7:0]  port_irq_out;

  // Centre signals
  logic [3:0]   lane_to_port [8];
  logic [3:0]   lane_to_bank [8];
  logic [7:0]   bank_first;
  logic [3:0]   lane_sof;
  logic [3:0]   lane_eof;
  logic [255:0] lane_data;
  logic [7:0]   park_eod_centre;
  logic [7:0]   park_busy_centre;
  logic [7:0]   port_parked;
  logic         same_port_error;
  logic         no_space_error;

  logic [7:0]   credit_word;
  logic [7:0]   credit_frame;
  logic [7:0]   park_request;
  logic [7:0]   port_irq;

  logic [7:0]   alloc_request;
  logic [7:0]   alloc_grant;
  logic [7:0]   port_drain;
  logic [7:0]   port_word_credit;
  logic [7:0]   port_frame_credit;
  logic [7:0]   port_drain_issue;
  logic [7:0]   port_drain_first;
  logic [7:0]   port_write_idle;
  logic [7:0]   port_drained;
  logic [7:0]   drain_valid;
  logic [7:0]   drain_sof;
  logic [7:0]   drain_eof;
  logic [63:0]  drain_data [8];
  logic [7:0]   bank_write_valid;
  logic [7:0]   bank_write_first;
  logic [7:0]   bank_write_last;
  logic [7:0]   bank_allocated;
  logic [7:0]   bank_draining;

  logic [7:0]   egress_valid;
  logic [7:0]   egress_ready;
  logic [66:0]  egress_data [8];

  logic [7:0]   reg_valid_centre;
  logic         reg_write_centre;
  logic [4:0]   reg_addr_centre;
  logic [31:0]  reg_wdata_centre;
  logic         reg_ack_centre;
  logic [31:0]  reg_rdata_centre;

  ulm_ingress u_ingress (
    .clk               (top_clk),
    .rst_n             (top_rst_n),
    .host_in_valid     (host_in_valid),
    .host_in_ready     (host_in_ready),
    .host_in_lane_valid(host_in_lane_valid),
    .host_in_port      (host_in_port),
    .host_in_sof       (host_in_sof),
    .host_in_eof       (host_in_eof),
    .host_in_data      (host_in_data),
    .host_space        (host_space),
    .credit_word       (credit_word),
    .credit_frame      (credit_frame),
    .park_request      (park_request),
    .alloc_request     (alloc_request),
    .alloc_grant       (alloc_grant),
    .port_drain        (port_drain),
    .port_word_credit  (port_word_credit),
    .port_frame_credit (port_frame_credit),
    .port_drain_issue  (port_drain_issue),
    .port_drain_first  (port_drain_first),
    .port_write_idle   (port_write_idle),
    .port_drained      (port_drained),
    .lane_to_port      (lane_to_port),
    .lane_to_bank      (lane_to_bank),
    .bank_first        (bank_first),
    .lane_sof          (lane_sof),
    .lane_eof          (lane_eof),
    .lane_data         (lane_data),
    .park_eod          (park_eod_centre),
    .park_busy         (park_busy_centre),
    .port_parked       (port_parked),
    .same_port_error   (same_port_error),
    .no_space_error    (no_space_error)
  );

  ulm_frame_store u_frame_store (
    .clk              (top_clk),
    .rst_n            (top_rst_n),
    .pair_rst_n       (pair_rst_n),
    .scan_en          (scan_en),
    .alloc_request    (alloc_request),
    .alloc_grant      (alloc_grant),
    .port_drain       (port_drain),
    .port_word_credit (port_word_credit),
    .port_frame_credit(port_frame_credit),
    .port_drain_issue (port_drain_issue),
    .port_drain_first (port_drain_first),
    .port_write_idle  (port_write_idle),
    .port_drained     (port_drained),
    .write_valid      (bank_write_valid),
    .write_first      (bank_write_first),
    .write_last       (bank_write_last),
    .write_data       (core_tx_data),
    .drain_valid      (drain_valid),
    .drain_sof        (drain_sof),
    .drain_eof        (drain_eof),
    .drain_data       (drain_data),
    .bank_allocated   (bank_allocated),
    .bank_draining    (bank_draining)
  );

  ulm_crossbar u_crossbar (
    .clk                 (top_clk),
    .pair_rst_n          (pair_rst_n),
    .port_rst_n          (port_rst_n),
    .scan_en             (scan_en),
    .lane_to_port        (lane_to_port),
    .lane_to_bank        (lane_to_bank),
    .bank_first          (bank_first),
    .lane_sof            (lane_sof),
    .lane_eof            (lane_eof),
    .lane_data           (lane_data),
    .drain_valid         (drain_valid),
    .drain_sof           (drain_sof),
    .drain_eof           (drain_eof),
    .drain_data          (drain_data),
    .park_eod_centre     (park_eod_centre),
    .park_busy_centre    (park_busy_centre),
    .bank_write_valid    (bank_write_valid),
    .bank_write_first    (bank_write_first),
    .bank_write_last     (bank_write_last),
    .credit_word         (credit_word),
    .credit_frame        (credit_frame),
    .park_request        (park_request),
    .port_irq            (port_irq),
    .egress_valid        (egress_valid),
    .egress_ready        (egress_ready),
    .egress_data         (egress_data),
    .reg_valid_centre    (reg_valid_centre),
    .reg_write_centre    (reg_write_centre),
    .reg_addr_centre     (reg_addr_centre),
    .reg_wdata_centre    (reg_wdata_centre),
    .reg_ack_centre      (reg_ack_centre),
    .reg_rdata_centre    (reg_rdata_centre),
    .core_tx_valid       (core_tx_valid),
    .core_tx_data        (core_tx_data),
    .core_tx_sof         (core_tx_sof),
    .core_tx_eof         (core_tx_eof),
    .core_tx_credit      (core_tx_credit),
    .core_tx_frame_credit(core_tx_frame_credit),
    .core_rx_valid       (core_rx_valid),
    .core_rx_ready       (core_rx_ready),
    .core_rx_data        (core_rx_data),
    .core_rx_sof         (core_rx_sof),
    .core_rx_eof         (core_rx_eof),
    .core_rx_error       (core_rx_error),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .park_req            (park_req),
    .park_eod            (park_eod),
    .park_busy           (park_busy),
    .irq                 (port_irq_out)
  );

  ulm_host_if u_host_if (
    .clk                (top_clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .egress_valid       (egress_valid),
    .egress_ready       (egress_ready),
    .egress_data        (egress_data),
    .host_out_valid     (host_out_valid),
    .host_out_ready     (host_out_ready),
    .host_out_lane_valid(host_out_lane_valid),
    .host_out_port      (host_out_port),
    .host_out_sof       (host_out_sof),
    .host_out_eof       (host_out_eof),
    .host_out_error     (host_out_error),
    .host_out_data      (host_out_data)
  );

  ulm_ahb_regs u_ahb_regs (
    .hclk           (top_hclk),
    .hrst_n         (top_hrst_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .clk            (top_clk),
    .rst_n          (top_rst_n),
    .handshake_rst_n(handshake_rst_n),
    .reg_valid      (reg_valid_centre),
    .reg_write      (reg_write_centre),
    .reg_addr       (reg_addr_centre),
    .reg_wdata      (reg_wdata_centre),
    .reg_ack        (reg_ack_centre),
    .reg_rdata      (reg_rdata_centre),
    .port_irq       (port_irq),
    .same_port_error(same_port_error),
    .no_space_error (no_space_error),
    .port_parked    (port_parked),
    .bank_allocated (bank_allocated),
    .bank_draining  (bank_draining),
    .irq            (irq)
  );

  // Top chains 64 to 71 are stitched in the flow
  assign scan_out[71:64] = 8'd0;

  // Partitions, west to east
  ulm_port u_port0 (
    .rx_symclk0          (p0_rx_symclk0),
    .rx_symclk1          (p0_rx_symclk1),
    .tx_symclk           (p0_tx_symclk),
    .rmmi_rx0_data       (p0_rmmi_rx0_data),
    .rmmi_rx0_ctrl       (p0_rmmi_rx0_ctrl),
    .rmmi_rx1_data       (p0_rmmi_rx1_data),
    .rmmi_rx1_ctrl       (p0_rmmi_rx1_ctrl),
    .rmmi_tx0_data       (p0_rmmi_tx0_data),
    .rmmi_tx0_ctrl       (p0_rmmi_tx0_ctrl),
    .rmmi_tx1_data       (p0_rmmi_tx1_data),
    .rmmi_tx1_ctrl       (p0_rmmi_tx1_ctrl),
    .phy_hibern8_req     (p0_phy_hibern8_req),
    .phy_hibern8_ack     (p0_phy_hibern8_ack),
    .phy_gear            (p0_phy_gear),
    .phy_rx_lane_up      (p0_phy_rx_lane_up),
    .core_clk            (core_clk),
    .core_rst_n          (port_rst_n[0]),
    .core_tx_valid       (core_tx_valid[0]),
    .core_tx_data        (core_tx_data[0]),
    .core_tx_sof         (core_tx_sof[0]),
    .core_tx_eof         (core_tx_eof[0]),
    .core_tx_credit      (core_tx_credit[0]),
    .core_tx_frame_credit(core_tx_frame_credit[0]),
    .core_rx_valid       (core_rx_valid[0]),
    .core_rx_ready       (core_rx_ready[0]),
    .core_rx_data        (core_rx_data[0]),
    .core_rx_sof         (core_rx_sof[0]),
    .core_rx_eof         (core_rx_eof[0]),
    .core_rx_error       (core_rx_error[0]),
    .reg_valid           (reg_valid[0]),
    .reg_write           (reg_write[0]),
    .reg_addr            (reg_addr[0]),
    .reg_wdata           (reg_wdata[0]),
    .reg_ack             (reg_ack[0]),
    .reg_rdata           (reg_rdata[0]),
    .park_req            (park_req[0]),
    .park_eod            (park_eod[0]),
    .park_busy           (park_busy[0]),
    .irq                 (port_irq_out[0]),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:0]),
    .scan_out            (scan_out[7:0])
  );

  ulm_port u_port1 (
    .rx_symclk0          (p1_rx_symclk0),
    .rx_symclk1          (p1_rx_symclk1),
    .tx_symclk           (p1_tx_symclk),
    .rmmi_rx0_data       (p1_rmmi_rx0_data),
    .rmmi_rx0_ctrl       (p1_rmmi_rx0_ctrl),
    .rmmi_rx1_data       (p1_rmmi_rx1_data),
    .rmmi_rx1_ctrl       (p1_rmmi_rx1_ctrl),
    .rmmi_tx0_data       (p1_rmmi_tx0_data),
    .rmmi_tx0_ctrl       (p1_rmmi_tx0_ctrl),
    .rmmi_tx1_data       (p1_rmmi_tx1_data),
    .rmmi_tx1_ctrl       (p1_rmmi_tx1_ctrl),
    .phy_hibern8_req     (p1_phy_hibern8_req),
    .phy_hibern8_ack     (p1_phy_hibern8_ack),
    .phy_gear            (p1_phy_gear),
    .phy_rx_lane_up      (p1_phy_rx_lane_up),
    .core_clk            (core_clk),
    .core_rst_n          (port_rst_n[1]),
    .core_tx_valid       (core_tx_valid[1]),
    .core_tx_data        (core_tx_data[1]),
    .core_tx_sof         (core_tx_sof[1]),
    .core_tx_eof         (core_tx_eof[1]),
    .core_tx_credit      (core_tx_credit[1]),
    .core_tx_frame_credit(core_tx_frame_credit[1]),
    .core_rx_valid       (core_rx_valid[1]),
    .core_rx_ready       (core_rx_ready[1]),
    .core_rx_data        (core_rx_data[1]),
    .core_rx_sof         (core_rx_sof[1]),
    .core_rx_eof         (core_rx_eof[1]),
    .core_rx_error       (core_rx_error[1]),
    .reg_valid           (reg_valid[1]),
    .reg_write           (reg_write[1]),
    .reg_addr            (reg_addr[1]),
    .reg_wdata           (reg_wdata[1]),
    .reg_ack             (reg_ack[1]),
    .reg_rdata           (reg_rdata[1]),
    .park_req            (park_req[1]),
    .park_eod            (park_eod[1]),
    .park_busy           (park_busy[1]),
    .irq                 (port_irq_out[1]),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8])
  );

  ulm_port u_port2 (
    .rx_symclk0          (p2_rx_symclk0),
    .rx_symclk1          (p2_rx_symclk1),
    .tx_symclk           (p2_tx_symclk),
    .rmmi_rx0_data       (p2_rmmi_rx0_data),
    .rmmi_rx0_ctrl       (p2_rmmi_rx0_ctrl),
    .rmmi_rx1_data       (p2_rmmi_rx1_data),
    .rmmi_rx1_ctrl       (p2_rmmi_rx1_ctrl),
    .rmmi_tx0_data       (p2_rmmi_tx0_data),
    .rmmi_tx0_ctrl       (p2_rmmi_tx0_ctrl),
    .rmmi_tx1_data       (p2_rmmi_tx1_data),
    .rmmi_tx1_ctrl       (p2_rmmi_tx1_ctrl),
    .phy_hibern8_req     (p2_phy_hibern8_req),
    .phy_hibern8_ack     (p2_phy_hibern8_ack),
    .phy_gear            (p2_phy_gear),
    .phy_rx_lane_up      (p2_phy_rx_lane_up),
    .core_clk            (core_clk),
    .core_rst_n          (port_rst_n[2]),
    .core_tx_valid       (core_tx_valid[2]),
    .core_tx_data        (core_tx_data[2]),
    .core_tx_sof         (core_tx_sof[2]),
    .core_tx_eof         (core_tx_eof[2]),
    .core_tx_credit      (core_tx_credit[2]),
    .core_tx_frame_credit(core_tx_frame_credit[2]),
    .core_rx_valid       (core_rx_valid[2]),
    .core_rx_ready       (core_rx_ready[2]),
    .core_rx_data        (core_rx_data[2]),
    .core_rx_sof         (core_rx_sof[2]),
    .core_rx_eof         (core_rx_eof[2]),
    .core_rx_error       (core_rx_error[2]),
    .reg_valid           (reg_valid[2]),
    .reg_write           (reg_write[2]),
    .reg_addr            (reg_addr[2]),
    .reg_wdata           (reg_wdata[2]),
    .reg_ack             (reg_ack[2]),
    .reg_rdata           (reg_rdata[2]),
    .park_req            (park_req[2]),
    .park_eod            (park_eod[2]),
    .park_busy           (park_busy[2]),
    .irq                 (port_irq_out[2]),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16])
  );

  ulm_port u_port3 (
    .rx_symclk0          (p3_rx_symclk0),
    .rx_symclk1          (p3_rx_symclk1),
    .tx_symclk           (p3_tx_symclk),
    .rmmi_rx0_data       (p3_rmmi_rx0_data),
    .rmmi_rx0_ctrl       (p3_rmmi_rx0_ctrl),
    .rmmi_rx1_data       (p3_rmmi_rx1_data),
    .rmmi_rx1_ctrl       (p3_rmmi_rx1_ctrl),
    .rmmi_tx0_data       (p3_rmmi_tx0_data),
    .rmmi_tx0_ctrl       (p3_rmmi_tx0_ctrl),
    .rmmi_tx1_data       (p3_rmmi_tx1_data),
    .rmmi_tx1_ctrl       (p3_rmmi_tx1_ctrl),
    .phy_hibern8_req     (p3_phy_hibern8_req),
    .phy_hibern8_ack     (p3_phy_hibern8_ack),
    .phy_gear            (p3_phy_gear),
    .phy_rx_lane_up      (p3_phy_rx_lane_up),
    .core_clk            (core_clk),
    .core_rst_n          (port_rst_n[3]),
    .core_tx_valid       (core_tx_valid[3]),
    .core_tx_data        (core_tx_data[3]),
    .core_tx_sof         (core_tx_sof[3]),
    .core_tx_eof         (core_tx_eof[3]),
    .core_tx_credit      (core_tx_credit[3]),
    .core_tx_frame_credit(core_tx_frame_credit[3]),
    .core_rx_valid       (core_rx_valid[3]),
    .core_rx_ready       (core_rx_ready[3]),
    .core_rx_data        (core_rx_data[3]),
    .core_rx_sof         (core_rx_sof[3]),
    .core_rx_eof         (core_rx_eof[3]),
    .core_rx_error       (core_rx_error[3]),
    .reg_valid           (reg_valid[3]),
    .reg_write           (reg_write[3]),
    .reg_addr            (reg_addr[3]),
    .reg_wdata           (reg_wdata[3]),
    .reg_ack             (reg_ack[3]),
    .reg_rdata           (reg_rdata[3]),
    .park_req            (park_req[3]),
    .park_eod            (park_eod[3]),
    .park_busy           (park_busy[3]),
    .irq                 (port_irq_out[3]),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24])
  );

  ulm_port u_port4 (
    .rx_symclk0          (p4_rx_symclk0),
    .rx_symclk1          (p4_rx_symclk1),
    .tx_symclk           (p4_tx_symclk),
    .rmmi_rx0_data       (p4_rmmi_rx0_data),
    .rmmi_rx0_ctrl       (p4_rmmi_rx0_ctrl),
    .rmmi_rx1_data       (p4_rmmi_rx1_data),
    .rmmi_rx1_ctrl       (p4_rmmi_rx1_ctrl),
    .rmmi_tx0_data       (p4_rmmi_tx0_data),
    .rmmi_tx0_ctrl       (p4_rmmi_tx0_ctrl),
    .rmmi_tx1_data       (p4_rmmi_tx1_data),
    .rmmi_tx1_ctrl       (p4_rmmi_tx1_ctrl),
    .phy_hibern8_req     (p4_phy_hibern8_req),
    .phy_hibern8_ack     (p4_phy_hibern8_ack),
    .phy_gear            (p4_phy_gear),
    .phy_rx_lane_up      (p4_phy_rx_lane_up),
    .core_clk            (core_clk),
    .core_rst_n          (port_rst_n[4]),
    .core_tx_valid       (core_tx_valid[4]),
    .core_tx_data        (core_tx_data[4]),
    .core_tx_sof         (core_tx_sof[4]),
    .core_tx_eof         (core_tx_eof[4]),
    .core_tx_credit      (core_tx_credit[4]),
    .core_tx_frame_credit(core_tx_frame_credit[4]),
    .core_rx_valid       (core_rx_valid[4]),
    .core_rx_ready       (core_rx_ready[4]),
    .core_rx_data        (core_rx_data[4]),
    .core_rx_sof         (core_rx_sof[4]),
    .core_rx_eof         (core_rx_eof[4]),
    .core_rx_error       (core_rx_error[4]),
    .reg_valid           (reg_valid[4]),
    .reg_write           (reg_write[4]),
    .reg_addr            (reg_addr[4]),
    .reg_wdata           (reg_wdata[4]),
    .reg_ack             (reg_ack[4]),
    .reg_rdata           (reg_rdata[4]),
    .park_req            (park_req[4]),
    .park_eod            (park_eod[4]),
    .park_busy           (park_busy[4]),
    .irq                 (port_irq_out[4]),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[39:32]),
    .scan_out            (scan_out[39:32])
  );

  ulm_port u_port5 (
    .rx_symclk0          (p5_rx_symclk0),
    .rx_symclk1          (p5_rx_symclk1),
    .tx_symclk           (p5_tx_symclk),
    .rmmi_rx0_data       (p5_rmmi_rx0_data),
    .rmmi_rx0_ctrl       (p5_rmmi_rx0_ctrl),
    .rmmi_rx1_data       (p5_rmmi_rx1_data),
    .rmmi_rx1_ctrl       (p5_rmmi_rx1_ctrl),
    .rmmi_tx0_data       (p5_rmmi_tx0_data),
    .rmmi_tx0_ctrl       (p5_rmmi_tx0_ctrl),
    .rmmi_tx1_data       (p5_rmmi_tx1_data),
    .rmmi_tx1_ctrl       (p5_rmmi_tx1_ctrl),
    .phy_hibern8_req     (p5_phy_hibern8_req),
    .phy_hibern8_ack     (p5_phy_hibern8_ack),
    .phy_gear            (p5_phy_gear),
    .phy_rx_lane_up      (p5_phy_rx_lane_up),
    .core_clk            (core_clk),
    .core_rst_n          (port_rst_n[5]),
    .core_tx_valid       (core_tx_valid[5]),
    .core_tx_data        (core_tx_data[5]),
    .core_tx_sof         (core_tx_sof[5]),
    .core_tx_eof         (core_tx_eof[5]),
    .core_tx_credit      (core_tx_credit[5]),
    .core_tx_frame_credit(core_tx_frame_credit[5]),
    .core_rx_valid       (core_rx_valid[5]),
    .core_rx_ready       (core_rx_ready[5]),
    .core_rx_data        (core_rx_data[5]),
    .core_rx_sof         (core_rx_sof[5]),
    .core_rx_eof         (core_rx_eof[5]),
    .core_rx_error       (core_rx_error[5]),
    .reg_valid           (reg_valid[5]),
    .reg_write           (reg_write[5]),
    .reg_addr            (reg_addr[5]),
    .reg_wdata           (reg_wdata[5]),
    .reg_ack             (reg_ack[5]),
    .reg_rdata           (reg_rdata[5]),
    .park_req            (park_req[5]),
    .park_eod            (park_eod[5]),
    .park_busy           (park_busy[5]),
    .irq                 (port_irq_out[5]),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[47:40]),
    .scan_out            (scan_out[47:40])
  );

  ulm_port u_port6 (
    .rx_symclk0          (p6_rx_symclk0),
    .rx_symclk1          (p6_rx_symclk1),
    .tx_symclk           (p6_tx_symclk),
    .rmmi_rx0_data       (p6_rmmi_rx0_data),
    .rmmi_rx0_ctrl       (p6_rmmi_rx0_ctrl),
    .rmmi_rx1_data       (p6_rmmi_rx1_data),
    .rmmi_rx1_ctrl       (p6_rmmi_rx1_ctrl),
    .rmmi_tx0_data       (p6_rmmi_tx0_data),
    .rmmi_tx0_ctrl       (p6_rmmi_tx0_ctrl),
    .rmmi_tx1_data       (p6_rmmi_tx1_data),
    .rmmi_tx1_ctrl       (p6_rmmi_tx1_ctrl),
    .phy_hibern8_req     (p6_phy_hibern8_req),
    .phy_hibern8_ack     (p6_phy_hibern8_ack),
    .phy_gear            (p6_phy_gear),
    .phy_rx_lane_up      (p6_phy_rx_lane_up),
    .core_clk            (core_clk),
    .core_rst_n          (port_rst_n[6]),
    .core_tx_valid       (core_tx_valid[6]),
    .core_tx_data        (core_tx_data[6]),
    .core_tx_sof         (core_tx_sof[6]),
    .core_tx_eof         (core_tx_eof[6]),
    .core_tx_credit      (core_tx_credit[6]),
    .core_tx_frame_credit(core_tx_frame_credit[6]),
    .core_rx_valid       (core_rx_valid[6]),
    .core_rx_ready       (core_rx_ready[6]),
    .core_rx_data        (core_rx_data[6]),
    .core_rx_sof         (core_rx_sof[6]),
    .core_rx_eof         (core_rx_eof[6]),
    .core_rx_error       (core_rx_error[6]),
    .reg_valid           (reg_valid[6]),
    .reg_write           (reg_write[6]),
    .reg_addr            (reg_addr[6]),
    .reg_wdata           (reg_wdata[6]),
    .reg_ack             (reg_ack[6]),
    .reg_rdata           (reg_rdata[6]),
    .park_req            (park_req[6]),
    .park_eod            (park_eod[6]),
    .park_busy           (park_busy[6]),
    .irq                 (port_irq_out[6]),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[55:48]),
    .scan_out            (scan_out[55:48])
  );

  ulm_port u_port7 (
    .rx_symclk0          (p7_rx_symclk0),
    .rx_symclk1          (p7_rx_symclk1),
    .tx_symclk           (p7_tx_symclk),
    .rmmi_rx0_data       (p7_rmmi_rx0_data),
    .rmmi_rx0_ctrl       (p7_rmmi_rx0_ctrl),
    .rmmi_rx1_data       (p7_rmmi_rx1_data),
    .rmmi_rx1_ctrl       (p7_rmmi_rx1_ctrl),
    .rmmi_tx0_data       (p7_rmmi_tx0_data),
    .rmmi_tx0_ctrl       (p7_rmmi_tx0_ctrl),
    .rmmi_tx1_data       (p7_rmmi_tx1_data),
    .rmmi_tx1_ctrl       (p7_rmmi_tx1_ctrl),
    .phy_hibern8_req     (p7_phy_hibern8_req),
    .phy_hibern8_ack     (p7_phy_hibern8_ack),
    .phy_gear            (p7_phy_gear),
    .phy_rx_lane_up      (p7_phy_rx_lane_up),
    .core_clk            (core_clk),
    .core_rst_n          (port_rst_n[7]),
    .core_tx_valid       (core_tx_valid[7]),
    .core_tx_data        (core_tx_data[7]),
    .core_tx_sof         (core_tx_sof[7]),
    .core_tx_eof         (core_tx_eof[7]),
    .core_tx_credit      (core_tx_credit[7]),
    .core_tx_frame_credit(core_tx_frame_credit[7]),
    .core_rx_valid       (core_rx_valid[7]),
    .core_rx_ready       (core_rx_ready[7]),
    .core_rx_data        (core_rx_data[7]),
    .core_rx_sof         (core_rx_sof[7]),
    .core_rx_eof         (core_rx_eof[7]),
    .core_rx_error       (core_rx_error[7]),
    .reg_valid           (reg_valid[7]),
    .reg_write           (reg_write[7]),
    .reg_addr            (reg_addr[7]),
    .reg_wdata           (reg_wdata[7]),
    .reg_ack             (reg_ack[7]),
    .reg_rdata           (reg_rdata[7]),
    .park_req            (park_req[7]),
    .park_eod            (park_eod[7]),
    .park_busy           (park_busy[7]),
    .irq                 (port_irq_out[7]),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[63:56]),
    .scan_out            (scan_out[63:56])
  );

endmodule
