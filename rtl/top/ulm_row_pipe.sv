// Register stages along the partition row
module ulm_row_pipe #(
  parameter int STAGES = 1,
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  // Data-only stages (CLEAR = 0) carry no reset, their valid travels beside them
  always_ff @(posedge clk) begin
    if (CLEAR && !rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0] <= d;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
