module tb_lane;
  import otx_pkg::*;

  localparam int LANE_ID = 5;
  localparam int MAX_LINES = 65536;
  localparam int MAX_MESSAGES = 4096;
  localparam int TIMEOUT = 2000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic                       bus_valid = 1'b0;
  logic [LANE_BITS-1:0]       bus_lane = '0;
  logic                       bus_first = 1'b0;
  logic                       bus_meta = 1'b0;
  logic [255:0]               bus_data = '0;
  logic                       slot_free;
  logic                       desc_we = 1'b0;
  logic [7:0]                 desc_addr = '0;
  logic [127:0]               desc_data = '0;
  logic                       req_valid = 1'b0;
  logic [LANE_BITS-1:0]       req_lane = '0;
  logic                       req_last = 1'b0;
  logic                       msg_ready;
  logic [BEAT_COUNT_BITS-1:0] msg_beats;
  logic                       beat_valid;
  logic [255:0]               beat_data;
  logic [31:0]                beat_keep;
  logic                       beat_last;
  logic [4:0]                 beat_session;
  logic                       idle;
  logic                       drop_pulse;
  logic                       bist_start = 1'b0;
  logic                       bist_busy;
  logic                       bist_done;
  logic                       bist_fail;

  otx_lane #(
    .LANE_ID(LANE_ID)
  ) u_lane (
    .clk(clk),
    .rst(rst),
    .bus_valid(bus_valid),
    .bus_lane(bus_lane),
    .bus_first(bus_first),
    .bus_meta(bus_meta),
    .bus_data(bus_data),
    .slot_free(slot_free),
    .desc_we(desc_we),
    .desc_addr(desc_addr),
    .desc_data(desc_data),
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
    .idle(idle),
    .drop_pulse(drop_pulse),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // vectors
  logic [127:0] desc_image [256];
  logic [255:0] message_lines [MAX_LINES];
  logic [255:0] expect_lines [MAX_LINES];
  int           message_count;
  int           message_length [MAX_MESSAGES];
  int           message_session [MAX_MESSAGES];
  int           message_line [MAX_MESSAGES];
  int           dropped_expected;

  string case_dir;
  int    bus_gap;
  int    request_gap;
  int    serve_delay;
  int    stall;
  bit    serial;
  bit    run_bist;
  int    errors;
  bit    loaded = 1'b0;

  function automatic int now_cycle();
    return int'($time / 10);
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", now_cycle(), text);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  initial begin
    int line;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/mixed";
    end
    if (!$value$plusargs("bus_gap=%d", bus_gap)) begin
      bus_gap = 20;
    end
    if (!$value$plusargs("request_gap=%d", request_gap)) begin
      request_gap = 20;
    end
    if (!$value$plusargs("serve_delay=%d", serve_delay)) begin
      serve_delay = 6;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    serial = $test$plusargs("serial");
    run_bist = $test$plusargs("bist");
    for (int i = 0; i < MAX_LINES; i++) begin
      message_lines[i] = '0;
      expect_lines[i] = '1;
    end
    $readmemh({case_dir, "/desc.hex"}, desc_image);
    $readmemh({case_dir, "/msgs.hex"}, message_lines);
    $readmemh({case_dir, "/expect.hex"}, expect_lines);
    line = 0;
    message_count = 0;
    dropped_expected = 0;
    while (expect_lines[line] != '1) begin
      message_length[message_count] = int'(expect_lines[line][15:0]);
      message_session[message_count] = int'(expect_lines[line][20:16]);
      message_line[message_count] = line + 1;
      if (message_length[message_count] == 0) begin
        dropped_expected++;
      end
      line += 1 + (message_length[message_count] + 31) / 32;
      message_count++;
    end
    $display("case %s: %0d messages, %0d discarded", case_dir, message_count, dropped_expected);
    repeat (20) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    // memory test first, after which the descriptors are written again
    if (run_bist) begin
      @(negedge clk);
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
      wait (bist_done);
      if (bist_fail) begin
        fail("memory test failed");
      end
      $display("memory test passed");
    end

    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      desc_we = 1'b1;
      desc_addr = 8'(word);
      desc_data = desc_image[word];
      @(negedge clk);
      desc_we = 1'b0;
    end
    repeat (5) @(negedge clk);
    loaded = 1'b1;
  end

  // dispatch stand-in: data beats, then the metadata transfer
  int messages_started = 0;
  int messages_retired = 0;
  int last_pair_cycle [MAX_MESSAGES];
  bit idle_low_seen = 1'b0;

  initial begin
    int record;
    int length;
    wait (loaded);
    record = 0;
    while (message_lines[5 * record] != '0) begin
      length = int'(message_lines[5 * record][7:0]);
      @(negedge clk);
      while (!slot_free || (serial && messages_retired < messages_started)) begin
        bus_valid = 1'b0;
        @(negedge clk);
      end
      for (int beat = 0; beat < (length + 31) / 32; beat++) begin
        while ($urandom_range(99) < bus_gap) begin
          bus_valid = $urandom_range(1) == 1;
          bus_lane = LANE_BITS'(LANE_ID + 1 + $urandom_range(6));
          bus_first = $urandom_range(1) == 1;
          bus_meta = $urandom_range(1) == 1;
          bus_data = {8{$urandom()}};
          @(negedge clk);
        end
        bus_valid = 1'b1;
        bus_lane = LANE_BITS'(LANE_ID);
        bus_first = beat == 0;
        bus_meta = 1'b0;
        bus_data = message_lines[5 * record + 1 + beat];
        @(negedge clk);
      end
      last_pair_cycle[messages_started] = now_cycle() - 1;
      bus_valid = 1'b1;
      bus_lane = LANE_BITS'(LANE_ID);
      bus_first = 1'b0;
      bus_meta = 1'b1;
      bus_data = '0;
      bus_data[4:0] = message_lines[5 * record][12:8];
      bus_data[36:5] = message_lines[5 * record][47:16];
      bus_data[44:37] = 8'(length);
      messages_started++;
      record++;
    end
    @(negedge clk);
    bus_valid = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst && messages_started > messages_retired && !idle) begin
      idle_low_seen = 1'b1;
    end
  end

  // merge stand-in, driven at the falling edge so that a request can
  // follow msg_ready in the same cycle and the next message can start right
  // after the last request of the one before
  typedef struct {
    int           cycle;
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [4:0]   session;
  } beat_t;

  beat_t beats_due [$];
  bit    serving = 1'b0;
  int    serve_message = 0;
  int    shown_message = 0;
  int    requests_left = 0;
  int    beat_index = 0;
  int    wait_cycles = 0;
  int    ready_seen_cycle = -1;
  bit    ready_kept = 1'b0;
  int    drops_seen = 0;
  int    beats_checked = 0;
  int    latency_min = 1000000;
  int    latency_max = 0;

  function automatic logic [31:0] keep_for(input int bytes);
    return bytes >= 32 ? '1 : (32'd1 << bytes) - 32'd1;
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      int now;
      int length;
      now = now_cycle();

      // beats on the chain port
      if (beats_due.size() != 0 && beats_due[0].cycle == now) begin
        beat_t due;
        due = beats_due.pop_front();
        beats_checked++;
        if (!beat_valid) begin
          fail("beat missing");
        end else if (beat_data !== due.data || beat_keep !== due.keep
                     || beat_last !== due.last || beat_session !== due.session) begin
          fail($sformatf("beat mismatch: data %h keep %h last %b session %0d, expected %h %h %b %0d",
                         beat_data, beat_keep, beat_last, beat_session,
                         due.data, due.keep, due.last, due.session));
        end
      end else if (beat_valid !== 1'b0 || beat_data !== '0 || beat_keep !== '0
                   || beat_last !== 1'b0 || beat_session !== '0) begin
        fail("beat outputs not zero without a request");
      end

      // status protocol: msg_ready and msg_beats show the first message that
      // has not started, and a discarded message shows for exactly one cycle
      if (msg_ready) begin
        if (shown_message >= message_count) begin
          fail("msg_ready without a message left");
        end else if (int'(msg_beats) != (message_length[shown_message] + 31) / 32) begin
          fail($sformatf("message %0d: msg_beats %0d, expected %0d", shown_message, msg_beats,
                         (message_length[shown_message] + 31) / 32));
        end
      end
      if (ready_kept && !msg_ready) begin
        fail("msg_ready fell before its message started");
      end
      if (drop_pulse) begin
        drops_seen++;
      end

      req_valid = 1'b0;
      req_last = 1'b0;
      req_lane = LANE_BITS'($urandom_range(7));
      if (req_lane == LANE_BITS'(LANE_ID)) begin
        req_lane = req_lane + 1'b1;
      end

      ready_kept = msg_ready;
      if (msg_ready && msg_beats == '0) begin
        ready_kept = 1'b0;
        shown_message++;
        messages_retired++;
        ready_seen_cycle = -1;
      end else if (!serving && msg_ready) begin
        if (ready_seen_cycle < 0) begin
          ready_seen_cycle = now;
          if (serial && shown_message < message_count) begin
            int latency;
            latency = now - last_pair_cycle[shown_message];
            latency_min = latency < latency_min ? latency : latency_min;
            latency_max = latency > latency_max ? latency : latency_max;
          end
          wait_cycles = serve_delay > 0 ? $urandom_range(serve_delay) : 0;
          if (stall > 0) begin
            wait_cycles = $urandom_range(7) == 0 ? stall : 0;
          end
        end
        if (wait_cycles == 0) begin
          serving = 1'b1;
          ready_kept = 1'b0;
          serve_message = shown_message;
          shown_message++;
          ready_seen_cycle = -1;
          requests_left = int'(msg_beats);
          beat_index = 0;
        end else begin
          wait_cycles--;
        end
      end

      if (serving && (beat_index == 0 || $urandom_range(99) >= request_gap)) begin
        beat_t due;
        req_valid = 1'b1;
        req_lane = LANE_BITS'(LANE_ID);
        req_last = requests_left == 1;
        length = message_length[serve_message];
        due.cycle = now + LANE_RESP_LATENCY;
        due.data = expect_lines[message_line[serve_message] + beat_index];
        due.last = requests_left == 1;
        due.keep = due.last ? keep_for(length - 32 * beat_index) : '1;
        due.session = 5'(message_session[serve_message]);
        beats_due.push_back(due);
        beat_index++;
        requests_left--;
        if (requests_left == 0) begin
          serving = 1'b0;
          messages_retired++;
        end
      end else if (!serving || $urandom_range(1) == 0) begin
        req_valid = $urandom_range(3) == 0;
        req_last = $urandom_range(1) == 1;
      end
    end
  end

  // end of the run
  initial begin
    int start;
    wait (loaded);
    start = now_cycle();
    while (messages_retired < message_count && now_cycle() - start < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (messages_retired < message_count) begin
      fail($sformatf("time-out with %0d of %0d messages retired", messages_retired, message_count));
    end
    if (beats_due.size() != 0) begin
      fail("beats still due at the end");
    end
    if (msg_ready) begin
      fail("msg_ready high with no message left");
    end
    if (!idle || !idle_low_seen) begin
      fail("idle wrong: not high at the end, or never low with a message in the lane");
    end
    if (drops_seen != dropped_expected) begin
      fail($sformatf("%0d drop pulses, expected %0d", drops_seen, dropped_expected));
    end
    if (serial) begin
      $display("last ingress beat to msg_ready: %0d to %0d cycles", latency_min, latency_max);
    end
    $display("%0d messages, %0d beats checked, %0d cycles", message_count, beats_checked, now_cycle() - start);
    if (errors == 0) begin
      $display("PASS %s", case_dir);
    end else begin
      $display("FAIL %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

endmodule
