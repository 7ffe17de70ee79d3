module otx_lane_front
  import otx_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic                 clk,
  input  logic                 rst,

  // broadcast bus from dispatch
  input  logic                 bus_valid,
  input  logic [LANE_BITS-1:0] bus_lane,
  input  logic                 bus_first,
  input  logic                 bus_meta,
  input  logic [255:0]         bus_data,
  output logic                 slot_free,

  // descriptor writes
  input  logic                 desc_we,
  input  logic [7:0]           desc_addr,
  input  logic [127:0]         desc_data,

  // ingress SRAM port
  output logic                 ingress_ce,
  output logic                 ingress_we,
  output logic [5:0]           ingress_addr,
  output logic [255:0]         ingress_wdata,
  input  logic [255:0]         ingress_rdata,

  // descriptor SRAM port
  output logic                 desc_ce,
  output logic                 desc_mem_we,
  output logic [7:0]           desc_mem_addr,
  output logic [127:0]         desc_wdata,
  input  logic [127:0]         desc_rdata,

  // field transfers to render
  output logic                 fld_valid,
  input  logic                 fld_ready,
  output logic                 fld_first,
  output logic                 fld_last,
  output logic                 fld_drop,
  output logic [4:0]           fld_session,
  output logic [1:0]           fld_en,
  output logic [1:0][3:0]      fld_type,
  output logic [1:0][31:0]     fld_tag,
  output logic [1:0][1:0]      fld_taglen,
  output logic [1:0][4:0]      fld_size,
  output logic [1:0][159:0]    fld_data,

  // no message held in the front
  output logic                 front_idle
);

endmodule
