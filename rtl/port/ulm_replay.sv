// Replay buffer and TX queue of the port.
// Payload words from core_tx are written into two 256x64 SRAMs, even addresses
// in SRAM 0 and odd in SRAM 1, and each frame gets the table entry of its
// sequence number when its first word arrives. A read from ulm_dl_tx wins its
// SRAM over a new word, which then waits one cycle in the write holding
// register; a read that meets a full holding register waits instead.
// Entries are freed in order up to the acknowledged number, and every freed
// word and entry goes back to the top as a credit pulse.
module ulm_replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_up,

  input  logic        core_tx_valid,
  input  logic [63:0] core_tx_data,
  input  logic        core_tx_sof,
  input  logic        core_tx_eof,
  output logic        core_tx_credit,
  output logic        core_tx_frame_credit,

  output logic [4:0]  tail_seq,
  output logic        write_idle,

  input  logic [4:0]  lookup_seq,
  output logic [8:0]  lookup_start,
  output logic [5:0]  lookup_length,
  output logic        lookup_error,
  input  logic [4:0]  new_seq,
  output logic [5:0]  new_length,

  input  logic        read_req,
  input  logic [8:0]  read_addr,
  output logic        read_grant,
  output logic [63:0] read_data,

  input  logic [4:0]  acked_seq,
  input  logic        busy,
  input  logic [4:0]  busy_seq,

  output logic        ev_tx_protocol
);

  localparam int MAX_LENGTH = 36;

  // input register
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_sof;
  logic        in_eof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eof <= 1'b0;
    end else begin
      in_valid <= core_tx_valid;
      in_sof <= core_tx_sof;
      in_eof <= core_tx_eof;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= core_tx_data;
  end

  // credits held by the top
  logic [9:0] word_avail;
  logic [4:0] frame_avail;
  logic [9:0] word_owed;
  logic [4:0] frame_owed;
  logic       word_pulse;
  logic       frame_pulse;

  // open frame
  logic       open;
  logic [8:0] open_start;
  logic [5:0] open_length;
  logic       open_error;
  logic [8:0] write_addr;

  // frame table
  logic [8:0] table_start [32];
  logic [5:0] table_length [32];
  logic       table_error [32];
  logic [4:0] tail;
  logic [4:0] free_seq;

  // word classification
  logic has_word_credit;
  logic has_frame_credit;
  logic take;
  logic store;
  logic close;
  logic close_error;
  logic [5:0] close_length;
  logic drop_return_word;
  logic drop_return_frame;
  logic protocol_error;

  assign has_word_credit = word_avail != 10'd0;
  assign has_frame_credit = frame_avail != 5'd0;
  assign take = in_valid & has_word_credit & link_up;

  always_comb begin
    store = 1'b0;
    close = 1'b0;
    close_error = 1'b0;
    close_length = open_length;
    drop_return_word = 1'b0;
    drop_return_frame = 1'b0;
    protocol_error = in_valid & !has_word_credit;
    if (take) begin
      if (in_sof) begin
        if (open) begin
          // A start inside an open frame ends that frame as bad, and the new
          // start is dropped with both its credits returned.
          close = 1'b1;
          close_error = 1'b1;
          drop_return_word = 1'b1;
          drop_return_frame = has_frame_credit;
          protocol_error = 1'b1;
        end else if (has_frame_credit) begin
          store = 1'b1;
          close = in_eof;
          close_length = 6'd1;
        end else begin
          drop_return_word = 1'b1;
          protocol_error = 1'b1;
        end
      end else if (!open) begin
        drop_return_word = 1'b1;
        protocol_error = 1'b1;
      end else if (open_length == 6'(MAX_LENGTH)) begin
        close = 1'b1;
        close_error = 1'b1;
        drop_return_word = 1'b1;
        protocol_error = 1'b1;
      end else begin
        store = 1'b1;
        close = in_eof;
        close_length = open_length + 6'd1;
        close_error = open_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      open <= 1'b0;
      open_start <= '0;
      open_length <= '0;
      open_error <= 1'b0;
      write_addr <= '0;
      tail <= '0;
    end else begin
      if (store) begin
        write_addr <= write_addr + 9'd1;
      end
      if (store && in_sof) begin
        open_start <= write_addr;
        open_length <= 6'd1;
        open_error <= 1'b0;
      end else if (store) begin
        open_length <= open_length + 6'd1;
      end else if (in_valid && !has_word_credit && open) begin
        open_error <= 1'b1;
      end
      if (close) begin
        open <= 1'b0;
        tail <= tail + 5'd1;
      end else if (store && in_sof) begin
        open <= 1'b1;
      end
    end
  end

  // table write at close, one clock gate per entry
  logic [8:0] close_start;

  assign close_start = (store && in_sof) ? write_addr : open_start;

  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic entry_clk;

    ulm_clock_gate u_gate (
      .clk    (clk),
      .enable (close && tail == 5'(e)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    logic [8:0] start;
    logic [5:0] length;
    logic       error;

    always_ff @(posedge entry_clk) begin
      start <= close_start;
      length <= close_length;
      error <= close_error;
    end

    assign table_start[e] = start;
    assign table_length[e] = length;
    assign table_error[e] = error;
  end

  assign tail_seq = tail;
  assign write_idle = !in_valid && !open;

  // table reads
  assign lookup_start = table_start[lookup_seq];
  assign lookup_length = table_length[lookup_seq];
  assign lookup_error = table_error[lookup_seq];
  assign new_length = table_length[new_seq];

  // free walker, one entry a cycle, never the frame being read
  logic free;
  logic [5:0] free_length;

  assign free_length = table_length[free_seq];
  assign free = (free_seq != acked_seq + 5'd1) && !(busy && busy_seq == free_seq);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      free_seq <= '0;
    end else if (free) begin
      free_seq <= free_seq + 5'd1;
    end
  end

  // credit pulses
  logic link_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      word_owed <= '0;
      frame_owed <= '0;
      word_pulse <= 1'b0;
      frame_pulse <= 1'b0;
      word_avail <= '0;
      frame_avail <= '0;
    end else if (!link_up_q) begin
      word_owed <= 10'd512;
      frame_owed <= 5'd31;
    end else begin
      word_pulse <= word_owed != 10'd0;
      frame_pulse <= frame_owed != 5'd0;
      word_owed <= word_owed
                   - {9'd0, word_owed != 10'd0}
                   + (free ? {4'd0, free_length} : 10'd0)
                   + {9'd0, drop_return_word};
      frame_owed <= frame_owed
                    - {4'd0, frame_owed != 5'd0}
                    + {4'd0, free}
                    + {4'd0, drop_return_frame};
      word_avail <= word_avail + {9'd0, word_pulse} - {9'd0, take};
      frame_avail <= frame_avail + {4'd0, frame_pulse} - {4'd0, take & in_sof & has_frame_credit};
    end
  end

  assign core_tx_credit = word_pulse;
  assign core_tx_frame_credit = frame_pulse;
  assign ev_tx_protocol = protocol_error;

  // SRAM access with the write holding register
  logic        hold_valid;
  logic [8:0]  hold_addr;
  logic [63:0] hold_data;
  logic        conflict;
  logic        read_parity_q;
  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_wdata [2];
  logic [63:0] ram_rdata [2];

  assign read_grant = read_req && !(hold_valid && hold_addr[0] == read_addr[0]);
  assign conflict = store && read_grant && write_addr[0] == read_addr[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (conflict) begin
      hold_addr <= write_addr;
      hold_data <= in_data;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic read_here;
      logic hold_here;
      logic store_here;
      read_here = read_grant && read_addr[0] == p[0];
      hold_here = hold_valid && hold_addr[0] == p[0];
      store_here = store && !conflict && write_addr[0] == p[0];
      ram_ce[p] = read_here || hold_here || store_here;
      ram_we[p] = hold_here || store_here;
      if (read_here) begin
        ram_addr[p] = read_addr[8:1];
      end else if (hold_here) begin
        ram_addr[p] = hold_addr[8:1];
      end else begin
        ram_addr[p] = write_addr[8:1];
      end
      ram_wdata[p] = hold_here ? hold_data : in_data;
    end
  end

  ulm_sram_256x64 u_ram0 (
    .clk  (clk),
    .ce   (ram_ce[0]),
    .we   (ram_we[0]),
    .addr (ram_addr[0]),
    .wdata(ram_wdata[0]),
    .rdata(ram_rdata[0])
  );

  ulm_sram_256x64 u_ram1 (
    .clk  (clk),
    .ce   (ram_ce[1]),
    .we   (ram_we[1]),
    .addr (ram_addr[1]),
    .wdata(ram_wdata[1]),
    .rdata(ram_rdata[1])
  );

  // SRAM output register
  always_ff @(posedge clk) begin
    read_parity_q <= read_addr[0];
    read_data <= read_parity_q ? ram_rdata[1] : ram_rdata[0];
  end

endmodule
