module otx_power_fsm
  import otx_pkg::LANES;
  import otx_pkg::UPPER_FIRST;
  import otx_pkg::REGION_HOLD_CYCLES;
  import otx_pkg::REGION_RELEASE_CYCLES;
(
  input  logic                         clk,
  input  logic                         rst,

  // POWER_CTRL
  input  logic                         ctrl_write,
  input  logic                         ctrl_value,
  output logic                         power_on_request,

  input  logic                         power_good,
  input  logic                         dispatch_upper_busy,
  input  logic                         merge_upper_idle,
  input  logic [LANES-UPPER_FIRST-1:0] upper_idle,

  output logic [2:0]                   state,
  output logic                         upper_powered,
  output logic                         power_request,
  output logic                         power_fault,
  output logic                         clamp_open,
  output logic                         clamp_hold,
  output logic                         region_rst,
  output logic                         region_clk_en,
  output logic                         upper_dispatch_en,
  output logic                         upper_flush
);

  // state codes as POWER_STATUS shows them
  localparam logic [2:0] POWER_OFF = 3'd0;
  localparam logic [2:0] POWER_REQUEST = 3'd1;
  localparam logic [2:0] POWER_HOLD = 3'd2;
  localparam logic [2:0] POWER_RELEASE = 3'd3;
  localparam logic [2:0] POWER_ON = 3'd4;
  localparam logic [2:0] POWER_DRAIN = 3'd5;

  // consecutive quiet samples that end DRAIN
  localparam int DRAIN_QUIET_CYCLES = 8;

  // consecutive samples of good at 0 in OFF before REQUEST
  localparam int GOOD_LOW_CYCLES = 12;

  logic [2:0]   next_state;
  logic [4:0]   cycles;
  logic [3:0]   good_low_cycles;
  logic         quiet;
  logic         good_lost;

  // upper side quiet, sampled every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 1'b0;
    end else begin
      quiet <= !dispatch_upper_busy && merge_upper_idle && (&upper_idle);
    end
  end

  // good falling after the request was answered
  assign good_lost = !power_good && (state != POWER_OFF) && (state != POWER_REQUEST);

  always_comb begin
    next_state = state;
    case (state)
      POWER_OFF: begin
        if (power_on_request && !power_good && (good_low_cycles == 4'(GOOD_LOW_CYCLES - 1))) begin
          next_state = POWER_REQUEST;
        end
      end
      POWER_REQUEST: begin
        if (power_good) begin
          next_state = POWER_HOLD;
        end
      end
      POWER_HOLD: begin
        if (cycles == 5'(REGION_HOLD_CYCLES - 1)) begin
          next_state = POWER_RELEASE;
        end
      end
      POWER_RELEASE: begin
        if (cycles == 5'(REGION_RELEASE_CYCLES - 1)) begin
          next_state = POWER_ON;
        end
      end
      POWER_ON: begin
        if (!power_on_request) begin
          next_state = POWER_DRAIN;
        end
      end
      POWER_DRAIN: begin
        if (quiet && (cycles == 5'(DRAIN_QUIET_CYCLES - 1))) begin
          next_state = POWER_OFF;
        end
      end
      default: begin
        next_state = POWER_OFF;
      end
    endcase
    if (good_lost) begin
      next_state = POWER_OFF;
    end
  end

  assign upper_powered = clamp_open;

  // state and region controls, all from flip-flops
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= POWER_OFF;
      cycles <= '0;
      good_low_cycles <= '0;
      power_request <= 1'b0;
      clamp_open <= 1'b0;
      clamp_hold <= 1'b1;
      region_rst <= 1'b1;
      region_clk_en <= 1'b0;
      upper_dispatch_en <= 1'b0;
      upper_flush <= 1'b1;
    end else begin
      state <= next_state;
      if (next_state != state) begin
        cycles <= '0;
      end else if ((state == POWER_DRAIN) && !quiet) begin
        cycles <= '0;
      end else begin
        cycles <= cycles + 5'd1;
      end
      // good at 0 in OFF, counted from the entry and again after every 1
      if ((state != POWER_OFF) || power_good) begin
        good_low_cycles <= '0;
      end else if (good_low_cycles != 4'(GOOD_LOW_CYCLES - 1)) begin
        good_low_cycles <= good_low_cycles + 4'd1;
      end
      power_request <= (next_state != POWER_OFF);
      clamp_open <= (next_state == POWER_ON) || (next_state == POWER_DRAIN);
      clamp_hold <= !((next_state == POWER_ON) || (next_state == POWER_DRAIN));
      region_rst <= (next_state == POWER_OFF) || (next_state == POWER_REQUEST) || (next_state == POWER_HOLD);
      region_clk_en <= (next_state != POWER_OFF) && (next_state != POWER_REQUEST);
      upper_dispatch_en <= (next_state == POWER_ON);
      upper_flush <= (next_state != POWER_ON) && (next_state != POWER_DRAIN);
    end
  end

  // a loss of good also withdraws the power-up request, so pwr_sw_req stays low until software asks again
  always_ff @(posedge clk) begin
    if (rst) begin
      power_on_request <= 1'b0;
      power_fault <= 1'b0;
    end else begin
      if (good_lost) begin
        power_on_request <= 1'b0;
      end else if (ctrl_write) begin
        power_on_request <= ctrl_value;
      end
      power_fault <= good_lost && ((state == POWER_ON) || (state == POWER_DRAIN));
    end
  end

endmodule
