module omb_pwr_ctrl (
  input  logic clk_aon,
  input  logic power_on_rst_n,
  input  logic pwr_req,
  input  logic pwr_good,
  input  logic drained,
  input  logic iso_on,
  input  logic hold_on,
  output logic drain_req,
  output logic iso_req,
  output logic hold_req,
  output logic pwr_ack
);

  typedef enum logic [2:0] {
    INIT,
    RUN,
    DRAIN,
    ISOLATE,
    HOLD,
    OFF,
    RELEASE
  } state_t;

  state_t state;

  // INIT waits for isolation and hold from the clk side whatever the supply, and then releases a
  // powered core through RELEASE, so that the core leaves reset only by the power-up steps
  always_ff @(posedge clk_aon) begin
    if (!power_on_rst_n) begin
      state <= INIT;
      drain_req <= 1'b1;
      iso_req <= 1'b1;
      hold_req <= 1'b1;
      pwr_ack <= 1'b0;
    end else if (!pwr_good && state != INIT && state != OFF && state != HOLD) begin
      // supply fault: isolate and hold together, and acknowledge once the clk side has both
      state <= HOLD;
      drain_req <= 1'b1;
      iso_req <= 1'b1;
      hold_req <= 1'b1;
    end else begin
      case (state)
        INIT: begin
          if (iso_on && hold_on) begin
            if (!pwr_good || pwr_req) begin
              state <= OFF;
              pwr_ack <= 1'b1;
            end else begin
              state <= RELEASE;
              iso_req <= 1'b0;
              hold_req <= 1'b0;
            end
          end
        end

        RUN: begin
          if (pwr_req) begin
            state <= DRAIN;
            drain_req <= 1'b1;
          end
        end

        DRAIN: begin
          if (!pwr_req) begin
            state <= RUN;
            drain_req <= 1'b0;
          end else if (drained) begin
            state <= ISOLATE;
            iso_req <= 1'b1;
          end
        end

        ISOLATE: begin
          if (iso_on) begin
            state <= HOLD;
            hold_req <= 1'b1;
          end
        end

        HOLD: begin
          if (iso_on && hold_on) begin
            state <= OFF;
            pwr_ack <= 1'b1;
          end
        end

        OFF: begin
          if (!pwr_req && pwr_good) begin
            state <= RELEASE;
            iso_req <= 1'b0;
            hold_req <= 1'b0;
          end
        end

        RELEASE: begin
          if (!iso_on && !hold_on) begin
            state <= RUN;
            drain_req <= 1'b0;
            pwr_ack <= 1'b0;
          end
        end

        default: begin
          state <= INIT;
          drain_req <= 1'b1;
          iso_req <= 1'b1;
          hold_req <= 1'b1;
          pwr_ack <= 1'b0;
        end
      endcase
    end
  end

endmodule
