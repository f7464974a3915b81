// Hibernate manager.
// Entry parks the port's ingress at the top, sends every queued frame once and
// asks the PHY for hibernate. Exit asks the PHY to leave it at the gear in
// CTRL.gear, waits for both RX lanes to be up and deskewed, then replays the
// outstanding frames after eight ALIGN words, sends an AFC and unparks.
module ulm_hibernate (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       ctrl_hibernate,
  input  logic [2:0] ctrl_gear,

  output logic       park_req,
  input  logic       park_eod,
  input  logic       park_busy,

  output logic       phy_hibern8_req,
  input  logic       phy_hibern8_ack,
  output logic [2:0] phy_gear,

  input  logic       rx_ready,
  input  logic       frames_drained,
  input  logic       tx_drained,
  input  logic       fifo_empty,
  output logic       quiet_req,
  input  logic       quiet_ack,
  input  logic       replay_active,
  input  logic       ctrl_sent,

  output logic       rx_hold,
  output logic       tx_hold,
  output logic       ctrl_hold,
  output logic       restore,
  output logic       force_afc,
  output logic [2:0] state,
  output logic       ev_hibernate_done
);

  typedef enum logic [2:0] {
    ACTIVE = 3'd0,
    PARK = 3'd1,
    ENTER = 3'd2,
    HIBERNATED = 3'd3,
    EXIT = 3'd4,
    RESTORE = 3'd5,
    UNPARK = 3'd6
  } hibernate_state_t;

  hibernate_state_t current;
  logic             ack;
  logic             eod_seen;
  logic             restore_started;
  logic             afc_forced;
  logic             afc_sent;
  logic             eod_q;
  logic             busy_q;

  ulm_sync u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (phy_hibern8_ack),
    .q    (ack)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eod_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      eod_q <= park_eod;
      busy_q <= park_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= ACTIVE;
      eod_seen <= 1'b0;
      restore_started <= 1'b0;
      afc_forced <= 1'b0;
      afc_sent <= 1'b0;
    end else begin
      case (current)
        ACTIVE: begin
          eod_seen <= 1'b0;
          if (ctrl_hibernate && !busy_q) begin
            current <= PARK;
          end
        end
        PARK: begin
          if (eod_q) begin
            eod_seen <= 1'b1;
          end
          if (eod_seen && tx_drained && fifo_empty && quiet_req && quiet_ack) begin
            current <= ENTER;
          end
        end
        ENTER: begin
          if (ack) begin
            current <= HIBERNATED;
          end
        end
        HIBERNATED: begin
          if (!ctrl_hibernate) begin
            current <= EXIT;
          end
        end
        EXIT: begin
          if (!ack && rx_ready) begin
            current <= RESTORE;
          end
        end
        // The AFC must have left for the PHY before the top reopens the
        // direct path, so we wait for it and for an empty TX FIFO.
        RESTORE: begin
          restore_started <= 1'b1;
          if (force_afc) begin
            afc_forced <= 1'b1;
          end
          if (afc_forced && ctrl_sent) begin
            afc_sent <= 1'b1;
          end
          if (afc_sent && fifo_empty) begin
            current <= UNPARK;
            restore_started <= 1'b0;
            afc_forced <= 1'b0;
            afc_sent <= 1'b0;
          end
        end
        default: begin
          current <= ACTIVE;
        end
      endcase
    end
  end

  // outputs
  // The TX side stops its idle ALIGN words before ENTER, so that nothing leaves
  // after the hibernate request. The request rises once every frame word has
  // left the TX link layer, and is a flop, as it crosses clocks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_req <= 1'b0;
    end else begin
      quiet_req <= (current == PARK && (quiet_req || (eod_seen && frames_drained))) || current == ENTER
                   || current == HIBERNATED || current == EXIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_req <= 1'b0;
      phy_hibern8_req <= 1'b0;
      phy_gear <= 3'd5;
    end else begin
      park_req <= current == PARK || current == ENTER || current == HIBERNATED
                  || current == EXIT || current == RESTORE;
      phy_hibern8_req <= current == ENTER || current == HIBERNATED;
      if (current == HIBERNATED) begin
        phy_gear <= ctrl_gear;
      end
    end
  end

  assign rx_hold = current == HIBERNATED;
  assign tx_hold = current == ENTER || current == HIBERNATED || current == EXIT;
  // AFC and NAC words wait at the end of PARK and RESTORE, so that the TX FIFO
  // empties however short CTRL.afc_timeout is.
  assign ctrl_hold = (current == PARK && quiet_req) || (current == RESTORE && afc_sent);
  assign restore = current == RESTORE && !restore_started;
  assign force_afc = current == RESTORE && restore_started && !afc_forced && !replay_active;
  assign state = current;
  assign ev_hibernate_done = (current == ENTER && ack) || current == UNPARK;

endmodule
