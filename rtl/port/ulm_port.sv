// Port partition: two RX lanes and two TX lanes of one UFS device.
module ulm_port #(
  parameter int EB_DEPTH = 8
) (
  input  logic        rx_symclk0,
  input  logic        rx_symclk1,
  input  logic        tx_symclk,
  input  logic [31:0] rmmi_rx0_data,
  input  logic [31:0] rmmi_rx1_data,
  input  logic [3:0]  rmmi_rx0_ctrl,
  input  logic [3:0]  rmmi_rx1_ctrl,
  output logic [31:0] rmmi_tx0_data,
  output logic [31:0] rmmi_tx1_data,
  output logic [3:0]  rmmi_tx0_ctrl,
  output logic [3:0]  rmmi_tx1_ctrl,
  output logic        phy_hibern8_req,
  input  logic        phy_hibern8_ack,
  output logic [2:0]  phy_gear,
  input  logic [1:0]  phy_rx_lane_up,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_tx_valid,
  input  logic [63:0] core_tx_data,
  input  logic        core_tx_sof,
  input  logic        core_tx_eof,
  output logic        core_tx_credit,
  output logic        core_tx_frame_credit,
  output logic        core_rx_valid,
  input  logic        core_rx_ready,
  output logic [63:0] core_rx_data,
  output logic        core_rx_sof,
  output logic        core_rx_eof,
  output logic        core_rx_error,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [4:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        park_req,
  input  logic        park_eod,
  input  logic        park_busy,
  output logic        irq,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  // scan_in reaches the scan flops when the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // clock roots
  logic clk;
  logic tx_clk;
  logic rx_clk [2];

  ulm_clock_mux u_core_clock (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (clk)
  );

  ulm_clock_mux u_tx_clock (
    .func_clk (tx_symclk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_clk)
  );

  ulm_clock_mux u_rx0_clock (
    .func_clk (rx_symclk0),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clk[0])
  );

  ulm_clock_mux u_rx1_clock (
    .func_clk (rx_symclk1),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clk[1])
  );

  // core reset and soft resets
  logic       rst_n;
  logic       ctrl_tx_reset;
  logic [1:0] ctrl_rx_reset;
  logic       rx_hold;
  logic       tx_domain_run;
  logic [1:0] rx_domain_run;

  assign rst_n = core_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_domain_run <= 1'b0;
      rx_domain_run <= '0;
    end else begin
      tx_domain_run <= !ctrl_tx_reset;
      rx_domain_run[0] <= !ctrl_rx_reset[0] && !rx_hold;
      rx_domain_run[1] <= !ctrl_rx_reset[1] && !rx_hold;
    end
  end

  // symbol domain resets
  logic       tx_rst_n;
  logic [1:0] rx_rst_n;

  ulm_reset_sync u_tx_reset (
    .clk        (tx_clk),
    .rst_n_async(tx_domain_run),
    .test_mode  (test_mode),
    .rst_n      (tx_rst_n)
  );

  // A lane whose clock has stopped keeps its reset until the clock has run
  // through the synchronizer again, so phy_rx_lane_up asserts it directly.
  ulm_reset_sync u_rx0_reset (
    .clk        (rx_clk[0]),
    .rst_n_async(rx_domain_run[0] && phy_rx_lane_up[0]),
    .test_mode  (test_mode),
    .rst_n      (rx_rst_n[0])
  );

  ulm_reset_sync u_rx1_reset (
    .clk        (rx_clk[1]),
    .rst_n_async(rx_domain_run[1] && phy_rx_lane_up[1]),
    .test_mode  (test_mode),
    .rst_n      (rx_rst_n[1])
  );

  // lane status into the core clock
  logic [1:0] lane_up;

  ulm_sync #(.WIDTH(2)) u_lane_up_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (phy_rx_lane_up),
    .q    (lane_up)
  );

  // receive lanes
  logic [35:0] lane_word [2];
  logic [1:0]  lane_valid;
  logic [1:0]  lane_pop;
  logic [35:0] lane_head [2];
  logic [1:0]  lane_overflow;
  logic        overflow_reset;
  logic [1:0]  lane_core_rst_n;
  logic        deskew_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_reset <= 1'b0;
      lane_core_rst_n <= '0;
      deskew_rst_n <= 1'b0;
    end else begin
      overflow_reset <= |lane_overflow;
      lane_core_rst_n[0] <= rx_domain_run[0] && lane_up[0] && !overflow_reset;
      lane_core_rst_n[1] <= rx_domain_run[1] && lane_up[1] && !overflow_reset;
      deskew_rst_n <= &rx_domain_run && &lane_up && !overflow_reset;
    end
  end

  ulm_rx_capture u_rx0_capture (
    .clk      (rx_clk[0]),
    .rmmi_data(rmmi_rx0_data),
    .rmmi_ctrl(rmmi_rx0_ctrl),
    .lane_word(lane_word[0])
  );

  ulm_rx_capture u_rx1_capture (
    .clk      (rx_clk[1]),
    .rmmi_data(rmmi_rx1_data),
    .rmmi_ctrl(rmmi_rx1_ctrl),
    .lane_word(lane_word[1])
  );

  ulm_elastic_buffer #(.DEPTH(EB_DEPTH)) u_rx0_buffer (
    .wr_clk     (rx_clk[0]),
    .scan_en    (scan_en),
    .wr_rst_n   (rx_rst_n[0]),
    .wr_word    (lane_word[0]),
    .rd_clk     (clk),
    .rd_rst_n   (lane_core_rst_n[0]),
    .rd_pop     (lane_pop[0]),
    .rd_valid   (lane_valid[0]),
    .rd_word    (lane_head[0]),
    .rd_overflow(lane_overflow[0])
  );

  ulm_elastic_buffer #(.DEPTH(EB_DEPTH)) u_rx1_buffer (
    .wr_clk     (rx_clk[1]),
    .scan_en    (scan_en),
    .wr_rst_n   (rx_rst_n[1]),
    .wr_word    (lane_word[1]),
    .rd_clk     (clk),
    .rd_rst_n   (lane_core_rst_n[1]),
    .rd_pop     (lane_pop[1]),
    .rd_valid   (lane_valid[1]),
    .rd_word    (lane_head[1]),
    .rd_overflow(lane_overflow[1])
  );

  logic        word_valid;
  logic [63:0] word_data;
  logic [7:0]  word_flags;
  logic        deskew_locked;
  logic        deskew_fault;

  ulm_deskew #(.EB_DEPTH(EB_DEPTH)) u_deskew (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (deskew_rst_n),
    .lane0_valid(lane_valid[0]),
    .lane0_word (lane_head[0]),
    .lane0_pop  (lane_pop[0]),
    .lane1_valid(lane_valid[1]),
    .lane1_word (lane_head[1]),
    .lane1_pop  (lane_pop[1]),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_flags (word_flags),
    .locked     (deskew_locked),
    .fault      (deskew_fault)
  );

  // link layer
  logic        link_up;
  logic        ctrl_valid;
  logic [1:0]  ctrl_kind;
  logic [4:0]  ctrl_seq;
  logic [15:0] ctrl_credit;
  logic        ctrl_checked;
  logic        ctrl_crc_ok;
  logic [4:0]  ack_seq;
  logic [15:0] credit_limit;
  logic [15:0] credit_sent;
  logic        afc_due;
  logic        nac_due;
  logic        ctrl_sent;
  logic        force_afc;
  logic [15:0] afc_timeout;
  logic [15:0] replay_timeout;
  logic [4:0]  expected_seq;
  logic        ev_crc_error;
  logic        ev_bad_word;
  logic        ev_rx_frame;

  ulm_dl_rx u_dl_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .link_up      (link_up),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_flags   (word_flags),
    .ctrl_valid   (ctrl_valid),
    .ctrl_kind    (ctrl_kind),
    .ctrl_seq     (ctrl_seq),
    .ctrl_credit  (ctrl_credit),
    .ctrl_checked (ctrl_checked),
    .ctrl_crc_ok  (ctrl_crc_ok),
    .ack_seq      (ack_seq),
    .credit_limit (credit_limit),
    .credit_sent  (credit_sent),
    .afc_due      (afc_due),
    .nac_due      (nac_due),
    .ctrl_sent    (ctrl_sent),
    .force_afc    (force_afc),
    .afc_timeout  (afc_timeout),
    .expected_seq (expected_seq),
    .core_rx_valid(core_rx_valid),
    .core_rx_ready(core_rx_ready),
    .core_rx_data (core_rx_data),
    .core_rx_sof  (core_rx_sof),
    .core_rx_eof  (core_rx_eof),
    .core_rx_error(core_rx_error),
    .ev_crc_error (ev_crc_error),
    .ev_bad_word  (ev_bad_word),
    .ev_rx_frame  (ev_rx_frame)
  );

  logic [4:0]  tail_seq;
  logic        write_idle;
  logic [4:0]  lookup_seq;
  logic [8:0]  lookup_start;
  logic [5:0]  lookup_length;
  logic        lookup_error;
  logic [4:0]  next_seq;
  logic [5:0]  new_length;
  logic        read_req;
  logic [8:0]  read_addr;
  logic        read_grant;
  logic [63:0] read_data;
  logic [4:0]  acked_seq;
  logic        busy;
  logic [4:0]  busy_seq;
  logic        ev_tx_protocol;

  ulm_replay u_replay (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_n               (rst_n),
    .link_up             (link_up),
    .core_tx_valid       (core_tx_valid),
    .core_tx_data        (core_tx_data),
    .core_tx_sof         (core_tx_sof),
    .core_tx_eof         (core_tx_eof),
    .core_tx_credit      (core_tx_credit),
    .core_tx_frame_credit(core_tx_frame_credit),
    .tail_seq            (tail_seq),
    .write_idle          (write_idle),
    .lookup_seq          (lookup_seq),
    .lookup_start        (lookup_start),
    .lookup_length       (lookup_length),
    .lookup_error        (lookup_error),
    .new_seq             (next_seq),
    .new_length          (new_length),
    .read_req            (read_req),
    .read_addr           (read_addr),
    .read_grant          (read_grant),
    .read_data           (read_data),
    .acked_seq           (acked_seq),
    .busy                (busy),
    .busy_seq            (busy_seq),
    .ev_tx_protocol      (ev_tx_protocol)
  );

  logic        tx_wr_valid;
  logic [63:0] tx_wr_data;
  logic [7:0]  tx_wr_flags;
  logic        tx_wr_ready;
  logic        tx_empty;
  logic        tx_quiet_req;
  logic        tx_quiet_ack;
  logic [7:0]  init_count;
  logic [15:0] tx_credit_limit;
  logic        replay_active;
  logic        frames_drained;
  logic        tx_drained;
  logic        tx_hold;
  logic        ctrl_hold;
  logic        restore;
  logic        lane_start;
  logic        tx_reset_q;
  logic        ev_nac_received;
  logic        ev_nac_sent;
  logic        ev_replay_start;
  logic        ev_replay_timeout;
  logic        ev_tx_frame;

  // Eight ALIGN words follow a TX soft reset as they follow a hibernate exit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_reset_q <= 1'b0;
    end else begin
      tx_reset_q <= ctrl_tx_reset;
    end
  end

  assign lane_start = restore || (tx_reset_q && !ctrl_tx_reset);

  ulm_dl_tx u_dl_tx (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ctrl_valid       (ctrl_valid),
    .ctrl_kind        (ctrl_kind),
    .ctrl_seq         (ctrl_seq),
    .ctrl_credit      (ctrl_credit),
    .ctrl_checked     (ctrl_checked),
    .ctrl_crc_ok      (ctrl_crc_ok),
    .ack_seq          (ack_seq),
    .credit_limit     (credit_limit),
    .afc_due          (afc_due),
    .nac_due          (nac_due),
    .ctrl_sent        (ctrl_sent),
    .link_up          (link_up),
    .init_count       (init_count),
    .next_seq         (next_seq),
    .acked_seq        (acked_seq),
    .tx_credit_limit  (tx_credit_limit),
    .replay_active    (replay_active),
    .frames_drained   (frames_drained),
    .tx_drained       (tx_drained),
    .tail_seq         (tail_seq),
    .lookup_seq       (lookup_seq),
    .lookup_start     (lookup_start),
    .lookup_length    (lookup_length),
    .lookup_error     (lookup_error),
    .new_length       (new_length),
    .read_req         (read_req),
    .read_addr        (read_addr),
    .read_grant       (read_grant),
    .read_data        (read_data),
    .busy             (busy),
    .busy_seq         (busy_seq),
    .wr_valid         (tx_wr_valid),
    .wr_data          (tx_wr_data),
    .wr_flags         (tx_wr_flags),
    .wr_ready         (tx_wr_ready),
    .replay_timeout   (replay_timeout),
    .lane_start       (lane_start),
    .tx_hold          (tx_hold),
    .ctrl_hold        (ctrl_hold),
    .replay_req       (restore),
    .ev_nac_received  (ev_nac_received),
    .ev_nac_sent      (ev_nac_sent),
    .ev_replay_start  (ev_replay_start),
    .ev_replay_timeout(ev_replay_timeout),
    .ev_tx_frame      (ev_tx_frame)
  );

  logic tx_core_rst_n;

  assign tx_core_rst_n = rst_n && tx_domain_run;

  ulm_tx_fifo u_tx_fifo (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (tx_core_rst_n),
    .wr_valid     (tx_wr_valid),
    .wr_data      (tx_wr_data),
    .wr_flags     (tx_wr_flags),
    .wr_ready     (tx_wr_ready),
    .empty        (tx_empty),
    .quiet_req    (tx_quiet_req),
    .quiet_ack    (tx_quiet_ack),
    .tx_clk       (tx_clk),
    .tx_rst_n     (tx_rst_n),
    .rmmi_tx0_data(rmmi_tx0_data),
    .rmmi_tx0_ctrl(rmmi_tx0_ctrl),
    .rmmi_tx1_data(rmmi_tx1_data),
    .rmmi_tx1_ctrl(rmmi_tx1_ctrl)
  );

  // hibernate
  logic       ctrl_hibernate;
  logic [2:0] ctrl_gear;
  logic [2:0] hibernate_state;
  logic       rx_ready;
  logic       ev_hibernate_done;

  assign rx_ready = &lane_up && &lane_core_rst_n && deskew_locked;

  ulm_hibernate u_hibernate (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctrl_hibernate   (ctrl_hibernate),
    .ctrl_gear        (ctrl_gear),
    .park_req         (park_req),
    .park_eod         (park_eod),
    .park_busy        (park_busy),
    .phy_hibern8_req  (phy_hibern8_req),
    .phy_hibern8_ack  (phy_hibern8_ack),
    .phy_gear         (phy_gear),
    .rx_ready         (rx_ready),
    .frames_drained   (frames_drained && write_idle),
    .tx_drained       (tx_drained && write_idle),
    .fifo_empty       (tx_empty),
    .quiet_req        (tx_quiet_req),
    .quiet_ack        (tx_quiet_ack),
    .replay_active    (replay_active),
    .ctrl_sent        (ctrl_sent),
    .rx_hold          (rx_hold),
    .tx_hold          (tx_hold),
    .ctrl_hold        (ctrl_hold),
    .restore          (restore),
    .force_afc        (force_afc),
    .state            (hibernate_state),
    .ev_hibernate_done(ev_hibernate_done)
  );

  // registers
  ulm_port_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .irq              (irq),
    .ctrl_hibernate   (ctrl_hibernate),
    .ctrl_gear        (ctrl_gear),
    .ctrl_tx_reset    (ctrl_tx_reset),
    .ctrl_rx_reset    (ctrl_rx_reset),
    .replay_timeout   (replay_timeout),
    .afc_timeout      (afc_timeout),
    .link_up          (link_up),
    .hibernate_state  (hibernate_state),
    .deskew_locked    (deskew_locked),
    .lane_up          (lane_up),
    .replay_active    (replay_active),
    .init_count       (init_count),
    .tx_next_seq      (next_seq),
    .tx_acked_seq     (acked_seq),
    .rx_expected_seq  (expected_seq),
    .tx_credit_limit  (tx_credit_limit),
    .rx_credit_sent   (credit_sent),
    .ev_crc_error     (ev_crc_error),
    .ev_nac_received  (ev_nac_received),
    .ev_nac_sent      (ev_nac_sent),
    .ev_replay_start  (ev_replay_start),
    .ev_replay_timeout(ev_replay_timeout),
    .ev_eb_overflow   (|lane_overflow),
    .ev_deskew_fault  (deskew_fault),
    .ev_tx_protocol   (ev_tx_protocol),
    .ev_bad_word      (ev_bad_word),
    .ev_hibernate_done(ev_hibernate_done),
    .ev_rx_frame      (ev_rx_frame),
    .ev_tx_frame      (ev_tx_frame)
  );

endmodule
