module otx_control
  import otx_pkg::LANES;
  import otx_pkg::UPPER_FIRST;
(
  // fabric side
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

  // core side
  input  logic                   clk,
  input  logic                   rst,
  output logic [LANES-1:0]       lane_enable,
  output logic                   upper_dispatch_en,
  output logic                   upper_flush,
  input  logic                   dispatch_upper_busy,
  input  logic                   merge_upper_idle,
  input  logic                   msg_pulse,

  // lanes, upper ones through clamps
  input  logic [LANES-1:0]       lane_idle,
  input  logic [LANES-1:0]       lane_drop_pulse,
  output logic [LANES-1:0]       desc_we,
  output logic [7:0]             desc_addr,
  output logic [127:0]           desc_data,
  output logic [LANES-1:0]       bist_start,
  input  logic [LANES-1:0]       bist_busy,
  input  logic [LANES-1:0]       bist_done,
  input  logic [LANES-1:0]       bist_fail,

  // region
  output logic                   clamp_open,
  output logic                   clamp_hold,
  output logic                   region_rst,
  output logic                   region_clk_en
);

  logic         request;
  logic         request_sync;
  logic         acknowledge;
  logic         acknowledge_sync;
  logic         core_ready;
  logic         core_ready_sync;
  logic [4:0]   hold_index;
  logic         hold_write;
  // write data bits that core registers use, DESC_CMD reaching bit 16
  logic [16:0]  hold_wdata;
  logic [127:0] staging_desc;
  logic [31:0]  response_rdata;
  logic         response_error;

  logic         power_good_pin;
  logic         power_good_sync;
  logic         power_request;
  logic         power_on_request;
  logic         power_fault;
  logic         power_ctrl_write;
  logic         power_ctrl_value;
  logic [2:0]   power_state;
  logic         upper_powered;

  // hburst and hprot carry nothing this slave uses
  logic unused_ahb;
  assign unused_ahb = ^{hburst, hprot};

  // fabric side
  otx_ahb_slave u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .request(request),
    .acknowledge(acknowledge_sync),
    .core_ready(core_ready_sync),
    .hold_index(hold_index),
    .hold_write(hold_write),
    .hold_wdata(hold_wdata),
    .staging_desc(staging_desc),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // crossings
  otx_sync2 #(.WIDTH(1)) u_sync_request (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  otx_sync2 #(.WIDTH(1)) u_sync_acknowledge (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  otx_sync2 #(.WIDTH(1)) u_sync_core_ready (
    .clk(hclk),
    .d(core_ready),
    .q(core_ready_sync)
  );

  // power switch handshake
  // The good pin is registered on hclk first, because its port budget is set against hclk.
  always_ff @(posedge hclk) begin
    power_good_pin <= pwr_sw_good;
  end

  otx_sync2 #(.WIDTH(1)) u_sync_power_good (
    .clk(clk),
    .d(power_good_pin),
    .q(power_good_sync)
  );

  otx_sync2 #(.WIDTH(1)) u_sync_power_request (
    .clk(hclk),
    .d(power_request),
    .q(pwr_sw_req)
  );

  // core side
  otx_control_core u_core (
    .clk(clk),
    .rst(rst),
    .request(request_sync),
    .acknowledge(acknowledge),
    .core_ready(core_ready),
    .hold_index(hold_index),
    .hold_write(hold_write),
    .hold_wdata(hold_wdata),
    .staging_desc(staging_desc),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .power_state(power_state),
    .upper_powered(upper_powered),
    .power_on_request(power_on_request),
    .power_good(power_good_sync),
    .power_request(power_request),
    .power_fault(power_fault),
    .power_ctrl_write(power_ctrl_write),
    .power_ctrl_value(power_ctrl_value),
    .lane_enable(lane_enable),
    .msg_pulse(msg_pulse),
    .lane_idle(lane_idle),
    .lane_drop_pulse(lane_drop_pulse),
    .desc_we(desc_we),
    .desc_addr(desc_addr),
    .desc_data(desc_data),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  otx_power_fsm u_power (
    .clk(clk),
    .rst(rst),
    .ctrl_write(power_ctrl_write),
    .ctrl_value(power_ctrl_value),
    .power_on_request(power_on_request),
    .power_good(power_good_sync),
    .dispatch_upper_busy(dispatch_upper_busy),
    .merge_upper_idle(merge_upper_idle),
    .upper_idle(lane_idle[LANES-1:UPPER_FIRST]),
    .state(power_state),
    .upper_powered(upper_powered),
    .power_request(power_request),
    .power_fault(power_fault),
    .clamp_open(clamp_open),
    .clamp_hold(clamp_hold),
    .region_rst(region_rst),
    .region_clk_en(region_clk_en),
    .upper_dispatch_en(upper_dispatch_en),
    .upper_flush(upper_flush)
  );

endmodule
