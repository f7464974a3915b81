// Queue at the receiving end of a credit-based hop. The sender spends one of
// DEPTH credits on each word and gets it back once the word has left here, so
// every word that arrives finds room and the queue needs no ready of its own.
// The head is a register, and a word passes straight into it when the queue
// behind it is empty.
module ulm_credit_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SPARES = DEPTH - 1;
  localparam int INDEX_BITS = $clog2(SPARES);
  localparam int COUNT_BITS = $clog2(SPARES + 1);

  logic                  main_valid;
  logic [WIDTH-1:0]      main_data;
  logic [WIDTH-1:0]      spare_data [SPARES];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] spare_count;
  logic                  spare_empty;
  logic                  advance;
  logic                  spare_read;
  logic                  spare_write;
  logic                  main_load;

  // The oldest spare goes to the head first
  assign spare_empty = (spare_count == '0);
  assign advance = out_ready || !main_valid;
  assign spare_read = advance && !spare_empty;
  assign spare_write = in_valid && !(advance && spare_empty);
  assign main_load = advance && (!spare_empty || in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (advance) begin
        main_valid <= !spare_empty || in_valid;
      end
      spare_count <= spare_count + COUNT_BITS'(spare_write) - COUNT_BITS'(spare_read);
      if (spare_read) begin
        head <= (head == INDEX_BITS'(SPARES - 1)) ? '0 : head + 1'b1;
      end
      if (spare_write) begin
        tail <= (tail == INDEX_BITS'(SPARES - 1)) ? '0 : tail + 1'b1;
      end
    end
  end

  // Data registers on gated clocks, since the kit has no enable flop
  logic main_clk;

  ulm_clock_gate u_main_gate (
    .clk    (clk),
    .enable (main_load),
    .scan_en(scan_en),
    .gclk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_empty ? in_data : spare_data[head];
  end

  for (genvar i = 0; i < SPARES; i++) begin : gen_spare
    logic             spare_clk;
    logic [WIDTH-1:0] entry;

    ulm_clock_gate u_gate (
      .clk    (clk),
      .enable (spare_write && (tail == INDEX_BITS'(i))),
      .scan_en(scan_en),
      .gclk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      entry <= in_data;
    end

    assign spare_data[i] = entry;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
