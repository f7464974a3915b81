// AHB-Lite slave on hclk and the top's registers on core_clk.
// A legal transfer is held in hclk registers and passed to core_clk by a
// four-phase request and acknowledge, each through a two-flop synchronizer.
// The core side answers top registers at once and port registers after the
// port's reg_ack comes back along the row, and holds the read data stable
// until the request falls. hreadyout stays low until the acknowledge arrives.
module ulm_ahb_regs (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         hsel,
  // The map ignores address bits 31:12 and 7, and SEQ is served as NONSEQ
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         handshake_rst_n,

  output logic [7:0]   reg_valid,
  output logic         reg_write,
  output logic [4:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,

  input  logic [7:0]   port_irq,
  input  logic         same_port_error,
  input  logic         no_space_error,
  input  logic [7:0]   port_parked,
  input  logic [7:0]   bank_allocated,
  input  logic [7:0]   bank_draining,
  output logic         irq
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ERROR_FIRST = 3'd1;
  localparam logic [2:0] ERROR_SECOND = 3'd2;
  localparam logic [2:0] REQUEST = 3'd3;
  localparam logic [2:0] WAIT = 3'd4;

  localparam logic [31:0] TOP_ID = 32'h554C4D01;

  // AHB-Lite side
  logic [2:0]  bus_state;
  logic        request;
  logic        acknowledge_sync;
  logic [3:0]  held_block;
  logic [4:0]  held_index;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] answer_rdata;
  logic        transfer;
  logic        legal;

  assign transfer = hsel && hready && htrans[1];
  assign legal = (hsize == 3'd2) && (haddr[1:0] == 2'd0) && (haddr[11:8] <= 4'd8);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      bus_state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      request <= 1'b0;
    end else begin
      case (bus_state)
        ERROR_FIRST: begin
          bus_state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        REQUEST: begin
          if (!acknowledge_sync) begin
            bus_state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            bus_state <= IDLE;
            request <= 1'b0;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          bus_state <= IDLE;
          if (transfer) begin
            hreadyout <= 1'b0;
            if (legal) begin
              bus_state <= REQUEST;
            end else begin
              bus_state <= ERROR_FIRST;
              hresp <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Held request fields, stable while the request is up
  always_ff @(posedge hclk) begin
    if (transfer) begin
      held_block <= haddr[11:8];
      held_index <= haddr[6:2];
      held_write <= hwrite;
    end
    if (bus_state == REQUEST) begin
      held_wdata <= hwdata;
    end
    if (bus_state == WAIT && acknowledge_sync) begin
      hrdata <= answer_rdata;
    end
  end

  // Core side
  logic        request_sync;
  logic        acknowledge;
  logic        access_open;
  logic        port_wait;
  logic [1:0]  host_error;
  logic [8:0]  irq_enable;
  logic [8:0]  irq_status;
  logic        top_access;
  logic        top_write;
  logic [31:0] top_rdata;

  ulm_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (request),
    .q    (request_sync)
  );

  ulm_sync #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
    .clk  (hclk),
    .rst_n(hrst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  assign access_open = request_sync && !acknowledge && !port_wait;
  assign top_access = access_open && (held_block == 4'd0);
  assign top_write = top_access && held_write;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge <= 1'b0;
      port_wait <= 1'b0;
      reg_valid <= '0;
    end else begin
      reg_valid <= '0;
      if (access_open && held_block != 4'd0) begin
        reg_valid[3'(held_block - 4'd1)] <= 1'b1;
        port_wait <= 1'b1;
      end
      if (top_access) begin
        acknowledge <= 1'b1;
      end
      if (port_wait && reg_ack) begin
        acknowledge <= 1'b1;
        port_wait <= 1'b0;
      end
      if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_open) begin
      reg_write <= held_write;
      reg_addr <= held_index;
      reg_wdata <= held_wdata;
    end
    if (top_access) begin
      answer_rdata <= held_write ? 32'd0 : top_rdata;
    end else if (port_wait && reg_ack) begin
      answer_rdata <= reg_rdata;
    end
  end

  // Top registers
  assign irq_status = {host_error != 2'd0, port_irq};

  always_comb begin
    case (held_index)
      5'd0: top_rdata = TOP_ID;
      5'd1: top_rdata = {23'd0, irq_status};
      5'd2: top_rdata = {23'd0, irq_enable};
      5'd3: top_rdata = {30'd0, host_error};
      5'd4: top_rdata = {8'd0, bank_draining, bank_allocated, port_parked};
      default: top_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      host_error <= '0;
      irq <= 1'b0;
    end else begin
      if (top_write && held_index == 5'd2) begin
        irq_enable <= held_wdata[8:0];
      end
      if (top_write && held_index == 5'd3) begin
        host_error <= host_error & ~held_wdata[1:0];
      end
      // An event in the clearing cycle wins
      if (same_port_error) begin
        host_error[0] <= 1'b1;
      end
      if (no_space_error) begin
        host_error[1] <= 1'b1;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
