`timescale 1ns/1ps

// the testbench works in blocking assignments, away from the edges of the design, and takes its delays from plusargs
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

module otx_tb;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONFIG = 16'h0004;
  localparam logic [15:0] LANE_ENABLE = 16'h0008;
  localparam logic [15:0] LANE_STATUS = 16'h000C;
  localparam logic [15:0] POWER_CTRL = 16'h0010;
  localparam logic [15:0] POWER_STATUS = 16'h0014;
  localparam logic [15:0] POWER_FAULTS = 16'h0018;
  localparam logic [15:0] DROP_COUNT = 16'h001C;
  localparam logic [15:0] ORDER_COUNT = 16'h0020;
  localparam logic [15:0] BIST_CTRL = 16'h0024;
  localparam logic [15:0] BIST_STATUS = 16'h0028;
  localparam logic [15:0] DESC_DATA0 = 16'h0030;
  localparam logic [15:0] DESC_CMD = 16'h0040;
  localparam logic [31:0] ID_VALUE = 32'h4F545801;

  localparam int STATE_OFF = 0;
  localparam int STATE_REQUEST = 1;
  localparam int STATE_HOLD = 2;
  localparam int STATE_ON = 4;
  localparam int STATE_DRAIN = 5;

  // answers of the bus master
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int TIMEOUT = 3;

  localparam int MAX_MESSAGES = 4096;
  localparam int MESSAGE_LINES = 5 * MAX_MESSAGES + 5;
  localparam int EXPECT_LINES = 65536;
  localparam int MAX_BEATS = 64;

  real clk_period = 0.680;
  real hclk_period = 1.250;
  string test = "workload";
  string case_root = "tests/cases";
  string case_name = "";
  string runs [18] = '{"workload", "latency", "mixed", "malformed", "offsets", "backpressure", "resets", "power", "fault", "bist",
                       "registers", "xcheck", "group_end", "power_wait", "egress_gap", "lane_rate", "latency_worst",
                       "drop_order"};

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [36:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire  [31:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire  [5:0]   m_axis_tuser;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;

  wire          hsel;
  wire  [15:0]  haddr;
  wire  [1:0]   htrans;
  wire          hwrite;
  wire  [2:0]   hsize;
  wire  [2:0]   hburst;
  wire  [3:0]   hprot;
  wire  [31:0]  hwdata;
  wire          hready;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire          pwr_sw_req;
  wire          pwr_sw_good;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  // the bench also runs on netlists, which have no package, so the chain count is repeated here
  localparam int SCAN_CHAINS = 40;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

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
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_good(pwr_sw_good),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  otx_tb_ahb ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp)
  );

  otx_tb_power power (
    .hclk(hclk),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_good(pwr_sw_good)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    // Good falls at the falling edge of hclk and is captured half a period later. The synchronizer's second flop
    // follows at least one clk period after that, OFF then waits 12 cycles, and the request's synchronizer adds at
    // least one hclk period before the pin.
    power.request_wait_ns = 13.0 * clk_period + 1.5 * hclk_period;
    #(clk_period * $urandom_range(999, 0) / 1000.0);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(hclk_period * $urandom_range(999, 0) / 1000.0);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // verdict
  int errors = 0;
  string first_failure = "";
  bit finishing = 1'b0;

  // failures are printed by one process; fail itself is kept small because it is inlined at every call
  string failures [$];

  function automatic void fail(input string text);
    failures.push_back(text);
  endfunction

  initial
    forever begin
      wait (failures.size() != 0);
      errors++;
      if (first_failure == "")
        first_failure = failures[0];
      if (errors <= 30)
        $error("%s", failures[0]);
      void'(failures.pop_front());
    end

  function automatic void progress(input string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("note: %s", text);
  endfunction

  // case files
  logic [255:0] message_lines [MESSAGE_LINES];
  logic [255:0] expect_lines [EXPECT_LINES];
  logic [127:0] descriptors [256];
  logic [63:0]  info [3];

  int message_count = 0;
  int discard_count = 0;
  longint fix_bytes = 0;
  int message_length [MAX_MESSAGES];
  int message_session [MAX_MESSAGES];
  int expect_start [MAX_MESSAGES];
  int expect_length [MAX_MESSAGES];
  longint first_beat_cycle [MAX_MESSAGES];
  longint last_beat_cycle [MAX_MESSAGES];
  longint egress_cycle [MAX_MESSAGES];
  realtime egress_time [MAX_MESSAGES];

  function automatic int beats_of(input int length);
    return (length + 31) / 32;
  endfunction

  function automatic logic [31:0] keep_of(input int bytes);
    return bytes >= 32 ? 32'hFFFF_FFFF : (32'h1 << bytes) - 32'h1;
  endfunction

  function automatic logic [255:0] byte_mask(input logic [31:0] keep);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++)
      mask[8 * i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32 * i +: 32] = $urandom();
    return word;
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int line;
    int discards;
    longint total;
    folder = {case_root, "/", name};
    case_name = name;
    foreach (message_lines[i])
      message_lines[i] = '1;
    foreach (expect_lines[i])
      expect_lines[i] = '0;
    foreach (descriptors[i])
      descriptors[i] = '0;
    foreach (info[i])
      info[i] = '1;
    foreach (first_beat_cycle[i]) begin
      first_beat_cycle[i] = -1;
      last_beat_cycle[i] = -1;
      egress_cycle[i] = -1;
      egress_time[i] = -1.0;
    end
    for (int i = 0; i < 4; i++) begin
      string file;
      file = {folder, "/", i == 0 ? "msgs.hex" : i == 1 ? "expect.hex" : i == 2 ? "desc.hex" : "info.hex"};
      if (!file_exists(file)) begin
        fail($sformatf("case file %s cannot be read", file));
        stop_run();
      end
    end
    $readmemh({folder, "/msgs.hex"}, message_lines);
    $readmemh({folder, "/expect.hex"}, expect_lines);
    $readmemh({folder, "/desc.hex"}, descriptors);
    $readmemh({folder, "/info.hex"}, info);

    message_count = 0;
    while (message_count < MAX_MESSAGES && message_lines[5 * message_count] != '0) begin
      logic [255:0] head;
      head = message_lines[5 * message_count];
      if ($isunknown(head) || head[7:0] == 0 || head[7:0] > 128 || head[15:8] > 31 || head[255:48] != 0) begin
        fail($sformatf("case %s: record %0d of msgs.hex is malformed (%h)", name, message_count, head));
        stop_run();
      end
      message_length[message_count] = int'(head[7:0]);
      message_session[message_count] = int'(head[15:8]);
      message_count++;
    end
    if (message_count == MAX_MESSAGES || message_count == 0) begin
      fail($sformatf("case %s: msgs.hex has no end record or no message", name));
      stop_run();
    end

    line = 0;
    discards = 0;
    total = 0;
    for (int i = 0; i < message_count; i++) begin
      logic [255:0] head;
      head = expect_lines[line];
      if (head == '1 || $isunknown(head) || head[255:32] != 0 || (head[15:0] == 0) != (head[31:24] != 0)
          || int'(head[15:0]) > MAX_BEATS * 32 || (head[15:0] != 0 && int'(head[23:16]) != message_session[i])) begin
        fail($sformatf("case %s: record %0d of expect.hex is malformed or disagrees with msgs.hex (%h)", name, i, head));
        stop_run();
      end
      expect_start[i] = line + 1;
      expect_length[i] = int'(head[15:0]);
      if (head[15:0] == 0)
        discards++;
      total += longint'(head[15:0]);
      line += 1 + beats_of(int'(head[15:0]));
      if (line >= EXPECT_LINES) begin
        fail($sformatf("case %s: expect.hex is larger than the testbench holds", name));
        stop_run();
      end
    end
    if (expect_lines[line] != '1) begin
      fail($sformatf("case %s: expect.hex does not end after %0d records", name, message_count));
      stop_run();
    end
    if (info[0] != 64'(message_count) || info[1] != 64'(discards) || info[2] != 64'(total)) begin
      fail($sformatf("case %s: info.hex (%0d, %0d, %0d) disagrees with msgs.hex and expect.hex (%0d, %0d, %0d)",
                     name, info[0], info[1], info[2], message_count, discards, total));
      stop_run();
    end
    discard_count = discards;
    fix_bytes = total;
    $display("case %s: %0d messages, %0d discarded, %0d FIX bytes", name, message_count, discard_count, fix_bytes);
  endtask

  // ingress source
  int source_queue [$];
  int source_gap = 0;
  bit source_noise = 1'b0;
  bit source_repeat = 1'b0;
  bit source_short = 1'b0;
  longint first_stall = -1;
  int source_message = -1;
  int source_beat = 0;
  bit source_last_taken = 1'b0;
  int messages_started = 0;
  int messages_cut = 0;
  int drops_expected = 0;

  // egress expectations, in order, with the cycle of each first ingress beat
  int expect_queue [$];
  longint expect_since [$];
  longint skip_until = -1;

  function automatic void message_started(input int index);
    first_beat_cycle[index] = cycle;
    messages_started++;
    if (expect_length[index] == 0)
      drops_expected++;
    else begin
      expect_queue.push_back(index);
      expect_since.push_back(cycle);
    end
  endfunction

  // what the source drives at the next rising edge
  logic next_valid = 1'b0;
  logic [255:0] next_data = '0;
  logic [31:0] next_keep = '0;
  logic next_last = 1'b0;
  logic [36:0] next_user = '0;

  function automatic void source_drive(input int index, input int beat);
    int beats;
    logic [31:0] keep;
    logic [255:0] data;
    beats = beats_of(message_length[index]);
    keep = beat == beats - 1 ? keep_of(message_length[index] - 32 * beat) : 32'hFFFF_FFFF;
    data = message_lines[5 * index + 1 + beat];
    if (source_noise)
      data = data | (random_word() & ~byte_mask(keep));
    next_valid = 1'b1;
    next_data = data;
    next_keep = keep;
    next_last = beat == beats - 1;
    if (beat == 0 || !source_noise)
      next_user = {message_lines[5 * index][47:16], message_lines[5 * index][12:8]};
    else
      next_user = 37'({$urandom(), $urandom()});
  endfunction

  function automatic void source_idle();
    next_valid = 1'b0;
    if (source_noise) begin
      next_data = random_word();
      next_keep = $urandom();
      next_last = 1'($urandom());
      next_user = 37'({$urandom(), $urandom()});
    end
  endfunction

  // the bench samples at the falling edge what the next rising edge will take, and drives a tenth of a period after
  // that edge, so nothing it drives changes at an edge of the design
  task automatic after_rising_edge();
    @(posedge clk);
    #(clk_period / 10.0);
  endtask

  task automatic after_rising_hclk();
    @(posedge hclk);
    #(hclk_period / 10.0);
  endtask

  // the upstream neighbour shares rst_n: it drops a partial message and starts again at a boundary
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      if (source_message >= 0) begin
        if (source_beat == 0)
          source_queue.push_front(source_message);
        else
          messages_cut++;
        source_message = -1;
      end
      source_last_taken = 1'b0;
      next_valid = 1'b0;
    end else begin
      bit taken;
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if (source_last_taken && s_axis_tready === 1'b1)
        fail("s_axis_tready is high in the cycle after a last beat");
      if (first_stall < 0 && s_axis_tvalid && s_axis_tready !== 1'b1 && !source_last_taken)
        first_stall = cycle;
      source_last_taken = 1'b0;
      taken = s_axis_tvalid && s_axis_tready === 1'b1;
      if (taken) begin
        if (source_beat == 0)
          message_started(source_message);
        if (source_beat == beats_of(message_length[source_message]) - 1) begin
          last_beat_cycle[source_message] = cycle;
          source_message = -1;
          source_last_taken = 1'b1;
        end else
          source_beat++;
      end
      if (source_repeat && source_queue.size() == 0)
        for (int i = 0; i < message_count; i++)
          if (!source_short || message_length[i] <= 32)
            source_queue.push_back(i);
      if (s_axis_tvalid && !taken)
        ;
      else if ((source_message < 0 && source_queue.size() == 0) || (source_gap > 0 && $urandom_range(99, 0) < source_gap))
        source_idle();
      else begin
        if (source_message < 0) begin
          source_message = source_queue.pop_front();
          source_beat = 0;
        end
        source_drive(source_message, source_beat);
      end
    end
    after_rising_edge();
    s_axis_tvalid = next_valid && rst_n === 1'b1;
    s_axis_tdata = next_data;
    s_axis_tkeep = next_keep;
    s_axis_tlast = next_last;
    s_axis_tuser = next_user;
  end

  function automatic bit source_busy();
    return source_message >= 0 || source_queue.size() != 0;
  endfunction

  function automatic void queue_messages(input int first, input int count);
    for (int i = first; i < first + count && i < message_count; i++)
      source_queue.push_back(i);
  endfunction

  // egress sink and checker
  int sink_ready = 100;
  bit sink_hold = 1'b0;
  int sink_stall = 0;
  int stall_left = 0;
  int hold_message = -1;
  int hold_beat = 0;
  int hold_cycles = 0;
  int hold_then_ready = 100;
  bit gap_check = 1'b1;
  bit sink_in_reset = 1'b1;

  // set by a run while every message outstanding is known to be complete inside the design, with the idle cycles
  // allowed before each message
  bit complete_waiting = 1'b0;
  int idle_while_complete = 0;
  int idle_allowed = 0;
  int idle_run = 0;
  int idle_run_max = 0;

  // first egress beats of orders, kept while a run measures the rate
  bit record_starts = 1'b0;
  longint order_starts [$];

  logic [255:0] out_data [MAX_BEATS];
  logic [31:0]  out_keep [MAX_BEATS];
  int out_beats = 0;
  logic [4:0] out_session = '0;
  longint out_first_cycle = 0;
  realtime out_first_time = 0.0;
  bit pending = 1'b0;
  logic [255:0] pending_data = '0;
  logic [31:0] pending_keep = '0;
  logic pending_last = 1'b0;
  logic [5:0] pending_user = '0;

  int outputs = 0;
  int outputs_aborted = 0;
  int orders_out = 0;
  longint bytes_out = 0;
  int expected_lost = 0;
  int expected_skipped = 0;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bit output_matches(input int index, input int data_beats, input bit aborted);
    int length;
    int beats;
    length = expect_length[index];
    beats = beats_of(length);
    if (out_session !== message_session[index][4:0])
      return 1'b0;
    if (aborted ? data_beats >= beats : data_beats != beats)
      return 1'b0;
    for (int b = 0; b < data_beats; b++) begin
      logic [31:0] keep;
      logic [255:0] mask;
      keep = b == beats - 1 ? keep_of(length - 32 * b) : 32'hFFFF_FFFF;
      mask = byte_mask(keep);
      if (out_keep[b] !== keep || (out_data[b] & mask) !== (expect_lines[expect_start[index] + b] & mask))
        return 1'b0;
    end
    return 1'b1;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic void report_mismatch(input int index, input int data_beats, input bit aborted);
    int length;
    int got_length;
    length = expect_length[index];
    got_length = 0;
    for (int b = 0; b < data_beats; b++)
      got_length += $countones(out_keep[b]);
    if (out_session !== message_session[index][4:0]) begin
      fail($sformatf("egress message %0d (case message %0d): session %0d, expected %0d", outputs, index, out_session,
                     message_session[index]));
      return;
    end
    for (int i = 0; i < length && i < got_length; i++) begin
      logic [7:0] got;
      logic [7:0] wanted;
      got = out_data[i / 32][8 * (i % 32) +: 8];
      wanted = expect_lines[expect_start[index] + i / 32][8 * (i % 32) +: 8];
      if (got !== wanted) begin
        fail($sformatf("egress message %0d (case message %0d): byte %0d is %h, expected %h", outputs, index, i, got, wanted));
        return;
      end
    end
    if (aborted)
      fail($sformatf("egress message %0d (case message %0d) was aborted after %0d beats", outputs, index, data_beats));
    else
      fail($sformatf("egress message %0d (case message %0d): %0d bytes in %0d beats, expected %0d bytes", outputs, index,
                     got_length, data_beats, length));
  endfunction

  function automatic void finish_message(input bit aborted);
    int data_beats;
    int matched;
    data_beats = aborted ? out_beats - 1 : out_beats;
    if (out_beats > MAX_BEATS)
      fail($sformatf("egress message %0d has %0d beats", outputs, out_beats));
    else if (expect_queue.size() == 0)
      fail($sformatf("egress message %0d came with no message outstanding", outputs));
    else begin
      matched = -1;
      for (int k = 0; k < expect_queue.size(); k++) begin
        if (output_matches(expect_queue[k], data_beats, aborted)) begin
          matched = k;
          break;
        end
        if (expect_since[k] > skip_until)
          break;
      end
      if (matched < 0) begin
        report_mismatch(expect_queue[0], data_beats, aborted);
        void'(expect_queue.pop_front());
        void'(expect_since.pop_front());
      end else begin
        int index;
        longint since;
        for (int k = 0; k < matched; k++) begin
          void'(expect_queue.pop_front());
          void'(expect_since.pop_front());
          expected_skipped++;
        end
        index = expect_queue.pop_front();
        since = expect_since.pop_front();
        if (aborted && since > skip_until)
          fail($sformatf("egress message %0d (case message %0d) was aborted with no power fault before it", outputs, index));
        if (!aborted) begin
          egress_cycle[index] = out_first_cycle;
          egress_time[index] = out_first_time;
          if (record_starts)
            order_starts.push_back(out_first_cycle);
          orders_out++;
          bytes_out += longint'(expect_length[index]);
        end
      end
    end
    outputs++;
    if (aborted)
      outputs_aborted++;
    out_beats = 0;
  endfunction

  function automatic void take_beat();
    bit aborted;
    aborted = m_axis_tuser[5] === 1'b1;
    if (out_beats == 0) begin
      out_session = m_axis_tuser[4:0];
      out_first_cycle = cycle;
      out_first_time = $realtime;
      if (sink_stall > 0)
        stall_left = sink_stall;
    end else if (m_axis_tuser[4:0] !== out_session)
      fail($sformatf("egress message %0d: tuser session changed from %0d to %0d inside the message", outputs, out_session,
                     m_axis_tuser[4:0]));
    if (m_axis_tuser[5] !== 1'b0 && m_axis_tuser[5] !== 1'b1)
      fail($sformatf("egress message %0d: abort bit unknown", outputs));
    if (aborted && (m_axis_tlast !== 1'b1 || m_axis_tkeep !== 32'h0))
      fail($sformatf("egress message %0d: abort set on a beat with tlast %b and tkeep %h", outputs, m_axis_tlast, m_axis_tkeep));
    if (!aborted && m_axis_tlast !== 1'b1 && m_axis_tkeep !== 32'hFFFF_FFFF)
      fail($sformatf("egress message %0d: beat %0d is not the last but has tkeep %h", outputs, out_beats, m_axis_tkeep));
    if (!aborted && m_axis_tlast === 1'b1 && (m_axis_tkeep == 0 || ((m_axis_tkeep + 32'h1) & m_axis_tkeep) != 0
                                              || $isunknown(m_axis_tkeep)))
      fail($sformatf("egress message %0d: last beat has tkeep %h", outputs, m_axis_tkeep));
    if ($isunknown(m_axis_tlast))
      fail($sformatf("egress message %0d: tlast unknown", outputs));
    if (out_beats < MAX_BEATS) begin
      out_data[out_beats] = m_axis_tdata;
      out_keep[out_beats] = m_axis_tkeep;
    end
    out_beats++;
    if (hold_message >= 0 && out_beats == hold_beat && expect_queue.size() != 0 && expect_queue[0] == hold_message) begin
      stall_left = hold_cycles;
      hold_message = -1;
      sink_ready = hold_then_ready;
    end
    if (m_axis_tlast === 1'b1)
      finish_message(aborted);
  endfunction

  // the downstream neighbour shares rst_n: it drops a partial message
  always @(negedge clk) begin
    bit ready;
    ready = 1'b0;
    if (rst_n !== 1'b1) begin
      if (!sink_in_reset) begin
        sink_in_reset = 1'b1;
        if (out_beats > 0 && out_beats <= MAX_BEATS && expect_queue.size() != 0
            && !output_matches(expect_queue[0], out_beats, 1'b1))
          fail($sformatf("egress message %0d, cut by rst_n after %0d beats, differs from case message %0d", outputs, out_beats,
                         expect_queue[0]));
        expected_lost += expect_queue.size();
        expect_queue.delete();
        expect_since.delete();
        out_beats = 0;
        pending = 1'b0;
        stall_left = 0;
        counters_cleared();
      end
    end else begin
      bit taken;
      sink_in_reset = 1'b0;
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown");
      if (pending && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== pending_data || m_axis_tkeep !== pending_keep
                      || m_axis_tlast !== pending_last || m_axis_tuser !== pending_user))
        fail($sformatf("egress message %0d: a beat changed or was withdrawn before it was taken", outputs));
      if (gap_check && out_beats > 0 && m_axis_tready && m_axis_tvalid !== 1'b1)
        fail($sformatf("egress message %0d: idle cycle after beat %0d while m_axis_tready was high", outputs, out_beats));
      if (m_axis_tvalid === 1'b1)
        idle_run = 0;
      else if (complete_waiting && m_axis_tready && expect_queue.size() != 0) begin
        idle_while_complete++;
        idle_run++;
        if (idle_run > idle_run_max)
          idle_run_max = idle_run;
        if (idle_run > idle_allowed)
          fail($sformatf("egress idle %0d cycles with m_axis_tready high after egress message %0d, while %0d complete messages wait (%0d allowed)",
                         idle_run, outputs, expect_queue.size(), idle_allowed));
      end
      if (m_axis_tvalid === 1'b1 && out_beats == 0 && expect_queue.size() == 0)
        fail($sformatf("egress message %0d: m_axis_tvalid high with no message outstanding", outputs));
      taken = m_axis_tvalid === 1'b1 && m_axis_tready;
      if (taken)
        take_beat();
      pending = m_axis_tvalid === 1'b1 && !m_axis_tready;
      pending_data = m_axis_tdata;
      pending_keep = m_axis_tkeep;
      pending_last = m_axis_tlast;
      pending_user = m_axis_tuser;
      if (sink_hold)
        ready = 1'b0;
      else if (stall_left > 0) begin
        stall_left--;
        ready = 1'b0;
      end else
        ready = $urandom_range(99, 0) < sink_ready;
    end
    after_rising_edge();
    m_axis_tready = ready && rst_n === 1'b1;
  end

  // both stream outputs fall from the third rising edge of clk in reset
  int edges_in_reset = 0;

  always @(posedge clk)
    edges_in_reset <= rst_n === 1'b0 ? edges_in_reset + 1 : 0;

  always @(negedge clk)
    if (rst_n === 1'b0 && edges_in_reset >= 3 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("%0d edges into rst_n, s_axis_tready is %b and m_axis_tvalid is %b", edges_in_reset, s_axis_tready,
                     m_axis_tvalid));

  // every output known once reset has acted; scan_out is left out because in a netlist with scan it
  // shows the chains' last flip-flops, which no functional run sets
  bit xcheck = 1'b0;
  longint xcheck_from = 0;

  always @(negedge clk)
    if (xcheck && cycle >= xcheck_from && $isunknown({s_axis_tready, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser,
                                                      m_axis_tvalid}))
      fail($sformatf("an output of the clk domain is unknown: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, m_axis_tuser %b, m_axis_tkeep %h, m_axis_tdata %h",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata));

  always @(negedge hclk)
    if (xcheck && cycle >= xcheck_from && $isunknown({hreadyout, hresp, hrdata, pwr_sw_req}))
      fail($sformatf("an output of the hclk domain is unknown: hreadyout %b, hresp %b, pwr_sw_req %b, hrdata %h", hreadyout, hresp,
                     pwr_sw_req, hrdata));

  // hardware counters since they were last cleared
  int hw_outputs_base = 0;
  int hw_drops_base = 0;
  int hw_faults_base = 0;

  function automatic void counters_cleared();
    hw_outputs_base = outputs;
    hw_drops_base = drops_expected;
    hw_faults_base = power.faults;
  endfunction

  // totals of the current pass over a case
  int pass_orders_base = 0;
  int pass_drops_base = 0;
  longint pass_bytes_base = 0;

  function automatic void mark_pass();
    pass_orders_base = orders_out;
    pass_drops_base = drops_expected;
    pass_bytes_base = bytes_out;
  endfunction

  // register access
  int lanes = 8;
  logic [7:0] all_lanes = 8'hFF;
  logic [7:0] lower_lanes = 8'h0F;
  logic [7:0] upper_lanes = 8'hF0;
  bit upper_on = 1'b0;
  int seen_states = 0;
  logic [31:0] staging [4];
  bit staging_known = 1'b0;

  always @(negedge hresetn)
    staging_known = 1'b0;

  string names [17] = '{"ID", "CONFIG", "LANE_ENABLE", "LANE_STATUS", "POWER_CTRL", "POWER_STATUS", "POWER_FAULTS",
                        "DROP_COUNT", "ORDER_COUNT", "BIST_CTRL", "BIST_STATUS", "0x002C", "DESC_DATA0", "DESC_DATA1",
                        "DESC_DATA2", "DESC_DATA3", "DESC_CMD"};
  string answers [4] = '{"OKAY", "ERROR", "no answer before hresetn", "no answer"};

  function automatic string register_name(input logic [15:0] address);
    return address <= DESC_CMD && address[1:0] == 2'b00 ? names[address[6:2]] : $sformatf("0x%04h", address);
  endfunction

  function automatic string answer_name(input int response);
    return response >= OKAY && response <= TIMEOUT ? answers[response] : "unknown";
  endfunction

  // register commands
  localparam int DO_ACCESS = 0;
  localparam int DO_WAIT_STATE = 1;
  localparam int DO_WAIT_DRAINED = 2;
  localparam int DO_DESCRIPTORS = 3;
  localparam int DO_CORE_READY = 4;
  localparam int ANSWER_OKAY = 0;
  localparam int ANSWER_ERROR = 1;
  localparam int ANSWER_ANY = 2;
  localparam real POLL_LIMIT_NS = 400000.0;

  // one process runs every register command, because each call of a timed task is inlined where it is called
  bit command_request = 1'b0;
  int command_op = DO_ACCESS;
  bit command_write = 1'b0;
  logic [15:0] command_address = '0;
  logic [31:0] command_data = '0;
  logic [2:0] command_size = 3'd2;
  int command_answer = ANSWER_OKAY;
  logic [31:0] command_expected = '0;
  logic [31:0] command_mask = '0;
  logic [31:0] command_rdata = '0;
  int command_response = OKAY;

  // call just after a rising edge of hclk to place the first address phase in the next cycle
  task automatic command(input int op, input bit write, input logic [15:0] address, input logic [31:0] data,
                         input logic [2:0] size, input int answer, input logic [31:0] expected, input logic [31:0] mask);
    while (command_request)
      @(posedge hclk);
    command_op = op;
    command_write = write;
    command_address = address;
    command_data = data;
    command_size = size;
    command_answer = answer;
    command_expected = expected;
    command_mask = mask;
    command_request = 1'b1;
    wait (!command_request);
  endtask

  // POWER_STATUS against the switch model
  function automatic void check_power_status(input logic [2:0] state_bits, input logic request);
    int state;
    state = int'(state_bits);
    if (state > STATE_DRAIN)
      fail($sformatf("POWER_STATUS shows state %0d", state));
    seen_states |= 1 << state;
    if (request !== (state != STATE_OFF))
      fail($sformatf("POWER_STATUS shows state %0d with the request bit %b", state, request));
    if (state >= STATE_HOLD && pwr_sw_good !== 1'b1 && ahb.address_time - power.good_changed > 12 * hclk_period)
      fail($sformatf("POWER_STATUS shows state %0d while pwr_sw_good has been low for %0.1f ns", state,
                     ahb.address_time - power.good_changed));
    if (power.good_high_since_req_fell && ahb.address_time > power.req_fell && (state != STATE_OFF || request !== 1'b0))
      fail($sformatf("POWER_STATUS shows state %0d, request %b, while pwr_sw_good is still high from before", state, request));
  endfunction

  function automatic void check_answer(input int answer, input int response, input bit write, input logic [15:0] address,
                                       input logic [31:0] data, input logic [2:0] size);
    if (answer != ANSWER_ANY && response != answer)
      fail($sformatf("%s of %s (data %h, hsize %0d) answered %s, expected %s", write ? "write" : "read", register_name(address),
                     data, size, answer_name(response), answer_name(answer)));
  endfunction

  initial
    forever begin
      logic [31:0] rdata;
      int response;
      realtime deadline;
      wait (command_request);
      deadline = $realtime + POLL_LIMIT_NS;
      case (command_op)
        DO_ACCESS: begin
          ahb.access(command_write, command_address, command_data, command_size, rdata, response);
          check_answer(command_answer, response, command_write, command_address, command_data, command_size);
          if (response == OKAY && (rdata & command_mask) !== (command_expected & command_mask))
            fail($sformatf("%s reads %h, expected %h in the bits %h", register_name(command_address), rdata, command_expected,
                           command_mask));
        end

        // until the state lies between expected and mask
        DO_WAIT_STATE:
          do begin
            ahb.access(1'b0, POWER_STATUS, 32'h0, 3'd2, rdata, response);
            check_answer(ANSWER_OKAY, response, 1'b0, POWER_STATUS, 32'h0, 3'd2);
            check_power_status(rdata[2:0], rdata[9]);
            if ($realtime > deadline) begin
              fail($sformatf("power state %0d to %0d not reached (POWER_STATUS %h)", command_expected, command_mask, rdata));
              stop_run();
            end
          end while (response != OKAY || 32'(rdata[2:0]) < command_expected || 32'(rdata[2:0]) > command_mask);

        DO_WAIT_DRAINED:
          do begin
            ahb.access(1'b0, LANE_STATUS, 32'h0, 3'd2, rdata, response);
            check_answer(ANSWER_OKAY, response, 1'b0, LANE_STATUS, 32'h0, 3'd2);
            if ($realtime > deadline) begin
              fail($sformatf("lanes %h not drained (LANE_STATUS %h)", command_mask[7:0], rdata));
              stop_run();
            end
          end while (response != OKAY || (rdata[7:0] & command_mask[7:0]) != command_mask[7:0]);

        // lanes in mask, or broadcast when mask is 0
        DO_DESCRIPTORS:
          for (int word = 0; word < 256; word++) begin
            int count;
            count = 0;
            for (int part = 0; part < 4; part++)
              if (!staging_known || staging[part] !== descriptors[word][32 * part +: 32]) begin
                ahb.sequence_address[count] = DESC_DATA0 + 16'(4 * part);
                ahb.sequence_data[count] = descriptors[word][32 * part +: 32];
                staging[part] = descriptors[word][32 * part +: 32];
                count++;
              end
            ahb.sequence_address[count] = DESC_CMD;
            ahb.sequence_data[count] = {15'h0, command_mask[7:0] == 0, command_mask[7:0], 8'(word)};
            count++;
            ahb.write_sequence(count);
            for (int i = 0; i < count; i++)
              check_answer(ANSWER_OKAY, ahb.sequence_response[i], 1'b1, ahb.sequence_address[i], ahb.sequence_data[i], 3'd2);
            response = ahb.sequence_response[count - 1];
            staging_known = 1'b1;
          end

        // OKAY with the reset value, or ERROR while the core may still be in reset
        DO_CORE_READY: begin
          realtime released;
          released = $realtime;
          forever begin
            ahb.access(1'b0, LANE_ENABLE, 32'h0, 3'd2, rdata, response);
            if (response == OKAY) begin
              if (rdata !== command_expected)
                fail($sformatf("LANE_ENABLE reads %h after reset, expected %h", rdata, command_expected));
              break;
            end
            if (!command_write || ahb.address_time - released > 16 * hclk_period) begin
              fail($sformatf("LANE_ENABLE answered %s %0.1f ns after the reset ended", answer_name(response),
                             ahb.address_time - released));
              break;
            end
          end
        end

        default:
          fail($sformatf("unknown register command %0d", command_op));
      endcase
      if (response == TIMEOUT) begin
        fail("the control port stopped answering");
        stop_run();
      end
      command_rdata = rdata;
      command_response = response;
      command_request = 1'b0;
    end

  task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [2:0] size,
                     output logic [31:0] rdata, output int response);
    command(DO_ACCESS, write, address, data, size, ANSWER_ANY, 32'h0, 32'h0);
    rdata = command_rdata;
    response = command_response;
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    command(DO_ACCESS, 1'b0, address, 32'h0, 3'd2, ANSWER_OKAY, 32'h0, 32'h0);
    data = command_rdata;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    command(DO_ACCESS, 1'b1, address, data, 3'd2, ANSWER_OKAY, 32'h0, 32'h0);
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    command(DO_ACCESS, 1'b0, address, 32'h0, 3'd2, ANSWER_OKAY, expected, mask);
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    command(DO_ACCESS, write, address, data, size, ANSWER_ERROR, 32'h0, 32'h0);
  endtask

  task automatic wait_state_in(input int first, input int last);
    command(DO_WAIT_STATE, 1'b0, POWER_STATUS, 32'h0, 3'd2, ANSWER_OKAY, first, last);
  endtask

  task automatic wait_state(input int wanted);
    wait_state_in(wanted, wanted);
  endtask

  task automatic wait_drained(input logic [7:0] mask);
    command(DO_WAIT_DRAINED, 1'b0, LANE_STATUS, 32'h0, 3'd2, ANSWER_OKAY, 32'h0, {24'h0, mask});
  endtask

  // every word of the case into the lanes in mask, or into every writable lane when mask is 0
  task automatic write_descriptors(input logic [7:0] mask = 8'h0);
    command(DO_DESCRIPTORS, 1'b1, DESC_CMD, 32'h0, 3'd2, ANSWER_OKAY, 32'h0, {24'h0, mask});
  endtask

  task automatic wait_core_ready(input bit core_was_reset, input logic [31:0] expected = 32'h0);
    command(DO_CORE_READY, core_was_reset, LANE_ENABLE, 32'h0, 3'd2, ANSWER_OKAY, expected, 32'h0);
  endtask

  task automatic write_staging(input logic [127:0] word);
    for (int part = 0; part < 4; part++)
      write_reg(DESC_DATA0 + 16'(4 * part), word[32 * part +: 32]);
    staging_known = 1'b0;
  endtask

  task automatic power_up();
    write_reg(POWER_CTRL, 32'h1);
    wait_state(STATE_ON);
    check_reg(POWER_STATUS, 32'h304, 32'h307);
    check_reg(LANE_STATUS, {16'h0, upper_lanes, 8'h0}, {16'h0, upper_lanes, 8'h0});
    upper_on = 1'b1;
  endtask

  task automatic power_down();
    write_reg(POWER_CTRL, 32'h0);
    wait_state(STATE_OFF);
    upper_on = 1'b0;
    check_reg(LANE_STATUS, 32'h0, {16'h0, upper_lanes, 8'h0});
  endtask

  task automatic enable(input logic [7:0] mask);
    write_reg(LANE_ENABLE, {24'h0, mask});
  endtask

  function automatic int pending_expected();
    int count;
    count = 0;
    foreach (expect_since[k])
      if (expect_since[k] > skip_until)
        count++;
    return count;
  endfunction

  // until the source is empty and every message has left; a power fault may have taken some
  task automatic wait_done(input int quiet_limit = 40000);
    longint last_change;
    int seen_in;
    int seen_out;
    last_change = cycle;
    seen_in = messages_started;
    seen_out = outputs;
    while (source_busy() || pending_expected() != 0) begin
      @(posedge clk);
      if (seen_in != messages_started || seen_out != outputs) begin
        seen_in = messages_started;
        seen_out = outputs;
        last_change = cycle;
      end else if (cycle - last_change > longint'(quiet_limit)) begin
        fail($sformatf("no progress for %0d cycles: %0d messages wait at the ingress, %0d at the egress (case message %0d next)",
                       quiet_limit, source_queue.size() + (source_message >= 0), expect_queue.size(),
                       expect_queue.size() != 0 ? expect_queue[0] : -1));
        stop_run();
      end
    end
    if (expect_queue.size() != 0) begin
      repeat (200) @(posedge clk);
      expected_skipped += expect_queue.size();
      expect_queue.delete();
      expect_since.delete();
    end
  endtask

  task automatic wait_outputs(input int count);
    int deadline;
    longint limit;
    deadline = outputs + count;
    limit = cycle + 200000;
    while (outputs < deadline) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("fewer than %0d egress messages in 200000 cycles", count));
        stop_run();
      end
    end
  endtask

  task automatic wait_started(input int count);
    int deadline;
    longint limit;
    deadline = messages_started + count;
    limit = cycle + 200000;
    while (messages_started < deadline) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("fewer than %0d messages taken at the ingress in 200000 cycles", count));
        stop_run();
      end
    end
  endtask

  task automatic check_counters();
    wait_drained(upper_on ? all_lanes : lower_lanes);
    check_reg(DROP_COUNT, drops_expected - hw_drops_base);
    check_reg(ORDER_COUNT, outputs - hw_outputs_base);
    check_reg(POWER_FAULTS, power.faults - hw_faults_base, 32'hFFFF);
  endtask

  task automatic check_pass(input int passes = 1);
    int orders;
    int drops;
    longint bytes;
    orders = orders_out - pass_orders_base;
    drops = drops_expected - pass_drops_base;
    bytes = bytes_out - pass_bytes_base;
    if (orders != passes * (message_count - discard_count) || drops != passes * discard_count || bytes != passes * fix_bytes)
      fail($sformatf("case %s: %0d orders, %0d discards and %0d FIX bytes, expected %0d, %0d and %0d", case_name, orders, drops,
                     bytes, passes * (message_count - discard_count), passes * discard_count, passes * fix_bytes));
    mark_pass();
  endtask

  task automatic clear_counters();
    write_reg(DROP_COUNT, 32'hFFFF_FFFF);
    write_reg(ORDER_COUNT, 32'hFFFF_FFFF);
    write_reg(POWER_FAULTS, 32'hFFFF_FFFF);
    counters_cleared();
    check_reg(DROP_COUNT, 32'h0);
    check_reg(ORDER_COUNT, 32'h0);
    check_reg(POWER_FAULTS, 32'h0, 32'hFFFF);
  endtask

  // resets
  realtime clk_rise = 0.0;
  realtime core_reset_time = 0.0;

  always @(posedge clk)
    clk_rise = $realtime;

  // clk edges in picoseconds, to count the edges between two requests of the control port
  longint clk_origin_ps = -1;
  longint clk_period_ps = 0;

  // $realtime goes through a variable, because Verilator rounds it to whole nanoseconds inside the cast
  always @(posedge clk) begin
    realtime rise;
    longint now;
    rise = $realtime;
    now = longint'(rise * 1000.0 + 0.5);
    if (clk_origin_ps >= 0 && clk_period_ps == 0)
      clk_period_ps = now - clk_origin_ps;
    if (clk_origin_ps < 0)
      clk_origin_ps = now;
  end

  // rst_n is asynchronous, but kept clear of the edges of clk so that the cycle it is seen in is known
  task automatic core_reset(input int extra = 0);
    if ($realtime - clk_rise < 0.1 * clk_period || $realtime - clk_rise > 0.9 * clk_period)
      #(0.2 * clk_period);
    rst_n = 1'b0;
    core_reset_time = $realtime;
    upper_on = 1'b0;
    repeat (16 + extra) @(posedge clk);
    #(clk_period * $urandom_range(90, 10) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int extra = 0);
    after_rising_hclk();
    hresetn = 1'b0;
    repeat (8 + extra - 1) @(posedge hclk);
    after_rising_hclk();
    hresetn = 1'b1;
  endtask

  // rst_n and hresetn, low from time 0, released at their minimum lengths or a little later, then quiet cycles of
  // hclk with the control port idle
  task automatic first_reset(input int quiet = 0);
    fork
      begin
        repeat (16 + $urandom_range(3, 0)) @(posedge clk);
        #(clk_period * $urandom_range(90, 10) / 100.0);
        rst_n = 1'b1;
      end
      begin
        repeat (7 + $urandom_range(3, 0)) @(posedge hclk);
        after_rising_hclk();
        hresetn = 1'b1;
      end
    join
    repeat (quiet) after_rising_hclk();
    wait_core_ready(1'b1);
  endtask

  task automatic check_identity();
    logic [31:0] value;
    check_reg(ID, ID_VALUE);
    read_reg(CONFIG, value);
    if (value[15:8] != 12 || value[3:0] < 4 || value[3:0] > 8 || value[0] != 1'b0)
      fail($sformatf("CONFIG reads %h", value));
    else begin
      lanes = int'(value[3:0]);
      all_lanes = 8'((1 << lanes) - 1);
      lower_lanes = 8'((1 << (lanes / 2)) - 1);
      upper_lanes = all_lanes & ~lower_lanes;
    end
  endtask

  task automatic bring_up(input string name);
    load_case(name);
    first_reset();
    check_identity();
    check_reg(LANE_STATUS, {16'h0, lower_lanes, lower_lanes}, {16'hFF, lower_lanes, lower_lanes});
    power_up();
    write_descriptors();
    enable(all_lanes);
    mark_pass();
  endtask

  // runs
  task automatic run_workload();
    int orders [$];
    int longest [$];
    int middle;
    int last;
    real interval;
    real early;
    real late;
    longint extra_bytes;
    bring_up("workload");
    for (int i = 0; i < message_count; i++) begin
      if (message_length[i] == 64)
        orders.push_back(i);
      if (message_length[i] == 128)
        longest.push_back(i);
    end
    if (orders.size() < 200 || longest.size() < 2 * lanes) begin
      fail($sformatf("case workload has %0d orders of 64 bytes and %0d of 128 bytes", orders.size(), longest.size()));
      return;
    end

    // the 64-byte orders go twice, because filling the slots takes most of the first pass; the times kept are the
    // second pass's
    first_stall = -1;
    source_gap = 0;
    sink_ready = 100;
    extra_bytes = 0;
    foreach (orders[i]) begin
      source_queue.push_back(orders[i]);
      extra_bytes += longint'(expect_length[orders[i]]);
    end
    queue_messages(0, message_count);
    wait_done();
    check_counters();
    if (orders_out - pass_orders_base != message_count - discard_count + orders.size() || bytes_out - pass_bytes_base != fix_bytes + extra_bytes)
      fail($sformatf("case workload: %0d orders and %0d FIX bytes, expected %0d and %0d", orders_out - pass_orders_base,
                     bytes_out - pass_bytes_base, message_count - discard_count + orders.size(), fix_bytes + extra_bytes));

    // the steady part starts once the design holds the source back, when its slots are full
    middle = 0;
    if (first_stall >= 0)
      while (middle < orders.size() - 1 && first_beat_cycle[orders[middle]] < first_stall + 200)
        middle++;
    last = orders.size() - 1;
    if (last - middle < 64) begin
      note($sformatf("only %0d orders of 64 bytes after the slots filled, so the last 64 are measured", last - middle));
      middle = last - 64;
    end
    interval = real'(first_beat_cycle[orders[last]] - first_beat_cycle[orders[middle]]) / (last - middle);
    early = real'(first_beat_cycle[orders[middle + (last - middle) / 2]] - first_beat_cycle[orders[middle]]) / ((last - middle) / 2);
    late = real'(first_beat_cycle[orders[last]] - first_beat_cycle[orders[middle + (last - middle) / 2]])
           / (last - middle - (last - middle) / 2);
    if (early > 1.1 * late || late > 1.1 * early)
      note($sformatf("the order interval moved from %0.2f to %0.2f cycles inside the measured window", early, late));
    $display("steady part: orders %0d to %0d of %0d, from cycle %0d", middle, last, orders.size(), first_beat_cycle[orders[middle]]);
    $display("FIGURE order_interval_cycles %0.3f", interval);
    $display("FIGURE lanes %0d", lanes);

    // from the first 128-byte order at the egress, when every 64-byte order has left, to the last round of LANES
    if (egress_time[longest[longest.size() - lanes]] <= egress_time[longest[0]])
      fail("no window of maximum-length orders at the egress");
    $display("FIGURE power_from_ns %0.3f", egress_time[longest[0]]);
    $display("FIGURE power_to_ns %0.3f", egress_time[longest[longest.size() - lanes]]);
  endtask

  task automatic run_latency();
    longint worst;
    longint total;
    int count;
    bring_up("latency");
    source_gap = 0;
    sink_ready = 100;
    worst = 0;
    total = 0;
    count = 0;
    for (int i = 0; i < message_count; i++) begin
      wait_drained(all_lanes);
      repeat (20) @(posedge clk);
      queue_messages(i, 1);
      wait_done();
      if (expect_length[i] != 0) begin
        longint latency;
        latency = egress_cycle[i] - last_beat_cycle[i];
        total += latency;
        count++;
        if (latency > worst)
          worst = latency;
      end
    end
    check_counters();
    check_pass();
    if (count == 0)
      fail("case latency has no order");
    else begin
      $display("latency over %0d orders: mean %0.1f cycles, worst %0d cycles", count, real'(total) / count, worst);
      $display("FIGURE latency_cycles %0d", worst);
      if (worst > 48)
        note("the worst latency is over the 48 cycles of the specification");
    end
  endtask

  task automatic run_mixed();
    bring_up("mixed");
    source_gap = 30;
    source_noise = 1'b1;
    sink_ready = 60;
    queue_messages(0, message_count);
    wait_done();
    check_counters();
    check_pass();
  endtask

  task automatic run_malformed();
    logic [127:0] loaded [256];
    bring_up("malformed");
    source_gap = 10;
    source_noise = 1'b1;
    sink_ready = 80;
    queue_messages(0, message_count);
    wait_done();
    check_counters();
    check_pass();

    enable(8'h0);
    wait_drained(all_lanes);
    loaded = descriptors;
    load_case("overflow");
    if (descriptors != loaded)
      write_descriptors();
    else
      progress("case overflow has the descriptors of case malformed, which the lanes hold");
    clear_counters();
    enable(all_lanes);
    mark_pass();
    source_gap = 0;
    sink_ready = 100;
    queue_messages(0, message_count);
    wait_done();
    check_counters();
    check_pass();
  endtask

  task automatic run_offsets();
    bring_up("offsets");
    source_gap = 0;
    sink_ready = 100;
    queue_messages(0, message_count);
    wait_done();
    check_pass();

    // again with the egress reads meeting assembly writes
    sink_ready = 50;
    queue_messages(0, message_count);
    wait_done();
    check_counters();
    check_pass();
  endtask

  task automatic run_backpressure();
    int largest;
    bring_up("largest");
    largest = 0;
    for (int i = 0; i < message_count; i++)
      if (expect_length[i] > expect_length[largest])
        largest = i;
    source_gap = 0;
    sink_ready = 100;
    hold_message = largest;
    hold_beat = 1 + beats_of(expect_length[largest]) / 3;
    hold_cycles = 1000;
    hold_then_ready = 50;
    queue_messages(0, message_count);
    wait_done();
    if (hold_message >= 0)
      fail($sformatf("case message %0d never reached the egress", largest));
    check_counters();
    check_pass();
  endtask

  // an access to LANE_ENABLE swept across rst_n, from four cycles before the access to well after its end
  task automatic sweep_core_reset(input int step, input logic [31:0] value);
    logic [31:0] data;
    int response;
    bit write;
    realtime asserted;
    realtime released;
    real offset;
    write = step % 2 == 1;
    offset = (step - 4) * clk_period + clk_period * $urandom_range(90, 10) / 100.0;
    after_rising_hclk();
    fork
      begin
        if (offset < 0) begin
          #(-offset);
          after_rising_hclk();
        end
        bus(write, LANE_ENABLE, {24'h0, all_lanes}, 3'd2, data, response);
      end
      begin
        if (offset > 0)
          #(offset);
        core_reset();
        asserted = core_reset_time;
        released = $realtime;
      end
    join

    // OKAY only before the reset could have reached the bus side
    if (response == OKAY) begin
      if (ahb.done_time > asserted + 6 * hclk_period && ahb.address_time < released)
        fail($sformatf("sweep step %0d: access to LANE_ENABLE answered OKAY %0.1f ns into rst_n", step, ahb.done_time - asserted));
      if (!write && data !== value)
        fail($sformatf("sweep step %0d: LANE_ENABLE read %h around rst_n, expected %h", step, data, value));
    end else if (response == ERROR) begin
      if (ahb.done_time < asserted)
        fail($sformatf("sweep step %0d: access to LANE_ENABLE answered ERROR before rst_n", step));
    end else
      fail($sformatf("sweep step %0d: access to LANE_ENABLE %s", step, answer_name(response)));

    if (rst_n !== 1'b1)
      wait (rst_n === 1'b1);
    after_rising_hclk();
    wait_core_ready(1'b1);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    int response;
    int falls;
    load_case("mixed");

    progress("both at once from a random start, released together");
    fork
      begin
        repeat (16) @(posedge clk);
        after_rising_hclk();
        #(hclk_period * $urandom_range(80, 20) / 100.0);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        wait (rst_n === 1'b1);
        after_rising_hclk();
        hresetn = 1'b1;
      end
    join
    wait_core_ready(1'b1);
    check_identity();
    check_reg(POWER_STATUS, 32'h0, 32'h307);
    check_reg(POWER_CTRL, 32'h0);
    check_reg(DROP_COUNT, 32'h0);
    check_reg(ORDER_COUNT, 32'h0);
    check_reg(POWER_FAULTS, 32'h0, 32'hFFFF);

    progress("rst_n across every phase of an access to a clk register");
    for (int step = 0; step < 28; step++) begin
      enable(lower_lanes);
      sweep_core_reset(step, {24'h0, lower_lanes});
      check_reg(LANE_ENABLE, 32'h0);
    end

    progress("hresetn alone across an access; the core keeps whichever value was written");
    for (int step = 0; step < 12; step++) begin
      logic [31:0] previous;
      logic [31:0] written;
      previous = {24'h0, step % 2 == 1 ? lower_lanes : upper_lanes};
      written = {24'h0, step % 2 == 1 ? upper_lanes : lower_lanes};
      enable(previous[7:0]);
      write_reg(DESC_DATA0, 32'hA5A5_0000 + step);
      after_rising_hclk();
      fork
        bus(1'b1, LANE_ENABLE, written, 3'd2, data, response);
        begin
          repeat (step) @(posedge hclk);
          fabric_reset();
          bus(1'b0, LANE_ENABLE, 32'h0, 3'd2, data, response);
          if (response != OKAY || (data !== previous && data !== written))
            fail($sformatf("hresetn sweep step %0d: first access after hresetn answered %s with %h (previous %h, written %h)", step,
                           answer_name(response), data, previous, written));
        end
      join
      check_reg(DESC_DATA0, 32'h0);
    end

    progress("both resets across an access");
    for (int step = 0; step < 8; step++) begin
      enable(lower_lanes);
      after_rising_hclk();
      fork
        bus(1'b0, LANE_ENABLE, 32'h0, 3'd2, data, response);
        begin
          repeat (step) @(posedge hclk);
          after_rising_hclk();
          hresetn = 1'b0;
          core_reset();
          after_rising_hclk();
          hresetn = 1'b1;
        end
      join
      wait_core_ready(1'b1);
    end
    check_reg(POWER_STATUS, 32'h0, 32'h307);

    progress("hresetn during power-up keeps the request");
    write_reg(POWER_CTRL, 32'h1);
    wait_state_in(STATE_REQUEST, STATE_HOLD);
    falls = power.req_falls;
    fabric_reset();
    wait_state(STATE_ON);
    upper_on = 1'b1;
    if (power.req_falls != falls)
      fail("pwr_sw_req fell during hresetn");
    write_descriptors();
    enable(all_lanes);

    source_gap = 20;
    sink_ready = 70;
    source_repeat = 1'b1;

    progress("hresetn alone in traffic and in an access");
    wait_started(40);
    falls = power.req_falls;
    after_rising_hclk();
    fork
      bus(1'b1, LANE_ENABLE, {24'h0, all_lanes}, 3'd2, data, response);
      begin
        repeat (2) @(posedge hclk);
        fabric_reset();
        bus(1'b0, LANE_ENABLE, 32'h0, 3'd2, data, response);
        if (response != OKAY || data !== {24'h0, all_lanes})
          fail($sformatf("first access after hresetn in traffic answered %s with %h", answer_name(response), data));
      end
    join
    check_reg(POWER_STATUS, 32'h304, 32'h307);
    if (power.req_falls != falls)
      fail("pwr_sw_req fell during hresetn");
    wait_outputs(40);

    progress("hresetn during power-down, with the egress held so that DRAIN lasts");
    sink_hold = 1'b1;
    repeat (300) @(posedge clk);
    write_reg(POWER_CTRL, 32'h0);
    wait_state(STATE_DRAIN);
    falls = power.req_falls;
    fabric_reset();
    if (power.req_falls != falls)
      fail("pwr_sw_req fell during hresetn in DRAIN");
    sink_hold = 1'b0;
    wait_state(STATE_OFF);
    upper_on = 1'b0;
    wait_outputs(20);

    progress("rst_n alone in traffic on the lower lanes, during power-up");
    enable(lower_lanes);
    write_reg(POWER_CTRL, 32'h1);
    wait_state_in(STATE_REQUEST, STATE_HOLD);
    core_reset();
    after_rising_hclk();
    wait_core_ready(1'b1);
    check_reg(POWER_STATUS, 32'h0, 32'h7);
    check_reg(POWER_CTRL, 32'h0);
    check_counters();
    no_lane_check(40);

    progress("lower lanes keep their descriptors through rst_n");
    enable(lower_lanes);
    wait_outputs(40);
    power_up();
    write_descriptors();
    enable(all_lanes);
    wait_outputs(40);

    progress("rst_n during power-down");
    sink_hold = 1'b1;
    repeat (300) @(posedge clk);
    write_reg(POWER_CTRL, 32'h0);
    wait_state(STATE_DRAIN);
    core_reset();
    sink_hold = 1'b0;
    after_rising_hclk();
    wait_core_ready(1'b1);
    check_reg(POWER_STATUS, 32'h0, 32'h7);
    enable(lower_lanes);
    wait_outputs(20);

    progress("both together in traffic");
    #(clk_period * $urandom_range(999, 0) / 1000.0);
    fork
      core_reset();
      begin
        after_rising_hclk();
        hresetn = 1'b0;
        repeat (8 - 1) @(posedge hclk);
        after_rising_hclk();
        hresetn = 1'b1;
      end
    join
    after_rising_hclk();
    wait_core_ready(1'b1);
    enable(lower_lanes);
    wait_outputs(20);
    power_up();
    write_descriptors();
    enable(all_lanes);
    wait_outputs(40);

    source_repeat = 1'b0;
    source_queue.delete();
    wait_done();
    check_counters();
    $display("resets: %0d messages cut at the ingress, %0d lost inside the core", messages_cut, expected_lost);
  endtask

  // with no lane open to dispatch, s_axis_tready stays low
  task automatic no_lane_check(input int count);
    repeat (count) begin
      @(posedge clk);
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is high with no lane open to dispatch");
    end
  endtask

  task automatic run_power();
    bring_up("mixed");
    source_gap = 0;
    sink_ready = 100;
    source_repeat = 1'b1;

    progress("power-down in traffic, with every message stalled at the egress while DRAIN lasts");
    wait_started(80);
    sink_stall = 40;
    seen_states = 0;
    power_down();
    sink_stall = 0;
    if ((seen_states & (1 << STATE_DRAIN)) == 0)
      fail("power-down in traffic never showed DRAIN");
    wait_outputs(20);

    progress("upper lanes alone after power-up");
    enable(lower_lanes);
    power_up();
    write_descriptors();
    enable(upper_lanes);
    wait_outputs(40);

    // the switch keeps pwr_sw_good high well past the request in the first round
    for (int round = 0; round < 2; round++) begin
      progress("power-down while one-beat orders go to the upper lanes every other cycle");
      source_short = 1'b1;
      source_queue.delete();
      repeat ($urandom_range(60, 20)) @(posedge clk);
      if (round == 0) begin
        power.fall_min = 150;
        power.fall_max = 200;
      end
      power_down();
      no_lane_check(40);
      source_short = 1'b0;
      enable(lower_lanes);
      if (round == 0) begin
        progress("power-up asked for while pwr_sw_good is still high from before");
        write_reg(POWER_CTRL, 32'h1);
        if (!power.good_high_since_req_fell)
          fail("pwr_sw_good fell before power-up was asked for");
        while (power.good_high_since_req_fell)
          wait_state_in(STATE_OFF, STATE_DRAIN);
        wait_state(STATE_ON);
        upper_on = 1'b1;
        power.fall_min = 20;
        power.fall_max = 60;
      end else
        power_up();
      write_descriptors();
      enable(round == 0 ? upper_lanes : all_lanes);
      wait_outputs(30);
    end

    source_repeat = 1'b0;
    source_queue.delete();
    wait_done();
    check_counters();
  endtask

  // a fault in the middle of a message of at least beats beats, after its first few
  task automatic fault_in_message(input int beats, input int after);
    longint limit;
    limit = cycle + 400000;
    while (!(out_beats >= after && expect_queue.size() != 0 && beats_of(expect_length[expect_queue[0]]) >= beats)) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("no egress message of %0d beats to cut", beats));
        stop_run();
      end
    end
    gap_check = 1'b0;
    power.fault();
    skip_until = cycle + 64;
    upper_on = 1'b0;
    wait_state(STATE_OFF);
    check_reg(POWER_FAULTS, power.faults - hw_faults_base, 32'hFFFF);
    check_reg(LANE_STATUS, 32'h0, {16'h0, upper_lanes, 8'h0});
    repeat (400) @(posedge clk);
    gap_check = 1'b1;
  endtask

  task automatic run_fault();
    int aborted;
    bring_up("largest");
    source_gap = 0;
    sink_ready = 100;
    source_repeat = 1'b1;

    progress("upper lanes alone: the message leaving is cut");
    enable(upper_lanes);
    wait_outputs(4);
    aborted = outputs_aborted;
    fault_in_message(24, 3);
    if (outputs_aborted == aborted)
      fail("the message leaving an upper lane at the power fault did not end with an abort beat");
    no_lane_check(40);
    enable(lower_lanes);
    wait_outputs(20);

    write_reg(POWER_FAULTS, 32'hFFFF_FFFF);
    hw_faults_base = power.faults;
    check_reg(POWER_FAULTS, 32'h0, 32'hFFFF);
    power_up();
    write_descriptors();
    enable(upper_lanes);
    wait_outputs(10);
    enable(all_lanes);

    progress("every lane busy: lower lanes keep flowing");
    sink_ready = 70;
    wait_outputs(20);
    fault_in_message(2, 1);
    wait_outputs(30);

    source_repeat = 1'b0;
    source_queue.delete();
    wait_done();
    check_counters();
    $display("fault: %0d aborted egress messages, %0d messages lost with the upper lanes", outputs_aborted, expected_skipped);
  endtask

  // BIST timing
  // A read of BIST_STATUS sees the lanes in the clk cycle that its request reaches, and a write of BIST_CTRL starts
  // them the same number of edges after its request, so the difference of the two request edges is the cycle of the
  // test that the read sees. The request rises one hclk after the address phase when the port has been quiet.
  localparam int BIST_ROUNDS = 3;
  localparam int BIST_QUIET_HCLK = 4;

  int bist_groups = 0;
  logic [7:0] bist_group [8];
  longint bist_start_edge [8];
  logic [7:0] bist_started = '0;
  longint bist_low = -1;
  longint bist_high = -1;
  bit bist_covered = 1'b0;

  function automatic longint request_edge(input realtime address_time);
    longint at;
    at = longint'((address_time + hclk_period) * 1000.0 + 0.5);
    return (at - clk_origin_ps) / clk_period_ps;
  endfunction

  // lanes started by one write finish in the same cycle, and every lane takes as long as the others
  function automatic void bist_sample(input logic [31:0] value, input longint request);
    if (value[15:8] != 8'h0)
      fail($sformatf("BIST failed on lanes %h", value[15:8]));
    for (int g = 0; g < bist_groups; g++) begin
      logic [7:0] seen;
      longint offset;
      seen = value[7:0] & bist_group[g];
      offset = request - bist_start_edge[g];
      if (seen != 8'h0 && seen != bist_group[g])
        fail($sformatf("BIST of lanes %h, started by one write, shows lanes %h done %0d cycles in", bist_group[g], seen,
                       offset));
      else if (seen != 8'h0) begin
        if (bist_high < 0 || offset < bist_high)
          bist_high = offset;
      end else if (offset > bist_low)
        bist_low = offset;
    end
    if (bist_high >= 0 && bist_low >= bist_high + 2)
      fail($sformatf("BIST length differs between lanes: one was done %0d cycles in, another not %0d cycles in", bist_high,
                     bist_low));
  endfunction

  task automatic bist_quiet();
    while ($realtime < ahb.done_time + BIST_QUIET_HCLK * hclk_period)
      after_rising_hclk();
  endtask

  // lanes of the round that have not started yet keep their done bits
  task automatic bist_start_group(input logic [7:0] tested, input logic [7:0] kept);
    bist_quiet();
    write_reg(BIST_CTRL, {24'h0, tested});
    bist_group[bist_groups] = tested;
    bist_start_edge[bist_groups] = request_edge(ahb.address_time);
    bist_groups++;
    bist_started |= tested;
    check_reg(BIST_STATUS, {16'h0, kept & ~bist_started}, 32'hFFFF);
    check_reg(LANE_STATUS, {8'h0, bist_started, 16'h0}, {8'h0, all_lanes, 16'h0});
  endtask

  // the earliest quiet address phase whose read sees group g at least target cycles into its test
  function automatic realtime bist_aim(input int g, input longint target);
    realtime at;
    at = ahb.last_rise + hclk_period;
    while (at < ahb.done_time + BIST_QUIET_HCLK * hclk_period || request_edge(at) - bist_start_edge[g] < target)
      at += hclk_period;
    return at;
  endfunction

  // Groups finish in the order they started, and each aimed read halves the range of the length. Once the length is
  // known to two cycles, the read for a group of lanes goes to the last cycles of its test instead, where a lane that
  // finishes early shows against the rest of the group.
  task automatic bist_wait_groups();
    int finished;
    longint limit;
    finished = 0;
    limit = cycle + 20000;
    while (finished < bist_groups) begin
      logic [31:0] value;
      longint target;
      longint offset;
      bit shared;
      shared = $countones(bist_group[finished]) > 1;
      target = -1;
      if (bist_high >= 0 && shared)
        target = bist_high - bist_low <= 2 ? bist_high - 2 : (bist_low + bist_high + 1) / 2;
      else if (bist_high >= 0 && bist_high - bist_low > 1)
        target = (bist_low + bist_high + 1) / 2;
      // while the aim is far off, polls fill the wait
      if (target >= 0) begin
        realtime at;
        at = bist_aim(finished, target);
        if (at < $realtime + 16 * hclk_period)
          while ($realtime < at - 0.95 * hclk_period)
            after_rising_hclk();
      end

      read_reg(BIST_STATUS, value);
      offset = request_edge(ahb.address_time) - bist_start_edge[finished];
      bist_sample(value, request_edge(ahb.address_time));
      if (shared && bist_high >= 0 && offset <= bist_low && offset >= bist_high - 2)
        bist_covered = 1'b1;
      while (finished < bist_groups && (value[7:0] & bist_group[finished]) == bist_group[finished])
        finished++;
      if (cycle > limit) begin
        fail($sformatf("BIST not done on lanes %h (BIST_STATUS %h)", all_lanes, value));
        stop_run();
      end
    end
  endtask

  task automatic run_bist();
    bring_up("mixed");
    source_gap = 10;
    sink_ready = 80;
    queue_messages(0, 40);
    wait_done();

    progress("enabled lanes take neither");
    expect_error(1'b1, BIST_CTRL, 32'h1);
    expect_error(1'b1, DESC_CMD, 32'h0000_0100);
    expect_error(1'b1, DESC_CMD, 32'h0001_0000);
    check_reg(BIST_STATUS, 32'h0, 32'hFFFF);

    enable(8'h0);
    wait_drained(all_lanes);
    // a third round only if the last cycles of the lower lanes have not been read yet
    for (int round = 0; round < 2 || (round < BIST_ROUNDS && !bist_covered); round++) begin
      progress($sformatf("BIST round %0d: upper lanes one at a time, then the lower lanes together", round));
      bist_groups = 0;
      bist_started = 8'h0;
      for (int lane = lanes / 2; lane < lanes; lane++)
        bist_start_group(8'h1 << lane, round == 0 ? 8'h0 : all_lanes);
      bist_start_group(lower_lanes, round == 0 ? 8'h0 : all_lanes);
      expect_error(1'b1, DESC_CMD, 32'h0000_0100);
      expect_error(1'b1, BIST_CTRL, 32'h1);
      expect_error(1'b1, DESC_CMD, 32'h0001_0000);
      bist_wait_groups();
      check_reg(LANE_STATUS, 32'h0, {8'h0, all_lanes, 16'h0});
    end
    $display("bist: done %0d cycles in, not done %0d cycles in", bist_high, bist_low);
    if (!bist_covered)
      note("no read of BIST_STATUS fell in the last two cycles of the lower lanes' test");

    write_descriptors();
    enable(all_lanes);
    queue_messages(40, 80);
    wait_done();
    check_counters();
  endtask

  // the directory word of the template of case message index
  function automatic int directory_word(input int index);
    return int'(message_lines[5 * index + 1][23:16]) / 2;
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    int word;
    load_case("malformed");
    first_reset();

    progress("reset values, and no wait state on the hclk registers");
    check_identity();
    if (ahb.waits != 0)
      fail($sformatf("CONFIG answered after %0d wait states", ahb.waits));
    check_reg(LANE_ENABLE, 32'h0);
    check_reg(LANE_STATUS, {16'h0, lower_lanes, lower_lanes}, {8'h0, 8'hFF, all_lanes, lower_lanes});
    check_reg(POWER_CTRL, 32'h0);
    check_reg(POWER_STATUS, 32'h0, 32'h307);
    check_reg(POWER_FAULTS, 32'h0, 32'hFFFF);
    check_reg(DROP_COUNT, 32'h0);
    check_reg(ORDER_COUNT, 32'h0);
    check_reg(BIST_CTRL, 32'h0);
    check_reg(BIST_STATUS, 32'h0, 32'hFFFF);
    for (int part = 0; part < 4; part++) begin
      check_reg(DESC_DATA0 + 16'(4 * part), 32'h0);
      if (ahb.waits != 0)
        fail($sformatf("DESC_DATA%0d answered after %0d wait states", part, ahb.waits));
    end
    check_reg(DESC_CMD, 32'h0);

    progress("staging registers hold every bit");
    for (int part = 0; part < 4; part++) begin
      write_reg(DESC_DATA0 + 16'(4 * part), 32'h1 << (7 * part) ^ 32'hC3A5_5A3C);
      if (ahb.waits != 0)
        fail($sformatf("a write of DESC_DATA%0d answered after %0d wait states", part, ahb.waits));
    end
    for (int part = 0; part < 4; part++)
      check_reg(DESC_DATA0 + 16'(4 * part), 32'h1 << (7 * part) ^ 32'hC3A5_5A3C);
    for (int part = 0; part < 4; part++) begin
      write_reg(DESC_DATA0 + 16'(4 * part), ~(32'h1 << (7 * part) ^ 32'hC3A5_5A3C));
      check_reg(DESC_DATA0 + 16'(4 * part), ~(32'h1 << (7 * part) ^ 32'hC3A5_5A3C));
    end

    progress("LANE_ENABLE keeps LANES bits");
    write_reg(LANE_ENABLE, 32'hFFFF_FFFF);
    check_reg(LANE_ENABLE, {24'h0, all_lanes});
    write_reg(LANE_ENABLE, 32'hFFFF_FF5A);
    check_reg(LANE_ENABLE, {24'h0, all_lanes & 8'h5A});
    write_reg(LANE_ENABLE, 32'h0);
    check_reg(LANE_ENABLE, 32'h0);

    progress("bad transfers");
    for (int i = 0; i < 7; i++) begin
      logic [15:0] address;
      address = i == 0 ? 16'h002C : i == 1 ? 16'h0044 : i == 2 ? 16'h0048 : i == 3 ? 16'h0080 : i == 4 ? 16'h0100
                : i == 5 ? 16'h7FFC : 16'hFFFC;
      expect_error(1'b0, address, 32'h0);
      expect_error(1'b1, address, 32'hFFFF_FFFF);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b0, ID, 32'h0, 3'(size));
        expect_error(1'b0, LANE_ENABLE, 32'h0, 3'(size));
        expect_error(1'b1, LANE_ENABLE, 32'hFFFF_FFFF, 3'(size));
        expect_error(1'b1, DESC_DATA0, 32'h1234_5678, 3'(size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, ID + 16'(offset), 32'h0);
      expect_error(1'b1, LANE_ENABLE + 16'(offset), 32'hFFFF_FFFF);
      expect_error(1'b1, DESC_DATA0 + 16'(offset), 32'h1234_5678);
      expect_error(1'b0, POWER_STATUS + 16'(offset), 32'h0);
    end
    expect_error(1'b1, ID, 32'h0);
    expect_error(1'b1, CONFIG, 32'h0);
    expect_error(1'b1, LANE_STATUS, 32'hFFFF_FFFF);
    expect_error(1'b1, POWER_STATUS, 32'hFFFF_FFFF);
    expect_error(1'b1, BIST_STATUS, 32'hFFFF_FFFF);
    check_reg(LANE_ENABLE, 32'h0);
    check_reg(DESC_DATA0, ~(32'h1 ^ 32'hC3A5_5A3C));
    check_reg(ID, ID_VALUE);
    check_reg(POWER_STATUS, 32'h0, 32'h307);
    check_reg(BIST_STATUS, 32'h0, 32'hFFFF);
    ahb.empty_transfers(LANE_ENABLE, 32'hFFFF_FFFF);
    ahb.empty_transfers(DESC_DATA0, 32'h0);
    check_reg(LANE_ENABLE, 32'h0);
    check_reg(DESC_DATA0, ~(32'h1 ^ 32'hC3A5_5A3C));

    progress("back-to-back transfers");
    begin
      logic [31:0] first;
      logic [31:0] second;
      int answer_first;
      int answer_second;
      ahb.access_pair(1'b1, DESC_DATA0 + 16'h4, 32'h0BAD_F00D, 1'b0, DESC_DATA0 + 16'h4, 32'h0, first, answer_first, second,
                      answer_second);
      if (answer_first != OKAY || answer_second != OKAY || second !== 32'h0BAD_F00D)
        fail($sformatf("back-to-back write and read of DESC_DATA1 answered %s, %s with %h", answer_name(answer_first),
                       answer_name(answer_second), second));
      ahb.access_pair(1'b1, LANE_ENABLE, {24'h0, lower_lanes}, 1'b0, LANE_ENABLE, 32'h0, first, answer_first, second,
                      answer_second);
      if (answer_first != OKAY || answer_second != OKAY || second !== {24'h0, lower_lanes})
        fail($sformatf("back-to-back write and read of LANE_ENABLE answered %s, %s with %h", answer_name(answer_first),
                       answer_name(answer_second), second));
      ahb.access_pair(1'b0, POWER_CTRL, 32'h0, 1'b0, CONFIG, 32'h0, first, answer_first, second, answer_second);
      if (answer_first != OKAY || answer_second != OKAY || first !== 32'h0 || second[15:8] !== 8'd12)
        fail($sformatf("back-to-back reads of POWER_CTRL and CONFIG answered %s, %s with %h, %h", answer_name(answer_first),
                       answer_name(answer_second), first, second));
      staging_known = 1'b0;
    end

    progress("lanes that are off, enabled or both");
    expect_error(1'b1, DESC_CMD, {16'h0, upper_lanes, 8'h0});
    expect_error(1'b1, BIST_CTRL, {24'h0, upper_lanes});
    expect_error(1'b1, DESC_CMD, 32'h0001_0000);
    enable(8'h0);
    expect_error(1'b1, DESC_CMD, {16'h0, 8'h01 | upper_lanes, 8'h0});
    expect_error(1'b1, BIST_CTRL, {24'h0, 8'h01 | upper_lanes});
    check_reg(BIST_STATUS, 32'h0, 32'hFFFF);

    progress("a fall of pwr_sw_good in HOLD returns to OFF and is no fault");
    power.drop_after_rise = 3;
    write_reg(POWER_CTRL, 32'h1);
    wait_state(STATE_REQUEST);
    while (power.drop_after_rise >= 0)
      after_rising_hclk();
    wait_state(STATE_OFF);
    check_reg(POWER_FAULTS, 32'h0, 32'hFFFF);
    hw_faults_base = power.faults;
    while (power.fault_held)
      after_rising_hclk();
    repeat (8) @(posedge hclk);
    check_reg(POWER_STATUS, 32'h0, 32'h307);

    power_up();
    check_reg(POWER_CTRL, 32'h1);
    check_reg(POWER_STATUS, 32'h304, 32'h307);
    check_reg(LANE_STATUS, {16'h0, all_lanes, all_lanes}, {8'h0, 8'hFF, all_lanes, all_lanes});
    write_descriptors();

    progress("a command naming an enabled lane writes no lane at all");
    word = -1;
    for (int i = message_count - 1; i >= 0; i--)
      if (expect_length[i] != 0)
        word = directory_word(i);
    enable(8'h02);
    write_staging(128'h0);
    expect_error(1'b1, DESC_CMD, {16'h0, 8'h03, 8'(word)});
    expect_error(1'b1, DESC_CMD, {16'h0, 8'h02, 8'(word)});
    enable(8'h01);
    source_gap = 0;
    sink_ready = 100;
    for (int i = 0; i < message_count && i < 40; i++)
      if (expect_length[i] != 0 && directory_word(i) == word)
        queue_messages(i, 1);
    wait_done();

    progress("a lane still holding messages is not writable");
    sink_hold = 1'b1;
    queue_messages(0, 4);
    while (source_busy())
      @(posedge clk);
    enable(8'h0);
    repeat (20) @(posedge clk);
    read_reg(LANE_STATUS, value);
    if (value[0] !== 1'b0)
      fail($sformatf("LANE_STATUS shows lane 0 drained while it holds messages (%h)", value));
    write_staging(descriptors[word]);
    expect_error(1'b1, DESC_CMD, {16'h0, 8'h01, 8'(word)});
    expect_error(1'b1, BIST_CTRL, 32'h1);
    write_reg(DESC_CMD, {16'h1, 8'h0, 8'(word)});
    sink_hold = 1'b0;
    wait_done();
    wait_drained(8'h01);
    write_reg(DESC_CMD, {16'h0, 8'h01, 8'(word)});
    check_reg(DESC_CMD, 32'h0);

    // six orders a lane leave every lane holding some once the output FIFO is full
    progress("every lane holding messages reads not drained and takes no broadcast");
    enable(all_lanes);
    sink_hold = 1'b1;
    begin
      int queued;
      queued = 0;
      for (int i = 0; i < message_count && queued < 6 * lanes; i++)
        if (expect_length[i] != 0) begin
          queue_messages(i, 1);
          queued++;
        end
    end
    while (source_busy())
      @(posedge clk);
    enable(8'h0);
    repeat (20) @(posedge clk);
    check_reg(LANE_STATUS, {16'h0, all_lanes, 8'h0}, {16'h0, all_lanes, all_lanes});
    expect_error(1'b1, DESC_CMD, {16'h1, 8'h0, 8'(word)});
    sink_hold = 1'b0;
    wait_done();
    wait_drained(all_lanes);

    progress("counters over the whole case");
    enable(all_lanes);
    source_gap = 5;
    sink_ready = 90;
    mark_pass();
    queue_messages(0, message_count);
    wait_done();
    check_counters();
    check_pass();
    if (drops_expected - hw_drops_base == 0 || outputs - hw_outputs_base == 0)
      fail("case malformed gave no count to clear");
    write_reg(DROP_COUNT, 32'hFFFF_FFFF);
    check_reg(DROP_COUNT, 32'h0);
    write_reg(ORDER_COUNT, 32'h0);
    check_reg(ORDER_COUNT, 32'h0);
    hw_drops_base = drops_expected;
    hw_outputs_base = outputs;

    progress("a fault while ON counts once and clears with a write");
    enable(lower_lanes);
    power.fault();
    upper_on = 1'b0;
    wait_state(STATE_OFF);
    check_reg(POWER_FAULTS, 32'h1, 32'hFFFF);
    write_reg(POWER_FAULTS, 32'h1);
    check_reg(POWER_FAULTS, 32'h0, 32'hFFFF);
    hw_faults_base = power.faults;
    check_counters();
  endtask

  task automatic run_xcheck();
    load_case("mixed");
    xcheck = 1'b1;
    xcheck_from = 1 << 62;
    fork
      begin
        wait (rst_n === 1'b1 && hresetn === 1'b1);
        xcheck_from = cycle + 20;
      end
    join_none

    // the first clk-domain access starts after the checks do, so that its wait states are checked too
    first_reset(16);
    check_identity();
    power_up();
    write_descriptors();
    enable(all_lanes);
    mark_pass();
    source_gap = 20;
    source_noise = 1'b1;
    sink_ready = 70;
    queue_messages(0, 120);
    wait_done();
    check_counters();
    check_reg(BIST_CTRL, 32'h0);
    check_reg(DESC_CMD, 32'h0);
    expect_error(1'b0, 16'h002C, 32'h0);
    power_down();
    queue_messages(120, 20);
    wait_done();
    check_counters();
  endtask

  // group templates whose entries end at the last descriptor word, with the same layouts earlier in the store
  task automatic run_group_end();
    string names [3] = '{"group_one_word", "group_two_words", "group_three_words"};
    logic [127:0] loaded [256];
    bring_up(names[0]);
    source_gap = 10;
    source_noise = 1'b1;
    sink_ready = 80;
    foreach (names[n]) begin
      if (n > 0) begin
        enable(8'h0);
        wait_drained(all_lanes);
        loaded = descriptors;
        load_case(names[n]);
        for (int word = 0; word < 256; word++)
          if (descriptors[word] !== loaded[word]) begin
            write_staging(descriptors[word]);
            write_reg(DESC_CMD, {16'h1, 8'h0, 8'(word)});
          end
        enable(all_lanes);
        mark_pass();
      end
      queue_messages(0, message_count);
      wait_done();
      check_counters();
      check_pass();
    end
  endtask

  // power-up asked for before or just after pwr_sw_good falls; the switch model times every rise of the request
  task automatic request_after_power_down(input int fall_delay, input bit in_drain);
    int falls;
    int rises;
    string state_name;
    state_name = "OFF";
    if (in_drain)
      state_name = "DRAIN";
    power.fall_min = fall_delay;
    power.fall_max = fall_delay;
    falls = power.req_falls;
    rises = power.req_rises;
    if (in_drain) begin
      sink_hold = 1'b1;
      queue_messages(0, 3 * lanes);
      while (source_busy())
        @(posedge clk);
      write_reg(POWER_CTRL, 32'h0);
      write_reg(POWER_CTRL, 32'h1);
      check_reg(POWER_STATUS, 32'h305, 32'h307);
      sink_hold = 1'b0;
    end else begin
      write_reg(POWER_CTRL, 32'h0);
      while (power.req_falls == falls)
        after_rising_hclk();
      write_reg(POWER_CTRL, 32'h1);
      if (fall_delay >= 8 && !power.good_high_since_req_fell)
        fail($sformatf("pwr_sw_good fell before power-up was asked for (fall after %0d hclk cycles)", fall_delay + 1));
    end
    wait_state(STATE_ON);
    if (power.req_falls != falls + 1 || power.req_rises != rises + 1)
      fail($sformatf("pwr_sw_req fell %0d and rose %0d times in one power cycle", power.req_falls - falls,
                     power.req_rises - rises));
    else
      $display("power_wait: good fell %0d hclk cycles after the request, power-up asked for in %s, request again %0.3f ns (%0.1f clk cycles) later",
               fall_delay + 1, state_name, power.request_after_fall, power.request_after_fall / clk_period);
  endtask

  task automatic run_power_wait();
    bring_up("egress_gap");
    source_gap = 0;
    sink_ready = 100;
    enable(lower_lanes);
    request_after_power_down(9, 1'b0);
    request_after_power_down(9, 1'b0);
    request_after_power_down(5, 1'b0);
    request_after_power_down(13, 1'b0);
    write_descriptors();
    enable(upper_lanes);
    request_after_power_down(9, 1'b1);
    upper_on = 1'b1;
    power.fall_min = 20;
    power.fall_max = 60;
    wait_done();
    check_counters();
  endtask

  // orders held at the egress until they are complete, then sent with m_axis_tready high
  localparam int COMPLETE_CYCLES = 1000;

  task automatic release_complete(input string what, input int allowed);
    int idle;
    longint start;
    while (source_busy())
      @(posedge clk);
    repeat (COMPLETE_CYCLES) @(posedge clk);
    idle = idle_while_complete;
    start = cycle;
    idle_allowed = allowed;
    idle_run = 0;
    idle_run_max = 0;
    complete_waiting = 1'b1;
    sink_hold = 1'b0;
    wait_done();
    complete_waiting = 1'b0;
    $display("egress_gap: %s out in %0d cycles, %0d idle, at most %0d in a row (%0d allowed)", what, cycle - start,
             idle_while_complete - idle, idle_run_max, allowed);
  endtask

  task automatic run_egress_gap();
    bring_up("egress_gap");
    source_gap = 0;
    sink_ready = 100;

    progress("six orders in one lane");
    for (int lane = 0; lane < lanes; lane++) begin
      enable(8'h1 << lane);
      sink_hold = 1'b1;
      queue_messages(0, 6);
      release_complete($sformatf("six orders of lane %0d", lane), 0);
    end

    // round robin sends every order to the same lane and the discarded messages to the others. The merge retires one
    // discarded ticket a cycle, so an order may wait one idle cycle for each discarded message ahead of it.
    for (int round = 0; round < 2; round++) begin
      int open;
      open = round == 0 ? 2 : lanes;
      progress($sformatf("eight orders in one lane, each followed by %0d discarded messages", open - 1));
      enable(8'((1 << open) - 1));
      sink_hold = 1'b1;
      for (int i = 0; i < 8; i++) begin
        queue_messages(6 + i, 1);
        for (int k = 1; k < open; k++)
          queue_messages(14, 1);
      end
      release_complete($sformatf("eight orders with %0d lanes open", open), open - 1);
    end
    check_counters();
  endtask

  // Mean egress interval of 64-byte orders against a lane's 48 cycles an order. The lanes outpace the egress until
  // their slots and assembly rings are full, about 25 orders a lane, so the window opens after 50 orders a lane.
  task automatic run_lane_rate();
    bring_up("lane_rate");
    source_gap = 0;
    sink_ready = 100;
    for (int open = lanes; open >= lanes - 2; open--) begin
      int first;
      int window;
      longint taken;
      enable(8'((1 << open) - 1));
      order_starts.delete();
      record_starts = 1'b1;
      source_repeat = 1'b1;
      first = 50 * open;
      window = 30 * open;
      while (order_starts.size() <= first + window)
        @(posedge clk);
      source_repeat = 1'b0;
      source_queue.delete();
      record_starts = 1'b0;
      wait_done();

      // the ends of the window may fall anywhere in a lane's 48 cycles, so the window is allowed one more
      taken = order_starts[first + window] - order_starts[first];
      $display("lane_rate: %0d lanes, %0d orders in %0d cycles from cycle %0d, %0.2f cycles an order against %0.2f", open,
               window, taken, order_starts[first], real'(taken) / window, 48.0 / open);
      if (taken > longint'(window * 48 / open + 48))
        fail($sformatf("%0d lanes open: %0d orders left in %0d cycles, %0.2f cycles an order, over the %0.2f of the lanes",
                       open, window, taken, real'(taken) / window, 48.0 / open));
    end
    check_counters();
  endtask

  // one order of the largest values through each lane alone
  task automatic run_latency_worst();
    bring_up("latency_worst");
    source_gap = 0;
    sink_ready = 100;
    for (int lane = 0; lane < lanes; lane++) begin
      longint latency;
      enable(8'h1 << lane);
      wait_drained(all_lanes);
      repeat (20) @(posedge clk);
      egress_cycle[0] = -1;
      queue_messages(0, 1);
      wait_done();
      latency = egress_cycle[0] - last_beat_cycle[0];
      $display("latency_worst: lane %0d, %0d cycles", lane, latency);
      if (egress_cycle[0] < 0 || latency > 48)
        fail($sformatf("lane %0d: %0d cycles from the last ingress beat to the first egress beat, over 48", lane, latency));
    end
    check_counters();
  endtask

  // A first beat held in the skid takes whichever lane is open when it leaves, so the lane is changed only once
  // s_axis_tready is high after the last beat.
  task automatic send_to_lane(input int lane, input int first, input int count);
    longint limit;
    enable(8'h1 << lane);
    queue_messages(first, count);
    limit = cycle + 200000;
    while (source_busy())
      @(negedge clk);
    @(negedge clk);
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("case message %0d not placed in lane %0d in 200000 cycles", first + count - 1, lane));
        stop_run();
      end
    end
  endtask

  function automatic int other_lane(input int avoid);
    int lane;
    lane = $urandom_range(lanes - 2, 0);
    return lane >= avoid ? lane + 1 : lane;
  endfunction

  // The case comes in segments of kept messages and then a run of discarded ones. A run goes to one lane, away
  // from the lane of the message before it. Of the kept messages behind it the last goes to the run's lane and the
  // others to other lanes, so that lane shows its next message while tickets of other lanes lie between.
  int drop_lane = 0;

  task automatic send_segments(inout int next, input int segments);
    for (int segment = 0; segment < segments && next < message_count; segment++) begin
      int kept;
      int run;
      int lane;
      kept = 0;
      while (next + kept < message_count && expect_length[next + kept] != 0)
        kept++;
      run = 0;
      while (next + kept + run < message_count && expect_length[next + kept + run] == 0)
        run++;
      lane = drop_lane;
      for (int k = 0; k < kept; k++) begin
        lane = k == kept - 1 ? drop_lane : other_lane(drop_lane);
        send_to_lane(lane, next + k, 1);
      end
      next += kept;
      if (run > 0) begin
        drop_lane = other_lane(lane);
        send_to_lane(drop_lane, next, run);
        next += run;
      end
    end
  endtask

  task automatic run_drop_order();
    int next;
    bring_up("drop_order");
    source_gap = 0;
    source_noise = 1'b0;
    sink_ready = 100;

    progress("two discarded messages of lane 0 between messages of lane 1, egress held");
    sink_hold = 1'b1;
    send_to_lane(1, 0, 4);
    send_to_lane(0, 4, 2);
    send_to_lane(1, 6, 1);
    send_to_lane(0, 7, 1);
    repeat (3000) @(posedge clk);
    sink_hold = 1'b0;
    wait_done();

    // three segments a round, held for the time a lane takes for six orders, then released with m_axis_tready
    // high or at random
    progress("runs of discarded messages, egress held and released");
    next = 8;
    drop_lane = 0;
    for (int round = 0; next < message_count; round++) begin
      sink_hold = 1'b1;
      sink_ready = round % 2 == 0 ? 100 : 50;
      send_segments(next, 3);
      repeat (6 * 48) @(posedge clk);
      sink_hold = 1'b0;
      wait_done();
    end
    sink_ready = 100;
    check_counters();
    check_pass();
  endtask

  // a helper that cannot go on asks for the end of the run and waits there
  bit stop_request = 1'b0;

  task automatic stop_run();
    stop_request = 1'b1;
    forever
      after_rising_hclk();
  endtask

  task automatic finish_run();
    int total;
    if (finishing)
      return;
    finishing = 1'b1;
    #(0.001);
    total = errors + failures.size() + ahb.errors + power.errors;
    $display("otx_tb %s: %0d messages in, %0d egress messages (%0d aborted), %0d discarded, %0d lost at resets or faults, %0d cycles",
             test, messages_started, outputs, outputs_aborted, drops_expected, expected_lost + expected_skipped, cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", total,
               first_failure != "" ? first_failure : ahb.first_failure != "" ? {"ahb: ", ahb.first_failure}
                                                                           : {"power: ", power.first_failure});
    $finish;
  endtask

  // sign-off runs at most twelve simulations, so some of them go on to a second run, from both resets
  task automatic next_run();
    fork
      core_reset();
      fabric_reset();
    join
  endtask

  function automatic bit is_run(input string name);
    string wanted;
    wanted = "workload";
    void'($value$plusargs("test=%s", wanted));
    return wanted == name;
  endfunction

  initial begin
    bit known;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_root));
    known = 1'b0;
    foreach (runs[i])
      if (test == runs[i])
        known = 1'b1;
    if (!known) begin
      fail($sformatf("no run called %s", test));
      finish_run();
    end
  end

  // one process a run keeps each compiled function small
  initial
    if (is_run("workload")) begin
      run_workload();
      finish_run();
    end

  initial
    if (is_run("latency")) begin
      run_latency();
      next_run();
      run_latency_worst();
      finish_run();
    end

  initial
    if (is_run("mixed")) begin
      run_mixed();
      next_run();
      run_drop_order();
      finish_run();
    end

  initial
    if (is_run("malformed")) begin
      run_malformed();
      next_run();
      run_group_end();
      finish_run();
    end

  initial
    if (is_run("offsets")) begin
      run_offsets();
      next_run();
      run_lane_rate();
      finish_run();
    end

  initial
    if (is_run("backpressure")) begin
      run_backpressure();
      next_run();
      run_egress_gap();
      finish_run();
    end

  initial
    if (is_run("resets")) begin
      run_resets();
      finish_run();
    end

  initial
    if (is_run("power")) begin
      run_power();
      next_run();
      run_power_wait();
      finish_run();
    end

  initial
    if (is_run("fault")) begin
      run_fault();
      finish_run();
    end

  initial
    if (is_run("bist")) begin
      run_bist();
      finish_run();
    end

  initial
    if (is_run("registers")) begin
      run_registers();
      finish_run();
    end

  initial
    if (is_run("xcheck")) begin
      run_xcheck();
      finish_run();
    end

  initial
    if (is_run("group_end")) begin
      run_group_end();
      finish_run();
    end

  initial
    if (is_run("power_wait")) begin
      run_power_wait();
      finish_run();
    end

  initial
    if (is_run("egress_gap")) begin
      run_egress_gap();
      finish_run();
    end

  initial
    if (is_run("lane_rate")) begin
      run_lane_rate();
      finish_run();
    end

  initial
    if (is_run("latency_worst")) begin
      run_latency_worst();
      finish_run();
    end

  initial
    if (is_run("drop_order")) begin
      run_drop_order();
      finish_run();
    end

  initial begin
    wait (stop_request);
    finish_run();
  end

  // watchdog, in clk cycles
  initial begin
    longint limit;
    limit = 3_000_000;
    void'($value$plusargs("watchdog=%d", limit));
    #(1.0);
    #(limit * clk_period);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, limit));
    finish_run();
  end

endmodule
