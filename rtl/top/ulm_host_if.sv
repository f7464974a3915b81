// Host egress: round-robin packing of port words into four-lane beats.
// Each port's head word is the last crossbar skid stage, at the pair next to
// the centre. A beat takes up to four heads, at most one per port, starting
// from the port after the last one served, and lane k gets the k-th of them.
// The beat goes out through a skid stage, so host_out_ready only steers the
// output register's mux.
module ulm_host_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   egress_valid,
  output logic [7:0]   egress_ready,
  input  logic [66:0]  egress_data [8],

  output logic         host_out_valid,
  input  logic         host_out_ready,
  output logic [3:0]   host_out_lane_valid,
  output logic [11:0]  host_out_port,
  output logic [3:0]   host_out_sof,
  output logic [3:0]   host_out_eof,
  output logic [3:0]   host_out_error,
  output logic [255:0] host_out_data
);

  logic [7:0]   head_valid;
  logic [7:0]   head_pop;
  logic [66:0]  head_data [8];

  assign head_valid = egress_valid;
  assign head_data = egress_data;
  assign egress_ready = head_pop;

  // Round-robin selection of up to four ports
  logic [2:0]   pointer;
  logic         beat_ready;
  logic [7:0]   rotated;
  logic [2:0]   rank [8];
  logic [7:0]   chosen;
  logic [1:0]   chosen_lane [8];
  logic         any_chosen;
  logic [2:0]   last_chosen;
  logic [3:0]   lane_select [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated[i] = head_valid[3'(pointer + 3'(i))];
    end

    rank[0] = 3'd0;
    for (int i = 1; i < 8; i++) begin
      rank[i] = rank[i-1] + {2'd0, rotated[i-1] && (rank[i-1] != 3'd4)};
    end

    any_chosen = 1'b0;
    last_chosen = '0;
    for (int i = 0; i < 8; i++) begin
      chosen[i] = beat_ready && rotated[i] && (rank[i] != 3'd4);
      chosen_lane[i] = rank[i][1:0];
      if (chosen[i]) begin
        any_chosen = 1'b1;
        last_chosen = 3'(i);
      end
    end

    for (int p = 0; p < 8; p++) begin
      head_pop[p] = chosen[3'(3'(p) - pointer)];
      for (int k = 0; k < 4; k++) begin
        lane_select[p][k] = head_pop[p] && (chosen_lane[3'(3'(p) - pointer)] == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (any_chosen) begin
      pointer <= pointer + last_chosen + 3'd1;
    end
  end

  // Beat assembly
  logic [283:0] beat;

  always_comb begin
    beat = '0;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 8; p++) begin
        if (lane_select[p][k]) begin
          beat[256 + k] = 1'b1;
          beat[260 + 3*k +: 3] = beat[260 + 3*k +: 3] | 3'(p);
          beat[272 + k] = beat[272 + k] | head_data[p][64];
          beat[276 + k] = beat[276 + k] | head_data[p][65];
          beat[280 + k] = beat[280 + k] | head_data[p][66];
          beat[64*k +: 64] = beat[64*k +: 64] | head_data[p][63:0];
        end
      end
    end
  end

  logic [283:0] out_beat;

  ulm_skid_buffer #(.WIDTH(284)) u_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (any_chosen),
    .in_ready (beat_ready),
    .in_data  (beat),
    .out_valid(host_out_valid),
    .out_ready(host_out_ready),
    .out_data (out_beat)
  );

  // Beat registers carry no reset, so the lane flags are qualified by the valid
  assign host_out_lane_valid = out_beat[259:256] & {4{host_out_valid}};
  assign host_out_port = out_beat[271:260];
  assign host_out_sof = out_beat[275:272];
  assign host_out_eof = out_beat[279:276];
  assign host_out_error = out_beat[283:280];
  assign host_out_data = out_beat[255:0];

endmodule
