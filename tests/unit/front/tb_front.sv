module tb_front;
  import otx_pkg::*;

  localparam int LANE = 5;
  localparam int MAX_LINES = 40000;
  localparam int MAX_EXPECT = 200000;
  localparam int MAX_MSGS = 8000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic                 bus_valid;
  logic [LANE_BITS-1:0] bus_lane;
  logic                 bus_first;
  logic                 bus_meta;
  logic [255:0]         bus_data;
  logic                 slot_free;
  logic                 desc_we;
  logic [7:0]           desc_addr;
  logic [127:0]         desc_data;
  logic                 ingress_ce;
  logic                 ingress_we;
  logic [5:0]           ingress_addr;
  logic [255:0]         ingress_wdata;
  logic [255:0]         ingress_rdata;
  logic                 desc_ce;
  logic                 desc_mem_we;
  logic [7:0]           desc_mem_addr;
  logic [127:0]         desc_wdata;
  logic [127:0]         desc_rdata;
  logic                 fld_valid;
  logic                 fld_ready;
  logic                 fld_first;
  logic                 fld_last;
  logic                 fld_drop;
  logic [4:0]           fld_session;
  logic [1:0]           fld_en;
  logic [1:0][3:0]      fld_type;
  logic [1:0][31:0]     fld_tag;
  logic [1:0][1:0]      fld_taglen;
  logic [1:0][4:0]      fld_size;
  logic [1:0][159:0]    fld_data;
  logic                 front_idle;

  always #1 clk = !clk;

  otx_lane_front #(
    .LANE_ID(LANE)
  ) dut (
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

  otx_sram_64x256 u_ingress (
    .clk(clk),
    .ce(ingress_ce),
    .we(ingress_we),
    .addr(ingress_addr),
    .wdata(ingress_wdata),
    .rdata(ingress_rdata),
    .bist_en(1'b0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr(6'd0),
    .bist_wdata(256'd0)
  );

  otx_sram_256x128 u_desc (
    .clk(clk),
    .ce(desc_ce),
    .we(desc_mem_we),
    .addr(desc_mem_addr),
    .wdata(desc_wdata),
    .rdata(desc_rdata),
    .bist_en(1'b0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr(8'd0),
    .bist_wdata(128'd0)
  );

  logic [127:0] desc_image [0:255];
  logic [255:0] msgs [0:MAX_LINES-1];
  logic [255:0] expect_lines [0:MAX_EXPECT-1];
  string case_dir;
  int ready_percent;
  int traffic_percent;
  int unsigned seed;

  // per message bookkeeping
  int expect_index [0:MAX_MSGS-1];
  longint meta_cycle [0:MAX_MSGS-1];
  longint first_cycle [0:MAX_MSGS-1];
  longint last_cycle [0:MAX_MSGS-1];
  int message_count;
  int open_message;
  int field_index;
  logic in_message;
  logic held;
  logic [1:0] held_en;
  logic held_first;
  logic held_last;
  logic held_drop;
  logic [1:0][159:0] held_data;
  logic [1:0][31:0] held_tag;
  int sent;
  int checked;
  int errors;
  int errors_before;
  int failed_messages;
  int stray_errors;
  longint cycle;

  always_ff @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
  end

  // bus and descriptor stimulus
  logic [2:0] slot_free_delay;

  always_ff @(posedge clk) begin
    slot_free_delay <= {slot_free_delay[1:0], slot_free};
  end

  task automatic idle_bus();
    bus_valid = 1'b0;
    bus_lane = '0;
    bus_first = 1'b0;
    bus_meta = 1'b0;
    bus_data = '0;
  endtask

  task automatic bus_cycle(input logic valid, input int lane, input logic first, input logic meta,
                           input logic [255:0] data);
    bus_valid = valid;
    bus_lane = LANE_BITS'(lane);
    bus_first = first;
    bus_meta = meta;
    bus_data = data;
    @(posedge clk);
    #0.1;
    idle_bus();
  endtask

  task automatic other_or_idle();
    if (($urandom % 100) < traffic_percent) begin
      bus_cycle(1'b1, (LANE + 1 + ($urandom % (LANES - 1))) % LANES, 1'($urandom % 2), 1'($urandom % 2),
                {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end else begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic send_message(input int index);
    logic [255:0] head;
    int length;
    int beats;
    int gap;
    head = msgs[5 * index];
    length = int'(head[7:0]);
    gap = int'(head[55:48]);
    beats = (length + 31) / 32;
    repeat (gap) other_or_idle();
    while (slot_free_delay[2] !== 1'b1) begin
      other_or_idle();
    end
    for (int b = 0; b < beats; b++) begin
      bus_cycle(1'b1, LANE, b == 0, 1'b0, msgs[5 * index + 1 + b]);
      if (gap != 0 && ($urandom % 4) == 0) begin
        other_or_idle();
      end
    end
    meta_cycle[index] = cycle;
    bus_cycle(1'b1, LANE, 1'b0, 1'b1, {211'd0, head[7:0], head[47:16], head[12:8]});
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/front/mixed";
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    if (!$value$plusargs("traffic=%d", traffic_percent)) begin
      traffic_percent = 30;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({case_dir, "/desc.hex"}, desc_image);
    $readmemh({case_dir, "/msgs.hex"}, msgs);
    $readmemh({case_dir, "/expect.hex"}, expect_lines);

    message_count = 0;
    while (msgs[5 * message_count] != '0) begin
      message_count++;
    end
    begin
      int line;
      line = 0;
      for (int m = 0; m < message_count; m++) begin
        expect_index[m] = line;
        if (expect_lines[line][0]) begin
          line++;
        end else begin
          line += 1 + int'(expect_lines[line][31:16]);
        end
      end
      if (expect_lines[line] !== {256{1'b1}}) begin
        $fatal(1, "expect.hex does not match msgs.hex");
      end
    end

    idle_bus();
    desc_we = 1'b0;
    desc_addr = '0;
    desc_data = '0;
    repeat (5) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;

    // descriptors go in before any traffic
    for (int w = 0; w < 256; w++) begin
      desc_we = 1'b1;
      desc_addr = 8'(w);
      desc_data = desc_image[w];
      @(posedge clk);
      #0.1;
      desc_we = 1'b0;
      if (($urandom % 3) == 0) begin
        @(posedge clk);
        #0.1;
      end
    end
    repeat (4) @(posedge clk);
    #0.1;

    sent = 0;
    for (int m = 0; m < message_count; m++) begin
      send_message(m);
      sent++;
    end
  end

  // render side
  always_ff @(posedge clk) begin
    fld_ready <= rst ? 1'b0 : (($urandom % 100) < ready_percent);
  end

  // checker
  function automatic int width_of(input logic [3:0] code, input logic [4:0] size);
    case (code)
      TYPE_U8, TYPE_I8, TYPE_CHAR: return 1;
      TYPE_U16, TYPE_I16: return 2;
      TYPE_U32, TYPE_I32: return 4;
      TYPE_U64, TYPE_I64: return 8;
      TYPE_PRICE: return 9;
      TYPE_TEXT: return (size > 5'd20) ? 20 : int'(size);
      default: return 0;
    endcase
  endfunction

  function automatic logic [159:0] masked(input logic [159:0] data, input int bytes);
    logic [159:0] mask;
    mask = (bytes >= 20) ? {160{1'b1}} : ((160'd1 << (8 * bytes)) - 160'd1);
    return data & mask;
  endfunction


  task automatic check_field(input int s);
    logic [255:0] want;
    int line;
    int bytes;
    logic [159:0] got;
    line = expect_index[open_message];
    if (expect_lines[line][0]) begin
      return;
    end
    if (field_index >= int'(expect_lines[line][31:16])) begin
      $display("ERROR message %0d: extra field tag %h", open_message, fld_tag[s]);
      errors++;
      field_index++;
      return;
    end
    want = expect_lines[line + 1 + field_index];
    bytes = width_of(fld_type[s], fld_size[s]);
    got = masked(fld_data[s], bytes);
    if (fld_type[s] != want[195:192] || fld_tag[s] != want[191:160] || fld_taglen[s] != want[202:201] ||
        (fld_type[s] == TYPE_TEXT && fld_size[s] != want[200:196]) || got != want[159:0]) begin
      $display("ERROR message %0d field %0d: got type %0d tag %h len %0d size %0d data %h",
               open_message, field_index, fld_type[s], fld_tag[s], fld_taglen[s], fld_size[s], got);
      $display("      expected type %0d tag %h len %0d size %0d data %h",
               want[195:192], want[191:160], want[202:201], want[200:196], want[159:0]);
      errors++;
    end
    field_index++;
  endtask

  initial begin
    open_message = 0;
    in_message = 1'b0;
    held = 1'b0;
    errors = 0;
    checked = 0;
    failed_messages = 0;
    stray_errors = 0;
  end

  always @(posedge clk) begin
    // a transfer is held stable while not accepted
    if (held && (!fld_valid || fld_en != held_en || fld_first != held_first || fld_last != held_last ||
                 fld_drop != held_drop || fld_data != held_data || fld_tag != held_tag)) begin
      $display("ERROR cycle %0d: transfer changed while held", cycle);
      if (in_message) begin
        errors++;
      end else begin
        stray_errors++;
      end
    end
    held = fld_valid && !fld_ready && !rst;
    held_en = fld_en;
    held_first = fld_first;
    held_last = fld_last;
    held_drop = fld_drop;
    held_data = fld_data;
    held_tag = fld_tag;

    if (!rst && fld_valid && fld_ready) begin
      if (fld_first) begin
        if (in_message) begin
          $display("ERROR cycle %0d: first inside message %0d", cycle, open_message);
          stray_errors++;
        end
        in_message = 1'b1;
        field_index = 0;
        errors_before = errors;
        first_cycle[open_message] = cycle;
        if (open_message >= message_count) begin
          $display("ERROR cycle %0d: message beyond the input", cycle);
          stray_errors++;
        end else if (fld_session != expect_lines[expect_index[open_message]][12:8]) begin
          $display("ERROR message %0d: session %0d", open_message, fld_session);
          errors++;
        end
      end
      if (!in_message) begin
        $display("ERROR cycle %0d: transfer outside a message", cycle);
        stray_errors++;
      end else begin
        if (fld_drop && !fld_last) begin
          $display("ERROR message %0d: drop without last", open_message);
          errors++;
        end
        for (int s = 0; s < 2; s++) begin
          if (fld_en[s]) begin
            check_field(s);
          end
        end
        if (fld_last) begin
          int line;
          line = expect_index[open_message];
          if (fld_drop != expect_lines[line][0]) begin
            $display("ERROR message %0d: drop %0d, expected %0d", open_message, fld_drop, expect_lines[line][0]);
            errors++;
          end else if (!fld_drop && field_index != int'(expect_lines[line][31:16])) begin
            $display("ERROR message %0d: %0d fields, expected %0d", open_message, field_index,
                     expect_lines[line][31:16]);
            errors++;
          end
          last_cycle[open_message] = cycle;
          if (errors != errors_before) begin
            failed_messages++;
          end
          in_message = 1'b0;
          open_message++;
          checked++;
        end
      end
    end
  end

  // coverage of the flatten corners
  int cover_loads;
  int cover_back_loads;
  int cover_conflicts;
  int cover_splits;
  int cover_long_slot1;
  int cover_long;
  int cover_redirects;
  int cover_groups;
  int cover_meta_drops;
  int cover_dir_drops;
  int cover_bound_drops;
  int cover_length_drops;
  int cover_empty_groups;
  int slots_peak;

  initial begin
    cover_loads = 0;
    cover_back_loads = 0;
    cover_conflicts = 0;
    cover_splits = 0;
    cover_long_slot1 = 0;
    cover_long = 0;
    cover_redirects = 0;
    cover_groups = 0;
    cover_meta_drops = 0;
    cover_dir_drops = 0;
    cover_bound_drops = 0;
    cover_length_drops = 0;
    cover_empty_groups = 0;
    slots_peak = 0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.u_flatten.load_landing) begin
        cover_loads++;
        if (dut.u_flatten.win_ok && dut.u_flatten.landing_word <= dut.u_flatten.win_k) begin
          cover_back_loads++;
        end
      end
      if (dut.u_flatten.read_request && !dut.u_flatten.read_grant) begin
        cover_conflicts++;
      end
      if (dut.u_flatten.emit) begin
        if (dut.u_flatten.is_desc && dut.u_flatten.s1_valid && !dut.u_flatten.meta_bad) begin
          cover_splits += int'(dut.u_flatten.split);
          cover_long_slot1 += int'(dut.u_flatten.en1 && dut.u_flatten.is_long[1]);
          cover_long += int'(dut.u_flatten.take0 && dut.u_flatten.is_long[0]);
          cover_bound_drops += int'(dut.u_flatten.bad);
          if (dut.u_flatten.group_word) begin
            cover_groups++;
            cover_length_drops += int'(dut.u_flatten.group_bad && !dut.u_flatten.bad);
            cover_empty_groups += int'(dut.u_flatten.group_empty && !dut.u_flatten.bad);
          end
        end
        cover_meta_drops += int'(dut.u_flatten.meta_bad);
        cover_dir_drops += int'(dut.u_flatten.header_a && dut.u_flatten.s1_valid && dut.u_flatten.sender_drop &&
                                !dut.u_flatten.meta_bad);
      end
      cover_redirects += int'(dut.u_flatten.redirect_now);
      if (int'(dut.u_store.used) > slots_peak) begin
        slots_peak = int'(dut.u_store.used);
      end
      if (dut.u_store.used > 4'(SLOTS)) begin
        $display("ERROR cycle %0d: %0d slots in use", cycle, dut.u_store.used);
        stray_errors++;
      end
    end
  end

  // end of run and figures
  initial begin
    longint latency_min;
    longint latency_max;
    longint span_sum;
    int span_count;
    wait (!rst);
    wait (sent == message_count && checked == message_count);
    repeat (20) @(posedge clk);
    if (!front_idle) begin
      $display("ERROR front not idle at the end");
      stray_errors++;
    end
    latency_min = 1 << 30;
    latency_max = 0;
    span_sum = 0;
    span_count = 0;
    for (int m = 0; m < message_count; m++) begin
      if (first_cycle[m] - meta_cycle[m] < latency_min) begin
        latency_min = first_cycle[m] - meta_cycle[m];
      end
      if (first_cycle[m] - meta_cycle[m] > latency_max) begin
        latency_max = first_cycle[m] - meta_cycle[m];
      end
      span_sum += last_cycle[m] - first_cycle[m];
      span_count++;
    end
    $display("window loads %0d (backwards %0d), port conflicts %0d, split words %0d, long in slot 1 %0d, long text %0d",
             cover_loads, cover_back_loads, cover_conflicts, cover_splits, cover_long_slot1, cover_long);
    $display("groups %0d (empty %0d), loop redirects %0d, drops: meta %0d, directory %0d, bounds %0d, entry length %0d",
             cover_groups, cover_empty_groups, cover_redirects, cover_meta_drops, cover_dir_drops, cover_bound_drops,
             cover_length_drops);
    $display("slots in use at most %0d", slots_peak);
    $display("meta to first transfer: min %0d max %0d cycles", latency_min, latency_max);
    $display("first to last transfer: mean %0.2f cycles", real'(span_sum) / span_count);
    $display("%0d passed, %0d failed", checked - failed_messages, failed_messages + stray_errors);
    $finish;
  end

  initial begin
    #4000000;
    $display("ERROR time-out after %0d of %0d messages", checked, message_count);
    $display("0 passed, %0d failed", message_count);
    $finish;
  end

endmodule
