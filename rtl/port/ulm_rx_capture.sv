// RMMI receive port flops for one lane
module ulm_rx_capture (
  input  logic        clk,
  input  logic [31:0] rmmi_data,
  input  logic [3:0]  rmmi_ctrl,
  output logic [35:0] lane_word
);

  // The lane's reset acts on the elastic-buffer writer, so these flops need none
  always_ff @(posedge clk) begin
    lane_word <= {rmmi_ctrl, rmmi_data};
  end

endmodule
