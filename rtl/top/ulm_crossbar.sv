// Row crossbar between the top's centre and the eight partitions, with a
// register stage at each pair of partitions that a path passes (one for ports
// 2 to 5, two for ports 0, 1, 6 and 7), on the core reset of that pair. Both
// directions are credit based: ingress by the host_space counts, egress by a
// count beside each partition of the free places in the port's queue at the
// centre, so that the partition's ready comes from a flop next to it. Parked
// words take the ingress stages out to the bank north of the partition, and
// the register bus runs out through the same pairs, its answers merged by OR
// on the way back, since only one access is outstanding at a time and a
// port's reg_rdata is 0 without its reg_ack.
module ulm_crossbar (
  input  logic         clk,
  input  logic [3:0]   pair_rst_n,
  input  logic [7:0]   port_rst_n,
  input  logic         scan_en,

  input  logic [3:0]   lane_to_port [8],
  input  logic [3:0]   lane_to_bank [8],
  input  logic [7:0]   bank_first,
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
    logic [3:0]  to_port;
    logic [3:0]  to_bank;
    logic [5:0]  control [STAGES+1];
    logic [63:0] data [STAGES+1];
    logic [5:0]  control_in [STAGES];
    logic [63:0] data_in [STAGES];
    logic [3:0]  status [STAGES+1];
    logic        rx_valid [STAGES];
    logic [66:0] rx_data [STAGES];
    logic        rx_credit [STAGES+1];

    for (genvar s = 0; s < STAGES; s++) begin : gen_reset
      assign stage_rst_n[s] = pair_rst_n[(s == 0) ? INNER : PAIR];
    end

    // Host lanes for the port or for its bank, never both at once
    always_comb begin
      to_port = lane_to_port[p];
      to_bank = lane_to_bank[p];
      control[0][0] = |to_port;
      control[0][1] = |to_bank;
      control[0][2] = (|(to_port & lane_sof)) || ((|to_bank) && bank_first[p]);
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

    // Toward the port, credits and status toward the centre
    assign status[STAGES] = {irq[p], park_req[p], core_tx_frame_credit[p], core_tx_credit[p]};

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

      // Egress words toward the centre, their credits back out
      if (s < STAGES - 1) begin : gen_rx
        ulm_row_pipe #(.STAGES(1), .WIDTH(1), .CLEAR(1'b1)) u_rx_valid (
          .clk  (clk),
          .rst_n(stage_rst_n[s]),
          .d    (rx_valid[s+1]),
          .q    (rx_valid[s])
        );

        ulm_row_pipe #(.STAGES(1), .WIDTH(67), .CLEAR(1'b0)) u_rx_data (
          .clk  (clk),
          .rst_n(stage_rst_n[s]),
          .d    (rx_data[s+1]),
          .q    (rx_data[s])
        );
      end

      ulm_row_pipe #(.STAGES(1), .WIDTH(1), .CLEAR(1'b1)) u_rx_credit (
        .clk  (clk),
        .rst_n((s == STAGES - 1) ? port_rst_n[p] : stage_rst_n[s]),
        .d    (rx_credit[s]),
        .q    (rx_credit[s+1])
      );
    end

    // Egress credits beside the partition: a credit spent on a word can be spent
    // again 2 * STAGES + 2 cycles later at the soonest, so that many of them
    // keep one word a cycle moving. The count and its last credit stage take the
    // partition's own reset, which leaves reset in the same cycle as the pair's,
    // so that they sit by the partition's reset pin and not by the pair's flop.
    localparam int DEPTH = 2 * STAGES + 2;

    logic [2:0] credits;
    logic [2:0] credits_next;
    logic       rx_ready;
    logic       rx_take;

    assign rx_take = core_rx_valid[p] && rx_ready;
    assign credits_next = credits - 3'(rx_take) + 3'(rx_credit[STAGES]);

    always_ff @(posedge clk) begin
      if (!port_rst_n[p]) begin
        credits <= 3'(DEPTH);
        rx_ready <= 1'b0;
        rx_valid[STAGES-1] <= 1'b0;
      end else begin
        credits <= credits_next;
        rx_ready <= (credits_next != 3'd0);
        rx_valid[STAGES-1] <= rx_take;
      end
    end

    assign core_rx_ready[p] = rx_ready;

    // The word register takes every cycle and has no link to the count, so that
    // its pull toward the centre does not move the count away from the partition
    ulm_row_pipe #(.STAGES(1), .WIDTH(67), .CLEAR(1'b0)) u_rx_word (
      .clk  (clk),
      .rst_n(stage_rst_n[STAGES-1]),
      .d    ({core_rx_error[p], core_rx_eof[p], core_rx_sof[p], core_rx_data[p]}),
      .q    (rx_data[STAGES-1])
    );

    // Queue at the centre, ahead of the host egress
    ulm_credit_fifo #(.WIDTH(67), .DEPTH(DEPTH)) u_rx_queue (
      .clk      (clk),
      .rst_n    (stage_rst_n[0]),
      .scan_en  (scan_en),
      .in_valid (rx_valid[0]),
      .in_data  (rx_data[0]),
      .out_valid(egress_valid[p]),
      .out_ready(egress_ready[p]),
      .out_data (egress_data[p])
    );

    assign rx_credit[0] = egress_valid[p] && egress_ready[p];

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
