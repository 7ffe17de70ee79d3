module otx_merge
  import otx_pkg::*;
#(
  // cycles from the request register to the join register, equal for every lane
  parameter int CHAIN_LATENCY = 7,
  // cycles from the request register to a lane plus from the lane to the status register
  parameter int STATUS_LOOP = 3,
  parameter int FIFO_DEPTH = OUT_FIFO_DEPTH
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,

  // tickets from dispatch
  input  logic                                  ticket_valid,
  input  logic [LANE_BITS-1:0]                  ticket_lane,
  output logic                                  ticket_ready,

  // lane status, upper lanes through clamps
  input  logic [LANES-1:0]                      msg_ready,
  input  logic [LANES-1:0][BEAT_COUNT_BITS-1:0] msg_beats,

  // requests to the lanes
  output logic                                  req_valid,
  output logic [LANE_BITS-1:0]                  req_lane,
  output logic                                  req_last,

  // lower chain
  input  logic                                  lower_beat_valid,
  input  logic [255:0]                          lower_beat_data,
  input  logic [31:0]                           lower_beat_keep,
  input  logic                                  lower_beat_last,
  input  logic [4:0]                            lower_beat_session,

  // upper chain, through clamps
  input  logic                                  upper_beat_valid,
  input  logic [255:0]                          upper_beat_data,
  input  logic [31:0]                           upper_beat_keep,
  input  logic                                  upper_beat_last,
  input  logic [4:0]                            upper_beat_session,

  // egress
  output logic [255:0]                          m_axis_tdata,
  output logic [31:0]                           m_axis_tkeep,
  output logic                                  m_axis_tlast,
  output logic [5:0]                            m_axis_tuser,
  output logic                                  m_axis_tvalid,
  input  logic                                  m_axis_tready,

  // control
  input  logic                                  upper_flush,
  output logic                                  merge_upper_idle,
  output logic                                  msg_pulse
);

  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int TICKET_BITS = $clog2(TICKET_DEPTH + 4);
  localparam int UPPER_TICKET_BITS = $clog2(TICKET_DEPTH + 3);
  localparam int UPPER_BEAT_BITS = $clog2(FIFO_DEPTH + 2);
  localparam int DROP_BITS = $clog2(TICKET_DEPTH + 1);

  // tickets pushed after the count that dispatch last saw: three at most
  // through the count registers and the stages between the units
  localparam int TICKET_MARGIN = 4;

  typedef struct packed {
    logic                 request;
    logic                 marker;
    logic                 beat;
    logic                 last;
    logic [LANE_BITS-1:0] lane;
  } issue_t;

  // lane status
  logic [LANES-1:0]                      history_stale;
  logic                                  first_now;
  logic                                  keep_ready;
  logic                                  load_ready;
  logic [BEAT_COUNT_BITS-1:0]            keep_beats;
  logic [BEAT_COUNT_BITS-1:0]            load_beats;

  // tickets
  logic [LANE_BITS-1:0]   ticket_head;
  logic                   tickets_empty;
  logic [TICKET_BITS-1:0] ticket_count;
  logic [TICKET_BITS-1:0] ticket_count_seen;

  // message being served
  logic                       current_valid;
  logic [LANE_BITS-1:0]       current_lane;
  logic [LANES-1:0]           current_select;
  logic [LANES-1:0]           ticket_select;
  logic                       current_final;
  logic                       current_started;
  logic [BEAT_COUNT_BITS-1:0] current_remaining;
  logic                       current_upper;
  logic                       current_dead;
  logic                       head_ready;
  logic                       head_empty;
  logic                       head_dropped;
  logic                       head_single;
  logic                       head_double;
  logic [BEAT_COUNT_BITS-1:0] head_beats;
  logic [STATUS_LOOP-1:0][LANES-1:0] first_history;
  logic                       credit_ok;
  issue_t                     issue;
  logic                       retire;
  logic                       retire_dropped;
  logic                       start;
  logic                       step;
  logic                       load_current;
  logic                       skip;
  logic                       ticket_upper;

  // discarded messages seen and not yet retired, per lane
  logic [LANES-1:0]                  dropped_seen;
  logic [LANES-1:0][DROP_BITS-1:0]   dropped;
  logic [LANES-1:0][DROP_BITS-1:0]   dropped_up;
  logic [LANES-1:0][DROP_BITS-1:0]   dropped_down;
  logic [LANES-1:0]                  dropped_any;
  logic [LANES-1:0]                  dropped_left;
  logic [LANES-1:0]                  dropped_taken;

  // credits and requests in flight
  logic [CREDIT_BITS-1:0]     credit;
  logic [CREDIT_BITS-1:0]     credit_down;
  logic [CREDIT_BITS-1:0]     credit_up;
  logic [CREDIT_BITS-1:0]     credit_up_two;
  logic [1:0]                 credit_change;
  issue_t [CHAIN_LATENCY:0]   issued;

  // join
  logic         join_valid;
  logic         join_upper;
  logic [255:0] join_data;
  logic [31:0]  join_keep;
  logic         join_last;
  logic [4:0]   join_session;
  logic         open;
  logic [4:0]   open_session;
  logic         credited;
  logic         abort_now;
  logic         write;
  logic         write_upper;
  logic         vanished;
  logic         vanished_done;
  logic         upper_written;
  logic         popped;
  logic         upper_taken;

  // upper work held by the merge
  logic [UPPER_TICKET_BITS-1:0] upper_queued;
  logic [UPPER_TICKET_BITS-1:0] upper_queued_next;
  logic [UPPER_TICKET_BITS-1:0] upper_queued_up;
  logic [UPPER_TICKET_BITS-1:0] upper_queued_down;
  logic [UPPER_TICKET_BITS-1:0] upper_dead_down;
  logic [UPPER_TICKET_BITS-1:0] upper_dead_next;
  logic                         dead_pending;
  logic                         dead_pending_next;
  logic [UPPER_TICKET_BITS-1:0] dead_base;
  logic [UPPER_TICKET_BITS-1:0] dead_base_down;
  logic [UPPER_TICKET_BITS-1:0] upper_dead;
  logic [UPPER_BEAT_BITS-1:0]   upper_beats;
  logic [UPPER_BEAT_BITS-1:0]   upper_beats_next;
  logic                         upper_in_line;

  // ticket FIFO
  otx_fifo #(
    .WIDTH(LANE_BITS),
    .DEPTH(TICKET_DEPTH)
  ) u_tickets (
    .clk(clk),
    .rst(rst),
    .push(ticket_valid),
    .push_data(ticket_lane),
    .pop(load_current || skip),
    .head_data(ticket_head),
    .empty(tickets_empty),
    .count(ticket_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ticket_count_seen <= '0;
      ticket_ready <= 1'b0;
    end else begin
      ticket_count_seen <= ticket_count;
      ticket_ready <= (ticket_count_seen < TICKET_BITS'(TICKET_DEPTH - TICKET_MARGIN));
    end
  end

  // request decision; it reads the status of its lane from registers that
  // were loaded in the cycle before for whichever lane became current
  always_comb begin
    current_dead = current_upper && (upper_flush || dead_pending);

    issue = '0;
    issue.lane = current_lane;
    retire = 1'b0;
    retire_dropped = 1'b0;
    start = 1'b0;
    step = 1'b0;
    if (current_valid) begin
      if (current_dead) begin
        // a cut message gets a marker behind its last request, which turns
        // into the abort beat at the join if the message is open there
        if (!current_started) begin
          retire = 1'b1;
        end else if (credit_ok) begin
          issue.marker = 1'b1;
          retire = 1'b1;
        end
      end else if (!current_started) begin
        // a discarded message was dropped by its lane and is only counted
        if (head_dropped) begin
          retire = 1'b1;
          retire_dropped = 1'b1;
        end else if (head_ready && !head_empty && credit_ok) begin
          issue.request = 1'b1;
          issue.beat = 1'b1;
          issue.last = head_single;
          retire = head_single;
          start = 1'b1;
        end
      end else if (credit_ok) begin
        issue.request = 1'b1;
        issue.beat = 1'b1;
        issue.last = current_final;
        retire = current_final;
        step = 1'b1;
      end
    end

    load_current = !current_valid || retire;

    for (int lane = 0; lane < LANES; lane++) begin
      ticket_select[lane] = (ticket_head == LANE_BITS'(lane));
    end

    // A discarded message right behind the current one is retired while the
    // current one is still being requested, so it costs no request cycle.
    // This is decided from registers alone: the current message has started
    // and its next request is not its last, so the ticket FIFO is not popped
    // for it. Upper tickets wait behind dead ones.
    ticket_upper = (ticket_head >= LANE_BITS'(UPPER_FIRST));
    skip = current_valid && current_started && !current_final && !current_dead && !tickets_empty
           && |(dropped_any & ticket_select) && !(ticket_upper && (upper_flush || dead_pending));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_started <= 1'b0;
    end else if (load_current) begin
      current_valid <= !tickets_empty;
      current_started <= 1'b0;
    end else if (start) begin
      current_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_current) begin
      current_lane <= ticket_head;
      current_select <= ticket_select;
      current_upper <= (ticket_head >= LANE_BITS'(UPPER_FIRST));
    end
    if (start) begin
      current_remaining <= head_beats - 1'b1;
      current_final <= head_double;
    end else if (step) begin
      current_remaining <= current_remaining - 1'b1;
      current_final <= (current_remaining == BEAT_COUNT_BITS'(2));
    end
  end

  // A lane shows the first of its messages that has not started, so its
  // status is stale until a first request has gone round the status loop;
  // the lane of the next cycle is known only late, so the status of both
  // candidates is prepared
  always_comb begin
    history_stale = '0;
    for (int k = 0; k < STATUS_LOOP; k++) begin
      history_stale = history_stale | first_history[k];
    end
    first_now = issue.request && !current_started;

    keep_ready = |(msg_ready & current_select & ~history_stale);
    load_ready = |(msg_ready & ticket_select & ~history_stale);
    keep_beats = '0;
    load_beats = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (current_select[lane]) begin
        keep_beats = keep_beats | msg_beats[lane];
      end
      if (ticket_select[lane]) begin
        load_beats = load_beats | msg_beats[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_history <= '0;
      head_ready <= 1'b0;
      head_dropped <= 1'b0;
    end else begin
      first_history[0] <= first_now ? current_select : '0;
      for (int k = 1; k < STATUS_LOOP; k++) begin
        first_history[k] <= first_history[k-1];
      end
      if (load_current) begin
        head_ready <= load_ready && !(first_now && (ticket_head == current_lane));
        // a lane may count more discarded messages than the one retired now,
        // while it already shows the complete message behind them
        head_dropped <= |(dropped_left & ticket_select);
      end else begin
        head_ready <= keep_ready;
        head_dropped <= |(dropped_any & current_select);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_current) begin
      head_beats <= load_beats;
      head_empty <= (load_beats == '0);
      head_single <= (load_beats == BEAT_COUNT_BITS'(1));
      head_double <= (load_beats == BEAT_COUNT_BITS'(2));
    end else begin
      head_beats <= keep_beats;
      head_empty <= (keep_beats == '0);
      head_single <= (keep_beats == BEAT_COUNT_BITS'(1));
      head_double <= (keep_beats == BEAT_COUNT_BITS'(2));
    end
  end

  // A discarded message shows for exactly one cycle with no beats. That
  // cycle is registered first, off the late lane status, and counts as
  // seen from then on.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dropped_taken[lane] = (retire_dropped && current_select[lane]) || (skip && ticket_select[lane]);
      dropped_any[lane] = dropped_seen[lane] || dropped[lane] != '0;
      dropped_left[lane] = dropped_seen[lane] || dropped[lane] > DROP_BITS'(dropped_taken[lane]);
      dropped_up[lane] = dropped[lane] + 1'b1;
      dropped_down[lane] = dropped[lane] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst || (upper_flush && lane >= UPPER_FIRST)) begin
        dropped_seen[lane] <= 1'b0;
        dropped[lane] <= '0;
      end else begin
        dropped_seen[lane] <= msg_ready[lane] && msg_beats[lane] == '0;
        case ({dropped_seen[lane], dropped_taken[lane]})
          2'b10: dropped[lane] <= dropped_up[lane];
          2'b01: dropped[lane] <= dropped_down[lane];
          default: dropped[lane] <= dropped[lane];
        endcase
      end
    end
  end

  // requests and markers in flight, aligned with the join at the end
  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
    end else begin
      issued[0] <= issue;
      for (int k = 1; k <= CHAIN_LATENCY; k++) begin
        issued[k] <= issued[k-1];
      end
    end
  end

  assign req_valid = issued[0].request;
  assign req_lane = issued[0].lane;
  assign req_last = issued[0].last;

  // credits: free output FIFO entries less beats and markers in flight; the
  // steps are prepared from the register and only selected
  always_comb begin
    credit_down = credit - 1'b1;
    credit_up = credit + 1'b1;
    credit_up_two = credit + CREDIT_BITS'(2);
    credit_change = {1'b0, popped} + {1'b0, vanished_done};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_BITS'(FIFO_DEPTH);
      credit_ok <= 1'b1;
    end else if (issue.beat || issue.marker) begin
      case (credit_change)
        2'd0: credit <= credit_down;
        2'd1: credit <= credit;
        default: credit <= credit_up;
      endcase
      credit_ok <= (credit_change != 2'd0) || (credit_down != '0);
    end else begin
      case (credit_change)
        2'd0: credit <= credit;
        2'd1: credit <= credit_up;
        default: credit <= credit_up_two;
      endcase
      credit_ok <= (credit_change != 2'd0) || (credit != '0);
    end
  end

  // join register; the halves never carry a beat in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= lower_beat_valid || upper_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    join_upper <= upper_beat_valid;
    join_data <= lower_beat_data | upper_beat_data;
    join_keep <= lower_beat_keep | upper_beat_keep;
    join_last <= lower_beat_last | upper_beat_last;
    join_session <= lower_beat_session | upper_beat_session;
  end

  // a due beat that did not come was cut off by the clamps
  always_comb begin
    credited = issued[CHAIN_LATENCY].beat || issued[CHAIN_LATENCY].marker;
    abort_now = credited && !join_valid && open;
    write = join_valid || abort_now;
    write_upper = join_upper || abort_now;
    vanished = credited && !write;
  end

  // the join's own events are counted a cycle later, off the join's path
  always_ff @(posedge clk) begin
    if (rst) begin
      vanished_done <= 1'b0;
      upper_written <= 1'b0;
    end else begin
      vanished_done <= vanished;
      upper_written <= write && write_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
    end else if (join_valid) begin
      open <= !join_last;
    end else if (abort_now) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (join_valid) begin
      open_session <= join_session;
    end
  end

  // output FIFO and output register
  otx_merge_egress #(
    .DEPTH(FIFO_DEPTH)
  ) u_egress (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .write(write),
    .write_data(join_data),
    .write_keep(join_keep),
    .write_last(join_last || abort_now),
    .write_session(abort_now ? open_session : join_session),
    .write_abort(abort_now),
    .write_upper(write_upper),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .popped(popped),
    .upper_taken(upper_taken),
    .msg_pulse(msg_pulse)
  );

  // upper tickets, dead tickets and upper beats
  always_comb begin
    // count steps prepared ahead of the late push and retire decisions
    upper_queued_up = upper_queued + 1'b1;
    upper_queued_down = upper_queued - 1'b1;
    upper_dead_down = upper_dead - 1'b1;
    case ({ticket_valid && (ticket_lane >= LANE_BITS'(UPPER_FIRST)), (retire && current_upper) || (skip && ticket_upper)})
      2'b10: upper_queued_next = upper_queued_up;
      2'b01: upper_queued_next = upper_queued_down;
      default: upper_queued_next = upper_queued;
    endcase

    // a ticket pushed in the last cycle of a flush is missed here; tickets
    // reach the merge at most two cycles after dispatch stops choosing upper
    // lanes, and a flush lasts over twenty cycles
    if (upper_flush) begin
      dead_base = upper_queued;
      dead_base_down = upper_queued_down;
    end else begin
      dead_base = upper_dead;
      dead_base_down = upper_dead_down;
    end
    if (retire && current_dead) begin
      upper_dead_next = dead_base_down;
      dead_pending_next = (dead_base_down != '0);
    end else begin
      upper_dead_next = dead_base;
      dead_pending_next = (dead_base != '0);
    end

    case ({upper_written, upper_taken})
      2'b10: upper_beats_next = upper_beats + 1'b1;
      2'b01: upper_beats_next = upper_beats - 1'b1;
      default: upper_beats_next = upper_beats;
    endcase

    upper_in_line = 1'b0;
    for (int k = 0; k <= CHAIN_LATENCY; k++) begin
      if ((issued[k].request || issued[k].marker) && (issued[k].lane >= LANE_BITS'(UPPER_FIRST))) begin
        upper_in_line = 1'b1;
      end
    end
  end

  // the tickets queued when the region is clamped are the oldest upper ones,
  // so they are retired first even after the region is powered again
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_queued <= '0;
      upper_dead <= '0;
      dead_pending <= 1'b0;
      upper_beats <= '0;
      merge_upper_idle <= 1'b1;
    end else begin
      upper_queued <= upper_queued_next;
      upper_dead <= upper_dead_next;
      dead_pending <= dead_pending_next;
      upper_beats <= upper_beats_next;
      merge_upper_idle <= (upper_queued == '0) && !upper_in_line && !upper_written && (upper_beats == '0);
    end
  end

endmodule
