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

  // bus entry register
  // The bus reaches the far lanes across most of the die, so every lane takes
  // it into a register before any logic.
  logic                 entry_valid;
  logic [LANE_BITS-1:0] entry_lane;
  logic                 entry_first;
  logic                 entry_meta;
  logic [255:0]         entry_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_lane <= bus_lane;
    entry_first <= bus_first;
    entry_meta <= bus_meta;
    entry_data <= bus_data;
  end

  // lane SRAM ports
  logic         ingress_ce;
  logic         ingress_we;
  logic [5:0]   ingress_addr;
  logic [255:0] ingress_wdata;
  logic [255:0] ingress_rdata;
  logic         desc_ce;
  logic         desc_mem_we;
  logic [7:0]   desc_mem_addr;
  logic [127:0] desc_wdata;
  logic [127:0] desc_rdata;
  logic         asm_ce;
  logic         asm_we;
  logic [5:0]   asm_addr;
  logic [255:0] asm_wdata;
  logic [255:0] asm_rdata;

  // front to render
  logic             fld_valid;
  logic             fld_ready;
  logic             fld_first;
  logic             fld_last;
  logic             fld_drop;
  logic [4:0]       fld_session;
  logic [1:0]       fld_en;
  logic [1:0][3:0]  fld_type;
  logic [1:0][31:0] fld_tag;
  logic [1:0][1:0]  fld_taglen;
  logic [1:0][4:0]  fld_size;
  logic [1:0][159:0] fld_data;
  logic             front_idle;

  // render to assemble
  logic         pair_valid;
  logic         pair_ready;
  logic         pair_first;
  logic         pair_last;
  logic         pair_drop;
  logic [4:0]   pair_session;
  logic [6:0]   pair_len;
  logic [511:0] pair_data;
  logic         render_idle;

  // assemble and egress
  logic [6:0]                 ring_head;
  logic [6:0]                 ring_tail;
  logic                       read_valid;
  logic [5:0]                 read_addr;
  logic                       assemble_empty;
  logic                       egress_empty;

  // memory test
  logic       test_en;
  logic       test_we;
  logic [7:0] test_addr;
  logic       test_data;
  logic       test_small_ce;
  logic       test_desc_ce;

  otx_lane_front #(
    .LANE_ID(LANE_ID)
  ) u_front (
    .clk(clk),
    .rst(rst),
    .bus_valid(entry_valid),
    .bus_lane(entry_lane),
    .bus_first(entry_first),
    .bus_meta(entry_meta),
    .bus_data(entry_data),
    .slot_free(slot_free),
    .desc_we(desc_we),
    .desc_addr(desc_addr),
    .desc_data(desc_data),
    .ingress_ce(ingress_ce),
    .ingress_we(ingress_we),
    .ingress_addr(ingress_addr),
    .ingress_wdata(ingress_wdata),
    .ingress_rdata(ingress_rdata),
    .desc_ce(desc_ce),
    .desc_mem_we(desc_mem_we),
    .desc_mem_addr(desc_mem_addr),
    .desc_wdata(desc_wdata),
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
    .front_idle(front_idle)
  );

  otx_render u_render (
    .clk(clk),
    .rst(rst),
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
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_first(pair_first),
    .pair_last(pair_last),
    .pair_drop(pair_drop),
    .pair_session(pair_session),
    .pair_len(pair_len),
    .pair_data(pair_data),
    .render_idle(render_idle)
  );

  otx_assemble u_assemble (
    .clk(clk),
    .rst(rst),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_first(pair_first),
    .pair_last(pair_last),
    .pair_drop(pair_drop),
    .pair_session(pair_session),
    .pair_len(pair_len),
    .pair_data(pair_data),
    .ring_head(ring_head),
    .ring_tail(ring_tail),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .ram_ce(asm_ce),
    .ram_we(asm_we),
    .ram_addr(asm_addr),
    .ram_wdata(asm_wdata),
    .drop_pulse(drop_pulse),
    .empty(assemble_empty)
  );

  otx_lane_egress #(
    .LANE_ID(LANE_ID)
  ) u_egress (
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_lane(req_lane),
    .req_last(req_last),
    .msg_ready(msg_ready),
    .msg_beats(msg_beats),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .beat_session(beat_session),
    .ring_head(ring_head),
    .ring_tail(ring_tail),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .ram_rdata(asm_rdata),
    .empty(egress_empty)
  );

  otx_lane_bist u_bist (
    .clk(clk),
    .rst(rst),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_en(test_en),
    .test_we(test_we),
    .test_addr(test_addr),
    .test_data(test_data),
    .small_ce(test_small_ce),
    .desc_ce(test_desc_ce),
    .ingress_rdata(ingress_rdata),
    .desc_rdata(desc_rdata),
    .assembly_rdata(asm_rdata)
  );

  otx_sram_64x256 u_ingress_sram (
    .clk(clk),
    .ce(ingress_ce),
    .we(ingress_we),
    .addr(ingress_addr),
    .wdata(ingress_wdata),
    .rdata(ingress_rdata),
    .bist_en(test_en),
    .bist_ce(test_small_ce),
    .bist_we(test_we),
    .bist_addr(test_addr[5:0]),
    .bist_wdata({256{test_data}})
  );

  otx_sram_256x128 u_desc_sram (
    .clk(clk),
    .ce(desc_ce),
    .we(desc_mem_we),
    .addr(desc_mem_addr),
    .wdata(desc_wdata),
    .rdata(desc_rdata),
    .bist_en(test_en),
    .bist_ce(test_desc_ce),
    .bist_we(test_we),
    .bist_addr(test_addr),
    .bist_wdata({128{test_data}})
  );

  otx_sram_64x256 u_asm_sram (
    .clk(clk),
    .ce(asm_ce),
    .we(asm_we),
    .addr(asm_addr),
    .wdata(asm_wdata),
    .rdata(asm_rdata),
    .bist_en(test_en),
    .bist_ce(test_small_ce),
    .bist_we(test_we),
    .bist_addr(test_addr[5:0]),
    .bist_wdata({256{test_data}})
  );

  // lane status
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= front_idle && render_idle && assemble_empty && egress_empty;
    end
  end

endmodule
