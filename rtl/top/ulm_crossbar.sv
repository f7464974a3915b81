// Row crossbar between the top's centre and the eight partitions, with a
// register stage at each pair of partitions that a path passes (one for ports
// 2 to 5, two for ports 0, 1, 6 and 7). Ingress is credit based and needs no
// backpressure, while egress has a skid stage at each pair, so every ready
// comes from a register. The register bus is shared by each half of the row
// and answered by OR, because only one access is outstanding at a time.
module ulm_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   lane_to_port,
  input  logic [11:0]  lane_port,
  input  logic [3:0]   lane_sof,
  input  logic [3:0]   lane_eof,
  input  logic [255:0] lane_data,
  input  logic [7:0]   drain_valid,
  input  logic [7:0]   drain_sof,
  input  logic [7:0]   drain_eof,
  input  logic [63:0]  drain_data [8],
  input  logic [7:0]   park_eod_centre,
  input  logic [7:0]   park_busy_centre,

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
    localparam int STAGES = (p >= 2 && p <= 5) ? 1 : 2;

    logic [3:0]  match;
    logic        word_valid;
    logic        word_sof;
    logic        word_eof;
    logic [63:0] word_data;
    logic [4:0]  tx_control;

    // Host lane or drained word, never both
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        match[k] = lane_to_port[k] && (lane_port[3*k +: 3] == 3'(p));
      end
      word_valid = (|match) || drain_valid[p];
      word_sof = (|(match & lane_sof)) || drain_sof[p];
      word_eof = (|(match & lane_eof)) || drain_eof[p];
      word_data = drain_data[p];
      for (int k = 0; k < 4; k++) begin
        word_data = word_data | (lane_data[64*k +: 64] & {64{match[k]}});
      end
    end

    // Toward the port
    ulm_row_pipe #(.STAGES(STAGES), .WIDTH(5), .CLEAR(1'b1)) u_tx_control (
      .clk  (clk),
      .rst_n(rst_n),
      .d    ({park_busy_centre[p], park_eod_centre[p], word_eof, word_sof, word_valid}),
      .q    (tx_control)
    );

    ulm_row_pipe #(.STAGES(STAGES), .WIDTH(64), .CLEAR(1'b0)) u_tx_data (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (word_data),
      .q    (core_tx_data[p])
    );

    assign core_tx_valid[p] = tx_control[0];
    assign core_tx_sof[p] = tx_control[1];
    assign core_tx_eof[p] = tx_control[2];
    assign park_eod[p] = tx_control[3];
    assign park_busy[p] = tx_control[4];

    // Credits and status toward the centre
    ulm_row_pipe #(.STAGES(STAGES), .WIDTH(4), .CLEAR(1'b1)) u_status (
      .clk  (clk),
      .rst_n(rst_n),
      .d    ({irq[p], park_req[p], core_tx_frame_credit[p], core_tx_credit[p]}),
      .q    ({port_irq[p], park_request[p], credit_frame[p], credit_word[p]})
    );

    // Egress, one skid stage per pair passed
    logic        stage_valid [STAGES+1];
    logic        stage_ready [STAGES+1];
    logic [66:0] stage_data [STAGES+1];

    assign stage_valid[0] = core_rx_valid[p];
    assign stage_data[0] = {core_rx_error[p], core_rx_eof[p], core_rx_sof[p], core_rx_data[p]};
    assign core_rx_ready[p] = stage_ready[0];

    for (genvar s = 0; s < STAGES; s++) begin : gen_stage
      ulm_skid_buffer #(.WIDTH(67)) u_skid (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (stage_valid[s]),
        .in_ready (stage_ready[s]),
        .in_data  (stage_data[s]),
        .out_valid(stage_valid[s+1]),
        .out_ready(stage_ready[s+1]),
        .out_data (stage_data[s+1])
      );
    end

    assign egress_valid[p] = stage_valid[STAGES];
    assign egress_data[p] = stage_data[STAGES];
    assign stage_ready[STAGES] = egress_ready[p];
  end

  // Register bus, west half (ports 0 to 3) and east half (ports 4 to 7)
  logic        half_ack [2];
  logic [31:0] half_rdata [2];

  for (genvar h = 0; h < 2; h++) begin : gen_half
    localparam int NEAR = (h == 0) ? 2 : 4;
    localparam int FAR = (h == 0) ? 0 : 6;

    logic [41:0] near_request;
    logic [41:0] far_request;
    logic [3:0]  half_valid;
    logic        far_ack;
    logic [31:0] far_rdata;
    logic        near_ack;
    logic [31:0] near_rdata;

    assign half_valid = reg_valid_centre[4*h +: 4];

    ulm_row_pipe #(.STAGES(1), .WIDTH(4), .CLEAR(1'b1)) u_near_valid (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (half_valid),
      .q    (near_request[41:38])
    );

    ulm_row_pipe #(.STAGES(1), .WIDTH(38), .CLEAR(1'b0)) u_near_fields (
      .clk  (clk),
      .rst_n(rst_n),
      .d    ({reg_write_centre, reg_addr_centre, reg_wdata_centre}),
      .q    (near_request[37:0])
    );

    ulm_row_pipe #(.STAGES(1), .WIDTH(4), .CLEAR(1'b1)) u_far_valid (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (near_request[41:38]),
      .q    (far_request[41:38])
    );

    ulm_row_pipe #(.STAGES(1), .WIDTH(38), .CLEAR(1'b0)) u_far_fields (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (near_request[37:0]),
      .q    (far_request[37:0])
    );

    for (genvar i = 0; i < 2; i++) begin : gen_pair
      assign reg_valid[NEAR+i] = near_request[38 + NEAR - 4*h + i];
      assign reg_write[NEAR+i] = near_request[37];
      assign reg_addr[NEAR+i] = near_request[36:32];
      assign reg_wdata[NEAR+i] = near_request[31:0];
      assign reg_valid[FAR+i] = far_request[38 + FAR - 4*h + i];
      assign reg_write[FAR+i] = far_request[37];
      assign reg_addr[FAR+i] = far_request[36:32];
      assign reg_wdata[FAR+i] = far_request[31:0];
    end

    // Answers, read data forced to 0 without an acknowledge
    ulm_row_pipe #(.STAGES(1), .WIDTH(33), .CLEAR(1'b1)) u_far_answer (
      .clk  (clk),
      .rst_n(rst_n),
      .d    ({reg_ack[FAR] || reg_ack[FAR+1],
              (reg_rdata[FAR] & {32{reg_ack[FAR]}}) | (reg_rdata[FAR+1] & {32{reg_ack[FAR+1]}})}),
      .q    ({far_ack, far_rdata})
    );

    ulm_row_pipe #(.STAGES(1), .WIDTH(33), .CLEAR(1'b1)) u_near_answer (
      .clk  (clk),
      .rst_n(rst_n),
      .d    ({reg_ack[NEAR] || reg_ack[NEAR+1] || far_ack,
              (reg_rdata[NEAR] & {32{reg_ack[NEAR]}}) | (reg_rdata[NEAR+1] & {32{reg_ack[NEAR+1]}}) | far_rdata}),
      .q    ({near_ack, near_rdata})
    );

    assign half_ack[h] = near_ack;
    assign half_rdata[h] = near_rdata;
  end

  assign reg_ack_centre = half_ack[0] || half_ack[1];
  assign reg_rdata_centre = half_rdata[0] | half_rdata[1];

endmodule
