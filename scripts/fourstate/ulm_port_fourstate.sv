// Four-state run of the port partition: no control output unknown after reset
module ulm_port_fourstate;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.8888;
  localparam real SYMBOL_PERIOD = 1.3717;
  localparam real SCAN_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam logic [4:0] REG_STATUS = 5'd1;
  localparam logic [4:0] REG_IRQ_ENABLE = 5'd3;

  int cycles = 2000;
  int unknown = 0;
  int samples = 0;
  int reads = 0;

  // Clocks, free-running from time 0 with unrelated phases
  logic core_clk = 1'b0;
  logic tx_symclk = 1'b0;
  logic rx_symclk0 = 1'b0;
  logic rx_symclk1 = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial #0.17 forever #(SYMBOL_PERIOD / 2) tx_symclk = ~tx_symclk;
  initial #0.41 forever #(SYMBOL_PERIOD / 2) rx_symclk0 = ~rx_symclk0;
  initial #0.76 forever #(SYMBOL_PERIOD / 2) rx_symclk1 = ~rx_symclk1;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Inputs at rest; both RX lanes up and sending lane ALIGN words
  logic        core_rst_n = 1'b0;
  logic [31:0] rmmi_rx0_data = 32'hF7F7F7F7;
  logic [31:0] rmmi_rx1_data = 32'hF7F7F7F7;
  logic [3:0]  rmmi_rx0_ctrl = 4'b1111;
  logic [3:0]  rmmi_rx1_ctrl = 4'b1111;
  logic        phy_hibern8_ack = 1'b0;
  logic [1:0]  phy_rx_lane_up = 2'b11;
  logic        core_tx_valid = 1'b0;
  logic [63:0] core_tx_data = '0;
  logic        core_tx_sof = 1'b0;
  logic        core_tx_eof = 1'b0;
  logic        core_rx_ready = 1'b1;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [4:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        park_eod = 1'b0;
  logic        park_busy = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  // Outputs
  logic [31:0] rmmi_tx0_data;
  logic [31:0] rmmi_tx1_data;
  logic [3:0]  rmmi_tx0_ctrl;
  logic [3:0]  rmmi_tx1_ctrl;
  logic        phy_hibern8_req;
  logic [2:0]  phy_gear;
  logic        core_tx_credit;
  logic        core_tx_frame_credit;
  logic        core_rx_valid;
  logic [63:0] core_rx_data;
  logic        core_rx_sof;
  logic        core_rx_eof;
  logic        core_rx_error;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        park_req;
  logic        irq;
  logic [7:0]  scan_out;

  ulm_port dut (.*);

  // One report line for each unknown output, up to twenty
  `define KNOWN(sig) \
    begin \
      samples++; \
      if (^(sig) === 1'bx) begin \
        unknown++; \
        if (unknown <= 20) $display("fourstate: unknown %s = %b at %0.3f ns", `"sig`", sig, $realtime); \
      end \
    end

  logic checking = 1'b0;

  // STATUS.init_count has no reset by specification, so a STATUS read may return unknown bits
  logic status_read = 1'b0;

  // Core-clock outputs; the received word's fields only while core_rx_valid, the read data always,
  // since it is 0 outside reg_ack
  always @(negedge core_clk) begin
    if (checking) begin
      `KNOWN(core_tx_credit)
      `KNOWN(core_tx_frame_credit)
      `KNOWN(core_rx_valid)
      `KNOWN(reg_ack)
      `KNOWN(park_req)
      `KNOWN(irq)
      `KNOWN(phy_hibern8_req)
      `KNOWN(phy_gear)
      if (reg_ack !== 1'b1 || !status_read) `KNOWN(reg_rdata)
      if (reg_ack === 1'b1) reads++;
      if (core_rx_valid === 1'b1) begin
        `KNOWN(core_rx_sof)
        `KNOWN(core_rx_eof)
        `KNOWN(core_rx_error)
        `KNOWN(core_rx_data)
      end
    end
  end

  // TX lanes carry a symbol every clock, so data and flags are always checked. An INIT_REQ carries
  // STATUS.init_count, which has no reset by specification: its number and CRC bytes are masked.
  localparam logic [7:0] KIND_INIT_REQ = 8'h3C;
  int init_words = 0;
  logic [31:0] tx0_known;
  logic [31:0] tx1_known;

  always @(negedge tx_symclk) begin
    if (checking) begin
      `KNOWN(rmmi_tx0_ctrl)
      `KNOWN(rmmi_tx1_ctrl)
      tx0_known = rmmi_tx0_data;
      tx1_known = rmmi_tx1_data;
      if (rmmi_tx0_ctrl === 4'b0001 && rmmi_tx0_data[7:0] === KIND_INIT_REQ) begin
        init_words++;
        tx0_known[12:8] = '0;
        tx1_known[31:16] = '0;
      end
      `KNOWN(tx0_known)
      `KNOWN(tx1_known)
    end
  end

  task automatic access(input logic write, input logic [4:0] index, input logic [31:0] data);
    @(posedge core_clk);
    #0.1;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = index;
    reg_wdata = data;
    @(posedge core_clk);
    #0.1;
    status_read = !write && index == REG_STATUS;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    repeat (2) @(posedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    checking = 1'b1;

    // Every interrupt enabled, so irq depends on each status bit, then every register read
    repeat (100) @(posedge core_clk);
    access(1'b1, REG_IRQ_ENABLE, 32'hFF);
    for (int index = 0; index < 32; index++) begin
      access(1'b0, 5'(index), '0);
    end

    repeat (cycles) @(posedge core_clk);
    $display("fourstate: %0d samples, %0d unknown, %0d core cycles after reset, %0d register accesses, %0d INIT_REQ words masked",
             samples, unknown, cycles, reads, init_words);
    $finish;
  end

endmodule
