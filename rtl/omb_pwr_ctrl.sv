module omb_pwr_ctrl (
  input  logic clk_aon,
  input  logic aon_rst_n,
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
    RUN,
    DRAIN,
    ISOLATE,
    HOLD,
    OFF,
    RELEASE
  } state_t;

  state_t state;

  always_ff @(posedge clk_aon) begin
    if (!aon_rst_n) begin
      // reset state follows the supply, so that a reset of this domain alone
      // leaves a powered core running and a drain in progress draining
      if (pwr_good) begin
        state <= pwr_req ? DRAIN : RUN;
        drain_req <= pwr_req;
        iso_req <= 1'b0;
        hold_req <= 1'b0;
        pwr_ack <= 1'b0;
      end else begin
        // an off state already confirmed by the clk side keeps pwr_ack high through the reset
        state <= (iso_on && hold_on) ? OFF : HOLD;
        drain_req <= 1'b1;
        iso_req <= 1'b1;
        hold_req <= 1'b1;
        pwr_ack <= iso_on && hold_on;
      end
    end else if (!pwr_good && state != OFF && state != HOLD) begin
      // supply fault: isolate and hold together, and acknowledge once the clk side has both
      state <= HOLD;
      drain_req <= 1'b1;
      iso_req <= 1'b1;
      hold_req <= 1'b1;
    end else begin
      case (state)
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
          state <= OFF;
          drain_req <= 1'b1;
          iso_req <= 1'b1;
          hold_req <= 1'b1;
          pwr_ack <= 1'b1;
        end
      endcase
    end
  end

endmodule
