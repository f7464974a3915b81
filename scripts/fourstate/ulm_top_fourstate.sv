// Four-state run of the top and its eight partitions: no control output unknown after reset
module ulm_top_fourstate;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.8888;
  localparam real SYMBOL_PERIOD = 1.3717;
  localparam real HCLK_PERIOD = 4.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int HRESET_CYCLES = 4;
  localparam logic [7:0] KIND_INIT_REQ = 8'h3C;

  int cycles = 2000;
  int unknown = 0;
  int samples = 0;
  int init_words = 0;
  int reads = 0;
  logic checking = 1'b0;

  // One report line for each unknown output, up to twenty
  `define KNOWN(sig) \
    begin \
      samples++; \
      if (^(sig) === 1'bx) begin \
        unknown++; \
        if (unknown <= 20) $display("fourstate: unknown %s = %b at %0.3f ns", `"sig`", sig, $realtime); \
      end \
    end

  // Clocks, free-running from time 0 with unrelated phases
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial #1.3 forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Host side at rest, AHB-Lite driven by the access tasks below
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         host_in_valid = 1'b0;
  logic [3:0]   host_in_lane_valid = '0;
  logic [11:0]  host_in_port = '0;
  logic [3:0]   host_in_sof = '0;
  logic [3:0]   host_in_eof = '0;
  logic [255:0] host_in_data = '0;
  logic         host_out_ready = 1'b1;
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = 3'd0;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;

  logic         host_in_ready;
  logic [79:0]  host_space;
  logic         host_out_valid;
  logic [3:0]   host_out_lane_valid;
  logic [11:0]  host_out_port;
  logic [3:0]   host_out_sof;
  logic [3:0]   host_out_eof;
  logic [255:0] host_out_data;
  logic [3:0]   host_out_error;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;
  logic [71:0]  scan_out;

  // The only slave on the bus
  assign hready = hreadyout;

  // Each port: its clocks, both RX lanes up sending lane ALIGN words, and the checks of its PHY outputs.
  // The TX lanes carry a symbol every clock, so data and flags are always checked. An INIT_REQ carries
  // STATUS.init_count, which has no reset by specification: its number and CRC bytes are masked.
  `define PORT(N, TX_PHASE, RX0_PHASE, RX1_PHASE) \
    logic        p``N``_tx_symclk = 1'b0; \
    logic        p``N``_rx_symclk0 = 1'b0; \
    logic        p``N``_rx_symclk1 = 1'b0; \
    logic [31:0] p``N``_rmmi_rx0_data = 32'hF7F7F7F7; \
    logic [31:0] p``N``_rmmi_rx1_data = 32'hF7F7F7F7; \
    logic [3:0]  p``N``_rmmi_rx0_ctrl = 4'b1111; \
    logic [3:0]  p``N``_rmmi_rx1_ctrl = 4'b1111; \
    logic        p``N``_phy_hibern8_ack = 1'b0; \
    logic [1:0]  p``N``_phy_rx_lane_up = 2'b11; \
    logic [31:0] p``N``_rmmi_tx0_data; \
    logic [31:0] p``N``_rmmi_tx1_data; \
    logic [3:0]  p``N``_rmmi_tx0_ctrl; \
    logic [3:0]  p``N``_rmmi_tx1_ctrl; \
    logic        p``N``_phy_hibern8_req; \
    logic [2:0]  p``N``_phy_gear; \
    logic [31:0] p``N``_tx0_known; \
    logic [31:0] p``N``_tx1_known; \
    initial #(TX_PHASE) forever #(SYMBOL_PERIOD / 2) p``N``_tx_symclk = ~p``N``_tx_symclk; \
    initial #(RX0_PHASE) forever #(SYMBOL_PERIOD / 2) p``N``_rx_symclk0 = ~p``N``_rx_symclk0; \
    initial #(RX1_PHASE) forever #(SYMBOL_PERIOD / 2) p``N``_rx_symclk1 = ~p``N``_rx_symclk1; \
    always @(negedge core_clk) begin \
      if (checking) begin \
        `KNOWN(p``N``_phy_hibern8_req) \
        `KNOWN(p``N``_phy_gear) \
      end \
    end \
    always @(negedge p``N``_tx_symclk) begin \
      if (checking) begin \
        `KNOWN(p``N``_rmmi_tx0_ctrl) \
        `KNOWN(p``N``_rmmi_tx1_ctrl) \
        p``N``_tx0_known = p``N``_rmmi_tx0_data; \
        p``N``_tx1_known = p``N``_rmmi_tx1_data; \
        if (p``N``_rmmi_tx0_ctrl === 4'b0001 && p``N``_rmmi_tx0_data[7:0] === KIND_INIT_REQ) begin \
          init_words++; \
          p``N``_tx0_known[12:8] = '0; \
          p``N``_tx1_known[31:16] = '0; \
        end \
        `KNOWN(p``N``_tx0_known) \
        `KNOWN(p``N``_tx1_known) \
      end \
    end

  `PORT(0, 0.17, 0.41, 0.76)
  `PORT(1, 0.29, 0.53, 0.98)
  `PORT(2, 0.05, 0.62, 1.11)
  `PORT(3, 0.38, 0.12, 0.87)
  `PORT(4, 0.23, 0.95, 0.31)
  `PORT(5, 0.47, 0.66, 1.19)
  `PORT(6, 0.11, 0.84, 0.58)
  `PORT(7, 0.35, 0.27, 1.02)

  ulm_top dut (.*);

  // Core-clock outputs; a beat's lanes only while host_out_valid, a lane's fields only while it is valid
  always @(negedge core_clk) begin
    if (checking) begin
      `KNOWN(host_in_ready)
      `KNOWN(host_space)
      `KNOWN(host_out_valid)
      `KNOWN(irq)
      if (host_out_valid === 1'b1) begin
        `KNOWN(host_out_lane_valid)
        for (int lane = 0; lane < 4; lane++) begin
          if (host_out_lane_valid[lane] === 1'b1) begin
            `KNOWN(host_out_port[3*lane +: 3])
            `KNOWN(host_out_sof[lane])
            `KNOWN(host_out_eof[lane])
            `KNOWN(host_out_error[lane])
            `KNOWN(host_out_data[64*lane +: 64])
          end
        end
      end
    end
  end

  // AHB-Lite outputs; read data only in the last cycle of a read's data phase
  logic read_phase = 1'b0;
  logic status_read = 1'b0;

  always @(negedge hclk) begin
    if (checking) begin
      `KNOWN(hreadyout)
      `KNOWN(hresp)
      if (read_phase && hreadyout === 1'b1 && !status_read) `KNOWN(hrdata)
      if (read_phase && hreadyout === 1'b1) reads++;
    end
  end

  task automatic finish_run;
    $display("fourstate: %0d samples, %0d unknown, %0d core cycles after reset, %0d AHB reads, %0d INIT_REQ words masked",
             samples, unknown, cycles, reads, init_words);
    $finish;
  endtask

  // A bus that gives no hreadyout would hold the run until the time-out, so a wait longer
  // than READY_LIMIT clocks counts as an unknown and ends the run
  localparam int READY_LIMIT = 200;

  task automatic wait_ready;
    int waited = 0;
    while (hreadyout !== 1'b1) begin
      if (waited == READY_LIMIT) begin
        unknown++;
        $display("fourstate: unknown hreadyout = %b at %0.3f ns, after %0d clocks without it", hreadyout, $realtime,
                 READY_LIMIT);
        finish_run();
      end
      @(posedge hclk);
      waited++;
    end
  endtask

  // One single transfer: address phase, then a data phase held until hreadyout
  task automatic transfer(input logic write, input logic [31:0] address, input logic [31:0] data);
    @(posedge hclk);
    wait_ready();
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    wait_ready();
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    read_phase = !write;
    status_read = !write && address[11:8] != 4'd0 && address[6:2] == 5'd1;
    @(posedge hclk);
    wait_ready();
    #0.2;
    read_phase = 1'b0;
  endtask

  // Resets for their minimum lengths, released after the clocks have run
  initial begin
    repeat (HRESET_CYCLES) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    wait (hresetn === 1'b1);
    checking = 1'b1;

    // Every interrupt enabled at the top and in each port, then every register read and one address
    // outside the map. A port's STATUS holds init_count, which has no reset, so its data is not checked.
    repeat (20) @(posedge core_clk);
    transfer(1'b1, 32'h0000_0008, 32'h1FF);
    for (int port = 0; port < 8; port++) begin
      transfer(1'b1, 32'((port + 1) << 8 | 3 << 2), 32'hFF);
    end
    for (int block = 0; block < 9; block++) begin
      for (int index = 0; index < 12; index++) begin
        transfer(1'b0, 32'(block << 8 | index << 2), '0);
      end
    end
    transfer(1'b0, 32'h0000_0F00, '0);

    repeat (cycles) @(posedge core_clk);
    finish_run();
  end

endmodule
