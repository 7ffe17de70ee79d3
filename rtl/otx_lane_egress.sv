module otx_lane_egress
  import otx_pkg::*;
#(
  parameter int LANE_ID = 0,
  // Headers read ahead of the requests. A message whose last beat takes a
  // ring word of its own reads a word for every request, which leaves the
  // port no cycle for the next header in a run of one lane's messages, so
  // the headers of a backlog are read while the egress is held. A held ring
  // has room for eight 64-byte orders behind the one in progress.
  parameter int QUEUE = 8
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

  // 8=FIX.4.4<SOH>9=
  localparam logic [11:0][7:0] HEADER_TEXT = 96'h3D39_0134_2E34_2E58_4946_3D38;

  // Bytes 0 to 2 of a header word carry the status that assemble writes
  // there: beats in bits 5:0, bytes of the last beat in 10:6, the shift to the
  // first header byte in 12:11, one more ring word in 13 and the session in
  // 18:14. The rest of the word is the fixed header text ending at byte 31,
  // so a queued header keeps only its status and the BodyLength digits from
  // bytes 27 to 30, and the word is rebuilt when its message starts.
  typedef struct packed {
    logic [5:0]      beats;
    logic [4:0]      last_bytes;
    logic [1:0]      shift;
    logic            extra;
    logic [4:0]      session;
    logic [3:0][3:0] digits;
  } header_t;

  function automatic header_t header_of(input logic [255:0] word);
    header_t header;
    header.beats = word[5:0];
    header.last_bytes = word[10:6];
    header.shift = word[12:11];
    header.extra = word[13];
    header.session = word[18:14];
    for (int i = 0; i < 4; i++) begin
      header.digits[i] = word[8 * (27 + i) +: 4];
    end
    return header;
  endfunction

  // bytes 15 to 31 of a header word
  function automatic logic [16:0][7:0] header_tail(input logic [1:0] shift, input logic [3:0][3:0] digits);
    logic [16:0][7:0] tail;
    for (int i = 0; i < 17; i++) begin
      tail[i] = '0;
      for (int s = 0; s < 4; s++) begin
        if (shift == 2'(s) && i >= s) begin
          if (i - s < 12) begin
            tail[i] = HEADER_TEXT[i - s];
          end else if (i < 16) begin
            tail[i] = {4'h3, digits[i - 12]};
          end else begin
            tail[i] = 8'h01;
          end
        end
      end
    end
    return tail;
  endfunction

  // ring words a message takes, its header word included
  function automatic logic [6:0] span_of(input logic [5:0] beats, input logic extra);
    return 7'(beats) + 7'(extra || beats == '0);
  endfunction

  // requests
  // A message starts with its first request, and its later requests need
  // no status. msg_ready and msg_beats show the first message that has not
  // started, so the merge sees the next message while the current one is
  // still being requested.
  logic hit;
  logic start;
  logic in_message;
  logic stage1_valid;
  logic stage1_read;
  logic stage1_read_next;
  logic stage1_first;
  logic stage1_last;
  logic stage2_valid;
  logic stage2_read;
  logic stage2_last;

  assign hit = req_valid && req_lane == LANE_BITS'(LANE_ID);
  assign start = hit && !in_message;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_message <= 1'b0;
    end else if (hit) begin
      in_message <= !req_last;
    end
  end

  // header queue
  // Entry 0 is the message that the next start takes. A discarded message
  // (no beats) is shown for exactly one cycle and then dropped by the lane
  // itself, since the merge counts those cycles and sends it no request.
  header_t [QUEUE-1:0] queued;
  logic [QUEUE-1:0]    queued_valid;
  header_t [QUEUE-1:0] queued_next;
  logic [QUEUE-1:0]    queued_valid_next;
  logic                dropping;
  logic                pop;
  logic                landing;
  logic                span_due;
  logic                prefetch;
  logic [6:0]          head_addr;
  logic [6:0]          head_addr_next;
  logic [6:0]          header_addr;
  logic [5:0]          landed_beats;
  logic                landed_round;

  assign dropping = msg_ready && msg_beats == '0;
  assign pop = start || dropping;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      if (pop) begin
        queued_next[i] = (i + 1 < QUEUE) ? queued[(i + 1) % QUEUE] : queued[i];
        queued_valid_next[i] = (i + 1 < QUEUE) ? queued_valid[(i + 1) % QUEUE] : 1'b0;
      end else begin
        queued_next[i] = queued[i];
        queued_valid_next[i] = queued_valid[i];
      end
    end
    if (landing) begin
      for (int i = QUEUE - 1; i >= 0; i--) begin
        if (!queued_valid_next[i] && (i == 0 || queued_valid_next[(i + QUEUE - 1) % QUEUE])) begin
          queued_next[i] = header_of(ram_rdata);
          queued_valid_next[i] = 1'b1;
        end
      end
    end
    head_addr_next = pop ? head_addr + span_of(queued[0].beats, queued[0].extra) : head_addr;
  end

  // one header read in three cycles: the read, the landing and the step of
  // the header pointer by the landed span
  assign prefetch = header_addr != ring_head && !landing && !span_due && !queued_valid[QUEUE-1]
                    && !stage1_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued_valid <= '0;
      landing <= 1'b0;
      span_due <= 1'b0;
      head_addr <= '0;
      header_addr <= '0;
    end else begin
      queued_valid <= queued_valid_next;
      landing <= prefetch;
      span_due <= landing;
      head_addr <= head_addr_next;
      if (span_due) begin
        header_addr <= header_addr + 7'(landed_beats) + 7'(landed_round);
      end
    end
  end

  always_ff @(posedge clk) begin
    queued <= queued_next;
    if (landing) begin
      landed_beats <= ram_rdata[5:0];
      landed_round <= ram_rdata[13] || ram_rdata[5:0] == '0;
    end
  end

  // completion
  // ring_head passes a message once its header word is written, but the
  // trailer and flush words of the newest message are written only in the
  // next two cycles that leave the port free with ring room for them; a newer
  // header word implies both. A message that is not yet settled is shown
  // only when the cycle after is certain to leave the port free, since no
  // request then reads and no header is read before a newer one passes.
  logic [6:0] watch_head;
  logic [6:0] settled_head;
  logic [6:0] settled_next;
  logic [1:0] free_cycles;
  logic [1:0] free_next;
  logic       room;
  logic       port_free;
  logic       show;

  assign room = 7'(ring_head - ring_tail) <= 7'd62;
  assign port_free = !read_valid && room;

  always_comb begin
    settled_next = settled_head;
    if (ring_head != watch_head) begin
      settled_next = watch_head;
      free_next = {1'b0, port_free};
    end else begin
      free_next = (port_free && free_cycles != 2'd2) ? free_cycles + 2'd1 : free_cycles;
      if (free_next == 2'd2) begin
        settled_next = watch_head;
      end
    end

    show = queued_valid_next[0]
           && (queued_next[0].beats == '0 || head_addr_next != settled_next
               || (free_next != 2'd0 && !stage1_read_next));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      watch_head <= '0;
      settled_head <= '0;
      free_cycles <= '0;
      msg_ready <= 1'b0;
      msg_beats <= '0;
    end else begin
      watch_head <= ring_head;
      settled_head <= settled_next;
      free_cycles <= free_next;
      msg_ready <= show;
      msg_beats <= queued_valid_next[0] ? queued_next[0].beats : '0;
    end
  end

  // message being requested
  logic            current_extra;
  logic [4:0]      current_last_bytes;
  logic [1:0]      current_shift;
  logic [4:0]      current_session;
  logic [3:0][3:0] current_digits;
  logic [4:0]      last_bytes;
  logic [1:0]      shift;
  logic [4:0]      session;

  always_ff @(posedge clk) begin
    if (start) begin
      current_extra <= queued[0].extra;
      current_last_bytes <= queued[0].last_bytes;
      current_shift <= queued[0].shift;
      current_session <= queued[0].session;
      current_digits <= queued[0].digits;
    end
  end

  // request pipeline
  // The first request of a message reads its first body word, with the
  // header word rebuilt in word_tail a cycle later, once the last beat of the
  // message before has left stage 2.
  assign stage1_read_next = hit && (!req_last || (in_message ? current_extra : queued[0].extra));

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_read <= 1'b0;
      stage1_first <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_read <= 1'b0;
    end else begin
      stage1_valid <= hit;
      stage1_read <= stage1_read_next;
      stage1_first <= start;
      stage2_valid <= stage1_valid;
      stage2_read <= stage1_read;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= req_last;
    stage2_last <= stage1_last;
    if (stage1_first) begin
      last_bytes <= current_last_bytes;
      shift <= current_shift;
      session <= current_session;
    end
  end

  // ring pointers
  // ring_tail holds back every word of a message until it has been read,
  // and of a queued message its header word too
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_tail <= '0;
    end else if (start) begin
      ring_tail <= head_addr + 7'd1;
    end else if (stage1_read) begin
      ring_tail <= ring_tail + 7'd1;
    end else if (!in_message) begin
      ring_tail <= head_addr_next;
    end
  end

  assign read_valid = prefetch || stage1_read;
  assign read_addr = stage1_read ? ring_tail[5:0] : header_addr[5:0];

  // bytes 15 to 31 of the word read last
  logic [16:0][7:0] word_tail;

  always_ff @(posedge clk) begin
    if (stage1_first) begin
      word_tail <= header_tail(current_shift, current_digits);
    end else if (stage2_read) begin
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

  assign empty = !queued_valid[0] && !landing && !span_due && header_addr == ring_head && !in_message
                 && ring_tail == header_addr && !stage1_valid && !stage2_valid && !beat_valid;

endmodule
