// Port control and status registers
module ulm_port_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [4:0]  reg_addr,
  // No writable field lies above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        irq,
  output logic        ctrl_hibernate,
  output logic [2:0]  ctrl_gear,
  output logic        ctrl_tx_reset,
  output logic [1:0]  ctrl_rx_reset,
  output logic [15:0] replay_timeout,
  output logic [15:0] afc_timeout,
  input  logic        link_up,
  input  logic [2:0]  hibernate_state,
  input  logic        deskew_locked,
  input  logic [1:0]  lane_up,
  input  logic        replay_active,
  input  logic [7:0]  init_count,
  input  logic [4:0]  tx_next_seq,
  input  logic [4:0]  tx_acked_seq,
  input  logic [4:0]  rx_expected_seq,
  input  logic [15:0] tx_credit_limit,
  input  logic [15:0] rx_credit_sent,
  input  logic        ev_crc_error,
  input  logic        ev_nac_received,
  input  logic        ev_nac_sent,
  input  logic        ev_replay_start,
  input  logic        ev_replay_timeout,
  input  logic        ev_eb_overflow,
  input  logic        ev_deskew_fault,
  input  logic        ev_tx_protocol,
  input  logic        ev_bad_word,
  input  logic        ev_hibernate_done,
  input  logic        ev_rx_frame,
  input  logic        ev_tx_frame
);

  localparam logic [4:0] ADDR_CTRL = 5'd0;
  localparam logic [4:0] ADDR_STATUS = 5'd1;
  localparam logic [4:0] ADDR_IRQ_STATUS = 5'd2;
  localparam logic [4:0] ADDR_IRQ_ENABLE = 5'd3;
  localparam logic [4:0] ADDR_CRC_ERRORS = 5'd4;
  localparam logic [4:0] ADDR_NACS = 5'd5;
  localparam logic [4:0] ADDR_REPLAYS = 5'd6;
  localparam logic [4:0] ADDR_REPLAY_TIMEOUT = 5'd7;
  localparam logic [4:0] ADDR_AFC_TIMEOUT = 5'd8;
  localparam logic [4:0] ADDR_CREDITS = 5'd9;
  localparam logic [4:0] ADDR_FRAMES = 5'd10;

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic event_seen);
    return (event_seen && count != 16'hFFFF) ? count + 1'b1 : count;
  endfunction

  logic write;

  assign write = reg_valid && reg_write;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_hibernate <= 1'b0;
      ctrl_gear <= 3'd5;
      ctrl_tx_reset <= 1'b0;
      ctrl_rx_reset <= 2'b00;
      replay_timeout <= 16'd1024;
      afc_timeout <= 16'd256;
    end else if (write) begin
      if (reg_addr == ADDR_CTRL) begin
        ctrl_hibernate <= reg_wdata[0];
        ctrl_gear <= reg_wdata[3:1];
        ctrl_tx_reset <= reg_wdata[4];
        ctrl_rx_reset <= reg_wdata[6:5];
      end
      if (reg_addr == ADDR_REPLAY_TIMEOUT) begin
        replay_timeout <= reg_wdata[15:0];
      end
      if (reg_addr == ADDR_AFC_TIMEOUT) begin
        afc_timeout <= reg_wdata[15:0];
      end
    end
  end

  // Interrupts
  logic [7:0] irq_status;
  logic [7:0] irq_enable;
  logic [7:0] irq_events;
  logic [7:0] irq_clear;

  assign irq_events = {ev_hibernate_done,
                       ev_bad_word,
                       ev_tx_protocol,
                       ev_deskew_fault,
                       ev_eb_overflow,
                       ev_replay_timeout,
                       ev_nac_received,
                       ev_crc_error};
  assign irq_clear = (write && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata[7:0] : 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write && reg_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= reg_wdata[7:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // Counter events
  // Events come late in the link layers' cycles, so the counters count them
  // one cycle after they happen.
  logic count_crc_error;
  logic count_nac_received;
  logic count_nac_sent;
  logic count_replay_start;
  logic count_rx_frame;
  logic count_tx_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_crc_error <= 1'b0;
      count_nac_received <= 1'b0;
      count_nac_sent <= 1'b0;
      count_replay_start <= 1'b0;
      count_rx_frame <= 1'b0;
      count_tx_frame <= 1'b0;
    end else begin
      count_crc_error <= ev_crc_error;
      count_nac_received <= ev_nac_received;
      count_nac_sent <= ev_nac_sent;
      count_replay_start <= ev_replay_start;
      count_rx_frame <= ev_rx_frame;
      count_tx_frame <= ev_tx_frame;
    end
  end

  // Counters
  logic [15:0] crc_errors;
  logic [15:0] nacs_received;
  logic [15:0] nacs_sent;
  logic [15:0] replays;
  logic [15:0] rx_frames;
  logic [15:0] tx_frames;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors <= '0;
      nacs_received <= '0;
      nacs_sent <= '0;
      replays <= '0;
      rx_frames <= '0;
      tx_frames <= '0;
    end else begin
      crc_errors <= saturating_add(crc_errors, count_crc_error);
      nacs_received <= saturating_add(nacs_received, count_nac_received);
      nacs_sent <= saturating_add(nacs_sent, count_nac_sent);
      replays <= saturating_add(replays, count_replay_start);
      rx_frames <= rx_frames + 16'(count_rx_frame);
      tx_frames <= tx_frames + 16'(count_tx_frame);
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_CTRL:           read_value = {25'd0, ctrl_rx_reset, ctrl_tx_reset, ctrl_gear, ctrl_hibernate};
      ADDR_STATUS:         read_value = {1'b0, rx_expected_seq, tx_acked_seq, tx_next_seq, init_count,
                                         replay_active, lane_up, deskew_locked, hibernate_state, link_up};
      ADDR_IRQ_STATUS:     read_value = {24'd0, irq_status};
      ADDR_IRQ_ENABLE:     read_value = {24'd0, irq_enable};
      ADDR_CRC_ERRORS:     read_value = {16'd0, crc_errors};
      ADDR_NACS:           read_value = {nacs_sent, nacs_received};
      ADDR_REPLAYS:        read_value = {16'd0, replays};
      ADDR_REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout};
      ADDR_AFC_TIMEOUT:    read_value = {16'd0, afc_timeout};
      ADDR_CREDITS:        read_value = {rx_credit_sent, tx_credit_limit};
      ADDR_FRAMES:         read_value = {tx_frames, rx_frames};
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_valid;
      reg_rdata <= (reg_valid && !reg_write) ? read_value : 32'd0;
    end
  end

endmodule
