// behavioural stand-in for otx_control: lane enables and the power sequence,
// driven by the testbench through enable_value, power_on and power_fault
module otx_control
  import otx_pkg::*;
(
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [15:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,
  output logic                   pwr_sw_req,
  input  logic                   pwr_sw_good,

  input  logic                   clk,
  input  logic                   rst,
  output logic [LANES-1:0]       lane_enable,
  output logic                   upper_dispatch_en,
  output logic                   upper_flush,
  input  logic                   dispatch_upper_busy,
  input  logic                   merge_upper_idle,
  input  logic                   msg_pulse,

  input  logic [LANES-1:0]       lane_idle,
  input  logic [LANES-1:0]       lane_drop_pulse,
  output logic [LANES-1:0]       desc_we,
  output logic [7:0]             desc_addr,
  output logic [127:0]           desc_data,
  output logic [LANES-1:0]       bist_start,
  input  logic [LANES-1:0]       bist_busy,
  input  logic [LANES-1:0]       bist_done,
  input  logic [LANES-1:0]       bist_fail,

  output logic                   clamp_open,
  output logic                   clamp_hold,
  output logic                   region_rst,
  output logic                   region_clk_en
);

  typedef enum logic [2:0] {
    OFF = 3'd0,
    REQUEST = 3'd1,
    HOLD = 3'd2,
    RELEASE = 3'd3,
    ON = 3'd4,
    DRAIN = 3'd5
  } state_t;

  // set by the testbench
  logic [LANES-1:0] enable_value = '0;
  logic             power_on = 1'b0;
  logic             power_fault = 1'b0;

  // read by the testbench
  state_t state;
  state_t next_state;
  int     counter;
  int     msg_pulses;
  int     drop_pulses;
  int     faults;

  logic upper_idle;

  always_comb begin
    upper_idle = 1'b1;
    for (int lane = UPPER_FIRST; lane < LANES; lane++) begin
      upper_idle = upper_idle && lane_idle[lane];
    end

    next_state = state;
    case (state)
      OFF: if (power_on) next_state = REQUEST;
      REQUEST: next_state = HOLD;
      HOLD: if (counter >= REGION_HOLD_CYCLES - 1) next_state = RELEASE;
      RELEASE: if (counter >= REGION_RELEASE_CYCLES - 1) next_state = ON;
      ON: if (!power_on) next_state = DRAIN;
      DRAIN: if (!dispatch_upper_busy && merge_upper_idle && upper_idle) next_state = OFF;
      default: next_state = OFF;
    endcase
    if (power_fault && state != OFF) begin
      next_state = OFF;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= OFF;
      counter <= 0;
      msg_pulses <= 0;
      drop_pulses <= 0;
      faults <= 0;
      lane_enable <= '0;
      clamp_open <= 1'b0;
      clamp_hold <= 1'b1;
      region_rst <= 1'b1;
      region_clk_en <= 1'b0;
      upper_dispatch_en <= 1'b0;
      upper_flush <= 1'b1;
    end else begin
      state <= next_state;
      counter <= (next_state == state) ? counter + 1 : 0;
      msg_pulses <= msg_pulses + int'(msg_pulse);
      drop_pulses <= drop_pulses + $countones(lane_drop_pulse);
      if (power_fault && (state == ON || state == DRAIN)) begin
        faults <= faults + 1;
      end
      lane_enable <= enable_value;
      clamp_open <= (next_state == ON) || (next_state == DRAIN);
      clamp_hold <= !((next_state == ON) || (next_state == DRAIN));
      region_rst <= (next_state == OFF) || (next_state == REQUEST) || (next_state == HOLD);
      region_clk_en <= (next_state != OFF) && (next_state != REQUEST);
      upper_dispatch_en <= (next_state == ON);
      upper_flush <= (next_state != ON) && (next_state != DRAIN);
    end
  end

  assign hreadyout = 1'b1;
  assign hrdata = '0;
  assign hresp = 1'b0;
  assign pwr_sw_req = (state != OFF);
  assign desc_we = '0;
  assign desc_addr = '0;
  assign desc_data = '0;
  assign bist_start = '0;

  // verilator lint_off UNUSED
  wire unused = ^{hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hwdata, hready, pwr_sw_good, bist_busy, bist_done, bist_fail};
  // verilator lint_on UNUSED

endmodule
