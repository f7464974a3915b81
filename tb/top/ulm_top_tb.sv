`timescale 1ns/1ps

// Self-checking testbench of ulm_top with a device model on every port
module ulm_top_tb;

  localparam int PORTS = 8;
  localparam int LANES = 4;
  localparam int MAX_PAYLOAD = 36;
  localparam int BANK_WORDS = 512;
  localparam int BANK_FRAMES = 32;
  localparam int CLOSE_CYCLES = 16;

  // The device compares the port's credit limit with the words seen at host_out, so we allow for words
  // that the port has delivered and the top still holds in its egress pipeline.
  localparam int EGRESS_IN_FLIGHT = 32;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real SYMBOL_NS = 1.3717;

  // The device model starts its lane clocks at 1 ps and restarts them 5 ns after a hibernate exit
  localparam real DEVICE_START_NS = 0.001;
  localparam real DEVICE_RESTART_NS = 5.0;
  localparam logic [31:0] TOP_ID_VALUE = 32'h554C4D01;

  // Register indices
  localparam int TOP_ID = 0;
  localparam int TOP_IRQ_STATUS = 1;
  localparam int TOP_IRQ_ENABLE = 2;
  localparam int HOST_ERROR = 3;
  localparam int BANK_STATUS = 4;
  localparam int CTRL = 0;
  localparam int STATUS = 1;
  localparam int IRQ_STATUS = 2;
  localparam int IRQ_ENABLE = 3;
  localparam int CRC_ERRORS = 4;
  localparam int NACS = 5;
  localparam int REPLAYS = 6;
  localparam int REPLAY_TIMEOUT = 7;
  localparam int AFC_TIMEOUT = 8;
  localparam int CREDITS = 9;
  localparam int FRAMES = 10;

  // IRQ_STATUS bits that no clean run may set, and those that a run's injected errors may set
  localparam logic [31:0] IRQ_FAULTS = 32'h0000_0069;
  localparam logic [31:0] IRQ_CRC_ERROR = 32'h0000_0001;
  logic [31:0] allowed_faults = '0;

  string test_name = "workload";
  real core_period_ns = 0.8888;
  longint cycle = 0;

  // Clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // In test mode every domain runs on scan_clk, and the AHB master runs on it too
  logic test_mode = 1'b0;
  logic scan_clk;
  real hclk_period_ns = HCLK_PERIOD_NS;

  initial begin
    #(0.37);
    if (test_name == "testmode") hclk_period_ns = SCAN_PERIOD_NS;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  assign scan_clk = test_name == "testmode" && hclk;

  always @(posedge core_clk) cycle <= cycle + 1;

  // DUT
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic host_in_valid = 1'b0;
  logic host_in_ready;
  logic [3:0] host_in_lane_valid = '0;
  logic [11:0] host_in_port = '0;
  logic [3:0] host_in_sof = '0;
  logic [3:0] host_in_eof = '0;
  logic [255:0] host_in_data = '0;
  logic [79:0] host_space;
  logic host_out_valid;
  logic host_out_ready = 1'b0;
  logic [3:0] host_out_lane_valid;
  logic [11:0] host_out_port;
  logic [3:0] host_out_sof;
  logic [3:0] host_out_eof;
  logic [255:0] host_out_data;
  logic [3:0] host_out_error;

  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
  logic [71:0] scan_out;

  logic [PORTS-1:0] tx_symclk;
  logic [PORTS-1:0] rx_symclk0;
  logic [PORTS-1:0] rx_symclk1;
  logic [31:0] rx0_data [PORTS];
  logic [3:0] rx0_ctrl [PORTS];
  logic [31:0] rx1_data [PORTS];
  logic [3:0] rx1_ctrl [PORTS];
  logic [31:0] tx0_data [PORTS];
  logic [3:0] tx0_ctrl [PORTS];
  logic [31:0] tx1_data [PORTS];
  logic [3:0] tx1_ctrl [PORTS];
  logic [31:0] device_rx0_data [PORTS];
  logic [3:0] device_rx0_ctrl [PORTS];
  logic [31:0] device_rx1_data [PORTS];
  logic [3:0] device_rx1_ctrl [PORTS];
  logic [1:0] device_lane_up [PORTS];
  logic [PORTS-1:0] hibern8_req;
  logic [PORTS-1:0] hibern8_ack;
  logic [2:0] phy_gear [PORTS];
  logic [1:0] rx_lane_up [PORTS];

  ulm_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .host_in_valid (host_in_valid),
    .host_in_ready (host_in_ready),
    .host_in_lane_valid (host_in_lane_valid),
    .host_in_port (host_in_port),
    .host_in_sof (host_in_sof),
    .host_in_eof (host_in_eof),
    .host_in_data (host_in_data),
    .host_space (host_space),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_out_lane_valid (host_out_lane_valid),
    .host_out_port (host_out_port),
    .host_out_sof (host_out_sof),
    .host_out_eof (host_out_eof),
    .host_out_data (host_out_data),
    .host_out_error (host_out_error),
    .hclk (hclk),
    .hresetn (hresetn),
    .hsel (hsel),
    .haddr (haddr),
    .htrans (htrans),
    .hwrite (hwrite),
    .hsize (hsize),
    .hburst (hburst),
    .hprot (hprot),
    .hwdata (hwdata),
    .hready (hreadyout),
    .hreadyout (hreadyout),
    .hrdata (hrdata),
    .hresp (hresp),
    .irq (irq),
    .scan_clk (scan_clk),
    .test_mode (test_mode),
    .scan_en (1'b0),
    .scan_in (72'd0),
    .scan_out (scan_out),
    .p0_rx_symclk0(rx_symclk0[0]),
    .p0_rx_symclk1(rx_symclk1[0]),
    .p0_tx_symclk(tx_symclk[0]),
    .p0_rmmi_rx0_data(rx0_data[0]),
    .p0_rmmi_rx0_ctrl(rx0_ctrl[0]),
    .p0_rmmi_rx1_data(rx1_data[0]),
    .p0_rmmi_rx1_ctrl(rx1_ctrl[0]),
    .p0_rmmi_tx0_data(tx0_data[0]),
    .p0_rmmi_tx0_ctrl(tx0_ctrl[0]),
    .p0_rmmi_tx1_data(tx1_data[0]),
    .p0_rmmi_tx1_ctrl(tx1_ctrl[0]),
    .p0_phy_hibern8_req(hibern8_req[0]),
    .p0_phy_hibern8_ack(hibern8_ack[0]),
    .p0_phy_gear(phy_gear[0]),
    .p0_phy_rx_lane_up(rx_lane_up[0]),
    .p1_rx_symclk0(rx_symclk0[1]),
    .p1_rx_symclk1(rx_symclk1[1]),
    .p1_tx_symclk(tx_symclk[1]),
    .p1_rmmi_rx0_data(rx0_data[1]),
    .p1_rmmi_rx0_ctrl(rx0_ctrl[1]),
    .p1_rmmi_rx1_data(rx1_data[1]),
    .p1_rmmi_rx1_ctrl(rx1_ctrl[1]),
    .p1_rmmi_tx0_data(tx0_data[1]),
    .p1_rmmi_tx0_ctrl(tx0_ctrl[1]),
    .p1_rmmi_tx1_data(tx1_data[1]),
    .p1_rmmi_tx1_ctrl(tx1_ctrl[1]),
    .p1_phy_hibern8_req(hibern8_req[1]),
    .p1_phy_hibern8_ack(hibern8_ack[1]),
    .p1_phy_gear(phy_gear[1]),
    .p1_phy_rx_lane_up(rx_lane_up[1]),
    .p2_rx_symclk0(rx_symclk0[2]),
    .p2_rx_symclk1(rx_symclk1[2]),
    .p2_tx_symclk(tx_symclk[2]),
    .p2_rmmi_rx0_data(rx0_data[2]),
    .p2_rmmi_rx0_ctrl(rx0_ctrl[2]),
    .p2_rmmi_rx1_data(rx1_data[2]),
    .p2_rmmi_rx1_ctrl(rx1_ctrl[2]),
    .p2_rmmi_tx0_data(tx0_data[2]),
    .p2_rmmi_tx0_ctrl(tx0_ctrl[2]),
    .p2_rmmi_tx1_data(tx1_data[2]),
    .p2_rmmi_tx1_ctrl(tx1_ctrl[2]),
    .p2_phy_hibern8_req(hibern8_req[2]),
    .p2_phy_hibern8_ack(hibern8_ack[2]),
    .p2_phy_gear(phy_gear[2]),
    .p2_phy_rx_lane_up(rx_lane_up[2]),
    .p3_rx_symclk0(rx_symclk0[3]),
    .p3_rx_symclk1(rx_symclk1[3]),
    .p3_tx_symclk(tx_symclk[3]),
    .p3_rmmi_rx0_data(rx0_data[3]),
    .p3_rmmi_rx0_ctrl(rx0_ctrl[3]),
    .p3_rmmi_rx1_data(rx1_data[3]),
    .p3_rmmi_rx1_ctrl(rx1_ctrl[3]),
    .p3_rmmi_tx0_data(tx0_data[3]),
    .p3_rmmi_tx0_ctrl(tx0_ctrl[3]),
    .p3_rmmi_tx1_data(tx1_data[3]),
    .p3_rmmi_tx1_ctrl(tx1_ctrl[3]),
    .p3_phy_hibern8_req(hibern8_req[3]),
    .p3_phy_hibern8_ack(hibern8_ack[3]),
    .p3_phy_gear(phy_gear[3]),
    .p3_phy_rx_lane_up(rx_lane_up[3]),
    .p4_rx_symclk0(rx_symclk0[4]),
    .p4_rx_symclk1(rx_symclk1[4]),
    .p4_tx_symclk(tx_symclk[4]),
    .p4_rmmi_rx0_data(rx0_data[4]),
    .p4_rmmi_rx0_ctrl(rx0_ctrl[4]),
    .p4_rmmi_rx1_data(rx1_data[4]),
    .p4_rmmi_rx1_ctrl(rx1_ctrl[4]),
    .p4_rmmi_tx0_data(tx0_data[4]),
    .p4_rmmi_tx0_ctrl(tx0_ctrl[4]),
    .p4_rmmi_tx1_data(tx1_data[4]),
    .p4_rmmi_tx1_ctrl(tx1_ctrl[4]),
    .p4_phy_hibern8_req(hibern8_req[4]),
    .p4_phy_hibern8_ack(hibern8_ack[4]),
    .p4_phy_gear(phy_gear[4]),
    .p4_phy_rx_lane_up(rx_lane_up[4]),
    .p5_rx_symclk0(rx_symclk0[5]),
    .p5_rx_symclk1(rx_symclk1[5]),
    .p5_tx_symclk(tx_symclk[5]),
    .p5_rmmi_rx0_data(rx0_data[5]),
    .p5_rmmi_rx0_ctrl(rx0_ctrl[5]),
    .p5_rmmi_rx1_data(rx1_data[5]),
    .p5_rmmi_rx1_ctrl(rx1_ctrl[5]),
    .p5_rmmi_tx0_data(tx0_data[5]),
    .p5_rmmi_tx0_ctrl(tx0_ctrl[5]),
    .p5_rmmi_tx1_data(tx1_data[5]),
    .p5_rmmi_tx1_ctrl(tx1_ctrl[5]),
    .p5_phy_hibern8_req(hibern8_req[5]),
    .p5_phy_hibern8_ack(hibern8_ack[5]),
    .p5_phy_gear(phy_gear[5]),
    .p5_phy_rx_lane_up(rx_lane_up[5]),
    .p6_rx_symclk0(rx_symclk0[6]),
    .p6_rx_symclk1(rx_symclk1[6]),
    .p6_tx_symclk(tx_symclk[6]),
    .p6_rmmi_rx0_data(rx0_data[6]),
    .p6_rmmi_rx0_ctrl(rx0_ctrl[6]),
    .p6_rmmi_rx1_data(rx1_data[6]),
    .p6_rmmi_rx1_ctrl(rx1_ctrl[6]),
    .p6_rmmi_tx0_data(tx0_data[6]),
    .p6_rmmi_tx0_ctrl(tx0_ctrl[6]),
    .p6_rmmi_tx1_data(tx1_data[6]),
    .p6_rmmi_tx1_ctrl(tx1_ctrl[6]),
    .p6_phy_hibern8_req(hibern8_req[6]),
    .p6_phy_hibern8_ack(hibern8_ack[6]),
    .p6_phy_gear(phy_gear[6]),
    .p6_phy_rx_lane_up(rx_lane_up[6]),
    .p7_rx_symclk0(rx_symclk0[7]),
    .p7_rx_symclk1(rx_symclk1[7]),
    .p7_tx_symclk(tx_symclk[7]),
    .p7_rmmi_rx0_data(rx0_data[7]),
    .p7_rmmi_rx0_ctrl(rx0_ctrl[7]),
    .p7_rmmi_rx1_data(rx1_data[7]),
    .p7_rmmi_rx1_ctrl(rx1_ctrl[7]),
    .p7_rmmi_tx0_data(tx0_data[7]),
    .p7_rmmi_tx0_ctrl(tx0_ctrl[7]),
    .p7_rmmi_tx1_data(tx1_data[7]),
    .p7_rmmi_tx1_ctrl(tx1_ctrl[7]),
    .p7_phy_hibern8_req(hibern8_req[7]),
    .p7_phy_hibern8_ack(hibern8_ack[7]),
    .p7_phy_gear(phy_gear[7]),
    .p7_phy_rx_lane_up(rx_lane_up[7])
  );

  // Failure and watchdog
  bit failed = 1'b0;

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    failed = 1'b1;
    $finish;
  endfunction

  // The verdict comes last, after anything printed in the cycle of $finish
  final begin
    if (failed || ulm_tb_pkg::fail_count != 0 || !ulm_tb_pkg::run_done) begin
      $display("BENCH FAIL %0d device checks failed in %s", ulm_tb_pkg::fail_count, test_name);
    end else begin
      $display("BENCH PASS");
    end
  end

  longint watchdog_cycles = 40000;

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running", test_name));
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic real picoseconds(input real time_ns);
    return $floor(time_ns * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic int space_of(input int port);
    return int'(host_space[10*port +: 10]);
  endfunction

  function automatic logic [63:0] word_data(input int port, input longint index);
    logic [31:0] mix;
    mix = 32'(index) * 32'h9E3779B1 ^ 32'(port + 1) * 32'h85EBCA6B;
    return {8'(port), 24'(index), mix};
  endfunction

  // Rates
  longint in_words [PORTS];
  longint out_words [PORTS];
  longint in_words_total = 0;
  longint out_words_total = 0;
  longint out_beats [LANES + 1];
  longint out_idle_cycles = 0;

  // Host ingress engine
  bit offer [PORTS];
  bit stop_at_boundary [PORTS];
  int frames_left [PORTS];
  int frame_length [PORTS];
  int pace [PORTS];
  int pace_phase [PORTS];
  longint start_cycle [PORTS];
  int space_delay [PORTS];
  bit priority_port [PORTS];
  int current_length [PORTS];
  int current_position [PORTS];
  longint next_index [PORTS];
  longint last_eof_cycle [PORTS];
  int space_history [PORTS][16];
  int sent_history [PORTS][16];
  int round_robin = 0;
  int lane_rotation = 0;
  longint beat_cycle = 0;
  logic [3:0] forced_drop = '0;

  bit forced_pending = 1'b0;
  logic [3:0] forced_lane_valid;
  logic [11:0] forced_port;
  logic [3:0] forced_sof;
  logic [3:0] forced_eof;
  logic [255:0] forced_data;
  logic [3:0] forced_drop_next;

  initial begin
    for (int lanes = 0; lanes <= LANES; lanes++) out_beats[lanes] = 0;
    for (int port = 0; port < PORTS; port++) begin
      offer[port] = 1'b0;
      stop_at_boundary[port] = 1'b0;
      frames_left[port] = -1;
      frame_length[port] = MAX_PAYLOAD;
      pace[port] = 1;
      pace_phase[port] = 0;
      start_cycle[port] = 0;
      space_delay[port] = 0;
      priority_port[port] = 1'b0;
      current_length[port] = 0;
      current_position[port] = 0;
      next_index[port] = 0;
      last_eof_cycle[port] = -100;
      in_words[port] = 0;
      out_words[port] = 0;
      for (int k = 0; k < 16; k++) begin
        space_history[port][k] = 0;
        sent_history[port][k] = 0;
      end
    end
  end

  function automatic int allowance(input int port);
    int total;
    int delay;
    delay = space_delay[port];
    if (delay == 0) begin
      return space_of(port);
    end
    if (current_position[port] == 0 && last_eof_cycle[port] >= cycle - delay) begin
      return 0;
    end
    total = space_history[port][int'((cycle - delay) % 16)];
    for (longint k = cycle - delay; k < cycle; k++) begin
      total -= sent_history[port][int'(k % 16)];
    end
    return total;
  endfunction

  function automatic bit can_send(input int port);
    if (!offer[port]) return 1'b0;
    if (current_position[port] == 0 && (stop_at_boundary[port] || frames_left[port] == 0)) return 1'b0;
    if (current_position[port] == 0 && cycle < start_cycle[port]) return 1'b0;
    if (pace[port] > 1 && (cycle + pace_phase[port]) % pace[port] != 0) return 1'b0;
    return allowance(port) > 0;
  endfunction

  function automatic void next_word(input int port, output logic [63:0] data, output logic sof,
                                    output logic eof);
    if (current_position[port] == 0) begin
      current_length[port] = frame_length[port] != 0 ? frame_length[port] : 1 + $urandom_range(MAX_PAYLOAD - 1);
      if (frames_left[port] > 0) frames_left[port]--;
    end
    data = word_data(port, next_index[port]);
    sof = current_position[port] == 0;
    eof = current_position[port] == current_length[port] - 1;
    next_index[port]++;
    current_position[port] = eof ? 0 : current_position[port] + 1;
    if (eof) last_eof_cycle[port] = cycle;
  endfunction

  function automatic void build_beat();
    int chosen [$];
    int lane;
    logic [63:0] data;
    logic sof;
    logic eof;

    for (int port = 0; port < PORTS; port++) begin
      if (priority_port[port] && can_send(port) && chosen.size() < LANES) chosen.push_back(port);
    end
    for (int k = 0; k < PORTS; k++) begin
      int port;
      port = (round_robin + k) % PORTS;
      if (!priority_port[port] && can_send(port) && chosen.size() < LANES) chosen.push_back(port);
    end
    round_robin = (round_robin + 1) % PORTS;
    lane_rotation = (lane_rotation + 1) % LANES;

    host_in_lane_valid <= '0;
    host_in_sof <= '0;
    host_in_eof <= '0;
    host_in_port <= '0;
    host_in_data <= '0;
    for (int k = 0; k < chosen.size(); k++) begin
      lane = (k + lane_rotation) % LANES;
      next_word(chosen[k], data, sof, eof);
      host_in_lane_valid[lane] <= 1'b1;
      host_in_port[3*lane +: 3] <= 3'(chosen[k]);
      host_in_sof[lane] <= sof;
      host_in_eof[lane] <= eof;
      host_in_data[64*lane +: 64] <= data;
    end
    host_in_valid <= chosen.size() > 0;
    forced_drop <= '0;
  endfunction

  bit beat_taken = 1'b0;

  always @(negedge core_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      space_history[port][int'(cycle % 16)] = space_of(port);
      sent_history[port][int'(cycle % 16)] = 0;
    end
    // The engine drops its beat and its frames in progress when the top is reset
    if (!core_rst_n) begin
      host_in_valid <= 1'b0;
      for (int port = 0; port < PORTS; port++) current_position[port] = 0;
    end else if (!host_in_valid || beat_taken) begin
      beat_cycle <= cycle;
      if (forced_pending) begin
        host_in_valid <= 1'b1;
        host_in_lane_valid <= forced_lane_valid;
        host_in_port <= forced_port;
        host_in_sof <= forced_sof;
        host_in_eof <= forced_eof;
        host_in_data <= forced_data;
        forced_drop <= forced_drop_next;
        forced_pending = 1'b0;
      end else begin
        build_beat();
      end
    end
  end

  // Ingress acceptance
  always @(posedge core_clk) begin
    beat_taken <= host_in_valid && host_in_ready;
    if (host_in_valid && host_in_ready) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (host_in_lane_valid[lane]) begin
          int port;
          port = int'(host_in_port[3*lane +: 3]);
          in_words[port]++;
          in_words_total++;
          sent_history[port][int'(beat_cycle % 16)]++;
        end
      end
    end
  end

  // Host egress
  bit out_random_ready = 1'b0;
  bit out_hold = 1'b0;
  logic held_valid = 1'b0;
  logic [3:0] held_lane_valid;
  logic [11:0] held_port;
  logic [255:0] held_data;

  always @(negedge core_clk) begin
    if (out_hold) begin
      host_out_ready <= 1'b0;
    end else if (out_random_ready) begin
      host_out_ready <= $urandom_range(3) != 0;
    end else begin
      host_out_ready <= core_rst_n;
    end
  end

  always @(posedge core_clk) begin
    if (host_out_valid === 1'b1 && host_out_ready) out_beats[$countones(host_out_lane_valid)]++;
    if (host_out_valid !== 1'b1 && core_rst_n) out_idle_cycles++;
    if (host_out_valid === 1'b1 && host_out_ready) begin
      logic [PORTS-1:0] seen;
      seen = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (host_out_lane_valid[lane]) begin
          int port;
          port = int'(host_out_port[3*lane +: 3]);
          if (seen[port]) fail($sformatf("egress beat holds two words for port %0d", port));
          seen[port] = 1'b1;
          out_words[port]++;
          out_words_total++;
        end
      end
    end
    if (held_valid && core_rst_n && (host_out_valid !== 1'b1 || host_out_lane_valid != held_lane_valid ||
                       host_out_port != held_port || host_out_data != held_data)) begin
      fail("egress beat changed while host_out_ready was 0");
    end
    held_valid <= host_out_valid === 1'b1 && !host_out_ready && core_rst_n;
    held_lane_valid <= host_out_lane_valid;
    held_port <= host_out_port;
    held_data <= host_out_data;
  end

  // Interfaces stay closed in reset
  int core_reset_age = 0;
  int core_reset_edges = 0;

  always @(posedge core_clk) begin
    core_reset_age <= !core_rst_n ? 0 : (core_reset_age == 7 ? 7 : core_reset_age + 1);
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    if (!core_rst_n && core_reset_edges >= 2 && !test_mode) begin
      if (host_in_ready !== 1'b0) fail("host_in_ready high in core reset");
      if (host_out_valid !== 1'b0) fail("host_out_valid high in core reset");
    end
    if (core_rst_n && core_reset_age == 7 && host_in_ready !== 1'b1) begin
      fail("host_in_ready low out of reset");
    end
    if (core_rst_n && core_reset_age == 7) begin
      for (int port = 0; port < PORTS; port++) begin
        if (space_of(port) > BANK_WORDS) fail($sformatf("host_space of port %0d is %0d", port, space_of(port)));
      end
    end
  end

  // AHB-Lite master
  bit ahb_busy = 1'b0;
  bit ahb_reset_expected = 1'b0;
  longint hclk_cycle = 0;
  int hreset_edges = 0;
  bit idle_data_phase = 1'b0;

  // AHB-Lite rules: hreadyout high during reset, and a zero-wait OKAY for every IDLE or BUSY transfer
  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
    hreset_edges <= hresetn ? 0 : hreset_edges + 1;
    if (hreset_edges >= 1 && !hresetn && !test_mode && hreadyout !== 1'b1) fail("hreadyout low in hresetn");
    if (idle_data_phase && hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("IDLE or BUSY transfer answered with hreadyout %b and hresp %b", hreadyout, hresp));
    end
    idle_data_phase <= hresetn && hsel && hreadyout === 1'b1 && !htrans[1];
  end

  function automatic bit ahb_aborted();
    if (hresetn || test_mode) return 1'b0;
    if (!ahb_reset_expected) fail("AHB transfer cut by an unexpected hresetn");
    hsel = 1'b0;
    htrans = 2'b00;
    return 1'b1;
  endfunction

  task automatic ahb_access(input bit write, input logic [31:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output bit error);
    bit waited;
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1'b1;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      if (ahb_aborted()) begin
        error = 1'b1;
        return;
      end
      @(posedge hclk);
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? write_data : 32'hDEAD_BEEF;
    waited = 1'b0;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      if (ahb_aborted()) begin
        error = 1'b1;
        return;
      end
      if (hresp === 1'b1) waited = 1'b1;
      @(posedge hclk);
    end
    read_data = hrdata;
    error = hresp === 1'b1;
    if (error && !waited) fail($sformatf("AHB ERROR at %h without its first cycle", address));
    if (!error && hresp !== 1'b0) fail($sformatf("AHB hresp unknown at %h", address));
    ahb_busy = 1'b0;
  endtask

  function automatic logic [31:0] top_address(input int index);
    return 32'(index << 2);
  endfunction

  function automatic logic [31:0] port_address(input int port, input int index);
    return 32'(((port + 1) << 8) | (index << 2));
  endfunction

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, address, 3'd2, data, unused, error);
    if (error) fail($sformatf("AHB write to %h answered ERROR", address));
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 3'd2, 32'd0, data, error);
    if (error) fail($sformatf("AHB read of %h answered ERROR", address));
    if ($isunknown(data)) fail($sformatf("AHB read of %h returned %h", address, data));
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string name);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", name, data, value, mask));
    end
  endtask

  task automatic expect_error(input bit write, input logic [31:0] address, input logic [2:0] size,
                              input string name);
    logic [31:0] data;
    bit error;
    ahb_access(write, address, size, 32'hFFFF_FFFF, data, error);
    if (!error) fail($sformatf("%s at %h size %0d was not answered ERROR", name, address, size));
  endtask

  // Port state through the register port
  function automatic int hibernate_state(input logic [31:0] status);
    return int'(status[3:1]);
  endfunction

  task automatic wait_port_state(input int port, input int state, input int limit_cycles);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      ahb_read(port_address(port, STATUS), status);
      if (hibernate_state(status) == state) break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("port %0d stays in hibernate state %0d, waiting for %0d", port, hibernate_state(status),
                       state));
      end
    end
  endtask

  task automatic wait_links_up(input int limit_cycles);
    longint start;
    start = cycle;
    for (int port = 0; port < PORTS; port++) begin
      while (space_of(port) == 0) begin
        if (cycle - start > limit_cycles) fail($sformatf("port %0d never offers host_space", port));
        @(posedge core_clk);
      end
    end
  endtask

  // Every device has sent its frames, received every word and seen every frame reach the host
  task automatic drain(input int limit_cycles);
    longint start;
    start = cycle;
    stop_devices();
    while (device_quiet != '1) begin
      if (cycle - start > limit_cycles) begin
        fail($sformatf("traffic never drained, quiet devices %b", device_quiet));
      end
      wait_cycles(16);
    end
  endtask

  task automatic check_nothing_lost();
    for (int port = 0; port < PORTS; port++) begin
      if (device_lost[port] != 0) fail($sformatf("device %0d lost %0d frames to a re-initialisation", port,
                                                 device_lost[port]));
    end
  endtask

  task automatic check_port_faults();
    logic [31:0] data;
    for (int port = 0; port < PORTS; port++) begin
      ahb_read(port_address(port, IRQ_STATUS), data);
      if ((data & IRQ_FAULTS & ~allowed_faults) != 0) fail($sformatf("port %0d IRQ_STATUS %h", port, data));
    end
  endtask

  task automatic check_host_error(input logic [31:0] value);
    expect_read(top_address(HOST_ERROR), 32'h3, value, "HOST_ERROR");
  endtask

  task automatic stop_engine();
    for (int port = 0; port < PORTS; port++) stop_at_boundary[port] = 1'b1;
    wait_cycles(2 * MAX_PAYLOAD * PORTS / LANES + 4);
  endtask

  task automatic stream(input int port, input int length);
    frame_length[port] = length;
    start_cycle[port] = 0;
    frames_left[port] = -1;
    stop_at_boundary[port] = 1'b0;
    offer[port] = 1'b1;
  endtask
  // Devices
  bit device_offer [PORTS];
  int device_length [PORTS];
  bit device_hold [PORTS];
  bit device_errors [PORTS];
  logic [PORTS-1:0] device_quiet;
  logic [PORTS-1:0] device_link_up;
  int unsigned device_lost [PORTS];
  int unsigned device_committed [PORTS];
  int device_outstanding [PORTS];
  int device_backlog [PORTS];
  int device_corrupt [PORTS];
  int device_align_faults [PORTS];
  int device_bad_in_frame [PORTS];
  int device_flagged_trailers [PORTS];
  int device_flagged_left [PORTS];
  int device_refuse [PORTS];
  int unsigned device_nacs_sent [PORTS];
  bit device_nacs_ok [PORTS];
  bit device_tolerant [PORTS];
  bit device_lanes_down [PORTS];
  bit device_lanes_swapped [PORTS];
  int unsigned device_crc_errors [PORTS];

  bit phy_from_bench = 1'b0;
  logic [35:0] bench_lane [2];
  logic [1:0] bench_lane_up [PORTS];

  // The port's TX outputs carry no link words while it is in reset, so the devices tolerate them then
  int reset_settle = 0;

  always @(posedge core_clk) begin
    reset_settle <= !core_rst_n ? 32 : (reset_settle > 0 ? reset_settle - 1 : 0);
  end

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      device_offer[port] = 1'b0;
      device_length[port] = MAX_PAYLOAD;
      device_hold[port] = 1'b0;
      device_errors[port] = 1'b0;
      device_lost[port] = 0;
      device_committed[port] = 0;
      device_corrupt[port] = 0;
      device_align_faults[port] = 0;
      device_bad_in_frame[port] = 0;
      device_flagged_trailers[port] = 0;
      device_flagged_left[port] = 0;
      device_refuse[port] = 0;
      device_nacs_sent[port] = 0;
      device_nacs_ok[port] = 1'b0;
      device_tolerant[port] = 1'b0;
      device_lanes_down[port] = 1'b0;
      device_lanes_swapped[port] = 1'b0;
      device_crc_errors[port] = 0;
    end
  end

  for (genvar n = 0; n < PORTS; n++) begin : devices
    ulm_device #(.SEED(n + 1)) u_device (
      .tx_symclk (tx_symclk[n]),
      .rx_symclk0 (rx_symclk0[n]),
      .rx_symclk1 (rx_symclk1[n]),
      .rmmi_rx0_data (device_rx0_data[n]),
      .rmmi_rx0_ctrl (device_rx0_ctrl[n]),
      .rmmi_rx1_data (device_rx1_data[n]),
      .rmmi_rx1_ctrl (device_rx1_ctrl[n]),
      .rmmi_tx0_data (tx0_data[n]),
      .rmmi_tx0_ctrl (tx0_ctrl[n]),
      .rmmi_tx1_data (tx1_data[n]),
      .rmmi_tx1_ctrl (tx1_ctrl[n]),
      .phy_hibern8_req (hibern8_req[n]),
      .phy_hibern8_ack (hibern8_ack[n]),
      .phy_gear (phy_gear[n]),
      .phy_rx_lane_up (device_lane_up[n])
    );

    // The bench drives the RX lanes in place of the device in the test-mode run
    assign rx0_data[n] = phy_from_bench ? bench_lane[0][31:0] : device_rx0_data[n];
    assign rx0_ctrl[n] = phy_from_bench ? bench_lane[0][35:32] : device_rx0_ctrl[n];
    assign rx1_data[n] = phy_from_bench ? bench_lane[1][31:0] : device_rx1_data[n];
    assign rx1_ctrl[n] = phy_from_bench ? bench_lane[1][35:32] : device_rx1_ctrl[n];
    assign rx_lane_up[n] = phy_from_bench ? bench_lane_up[n] : device_lane_up[n];

    // Devices share their clock settings, because every distinct clock edge costs a whole evaluation of the
    // design in simulation; the later lane alternates from port to port
    real grid_tx_phase;

    // The port's TX lanes carry power-up values until the first core reset has acted, and the first
    // tx_symclk edges come before the bench's first falling core edge sets the device's tolerance
    initial begin
      u_device.tolerant = 1'b1;
      u_device.lane_delay[0] = 1 + n % 2;
      u_device.lane_delay[1] = 2 - n % 2;
      u_device.port_delivery_slack = EGRESS_IN_FLIGHT;
      grid_tx_phase = u_device.tx_phase;
    end

    // A hibernate exit restarts the device's clocks and its word timing 5 ns after phy_hibern8_req falls, at a
    // new phase. Every distinct clock edge costs an evaluation of the whole design, so we shift the device
    // back onto the edges that it shares with the other devices once its restart has settled. Its phase
    // against core_clk still changes with the time of every exit.
    always @(negedge hibern8_req[n]) begin
      if (u_device.hibernated && phy_gear[n] == 3'd5) begin
        real restart;
        real period;
        real first;
        real edge_count;
        restart = $realtime + DEVICE_RESTART_NS;

        // The TX clock takes its new phase from the simulation time of its next edge, which is rounded to
        // 1 ps, so we hand back the fraction that the rounding lost
        period = SYMBOL_NS * (1.0 + u_device.ppm_tx * 1.0e-6) / 2.0;
        first = picoseconds(grid_tx_phase * SYMBOL_NS + period) + grid_tx_phase * SYMBOL_NS;
        edge_count = $ceil((restart - first) / period);
        first = first + edge_count * period;
        u_device.tx_phase = (first - picoseconds(first)) / SYMBOL_NS;

        // Lanes and word timing follow the lane period from the device's start
        period = SYMBOL_NS * (1.0 + u_device.ppm_lane[0] * 1.0e-6);
        edge_count = $ceil((restart - DEVICE_START_NS) / period);
        first = DEVICE_START_NS + edge_count * period - restart;
        #(DEVICE_RESTART_NS + 2.0 * SYMBOL_NS);
        u_device.shift_phase(first / SYMBOL_NS);
      end
    end

    // Frames toward the host and the device's view of the link
    always @(negedge core_clk) begin
      if (device_offer[n] && u_device.frames_pending() < 2) begin
        u_device.add_frame(device_length[n] != 0 ? device_length[n] : 1 + $urandom_range(MAX_PAYLOAD - 1),
                           device_errors[n] && $urandom_range(7) == 0);
      end
      u_device.hold_acks = device_hold[n];
      u_device.tolerant = !core_rst_n || reset_settle != 0 || device_tolerant[n];
      u_device.expect_clean = !device_nacs_ok[n] && !device_tolerant[n];
      if (device_corrupt[n] > 0) begin
        u_device.corrupt_frames += device_corrupt[n];
        device_corrupt[n] = 0;
      end
      if (device_lanes_swapped[n]) begin
        u_device.lane_delay[0] = 2 - n % 2;
        u_device.lane_delay[1] = 1 + n % 2;
      end
      if (device_bad_in_frame[n] > 0) begin
        u_device.bad_words_in_frame += device_bad_in_frame[n];
        device_bad_in_frame[n] = 0;
      end
      if (device_flagged_trailers[n] > 0) begin
        u_device.flagged_trailers += device_flagged_trailers[n];
        device_flagged_trailers[n] = 0;
      end
      if (device_refuse[n] > 0) begin
        u_device.corrupt_port_frames += device_refuse[n];
        device_refuse[n] = 0;
      end
      if (device_align_faults[n] > 0) begin
        u_device.align_faults += device_align_faults[n];
        device_align_faults[n] = 0;
      end
      device_crc_errors[n] = u_device.crc_errors_injected;
      device_flagged_left[n] = u_device.flagged_trailers;
      device_nacs_sent[n] = u_device.nacs_sent;
      device_quiet[n] <= u_device.quiet();
      device_link_up[n] <= u_device.link_up;
      device_lost[n] = u_device.lost_to_core + u_device.lost_to_device;
      device_committed[n] = u_device.frames_committed;
      device_outstanding[n] = u_device.outstanding() + u_device.frames_pending();
      device_backlog[n] = u_device.expected_at_core();
    end

    // Ingress words kept by the top, in order, and egress words of this port
    always @(posedge core_clk) begin
      if (host_in_valid && host_in_ready) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (host_in_lane_valid[lane] && int'(host_in_port[3*lane +: 3]) == n && !forced_drop[lane]) begin
            u_device.expect_port_word(host_in_data[64*lane +: 64], host_in_eof[lane], 1'b0, 16'h0);
          end
        end
      end
      if (host_out_valid === 1'b1 && host_out_ready) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (host_out_lane_valid[lane] && int'(host_out_port[3*lane +: 3]) == n) begin
            u_device.check_core_word(host_out_data[64*lane +: 64], host_out_sof[lane], host_out_eof[lane],
                                     host_out_error[lane]);
          end
        end
      end
    end

    // The TX words still in flight when the reset falls are tolerated at once, not from the next core edge
    always @(negedge core_rst_n) begin
      u_device.tolerant = 1'b1;
      u_device.port_was_reset();
    end

    // Each lane taken down with its clock stopped for 40 symbols, lane 0 first
    initial begin
      forever begin
        wait (device_lanes_down[n]);
        u_device.lane_down(0, 40);
        u_device.lane_down(1, 40);
        device_lanes_down[n] = 1'b0;
      end
    end
  end

  task automatic device_stream(input int port, input int length);
    device_length[port] = length;
    device_offer[port] = 1'b1;
  endtask

  task automatic stop_devices();
    for (int port = 0; port < PORTS; port++) device_offer[port] = 1'b0;
  endtask

  task automatic hold_device_credit(input int port, input bit hold);
    device_hold[port] = hold;
  endtask

  // Resets
  task automatic apply_core_reset(input int cycles);
    #(core_period_ns * $urandom_range(99) / 100.0);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * $urandom_range(99) / 100.0);
    core_rst_n = 1'b1;
  endtask

  task automatic apply_hclk_reset(input int cycles);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    ahb_busy = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(hclk_period_ns * $urandom_range(99) / 100.0);
    hresetn = 1'b1;
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(20);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    wait_links_up(4000);
  endtask
  // One ALIGN on lane 0 alone: every port counts a deskew fault and locks again on the device's next single
  // ALIGN pair, with no ALIGN burst to help it. A device sends that ALIGN only when it is idle, so the
  // devices stop offering frames and first see every frame that they hold acknowledged. They tolerate the
  // lost words until then, which also covers the recovery from any earlier lane fault.
  task automatic relock_after_lone_align();
    logic [31:0] status;
    bit offered [PORTS];
    offered = device_offer;
    stop_devices();
    for (int port = 0; port < PORTS; port++) device_tolerant[port] = 1'b1;
    wait_devices_idle(3000);
    for (int port = 0; port < PORTS; port++) begin
      ahb_write(port_address(port, IRQ_STATUS), 32'h10);
      device_align_faults[port] = 1;
    end
    for (int port = 0; port < PORTS; port++) begin
      longint start;
      start = cycle;
      do begin
        if (cycle - start > 2000) fail($sformatf("port %0d never saw the lone ALIGN", port));
        ahb_read(port_address(port, IRQ_STATUS), status);
      end while (!status[4]);
      do begin
        if (cycle - start > 2000) fail($sformatf("port %0d never locked again after a lone ALIGN", port));
        ahb_read(port_address(port, STATUS), status);
      end while (!status[4]);
    end
    wait_cycles(400);
    wait_devices_idle(3000);
    for (int port = 0; port < PORTS; port++) begin
      device_tolerant[port] = 1'b0;
      ahb_write(port_address(port, IRQ_STATUS), 32'h10);
    end
    device_offer = offered;
  endtask

  task automatic wait_devices_idle(input int limit_cycles);
    longint start;
    start = cycle;
    for (int port = 0; port < PORTS; port++) begin
      while (device_outstanding[port] != 0) begin
        if (cycle - start > limit_cycles) fail($sformatf("device %0d still holds %0d frames", port, device_outstanding[port]));
        @(posedge core_clk);
      end
    end
  endtask

  // Runs
  task automatic run_workload();
    longint in_start;
    longint out_start;
    longint in_port_start [PORTS];
    longint out_port_start [PORTS];
    longint beats_start [LANES + 1];
    longint idle_start;
    real in_rate;
    real out_rate;
    int window;

    window = 1000;
    watchdog_cycles = 9000;
    start_up();
    for (int port = 0; port < PORTS; port++) begin
      stream(port, MAX_PAYLOAD);
      device_stream(port, MAX_PAYLOAD);
    end
    wait_cycles(800);

    in_start = in_words_total;
    out_start = out_words_total;
    for (int port = 0; port < PORTS; port++) begin
      in_port_start[port] = in_words[port];
      out_port_start[port] = out_words[port];
    end
    for (int lanes = 0; lanes <= LANES; lanes++) beats_start[lanes] = out_beats[lanes];
    idle_start = out_idle_cycles;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(window);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    in_rate = real'(in_words_total - in_start) / real'(window);
    out_rate = real'(out_words_total - out_start) / real'(window);
    $display("ingress %0.4f and egress %0.4f host words per core cycle over %0d cycles", in_rate, out_rate, window);
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0.3f words per cycle in, %0.3f out", port,
               real'(in_words[port] - in_port_start[port]) / real'(window),
               real'(out_words[port] - out_port_start[port]) / real'(window));
    end
    $display("egress beats with 0 to 4 words: %0d %0d %0d %0d %0d, cycles without a beat: %0d",
             out_beats[0] - beats_start[0], out_beats[1] - beats_start[1], out_beats[2] - beats_start[2],
             out_beats[3] - beats_start[3], out_beats[4] - beats_start[4], out_idle_cycles - idle_start);
    $display("FIGURE host_words_per_cycle %0.4f", in_rate < out_rate ? in_rate : out_rate);

    stop_engine();
    drain(3000);
    check_host_error(32'h0);
    check_port_faults();
    check_nothing_lost();
  endtask

  // Entry requested on two ports at one cycle offset of a train of maximum-size frames
  task automatic park_launch(input int first_port, input int second_port, input int offset);
    int ports [2];
    int lead [2];
    longint reference;

    ports[0] = first_port;
    ports[1] = second_port;
    lead[0] = 18;
    lead[1] = 34;

    // Each train starts one cycle earlier than the last, relative to the hclk edge of its write
    @(posedge hclk);
    reference = hclk_cycle;
    for (int k = 0; k < 2; k++) begin
      frame_length[ports[k]] = MAX_PAYLOAD;
      frames_left[ports[k]] = 5;
      stop_at_boundary[ports[k]] = 1'b0;
      start_cycle[ports[k]] = cycle + longint'(real'(lead[k]) * HCLK_PERIOD_NS / core_period_ns) - 40 - offset;
      offer[ports[k]] = 1'b1;
    end
    for (int k = 0; k < 2; k++) begin
      if (hclk_cycle >= reference + lead[k]) fail("hibernate write missed its hclk edge");
      while (hclk_cycle < reference + lead[k] - 1) @(posedge hclk);
      ahb_write(port_address(ports[k], CTRL), 32'h0000_000B);
    end
    for (int k = 0; k < 2; k++) ahb_write(port_address(ports[k], CTRL), 32'h0000_000A);
  endtask

  // Both trains sent and both ports back on their direct path
  task automatic wait_pair_direct(input int first_port, input int second_port, input int limit_cycles);
    logic [31:0] status;
    longint start;
    start = cycle;
    while (frames_left[first_port] > 0 || current_position[first_port] != 0 ||
           frames_left[second_port] > 0 || current_position[second_port] != 0) begin
      if (cycle - start > limit_cycles) fail($sformatf("trains of ports %0d and %0d never finished", first_port,
                                                       second_port));
      @(posedge core_clk);
    end
    forever begin
      ahb_read(top_address(BANK_STATUS), status);
      if ((status[23:16] & ~status[15:8]) != 0) fail($sformatf("BANK_STATUS %h shows a bank draining that is not allocated", status));
      if (!status[first_port] && !status[second_port]) break;
      if (cycle - start > limit_cycles) fail($sformatf("BANK_STATUS stays %h", status));
    end
  endtask

  // Entry at every cycle offset of a train on two pairs of ports, ports 0 and 7 at even offsets and ports 3
  // and 4 at odd ones. One pair's writes go out while the other pair is still in hibernate.
  task automatic park_sweep();
    int pairs [2][2];
    pairs[0] = '{0, 7};
    pairs[1] = '{3, 4};
    for (int offset = 0; offset < MAX_PAYLOAD; offset += 2) begin
      for (int k = 0; k < 2; k++) begin
        wait_pair_direct(pairs[k][0], pairs[k][1], 4000);
        park_launch(pairs[k][0], pairs[k][1], offset + k);
      end
    end
    for (int k = 0; k < 2; k++) wait_pair_direct(pairs[k][0], pairs[k][1], 4000);
    for (int k = 0; k < 2; k++) begin
      wait_port_state(pairs[k][0], 0, 4000);
      wait_port_state(pairs[k][1], 0, 4000);
    end
  endtask

  task automatic wait_banks_free(input int limit_cycles);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      ahb_read(top_address(BANK_STATUS), status);
      if ((status[23:16] & ~status[15:8]) != 0) fail($sformatf("BANK_STATUS %h shows a bank draining that is not allocated", status));
      if (status[23:0] == 0) break;
      if (cycle - start > limit_cycles) fail($sformatf("BANK_STATUS stays %h", status));
    end
  endtask

  task automatic run_park();
    logic [31:0] status;
    longint drain_start;
    longint drain_end;
    real bound;

    watchdog_cycles = 40000;
    start_up();
    for (int port = 0; port < PORTS; port++) begin
      if (port == 0 || port == 3 || port == 4 || port == 7) begin
        device_stream(port, MAX_PAYLOAD);
        priority_port[port] = 1'b1;
      end else begin
        stream(port, 0);
        device_stream(port, 0);
      end
    end
    park_sweep();

    // Every port but 3 hibernated at full load fills its bank, and the banks go out lowest number first
    for (int port = 0; port < PORTS; port++) begin
      priority_port[port] = 1'b0;
      if (port != 3) stream(port, MAX_PAYLOAD);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (port != 3) ahb_write(port_address(port, CTRL), 32'h0000_000B);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (port != 3) wait_port_state(port, 3, 4000);
    end
    for (int port = 0; port < PORTS; port++) begin
      while (port != 3 && space_of(port) != 0) begin
        if (cycle > watchdog_cycles - 8000) fail($sformatf("bank of hibernated port %0d never filled", port));
        @(posedge core_clk);
      end
    end
    wait_cycles(40);
    expect_read(top_address(BANK_STATUS), 32'h00FF_FFFF, 32'h0000_7FF7, "BANK_STATUS with seven full banks");

    // Port 3 parks at full load while port 0's bank drains and takes bank 7, the one still free
    stream(3, MAX_PAYLOAD);
    ahb_write(port_address(0, CTRL), 32'h0000_000A);
    drain_start = -1;
    drain_end = -1;
    forever begin
      ahb_read(top_address(BANK_STATUS), status);
      if ((status[23:16] & ~status[15:8]) != 0) fail($sformatf("BANK_STATUS %h shows a bank draining that is not allocated", status));
      if (drain_start < 0 && status[16]) begin
        drain_start = cycle;
        ahb_write(port_address(3, CTRL), 32'h0000_000B);
      end
      if (drain_start >= 0 && !status[8]) begin
        drain_end = cycle;
        break;
      end
      if (cycle > watchdog_cycles - 6000) fail("port 0's bank never drained");
    end
    bound = real'(BANK_WORDS) / 0.61;
    $display("port 0 bank drained in %0d core cycles (bound %0.1f)", drain_end - drain_start, bound);
    if (real'(drain_end - drain_start) > bound) fail("drain of a full bank slower than 512 / 0.61 cycles");
    wait_port_state(3, 3, 4000);
    while (space_of(3) != 0) begin
      if (cycle > watchdog_cycles - 4000) fail("bank of hibernated port 3 never filled");
      @(posedge core_clk);
    end
    expect_read(top_address(BANK_STATUS), 32'h00FF_FFFF, 32'h0000_FEFE, "BANK_STATUS with port 3 parked in bank 7");

    // The seven full banks drain together
    stop_engine();
    for (int port = 1; port < PORTS; port++) ahb_write(port_address(port, CTRL), 32'h0000_000A);
    for (int port = 1; port < PORTS; port++) wait_port_state(port, 0, 4000);
    drain(4000);
    wait_banks_free(2000);
    check_host_error(32'h0);
    check_port_faults();
    check_nothing_lost();
  endtask

  task automatic run_full();
    longint counts [PORTS];
    int window;
    int others [6];

    window = 1000;
    watchdog_cycles = 12000;
    others = '{0, 1, 3, 4, 6, 7};
    hold_device_credit(2, 1'b1);
    hold_device_credit(5, 1'b1);
    start_up();
    for (int port = 0; port < PORTS; port++) device_stream(port, 0);

    // Fill ports 2 and 5
    priority_port[2] = 1'b1;
    priority_port[5] = 1'b1;
    stream(2, MAX_PAYLOAD);
    stream(5, MAX_PAYLOAD);
    while (space_of(2) != 0 || space_of(5) != 0) @(posedge core_clk);

    // Others stream at 0.5 words a cycle each, three words a beat
    for (int k = 0; k < 6; k++) begin
      stream(others[k], 0);
      pace[others[k]] = 2;
      pace_phase[others[k]] = k % 2;
    end
    wait_cycles(300);
    for (int port = 0; port < PORTS; port++) counts[port] = in_words[port];
    wait_cycles(window);
    if (space_of(2) != 0 || space_of(5) != 0) fail("held ports regained space while their devices withheld credit");
    for (int k = 0; k < 6; k++) begin
      longint taken;
      taken = in_words[others[k]] - counts[others[k]];
      $display("port %0d took %0d words in %0d cycles beside two full ports", others[k], taken, window);
      if (taken < window / 2 - 1) fail($sformatf("port %0d slowed to %0d words in %0d cycles beside full ports",
                                                others[k], taken, window));
    end

    // The two ports released and idle
    stop_at_boundary[2] = 1'b1;
    stop_at_boundary[5] = 1'b1;
    hold_device_credit(2, 1'b0);
    hold_device_credit(5, 1'b0);
    while (current_position[2] != 0 || current_position[5] != 0) @(posedge core_clk);
    for (int port = 0; port < PORTS; port++) counts[port] = in_words[port];
    wait_cycles(300);
    for (int k = 0; k < 6; k++) begin
      $display("port %0d took %0d words in 300 cycles with the other ports released", others[k],
               in_words[others[k]] - counts[others[k]]);
    end

    // Every port's replay timer: acknowledgements held on all links with REPLAY_TIMEOUT at 300
    stream(2, 0);
    stream(5, 0);
    for (int port = 0; port < PORTS; port++) ahb_write(port_address(port, REPLAY_TIMEOUT), 32'd300);
    for (int port = 0; port < PORTS; port++) hold_device_credit(port, 1'b1);
    wait_cycles(700);
    for (int port = 0; port < PORTS; port++) hold_device_credit(port, 1'b0);
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] replays;
      ahb_read(port_address(port, REPLAYS), replays);
      if (replays[15:0] == 0) fail($sformatf("port %0d started no replay with its acknowledgements held", port));
      ahb_write(port_address(port, REPLAY_TIMEOUT), 32'd1024);
    end

    stop_engine();
    drain(4000);
    nac_from_every_device();
    check_host_error(32'h0);
    check_port_faults();
    check_nothing_lost();
  endtask

  // Every device refuses one frame from the port as if corrupted and answers with a NAC, which the port
  // counts in NACS and IRQ_STATUS.nac_received before it replays the frame. One frame goes to each port, so
  // that no later frame arrives out of order, and the replay clears the NAC before the device would repeat it.
  task automatic nac_from_every_device();
    int unsigned sent_before [PORTS];
    longint start;
    for (int port = 0; port < PORTS; port++) begin
      ahb_write(port_address(port, IRQ_STATUS), 32'h02);
      sent_before[port] = device_nacs_sent[port];
      device_refuse[port] = 1;
    end
    wait_cycles(2);
    for (int port = 0; port < PORTS; port++) begin
      frame_length[port] = 4;
      frames_left[port] = 1;
      stop_at_boundary[port] = 1'b0;
      offer[port] = 1'b1;
    end
    start = cycle;
    for (int port = 0; port < PORTS; port++) begin
      while (device_nacs_sent[port] == sent_before[port]) begin
        if (cycle - start > 1000) fail($sformatf("device %0d never refused a frame with a NAC", port));
        @(posedge core_clk);
      end
    end
    drain(2000);
    for (int port = 0; port < PORTS; port++) begin
      expect_read(port_address(port, NACS), 32'hFFFF, device_nacs_sent[port], $sformatf("port %0d NACS against the NACs of its device", port));
      expect_read(port_address(port, IRQ_STATUS), 32'h02, 32'h02, $sformatf("port %0d IRQ_STATUS.nac_received", port));
    end
  endtask

  // Egress from a backlog: with host_out_ready held low, an inner and an outer port fill their RX queues with
  // 16-word frames from their devices. Once it rises, each must deliver one word a core cycle while the backlog
  // lasts. A link brings only about 0.61 words a cycle, so only a backlog shows an egress queue that is short of
  // its credit round trip. The 128-word queue with the link refilling it lasts about 215 cycles, hence the
  // window of 200.
  task automatic run_egress();
    int ports [2];
    int stable [2];
    int last_backlog [2];
    longint base [2];
    longint first [2];
    longint taken [2];
    int edges [2];
    int length;
    int window;
    int least;

    length = 16;
    window = 200;
    least = int'($ceil(0.99 * real'(window)));
    watchdog_cycles = 8000;
    ports = '{3, 6};
    out_hold = 1'b1;
    start_up();
    for (int k = 0; k < 2; k++) device_stream(ports[k], length);

    // Backlog complete once the credit stops the devices
    stable = '{0, 0};
    last_backlog = '{-1, -1};
    while (stable[0] < 200 || stable[1] < 200) begin
      @(negedge core_clk);
      for (int k = 0; k < 2; k++) begin
        stable[k] = device_backlog[ports[k]] == last_backlog[k] ? stable[k] + 1 : 0;
        last_backlog[k] = device_backlog[ports[k]];
      end
      if (cycle > 5000) fail("backlog never settled with host_out_ready held low");
    end
    for (int k = 0; k < 2; k++) begin
      $display("port %0d holds a backlog of %0d words", ports[k], last_backlog[k]);
      if (last_backlog[k] <= ulm_tb_pkg::RXQ_DEPTH - length) begin
        fail($sformatf("port %0d holds a backlog of %0d words only", ports[k], last_backlog[k]));
      end
      base[k] = out_words[ports[k]];
      first[k] = -1;
      edges[k] = 0;
    end

    // Words taken over the window that starts with each port's first word
    out_hold = 1'b0;
    while (edges[0] < window || edges[1] < window) begin
      @(negedge core_clk);
      for (int k = 0; k < 2; k++) begin
        if (first[k] < 0 && out_words[ports[k]] > base[k]) first[k] = cycle - 1;
        if (first[k] >= 0 && edges[k] < window) begin
          edges[k]++;
          if (edges[k] == window) taken[k] = out_words[ports[k]] - base[k];
        end
      end
      if (cycle > 6000) fail("egress of the backlog never started");
    end
    for (int k = 0; k < 2; k++) begin
      $display("port %0d delivered %0d words in %0d cycles from cycle %0d", ports[k], taken[k], window, first[k]);
      if (taken[k] < least) fail($sformatf("port %0d delivered %0d words in %0d cycles from its backlog",
                                           ports[k], taken[k], window));
    end

    drain(3000);
    check_host_error(32'h0);
    check_port_faults();
    check_nothing_lost();
  endtask

  // Close period: the engine acts on host_space seen eight cycles earlier
  task automatic run_close();
    int port;
    longint drop_cycle;
    longint words_before;
    bit was_open;

    port = 2;
    watchdog_cycles = 12000;
    start_up();
    for (int other = 0; other < PORTS; other++) begin
      stream(other, MAX_PAYLOAD);
      device_stream(other, MAX_PAYLOAD);
    end
    frame_length[port] = 0;
    priority_port[port] = 1'b1;
    space_delay[port] = 8;
    pace[port] = 2;
    wait_cycles(200);

    ahb_write(port_address(port, CTRL), 32'h0000_000B);
    wait_port_state(port, 3, 4000);
    wait_cycles(100);

    // Exit with a maximum-size frame under way
    // After an end of frame the engine waits for a host_space seen since, so a close in that gap finds no word
    // in flight. We start a 71-cycle frame as the write completes, and the close follows the write by about
    // 43 cycles, so it falls mid-frame whatever the lengths of the random frames before.
    frame_length[port] = MAX_PAYLOAD;
    stop_at_boundary[port] = 1'b1;
    while (current_position[port] != 0) @(posedge core_clk);
    ahb_write(port_address(port, CTRL), 32'h0000_000A);
    stop_at_boundary[port] = 1'b0;

    drop_cycle = -1;
    was_open = 1'b0;
    while (drop_cycle < 0) begin
      @(negedge core_clk);
      if (space_of(port) != 0) was_open = 1'b1;
      if (was_open && space_of(port) == 0) drop_cycle = cycle;
      if (cycle > watchdog_cycles - 3000) fail("host_space of the parked port never closed");
    end
    words_before = in_words[port];
    for (int k = 0; k < CLOSE_CYCLES + 8; k++) begin
      @(negedge core_clk);
      if (host_in_ready !== 1'b1) fail("host_in_ready fell during the close period");
      for (int other = 0; other < PORTS; other++) begin
        if (other != port && space_of(other) == 0) fail($sformatf("port %0d blocked during the close period", other));
      end
    end
    $display("%0d words sent to port %0d after its host_space closed", in_words[port] - words_before, port);
    if (in_words[port] == words_before) fail("no word was in flight when host_space closed");

    wait_port_state(port, 0, 4000);
    stop_engine();
    drain(4000);
    check_host_error(32'h0);
    check_port_faults();
    check_nothing_lost();
  endtask

  task automatic force_beat(input logic [3:0] lane_valid, input logic [11:0] ports, input logic [3:0] sof,
                            input logic [3:0] eof, input logic [255:0] data, input logic [3:0] drop);
    @(posedge core_clk);
    forced_lane_valid = lane_valid;
    forced_port = ports;
    forced_sof = sof;
    forced_eof = eof;
    forced_data = data;
    forced_drop_next = drop;
    forced_pending = 1'b1;
    while (forced_pending) @(posedge core_clk);
    while (!beat_taken) @(posedge core_clk);
  endtask

  // A word for a port whose bank is still being flushed or drained, after its close period, is dropped and
  // flags no_space. Twelve parked frames keep the drain going for well over 400 cycles.
  task automatic word_after_close(input int port);
    logic [255:0] data;
    logic [31:0] status;
    longint start;
    bit was_open;

    ahb_write(port_address(port, CTRL), 32'h0000_000B);
    wait_port_state(port, 3, 4000);
    frame_length[port] = MAX_PAYLOAD;
    frames_left[port] = 12;
    start_cycle[port] = 0;
    stop_at_boundary[port] = 1'b0;
    offer[port] = 1'b1;
    start = cycle;
    while (frames_left[port] != 0 || current_position[port] != 0) begin
      if (cycle - start > 2000) fail($sformatf("parked port %0d never took its frames", port));
      @(posedge core_clk);
    end
    offer[port] = 1'b0;

    ahb_write(port_address(port, CTRL), 32'h0000_000A);
    was_open = 1'b0;
    start = cycle;
    forever begin
      @(negedge core_clk);
      if (space_of(port) != 0) was_open = 1'b1;
      if (was_open && space_of(port) == 0) break;
      if (cycle - start > 4000) fail($sformatf("host_space of parked port %0d never closed", port));
    end
    wait_cycles(CLOSE_CYCLES + 8);
    data = '0;
    data[63:0] = word_data(port, 64'hFF_0009);
    force_beat(4'b0001, 12'(port), 4'b0001, 4'b0001, data, 4'b0001);
    ahb_read(top_address(BANK_STATUS), status);
    if (!status[port]) fail($sformatf("port %0d left its bank before the word after its close period", port));
    check_host_error(32'h2);
    ahb_write(top_address(HOST_ERROR), 32'h2);
    wait_port_state(port, 0, 4000);
    wait_banks_free(2000);
  endtask

  task automatic run_sameport();
    logic [255:0] data;
    int space_before;

    watchdog_cycles = 6000;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(20);
    core_rst_n = 1'b1;
    hresetn = 1'b1;

    // A word for a port without space is dropped
    while (host_in_ready !== 1'b1) @(posedge core_clk);
    if (space_of(6) != 0) fail("port 6 shows host_space before its link is up");
    data = '0;
    data[63:0] = word_data(6, 64'hFF_0000);
    force_beat(4'b0001, 12'd6, 4'b0001, 4'b0001, data, 4'b0001);
    wait_cycles(4);
    check_host_error(32'h2);
    ahb_write(top_address(HOST_ERROR), 32'h2);
    check_host_error(32'h0);

    // Settle every port at full space
    wait_links_up(4000);
    for (int port = 0; port < PORTS; port++) begin
      while (space_of(port) != BANK_WORDS) @(posedge core_clk);
    end

    // Three words for port 4 and one for port 1 in one beat
    data[63:0] = word_data(4, 64'hFF_0001);
    data[127:64] = word_data(1, 64'hFF_0002);
    data[191:128] = word_data(4, 64'hFF_0003);
    data[255:192] = word_data(4, 64'hFF_0004);
    space_before = space_of(4);
    force_beat(4'b1111, {3'd4, 3'd4, 3'd1, 3'd4}, 4'b1111, 4'b1111, data, 4'b1100);
    @(negedge core_clk);
    if (space_of(4) != space_before - 1) fail($sformatf("host_space of port 4 went from %0d to %0d for one kept word",
                                                  space_before, space_of(4)));
    ahb_write(top_address(TOP_IRQ_ENABLE), 32'h100);
    check_host_error(32'h1);
    expect_read(top_address(TOP_IRQ_STATUS), 32'h100, 32'h100, "TOP_IRQ_STATUS.host_error");
    if (irq !== 1'b1) fail("irq low with HOST_ERROR set and enabled");
    ahb_write(top_address(HOST_ERROR), 32'h0);
    check_host_error(32'h1);
    ahb_write(top_address(HOST_ERROR), 32'h1);
    check_host_error(32'h0);
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq high after HOST_ERROR was cleared");

    // Same-port beat between the frames of running traffic
    for (int port = 0; port < PORTS; port++) begin
      stream(port, 0);
      device_stream(port, 0);
    end
    wait_cycles(300);
    stop_engine();
    while (space_of(5) == 0 || space_of(0) == 0) @(posedge core_clk);
    data[63:0] = word_data(5, 64'hFF_0005);
    data[127:64] = word_data(5, 64'hFF_0006);
    data[191:128] = word_data(0, 64'hFF_0007);
    data[255:192] = word_data(0, 64'hFF_0008);
    force_beat(4'b1111, {3'd0, 3'd0, 3'd5, 3'd5}, 4'b1111, 4'b1111, data, 4'b1010);
    check_host_error(32'h1);
    ahb_write(top_address(HOST_ERROR), 32'h1);
    ahb_write(top_address(TOP_IRQ_ENABLE), 32'h0);
    word_after_close(0);

    drain(3000);
    check_host_error(32'h0);
    check_port_faults();
    check_nothing_lost();
  endtask

  // Each device ends one frame with a trailer whose byte 1 flag is set. The port must take it as a bad word,
  // not as the trailer, and drop the frame, which the device then replays.
  task automatic flagged_trailer_on_every_port();
    logic [31:0] nacs_before [PORTS];
    longint start;
    for (int port = 0; port < PORTS; port++) begin
      ahb_write(port_address(port, IRQ_STATUS), 32'h40);
      ahb_read(port_address(port, NACS), nacs_before[port]);
      device_flagged_trailers[port] = 1;
      device_stream(port, 0);
    end
    wait_cycles(2);
    start = cycle;
    for (int port = 0; port < PORTS; port++) begin
      while (device_flagged_left[port] != 0) begin
        if (cycle - start > 2000) fail($sformatf("device %0d never sent its flagged trailer", port));
        @(posedge core_clk);
      end
    end
    wait_cycles(300);
    drain(4000);
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] nacs;
      expect_read(port_address(port, IRQ_STATUS), 32'h40, 32'h40,
                  $sformatf("port %0d IRQ_STATUS.bad_word after a trailer with a flag on byte 1", port));
      ahb_read(port_address(port, NACS), nacs);
      if (nacs[31:16] == nacs_before[port][31:16]) begin
        fail($sformatf("port %0d sent no NAC for a frame ended by a trailer with a flag on byte 1", port));
      end
    end
  endtask

  task automatic run_shortframes();
    int port;
    int expected;
    int frames_parked;

    port = 2;
    watchdog_cycles = 20000;
    out_random_ready = 1'b1;
    start_up();
    for (int other = 0; other < PORTS; other++) begin
      device_stream(other, 0);
      device_errors[other] = 1'b1;
      device_nacs_ok[other] = 1'b1;
      device_corrupt[other] = 2;
      device_bad_in_frame[other] = 1;
      if (other != port) begin
        stream(other, other < 2 ? 1 : 0);
      end
    end
    ahb_write(port_address(port, CTRL), 32'h0000_000B);
    wait_port_state(port, 3, 4000);
    @(negedge core_clk);
    if (space_of(port) != BANK_WORDS) fail($sformatf("parked port shows %0d words, not an empty bank", space_of(port)));

    // 100 two-word frames, 32 of them parked
    frame_length[port] = 2;
    frames_left[port] = 100;
    priority_port[port] = 1'b1;
    offer[port] = 1'b1;
    stop_at_boundary[port] = 1'b0;
    for (int k = 0; k < 200; k++) begin
      @(negedge core_clk);
      frames_parked = int'(in_words[port]) / 2;
      expected = (in_words[port] % 2 == 0 && frames_parked >= BANK_FRAMES) ? 0 : BANK_WORDS - int'(in_words[port]);
      if (space_of(port) != expected) begin
        fail($sformatf("parked port shows %0d words after %0d words in %0d frames, expected %0d", space_of(port),
                       in_words[port], frames_parked, expected));
      end
    end
    if (in_words[port] != 2 * BANK_FRAMES) fail($sformatf("%0d words parked, expected %0d", in_words[port], 2 * BANK_FRAMES));

    ahb_write(port_address(port, CTRL), 32'h0000_000A);
    wait_port_state(port, 0, 4000);
    while (frames_left[port] != 0 || current_position[port] != 0) @(posedge core_clk);
    stop_engine();
    drain(4000);
    if (device_committed[port] != 100) begin
      fail($sformatf("device %0d committed %0d frames of 100", port, device_committed[port]));
    end

    // Each device's two corrupted frames are dropped, counted and replayed, and its frame cut by a bad word
    // is dropped without a CRC check and replayed
    for (int other = 0; other < PORTS; other++) begin
      expect_read(port_address(other, CRC_ERRORS), 32'hFFFF, device_crc_errors[other], "CRC_ERRORS against corrupted frames");
      expect_read(port_address(other, IRQ_STATUS), 32'h40, 32'h40, "IRQ_STATUS.bad_word after a bad word in a frame");
    end
    flagged_trailer_on_every_port();

    // Every port parked at once: each takes a bank, and every bank fills its frame table with 2-word frames
    for (int other = 0; other < PORTS; other++) ahb_write(port_address(other, CTRL), 32'h0000_000B);
    for (int other = 0; other < PORTS; other++) wait_port_state(other, 3, 4000);
    begin
      longint words_before [PORTS];
      int parked;
      bit full;
      for (int other = 0; other < PORTS; other++) begin
        words_before[other] = in_words[other];
        frame_length[other] = 2;
        frames_left[other] = BANK_FRAMES + 8;
        priority_port[other] = 1'b0;
        stop_at_boundary[other] = 1'b0;
        offer[other] = 1'b1;
      end
      full = 1'b0;
      for (int k = 0; k < 3000 && !full; k++) begin
        @(negedge core_clk);
        full = 1'b1;
        for (int other = 0; other < PORTS; other++) begin
          parked = int'(in_words[other] - words_before[other]);
          expected = (parked % 2 == 0 && parked / 2 >= BANK_FRAMES) ? 0 : BANK_WORDS - parked;
          if (space_of(other) != expected) begin
            fail($sformatf("parked port %0d shows %0d words after %0d parked words, expected %0d", other,
                           space_of(other), parked, expected));
          end
          full = full && expected == 0;
        end
      end
      if (!full) fail("banks of the parked ports never filled");
    end
    expect_read(top_address(BANK_STATUS), 32'h0000_FFFF, 32'h0000_FFFF, "BANK_STATUS with every port parked");

    // Lanes come back from hibernate with the other lane ahead
    for (int other = 0; other < PORTS; other++) device_lanes_swapped[other] = 1'b1;
    for (int other = PORTS - 1; other >= 0; other--) begin
      logic [31:0] status;
      ahb_write(port_address(other, CTRL), 32'h0000_000A);
      do begin
        ahb_read(top_address(BANK_STATUS), status);
        if ((status[23:16] & ~status[15:8]) != 0) fail($sformatf("BANK_STATUS %h shows a bank draining that is not allocated", status));
      end while (status[other] || $countones(status[15:8]) > other);
    end
    for (int other = 0; other < PORTS; other++) wait_port_state(other, 0, 6000);
    allowed_faults = IRQ_CRC_ERROR | 32'h0000_0040;
    relock_after_lone_align();
    for (int other = 0; other < PORTS; other++) begin
      while (frames_left[other] != 0 || current_position[other] != 0) @(posedge core_clk);
    end

    // Every port parked again with one-word frames: a frame that starts and ends in one word takes a word
    // and a table entry, and host_space must show the bank's free words in the cycle after each such frame,
    // and 0 once the 32 entries are used
    for (int other = 0; other < PORTS; other++) ahb_write(port_address(other, CTRL), 32'h0000_000B);
    for (int other = 0; other < PORTS; other++) wait_port_state(other, 3, 4000);
    begin
      longint words_before [PORTS];
      int parked;
      bit full;
      for (int other = 0; other < PORTS; other++) begin
        words_before[other] = in_words[other];
        frame_length[other] = 1;
        frames_left[other] = BANK_FRAMES + 4;
        stop_at_boundary[other] = 1'b0;
        offer[other] = 1'b1;
      end
      full = 1'b0;
      for (int k = 0; k < 1000 && !full; k++) begin
        @(negedge core_clk);
        full = 1'b1;
        for (int other = 0; other < PORTS; other++) begin
          parked = int'(in_words[other] - words_before[other]);
          expected = parked >= BANK_FRAMES ? 0 : BANK_WORDS - parked;
          if (space_of(other) != expected) begin
            fail($sformatf("parked port %0d shows %0d words after %0d one-word frames, expected %0d", other,
                           space_of(other), parked, expected));
          end
          full = full && expected == 0;
        end
      end
      if (!full) fail("frame tables of the parked ports never filled with one-word frames");
    end
    for (int other = 0; other < PORTS; other++) ahb_write(port_address(other, CTRL), 32'h0000_000A);
    for (int other = 0; other < PORTS; other++) wait_port_state(other, 0, 6000);
    for (int other = 0; other < PORTS; other++) begin
      while (frames_left[other] != 0 || current_position[other] != 0) @(posedge core_clk);
    end
    stop_engine();
    drain(6000);
    wait_banks_free(2000);

    check_host_error(32'h0);
    check_port_faults();
    check_nothing_lost();
  endtask

  // hresetn while a port register read waits, then a read in the first hclk cycle after it
  task automatic hclk_reset_during_access(input int port, input int delay);
    ahb_reset_expected = 1'b1;
    fork
      begin
        logic [31:0] unused;
        bit error;
        ahb_access(1'b0, port_address(port, STATUS), 3'd2, 32'd0, unused, error);
      end
    join_none
    repeat (delay) @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.3);
    apply_hclk_reset(4);
    ahb_reset_expected = 1'b0;
    expect_read(port_address(port, REPLAY_TIMEOUT), 32'hFFFF, 32'h0500 + port, "REPLAY_TIMEOUT after hresetn");
  endtask

  logic [63:0] register_table [32];

  task automatic run_ahb();

    watchdog_cycles = 16000;
    start_up();
    for (int port = 0; port < PORTS; port++) begin
      stream(port, 0);
      device_stream(port, 0);
      device_errors[port] = 1'b1;
    end

    // Top registers
    expect_read(top_address(TOP_ID), 32'hFFFF_FFFF, TOP_ID_VALUE, "TOP_ID");
    expect_read(32'hFFFF_F080 | top_address(TOP_ID), 32'hFFFF_FFFF, TOP_ID_VALUE, "TOP_ID through ignored address bits");
    expect_read(top_address(TOP_IRQ_STATUS), 32'h1FF, 32'h0, "TOP_IRQ_STATUS");
    ahb_write(top_address(TOP_IRQ_STATUS), 32'h1FF);
    expect_read(top_address(TOP_IRQ_STATUS), 32'h1FF, 32'h0, "TOP_IRQ_STATUS after a write");
    expect_read(top_address(TOP_IRQ_ENABLE), 32'hFFFF_FFFF, 32'h0, "TOP_IRQ_ENABLE at reset");
    ahb_write(top_address(TOP_IRQ_ENABLE), 32'h1FF);
    expect_read(top_address(TOP_IRQ_ENABLE), 32'hFFFF_FFFF, 32'h1FF, "TOP_IRQ_ENABLE");
    ahb_write(top_address(TOP_IRQ_ENABLE), 32'h0A5);
    expect_read(top_address(TOP_IRQ_ENABLE), 32'hFFFF_FFFF, 32'h0A5, "TOP_IRQ_ENABLE");
    ahb_write(top_address(TOP_IRQ_ENABLE), 32'h0);
    expect_read(top_address(TOP_IRQ_ENABLE), 32'hFFFF_FFFF, 32'h0, "TOP_IRQ_ENABLE");
    expect_read(top_address(HOST_ERROR), 32'h3, 32'h0, "HOST_ERROR");
    expect_read(top_address(BANK_STATUS), 32'h00FF_FFFF, 32'h0, "BANK_STATUS");

    // Port registers of every port, every index on the outer two
    foreach (register_table[index]) register_table[index] = 64'hBAD0_BAD0_BAD0_BAD0;
    $readmemh("tests/cases/top_port_registers.hex", register_table);
    foreach (register_table[index]) begin
      if (register_table[index] == 64'hBAD0_BAD0_BAD0_BAD0) fail("tests/cases/top_port_registers.hex incomplete");
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < (port == 0 || port == PORTS - 1 ? 32 : FRAMES + 2); index++) begin
        expect_read(port_address(port, index), register_table[index][63:32], register_table[index][31:0],
                    $sformatf("port %0d register %0d at reset", port, index));
      end
      ahb_write(port_address(port, IRQ_ENABLE), 32'h5A);
      expect_read(port_address(port, IRQ_ENABLE), 32'hFF, 32'h5A, "IRQ_ENABLE");
      ahb_write(port_address(port, IRQ_ENABLE), 32'h0);
      ahb_write(port_address(port, REPLAY_TIMEOUT), 32'h0500 + port);
      expect_read(port_address(port, REPLAY_TIMEOUT), 32'hFFFF, 32'h0500 + port, "REPLAY_TIMEOUT");
      ahb_write(port_address(port, AFC_TIMEOUT), 32'h0100 + port);
      expect_read(32'h0000_0080 | port_address(port, AFC_TIMEOUT), 32'hFFFF, 32'h0100 + port, "AFC_TIMEOUT with bit 7 set");
      ahb_write(port_address(port, CRC_ERRORS), 32'hFFFF);
      expect_read(port_address(port, CRC_ERRORS), 32'hFFFF, 32'h0, "CRC_ERRORS after a write");
      ahb_write(port_address(port, 17), 32'hFFFF_FFFF);
      expect_read(port_address(port, 17), 32'hFFFF_FFFF, 32'h0, "index 17 without a register");
      expect_error(1'b0, port_address(port, CTRL), 3'd1, "halfword read");
    end

    // ERROR responses
    for (int block = PORTS + 1; block < 16; block++) begin
      expect_error(1'b0, 32'(block << 8), 3'd2, "read outside the map");
      expect_error(1'b1, 32'(block << 8) | 32'h8, 3'd2, "write outside the map");
    end
    expect_error(1'b0, top_address(TOP_ID), 3'd0, "byte read");
    expect_error(1'b0, top_address(TOP_ID), 3'd3, "doubleword read");
    expect_error(1'b1, top_address(TOP_IRQ_ENABLE), 3'd1, "halfword write");
    expect_error(1'b1, top_address(TOP_IRQ_ENABLE) | 32'h2, 3'd2, "misaligned write");
    expect_read(top_address(TOP_IRQ_ENABLE), 32'hFFFF_FFFF, 32'h0, "TOP_IRQ_ENABLE after refused writes");
    expect_error(1'b1, port_address(3, IRQ_ENABLE), 3'd0, "byte write to a port");
    expect_read(port_address(3, IRQ_ENABLE), 32'hFF, 32'h0, "IRQ_ENABLE after a refused write");

    // hresetn alone, at each hclk cycle of a port register read
    for (int delay = 0; delay < 8; delay++) begin
      hclk_reset_during_access(delay % PORTS, delay);
    end
    for (int port = 0; port < PORTS; port++) begin
      expect_read(port_address(port, AFC_TIMEOUT), 32'hFFFF, 32'h0100 + port, "AFC_TIMEOUT after hresetn");
      expect_read(port_address(port, STATUS), 32'h7F, 32'h71, "STATUS after hresetn");
    end
    expect_read(top_address(TOP_ID), 32'hFFFF_FFFF, TOP_ID_VALUE, "TOP_ID after hresetn");

    stop_engine();
    drain(3000);
    check_host_error(32'h0);
    check_port_faults();
    check_nothing_lost();
  endtask

  // hresetn alone over the given number of hclk edges, released just after the last of them (edge 0)
  task automatic pulse_hresetn(input int edges);
    @(posedge hclk);
    #(hclk_period_ns * 0.1);
    hresetn = 1'b0;
    repeat (edges) @(posedge hclk);
    #(hclk_period_ns * 0.1);
    hresetn = 1'b1;
  endtask

  // A single transfer whose address phase is sampled at edge 2, the first edge at which a master that leaves
  // the same reset at edge 1 can present one. HREADY is high after reset, so the master does not look at it
  // in that address phase; wait states in the data phase are allowed.
  task automatic access_after_hresetn(input bit write, input logic [31:0] address, input logic [31:0] write_data,
                                      output logic [31:0] read_data);
    int waits;
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1'b1;
    pulse_hresetn(4);

    @(posedge hclk);
    #(hclk_period_ns * 0.1);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;

    @(posedge hclk);
    #(hclk_period_ns * 0.1);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? write_data : 32'hDEAD_BEEF;

    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      waits++;
      if (waits > 64) fail($sformatf("transfer to %h at edge 2 after hresetn never completed", address));
      @(posedge hclk);
    end
    if (hresp !== 1'b0) fail($sformatf("transfer to %h at edge 2 after hresetn answered hresp %b", address, hresp));
    read_data = hrdata;
    $display("%0s of %h at edge 2 after hresetn: %0d wait states, hrdata %h", write ? "write" : "read", address,
             waits, read_data);
    ahb_busy = 1'b0;
  endtask

  task automatic run_ahbreset();
    logic [31:0] data;

    watchdog_cycles = 4000;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(20);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    wait_cycles(100);
    expect_read(port_address(2, AFC_TIMEOUT), 32'hFFFF, 32'd256, "AFC_TIMEOUT of port 2 at reset");

    // Writes and reads in the first cycle after hresetn alone
    access_after_hresetn(1'b1, port_address(2, AFC_TIMEOUT), 32'd600, data);
    expect_read(port_address(2, AFC_TIMEOUT), 32'hFFFF, 32'd600, "AFC_TIMEOUT of port 2 written at edge 2 after hresetn");
    access_after_hresetn(1'b1, top_address(TOP_IRQ_ENABLE), 32'h1A5, data);
    expect_read(top_address(TOP_IRQ_ENABLE), 32'hFFFF_FFFF, 32'h1A5, "TOP_IRQ_ENABLE written at edge 2 after hresetn");
    access_after_hresetn(1'b0, top_address(TOP_ID), 32'd0, data);
    if (data !== TOP_ID_VALUE) fail($sformatf("TOP_ID read at edge 2 after hresetn returns %h", data));
    access_after_hresetn(1'b0, port_address(2, AFC_TIMEOUT), 32'd0, data);
    if (data !== 32'd600) fail($sformatf("AFC_TIMEOUT of port 2 read at edge 2 after hresetn returns %h", data));
    ahb_write(top_address(TOP_IRQ_ENABLE), 32'h0);

    // IDLE in reset and at edge 1, BUSY at edges 2 and 3, IDLE at edges 4 and 5, each a write to port 2 that
    // must not act; hreadyout is watched in reset by the AHB-Lite monitor
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1'b1;
    @(posedge hclk);
    #(hclk_period_ns * 0.1);
    hsel = 1'b1;
    htrans = 2'b00;
    haddr = port_address(2, AFC_TIMEOUT);
    hwrite = 1'b1;
    hwdata = 32'h0BAD;
    pulse_hresetn(6);
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b and hresp %b at edge %0d after hresetn, IDLE and BUSY transfers only",
                       hreadyout, hresp, edge_index));
      end
      #(hclk_period_ns * 0.1);
      htrans = edge_index == 1 || edge_index == 2 ? 2'b01 : 2'b00;
      hsel = edge_index < 5;
    end
    ahb_busy = 1'b0;
    expect_read(port_address(2, AFC_TIMEOUT), 32'hFFFF, 32'd600, "AFC_TIMEOUT of port 2 after IDLE and BUSY writes");

    // IDLE and BUSY right behind a port register write, in the address phase that its wait states hold
    ahb_busy = 1'b1;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = port_address(2, REPLAY_TIMEOUT);
    hwrite = 1'b1;
    @(posedge hclk);
    #(hclk_period_ns * 0.1);
    htrans = 2'b01;
    haddr = port_address(2, AFC_TIMEOUT);
    hwdata = 32'd700;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #(hclk_period_ns * 0.1);
    htrans = 2'b00;
    hwdata = 32'h0BAD;
    repeat (2) @(posedge hclk);
    #(hclk_period_ns * 0.1);
    hsel = 1'b0;
    @(posedge hclk);
    ahb_busy = 1'b0;
    expect_read(port_address(2, REPLAY_TIMEOUT), 32'hFFFF, 32'd700, "REPLAY_TIMEOUT of port 2 ahead of IDLE and BUSY");
    expect_read(port_address(2, AFC_TIMEOUT), 32'hFFFF, 32'd600, "AFC_TIMEOUT of port 2 after IDLE and BUSY writes");
    check_host_error(32'h0);
  endtask

  task automatic run_resets();
    logic [31:0] status;
    logic [7:0] init_counts [PORTS];
    watchdog_cycles = 16000;

    // Both resets at their minimum length from the random start state
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        hresetn = 1'b1;
      end
    join
    for (int port = 0; port < PORTS; port++) stream(port, 0);
    expect_read(port_address(5, CTRL), 32'h7F, 32'h0A, "CTRL in the first hclk cycle after both resets");
    wait_links_up(4000);
    for (int port = 0; port < PORTS; port++) device_stream(port, 0);
    wait_cycles(400 + $urandom_range(200));

    // core_rst_n alone in mid-traffic, the devices keep running; STATUS.init_count steps once
    for (int port = 0; port < PORTS; port++) begin
      ahb_read(port_address(port, STATUS), status);
      init_counts[port] = status[15:8];
    end
    ahb_write(port_address(1, REPLAY_TIMEOUT), 32'h0777);
    apply_core_reset(16);
    expect_read(port_address(1, REPLAY_TIMEOUT), 32'hFFFF, 32'd1024, "REPLAY_TIMEOUT in the first hclk cycle after core_rst_n");
    wait_links_up(4000);
    for (int port = 0; port < PORTS; port++) begin
      expect_read(port_address(port, STATUS), 32'hFF01, {16'h0, 8'(init_counts[port] + 8'd1), 8'h01},
                  "STATUS after core_rst_n");
    end
    wait_cycles(400 + $urandom_range(200));

    // Each lane of every port down and up again in traffic; the ALIGN burst must relock with no fault
    for (int port = 0; port < PORTS; port++) ahb_write(port_address(port, IRQ_STATUS), 32'hFF);
    for (int port = 0; port < PORTS; port++) begin
      device_tolerant[port] = 1'b1;
      device_lanes_down[port] = 1'b1;
    end
    for (int port = 0; port < PORTS; port++) wait (!device_lanes_down[port]);
    wait_cycles(400);
    for (int port = 0; port < PORTS; port++) begin
      expect_read(port_address(port, STATUS), 32'h71, 32'h71, "STATUS after both lanes went down and up");
      expect_read(port_address(port, IRQ_STATUS), 32'h18, 32'h0, "deskew_fault and eb_overflow after the lanes went down and up");
    end
    allowed_faults = IRQ_CRC_ERROR | 32'h0000_0040;
    relock_after_lone_align();

    // Every port parks in traffic until its bank is half full and then leaves hibernate. The TX FIFO takes
    // only a few words, so every bank then drains at the rate of its link, one read issued after another
    for (int port = 0; port < PORTS; port++) ahb_write(port_address(port, CTRL), 32'h0000_000B);
    for (int port = 0; port < PORTS; port++) wait_port_state(port, 3, 4000);
    for (int port = 0; port < PORTS; port++) begin
      longint start;
      start = cycle;
      while (space_of(port) > BANK_WORDS / 2) begin
        if (cycle - start > 3000) fail($sformatf("bank of parked port %0d never half filled", port));
        @(posedge core_clk);
      end
    end
    for (int port = 0; port < PORTS; port++) ahb_write(port_address(port, CTRL), 32'h0000_000A);
    begin
      longint start;
      start = cycle;
      do begin
        if (cycle - start > 3000) fail($sformatf("the eight banks never drained together, BANK_STATUS %h", status));
        ahb_read(top_address(BANK_STATUS), status);
      end while (status[23:16] != 8'hFF);
    end
    wait_cycles(100);

    // Both resets together in mid-traffic, while every bank drains
    fork
      apply_core_reset(16);
      begin
        ahb_reset_expected = 1'b1;
        apply_hclk_reset(4);
        ahb_reset_expected = 1'b0;
      end
    join
    expect_read(port_address(6, CTRL), 32'h7F, 32'h0A, "CTRL in the first hclk cycle after both resets");
    wait_links_up(4000);
    wait_cycles(400);

    // The reset left no bank counting a read: every port parks again, and every bank must drain and be freed
    for (int port = 0; port < PORTS; port++) ahb_write(port_address(port, CTRL), 32'h0000_000B);
    for (int port = 0; port < PORTS; port++) wait_port_state(port, 3, 4000);
    wait_cycles(100);
    for (int port = 0; port < PORTS; port++) begin
      if (space_of(port) == BANK_WORDS) fail($sformatf("parked port %0d took no word into its bank", port));
      ahb_write(port_address(port, CTRL), 32'h0000_000A);
    end
    for (int port = 0; port < PORTS; port++) wait_port_state(port, 0, 4000);
    wait_banks_free(2000);

    stop_engine();
    drain(4000);
    check_host_error(32'h0);
    check_port_faults();
  endtask

  // Lane ALIGN on both lanes every 16 scan_clk cycles, and IDLE words between them
  localparam int BENCH_ALIGN_PERIOD = 16;

  // One port of each pair of partitions, each pair taking the core reset through its own flop
  localparam int PAIR_PORTS [4] = '{0, 3, 4, 7};

  task automatic run_testmode();
    int count;

    watchdog_cycles = 10000;
    phy_from_bench = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      device_tolerant[port] = 1'b1;
      bench_lane_up[port] = 2'b11;
    end
    fork
      forever begin
        @(negedge scan_clk);
        if (count % BENCH_ALIGN_PERIOD == 0) begin
          bench_lane[0] = {4'hF, {4{ulm_tb_pkg::KIND_ALIGN}}};
          bench_lane[1] = {4'hF, {4{ulm_tb_pkg::KIND_ALIGN}}};
        end else begin
          bench_lane[0] = {4'h1, 24'h0, ulm_tb_pkg::KIND_IDLE};
          bench_lane[1] = {4'h0, 32'h0};
        end
        count++;
      end
    join_none

    core_rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(20);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    ahb_write(top_address(TOP_IRQ_ENABLE), 32'h0FF);
    for (int port = 0; port < PORTS; port++) ahb_write(port_address(port, IRQ_ENABLE), 32'h18);

    // Into test mode between two scan_clk edges; every lane locks on the bench's ALIGN words
    @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (4 * BENCH_ALIGN_PERIOD) @(posedge scan_clk);
    for (int port = 0; port < PORTS; port++) begin
      expect_read(port_address(port, STATUS), 32'h10, 32'h10, "deskew_locked in test mode");
      ahb_write(port_address(port, IRQ_STATUS), 32'hFF);
    end
    repeat (2) @(posedge scan_clk);
    if (irq !== 1'b0) fail("irq high in test mode after the faults of the mode change were cleared");

    // Both reset inputs asserted: the synchronized resets stay released, so every pair of partitions keeps
    // the enables written above
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge scan_clk);
    if (host_in_ready !== 1'b1) fail("host_in_ready low with core_rst_n asserted in test mode");
    expect_read(top_address(TOP_IRQ_ENABLE), 32'hFFFF_FFFF, 32'h0FF, "TOP_IRQ_ENABLE with both resets asserted in test mode");
    foreach (PAIR_PORTS[k]) begin
      expect_read(port_address(PAIR_PORTS[k], IRQ_ENABLE), 32'hFF, 32'h18, "IRQ_ENABLE with both resets asserted in test mode");
    end

    // A lane-up pulse between two scan_clk edges reaches only the lane's reset synchronizer, which holds
    // its reset released, so the lane keeps its place against the other lane
    for (int lane = 0; lane < 2; lane++) begin
      @(negedge scan_clk);
      #(SCAN_PERIOD_NS * 0.1);
      for (int port = 0; port < PORTS; port++) bench_lane_up[port][lane] = 1'b0;
      #(SCAN_PERIOD_NS * 0.2);
      for (int port = 0; port < PORTS; port++) bench_lane_up[port][lane] = 1'b1;
      repeat (3 * BENCH_ALIGN_PERIOD) @(posedge scan_clk);
      if (irq !== 1'b0) begin
        logic [31:0] status;
        ahb_read(top_address(TOP_IRQ_STATUS), status);
        fail($sformatf("lane %0d lost its place after a lane-up pulse in test mode, TOP_IRQ_STATUS %h", lane, status));
      end
    end
  endtask

  initial begin
    #(0.01);
    case (test_name)
      "workload": run_workload();
      "park": run_park();
      "full": run_full();
      "close": run_close();
      "sameport": run_sameport();
      "shortframes": run_shortframes();
      "ahb": run_ahb();
      "ahbreset": run_ahbreset();
      "resets": run_resets();
      "testmode": run_testmode();
      "egress": run_egress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    ulm_tb_pkg::test_name = test_name;
    ulm_tb_pkg::finish_run();
  end
endmodule
