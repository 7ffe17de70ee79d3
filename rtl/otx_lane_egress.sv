module otx_lane_egress
  import otx_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic                       clk,
  input  logic                       rst,

  // requests from the merge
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

  // ring_head passes a message when assemble writes its header word
  input  logic [6:0]                 ring_head,
  output logic [6:0]                 ring_tail,

  // ring reads
  output logic                       read_valid,
  output logic [5:0]                 read_addr,
  input  logic [255:0]               ram_rdata,

  output logic                       empty
);

  logic hit;
  logic pop;

  assign hit = req_valid && req_lane == LANE_BITS'(LANE_ID);
  assign pop = hit && req_last;

  // head message
  // The header word is read as soon as a message is at the head. Its bytes 0
  // to 2 carry the status that assemble writes there: beats in bits 5:0,
  // bytes of the last beat in 10:6, the shift to the first header byte in
  // 12:11, one more ring word in 13 and the session in 18:14.
  logic [4:0] last_bytes;
  logic [1:0] shift;
  logic       extra;
  logic [4:0] session;
  logic       primed;
  logic       header_landing;
  logic       prefetch;
  logic       stage1_read;

  assign prefetch = !primed && ring_tail != ring_head && !stage1_read;
  assign read_valid = prefetch || stage1_read;
  assign read_addr = ring_tail[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      primed <= 1'b0;
      header_landing <= 1'b0;
      msg_ready <= 1'b0;
      msg_beats <= '0;
      ring_tail <= '0;
    end else begin
      header_landing <= prefetch;
      if (pop) begin
        primed <= 1'b0;
      end else if (prefetch) begin
        primed <= 1'b1;
      end
      if (pop) begin
        msg_ready <= 1'b0;
      end else if (header_landing) begin
        msg_ready <= 1'b1;
      end
      if (header_landing) begin
        msg_beats <= ram_rdata[5:0];
      end
      if (read_valid) begin
        ring_tail <= ring_tail + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_landing) begin
      last_bytes <= ram_rdata[10:6];
      shift <= ram_rdata[12:11];
      extra <= ram_rdata[13];
      session <= ram_rdata[18:14];
    end
  end

  // request pipeline
  // The status registers are rewritten two cycles after req_last at the
  // earliest, once the last beat has left stage 2.
  logic stage1_valid;
  logic stage1_last;
  logic stage2_valid;
  logic stage2_read;
  logic stage2_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_read <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_read <= 1'b0;
    end else begin
      stage1_valid <= hit && msg_beats != '0;
      stage1_read <= hit && msg_beats != '0 && (!req_last || extra);
      stage2_valid <= stage1_valid;
      stage2_read <= stage1_read;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= req_last;
    stage2_last <= stage1_last;
  end

  // bytes 15 to 31 of the word read last
  logic [16:0][7:0] word_tail;

  always_ff @(posedge clk) begin
    if (header_landing || stage2_read) begin
      word_tail <= ram_rdata[255:120];
    end
  end

  // alignment to the first header byte
  // Bytes past the end of a message are zero in its last ring word, so only
  // a word that was not read is masked here, and beat_keep marks the rest.
  logic [48:0][7:0] window;
  logic [48:0]      present;
  logic [3:0]       pick;
  logic [31:0]      keep;
  logic [31:0][7:0] aligned;

  assign window = {ram_rdata, word_tail};
  assign pick = 4'b0001 << shift;

  always_comb begin
    for (int i = 0; i < 49; i++) begin
      present[i] = (i < 17) ? stage2_valid : stage2_read;
    end
    for (int j = 0; j < 32; j++) begin
      keep[j] = stage2_valid && (!stage2_last || last_bytes == 5'd0 || 5'(j) < last_bytes);
      aligned[j] = '0;
      for (int s = 0; s < 4; s++) begin
        aligned[j] = aligned[j] | (window[j + s] & {8{pick[s] && present[j + s]}});
      end
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_keep <= '0;
      beat_session <= '0;
    end else begin
      beat_valid <= stage2_valid;
      beat_last <= stage2_valid && stage2_last;
      beat_keep <= keep;
      beat_session <= stage2_valid ? session : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= aligned;
  end

  assign empty = !primed && ring_tail == ring_head && !stage1_valid && !stage2_valid && !beat_valid;

endmodule
