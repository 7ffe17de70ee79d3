module tb_egress;
  import otx_pkg::*;

  typedef struct {
    int unsigned id;
    int          in_beats;
    int          in_length;
    int          out_beats;
    int          out_keep;
    int          session;
    int          delay;
    int          hold;
    longint      accepted_at;
  } message_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [36:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [5:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         pwr_sw_req;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #1 clk = ~clk;

  otx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .hclk(1'b0),
    .hresetn(1'b0),
    .hsel(1'b0),
    .haddr(16'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hburst(3'd0),
    .hprot(4'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_good(1'b0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // run state
  longint      cycle;
  int unsigned next_id;
  message_t    to_send[$];
  message_t    expected[$];
  int          lane_of[int unsigned];
  longint      ready_cycle[int unsigned];
  longint      first_beat_cycle[int unsigned];
  longint      issue_cycles[$];
  int          dispatch_order[$];
  longint      last_fault_cycle;

  // stimulus settings
  int valid_percent;
  bit stall_second;
  int ready_mode;
  int ready_percent;
  bit expect_stream;

  // scoreboard
  bit          open;
  message_t    open_message;
  int          open_index;
  int          delivered;
  int          dropped;
  int          flushed;
  int          aborted;
  int          tlast_count;
  int          beats_out;
  int          stream_idle;
  longint      last_upper_tlast_cycle;
  int          inside_gaps;
  int          stall_cycles;
  int          no_lane_cycles;
  int          ticket_peak;
  int          ticket_ready_low;
  int          failures;

  // idle cycles between messages of a stream, by the lane ahead
  int          gap_idle;
  int          previous_lane;
  int          dropped_before;
  int          same_lane_idle;
  int          same_lane_pairs;
  int          short_idle;
  int          short_gaps;
  // lanes and beats of the messages that left in this release, in order
  int          history_lane[$];
  int          history_beats[$];
  // the interface (Egress): idle cycles may come behind messages of other
  // lanes that take, together with the last message of the next message's
  // lane, four beats or fewer (two at LANES 4)
  localparam int SHORT_BEATS = (LANES == 4) ? 2 : 4;
  int          other_lane_idle;
  int          drop_allowance;
  int          current_drops;

  // ingress driver state
  int beat_index;
  bit holding;

  function automatic logic [255:0] beat_pattern(int unsigned id, int index, int lane);
    logic [255:0] word;
    word[31:0] = id;
    word[63:32] = index;
    word[95:64] = lane;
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

  function automatic bit is_upper(int unsigned id);
    return lane_of.exists(id) && lane_of[id] >= UPPER_FIRST;
  endfunction

  task automatic fail(string text);
    $display("FAIL cycle %0d: %s", cycle, text);
    failures++;
    $fatal(1, "stopped on the first failure");
  endtask

  // ingress beats are driven at the falling edge and counted at the rising edge
  always @(negedge clk) begin
    logic [255:0] data;
    if (to_send.size() > 0 && !(stall_second && beat_index == 1) && (holding || $urandom_range(99) < valid_percent)) begin
      message_t m;
      m = to_send[0];
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (beat_index == 0) begin
        data[31:0] = m.id;
        data[39:32] = 8'(m.out_beats);
        data[47:40] = 8'(m.out_keep);
        data[63:48] = 16'(m.delay);
        data[79:64] = 16'(m.hold);
        data[87:80] = 8'(m.in_length);
        data[90:88] = 3'(m.in_beats);
        data[95:91] = 5'(m.session);
        s_axis_tuser <= {m.id, 5'(m.session)};
      end else begin
        data[31:0] = m.id;
        data[63:32] = beat_index;
        s_axis_tuser <= {$urandom, 5'($urandom)};
      end
      s_axis_tdata <= data;
      s_axis_tlast <= (beat_index == m.in_beats - 1);
      s_axis_tkeep <= (beat_index == m.in_beats - 1) ? keep_of(m.in_length - 32 * (m.in_beats - 1)) : '1;
      s_axis_tvalid <= 1'b1;
      holding = 1'b1;
    end else begin
      s_axis_tvalid <= 1'b0;
    end

    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= ($urandom_range(99) < ready_percent);
      default: m_axis_tready <= 1'b0;
    endcase
  end

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (beat_index == 0) begin
        message_t m;
        m = to_send[0];
        m.accepted_at = cycle;
        expected.push_back(m);
      end
      holding = 1'b0;
      if (beat_index == to_send[0].in_beats - 1) begin
        void'(to_send.pop_front());
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end
    if (!s_axis_tready && rst_n) begin
      stall_cycles++;
    end
    if (rst_n && dut.u_dispatch.head_valid && !dut.u_dispatch.in_message && !dut.u_dispatch.meta_pending && !dut.u_dispatch.choice_valid) begin
      no_lane_cycles++;
    end
  end

  // dispatch choices and the bus
  // the choice is registered, so it follows the slot flags of the cycle before
  logic [LANES-1:0] slot_free_before;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot_free_before <= dut.u_dispatch.slot_free;
    if (rst_n && dut.u_dispatch.take_first) begin
      int lane;
      lane = int'(dut.u_dispatch.choice);
      if (!dut.u_dispatch.lane_enable[lane]) fail($sformatf("dispatch chose disabled lane %0d", lane));
      if (!slot_free_before[lane]) fail($sformatf("dispatch chose lane %0d without slot_free", lane));
      if (lane >= UPPER_FIRST && !dut.u_dispatch.upper_dispatch_en) fail($sformatf("dispatch chose upper lane %0d while not allowed", lane));
      dispatch_order.push_back(lane);
    end
    if (rst_n && dut.bus_valid && dut.bus_first) begin
      lane_of[dut.bus_data[31:0]] = int'(dut.bus_lane);
    end
  end

  // merge invariants
  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(dut.u_merge.u_tickets.store_count) + int'(dut.u_merge.u_tickets.pushed) - int'(dut.u_merge.u_tickets.read_done) > TICKET_DEPTH) fail("ticket FIFO overflow");
      if (dut.u_merge.u_egress.u_fifo.push && !dut.u_merge.u_egress.u_fifo.pop && int'(dut.u_merge.u_egress.u_fifo.count) == dut.u_merge.FIFO_DEPTH) fail("output FIFO overflow");
      if (int'(dut.u_merge.credit) > dut.u_merge.FIFO_DEPTH) fail("credit above the FIFO depth");
      if (dut.u_merge.join_valid && !dut.u_merge.credited) fail("beat at the join with no request due");
      if (int'(dut.u_merge.u_tickets.count) > ticket_peak) ticket_peak = int'(dut.u_merge.u_tickets.count);
      if (int'(dut.u_merge.u_tickets.count) > TICKET_DEPTH) fail("more tickets held than TICKET_DEPTH");
      if ((dut.u_merge.upper_queued != 0 || (dut.ticket_valid && int'(dut.ticket_lane) >= UPPER_FIRST) || (dut.merge_ticket_valid && int'(dut.merge_ticket_lane) >= UPPER_FIRST)) && dut.merge_upper_idle && !dut.dispatch_upper_busy) begin
        fail("upper ticket in flight while dispatch is not busy and the merge is idle");
      end
      if (!dut.u_merge.ticket_ready) ticket_ready_low++;
      if (expect_stream && dut.u_merge.retire_dropped) current_drops++;
      if (dut.u_merge.issue.request && !dut.u_merge.current_started && dut.u_merge.issue.beat) issue_cycles.push_back(cycle);
    end
  end

  // msg_ready can stay high from one message to the next
  for (genvar lane = 0; lane < LANES; lane++) begin : g_watch
    bit          was_ready;
    int unsigned was_id;
    always @(posedge clk) begin
      if (dut.g_lane[lane].u_lane.msg_ready && (!was_ready || dut.g_lane[lane].u_lane.head_id != was_id)) begin
        ready_cycle[dut.g_lane[lane].u_lane.head_id] = cycle;
      end
      was_ready = dut.g_lane[lane].u_lane.msg_ready;
      was_id = dut.g_lane[lane].u_lane.head_id;
    end
  end

  // egress scoreboard
  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      check_beat();
    end
    if (rst_n && m_axis_tready && !m_axis_tvalid) begin
      if (open && !(is_upper(open_message.id) && cycle - last_fault_cycle < 200)) begin
        inside_gaps++;
        fail($sformatf("idle cycle inside message %0d with tready high", open_message.id));
      end
      if (expect_stream) begin
        stream_idle++;
        if (!open) begin
          gap_idle++;
        end
      end
    end
  end

  task automatic check_beat();
    int unsigned id;
    int          lane;
    bit          last;

    beats_out++;
    if (m_axis_tlast) begin
      tlast_count++;
    end
    if (!open) begin
      if (m_axis_tuser[5]) fail("abort beat outside a message");
      id = m_axis_tdata[31:0];
      while (expected.size() > 0 && expected[0].id != id) begin
        if (expected[0].out_beats == 0) begin
          dropped++;
        end else if (is_upper(expected[0].id) && expected[0].accepted_at < last_fault_cycle) begin
          flushed++;
        end else begin
          fail($sformatf("message %0d missing, message %0d came", expected[0].id, id));
        end
        void'(expected.pop_front());
      end
      if (expected.size() == 0) fail($sformatf("unexpected message %0d", id));
      open = 1'b1;
      open_message = expected[0];
      open_index = 0;
      first_beat_cycle[id] = cycle;
      if (expect_stream) begin
        check_gap(id);
      end
    end

    if (m_axis_tuser[5]) begin
      if (!is_upper(open_message.id) || open_message.accepted_at >= last_fault_cycle) fail($sformatf("abort of message %0d without a power fault", open_message.id));
      if (!m_axis_tlast || m_axis_tkeep != '0 || m_axis_tdata != '0 || m_axis_tuser[4:0] != 5'(open_message.session)) fail("malformed abort beat");
      aborted++;
      void'(expected.pop_front());
      open = 1'b0;
      last_upper_tlast_cycle = cycle;
      previous_lane = -1;
      history_lane.delete();
      history_beats.delete();
      dropped_before = dropped;
      return;
    end

    lane = lane_of.exists(open_message.id) ? lane_of[open_message.id] : -1;
    last = (open_index == open_message.out_beats - 1);
    if (m_axis_tdata != beat_pattern(open_message.id, open_index, lane)) begin
      fail($sformatf("beat %0d of message %0d: data %h", open_index, open_message.id, m_axis_tdata[95:0]));
    end
    if (m_axis_tlast != last) fail($sformatf("tlast %0d on beat %0d of message %0d", m_axis_tlast, open_index, open_message.id));
    if (m_axis_tkeep != (last ? keep_of(open_message.out_keep) : '1)) fail("tkeep");
    if (m_axis_tuser != {1'b0, 5'(open_message.session)}) fail("tuser");
    open_index++;
    if (last) begin
      void'(expected.pop_front());
      open = 1'b0;
      delivered++;
      previous_lane = lane;
      history_lane.push_back(lane);
      history_beats.push_back(open_message.out_beats);
      dropped_before = dropped;
      if (lane >= UPPER_FIRST) begin
        last_upper_tlast_cycle = cycle;
      end
    end
  endtask

  // beats of the last message of a lane in this release and of the messages
  // after it, or -1 when the lane has none
  function automatic int beats_since(int lane);
    int sum;
    sum = 0;
    for (int k = history_lane.size() - 1; k >= 0; k--) begin
      sum += history_beats[k];
      if (history_lane[k] == lane) return sum;
    end
    return -1;
  endfunction

  // with every message complete and tready high, a message may follow one of
  // its own lane after idle cycles, and so may one behind a short run: its
  // lane's last message and the messages of other lanes after it take
  // SHORT_BEATS beats or fewer; any other message of another lane may follow
  // after at most one idle cycle for each discarded ticket between them
  task automatic check_gap(int unsigned id);
    int lane;
    int between;
    int since;
    lane = lane_of.exists(id) ? lane_of[id] : -1;
    between = dropped - dropped_before;
    since = beats_since(lane);
    if (lane == previous_lane) begin
      same_lane_idle += gap_idle;
      same_lane_pairs++;
    end else if (since >= 0 && since <= SHORT_BEATS) begin
      short_idle += gap_idle;
      short_gaps++;
    end else begin
      if (gap_idle > between) fail($sformatf("%0d idle cycles before message %0d of lane %0d, behind lane %0d with %0d discarded tickets between", gap_idle, id, lane, previous_lane, between));
      other_lane_idle += gap_idle;
      drop_allowance += between;
    end
    gap_idle = 0;
  endtask

  // stimulus helpers
  function automatic message_t make_message(int out_beats, int delay, int hold);
    message_t m;
    m.id = next_id;
    next_id++;
    m.in_beats = $urandom_range(4, 1);
    m.in_length = 32 * (m.in_beats - 1) + $urandom_range(32, (m.in_beats == 1) ? 12 : 1);
    m.out_beats = out_beats;
    m.out_keep = $urandom_range(32, 1);
    m.session = $urandom_range(31);
    m.delay = delay;
    m.hold = hold;
    m.accepted_at = 0;
    return m;
  endfunction

  task automatic queue_random(int count, int out_min, int out_max, int drop_percent, int delay_min, int delay_max, int hold_min, int hold_max);
    for (int n = 0; n < count; n++) begin
      int out_beats;
      out_beats = ($urandom_range(99) < drop_percent) ? 0 : $urandom_range(out_max, out_min);
      to_send.push_back(make_message(out_beats, $urandom_range(delay_max, delay_min), $urandom_range(hold_max, hold_min)));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (to_send.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail("ingress did not take the messages");
    end
  endtask

  function automatic bit quiet();
    return to_send.size() == 0 && !m_axis_tvalid && dut.u_merge.u_tickets.empty && !dut.u_merge.current_valid && int'(dut.u_merge.credit) == dut.u_merge.FIFO_DEPTH && ((&dut.lane_idle[UPPER_FIRST-1:0]) && (dut.u_control.state == 0 || (&dut.lane_idle[LANES-1:UPPER_FIRST])));
  endfunction

  task automatic wait_quiet(int limit);
    int still;
    int waited;
    still = 0;
    waited = 0;
    while (still < 40) begin
      @(posedge clk);
      still = quiet() ? still + 1 : 0;
      waited++;
      if (waited > limit) fail($sformatf("no drain: %0d messages expected", expected.size()));
    end
  endtask

  // wait until everything has left, then account for messages that give no beat
  task automatic finish(string name, int limit);
    wait_quiet(limit);
    while (expected.size() > 0) begin
      if (expected[0].out_beats == 0) begin
        dropped++;
      end else if (is_upper(expected[0].id) && expected[0].accepted_at < last_fault_cycle) begin
        flushed++;
      end else begin
        fail($sformatf("%s: message %0d never left", name, expected[0].id));
      end
      void'(expected.pop_front());
    end
    if (open) fail($sformatf("%s: message %0d left open", name, open_message.id));
    if (dut.u_control.msg_pulses != tlast_count) fail($sformatf("%s: %0d msg_pulse for %0d tlast beats", name, dut.u_control.msg_pulses, tlast_count));
    $display("PASS %s delivered %0d dropped %0d flushed %0d aborted %0d beats %0d cycles %0d", name, delivered, dropped, flushed, aborted, beats_out, cycle);
  endtask

  task automatic start(string name);
    @(negedge clk);
    rst_n = 1'b0;
    to_send.delete();
    expected.delete();
    lane_of.delete();
    ready_cycle.delete();
    first_beat_cycle.delete();
    issue_cycles.delete();
    dispatch_order.delete();
    valid_percent = 100;
    stall_second = 1'b0;
    ready_mode = 0;
    ready_percent = 100;
    expect_stream = 1'b0;
    previous_lane = -1;
    history_lane.delete();
    history_beats.delete();
    dropped_before = 0;
    open = 1'b0;
    delivered = 0;
    dropped = 0;
    flushed = 0;
    aborted = 0;
    tlast_count = 0;
    beats_out = 0;
    stream_idle = 0;
    last_upper_tlast_cycle = 0;
    last_fault_cycle = -1;
    inside_gaps = 0;
    stall_cycles = 0;
    no_lane_cycles = 0;
    ticket_peak = 0;
    ticket_ready_low = 0;
    beat_index = 0;
    holding = 1'b0;
    dut.u_control.power_on = 1'b0;
    dut.u_control.power_fault = 1'b0;
    dut.u_control.enable_value = '0;
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(5);
    // outputs known after reset, for a four-state simulator
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, dut.merge_upper_idle, dut.dispatch_upper_busy, dut.msg_pulse, dut.u_merge.ticket_ready, dut.req_valid, dut.bus_valid})) begin
      fail("unknown output after reset");
    end
    $display("test %s", name);
  endtask

  task automatic power_up();
    int waited;
    dut.u_control.power_on = 1'b1;
    waited = 0;
    while (dut.u_control.state != 4) begin
      @(posedge clk);
      waited++;
      if (waited > 100) fail("power-up did not reach ON");
    end
  endtask

  task automatic power_fault();
    @(negedge clk);
    dut.u_control.power_on = 1'b0;
    dut.u_control.power_fault = 1'b1;
    last_fault_cycle = cycle;
    @(negedge clk);
    dut.u_control.power_fault = 1'b0;
  endtask

  task automatic enable(logic [LANES-1:0] lanes);
    dut.u_control.enable_value = lanes;
    wait_cycles(2);
  endtask

  // tests
  task automatic test_order();
    start("order");
    power_up();
    enable('1);
    valid_percent = 80;
    ready_mode = 1;
    ready_percent = 60;
    queue_random(400, 1, 12, 10, 10, 80, 5, 40);
    wait_sent(40000);
    finish("order", 40000);
  endtask

  task automatic open_stream();
    stream_idle = 0;
    gap_idle = 0;
    previous_lane = -1;
    history_lane.delete();
    history_beats.delete();
    dropped_before = dropped;
    same_lane_idle = 0;
    same_lane_pairs = 0;
    short_idle = 0;
    short_gaps = 0;
    other_lane_idle = 0;
    drop_allowance = 0;
    current_drops = 0;
    expect_stream = 1'b1;
  endtask

  function automatic void print_stream(string what);
    $display("     %s: %0d idle cycles behind %0d messages of the same lane, %0d behind %0d short runs, %0d behind another lane with %0d discarded tickets between", what, same_lane_idle, same_lane_pairs, short_idle, short_gaps, other_lane_idle, drop_allowance);
  endfunction

  // release messages held behind tready until count of them have left
  task automatic release_stream(string what, int count);
    int waited;
    @(negedge clk);
    ready_mode = 0;
    open_stream();
    waited = 0;
    while (delivered < count) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) fail("held messages did not leave");
    end
    expect_stream = 1'b0;
    print_stream(what);
  endtask

  task automatic test_same_lane();
    int loop;
    start("same_lane");
    loop = dut.STATUS_LOOP;
    power_up();

    // messages at least the status loop plus two beats long
    for (int lane = 0; lane < LANES; lane++) begin
      enable(LANES'(1) << lane);
      @(negedge clk);
      ready_mode = 2;
      for (int n = 0; n < 12; n++) begin
        to_send.push_back(make_message($urandom_range(loop + 4, loop + 2), $urandom_range(4, 1), $urandom_range(4, 1)));
      end
      wait_sent(4000);
      wait_cycles(60);
      release_stream($sformatf("lane %0d, long messages", lane), delivered + 12);
      wait_quiet(4000);
    end

    // shorter messages
    for (int lane = 0; lane < LANES; lane++) begin
      enable(LANES'(1) << lane);
      @(negedge clk);
      ready_mode = 2;
      for (int n = 0; n < 12; n++) begin
        to_send.push_back(make_message($urandom_range(loop + 1, 1), $urandom_range(4, 1), $urandom_range(4, 1)));
      end
      wait_sent(4000);
      wait_cycles(60);
      release_stream($sformatf("lane %0d, short messages", lane), delivered + 12);
      wait_quiet(4000);
    end
    finish("same_lane", 4000);
  endtask

  // orders held behind tready with a discarded message after each, on two
  // lanes and on one; a discarded message takes no request cycle
  task automatic test_drop_stream();
    int loop;
    start("drop_stream");
    loop = dut.STATUS_LOOP;
    power_up();
    for (int pass = 0; pass < 2; pass++) begin
      enable(pass == 0 ? LANES'(3) : LANES'(1));
      @(negedge clk);
      ready_mode = 2;
      for (int n = 0; n < 16; n++) begin
        to_send.push_back(make_message(loop + 4, $urandom_range(4, 1), $urandom_range(4, 1)));
        to_send.push_back(make_message(0, $urandom_range(4, 1), $urandom_range(4, 1)));
      end
      wait_sent(4000);
      wait_cycles(100);
      release_stream(pass == 0 ? "two lanes" : "one lane", delivered + 16);

      // The interface allows idle cycles behind discarded messages, so the
      // merge itself must retire each of these while the order ahead is
      // requested.
      if (current_drops != 0) fail($sformatf("%0d discarded tickets took a merge cycle of their own, %s", current_drops, pass == 0 ? "two lanes" : "one lane"));
      wait_quiet(4000);
    end
    finish("drop_stream", 4000);
    if (dropped != 32) fail($sformatf("%0d discarded messages, expected 32", dropped));
  endtask

  // complete messages of one and two beats in one lane
  task automatic test_short_lane();
    start("short_lane");
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      enable(LANES'(1) << lane);
      @(negedge clk);
      ready_mode = 2;
      for (int n = 0; n < 40; n++) begin
        to_send.push_back(make_message($urandom_range(2, 1), $urandom_range(4, 1), $urandom_range(4, 1)));
      end
      wait_sent(4000);
      wait_cycles(100);
      release_stream($sformatf("lane %0d", lane), delivered + 40);
      wait_quiet(4000);
    end
    finish("short_lane", 4000);
  endtask

  // short orders of one lane, each with a discarded message right behind it
  // in the same lane
  task automatic test_drop_behind();
    int loop;
    start("drop_behind");
    loop = dut.STATUS_LOOP;
    power_up();
    enable(LANES'(1));
    @(negedge clk);
    ready_mode = 2;
    for (int n = 0; n < 12; n++) begin
      to_send.push_back(make_message(loop + 2, $urandom_range(4, 1), $urandom_range(4, 1)));
      to_send.push_back(make_message(0, $urandom_range(4, 1), $urandom_range(4, 1)));
    end
    wait_sent(4000);
    wait_cycles(100);
    release_stream("lane 0", delivered + 12);
    finish("drop_behind", 4000);
  endtask

  // discarded messages that complete while their ticket is already the
  // current one, each with a message of the same lane right behind it
  task automatic test_drop_lead();
    start("drop_lead");
    power_up();
    enable(LANES'(1));
    @(negedge clk);
    ready_mode = 0;
    for (int n = 0; n < 60; n++) begin
      to_send.push_back(make_message(0, $urandom_range(24, 1), $urandom_range(4, 1)));
      to_send.push_back(make_message($urandom_range(3, 1), $urandom_range(24, 1), $urandom_range(4, 1)));
    end
    wait_sent(8000);
    finish("drop_lead", 8000);
  endtask

  // orders of one lane, each followed by a discarded message in every other
  // lane, so that a run of discarded tickets sits between two orders
  task automatic test_drop_run();
    int loop;
    int unsigned orders [$];
    start("drop_run");
    loop = dut.STATUS_LOOP;
    power_up();
    enable('1);
    @(negedge clk);
    ready_mode = 2;
    for (int n = 0; n < 112 / LANES; n++) begin
      orders.push_back(next_id);
      to_send.push_back(make_message(loop + 2, $urandom_range(4, 1), $urandom_range(4, 1)));
      for (int lane = 1; lane < LANES; lane++) begin
        to_send.push_back(make_message(0, $urandom_range(4, 1), $urandom_range(4, 1)));
      end
      wait_sent(1000);
    end
    wait_cycles(100);
    foreach (orders[n]) begin
      if (lane_of[orders[n]] != lane_of[orders[0]]) fail("orders of the discard run spread over lanes");
    end
    release_stream($sformatf("lane %0d", lane_of[orders[0]]), delivered + 112 / LANES);
    finish("drop_run", 4000);
    if (dropped != 112 / LANES * (LANES - 1)) fail($sformatf("%0d discarded messages, expected %0d", dropped, 112 / LANES * (LANES - 1)));
  endtask

  // orders held behind tready on random lane sequences, with runs of one
  // lane and changes of lane in any order
  task automatic test_lane_mix();
    int loop;
    logic [LANES-1:0] mask;
    start("lane_mix");
    loop = dut.STATUS_LOOP;
    power_up();
    enable('1);
    @(negedge clk);
    ready_mode = 2;
    for (int n = 0; n < 40; n++) begin
      if ($urandom_range(2) == 0) begin
        mask = $urandom_range(1) == 0 ? LANES'(1) << $urandom_range(LANES - 1) : LANES'($urandom);
        if (mask == '0) begin
          mask = LANES'(1);
        end
        enable(mask);
      end
      to_send.push_back(make_message($urandom_range(loop + 4, loop + 2), $urandom_range(4, 1), $urandom_range(4, 1)));
      wait_sent(1000);
    end
    wait_cycles(100);
    release_stream("random lanes", delivered + 40);
    finish("lane_mix", 4000);
  endtask

  // complete messages held behind tready, message n sent to lane lanes[n]
  // with beats[n] beats, then released
  task automatic send_pattern(string what, int lanes[$], int beats[$]);
    int unsigned first;
    @(negedge clk);
    ready_mode = 2;
    first = next_id;
    foreach (lanes[n]) begin
      enable(LANES'(1) << lanes[n]);
      to_send.push_back(make_message(beats[n], $urandom_range(4, 1), $urandom_range(4, 1)));
      wait_sent(1000);
    end
    wait_cycles(300);
    foreach (lanes[n]) begin
      if (lane_of[first + n] != lanes[n]) fail($sformatf("message %0d went to lane %0d, not %0d", first + n, lane_of[first + n], lanes[n]));
    end
    release_stream(what, delivered + lanes.size());
    wait_quiet(4000);
  endtask

  // 24 complete messages held behind tready, sent to the first lanes in turn,
  // of b0 and b1 beats in turn, then released
  task automatic send_turns(string what, int lanes, int b0, int b1);
    int lane_list[$];
    int beat_list[$];
    for (int n = 0; n < 24; n++) begin
      lane_list.push_back(n % lanes);
      beat_list.push_back(n % 2 == 0 ? b0 : b1);
    end
    send_pattern(what, lane_list, beat_list);
  endtask

  // two-beat messages on two lanes and on three lanes in turn, and two-beat
  // messages of one lane with three-beat messages of another
  task automatic test_two_beat();
    start("two_beat");
    power_up();
    send_turns("two lanes", 2, 2, 2);
    send_turns("three lanes", 3, 2, 2);
    send_turns("two and three beats", 2, 2, 3);
    finish("two_beat", 4000);
  endtask

  // one-beat messages on two lanes and on three lanes in turn, and one-beat
  // messages of one lane with two-beat messages of another
  task automatic test_one_beat();
    start("one_beat");
    power_up();
    send_turns("one beat, two lanes", 2, 1, 1);
    send_turns("one beat, three lanes", 3, 1, 1);
    send_turns("one and two beats", 2, 1, 2);
    finish("one_beat", 4000);
  endtask

  // 16 releases of 24 complete messages of 1 to 4 beats, each on a random
  // sequence over two lanes up to all of them
  task automatic test_short_mix();
    int lane_list[$];
    int beat_list[$];
    int open_lanes;
    start("short_mix");
    power_up();
    for (int pattern = 0; pattern < 16; pattern++) begin
      lane_list.delete();
      beat_list.delete();
      open_lanes = $urandom_range(LANES, 2);
      for (int n = 0; n < 24; n++) begin
        lane_list.push_back($urandom_range(open_lanes - 1));
        beat_list.push_back($urandom_range(4, 1));
      end
      send_pattern($sformatf("pattern %0d over %0d lanes", pattern, open_lanes), lane_list, beat_list);
    end
    finish("short_mix", 4000);
  endtask

  task automatic test_drops();
    start("drops");
    power_up();
    enable('1);
    ready_mode = 1;
    ready_percent = 80;
    queue_random(200, 1, 6, 50, 5, 60, 2, 20);
    wait_sent(20000);
    finish("drops", 20000);
    if (dropped < 50) fail("too few discarded messages exercised");
  endtask

  task automatic test_backpressure();
    int wait_count;
    int unsigned target;
    start("backpressure");
    power_up();
    enable('1);
    target = next_id + 5;
    queue_random(20, 48, 48, 0, 40, 60, 2, 10);
    wait_count = 0;
    while (!(open && open_message.id == target && open_index > 10)) begin
      @(posedge clk);
      wait_count++;
      if (wait_count > 20000) fail("message 5 did not start");
    end
    @(negedge clk);
    ready_mode = 2;
    wait_cycles(1000);
    if (int'(dut.u_merge.u_egress.u_fifo.count) != dut.u_merge.FIFO_DEPTH) fail("output FIFO not full after 1,000 cycles of back-pressure");
    ready_mode = 1;
    ready_percent = 50;
    wait_cycles(300);
    ready_mode = 0;
    wait_sent(20000);
    finish("backpressure", 20000);
  endtask

  task automatic test_throughput();
    int count;
    int waited;
    longint begin_cycle;
    start("throughput");
    power_up();
    enable('1);
    ready_mode = 2;
    count = 64;
    queue_random(count, 4, 6, 0, 1, 10, 1, 4);
    wait_sent(4000);
    wait_cycles(200);
    @(negedge clk);
    ready_mode = 0;
    open_stream();
    @(posedge clk);
    begin_cycle = cycle;
    waited = 0;
    while (delivered < count) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) fail("throughput run did not finish");
    end
    expect_stream = 1'b0;
    print_stream("every lane");
    if (stream_idle != 0) fail($sformatf("%0d idle cycles between complete messages", stream_idle));
    $display("     %0d beats in %0d cycles, no idle cycle", beats_out, cycle - begin_cycle);
    finish("throughput", 2000);
  endtask

  task automatic test_latency();
    start("latency");
    power_up();
    enable('1);
    for (int n = 0; n < LANES; n++) begin
      int unsigned id;
      id = next_id;
      to_send.push_back(make_message(3, 20, 2));
      wait_sent(1000);
      wait_cycles(80);
      if (!first_beat_cycle.exists(id) || !ready_cycle.exists(id) || issue_cycles.size() != n + 1) fail("latency run lost a message");
      $display("     lane %0d: msg_ready at the lane to m_axis %0d cycles, first request to m_axis %0d cycles", lane_of[id], first_beat_cycle[id] - ready_cycle[id], first_beat_cycle[id] - issue_cycles[n]);
    end
    finish("latency", 2000);
  endtask

  task automatic test_flush();
    int wait_count;
    start("flush");

    // abort beat in the middle of an upper message
    power_up();
    enable(LANES'(1) << UPPER_FIRST);
    ready_mode = 1;
    ready_percent = 30;
    to_send.push_back(make_message(40, 20, 2));
    to_send.push_back(make_message(5, 20, 2));
    wait_sent(1000);
    enable(LANES'(1) << UPPER_FIRST | LANES'(1) << 1);
    wait_count = 0;
    while (!(open && open_index > 5)) begin
      @(posedge clk);
      wait_count++;
      if (wait_count > 5000) fail("upper message did not start");
    end
    if (!is_upper(open_message.id)) fail("first message did not go to an upper lane");
    power_fault();
    queue_random(10, 1, 4, 10, 5, 20, 2, 10);
    wait_sent(4000);
    wait_cycles(600);
    if (aborted != 1) fail($sformatf("%0d abort beats after one cut message", aborted));

    // a cut message with no beat in flight: the merge waits for credit
    power_up();
    enable(LANES'(1) << (LANES - 1));
    ready_mode = 0;
    to_send.push_back(make_message(40, 20, 2));
    wait_count = 0;
    while (!(open && open_index > 3)) begin
      @(posedge clk);
      wait_count++;
      if (wait_count > 5000) fail("upper message did not start");
    end
    @(negedge clk);
    ready_mode = 2;
    wait_cycles(40);
    power_fault();
    wait_cycles(20);
    ready_mode = 0;
    wait_cycles(100);
    if (aborted != 2) fail($sformatf("%0d abort beats after two cut messages", aborted));

    // an upper message stalled at the ingress across a fault and a new
    // power-up must not reach the lane that is powered again
    power_up();
    enable(LANES'(1) << UPPER_FIRST);
    stall_second = 1'b1;
    begin
      message_t m;
      m = make_message(3, 20, 2);
      m.in_beats = 3;
      m.in_length = 80;
      to_send.push_back(m);
    end
    wait_cycles(20);
    power_fault();
    wait_cycles(5);
    power_up();
    stall_second = 1'b0;
    wait_sent(1000);
    wait_cycles(100);

    // upper tickets queued behind lower ones across a fault and a new power-up
    power_up();
    enable('1);
    ready_mode = 2;
    queue_random(40, 1, 4, 10, 5, 30, 2, 10);
    wait_sent(4000);
    wait_cycles(100);
    power_fault();
    wait_cycles(5);
    power_up();
    queue_random(24, 1, 4, 10, 5, 30, 2, 10);
    wait_sent(4000);
    wait_cycles(100);
    ready_mode = 1;
    ready_percent = 70;
    wait_quiet(20000);

    // a discarded upper message already shown to the merge, with its ticket
    // behind a lower message that waits for credit, when the region is cut;
    // the next message of that lane must still leave
    power_up();
    ready_mode = 2;
    for (int n = 0; n < 3; n++) begin
      enable(LANES'(1) << (n == 2 ? UPPER_FIRST : n));
      to_send.push_back(make_message(n == 0 ? 40 : n == 1 ? 2 : 0, 5, 2));
      wait_sent(1000);
    end
    wait_cycles(100);
    if (dut.u_merge.dropped[UPPER_FIRST] == 0) fail("discarded upper message not shown before the fault");
    power_fault();
    wait_cycles(5);
    power_up();
    enable(LANES'(1) << UPPER_FIRST);
    queue_random(4, 1, 4, 0, 5, 30, 2, 10);
    wait_sent(4000);
    ready_mode = 0;
    finish("flush", 20000);
    if (flushed == 0) fail("no upper message was flushed");
  endtask

  task automatic test_round_robin();
    logic [LANES-1:0] mask;
    int expected_lane;
    start("round_robin");
    power_up();
    enable('1);
    queue_random(8 * LANES, 1, 1, 0, 2, 8, 1, 2);
    wait_sent(2000);
    foreach (dispatch_order[n]) begin
      if (dispatch_order[n] != n % LANES) fail($sformatf("choice %0d went to lane %0d", n, dispatch_order[n]));
    end
    wait_cycles(100);
    dispatch_order.delete();
    mask = LANES'(8'b10110101);
    enable(mask);
    queue_random(5 * $countones(mask), 1, 1, 0, 2, 8, 1, 2);
    wait_sent(2000);
    expected_lane = -1;
    foreach (dispatch_order[n]) begin
      do begin
        expected_lane = (expected_lane + 1) % LANES;
      end while (!mask[expected_lane]);
      if (dispatch_order[n] != expected_lane) fail($sformatf("choice %0d went to lane %0d, not %0d", n, dispatch_order[n], expected_lane));
    end
    finish("round_robin", 4000);
  endtask

  task automatic test_slot_free();
    start("slot_free");
    power_up();
    enable(LANES'(1) | (LANES'(1) << (LANES - 2)));
    queue_random(60, 1, 3, 10, 10, 30, 150, 250);
    wait_sent(20000);
    finish("slot_free", 20000);
    $display("     s_axis_tready low for %0d cycles, %0d of them with no lane free", stall_cycles, no_lane_cycles);
    if (no_lane_cycles < 100) fail("dispatch never waited for a slot");
  endtask

  task automatic test_ticket_full();
    int count;
    start("ticket_full");
    power_up();
    enable('1);
    count = TICKET_DEPTH + 60;
    queue_random(count, 1, 2, 10, 3000, 3000, 1, 2);
    wait_cycles(1500);
    if (to_send.size() == 0) fail("ingress never stopped for a full ticket FIFO");
    if (ticket_peak < TICKET_DEPTH - 4) fail($sformatf("ticket FIFO peaked at %0d", ticket_peak));
    $display("     ticket FIFO peaked at %0d of %0d, ticket_ready low %0d cycles", ticket_peak, TICKET_DEPTH, ticket_ready_low);
    wait_sent(20000);
    finish("ticket_full", 20000);
  endtask

  task automatic test_power_down();
    int waited;
    longint off_cycle;
    start("power_down");
    power_up();
    enable(~((LANES'(1) << UPPER_FIRST) - 1'b1));

    // a lone one-beat message into an idle block: dispatch stays busy until
    // its ticket shows in the merge
    begin
      message_t m;
      m = make_message(2, 20, 2);
      m.in_beats = 1;
      m.in_length = 20;
      to_send.push_back(m);
    end
    wait_sent(100);
    wait_quiet(1000);

    for (int n = 0; n < 6; n++) begin
      to_send.push_back(make_message(30, 20, 2));
    end
    wait_sent(2000);
    wait_cycles(60);
    @(negedge clk);
    ready_mode = 2;
    enable('1);
    queue_random(6, 1, 3, 0, 5, 20, 1, 4);
    dut.u_control.power_on = 1'b0;
    wait_cycles(500);
    if (dut.u_control.state != 5) fail("power-down left DRAIN with upper beats waiting");
    ready_mode = 0;
    waited = 0;
    while (dut.u_control.state != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) fail("power-down did not reach OFF");
    end
    off_cycle = cycle;
    if (last_upper_tlast_cycle == 0 || last_upper_tlast_cycle > off_cycle) fail("region clamped before the last upper tlast");
    finish("power_down", 4000);
    if (aborted != 0 || flushed != 0) fail("power-down cut a message");
  endtask

  initial begin
    string name;
    failures = 0;
    next_id = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", name)) begin
      name = "all";
    end
    if (name == "all" || name == "order") test_order();
    if (name == "all" || name == "same_lane") test_same_lane();
    if (name == "all" || name == "drop_stream") test_drop_stream();
    if (name == "all" || name == "short_lane") test_short_lane();
    if (name == "all" || name == "drop_behind") test_drop_behind();
    if (name == "all" || name == "drop_lead") test_drop_lead();
    if (name == "all" || name == "drop_run") test_drop_run();
    if (name == "all" || name == "lane_mix") test_lane_mix();
    if (name == "all" || name == "two_beat") test_two_beat();
    if (name == "all" || name == "one_beat") test_one_beat();
    if (name == "all" || name == "short_mix") test_short_mix();
    if (name == "all" || name == "drops") test_drops();
    if (name == "all" || name == "backpressure") test_backpressure();
    if (name == "all" || name == "throughput") test_throughput();
    if (name == "all" || name == "latency") test_latency();
    if (name == "all" || name == "flush") test_flush();
    if (name == "all" || name == "round_robin") test_round_robin();
    if (name == "all" || name == "slot_free") test_slot_free();
    if (name == "all" || name == "ticket_full") test_ticket_full();
    if (name == "all" || name == "power_down") test_power_down();
    if (failures == 0) begin
      $display("egress tests passed");
    end
    $finish;
  end

endmodule
