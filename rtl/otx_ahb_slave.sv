module otx_ahb_slave
  import otx_pkg::LANES;
  import otx_pkg::SLOTS;
(
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  // NONSEQ and SEQ are treated alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // crossing, fabric half
  output logic         request,
  input  logic         acknowledge,
  input  logic         core_ready,
  output logic [4:0]   hold_index,
  output logic         hold_write,
  output logic [16:0]  hold_wdata,
  output logic [127:0] staging_desc,
  input  logic [31:0]  response_rdata,
  input  logic         response_error
);

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_LAST,
    ISSUE,
    WAIT,
    RESPOND
  } slave_state_t;

  // register index, byte address bits [6:2]
  localparam logic [4:0] REG_ID = 5'd0;
  localparam logic [4:0] REG_CONFIG = 5'd1;
  localparam logic [4:0] REG_LANE_ENABLE = 5'd2;
  localparam logic [4:0] REG_LANE_STATUS = 5'd3;
  localparam logic [4:0] REG_POWER_CTRL = 5'd4;
  localparam logic [4:0] REG_POWER_STATUS = 5'd5;
  localparam logic [4:0] REG_POWER_FAULTS = 5'd6;
  localparam logic [4:0] REG_DROP_COUNT = 5'd7;
  localparam logic [4:0] REG_ORDER_COUNT = 5'd8;
  localparam logic [4:0] REG_BIST_CTRL = 5'd9;
  localparam logic [4:0] REG_BIST_STATUS = 5'd10;
  localparam logic [4:0] REG_DESC_DATA0 = 5'd12;
  localparam logic [4:0] REG_DESC_DATA1 = 5'd13;
  localparam logic [4:0] REG_DESC_DATA2 = 5'd14;
  localparam logic [4:0] REG_DESC_DATA3 = 5'd15;
  localparam logic [4:0] REG_DESC_CMD = 5'd16;

  localparam logic [31:0] ID_VALUE = 32'h4F545801;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(SLOTS), 4'd0, 4'(LANES)};

  slave_state_t state;
  logic         ready_out;
  logic         error_out;
  logic [4:0]   access_index;
  logic         access_write;
  logic         staging_write;
  logic [31:0]  staging [4];
  logic [31:0]  reply_rdata;
  logic         reply_error;

  // address phase decode
  logic       address_phase;
  logic [4:0] index;
  logic       word_access;
  logic       fabric_register;
  logic       core_register;
  logic       read_only;
  logic       access_ok;

  assign address_phase = hsel && htrans[1] && hready;
  assign index = haddr[6:2];
  assign word_access = (hsize == 3'd2) && (haddr[1:0] == 2'd0) && (haddr[15:7] == 9'd0);

  always_comb begin
    fabric_register = 1'b0;
    core_register = 1'b0;
    read_only = 1'b0;
    case (index)
      REG_ID,
      REG_CONFIG: begin
        fabric_register = 1'b1;
        read_only = 1'b1;
      end
      REG_DESC_DATA0,
      REG_DESC_DATA1,
      REG_DESC_DATA2,
      REG_DESC_DATA3: begin
        fabric_register = 1'b1;
      end
      REG_LANE_STATUS,
      REG_POWER_STATUS,
      REG_BIST_STATUS: begin
        core_register = 1'b1;
        read_only = 1'b1;
      end
      REG_LANE_ENABLE,
      REG_POWER_CTRL,
      REG_POWER_FAULTS,
      REG_DROP_COUNT,
      REG_ORDER_COUNT,
      REG_BIST_CTRL,
      REG_DESC_CMD: begin
        core_register = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign access_ok = word_access && (fabric_register || core_register) && !(hwrite && read_only);

  // transfer sequence
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= READY;
      ready_out <= 1'b1;
      error_out <= 1'b0;
      request <= 1'b0;
      access_index <= REG_ID;
      access_write <= 1'b0;
      staging_write <= 1'b0;
    end else begin
      staging_write <= 1'b0;
      case (state)
        READY,
        ERROR_LAST: begin
          ready_out <= 1'b1;
          error_out <= 1'b0;
          state <= READY;
          if (address_phase) begin
            access_index <= index;
            access_write <= hwrite;
            if (!access_ok) begin
              ready_out <= 1'b0;
              error_out <= 1'b1;
              state <= ERROR_FIRST;
            end else if (fabric_register) begin
              staging_write <= hwrite;
            end else begin
              ready_out <= 1'b0;
              state <= ISSUE;
            end
          end
        end
        ISSUE: begin
          if (!core_ready) begin
            error_out <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!acknowledge) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            request <= 1'b0;
            error_out <= 1'b1;
            state <= ERROR_FIRST;
          end else if (acknowledge) begin
            request <= 1'b0;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (reply_error) begin
            error_out <= 1'b1;
            state <= ERROR_FIRST;
          end else begin
            ready_out <= 1'b1;
            state <= READY;
          end
        end
        ERROR_FIRST: begin
          ready_out <= 1'b1;
          state <= ERROR_LAST;
        end
        default: begin
          ready_out <= 1'b1;
          error_out <= 1'b0;
          request <= 1'b0;
          state <= READY;
        end
      endcase
    end
  end

  // staging registers, written in the data phase
  // They also carry DESC_CMD across, so hresetn clears them only after the request has been low for six
  // cycles with no acknowledge, when the core can no longer sample them. This fits inside the eight-cycle hresetn.
  logic [5:0] request_history;
  logic       staging_clear;

  always_ff @(posedge hclk) begin
    request_history <= {request_history[4:0], request};
  end

  assign staging_clear = !hresetn && !request && (request_history == 6'd0) && !acknowledge;

  always_ff @(posedge hclk) begin
    if (staging_clear) begin
      for (int word = 0; word < 4; word++) begin
        staging[word] <= '0;
      end
    end else if (hresetn && staging_write) begin
      staging[access_index[1:0]] <= hwdata;
    end
  end

  // request fields
  // These carry no reset, because hresetn may come while the core still samples them.
  always_ff @(posedge hclk) begin
    if (hresetn && (state == ISSUE) && core_ready && !acknowledge) begin
      hold_index <= access_index;
      hold_write <= access_write;
      hold_wdata <= hwdata[16:0];
    end
  end

  // reply from the core
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reply_rdata <= '0;
      reply_error <= 1'b0;
    end else if ((state == WAIT) && core_ready && acknowledge) begin
      reply_rdata <= response_rdata;
      reply_error <= response_error;
    end
  end

  assign staging_desc = {staging[3], staging[2], staging[1], staging[0]};

  // read data
  always_comb begin
    case (access_index)
      REG_ID: hrdata = ID_VALUE;
      REG_CONFIG: hrdata = CONFIG_VALUE;
      REG_DESC_DATA0: hrdata = staging[0];
      REG_DESC_DATA1: hrdata = staging[1];
      REG_DESC_DATA2: hrdata = staging[2];
      REG_DESC_DATA3: hrdata = staging[3];
      default: hrdata = reply_rdata;
    endcase
  end

  assign hreadyout = ready_out;
  assign hresp = error_out;

endmodule
