// Reset synchronizer, asynchronous assertion and synchronous release
module ulm_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // Held released in test mode so that scan shift is not cut
  assign rst_n = test_mode | release_n;

endmodule
