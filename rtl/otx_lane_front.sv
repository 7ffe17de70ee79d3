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

  logic       read_request;
  logic [5:0] read_addr;
  logic       read_grant;
  logic       msg_valid;
  logic [5:0] msg_base;
  logic       msg_pop;
  logic       arrive_valid;
  logic       msg_take;
  logic       slot_release;
  logic       store_empty;
  logic       desc_read;
  logic [7:0] desc_read_addr;
  logic       flatten_busy;

  otx_ingress_store #(
    .LANE_ID(LANE_ID)
  ) u_store (
    .clk(clk),
    .rst(rst),
    .bus_valid(bus_valid),
    .bus_lane(bus_lane),
    .bus_first(bus_first),
    .bus_meta(bus_meta),
    .bus_data(bus_data),
    .slot_free(slot_free),
    .read_request(read_request),
    .read_addr(read_addr),
    .read_grant(read_grant),
    .msg_valid(msg_valid),
    .msg_base(msg_base),
    .msg_pop(msg_pop),
    .arrive_valid(arrive_valid),
    .msg_take(msg_take),
    .slot_release(slot_release),
    .store_empty(store_empty),
    .ingress_ce(ingress_ce),
    .ingress_we(ingress_we),
    .ingress_addr(ingress_addr),
    .ingress_wdata(ingress_wdata)
  );

  otx_flatten u_flatten (
    .clk(clk),
    .rst(rst),
    .msg_valid(msg_valid),
    .msg_base(msg_base),
    .msg_pop(msg_pop),
    .arrive_valid(arrive_valid),
    .arrive_meta(ingress_wdata[58:0]),
    .msg_take(msg_take),
    .slot_release(slot_release),
    .read_request(read_request),
    .read_addr(read_addr),
    .read_grant(read_grant),
    .ingress_rdata(ingress_rdata),
    .desc_read(desc_read),
    .desc_read_addr(desc_read_addr),
    .desc_rdata(desc_rdata),
    .fld_valid(fld_valid),
    .fld_ready(fld_ready),
    .fld_first(fld_first),
    .fld_last(fld_last),
    .fld_drop(fld_drop),
    .fld_session(fld_session),
    .fld_en(fld_en),
    .fld_type(fld_type),
    .fld_tag(fld_tag),
    .fld_taglen(fld_taglen),
    .fld_size(fld_size),
    .fld_data(fld_data),
    .busy(flatten_busy)
  );

  // descriptor port, a control write wins
  assign desc_ce = desc_we || desc_read;
  assign desc_mem_we = desc_we;
  assign desc_mem_addr = desc_we ? desc_addr : desc_read_addr;
  assign desc_wdata = desc_data;

  assign front_idle = store_empty && !flatten_busy;

endmodule
