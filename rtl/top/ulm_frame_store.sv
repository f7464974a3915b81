// Frame store: eight banks, the free list and the port-to-bank switch.
// A parking port takes the lowest free bank, one allocation a cycle, and keeps
// it until the bank has drained back into the port. Parked words are steered
// from the registered ingress beat into the owner's bank, and drained words
// are handed to the owner's ingress lane.
module ulm_frame_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  alloc_request,
  output logic [7:0]  alloc_grant,
  input  logic [7:0]  port_drain,
  input  logic [7:0]  port_word_credit,
  input  logic [7:0]  port_frame_credit,
  output logic [7:0]  port_drain_issue,
  output logic [7:0]  port_drain_first,
  output logic [7:0]  port_write_idle,
  output logic [7:0]  port_drained,

  input  logic [3:0]  lane_to_bank,
  input  logic [11:0] lane_port,
  input  logic [3:0]  lane_first,
  input  logic [3:0]  lane_eof,
  input  logic [255:0] lane_data,

  output logic [7:0]  drain_valid,
  output logic [7:0]  drain_sof,
  output logic [7:0]  drain_eof,
  output logic [63:0] drain_data [8],

  output logic [7:0]  bank_allocated,
  output logic [7:0]  bank_draining
);

  logic [7:0] bank_free;
  logic [2:0] bank_owner [8];
  logic [2:0] port_bank [8];
  logic [7:0] bank_clear;

  logic [7:0] bank_drain;
  logic [7:0] bank_issue;
  logic [7:0] bank_issue_first;
  logic [7:0] bank_return_valid;
  logic [7:0] bank_return_sof;
  logic [7:0] bank_return_eof;
  logic [63:0] bank_return_data [8];
  logic [7:0] bank_write_idle;
  logic [7:0] bank_drained;

  // Free list
  logic       grant_any;
  logic [2:0] grant_port;
  logic [2:0] grant_bank;

  always_comb begin
    grant_any = 1'b0;
    grant_port = '0;
    for (int p = 7; p >= 0; p--) begin
      if (alloc_request[p]) begin
        grant_any = 1'b1;
        grant_port = 3'(p);
      end
    end
    grant_bank = '0;
    for (int b = 7; b >= 0; b--) begin
      if (bank_free[b]) begin
        grant_bank = 3'(b);
      end
    end
  end

  // Eight banks serve eight ports, one each, so a requesting port always finds a free bank
  always_comb begin
    alloc_grant = '0;
    bank_clear = '0;
    if (grant_any) begin
      alloc_grant[grant_port] = 1'b1;
      bank_clear[grant_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_free <= '1;
      for (int b = 0; b < 8; b++) begin
        bank_owner[b] <= '0;
      end
      for (int p = 0; p < 8; p++) begin
        port_bank[p] <= '0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (bank_drain[b] && bank_drained[b]) begin
          bank_free[b] <= 1'b1;
        end
      end
      if (grant_any) begin
        bank_free[grant_bank] <= 1'b0;
        bank_owner[grant_bank] <= grant_port;
        port_bank[grant_port] <= grant_bank;
      end
    end
  end

  // Banks
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic [3:0]  write_match;
    logic        write_valid;
    logic        write_first;
    logic        write_last;
    logic [63:0] write_data;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        write_match[k] = lane_to_bank[k] && !bank_free[b] && (lane_port[3*k +: 3] == bank_owner[b]);
      end
      write_valid = |write_match;
      write_first = |(write_match & lane_first);
      write_last = |(write_match & lane_eof);
      write_data = '0;
      for (int k = 0; k < 4; k++) begin
        write_data = write_data | (lane_data[64*k +: 64] & {64{write_match[k]}});
      end
    end

    assign bank_drain[b] = !bank_free[b] && port_drain[bank_owner[b]];

    ulm_frame_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .clear       (bank_clear[b]),
      .write_valid (write_valid),
      .write_first (write_first),
      .write_last  (write_last),
      .write_data  (write_data),
      .drain       (bank_drain[b]),
      .word_credit (port_word_credit[bank_owner[b]]),
      .frame_credit(port_frame_credit[bank_owner[b]]),
      .issue       (bank_issue[b]),
      .issue_first (bank_issue_first[b]),
      .return_valid(bank_return_valid[b]),
      .return_sof  (bank_return_sof[b]),
      .return_eof  (bank_return_eof[b]),
      .return_data (bank_return_data[b]),
      .write_idle  (bank_write_idle[b]),
      .drained     (bank_drained[b])
    );
  end

  // Bank to owner port
  for (genvar p = 0; p < 8; p++) begin : gen_port
    logic [7:0] owned;

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        owned[b] = !bank_free[b] && (bank_owner[b] == 3'(p));
      end
      drain_valid[p] = |(owned & bank_return_valid);
      drain_sof[p] = |(owned & bank_return_valid & bank_return_sof);
      drain_eof[p] = |(owned & bank_return_valid & bank_return_eof);
      drain_data[p] = '0;
      for (int b = 0; b < 8; b++) begin
        drain_data[p] = drain_data[p] | (bank_return_data[b] & {64{owned[b] && bank_return_valid[b]}});
      end
    end

    assign port_drain_issue[p] = port_drain[p] && bank_issue[port_bank[p]];
    assign port_drain_first[p] = port_drain[p] && bank_issue_first[port_bank[p]];
    assign port_write_idle[p] = bank_write_idle[port_bank[p]];
    assign port_drained[p] = bank_drained[port_bank[p]];
  end

  assign bank_allocated = ~bank_free;
  assign bank_draining = bank_drain;

endmodule
