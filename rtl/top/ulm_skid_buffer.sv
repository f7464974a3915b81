// Two-entry valid/ready stage with a registered ready.
// The ready has a flop of its own, apart from the spare entry's valid, so that
// it can sit at the upstream end of a long wire without pulling the data mux along.
module ulm_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic             spare_next;
  logic             ready;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;
  logic             main_load;
  logic             main_clk;
  logic             spare_clk;

  assign in_ready = ready;
  assign take = in_valid && ready;
  assign advance = out_ready || !main_valid;
  assign spare_next = !advance && (spare_valid || take);

  // Ready stays low through reset and for the first cycle after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (advance) begin
        main_valid <= spare_valid || take;
      end
      spare_valid <= spare_next;
      ready <= !spare_next;
    end
  end

  // Data registers on gated clocks, since the kit has no enable flop
  assign main_load = advance && (spare_valid || in_valid);

  ulm_clock_gate u_main_gate (
    .clk    (clk),
    .enable (main_load),
    .scan_en(scan_en),
    .gclk   (main_clk)
  );

  ulm_clock_gate u_spare_gate (
    .clk    (clk),
    .enable (take && !advance),
    .scan_en(scan_en),
    .gclk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
