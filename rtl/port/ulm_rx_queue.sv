// RX queue of payload words with end-of-frame and error bits, committed a
// frame at a time. Words are written beyond the committed tail, a commit moves
// the tail up to the write pointer and a rewind moves the write pointer back.
// Both cover the writes of earlier cycles only, so a write in the same cycle
// already belongs to the next frame.
module ulm_rx_queue #(
  parameter int DEPTH = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_eof,
  input  logic        wr_error,
  input  logic        commit,
  input  logic        rewind,
  output logic        wr_overflow,

  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [63:0] rd_data,
  output logic        rd_sof,
  output logic        rd_eof,
  output logic        rd_error
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);

  // Pointers carry a wrap bit
  logic [ADDR_WIDTH:0] head;
  logic [ADDR_WIDTH:0] tail;
  logic [ADDR_WIDTH:0] write_pointer;
  logic [ADDR_WIDTH:0] write_base;
  logic                full;
  logic                write_accept;

  // Write path
  assign write_base = rewind ? tail : write_pointer;
  assign full = (write_base[ADDR_WIDTH] != head[ADDR_WIDTH])
                && (write_base[ADDR_WIDTH-1:0] == head[ADDR_WIDTH-1:0]);
  assign write_accept = wr_valid && !full;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      tail <= '0;
      wr_overflow <= 1'b0;
    end else begin
      write_pointer <= write_base + (ADDR_WIDTH+1)'(write_accept);
      if (commit) begin
        tail <= write_pointer;
      end
      // A refused write spoils the open frame until it is committed or rewound
      wr_overflow <= (wr_overflow && !commit && !rewind) || (wr_valid && full);
    end
  end

  // Write register
  // Writes are registered once before the array, so that each entry's clock
  // gate enable comes from a flop and a short decode. The word is loaded on
  // wr_valid alone and only entry_write waits for the full check, which keeps
  // that check off the entry enables.
  logic                  entry_write;
  logic [ADDR_WIDTH-1:0] entry_address;
  logic [65:0]           entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_write <= 1'b0;
    end else begin
      entry_write <= write_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      entry_address <= write_base[ADDR_WIDTH-1:0];
      entry_data <= {wr_error, wr_eof, wr_data};
    end
  end

  // Entry array
  logic [65:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic entry_enable;

    assign entry_enable = entry_write && (entry_address == ADDR_WIDTH'(i));

    ulm_clock_gate u_gate (
      .clk    (clk),
      .enable (entry_enable),
      .scan_en(scan_en),
      .gclk   (entry_clock)
    );

    logic [65:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= entry_data;
    end

    assign entry[i] = stored;
  end

  // Head select
  // The read mux is an AND-OR over a one-hot copy of the head, so that each
  // select bit drives only its own entry's gates and no select net spans the
  // whole array.
  logic [DEPTH-1:0] head_select;
  logic [65:0]      head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (entry[i] & {66{head_select[i]}});
    end
  end

  // Output register
  logic committed;
  logic load;
  logic last_eof;

  assign committed = head != tail;
  assign load = committed && (!rd_valid || rd_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= '0;
      head_select <= DEPTH'(1);
      last_eof <= 1'b1;
      rd_valid <= 1'b0;
      rd_sof <= 1'b0;
      rd_eof <= 1'b0;
      rd_error <= 1'b0;
    end else begin
      if (load) begin
        head <= head + 1'b1;
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
        last_eof <= head_entry[64];
        rd_sof <= last_eof;
        rd_eof <= head_entry[64];
        rd_error <= head_entry[65];
      end
      if (load) begin
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rd_data <= head_entry[63:0];
    end
  end

endmodule
