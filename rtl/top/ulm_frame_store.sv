// Frame store: eight banks and the free list of bank numbers.
// A parking port takes the lowest free bank number, one allocation a cycle, and
// keeps it until its bank has drained back into the port. Parked words arrive
// from the last crossbar stage of the port, and drained words go back into it.
module ulm_frame_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  pair_rst_n,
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

  input  logic [7:0]  write_valid,
  input  logic [7:0]  write_first,
  input  logic [7:0]  write_last,
  input  logic [63:0] write_data [8],

  output logic [7:0]  drain_valid,
  output logic [7:0]  drain_sof,
  output logic [7:0]  drain_eof,
  output logic [63:0] drain_data [8],

  output logic [7:0]  bank_allocated,
  output logic [7:0]  bank_draining
);

  logic [7:0] label_free;
  logic [2:0] port_label [8];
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

  // Free list of bank numbers
  logic       grant_any;
  logic [2:0] grant_port;
  logic [2:0] grant_label;

  always_comb begin
    grant_any = 1'b0;
    grant_port = '0;
    for (int p = 7; p >= 0; p--) begin
      if (alloc_request[p]) begin
        grant_any = 1'b1;
        grant_port = 3'(p);
      end
    end
    grant_label = '0;
    for (int b = 7; b >= 0; b--) begin
      if (label_free[b]) begin
        grant_label = 3'(b);
      end
    end
  end

  // Eight banks serve eight ports, one each, so a requesting port always finds a
  // free bank. Since a port never holds two banks, the words of port N are kept in
  // the SRAM pair north of partition N whatever number the port was given, and the
  // number only shows in BANK_STATUS. No word then crosses between banks and ports.
  always_comb begin
    alloc_grant = '0;
    if (grant_any) begin
      alloc_grant[grant_port] = 1'b1;
    end
  end

  assign bank_clear = alloc_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_free <= '1;
      for (int p = 0; p < 8; p++) begin
        port_label[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (bank_drain[p] && bank_drained[p]) begin
          label_free[port_label[p]] <= 1'b1;
        end
      end
      if (grant_any) begin
        label_free[grant_label] <= 1'b0;
        port_label[grant_port] <= grant_label;
      end
    end
  end

  // Banks
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    assign bank_drain[b] = port_drain[b];

    // Each bank sits north of its partition and takes that pair's core reset
    ulm_frame_bank u_bank (
      .clk         (clk),
      .rst_n       (pair_rst_n[b/2]),
      .scan_en     (scan_en),
      .clear       (bank_clear[b]),
      .write_valid (write_valid[b]),
      .write_first (write_first[b]),
      .write_last  (write_last[b]),
      .write_data  (write_data[b]),
      .drain       (bank_drain[b]),
      .word_credit (port_word_credit[b]),
      .frame_credit(port_frame_credit[b]),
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

  // Bank to port, and the status by bank number
  always_comb begin
    bank_draining = '0;
    for (int p = 0; p < 8; p++) begin
      drain_valid[p] = bank_return_valid[p];
      drain_sof[p] = bank_return_valid[p] && bank_return_sof[p];
      drain_eof[p] = bank_return_valid[p] && bank_return_eof[p];
      drain_data[p] = bank_return_data[p] & {64{bank_return_valid[p]}};
      port_drain_issue[p] = port_drain[p] && bank_issue[p];
      port_drain_first[p] = port_drain[p] && bank_issue_first[p];
      if (bank_drain[p]) begin
        bank_draining[port_label[p]] = 1'b1;
      end
    end
  end

  assign port_write_idle = bank_write_idle;
  assign port_drained = bank_drained;
  assign bank_allocated = ~label_free;

endmodule
