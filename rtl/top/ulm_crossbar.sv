// Row crossbar between the top's centre and the eight partitions, with a
// register stage at each pair of partitions that a path passes (one for ports
// 2 to 5, two for ports 0, 1, 6 and 7). Ingress is credit based and needs no
// backpressure, while egress has a skid stage at each pair, so every ready
// comes from a register. A parked port's words take the same stages out to
// the bank north of the partition, and the bank's drained words join the
// port's path at its last stage. The register bus runs out along each half of the row
// through the same pairs, and the answers come back through them, merged by OR,
// because only one access is outstanding at a time and a port's reg_rdata is 0
// without its reg_ack. Each stage takes the core reset of its pair.
module ulm_crossbar (
  input  logic         clk,
  input  logic [3:0]   pair_rst_n,
  input  logic         scan_en,

  input  logic [3:0]   lane_to_port,
  input  logic [3:0]   lane_to_bank,
  input  logic [11:0]  lane_port,
  input  logic [3:0]   lane_first,
  input  logic [3:0]   lane_sof,
  input  logic [3:0]   lane_eof,
  input  logic [255:0] lane_data,
  input  logic [7:0]   drain_valid,
  input  logic [7:0]   drain_sof,
  input  logic [7:0]   drain_eof,
  input  logic [63:0]  drain_data [8],
  input  logic [7:0]   park_eod_centre,
  input  logic [7:0]   park_busy_centre,
  output logic [7:0]   bank_write_valid,
  output logic [7:0]   bank_write_first,
  output logic [7:0]   bank_write_last,

  output logic [7:0]   credit_word,
  output logic [7:0]   credit_frame,
  output logic [7:0]   park_request,
  output logic [7:0]   port_irq,

  output logic [7:0]   egress_valid,
  input  logic [7:0]   egress_ready,
  output logic [66:0]  egress_data [8],

  input  logic [7:0]   reg_valid_centre,
  input  logic         reg_write_centre,
  input  logic [4:0]   reg_addr_centre,
  input  logic [31:0]  reg_wdata_centre,
  output logic         reg_ack_centre,
  output logic [31:0]  reg_rdata_centre,

  output logic [7:0]   core_tx_valid,
  output logic [63:0]  core_tx_data [8],
  output logic [7:0]   core_tx_sof,
  output logic [7:0]   core_tx_eof,
  input  logic [7:0]   core_tx_credit,
  input  logic [7:0]   core_tx_frame_credit,
  input  logic [7:0]   core_rx_valid,
  output logic [7:0]   core_rx_ready,
  input  logic [63:0]  core_rx_data [8],
  input  logic [7:0]   core_rx_sof,
  input  logic [7:0]   core_rx_eof,
  input  logic [7:0]   core_rx_error,
  output logic [7:0]   reg_valid,
  output logic [7:0]   reg_write,
  output logic [4:0]   reg_addr [8],
  output logic [31:0]  reg_wdata [8],
  input  logic [7:0]   reg_ack,
  input  logic [31:0]  reg_rdata [8],
  input  logic [7:0]   park_req,
  output logic [7:0]   park_eod,
  output logic [7:0]   park_busy,
  input  logic [7:0]   irq
);

  for (genvar p = 0; p < 8; p++) begin : gen_port
    // Stage s counts from the centre: the inner pair of the half, then the outer one
    localparam int PAIR = p / 2;
    localparam int INNER = (p < 4) ? 1 : 2;
    localparam int STAGES = (PAIR == INNER) ? 1 : 2;

    logic        stage_rst_n [STAGES];
    logic [3:0]  match;
    logic [3:0]  to_port;
    logic [3:0]  to_bank;
    logic [5:0]  control [STAGES+1];
    logic [63:0] data [STAGES+1];
    logic [5:0]  control_in [STAGES];
    logic [63:0] data_in [STAGES];
    logic [3:0]  status [STAGES+1];
    logic        stage_valid [STAGES+1];
    logic        stage_ready [STAGES+1];
    logic [66:0] stage_data [STAGES+1];

    for (genvar s = 0; s < STAGES; s++) begin : gen_reset
      assign stage_rst_n[s] = pair_rst_n[(s == 0) ? INNER : PAIR];
    end

    // Host lane for the port or for its bank, never both at once
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        match[k] = (lane_port[3*k +: 3] == 3'(p));
      end
      to_port = match & lane_to_port;
      to_bank = match & lane_to_bank;
      control[0][0] = |to_port;
      control[0][1] = |to_bank;
      control[0][2] = (|(to_port & lane_sof)) || (|(to_bank & lane_first));
      control[0][3] = |((to_port | to_bank) & lane_eof);
      control[0][4] = park_eod_centre[p];
      control[0][5] = park_busy_centre[p];
      data[0] = '0;
      for (int k = 0; k < 4; k++) begin
        data[0] = data[0] | (lane_data[64*k +: 64] & {64{to_port[k] || to_bank[k]}});
      end
    end

    // Drained words enter at the last stage, beside the partition and its bank.
    // The drain starts only once no word for the port is left in the stages.
    for (genvar s = 0; s < STAGES; s++) begin : gen_input
      if (s == STAGES - 1) begin : gen_last
        assign control_in[s] = control[s] | {2'd0, drain_eof[p], drain_sof[p], 1'b0, drain_valid[p]};
        assign data_in[s] = data[s] | drain_data[p];
      end else begin : gen_through
        assign control_in[s] = control[s];
        assign data_in[s] = data[s];
      end
    end

    // Toward the port, credits and status toward the centre, egress one skid stage per pair
    assign status[STAGES] = {irq[p], park_req[p], core_tx_frame_credit[p], core_tx_credit[p]};
    assign stage_valid[STAGES] = core_rx_valid[p];
    assign stage_data[STAGES] = {core_rx_error[p], core_rx_eof[p], core_rx_sof[p], core_rx_data[p]};
    assign core_rx_ready[p] = stage_ready[STAGES];

    for (genvar s = 0; s < STAGES; s++) begin : gen_stage
      ulm_row_pipe #(.STAGES(1), .WIDTH(6), .CLEAR(1'b1)) u_tx_control (
        .clk  (clk),
        .rst_n(stage_rst_n[s]),
        .d    (control_in[s]),
        .q    (control[s+1])
      );

      ulm_row_pipe #(.STAGES(1), .WIDTH(64), .CLEAR(1'b0)) u_tx_data (
        .clk  (clk),
        .rst_n(stage_rst_n[s]),
        .d    (data_in[s]),
        .q    (data[s+1])
      );

      ulm_row_pipe #(.STAGES(1), .WIDTH(4), .CLEAR(1'b1)) u_status (
        .clk  (clk),
        .rst_n(stage_rst_n[s]),
        .d    (status[s+1]),
        .q    (status[s])
      );

      ulm_skid_buffer #(.WIDTH(67)) u_skid (
        .clk      (clk),
        .rst_n    (stage_rst_n[s]),
        .scan_en  (scan_en),
        .in_valid (stage_valid[s+1]),
        .in_ready (stage_ready[s+1]),
        .in_data  (stage_data[s+1]),
        .out_valid(stage_valid[s]),
        .out_ready(stage_ready[s]),
        .out_data (stage_data[s])
      );
    end

    assign core_tx_valid[p] = control[STAGES][0];
    assign bank_write_valid[p] = control[STAGES][1];
    assign core_tx_sof[p] = control[STAGES][2];
    assign bank_write_first[p] = control[STAGES][2];
    assign core_tx_eof[p] = control[STAGES][3];
    assign bank_write_last[p] = control[STAGES][3];
    assign park_eod[p] = control[STAGES][4];
    assign park_busy[p] = control[STAGES][5];
    assign core_tx_data[p] = data[STAGES];

    assign {port_irq[p], park_request[p], credit_frame[p], credit_word[p]} = status[0];

    assign egress_valid[p] = stage_valid[0];
    assign egress_data[p] = stage_data[0];
    assign stage_ready[0] = egress_ready[p];
  end

  // Register bus, west half (ports 0 to 3) and east half (ports 4 to 7)
  logic        half_ack [2];
  logic [31:0] half_rdata [2];

  for (genvar h = 0; h < 2; h++) begin : gen_half
    localparam int INNER = (h == 0) ? 1 : 2;
    localparam int OUTER = (h == 0) ? 0 : 3;

    logic [3:0]  inner_valid;
    logic [37:0] inner_fields;
    logic [1:0]  outer_valid;
    logic [37:0] outer_fields;
    logic        outer_ack;
    logic [31:0] outer_rdata;
    logic        inner_ack;
    logic [31:0] inner_rdata;

    // Requests, out through the inner pair to the outer pair
    ulm_row_pipe #(.STAGES(1), .WIDTH(4), .CLEAR(1'b1)) u_inner_valid (
      .clk  (clk),
      .rst_n(pair_rst_n[INNER]),
      .d    (reg_valid_centre[4*h +: 4]),
      .q    (inner_valid)
    );

    ulm_row_pipe #(.STAGES(1), .WIDTH(38), .CLEAR(1'b0)) u_inner_fields (
      .clk  (clk),
      .rst_n(pair_rst_n[INNER]),
      .d    ({reg_write_centre, reg_addr_centre, reg_wdata_centre}),
      .q    (inner_fields)
    );

    ulm_row_pipe #(.STAGES(1), .WIDTH(2), .CLEAR(1'b1)) u_outer_valid (
      .clk  (clk),
      .rst_n(pair_rst_n[OUTER]),
      .d    ((h == 0) ? inner_valid[1:0] : inner_valid[3:2]),
      .q    (outer_valid)
    );

    ulm_row_pipe #(.STAGES(1), .WIDTH(38), .CLEAR(1'b0)) u_outer_fields (
      .clk  (clk),
      .rst_n(pair_rst_n[OUTER]),
      .d    (inner_fields),
      .q    (outer_fields)
    );

    for (genvar i = 0; i < 2; i++) begin : gen_pair
      assign reg_valid[2*INNER+i] = (h == 0) ? inner_valid[2+i] : inner_valid[i];
      assign {reg_write[2*INNER+i], reg_addr[2*INNER+i], reg_wdata[2*INNER+i]} = inner_fields;
      assign reg_valid[2*OUTER+i] = outer_valid[i];
      assign {reg_write[2*OUTER+i], reg_addr[2*OUTER+i], reg_wdata[2*OUTER+i]} = outer_fields;
    end

    // Answers, back through the outer pair to the inner pair
    ulm_row_pipe #(.STAGES(1), .WIDTH(33), .CLEAR(1'b1)) u_outer_answer (
      .clk  (clk),
      .rst_n(pair_rst_n[OUTER]),
      .d    ({reg_ack[2*OUTER] || reg_ack[2*OUTER+1], reg_rdata[2*OUTER] | reg_rdata[2*OUTER+1]}),
      .q    ({outer_ack, outer_rdata})
    );

    ulm_row_pipe #(.STAGES(1), .WIDTH(33), .CLEAR(1'b1)) u_inner_answer (
      .clk  (clk),
      .rst_n(pair_rst_n[INNER]),
      .d    ({reg_ack[2*INNER] || reg_ack[2*INNER+1] || outer_ack,
              reg_rdata[2*INNER] | reg_rdata[2*INNER+1] | outer_rdata}),
      .q    ({inner_ack, inner_rdata})
    );

    assign half_ack[h] = inner_ack;
    assign half_rdata[h] = inner_rdata;
  end

  assign reg_ack_centre = half_ack[0] || half_ack[1];
  assign reg_rdata_centre = half_rdata[0] | half_rdata[1];

endmodule
