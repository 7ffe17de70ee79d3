module otx_render
  import otx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // field transfers from the front
  input  logic               fld_valid,
  output logic               fld_ready,
  input  logic               fld_first,
  input  logic               fld_last,
  input  logic               fld_drop,
  input  logic [4:0]         fld_session,
  input  logic [1:0]         fld_en,
  input  logic [1:0][3:0]    fld_type,
  input  logic [1:0][31:0]   fld_tag,
  input  logic [1:0][1:0]    fld_taglen,
  input  logic [1:0][4:0]    fld_size,
  input  logic [1:0][159:0]  fld_data,

  // pair strings to assemble
  output logic               pair_valid,
  input  logic               pair_ready,
  output logic               pair_first,
  output logic               pair_last,
  output logic               pair_drop,
  output logic [4:0]         pair_session,
  output logic [6:0]         pair_len,
  output logic [511:0]       pair_data,

  // no message held in render
  output logic               render_idle
);

endmodule
