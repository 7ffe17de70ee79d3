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

  // completed messages from assemble
  input  logic                       push_valid,
  input  logic [BEAT_COUNT_BITS-1:0] push_beats,
  input  logic [4:0]                 push_last_bytes,
  input  logic [1:0]                 push_shift,
  input  logic                       push_extra,
  input  logic [4:0]                 push_session,
  output logic                       queue_full,
  output logic [6:0]                 ring_tail,

  // ring reads
  output logic                       read_valid,
  output logic [5:0]                 read_addr,
  input  logic [255:0]               ram_rdata,

  output logic                       empty
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [BEAT_COUNT_BITS-1:0] beats;
    logic [4:0]                 last_bytes;
    logic [1:0]                 shift;
    logic                       extra;
    logic [4:0]                 session;
  } entry_t;

  // message queue
  entry_t     queue [DEPTH];
  entry_t     head;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic       head_valid;
  logic       hit;
  logic       pop;

  assign head = queue[read_index];
  assign head_valid = count != 3'd0;
  assign hit = req_valid && req_lane == LANE_BITS'(LANE_ID);
  assign pop = hit && req_last;
  assign queue_full = count == 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue[write_index] <= '{beats: push_beats,
                              last_bytes: push_last_bytes,
                              shift: push_shift,
                              extra: push_extra,
                              session: push_session};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'd0, push_valid} - {2'd0, pop};
    end
  end

  // request pipeline
  logic                 stage1_valid;
  logic                 stage1_read;
  logic                 stage1_last;
  logic [4:0]           stage1_last_bytes;
  logic [1:0]           stage1_shift;
  logic [4:0]           stage1_session;
  logic                 stage2_valid;
  logic                 stage2_last;
  logic [4:0]           stage2_last_bytes;
  logic [1:0]           stage2_shift;
  logic [4:0]           stage2_session;
  logic                 read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_read <= 1'b0;
      stage2_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      stage1_valid <= hit && head.beats != '0;
      stage1_read <= hit && head.beats != '0 && (!req_last || head.extra);
      stage2_valid <= stage1_valid;
      read_done <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= req_last;
    stage1_last_bytes <= head.last_bytes;
    stage1_shift <= head.shift;
    stage1_session <= head.session;
    stage2_last <= stage1_last;
    stage2_last_bytes <= stage1_last_bytes;
    stage2_shift <= stage1_shift;
    stage2_session <= stage1_session;
  end

  // header word prefetch and ring reads
  // The header word is read as soon as a message reaches the head, so the
  // first request finds it waiting. Request k then reads ring word k + 1 of
  // the message, and the last request reads only when an extra word is left.
  logic       primed;
  logic       prefetch;
  logic [5:0] read_pointer;

  assign prefetch = head_valid && head.beats != '0 && !primed && !stage1_read;
  assign read_valid = prefetch || stage1_read;
  assign read_addr = prefetch ? ring_tail[5:0] : read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      primed <= 1'b0;
      ring_tail <= '0;
    end else if (pop) begin
      primed <= 1'b0;
      ring_tail <= ring_tail + {1'b0, head.beats} + {6'd0, head.extra};
    end else if (prefetch) begin
      primed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch) begin
      read_pointer <= ring_tail[5:0] + 6'd1;
    end else if (stage1_read) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  // head status
  always_ff @(posedge clk) begin
    if (rst) begin
      msg_ready <= 1'b0;
    end else begin
      msg_ready <= head_valid && !pop && (head.beats == '0 || primed || prefetch);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      msg_beats <= '0;
    end else begin
      msg_beats <= head_valid ? head.beats : '0;
    end
  end

  // word tail from bytes 15 to 31 of the previous ring word
  logic [135:0] word_tail;

  always_ff @(posedge clk) begin
    if (read_done) begin
      word_tail <= ram_rdata[255:120];
    end
  end

  // alignment to the first header byte
  // The SRAM word passes only this one-hot four-way select on its way to the
  // beat register, which keeps the answer within three cycles.
  logic [391:0] window;
  logic [31:0]  keep;
  logic [255:0] aligned;

  assign window = {ram_rdata, word_tail};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      keep[j] = stage2_valid && (!stage2_last || stage2_last_bytes == 5'd0 || 5'(j) < stage2_last_bytes);
      aligned[8*j +: 8] = 8'd0;
      for (int i = 0; i < 4; i++) begin
        if (keep[j] && stage2_shift == 2'(i)) begin
          aligned[8*j +: 8] = window[8*(j+i) +: 8];
        end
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
      beat_session <= stage2_valid ? stage2_session : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= aligned;
  end

  assign empty = !head_valid && !stage1_valid && !stage2_valid && !beat_valid;

endmodule
