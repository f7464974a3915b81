// Test clock selection
module ulm_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  assign clk = test_mode ? scan_clk : func_clk;

endmodule
