// One frame-store bank: 512 words in two SRAMs and a 32-entry frame length table.
// Words are written in arrival order while the owner port is parked, and a
// frame's length goes into the table at its eof, so a frame still open at
// close is drained last and without eof. A frame keeps at most 64 words, since
// the port cuts every frame after its 36th word anyway. The drain reads the
// words back in order, one a cycle while the owner has credit.
module ulm_frame_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        write_valid,
  input  logic        write_first,
  input  logic        write_last,
  input  logic [63:0] write_data,

  input  logic        drain,
  input  logic        word_credit,
  input  logic        frame_credit,
  output logic        issue,
  output logic        issue_first,

  output logic        return_valid,
  output logic        return_sof,
  output logic        return_eof,
  output logic [63:0] return_data,

  output logic        write_idle,
  output logic        drained
);

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [5:0]  frame_length [32];
  logic [4:0]  table_tail;
  logic [4:0]  table_head;
  logic [5:0]  table_frames;
  logic [5:0]  current_length;
  logic        frame_open;

  logic        draining_frame;
  logic        draining_table_frame;
  logic [5:0]  words_left;

  logic [2:0]  writes_in_flight;
  logic [2:0]  reads_in_flight;

  logic        start_frame;
  logic        continue_frame;
  logic [5:0]  next_length;
  logic        frame_full;
  logic        write_store;
  logic        issue_last;
  logic        table_pop;
  logic        table_push;

  // Drain sequencing
  assign next_length = (table_frames != 6'd0) ? frame_length[table_head] : current_length;
  assign start_frame = drain && !draining_frame && (table_frames != 6'd0 || frame_open) && word_credit && frame_credit;
  assign continue_frame = drain && draining_frame && word_credit;
  assign issue = start_frame || continue_frame;
  assign issue_first = start_frame;
  assign table_pop = start_frame && (table_frames != 6'd0);
  assign table_push = write_valid && write_last;

  always_comb begin
    if (start_frame) begin
      issue_last = (next_length == 6'd0) && (table_frames != 6'd0);
    end else begin
      issue_last = (words_left == 6'd1) && draining_table_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pointer <= '0;
      table_head <= '0;
      draining_frame <= 1'b0;
      draining_table_frame <= 1'b0;
      words_left <= '0;
    end else if (start_frame) begin
      read_pointer <= read_pointer + 10'd1;
      draining_frame <= (next_length != 6'd0);
      draining_table_frame <= (table_frames != 6'd0);
      words_left <= next_length;
      if (table_frames != 6'd0) begin
        table_head <= table_head + 5'd1;
      end
    end else if (continue_frame) begin
      read_pointer <= read_pointer + 10'd1;
      draining_frame <= (words_left != 6'd1);
      words_left <= words_left - 6'd1;
    end
  end

  // Write side and frame table
  assign frame_full = !write_first && (current_length == 6'd63);
  assign write_store = write_valid && !frame_full;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      table_tail <= '0;
      current_length <= '0;
      frame_open <= 1'b0;
    end else if (write_valid) begin
      if (!frame_full) begin
        write_pointer <= write_pointer + 10'd1;
        current_length <= write_first ? 6'd0 : current_length + 6'd1;
      end
      frame_open <= !write_last;
      if (write_last) begin
        table_tail <= table_tail + 5'd1;
      end
    end else if (start_frame && table_frames == 6'd0) begin
      // The open frame is drained last, after every closed one
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      table_frames <= '0;
    end else if (table_push && !table_pop) begin
      table_frames <= table_frames + 6'd1;
    end else if (table_pop && !table_push) begin
      table_frames <= table_frames - 6'd1;
    end
  end

  // One clock gate per table entry
  logic [5:0] pushed_length;

  always_comb begin
    if (write_first) begin
      pushed_length = 6'd0;
    end else if (frame_full) begin
      pushed_length = current_length;
    end else begin
      pushed_length = current_length + 6'd1;
    end
  end

  for (genvar e = 0; e < 32; e++) begin : gen_entry
    logic entry_clk;

    ulm_clock_gate u_gate (
      .clk    (clk),
      .enable (table_push && (table_tail == 5'(e))),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    logic [5:0] length_q;

    always_ff @(posedge entry_clk) begin
      length_q <= pushed_length;
    end

    assign frame_length[e] = length_q;
  end

  // Requests to the SRAMs, one a cycle, in order, registered at the bank
  logic [3:0]  request_control;
  logic [72:0] request_data;
  logic [3:0]  sram_control;
  logic [72:0] sram_data;
  logic        sram_valid;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata [2];
  logic        read_done;
  logic        read_select;
  logic        read_sof;
  logic        read_eof;
  logic [2:0]  return_control;
  logic [63:0] read_word;

  assign request_control = {issue_last, issue_first, write_store, issue || write_store};
  assign request_data = {write_store ? write_pointer[8:0] : read_pointer[8:0], write_data};

  ulm_row_pipe #(.STAGES(1), .WIDTH(4), .CLEAR(1'b1)) u_request_control (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request_control),
    .q    (sram_control)
  );

  ulm_row_pipe #(.STAGES(1), .WIDTH(73), .CLEAR(1'b0)) u_request_data (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request_data),
    .q    (sram_data)
  );

  assign sram_valid = sram_control[0];
  assign sram_write = sram_control[1];
  assign sram_address = sram_data[72:64];
  assign sram_wdata = sram_data[63:0];

  for (genvar s = 0; s < 2; s++) begin : gen_sram
    ulm_sram_256x64 u_sram (
      .clk  (clk),
      .ce   (sram_valid && (sram_address[8] == 1'(s))),
      .we   (sram_write),
      .addr (sram_address[7:0]),
      .wdata(sram_wdata),
      .rdata(sram_rdata[s])
    );
  end

  // Read data is valid only in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_sof <= 1'b0;
      read_eof <= 1'b0;
    end else begin
      read_done <= sram_valid && !sram_write;
      read_sof <= sram_control[2];
      read_eof <= sram_control[3];
    end
  end

  always_ff @(posedge clk) begin
    read_select <= sram_address[8];
  end

  assign read_word = read_select ? sram_rdata[1] : sram_rdata[0];

  ulm_row_pipe #(.STAGES(1), .WIDTH(3), .CLEAR(1'b1)) u_return_control (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({read_eof, read_sof, read_done}),
    .q    (return_control)
  );

  ulm_row_pipe #(.STAGES(1), .WIDTH(64), .CLEAR(1'b0)) u_return_data (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (read_word),
    .q    (return_data)
  );

  assign return_valid = return_control[0];
  assign return_sof = return_control[1];
  assign return_eof = return_control[2];

  // Words between the table and the SRAM, and reads not yet returned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_in_flight <= '0;
      reads_in_flight <= '0;
    end else begin
      writes_in_flight <= writes_in_flight + {2'd0, write_store} - {2'd0, sram_valid && sram_write};
      reads_in_flight <= reads_in_flight + {2'd0, issue} - {2'd0, return_valid};
    end
  end

  assign write_idle = !write_valid && (writes_in_flight == 3'd0);
  assign drained = (read_pointer == write_pointer) && !draining_frame && (reads_in_flight == 3'd0);

endmodule
