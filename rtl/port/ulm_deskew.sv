// Lane alignment and merge of the two RX lanes into link words.
// Out of lock we drop entries of each lane until a lane ALIGN is at its head, hold
// that lane, and drop entries of the other lane until its ALIGN arrives too. The
// pair is then popped together and we are locked. Locked, we pop one entry of each
// lane when both have one, consume ALIGN pairs and treat a lone ALIGN as a fault.
// Just after lock we are settling: a lane that still shows ALIGN while the other
// has left the run is popped alone, so the lanes line up on the end of the
// ALIGN run even when they were found at different words of it.
module ulm_deskew #(
  parameter int EB_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane0_valid,
  input  logic [35:0] lane0_word,
  output logic        lane0_pop,
  input  logic        lane1_valid,
  input  logic [35:0] lane1_word,
  output logic        lane1_pop,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [7:0]  word_flags,
  output logic        locked,
  output logic        fault
);

  localparam logic [35:0] LANE_ALIGN = {4'hF, 32'hF7F7_F7F7};
  localparam int RANGE = EB_DEPTH / 2;
  localparam int COUNT_WIDTH = $clog2(RANGE + 1);

  logic align0;
  logic align1;

  assign align0 = lane0_valid && lane0_word == LANE_ALIGN;
  assign align1 = lane1_valid && lane1_word == LANE_ALIGN;

  // Lanes seen since reset
  logic seen0;
  logic seen1;
  logic live0;
  logic live1;

  assign live0 = seen0 || lane0_valid;
  assign live1 = seen1 || lane1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen0 <= 1'b0;
      seen1 <= 1'b0;
    end else begin
      seen0 <= seen0 || lane0_valid;
      seen1 <= seen1 || lane1_valid;
    end
  end

  // Search
  // A lane holds its ALIGN only once the other lane has delivered entries, so that
  // a lane whose buffer starts late does not leave the early one to overflow.
  logic                   hold0;
  logic                   hold1;
  logic                   drop0;
  logic                   drop1;
  logic                   pair_found;
  logic                   wait_drop;
  logic                   expired;
  logic [COUNT_WIDTH-1:0] wait_count;

  assign hold0 = align0 && live1;
  assign hold1 = align1 && live0;
  assign drop0 = lane0_valid && !align0;
  assign drop1 = lane1_valid && !align1;
  assign pair_found = align0 && align1;
  assign wait_drop = (hold0 && drop1) || (hold1 && drop0);
  assign expired = wait_drop && wait_count == COUNT_WIDTH'(RANGE);

  always_ff @(posedge clk) begin
    if (!rst_n || locked || pair_found || !(hold0 || hold1)) begin
      wait_count <= '0;
    end else if (wait_drop) begin
      wait_count <= expired ? '0 : wait_count + 1'b1;
    end
  end

  // Locked stream
  logic                   both_valid;
  logic                   lone_align;
  logic                   deliver;
  logic                   settling;
  logic                   settle_ok;
  logic                   settle_pop;
  logic [COUNT_WIDTH-1:0] settle_count;

  assign both_valid = lane0_valid && lane1_valid;
  assign lone_align = both_valid && (align0 != align1);
  assign deliver = locked && both_valid && !align0 && !align1;
  assign settle_ok = settling && settle_count != COUNT_WIDTH'(RANGE);
  assign settle_pop = locked && lone_align && settle_ok;

  always_ff @(posedge clk) begin
    if (!rst_n || !locked) begin
      settling <= rst_n && !locked && pair_found;
      settle_count <= '0;
    end else if (settle_pop) begin
      settle_count <= settle_count + 1'b1;
    end else if (deliver || lone_align) begin
      settling <= 1'b0;
    end
  end

  // Pops
  always_comb begin
    if (settle_pop) begin
      lane0_pop = align0;
      lane1_pop = align1;
    end else if (locked) begin
      lane0_pop = both_valid;
      lane1_pop = both_valid;
    end else begin
      lane0_pop = drop0 || (align0 && !live1) || pair_found || (hold0 && expired);
      lane1_pop = drop1 || (align1 && !live0) || pair_found || (hold1 && expired);
    end
  end

  // Lock and fault
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      fault <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (locked) begin
        locked <= !(lone_align && !settle_ok);
      end else begin
        locked <= pair_found;
      end
      fault <= (locked && lone_align && !settle_ok) || (!locked && expired);
      word_valid <= deliver;
    end
  end

  // Merged word
  logic word_clk;

  ulm_clock_gate u_word_gate (
    .clk    (clk),
    .enable (deliver),
    .scan_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= {lane1_word[31:0], lane0_word[31:0]};
    word_flags <= {lane1_word[35:32], lane0_word[35:32]};
  end

endmodule
