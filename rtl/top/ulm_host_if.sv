// Host egress: round-robin packing of port words into four-lane beats.
// Each port's head word is the head of its egress queue in the crossbar. A
// beat takes up to four heads, at most one per port, starting from the port
// after the last one served, and lane k gets the k-th of them. We count the
// valid heads ahead of each port directly from a one-hot pointer instead of
// rotating the heads, so the lane of every port is a short function of
// registers. The beat goes out through a skid stage, so host_out_ready only
// steers the output register's mux.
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

  logic [7:0]  pointer;
  logic        beat_ready;
  logic [7:0]  ahead [8];
  logic [2:0]  rank [8];
  logic [7:0]  chosen;
  logic [7:0]  last;
  logic [3:0]  lane_select [8];
  logic        any_chosen;

  // Ports served before port p in this beat's order: q is ahead of p unless
  // the pointer lies after q, up to and including p
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 8; q++) begin
        ahead[p][q] = (q != p);
        for (int r = 1; r < 8; r++) begin
          if (r <= (p - q + 8) % 8) begin
            ahead[p][q] = ahead[p][q] && !pointer[(q + r) % 8];
          end
        end
      end
    end
  end

  // Rank of each head among the valid ones, saturating at four
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      rank[p] = '0;
      for (int q = 0; q < 8; q++) begin
        rank[p] = rank[p] + {2'd0, egress_valid[q] && ahead[p][q]};
      end
      chosen[p] = beat_ready && egress_valid[p] && rank[p] < 3'd4;
      for (int k = 0; k < 4; k++) begin
        lane_select[p][k] = chosen[p] && (rank[p][1:0] == 2'(k));
      end
    end
  end

  // The next beat starts after the last port served
  always_comb begin
    any_chosen = |chosen;
    for (int p = 0; p < 8; p++) begin
      last[p] = chosen[p] && !(|(chosen & ~ahead[p] & ~(8'd1 << p)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 8'd1;
    end else if (any_chosen) begin
      pointer <= {last[6:0], last[7]};
    end
  end

  assign egress_ready = chosen;

  // Beat assembly
  logic [283:0] beat;

  always_comb begin
    beat = '0;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 8; p++) begin
        if (lane_select[p][k]) begin
          beat[256 + k] = 1'b1;
          beat[260 + 3*k +: 3] = beat[260 + 3*k +: 3] | 3'(p);
          beat[272 + k] = beat[272 + k] | egress_data[p][64];
          beat[276 + k] = beat[276 + k] | egress_data[p][65];
          beat[280 + k] = beat[280 + k] | egress_data[p][66];
          beat[64*k +: 64] = beat[64*k +: 64] | egress_data[p][63:0];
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
