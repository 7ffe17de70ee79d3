module otx_lane
  import otx_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic                       clk,
  input  logic                       rst,

  // broadcast bus from dispatch
  input  logic                       bus_valid,
  input  logic [LANE_BITS-1:0]       bus_lane,
  input  logic                       bus_first,
  input  logic                       bus_meta,
  input  logic [255:0]               bus_data,
  output logic                       slot_free,

  // descriptor writes, already decoded for this lane
  input  logic                       desc_we,
  input  logic [7:0]                 desc_addr,
  input  logic [127:0]               desc_data,

  // egress requests from the merge
  input  logic                       req_valid,
  input  logic [LANE_BITS-1:0]       req_lane,
  input  logic                       req_last,
  output logic                       msg_ready,
  output logic [BEAT_COUNT_BITS-1:0] msg_beats,

  // beat to the egress chain, zero while not valid
  output logic                       beat_valid,
  output logic [255:0]               beat_data,
  output logic [31:0]                beat_keep,
  output logic                       beat_last,
  output logic [4:0]                 beat_session,

  // status
  output logic                       idle,
  output logic                       drop_pulse,

  // memory test
  input  logic                       bist_start,
  output logic                       bist_busy,
  output logic                       bist_done,
  output logic                       bist_fail
);

endmodule
