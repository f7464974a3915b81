// TX FIFO of eight link words from the core clock into the TX symbol clock.
// Each word is stored as its two lane halves. The write and read positions cross
// as Gray codes through two-flop synchronizers. With no stored word the read side
// sends IDLE on both lanes, or an ALIGN once 128 words have left since the last
// one or since the link was last held quiet. The core side takes words only
// once it has seen the TX side pass through reset to read position 0.
module ulm_tx_fifo (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_flags,
  output logic        wr_ready,
  output logic        empty,
  input  logic        quiet_req,
  output logic        quiet_ack,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [31:0] rmmi_tx0_data,
  output logic [3:0]  rmmi_tx0_ctrl,
  output logic [31:0] rmmi_tx1_data,
  output logic [3:0]  rmmi_tx1_ctrl
);

  localparam int DEPTH = 8;
  localparam logic [35:0] IDLE_LANE0 = {4'b0001, 32'h0000_00BC};
  localparam logic [35:0] IDLE_LANE1 = {4'b0000, 32'h0000_0000};
  localparam logic [35:0] ALIGN_LANE = {4'b1111, 32'hF7F7_F7F7};

  // Read side status into the core clock
  // The active flag's synchronizer resets to 1, so that the core side arms only
  // on a 0 that really came from the TX side. Without a TX edge inside the core
  // half's reset, the synchronizers would otherwise show the stale position.
  logic       tx_active;
  logic       tx_active_sync;
  logic       tx_reset_seen;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_sync;
  logic [3:0] rd_pos_sync;
  logic       quiet;

  ulm_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_sync_active (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tx_active),
    .q    (tx_active_sync)
  );

  ulm_sync #(
    .WIDTH(4)
  ) u_sync_rd_pos (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rd_gray),
    .q    (rd_gray_sync)
  );

  // A TX side in reset sends IDLE only, so the acknowledge resets to 1 too
  ulm_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_sync_quiet_ack (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (quiet),
    .q    (quiet_ack)
  );

  assign rd_pos_sync = {rd_gray_sync[3],
                        ^rd_gray_sync[3:2],
                        ^rd_gray_sync[3:1],
                        ^rd_gray_sync[3:0]};

  // Write side
  logic       armed;
  logic       write;
  logic [3:0] wr_pos;
  logic [3:0] wr_pos_next;
  logic [3:0] wr_gray;
  logic [3:0] level_next;

  assign write = wr_valid && wr_ready;
  assign wr_pos_next = wr_pos + 4'(write);
  assign level_next = wr_pos_next - rd_pos_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_reset_seen <= 1'b0;
    end else if (!tx_active_sync) begin
      tx_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= tx_active_sync && tx_reset_seen && (armed || rd_gray_sync == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !armed) begin
      wr_pos <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
      empty <= 1'b1;
    end else begin
      wr_pos <= wr_pos_next;
      wr_gray <= wr_pos_next ^ (wr_pos_next >> 1);
      wr_ready <= !level_next[3];
      empty <= level_next == 4'd0;
    end
  end

  // Entries, one lane half in each 36 bits
  logic [71:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [71:0] value;

    ulm_clock_gate u_gate (
      .clk    (clk),
      .enable (write && wr_pos[2:0] == 3'(e)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {wr_flags[7:4], wr_data[63:32], wr_flags[3:0], wr_data[31:0]};
    end

    assign entry[e] = value;
  end

  // Write position into the TX clock
  logic [3:0] wr_gray_sync;
  logic [3:0] wr_pos_sync;

  ulm_sync #(
    .WIDTH(4)
  ) u_sync_wr_pos (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_sync)
  );

  assign wr_pos_sync = {wr_gray_sync[3],
                        ^wr_gray_sync[3:2],
                        ^wr_gray_sync[3:1],
                        ^wr_gray_sync[3:0]};

  // Quiet request into the TX clock
  // The synchronizer holds the request in reset, so a TX side in reset reads as
  // quiet. Its output is the acknowledge that goes back.
  ulm_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_sync_quiet (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .d    (quiet_req),
    .q    (quiet)
  );

  // Read side and RMMI port flops
  logic       available;
  logic       stored_align;
  logic       send_align;
  logic [3:0] rd_pos;
  logic [3:0] rd_pos_next;
  logic [7:0] since_align;

  assign available = tx_active && wr_pos_sync != rd_pos;
  assign rd_pos_next = rd_pos + 4'(available);
  assign stored_align = available && entry[rd_pos[2:0]][35:32] == 4'b1111;
  assign send_align = tx_active && !available && since_align[7] && !quiet;

  // Words sent since the last ALIGN, held at 128. The count stays at 0 while
  // the link is quiet, so that no idle ALIGN can leave ahead of the ALIGN run
  // that follows a hibernate exit.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || stored_align || send_align || quiet) begin
      since_align <= '0;
    end else if (!since_align[7]) begin
      since_align <= since_align + 8'd1;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_active <= 1'b0;
      rd_pos <= '0;
      rd_gray <= '0;
      {rmmi_tx1_ctrl, rmmi_tx1_data} <= IDLE_LANE1;
      {rmmi_tx0_ctrl, rmmi_tx0_data} <= IDLE_LANE0;
    end else begin
      tx_active <= 1'b1;
      rd_pos <= rd_pos_next;
      rd_gray <= rd_pos_next ^ (rd_pos_next >> 1);
      if (available) begin
        {rmmi_tx1_ctrl, rmmi_tx1_data, rmmi_tx0_ctrl, rmmi_tx0_data} <= entry[rd_pos[2:0]];
      end else if (send_align) begin
        {rmmi_tx1_ctrl, rmmi_tx1_data} <= ALIGN_LANE;
        {rmmi_tx0_ctrl, rmmi_tx0_data} <= ALIGN_LANE;
      end else begin
        {rmmi_tx1_ctrl, rmmi_tx1_data} <= IDLE_LANE1;
        {rmmi_tx0_ctrl, rmmi_tx0_data} <= IDLE_LANE0;
      end
    end
  end

endmodule
