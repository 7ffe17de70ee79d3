// behavioural stand-in for otx_lane: keeps the bus, slot and egress protocol
// of the lane and produces beats that name their message, index and lane
module otx_lane
  import otx_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       bus_valid,
  input  logic [LANE_BITS-1:0]       bus_lane,
  input  logic                       bus_first,
  input  logic                       bus_meta,
  input  logic [255:0]               bus_data,
  output logic                       slot_free,

  input  logic                       desc_we,
  input  logic [7:0]                 desc_addr,
  input  logic [127:0]               desc_data,

  input  logic                       req_valid,
  input  logic [LANE_BITS-1:0]       req_lane,
  input  logic                       req_last,
  output logic                       msg_ready,
  output logic [BEAT_COUNT_BITS-1:0] msg_beats,

  output logic                       beat_valid,
  output logic [255:0]               beat_data,
  output logic [31:0]                beat_keep,
  output logic                       beat_last,
  output logic [4:0]                 beat_session,

  output logic                       idle,
  output logic                       drop_pulse,

  input  logic                       bist_start,
  output logic                       bist_busy,
  output logic                       bist_done,
  output logic                       bist_fail
);

  // the lane takes the bus into a register before any logic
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
    entry_lane <= bus_lane;
    entry_first <= bus_first;
    entry_meta <= bus_meta;
    entry_data <= bus_data;
  end

  typedef struct {
    int unsigned id;
    int          out_beats;
    int          out_keep;
    int          session;
    longint      done_at;
  } message_t;

  typedef struct packed {
    logic         valid;
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [4:0]   session;
  } beat_t;

  message_t ring[$];
  longint   slot_release[$];
  message_t incoming;
  int       incoming_beats;
  int       incoming_expected_beats;
  int       incoming_length;
  longint   incoming_delay;
  longint   incoming_hold;
  bit       receiving;
  int       used_slots;
  int       request_index;
  bit       reset_seen = 1'b0;
  longint   now;
  longint   last_done;
  longint   last_release;
  beat_t    pipe [3];

  // read by the testbench: the message that msg_ready shows
  int unsigned head_id;
  int          received_count;
  int          retired_count;

  function automatic logic [255:0] beat_pattern(int unsigned id, int index);
    logic [255:0] word;
    word[31:0] = id;
    word[63:32] = index;
    word[95:64] = LANE_ID;
    for (int w = 3; w < 8; w++) begin
      word[32*w +: 32] = id * 32'd2654435761 + index * 32'd40503 + w;
    end
    return word;
  endfunction

  function automatic logic [31:0] keep_of(int count);
    logic [31:0] keep;
    for (int i = 0; i < 32; i++) begin
      keep[i] = (i < count);
    end
    return keep;
  endfunction

  always @(posedge clk) begin
    beat_t fresh;
    bit    retire;

    fresh = '0;
    retire = 1'b0;
    if (rst) begin
      reset_seen = 1'b1;
      ring.delete();
      slot_release.delete();
      receiving = 1'b0;
      used_slots = 0;
      request_index = 0;
      now = 0;
      last_done = 0;
      last_release = 0;
      received_count = 0;
      retired_count = 0;
      for (int s = 0; s < 3; s++) begin
        pipe[s] = '0;
      end
      slot_free <= 1'b0;
      msg_ready <= 1'b0;
      msg_beats <= '0;
      idle <= 1'b1;
      drop_pulse <= 1'b0;
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_keep <= '0;
      beat_last <= 1'b0;
      beat_session <= '0;
    end else if (reset_seen) begin
      now++;

      while (slot_release.size() > 0 && slot_release[0] <= now) begin
        void'(slot_release.pop_front());
        used_slots--;
      end

      // broadcast bus
      if (entry_valid && entry_lane == LANE_BITS'(LANE_ID)) begin
        if (entry_meta) begin
          if (!receiving) begin
            $fatal(1, "lane %0d: metadata without a message", LANE_ID);
          end
          if (incoming_beats != incoming_expected_beats) begin
            $fatal(1, "lane %0d: message %0d had %0d beats, sent %0d", LANE_ID, incoming.id, incoming_beats, incoming_expected_beats);
          end
          if (entry_data[36:5] != incoming.id || entry_data[4:0] != 5'(incoming.session) || entry_data[44:37] != 8'(incoming_length) || entry_data[255:45] != '0) begin
            $fatal(1, "lane %0d: bad metadata %h for message %0d", LANE_ID, entry_data[63:0], incoming.id);
          end
          last_done = (now + incoming_delay > last_done + 1) ? now + incoming_delay : last_done + 1;
          incoming.done_at = last_done;
          ring.push_back(incoming);
          last_release = (now + incoming_hold > last_release) ? now + incoming_hold : last_release;
          slot_release.push_back(last_release);
          receiving = 1'b0;
          received_count++;
        end else if (entry_first) begin
          if (receiving) begin
            $fatal(1, "lane %0d: first beat inside a message", LANE_ID);
          end
          if (used_slots >= SLOTS) begin
            $fatal(1, "lane %0d: message %0d dispatched with no free slot", LANE_ID, entry_data[31:0]);
          end
          used_slots++;
          receiving = 1'b1;
          incoming.id = entry_data[31:0];
          incoming.out_beats = int'(entry_data[39:32]);
          incoming.out_keep = int'(entry_data[47:40]);
          incoming_delay = longint'(entry_data[63:48]);
          incoming_hold = longint'(entry_data[79:64]);
          incoming_length = int'(entry_data[87:80]);
          incoming_expected_beats = int'(entry_data[90:88]);
          incoming.session = int'(entry_data[95:91]);
          incoming_beats = 1;
        end else begin
          if (!receiving) begin
            $fatal(1, "lane %0d: data beat without a first beat", LANE_ID);
          end
          if (entry_data[31:0] != incoming.id || entry_data[63:32] != incoming_beats) begin
            $fatal(1, "lane %0d: beat %0d of message %0d carries %h", LANE_ID, incoming_beats, incoming.id, entry_data[63:0]);
          end
          incoming_beats++;
        end
      end

      // egress requests
      // msg_ready and msg_beats show the first message that has not started;
      // only that one may get a first request, and a discarded one gets none
      if (req_valid && req_lane == LANE_BITS'(LANE_ID)) begin
        int requests;
        if (ring.size() == 0) begin
          $fatal(1, "lane %0d: request with no message", LANE_ID);
        end
        if (request_index == 0 && (!msg_ready || msg_beats != BEAT_COUNT_BITS'(ring[0].out_beats))) begin
          $fatal(1, "lane %0d: request while msg_ready is low for message %0d", LANE_ID, ring[0].id);
        end
        if (ring[0].out_beats == 0) begin
          $fatal(1, "lane %0d: request for discarded message %0d", LANE_ID, ring[0].id);
        end
        requests = ring[0].out_beats;
        if (req_last != (request_index == requests - 1)) begin
          $fatal(1, "lane %0d: request %0d of %0d for message %0d has req_last %0d", LANE_ID, request_index, requests, ring[0].id, req_last);
        end
        fresh.valid = 1'b1;
        fresh.data = beat_pattern(ring[0].id, request_index);
        fresh.last = (request_index == requests - 1);
        fresh.keep = fresh.last ? keep_of(ring[0].out_keep) : '1;
        fresh.session = 5'(ring[0].session);
        request_index++;
        if (req_last) begin
          void'(ring.pop_front());
          request_index = 0;
          retired_count++;
        end
      end

      // a discarded message is shown for one cycle and then dropped here
      if (msg_ready && msg_beats == '0) begin
        int shown;
        shown = (request_index > 0) ? 1 : 0;
        if (ring.size() <= shown || ring[shown].out_beats != 0) begin
          $fatal(1, "lane %0d: shown discarded message lost", LANE_ID);
        end
        ring.delete(shown);
        retire = 1'b1;
        retired_count++;
      end

      // a beat leaves exactly three cycles after its request
      beat_valid <= pipe[1].valid;
      beat_data <= pipe[1].data;
      beat_keep <= pipe[1].keep;
      beat_last <= pipe[1].last;
      beat_session <= pipe[1].session;
      pipe[1] = pipe[0];
      pipe[0] = fresh;

      begin
        int shown;
        shown = (request_index > 0) ? 1 : 0;
        msg_ready <= (ring.size() > shown) && (ring[shown].done_at <= now);
        msg_beats <= (ring.size() > shown) ? BEAT_COUNT_BITS'(ring[shown].out_beats) : '0;
        head_id <= (ring.size() > shown) ? ring[shown].id : 0;
      end
      slot_free <= (SLOTS - used_slots) >= SLOT_FREE_MIN;
      idle <= (ring.size() == 0) && !receiving && (used_slots == 0) && !pipe[0].valid && !pipe[1].valid;
      drop_pulse <= retire;
    end
  end

  assign bist_busy = 1'b0;
  assign bist_done = 1'b0;
  assign bist_fail = 1'b0;

  // verilator lint_off UNUSED
  wire unused = ^{desc_we, desc_addr, desc_data, bist_start};
  // verilator lint_on UNUSED

endmodule
