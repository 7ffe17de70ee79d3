module otx_control_core
  import otx_pkg::LANES;
  import otx_pkg::UPPER_FIRST;
(
  input  logic               clk,
  input  logic               rst,

  // crossing, core half
  input  logic               request,
  output logic               acknowledge,
  output logic               core_ready,
  input  logic [4:0]         hold_index,
  input  logic               hold_write,
  input  logic [16:0]        hold_wdata,
  input  logic [127:0]       staging_desc,
  output logic [31:0]        response_rdata,
  output logic               response_error,

  // power state machine
  input  logic [2:0]         power_state,
  input  logic               upper_powered,
  input  logic               power_on_request,
  input  logic               power_good,
  input  logic               power_request,
  input  logic               power_fault,
  output logic               power_ctrl_write,
  output logic               power_ctrl_value,

  // registers
  output logic [LANES-1:0]   lane_enable,
  input  logic               msg_pulse,
  input  logic [LANES-1:0]   lane_idle,
  input  logic [LANES-1:0]   lane_drop_pulse,
  output logic [LANES-1:0]   desc_we,
  output logic [7:0]         desc_addr,
  output logic [127:0]       desc_data,
  output logic [LANES-1:0]   bist_start,
  input  logic [LANES-1:0]   bist_busy,
  input  logic [LANES-1:0]   bist_done,
  input  logic [LANES-1:0]   bist_fail
);

  // register index, byte address bits [6:2]
  localparam logic [4:0] REG_LANE_ENABLE = 5'd2;
  localparam logic [4:0] REG_LANE_STATUS = 5'd3;
  localparam logic [4:0] REG_POWER_CTRL = 5'd4;
  localparam logic [4:0] REG_POWER_STATUS = 5'd5;
  localparam logic [4:0] REG_POWER_FAULTS = 5'd6;
  localparam logic [4:0] REG_DROP_COUNT = 5'd7;
  localparam logic [4:0] REG_ORDER_COUNT = 5'd8;
  localparam logic [4:0] REG_BIST_CTRL = 5'd9;
  localparam logic [4:0] REG_BIST_STATUS = 5'd10;
  localparam logic [4:0] REG_DESC_CMD = 5'd16;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ANSWER
  } core_state_t;

  core_state_t  state;
  logic         capture;
  logic [4:0]   command_index;
  logic         command_write;
  // lane bits at and above LANES are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]  command_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] command_desc;

  // handshake
  // After reset core_ready waits for the request to fall, so a request left over from before is never taken.
  assign capture = !rst && core_ready && request && (state == IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      if (!request) begin
        core_ready <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (capture) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          acknowledge <= 1'b1;
          state <= ANSWER;
        end
        default: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields, sampled once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (capture) begin
      command_index <= hold_index;
      command_write <= hold_write;
      command_wdata <= hold_wdata;
      command_desc <= staging_desc;
    end
  end

  // lanes open to descriptor writes and BIST
  logic [LANES-1:0] powered;
  logic [LANES-1:0] writable;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < UPPER_FIRST) begin
        powered[lane] = 1'b1;
      end else begin
        powered[lane] = upper_powered;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writable <= '0;
    end else begin
      writable <= powered & ~lane_enable & lane_idle & ~bist_busy;
    end
  end

  // command decode
  logic             execute;
  logic             write_lane_enable;
  logic             write_power_ctrl;
  logic             clear_faults;
  logic             clear_drops;
  logic             clear_orders;
  logic             write_bist;
  logic             write_desc;
  logic [LANES-1:0] bist_lanes;
  logic [LANES-1:0] desc_lanes;
  logic             desc_broadcast;
  logic [LANES-1:0] desc_targets;
  logic             bist_refused;
  logic             desc_refused;

  assign execute = (state == EXECUTE);
  assign write_lane_enable = execute && command_write && (command_index == REG_LANE_ENABLE);
  assign write_power_ctrl = execute && command_write && (command_index == REG_POWER_CTRL);
  assign clear_faults = execute && command_write && (command_index == REG_POWER_FAULTS);
  assign clear_drops = execute && command_write && (command_index == REG_DROP_COUNT);
  assign clear_orders = execute && command_write && (command_index == REG_ORDER_COUNT);
  assign write_bist = command_write && (command_index == REG_BIST_CTRL);
  assign write_desc = command_write && (command_index == REG_DESC_CMD);

  assign bist_lanes = command_wdata[LANES-1:0];
  assign desc_lanes = command_wdata[8 +: LANES];
  assign desc_broadcast = command_wdata[16];
  assign desc_targets = desc_broadcast ? writable : desc_lanes;
  assign bist_refused = (bist_lanes & ~writable) != '0;
  assign desc_refused = desc_broadcast ? (writable == '0) : ((desc_lanes & ~writable) != '0);

  assign power_ctrl_write = write_power_ctrl;
  assign power_ctrl_value = command_wdata[0];

  // lane enables and lane strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '0;
      desc_we <= '0;
      bist_start <= '0;
    end else begin
      if (write_lane_enable) begin
        lane_enable <= command_wdata[LANES-1:0];
      end
      desc_we <= '0;
      bist_start <= '0;
      if (execute && write_desc && !desc_refused) begin
        desc_we <= desc_targets;
      end
      if (execute && write_bist && !bist_refused) begin
        bist_start <= bist_lanes;
      end
    end
  end

  // the command register stays put until the next request, past the strobe
  assign desc_addr = command_wdata[7:0];
  assign desc_data = command_desc;

  // event counters
  logic [3:0]  drop_increment;
  logic        order_increment;
  logic [15:0] fault_count;
  logic [31:0] drop_count;
  logic [31:0] order_count;

  logic [3:0]  drop_sum;

  always_comb begin
    drop_sum = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      drop_sum = drop_sum + 4'(lane_drop_pulse[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_increment <= '0;
      order_increment <= 1'b0;
    end else begin
      drop_increment <= drop_sum;
      order_increment <= msg_pulse;
    end
  end

  // a clear keeps the events of its own cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_count <= '0;
      drop_count <= '0;
      order_count <= '0;
    end else begin
      fault_count <= (clear_faults ? 16'd0 : fault_count) + 16'(power_fault);
      drop_count <= (clear_drops ? 32'd0 : drop_count) + 32'(drop_increment);
      order_count <= (clear_orders ? 32'd0 : order_count) + 32'(order_increment);
    end
  end

  // read data and answer
  // The answer carries no reset, so it holds while the fabric side may still sample it.
  logic [31:0] read_value;
  logic [7:0]  drained_bits;
  logic [7:0]  powered_bits;
  logic [7:0]  busy_bits;
  logic [7:0]  done_bits;
  logic [7:0]  failed_bits;
  logic [7:0]  enable_bits;

  assign drained_bits = 8'(lane_idle);
  assign powered_bits = 8'(powered);
  assign busy_bits = 8'(bist_busy);
  assign done_bits = 8'(bist_done);
  assign failed_bits = 8'(bist_fail);
  assign enable_bits = 8'(lane_enable);

  always_comb begin
    case (command_index)
      REG_LANE_ENABLE: read_value = {24'd0, enable_bits};
      REG_LANE_STATUS: read_value = {8'd0, busy_bits, powered_bits, drained_bits};
      REG_POWER_CTRL: read_value = {31'd0, power_on_request};
      REG_POWER_STATUS: read_value = {22'd0, power_request, power_good, 5'd0, power_state};
      REG_POWER_FAULTS: read_value = {16'd0, fault_count};
      REG_DROP_COUNT: read_value = drop_count;
      REG_ORDER_COUNT: read_value = order_count;
      REG_BIST_STATUS: read_value = {16'd0, failed_bits, done_bits};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (execute && !rst) begin
      response_rdata <= command_write ? 32'd0 : read_value;
      response_error <= (write_desc && desc_refused) || (write_bist && bist_refused);
    end
  end

endmodule
