// Link word encoding, CRC and result reporting shared by the benches
package ulm_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Byte 0 of each control word
  localparam logic [7:0] KIND_SOF      = 8'hFB;
  localparam logic [7:0] KIND_EOF      = 8'hFD;
  localparam logic [7:0] KIND_AFC      = 8'h5C;
  localparam logic [7:0] KIND_NAC      = 8'h9C;
  localparam logic [7:0] KIND_INIT_REQ = 8'h3C;
  localparam logic [7:0] KIND_INIT_ACK = 8'h7C;
  localparam logic [7:0] KIND_IDLE     = 8'hBC;
  localparam logic [7:0] KIND_ALIGN    = 8'hF7;

  localparam int MAX_PAYLOAD = 36;
  localparam int MAX_OUTSTANDING = 13;
  localparam int RXQ_DEPTH = 128;
  localparam int REPLAY_WORDS = 512;
  localparam int FRAME_ENTRIES = 31;

  // A link word is {flags, data}
  typedef logic [71:0] link_word_t;

  // Results
  int unsigned fail_count = 0;
  int unsigned fail_limit = 8;
  string       test_name = "";

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL %0t %s", $time, message);
    if (fail_count >= fail_limit) begin
      $display("BENCH FAIL %0d checks failed, run stopped", fail_count);
      $finish;
    end
  endfunction

  function automatic void info(string message);
    $display("INFO %0t %s", $time, message);
  endfunction

  // The verdict is printed from the bench's final block, so that it is the run's last line
  bit run_done = 0;

  function automatic void finish_run();
    run_done = 1'b1;
    $finish;
  endfunction

  function automatic void report_verdict();
    if (fail_count == 0 && run_done) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in %s", fail_count, test_name);
    end
  endfunction

  // CRC-16/CCITT, byte 0 first, each byte MSB first
  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
    logic feedback;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_bytes(logic [15:0] crc, logic [63:0] data, int count);
    for (int b = 0; b < count; b++) begin
      crc = crc_byte(crc, data[8*b +: 8]);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_check_value();
    logic [15:0] crc;
    string text;
    text = "123456789";
    crc = 16'hFFFF;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc_byte(crc, text[i]);
    end
    return crc;
  endfunction

  // Word builders
  function automatic link_word_t make_header(logic [4:0] seq, logic error, int length);
    logic [63:0] data;
    data = '0;
    data[7:0] = KIND_SOF;
    data[12:8] = seq;
    data[13] = error;
    data[21:16] = 6'(length);
    return {8'h01, data};
  endfunction

  function automatic link_word_t make_trailer(logic [15:0] crc);
    logic [63:0] data;
    data = '0;
    data[7:0] = KIND_EOF;
    data[63:48] = crc;
    return {8'h01, data};
  endfunction

  // Bits 12:8 carry the acknowledged number of an AFC or NAC and the initialisation number of an INIT word
  function automatic link_word_t make_control(logic [7:0] kind, logic [4:0] seq, logic [15:0] credit);
    logic [63:0] data;
    data = '0;
    data[7:0] = kind;
    data[12:8] = seq;
    data[31:16] = credit;
    data[63:48] = crc_bytes(16'hFFFF, data, 6);
    return {8'h01, data};
  endfunction

  function automatic link_word_t make_idle();
    return {8'h01, 56'h0, KIND_IDLE};
  endfunction

  function automatic link_word_t make_align();
    return {8'hFF, {8{KIND_ALIGN}}};
  endfunction

  function automatic bit is_align(link_word_t word);
    return word === make_align();
  endfunction

  function automatic bit is_idle(link_word_t word);
    return word === make_idle();
  endfunction

  function automatic string word_name(link_word_t word);
    if (is_align(word)) begin
      return "ALIGN";
    end
    if (is_idle(word)) begin
      return "IDLE";
    end
    return $sformatf("%02h_%016h", word[71:64], word[63:0]);
  endfunction

  function automatic logic control_crc_good(logic [63:0] data);
    return data[63:48] == crc_bytes(16'hFFFF, data, 6);
  endfunction

  // Signed difference modulo 2^16, as the credit rule reads it
  function automatic int credit_margin(logic [15:0] limit, logic [15:0] count);
    logic signed [15:0] diff;
    diff = signed'(limit - count);
    return int'(diff);
  endfunction

  function automatic logic [4:0] seq_add(logic [4:0] seq, int step);
    return 5'(int'(seq) + step);
  endfunction

  // Symbol clock period of a gear in ns (HS-G5 is 1.3717 ns, each lower gear half the rate)
  function automatic real gear_period(int gear);
    real period;
    period = 1.3717;
    for (int g = gear; g < 5; g++) begin
      period = period * 2.0;
    end
    return period;
  endfunction

endpackage
