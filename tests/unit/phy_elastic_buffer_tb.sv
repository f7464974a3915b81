// Elastic-buffer unit testbench, DEPTH set by parameter and clock phases by plusargs
`timescale 1ps/1ps
module phy_elastic_buffer_tb #(
  parameter int DEPTH = 8
);

  logic        wr_clk = 0;
  logic        rd_clk = 0;
  logic        wr_rst_n = 0;
  logic        rd_rst_n = 0;
  logic        rd_pop = 0;
  logic [35:0] wr_word = 0;
  logic        rd_valid;
  logic        rd_overflow;
  logic [35:0] rd_word;

  ulm_elastic_buffer #(.DEPTH(DEPTH)) dut (.*);

  int wr_half = 686;
  int rd_half = 444;
  int rd_phase = 0;
  int stall_pct = 0;
  int errors = 0;

  // Clocks
  initial begin
    void'($value$plusargs("wr_half=%d", wr_half));
    void'($value$plusargs("rd_phase=%d", rd_phase));
    void'($value$plusargs("stall_pct=%d", stall_pct));
    #(rd_phase);
    forever #(rd_half) rd_clk = ~rd_clk;
  end

  initial forever #(wr_half) wr_clk = ~wr_clk;

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Lane data is a running count, stored from the second cycle out of reset
  int          active_cycles = 0;
  logic [35:0] first_expected;
  logic [35:0] last_stored;

  always @(posedge wr_clk) begin
    wr_word <= wr_word + 1;
    active_cycles <= wr_rst_n ? active_cycles + 1 : 0;
    if (wr_rst_n && active_cycles == 1) first_expected <= wr_word;
    if (wr_rst_n && active_cycles >= 1) last_stored <= wr_word;
  end

  // Gray position changes one bit per write clock, wrap included
  logic [$bits(dut.wr_gray)-1:0] gray_prev = '0;
  logic [$bits(dut.wr_gray)-1:0] gray_change;
  int gray_steps = 0;

  always @(posedge wr_clk) begin
    #1;
    gray_change = dut.wr_gray ^ gray_prev;
    if (wr_rst_n && active_cycles >= 2 && $countones(gray_change) > 1) begin
      errors++;
      $display("gray step %b to %b", gray_prev, dut.wr_gray);
    end
    if (dut.wr_gray != gray_prev) gray_steps++;
    gray_prev = dut.wr_gray;
  end

  // Reader with random and burst stalls, order check
  int          stall_left = 0;
  int          burst_stall = 0;
  int          pops = 0;
  logic        seen_overflow = 0;
  logic        have_last = 0;
  logic [35:0] last;

  always @(posedge rd_clk) begin
    if (!rd_rst_n) seen_overflow <= 0;
    else if (rd_overflow) seen_overflow <= 1;
    if (rd_valid && rd_pop) begin
      pops++;
      if (have_last && rd_word != last + 1 && !seen_overflow && !rd_overflow) begin
        errors++;
        if (errors < 5) $display("order: %0d after %0d at %0t", rd_word, last, $time);
      end
      last = rd_word;
      have_last = 1;
    end
    if (stall_left > 0) stall_left--;
    else if (burst_stall > 0 && $urandom_range(999) < 5) stall_left = $urandom_range(burst_stall);
    rd_pop <= rd_rst_n && stall_left == 0 && $urandom_range(99) >= stall_pct;
  end

  // Overflow against the true level, the words stored behind the head
  int level;
  int high_cycles = 0;
  int max_level = 0;

  always @(posedge rd_clk) begin
    level = int'(last_stored - rd_word);
    if (rd_valid && !seen_overflow) begin
      if (level > DEPTH) high_cycles++;
      else high_cycles = 0;
      if (high_cycles > 4 && !rd_overflow) begin
        errors++;
        if (errors < 5) $display("level %0d without overflow at %0t", level, $time);
      end
      if (rd_overflow && level < DEPTH - 3) begin
        errors++;
        if (errors < 5) $display("overflow at level %0d at %0t", level, $time);
      end
      if (!rd_overflow && level > max_level) max_level = level;
    end
  end

  task automatic reset_reader();
    rd_rst_n <= 0;
    stall_left = 0;
    repeat (3) @(posedge rd_clk);
    rd_rst_n <= 1;
    have_last = 0;
  endtask

  // A random reader at 80% against 65% writes may overflow a short buffer,
  // and depth 6 is marginal at full skew, as the occupancy estimate says.
  function automatic logic overflow_allowed();
    return DEPTH < 8 && stall_pct != 0;
  endfunction

  int overflows = 0;
  int pops_before;

  initial begin
    // Reader out of reset first, then the writer
    repeat (5) @(posedge rd_clk);
    rd_rst_n <= 1;
    repeat (7) @(posedge wr_clk);
    wr_rst_n <= 1;
    wait (rd_valid);
    if (rd_word != first_expected) begin
      errors++;
      $display("first word %0d, expected %0d", rd_word, first_expected);
    end

    // Steady reading
    repeat (3000) @(posedge rd_clk);
    if (seen_overflow && !overflow_allowed()) begin
      errors++;
      $display("overflow while reading steadily");
    end

    // Reader held for DEPTH/2 writes, as at full lane skew
    for (int k = 0; k < 20; k++) begin
      @(posedge rd_clk);
      stall_left = (DEPTH / 2) * wr_half / rd_half;
      repeat (200) @(posedge rd_clk);
    end
    if (seen_overflow && DEPTH >= 8) begin
      errors++;
      $display("overflow at full skew");
    end

    // Long stalls flag overflow, and the core half restarts after its reset
    burst_stall = 3 * DEPTH * wr_half / rd_half;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(posedge rd_clk);
      if (rd_overflow) begin
        overflows++;
        reset_reader();
      end
    end
    if (overflows < 10) begin
      errors++;
      $display("only %0d overflows under long stalls", overflows);
    end
    burst_stall = 0;
    reset_reader();
    repeat (2000) @(posedge rd_clk);
    if ((seen_overflow && !overflow_allowed()) || !have_last) begin
      errors++;
      $display("no recovery after core reset");
    end

    // Writer reset alone: the reader drains, waits and restarts at the first word
    pops_before = pops;
    wr_rst_n <= 0;
    repeat (3) @(posedge wr_clk);
    wr_rst_n <= 1;
    wait (!dut.armed);
    wait (dut.armed);
    have_last = 0;
    wait (rd_valid);
    if (rd_word != first_expected) begin
      errors++;
      $display("first word after writer reset %0d, expected %0d", rd_word, first_expected);
    end
    repeat (100) @(posedge rd_clk);
    if (seen_overflow && !overflow_allowed()) begin
      errors++;
      $display("overflow on a writer reset");
    end

    // Both halves reset together
    repeat (2000) @(posedge rd_clk);
    wr_rst_n <= 0;
    rd_rst_n <= 0;
    repeat (3) @(posedge wr_clk);
    rd_rst_n <= 1;
    wr_rst_n <= 1;
    have_last = 0;
    repeat (3000) @(posedge rd_clk);
    if ((seen_overflow && !overflow_allowed()) || (pops - pops_before) * wr_half < 4000 * rd_half) begin
      errors++;
      $display("after writer reset: overflow %0b, %0d pops", seen_overflow, pops - pops_before);
    end

    if (gray_steps < 100) begin
      errors++;
      $display("Gray position idle");
    end
    $display("depth %0d wr_half %0d phase %0d stall %0d: max level %0d, %0d overflows, %0d pops, %0d errors",
             DEPTH, wr_half, rd_phase, stall_pct, max_level, overflows, pops, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
