module otx_control
  import otx_pkg::*;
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

endmodule
