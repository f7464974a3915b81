// Lane elastic buffer from the recovered symbol clock into the core clock.
// The writer stores one word every symbol clock and never looks at the reader. Its
// position crosses as a Gray code over 2*DEPTH states, taken from the middle of the
// reflected code so that the wrap also changes one bit at any even depth. The core
// side moves words into a head register while the synchronized position shows them
// written, and flags an overflow when it runs more than DEPTH-2 entries ahead.
module ulm_elastic_buffer #(
  parameter int DEPTH = 8
) (
  input  logic        wr_clk,
  input  logic        scan_en,
  input  logic        wr_rst_n,
  input  logic [35:0] wr_word,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [35:0] rd_word,
  output logic        rd_overflow
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int POS_WIDTH = $clog2(2 * DEPTH);
  localparam logic [POS_WIDTH-1:0] POS_FIRST = POS_WIDTH'(2 ** (POS_WIDTH - 1) - DEPTH);
  localparam logic [POS_WIDTH-1:0] POS_LAST = POS_WIDTH'(2 ** (POS_WIDTH - 1) + DEPTH - 1);
  localparam logic [POS_WIDTH-1:0] GRAY_FIRST = POS_FIRST ^ (POS_FIRST >> 1);
  localparam logic [ADDR_WIDTH-1:0] ADDR_LAST = ADDR_WIDTH'(DEPTH - 1);

  // Writer position
  logic                  wr_active;
  logic [POS_WIDTH-1:0]  wr_pos;
  logic [POS_WIDTH-1:0]  wr_pos_next;
  logic [POS_WIDTH-1:0]  wr_gray;
  logic [ADDR_WIDTH-1:0] wr_addr;

  assign wr_pos_next = (wr_pos == POS_LAST) ? POS_FIRST : wr_pos + 1'b1;

  // The active flag leads the position by a cycle at both ends of a reset, so
  // that the core side never sees the position move while the flag disagrees.
  // The first cycle out of reset therefore stores nothing, and a reset takes two
  // cycles to bring the position back.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_active <= 1'b0;
      if (!wr_active) begin
        wr_pos <= POS_FIRST;
        wr_gray <= GRAY_FIRST;
        wr_addr <= '0;
      end
    end else begin
      wr_active <= 1'b1;
      if (wr_active) begin
        wr_pos <= wr_pos_next;
        wr_gray <= wr_pos_next ^ (wr_pos_next >> 1);
        wr_addr <= (wr_addr == ADDR_LAST) ? '0 : wr_addr + 1'b1;
      end
    end
  end

  // Entries
  logic [35:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [35:0] value;

    ulm_clock_gate u_gate (
      .clk    (wr_clk),
      .enable (wr_active && wr_addr == ADDR_WIDTH'(e)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wr_word;
    end

    assign entry[e] = value;
  end

  // Writer status into the core clock
  logic                 wr_active_sync;
  logic [POS_WIDTH-1:0] wr_gray_sync;
  logic [POS_WIDTH-1:0] wr_pos_sync;

  ulm_sync #(
    .WIDTH(1)
  ) u_sync_active (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_active),
    .q    (wr_active_sync)
  );

  ulm_sync #(
    .WIDTH      (POS_WIDTH),
    .RESET_VALUE(GRAY_FIRST)
  ) u_sync_pos (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_sync)
  );

  always_comb begin
    wr_pos_sync[POS_WIDTH-1] = wr_gray_sync[POS_WIDTH-1];
    for (int i = POS_WIDTH - 2; i >= 0; i--) begin
      wr_pos_sync[i] = wr_pos_sync[i+1] ^ wr_gray_sync[i];
    end
  end

  // Reader start at the writer's first position
  logic armed;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= wr_active_sync && (armed || wr_pos_sync == POS_FIRST);
    end
  end

  // Read position and head
  logic                  head_valid;
  logic                  load;
  logic [POS_WIDTH-1:0]  rd_pos;
  logic [ADDR_WIDTH-1:0] rd_addr;
  logic                  running;

  assign running = armed && wr_active_sync;
  assign load = running && wr_pos_sync != rd_pos && (!head_valid || rd_pop);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || !armed) begin
      head_valid <= 1'b0;
      rd_pos <= POS_FIRST;
      rd_addr <= '0;
    end else begin
      if (load) begin
        head_valid <= 1'b1;
        rd_pos <= (rd_pos == POS_LAST) ? POS_FIRST : rd_pos + 1'b1;
        rd_addr <= (rd_addr == ADDR_LAST) ? '0 : rd_addr + 1'b1;
      end else if (rd_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  logic head_clk;

  ulm_clock_gate u_head_gate (
    .clk    (rd_clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rd_word <= entry[rd_addr];
  end

  assign rd_valid = head_valid;

  // Overflow, counted from the read position
  logic [POS_WIDTH:0] distance;
  logic [POS_WIDTH:0] level;

  assign distance = {1'b0, wr_pos_sync} - {1'b0, rd_pos};
  assign level = distance[POS_WIDTH] ? distance + (POS_WIDTH + 1)'(2 * DEPTH) : distance;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_overflow <= 1'b0;
    end else begin
      rd_overflow <= running && level > (POS_WIDTH + 1)'(DEPTH - 2);
    end
  end

endmodule
