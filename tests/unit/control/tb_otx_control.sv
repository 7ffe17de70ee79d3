`timescale 1ps/1ps

// random start offsets and reset lengths give delays only known at run time
/* verilator lint_off ZERODLY */

module tb_otx_control;
  import otx_pkg::*;

  typedef enum logic [2:0] {
    POWER_OFF = 3'd0,
    POWER_REQUEST = 3'd1,
    POWER_HOLD = 3'd2,
    POWER_RELEASE = 3'd3,
    POWER_ON = 3'd4,
    POWER_DRAIN = 3'd5
  } power_state_t;

  localparam int CLK_PERIOD = 680;
  localparam int HCLK_PERIOD = 1250;
  localparam int DRIVE_DELAY = 200;
  localparam int BIST_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 400;
  localparam int DRAIN_QUIET_CYCLES = 8;
  localparam int GOOD_LOW_CYCLES = 12;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_LANE_ENABLE = 16'h0008;
  localparam logic [15:0] ADDR_LANE_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_POWER_CTRL = 16'h0010;
  localparam logic [15:0] ADDR_POWER_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_POWER_FAULTS = 16'h0018;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_ORDER_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0024;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0028;
  localparam logic [15:0] ADDR_DESC_DATA0 = 16'h0030;
  localparam logic [15:0] ADDR_DESC_CMD = 16'h0040;

  localparam logic [LANES-1:0] LOWER_MASK = LANES'((1 << UPPER_FIRST) - 1);
  localparam logic [LANES-1:0] UPPER_MASK = ~LOWER_MASK;
  localparam logic [LANES-1:0] ALL_MASK = '1;
  localparam logic [LANES-1:0] LANE0 = LANES'(1);
  localparam logic [LANES-1:0] LANE1 = LANES'(2);
  localparam logic [LANES-1:0] LOWER_BUT_LANE1 = LOWER_MASK & ~LANE1;
  localparam logic [LANES-1:0] FIRST_UPPER = LANES'(1) << UPPER_FIRST;
  localparam logic [LANES-1:0] LAST_UPPER = LANES'(1) << (LANES - 1);

  // clocks, asynchronous with a random start
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int   clk_offset;
  int   hclk_offset;

  initial begin
    clk_offset = $urandom_range(CLK_PERIOD - 1);
    #(clk_offset);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk_offset = $urandom_range(HCLK_PERIOD - 1);
    #(hclk_offset);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // resets
  logic rst_n = 1'b0;
  logic rst;
  logic hresetn = 1'b0;

  otx_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  // device under test
  logic                   hsel = 1'b0;
  logic [15:0]            haddr = '0;
  logic [1:0]             htrans = '0;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'd2;
  logic [2:0]             hburst = '0;
  logic [3:0]             hprot = 4'b0011;
  logic [31:0]            hwdata = '0;
  logic                   hready;
  logic                   hreadyout;
  logic [31:0]            hrdata;
  logic                   hresp;
  logic                   pwr_sw_req;
  logic                   pwr_sw_good = 1'b0;
  logic [LANES-1:0]       lane_enable;
  logic                   upper_dispatch_en;
  logic                   upper_flush;
  logic                   dispatch_upper_busy = 1'b0;
  logic                   merge_upper_idle = 1'b1;
  logic                   msg_pulse = 1'b0;
  logic [LANES-1:0]       lane_idle;
  logic [LANES-1:0]       lane_drop_pulse;
  logic [LANES-1:0]       desc_we;
  logic [7:0]             desc_addr;
  logic [127:0]           desc_data;
  logic [LANES-1:0]       bist_start;
  logic [LANES-1:0]       bist_busy;
  logic [LANES-1:0]       bist_done;
  logic [LANES-1:0]       bist_fail;
  logic                   clamp_open;
  logic                   clamp_hold;
  logic                   region_rst;
  logic                   region_clk_en;

  assign hready = hreadyout;

  otx_control dut (.*);

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endfunction

  // lanes, upper ones seen through the clamps
  logic [LANES-1:0] idle_raw = '1;
  logic [LANES-1:0] drop_raw = '0;
  logic [LANES-1:0] busy_raw;
  logic [LANES-1:0] done_raw;
  logic [LANES-1:0] fail_raw;
  logic [LANES-1:0] fail_setting = '0;
  logic [LANES-1:0] clamp_view;
  int               bist_count [LANES];
  int               bist_starts [LANES];

  assign clamp_view = LOWER_MASK | (clamp_open ? UPPER_MASK : '0);
  assign lane_idle = idle_raw & clamp_view;
  assign lane_drop_pulse = drop_raw & clamp_view;
  assign bist_busy = busy_raw & clamp_view;
  assign bist_done = done_raw & clamp_view;
  assign bist_fail = fail_raw & clamp_view;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst || (lane >= UPPER_FIRST && region_rst)) begin
        bist_count[lane] <= 0;
        busy_raw[lane] <= 1'b0;
        done_raw[lane] <= 1'b0;
        fail_raw[lane] <= 1'b0;
      end else if (bist_start[lane]) begin
        bist_count[lane] <= BIST_CYCLES;
        busy_raw[lane] <= 1'b1;
        done_raw[lane] <= 1'b0;
        fail_raw[lane] <= 1'b0;
      end else if (bist_count[lane] > 0) begin
        bist_count[lane] <= bist_count[lane] - 1;
        if (bist_count[lane] == 1) begin
          busy_raw[lane] <= 1'b0;
          done_raw[lane] <= 1'b1;
          fail_raw[lane] <= fail_setting[lane];
        end
      end
    end
  end

  // descriptor writes and BIST starts as the lanes see them
  typedef struct {
    int           lane;
    logic [7:0]   addr;
    logic [127:0] data;
  } desc_write_t;

  desc_write_t desc_log[$];

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (desc_we[lane] || bist_start[lane]) begin
        check(!lane_enable[lane] && lane_idle[lane] && !bist_busy[lane] && clamp_view[lane],
              $sformatf("lane %0d strobed while not writable", lane));
      end
      if (desc_we[lane]) begin
        desc_log.push_back('{lane, desc_addr, desc_data});
      end
      if (bist_start[lane]) begin
        bist_starts[lane]++;
      end
    end
  end

  // AHB-Lite master
  typedef struct {
    logic [15:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          done;
    bit          error;
    bit          aborted;
    logic [31:0] rdata;
  } transfer_t;

  function automatic transfer_t transfer(input logic [15:0] addr, input bit write, input logic [31:0] wdata = '0,
                                         input logic [2:0] size = 3'd2);
    transfer_t item;
    item.addr = addr;
    item.write = write;
    item.size = size;
    item.wdata = wdata;
    item.done = 1'b0;
    item.error = 1'b0;
    item.aborted = 1'b0;
    item.rdata = '0;
    return item;
  endfunction

  task automatic to_drive_point();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Called at a drive point; address phases follow one another as AHB-Lite pipelines them.
  task automatic run_transfers(ref transfer_t list[$]);
    int address_next = 0;
    int data_index = -1;
    int cycles = 0;
    while (1) begin
      if (address_next < list.size()) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = list[address_next].addr;
        hwrite = list[address_next].write;
        hsize = list[address_next].size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (data_index >= 0) begin
        hwdata = list[data_index].wdata;
      end
      @(negedge hclk);
      if (!hresetn) begin
        for (int item = 0; item < list.size(); item++) begin
          if (!list[item].done) begin
            list[item].aborted = 1'b1;
          end
        end
        hsel = 1'b0;
        htrans = 2'b00;
        @(posedge hclk);
        #(DRIVE_DELAY);
        return;
      end
      if (hreadyout) begin
        if (data_index >= 0) begin
          list[data_index].done = 1'b1;
          list[data_index].error = hresp;
          list[data_index].rdata = hrdata;
        end
        if (address_next < list.size()) begin
          data_index = address_next;
          address_next++;
        end else begin
          data_index = -1;
        end
      end
      if (data_index < 0 && address_next >= list.size()) begin
        break;
      end
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        check(0, "transfer did not end");
        $fatal(1, "hung transfer");
      end
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic access(input logic [15:0] addr, input bit write, input logic [31:0] wdata, output bit error,
                        output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    transfer_t list[$];
    list.push_back(transfer(addr, write, wdata, size));
    run_transfers(list);
    error = list[0].error;
    rdata = list[0].rdata;
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] wdata, input bit expect_error = 1'b0,
                             input logic [2:0] size = 3'd2);
    bit          error;
    logic [31:0] rdata;
    access(addr, 1'b1, wdata, error, rdata, size);
    check(error == expect_error, $sformatf("write %h: response %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    bit          error;
    logic [31:0] rdata;
    access(addr, 1'b0, '0, error, rdata);
    check(!error && ((rdata & mask) == (expected & mask)),
          $sformatf("read %h: %h (error %0d), expected %h", addr, rdata, error, expected));
  endtask

  task automatic read_error(input logic [15:0] addr, input logic [2:0] size = 3'd2);
    bit          error;
    logic [31:0] rdata;
    access(addr, 1'b0, '0, error, rdata, size);
    check(error, $sformatf("read %h size %0d: expected ERROR", addr, size));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] value);
    bit error;
    access(addr, 1'b0, '0, error, value);
    check(!error, $sformatf("read %h: ERROR", addr));
  endtask

  // ERROR takes two cycles, and OKAY never follows a stalled ERROR cycle
  logic previous_ready = 1'b1;
  logic previous_resp = 1'b0;

  always @(negedge hclk) begin
    if (hresetn) begin
      if (previous_resp && !previous_ready) begin
        check(hreadyout && hresp, "first ERROR cycle not followed by the second");
      end
      if (hresp && hreadyout) begin
        check(previous_resp && !previous_ready, "ERROR without its first cycle");
      end
    end
    previous_ready = hreadyout;
    previous_resp = hresp;
  end

  // power controller: good follows the request after a random delay
  bit controller_follows = 1'b1;
  int controller_delay_min = 2000;
  int controller_delay_max = 40000;

  initial begin
    forever begin
      @(pwr_sw_req);
      #($urandom_range(controller_delay_max, controller_delay_min));
      if (controller_follows) begin
        pwr_sw_good = pwr_sw_req;
      end
    end
  end

  // power outputs against the state they belong to
  power_state_t state_view;
  power_state_t state_before;
  logic         rst_seen = 1'b0;
  assign state_view = power_state_t'(dut.u_power.state);

  always @(posedge clk) begin
    #1;
    begin
      bit open;
      open = (state_view == POWER_ON) || (state_view == POWER_DRAIN);
      check(clamp_open == open && clamp_hold == !open, "clamp pair does not match the state");
      check(region_rst == ((state_view == POWER_OFF) || (state_view == POWER_REQUEST) || (state_view == POWER_HOLD)),
            "region reset does not match the state");
      check(region_clk_en == !((state_view == POWER_OFF) || (state_view == POWER_REQUEST)),
            "region clock enable does not match the state");
      check(upper_dispatch_en == (state_view == POWER_ON), "upper dispatch enable does not match the state");
      check(upper_flush == !open, "upper flush does not match the state");
      check(dut.u_power.power_request == (state_view != POWER_OFF), "power request does not match the state");
      if (rst_seen) begin
        check(state_view == POWER_OFF, "power state not OFF in reset");
      end
      rst_seen = rst;
    end
  end

  // power-up takes only a fresh good
  bit  good_low_since_request_fell = 1'b0;
  time request_rise_time = 0;
  time good_rise_time = 0;
  logic previous_request = 1'b0;
  logic previous_good = 1'b0;

  always @(negedge hclk) begin
    if (!pwr_sw_req && !pwr_sw_good) begin
      good_low_since_request_fell = 1'b1;
    end
    if (pwr_sw_req === 1'b1 && previous_request === 1'b0) begin
      check(good_low_since_request_fell, "pwr_sw_req rose before good fell");
      good_low_since_request_fell = 1'b0;
      request_rise_time = $time;
    end
    if (pwr_sw_good && !previous_good) begin
      good_rise_time = $time;
    end
    previous_request = pwr_sw_req;
    previous_good = pwr_sw_good;
  end

  int hold_cycles = 0;
  int release_cycles = 0;
  int hold_losses = 0;
  int release_losses = 0;
  power_state_t state_left = POWER_OFF;
  int hold_seen = 0;
  int release_seen = 0;

  always @(posedge clk) begin
    #2;
    if (state_view == POWER_HOLD && state_before != POWER_HOLD) begin
      check(good_rise_time > request_rise_time, "HOLD entered on a good older than the request");
      hold_cycles = 0;
    end
    if (state_view == POWER_HOLD) begin
      hold_cycles++;
    end
    if (state_view == POWER_RELEASE && state_before == POWER_HOLD) begin
      check(hold_cycles == REGION_HOLD_CYCLES, $sformatf("HOLD lasted %0d cycles", hold_cycles));
      hold_seen++;
      release_cycles = 0;
    end
    if (state_view == POWER_RELEASE) begin
      release_cycles++;
    end
    if (state_view == POWER_ON && state_before == POWER_RELEASE) begin
      check(release_cycles == REGION_RELEASE_CYCLES, $sformatf("RELEASE lasted %0d cycles", release_cycles));
      release_seen++;
    end
    if (state_view == POWER_OFF && state_before != POWER_OFF) begin
      state_left = state_before;
    end
    state_before = state_view;
  end

  // DRAIN ends only after eight quiet samples in a row
  int quiet_run = 0;
  bit quiet_input;

  always @(negedge clk) begin
    if (state_view == POWER_DRAIN && dut.u_power.next_state == 3'(POWER_OFF) && pwr_sw_good) begin
      check(quiet_run >= DRAIN_QUIET_CYCLES, $sformatf("DRAIN left after %0d quiet cycles", quiet_run));
    end
    quiet_input = !dispatch_upper_busy && merge_upper_idle && ((lane_idle & UPPER_MASK) == UPPER_MASK);
    quiet_run = quiet_input ? quiet_run + 1 : 0;
  end

  // OFF is left only after 12 synchronized samples of good at 0, all taken in OFF
  int  good_low_run = 0;
  int  good_low_at_exit = 0;
  time good_fall_time = 0;
  time request_rise_pin_time = 0;

  always @(negedge clk) begin
    good_low_run = (state_view == POWER_OFF && !rst && !dut.power_good_sync) ? good_low_run + 1 : 0;
    if (!rst && state_view == POWER_OFF && dut.u_power.next_state == 3'(POWER_REQUEST)) begin
      check(good_low_run >= GOOD_LOW_CYCLES, $sformatf("OFF left after %0d samples of good at 0", good_low_run));
      good_low_at_exit = good_low_run;
    end
  end

  // and at the pins, pwr_sw_req rises at least 12 cycles after pwr_sw_good fell
  always @(negedge pwr_sw_good) begin
    good_fall_time = $time;
  end

  always @(posedge pwr_sw_req) begin
    request_rise_pin_time = $time;
    check($time - good_fall_time >= time'(GOOD_LOW_CYCLES * CLK_PERIOD),
          $sformatf("pwr_sw_req rose %0d ps after pwr_sw_good fell", $time - good_fall_time));
  end

  // handshake bookkeeping for the reset runs
  bit acknowledged = 1'b0;
  bit reset_hit_pending = 1'b0;
  bit reset_hit_answered = 1'b0;
  logic previous_rst = 1'b0;

  always @(negedge clk) begin
    if (dut.u_core.acknowledge) begin
      acknowledged = 1'b1;
    end
    if (rst && !previous_rst) begin
      reset_hit_pending = (dut.u_ahb.state == 3'd3) || (dut.u_ahb.state == 3'd4);
      reset_hit_answered = acknowledged;
    end
    previous_rst = rst;
  end

  always @(negedge hclk) begin
    if (dut.u_ahb.state == 3'd3) begin
      acknowledged = 1'b0;
    end
  end

  // crossing fields are stable for a core period before they are sampled
  time request_fields_changed = 0;
  time reply_fields_changed = 0;
  bit  capture_next = 1'b0;
  bit  reply_next = 1'b0;
  int  abandoned_captures = 0;

  // fields move only on their own clock edges, so they are compared just after each edge
  logic [127:0] staging_seen;
  logic [22:0]  hold_seen_fields;
  logic [32:0]  reply_seen;

  always @(posedge hclk) begin
    #1;
    if (dut.staging_desc !== staging_seen || {dut.hold_index, dut.hold_write, dut.hold_wdata} !== hold_seen_fields) begin
      request_fields_changed = $time - 1;
    end
    staging_seen = dut.staging_desc;
    hold_seen_fields = {dut.hold_index, dut.hold_write, dut.hold_wdata};
  end

  always @(posedge clk) begin
    #1;
    if ({dut.response_rdata, dut.response_error} !== reply_seen) begin
      reply_fields_changed = $time - 1;
    end
    reply_seen = {dut.response_rdata, dut.response_error};
  end

  always @(negedge clk) begin
    capture_next = dut.u_core.capture && !rst;
    if (capture_next && !hresetn) begin
      abandoned_captures++;
    end
  end

  always @(posedge clk) begin
    if (capture_next) begin
      check($time - request_fields_changed >= time'(CLK_PERIOD),
            $sformatf("request fields changed %0d ps before the core took them", $time - request_fields_changed));
    end
  end

  always @(negedge hclk) begin
    reply_next = hresetn && (dut.u_ahb.state == 3'd4) && dut.core_ready_sync && dut.acknowledge_sync;
  end

  always @(posedge hclk) begin
    if (reply_next) begin
      check($time - reply_fields_changed >= time'(CLK_PERIOD),
            $sformatf("reply fields changed %0d ps before the fabric side took them", $time - reply_fields_changed));
    end
  end

  // small helpers
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_state(input power_state_t target, input int limit = 5000);
    int cycles = 0;
    while (state_view != target && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(state_view == target, $sformatf("state %0d not reached, at %0d", target, state_view));
  endtask

  task automatic core_ready_wait();
    int cycles = 0;
    while (dut.core_ready_sync !== 1'b1 && cycles < 200) begin
      @(posedge hclk);
      cycles++;
    end
    check(dut.core_ready_sync === 1'b1, "core side never became ready");
    to_drive_point();
  endtask

  task automatic write_staging(input logic [127:0] value);
    transfer_t list[$];
    for (int word = 0; word < 4; word++) begin
      list.push_back(transfer(ADDR_DESC_DATA0 + 16'(4 * word), 1'b1, value[32 * word +: 32]));
    end
    run_transfers(list);
    for (int word = 0; word < 4; word++) begin
      check(!list[word].error, "staging write answered ERROR");
    end
  endtask

  function automatic logic [31:0] desc_command(input logic [7:0] addr, input logic [LANES-1:0] lanes,
                                               input bit broadcast);
    return {15'd0, broadcast, 8'(lanes), addr};
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // every write in the log must be one of the commands given, each at most once
  task automatic check_log(input string name, input desc_write_t allowed[$], input bit required[$]);
    int hits[$];
    foreach (allowed[index]) begin
      hits.push_back(0);
    end
    foreach (desc_log[entry]) begin
      bit matched = 1'b0;
      foreach (allowed[index]) begin
        if (desc_log[entry].lane == allowed[index].lane && desc_log[entry].addr == allowed[index].addr
            && desc_log[entry].data == allowed[index].data) begin
          hits[index]++;
          matched = 1'b1;
        end
      end
      check(matched, $sformatf("%s: lane %0d got an unexpected write to %h", name, desc_log[entry].lane,
                               desc_log[entry].addr));
    end
    foreach (allowed[index]) begin
      check(hits[index] <= 1, $sformatf("%s: a command executed %0d times", name, hits[index]));
      if (required[index]) begin
        check(hits[index] == 1, $sformatf("%s: a command was not executed", name));
      end
    end
    desc_log.delete();
  endtask

  function automatic void expect_command(ref desc_write_t allowed[$], ref bit required[$], input logic [7:0] addr,
                                         input logic [LANES-1:0] lanes, input logic [127:0] data, input bit must);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        allowed.push_back('{lane, addr, data});
        required.push_back(must);
      end
    end
  endfunction

  // tests
  task automatic test_reset_values();
    read_check(ADDR_ID, 32'h4F545801);
    read_check(ADDR_CONFIG, {16'd0, 8'(SLOTS), 4'd0, 4'(LANES)});
    read_check(ADDR_LANE_ENABLE, 32'd0);
    read_check(ADDR_LANE_STATUS, {8'd0, 8'd0, 8'(LOWER_MASK), 8'(LOWER_MASK)});
    read_check(ADDR_POWER_CTRL, 32'd0);
    read_check(ADDR_POWER_STATUS, 32'd0);
    read_check(ADDR_POWER_FAULTS, 32'd0);
    read_check(ADDR_DROP_COUNT, 32'd0);
    read_check(ADDR_ORDER_COUNT, 32'd0);
    read_check(ADDR_BIST_CTRL, 32'd0);
    read_check(ADDR_BIST_STATUS, 32'd0);
    for (int word = 0; word < 4; word++) begin
      read_check(ADDR_DESC_DATA0 + 16'(4 * word), 32'd0);
    end
    read_check(ADDR_DESC_CMD, 32'd0);
  endtask

  task automatic test_read_write();
    transfer_t list[$];
    logic [31:0] value;

    write_check(ADDR_LANE_ENABLE, 32'hFFFF_FF5A);
    read_check(ADDR_LANE_ENABLE, 32'(LANES'(8'h5A)));
    write_check(ADDR_LANE_ENABLE, 32'd0);
    read_check(ADDR_LANE_ENABLE, 32'd0);

    // pipelined writes and reads of the staging registers, each read right behind its write
    for (int word = 0; word < 4; word++) begin
      list.push_back(transfer(ADDR_DESC_DATA0 + 16'(4 * word), 1'b1, 32'h1111_0000 * (word + 1) + 32'(word)));
      list.push_back(transfer(ADDR_DESC_DATA0 + 16'(4 * word), 1'b0));
    end
    list.push_back(transfer(ADDR_ID, 1'b0));
    list.push_back(transfer(ADDR_LANE_ENABLE, 1'b1, 32'h0000_0081));
    list.push_back(transfer(ADDR_LANE_ENABLE, 1'b0));
    list.push_back(transfer(ADDR_DESC_DATA0, 1'b0));
    list.push_back(transfer(ADDR_LANE_ENABLE, 1'b1, 32'h0000_0000));
    run_transfers(list);
    for (int word = 0; word < 4; word++) begin
      check(!list[2 * word].error && !list[2 * word + 1].error, "staging access answered ERROR");
      check(list[2 * word + 1].rdata == 32'h1111_0000 * (word + 1) + 32'(word),
            $sformatf("staging %0d read back %h", word, list[2 * word + 1].rdata));
    end
    check(list[8].rdata == 32'h4F545801 && !list[8].error, "pipelined ID read");
    check(!list[9].error && !list[10].error && list[10].rdata == 32'(LANES'(8'h81)), "pipelined core write and read");
    check(list[11].rdata == 32'h1111_0000, "staging read after a core read");

    write_check(ADDR_POWER_CTRL, 32'hFFFF_FFFE);
    read_check(ADDR_POWER_CTRL, 32'd0);
    read_value(ADDR_POWER_STATUS, value);
    check(value == 32'd0, "POWER_STATUS after a write of 0 to POWER_CTRL");
    write_check(ADDR_BIST_CTRL, 32'd0);
    write_check(ADDR_DESC_CMD, desc_command(8'h10, '0, 1'b0));
    check(desc_log.size() == 0, "DESC_CMD with no lane wrote something");
  endtask

  task automatic test_errors();
    bit          error;
    logic [31:0] rdata;
    logic [15:0] unmapped [12] = '{16'h002C, 16'h0044, 16'h0048, 16'h007C, 16'h0080, 16'h0088, 16'h0090,
                                 16'h00C0, 16'h1000, 16'h4008, 16'h8000, 16'hFFFC};
    logic [15:0] read_only [5] = '{ADDR_ID, ADDR_CONFIG, ADDR_LANE_STATUS, ADDR_POWER_STATUS, ADDR_BIST_STATUS};

    foreach (unmapped[index]) begin
      read_error(unmapped[index]);
      write_check(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    foreach (read_only[index]) begin
      write_check(read_only[index], 32'hFFFF_FFFF, 1'b1);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        read_error(ADDR_ID, 3'(size));
        write_check(ADDR_LANE_ENABLE, 32'hFF, 1'b1, 3'(size));
        write_check(ADDR_DESC_DATA0, 32'hFF, 1'b1, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      read_error(ADDR_ID + 16'(offset));
      write_check(ADDR_LANE_ENABLE + 16'(offset), 32'hFF, 1'b1);
      write_check(ADDR_DESC_DATA0 + 16'(offset), 32'hFF, 1'b1);
      write_check(ADDR_DESC_CMD + 16'(offset), desc_command(8'h00, LOWER_MASK, 1'b0), 1'b1);
    end

    // none of those left a trace
    read_check(ADDR_LANE_ENABLE, 32'd0);
    read_check(ADDR_DESC_DATA0, 32'h1111_0000);
    check(desc_log.size() == 0, "a refused transfer wrote a descriptor");

    // IDLE and BUSY transfers and deselected ones are not answered
    to_drive_point();
    for (int kind = 0; kind < 3; kind++) begin
      hsel = (kind != 2);
      htrans = (kind == 0) ? 2'b00 : ((kind == 1) ? 2'b01 : 2'b10);
      haddr = ADDR_LANE_ENABLE;
      hwrite = 1'b1;
      hwdata = 32'hFF;
      repeat (3) begin
        @(posedge hclk);
        check(hreadyout && !hresp, "slave answered a transfer it was not given");
      end
      #(DRIVE_DELAY);
    end
    hsel = 1'b0;
    htrans = 2'b00;
    to_drive_point();
    read_check(ADDR_LANE_ENABLE, 32'd0);

    // an error between good transfers, all pipelined
    begin
      transfer_t list[$];
      list.push_back(transfer(ADDR_LANE_ENABLE, 1'b1, 32'h3));
      list.push_back(transfer(16'h002C, 1'b0));
      list.push_back(transfer(ADDR_LANE_ENABLE, 1'b0));
      list.push_back(transfer(ADDR_ID, 1'b1, 32'h0));
      list.push_back(transfer(ADDR_DESC_DATA0, 1'b0));
      run_transfers(list);
      check(!list[0].error && list[1].error && !list[2].error && list[3].error && !list[4].error,
            "pipelined mix of OKAY and ERROR");
      check(list[2].rdata == 32'h3, "read after an ERROR");
      write_check(ADDR_LANE_ENABLE, 32'h0);
    end
    access(ADDR_DESC_CMD, 1'b0, '0, error, rdata);
    check(!error && rdata == 0, "DESC_CMD reads 0");
  endtask

  task automatic test_counters();
    int drops = 0;
    int orders = 0;
    logic [31:0] value;

    // several lanes drop in one cycle
    @(posedge clk);
    #100;
    for (int cycle = 0; cycle < 200; cycle++) begin
      drop_raw = LANES'($urandom) & LOWER_MASK;
      msg_pulse = 1'($urandom_range(1));
      drops += $countones(drop_raw);
      orders += msg_pulse;
      @(posedge clk);
      #100;
    end
    drop_raw = '0;
    msg_pulse = 1'b0;
    to_drive_point();
    read_check(ADDR_DROP_COUNT, 32'(drops));
    read_check(ADDR_ORDER_COUNT, 32'(orders));
    write_check(ADDR_DROP_COUNT, 32'h1);
    write_check(ADDR_ORDER_COUNT, 32'h0);
    read_check(ADDR_DROP_COUNT, 32'd0);
    read_check(ADDR_ORDER_COUNT, 32'd0);

    // events during the clearing write are kept from the clear on
    begin
      int  drop_model = 0;
      int  order_model = 0;
      bit  running = 1'b1;
      fork
        begin
          while (running) begin
            @(posedge clk);
            #100;
            drop_raw = LANES'($urandom) & LOWER_MASK;
            msg_pulse = 1'($urandom_range(1));
          end
          drop_raw = '0;
          msg_pulse = 1'b0;
        end
        begin
          int drop_stage = 0;
          int order_stage = 0;
          while (running || drop_stage != 0 || order_stage != 0) begin
            @(negedge clk);
            if (dut.u_core.clear_drops) begin
              drop_model = 0;
            end
            if (dut.u_core.clear_orders) begin
              order_model = 0;
            end
            drop_model += drop_stage;
            order_model += order_stage;
            drop_stage = $countones(drop_raw);
            order_stage = int'(msg_pulse);
          end
        end
        begin
          to_drive_point();
          write_check(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
          write_check(ADDR_ORDER_COUNT, 32'hFFFF_FFFF);
          wait_clk(20);
          running = 1'b0;
        end
      join
      wait_clk(4);
      to_drive_point();
      read_check(ADDR_DROP_COUNT, 32'(drop_model));
      read_check(ADDR_ORDER_COUNT, 32'(order_model));
      write_check(ADDR_DROP_COUNT, 32'h0);
      write_check(ADDR_ORDER_COUNT, 32'h0);
    end

    // upper lanes count only through open clamps
    @(posedge clk);
    #100;
    drop_raw = UPPER_MASK;
    @(posedge clk);
    #100;
    drop_raw = '0;
    to_drive_point();
    read_value(ADDR_DROP_COUNT, value);
    check(value == 0, "clamped upper lanes counted drops");
  endtask

  task automatic test_lanes();
    logic [127:0] word;
    desc_write_t  allowed[$];
    bit           required[$];
    logic [31:0]  value;

    // single lane, several lanes
    word = random_word();
    write_staging(word);
    write_check(ADDR_DESC_CMD, desc_command(8'h05, LANE0, 1'b0));
    expect_command(allowed, required, 8'h05, LANE0, word, 1'b1);
    wait_clk(4);
    check_log("single lane", allowed, required);
    allowed.delete();
    required.delete();

    word = random_word();
    write_staging(word);
    write_check(ADDR_DESC_CMD, desc_command(8'hC3, LANE0 | LANE1, 1'b0));
    expect_command(allowed, required, 8'hC3, LANE0 | LANE1, word, 1'b1);
    wait_clk(4);
    check_log("two lanes", allowed, required);
    allowed.delete();
    required.delete();

    // broadcast reaches every writable lane, here the lower ones
    word = random_word();
    write_staging(word);
    write_check(ADDR_DESC_CMD, desc_command(8'hFF, '0, 1'b1));
    expect_command(allowed, required, 8'hFF, LOWER_MASK, word, 1'b1);
    wait_clk(4);
    check_log("broadcast", allowed, required);
    allowed.delete();
    required.delete();

    // each reason for refusing a lane
    write_check(ADDR_LANE_ENABLE, 32'(LANE1));
    write_check(ADDR_DESC_CMD, desc_command(8'h01, LANE0 | LANE1, 1'b0), 1'b1);
    write_check(ADDR_BIST_CTRL, 32'(LANE0 | LANE1), 1'b1);
    write_check(ADDR_DESC_CMD, desc_command(8'h01, '0, 1'b1));
    expect_command(allowed, required, 8'h01, LOWER_BUT_LANE1, word, 1'b1);
    wait_clk(4);
    check_log("broadcast past an enabled lane", allowed, required);
    allowed.delete();
    required.delete();
    write_check(ADDR_LANE_ENABLE, 32'h00);

    idle_raw[1] = 1'b0;
    wait_clk(2);
    to_drive_point();
    read_check(ADDR_LANE_STATUS, {8'd0, 8'd0, 8'(LOWER_MASK), 8'(LOWER_BUT_LANE1)});
    write_check(ADDR_DESC_CMD, desc_command(8'h01, LANE1, 1'b0), 1'b1);
    write_check(ADDR_BIST_CTRL, 32'(LANE1), 1'b1);
    idle_raw[1] = 1'b1;

    write_check(ADDR_DESC_CMD, desc_command(8'h01, FIRST_UPPER, 1'b0), 1'b1);
    write_check(ADDR_DESC_CMD, desc_command(8'h01, LANE0 | LAST_UPPER, 1'b0), 1'b1);
    write_check(ADDR_BIST_CTRL, 32'(LAST_UPPER), 1'b1);

    write_check(ADDR_LANE_ENABLE, 32'(LOWER_MASK));
    write_check(ADDR_DESC_CMD, desc_command(8'h01, '0, 1'b1), 1'b1);
    write_check(ADDR_LANE_ENABLE, 32'h00);
    wait_clk(4);
    check(desc_log.size() == 0, "a refused command wrote a descriptor");

    // BIST, with a lane under test refused
    fail_setting = LANE1;
    write_check(ADDR_BIST_CTRL, 32'(LANE1));
    wait_clk(4);
    to_drive_point();
    read_check(ADDR_LANE_STATUS, {8'd0, 8'(LANE1), 8'(LOWER_MASK), 8'(LOWER_MASK)});
    write_check(ADDR_DESC_CMD, desc_command(8'h01, LANE1, 1'b0), 1'b1);
    write_check(ADDR_BIST_CTRL, 32'(LANE0 | LANE1), 1'b1);
    write_check(ADDR_DESC_CMD, desc_command(8'h01, '0, 1'b1));
    expect_command(allowed, required, 8'h01, LOWER_BUT_LANE1, word, 1'b1);
    read_check(ADDR_BIST_STATUS, 32'd0);
    read_check(ADDR_BIST_CTRL, 32'd0);
    wait_clk(BIST_CYCLES + 4);
    check_log("broadcast past a lane under BIST", allowed, required);
    allowed.delete();
    required.delete();
    to_drive_point();
    read_check(ADDR_BIST_STATUS, {16'd0, 8'(LANE1), 8'(LANE1)});
    read_check(ADDR_LANE_STATUS, {8'd0, 8'd0, 8'(LOWER_MASK), 8'(LOWER_MASK)});
    for (int lane = 0; lane < LANES; lane++) begin
      check(bist_starts[lane] == ((lane == 1) ? 1 : 0), $sformatf("lane %0d started BIST %0d times", lane,
                                                                   bist_starts[lane]));
    end

    // a new start clears the lane's bits
    write_check(ADDR_BIST_CTRL, 32'(LANE0 | LANE1));
    wait_clk(4);
    to_drive_point();
    read_check(ADDR_BIST_STATUS, 32'd0);
    wait_clk(BIST_CYCLES + 4);
    to_drive_point();
    read_check(ADDR_BIST_STATUS, {16'd0, 8'(LANE1), 8'(LANE0 | LANE1)});
    fail_setting = '0;
  endtask

  task automatic power_up();
    write_check(ADDR_POWER_CTRL, 32'h1);
    wait_state(POWER_ON, 20000);
    to_drive_point();
  endtask

  task automatic power_down();
    write_check(ADDR_POWER_CTRL, 32'h0);
    wait_state(POWER_OFF, 20000);
    to_drive_point();
  endtask

  task automatic test_power_sequence();
    logic [31:0]  value;
    logic [127:0] word;
    desc_write_t  allowed[$];
    bit           required[$];
    int           previous_holds;

    // power-up
    previous_holds = hold_seen;
    controller_delay_min = 30000;
    controller_delay_max = 40000;
    write_check(ADDR_POWER_CTRL, 32'h1);
    read_check(ADDR_POWER_CTRL, 32'h1);
    wait_state(POWER_REQUEST);
    to_drive_point();
    read_check(ADDR_POWER_STATUS, 32'h0000_0201);
    wait_state(POWER_ON, 20000);
    controller_delay_min = 2000;
    check(hold_seen == previous_holds + 1, "power-up skipped HOLD");
    to_drive_point();
    read_check(ADDR_POWER_STATUS, 32'h0000_0304);
    read_check(ADDR_LANE_STATUS, {8'd0, 8'd0, 8'(ALL_MASK), 8'(ALL_MASK)});

    // upper lanes take writes once powered
    word = random_word();
    write_staging(word);
    write_check(ADDR_DESC_CMD, desc_command(8'h40, '0, 1'b1));
    expect_command(allowed, required, 8'h40, ALL_MASK, word, 1'b1);
    write_check(ADDR_DESC_CMD, desc_command(8'h41, FIRST_UPPER | LAST_UPPER, 1'b0));
    expect_command(allowed, required, 8'h41, FIRST_UPPER | LAST_UPPER, word, 1'b1);
    wait_clk(4);
    check_log("upper lanes", allowed, required);
    allowed.delete();
    required.delete();
    write_check(ADDR_BIST_CTRL, 32'(LAST_UPPER));
    wait_clk(BIST_CYCLES + 4);
    to_drive_point();
    read_check(ADDR_BIST_STATUS, {16'd0, 8'd0, 8'(LAST_UPPER)}, {16'd0, 8'(LAST_UPPER), 8'(LAST_UPPER)});

    // power-down waits on each drain condition in turn
    dispatch_upper_busy = 1'b1;
    merge_upper_idle = 1'b0;
    idle_raw[LANES - 1] = 1'b0;
    write_check(ADDR_POWER_CTRL, 32'h0);
    wait_state(POWER_DRAIN);
    for (int condition = 0; condition < 3; condition++) begin
      wait_clk(60);
      check(state_view == POWER_DRAIN, $sformatf("DRAIN left with condition %0d open", condition));
      @(posedge clk);
      #100;
      if (condition == 0) begin
        dispatch_upper_busy = 1'b0;
      end else if (condition == 1) begin
        merge_upper_idle = 1'b1;
      end
    end

    // each condition alone, then short quiet gaps that must not end DRAIN
    for (int condition = 0; condition < 3; condition++) begin
      for (int gap = 1; gap < DRAIN_QUIET_CYCLES; gap++) begin
        @(posedge clk);
        #100;
        dispatch_upper_busy = (condition == 0);
        merge_upper_idle = (condition != 1);
        idle_raw[UPPER_FIRST] = (condition != 2);
        idle_raw[LANES - 1] = 1'b1;
        @(posedge clk);
        #100;
        dispatch_upper_busy = 1'b0;
        merge_upper_idle = 1'b1;
        idle_raw[UPPER_FIRST] = 1'b1;
        wait_clk(gap);
        #100;
        dispatch_upper_busy = (condition == 0);
        merge_upper_idle = (condition != 1);
        idle_raw[UPPER_FIRST] = (condition != 2);
        wait_clk(4);
        check(state_view == POWER_DRAIN, $sformatf("DRAIN left after a gap of %0d cycles", gap));
      end
    end
    @(posedge clk);
    #100;
    dispatch_upper_busy = 1'b0;
    merge_upper_idle = 1'b1;
    idle_raw[UPPER_FIRST] = 1'b1;
    wait_state(POWER_OFF, 100);
    to_drive_point();
    read_check(ADDR_POWER_STATUS, 32'h0000_0000, 32'h0000_0207);
    read_check(ADDR_LANE_STATUS, {8'd0, 8'd0, 8'(LOWER_MASK), 8'(LOWER_MASK)});
    write_check(ADDR_DESC_CMD, desc_command(8'h01, FIRST_UPPER, 1'b0), 1'b1);

    // several random controller delays
    for (int round = 0; round < 4; round++) begin
      controller_delay_max = 5000 + round * 30000;
      power_up();
      power_down();
    end
    controller_delay_max = 40000;
    wait_clk(200);
  endtask

  // power-up right after power-down, with an old good still high
  task automatic test_stale_good();
    int previous_holds;
    controller_delay_min = 80000;
    controller_delay_max = 100000;
    power_up();
    write_check(ADDR_POWER_CTRL, 32'h0);
    wait_state(POWER_OFF, 20000);
    to_drive_point();
    write_check(ADDR_POWER_CTRL, 32'h1);
    wait_clk(40);
    check(state_view == POWER_OFF, "left OFF while the old good was high");
    check(pwr_sw_good == 1'b1, "controller answered sooner than modelled");
    wait_state(POWER_ON, 40000);

    // the same after a core reset taken while on
    to_drive_point();
    rst_n = 1'b0;
    wait_clk(16);
    rst_n = 1'b1;
    core_ready_wait();
    check(state_view == POWER_OFF, "core reset did not turn the region off");
    write_check(ADDR_POWER_CTRL, 32'h1);
    wait_clk(40);
    check(state_view == POWER_OFF, "left OFF after reset while the old good was high");
    previous_holds = hold_seen;
    wait_state(POWER_ON, 40000);
    check(hold_seen == previous_holds + 1, "power-up after reset skipped HOLD");
    to_drive_point();
    power_down();
    controller_delay_min = 2000;
    controller_delay_max = 40000;
  endtask

  // power-down, then a power-up asked in DRAIN or in OFF while the controller lowers good 10 hclk late
  int shortest_good_wait = 1000000;

  task automatic test_good_low_wait();
    int wait_cycles;
    controller_delay_min = 10 * HCLK_PERIOD + 300;
    controller_delay_max = 10 * HCLK_PERIOD + 300;
    for (int round = 0; round < 8; round++) begin
      power_up();
      dispatch_upper_busy = round % 2 == 0;
      write_check(ADDR_POWER_CTRL, 32'h0);
      if (round % 2 == 0) begin
        wait_state(POWER_DRAIN);
        to_drive_point();
        write_check(ADDR_POWER_CTRL, 32'h1);
        check(state_view == POWER_DRAIN, "DRAIN left while power-down was asked");
        @(posedge clk);
        #100;
        dispatch_upper_busy = 1'b0;
        wait_state(POWER_OFF, 100);
      end else begin
        wait_state(POWER_OFF, 20000);
        to_drive_point();
        write_check(ADDR_POWER_CTRL, 32'h1);
        check(pwr_sw_good == 1'b1, "controller lowered good sooner than modelled");
      end
      wait_state(POWER_REQUEST, 200);
      check(good_low_at_exit == GOOD_LOW_CYCLES,
            $sformatf("OFF left after %0d samples of good at 0, expected %0d", good_low_at_exit, GOOD_LOW_CYCLES));
      @(posedge pwr_sw_req);
      #1;
      wait_cycles = int'((request_rise_pin_time - good_fall_time) / time'(CLK_PERIOD));
      if (wait_cycles < shortest_good_wait) begin
        shortest_good_wait = wait_cycles;
      end
      wait_state(POWER_ON, 20000);
      to_drive_point();
      power_down();
    end
    controller_delay_min = 2000;
    controller_delay_max = 40000;
  endtask

  // good falling at the pin, in each state after REQUEST
  int worst_fault_cycles = 0;

  task automatic drop_good_and_measure(output int cycles);
    controller_follows = 1'b0;
    #($urandom_range(CLK_PERIOD * 3));
    pwr_sw_good = 1'b0;
    cycles = 0;
    while (clamp_open || region_rst == 1'b0) begin
      @(posedge clk);
      #1;
      cycles++;
      if (cycles > 100) begin
        break;
      end
    end
    controller_follows = 1'b1;
  endtask

  task automatic test_power_faults();
    int cycles;
    logic [31:0] faults_before;
    logic [31:0] value;

    read_value(ADDR_POWER_FAULTS, faults_before);
    for (int round = 0; round < 24; round++) begin
      power_up();
      if (round % 3 == 1) begin
        dispatch_upper_busy = 1'b1;
        write_check(ADDR_POWER_CTRL, 32'h0);
        wait_state(POWER_DRAIN);
      end
      wait_clk($urandom_range(20));
      drop_good_and_measure(cycles);
      check(cycles <= 8, $sformatf("clamps closed %0d cycles after good fell", cycles));
      if (cycles > worst_fault_cycles) begin
        worst_fault_cycles = cycles;
      end
      dispatch_upper_busy = 1'b0;
      check(state_view == POWER_OFF, "a loss of good did not return to OFF");
      wait_clk(4);
      to_drive_point();
      read_check(ADDR_POWER_CTRL, 32'h0);
      read_check(ADDR_POWER_FAULTS, faults_before + 32'(round + 1));
      wait_clk(100);
      check(state_view == POWER_OFF && !pwr_sw_req, "power came back without a new request");
    end
    write_check(ADDR_POWER_FAULTS, 32'h0);
    read_check(ADDR_POWER_FAULTS, 32'h0);

    // a loss seen in HOLD or RELEASE is not a fault
    for (int round = 0; round < 12; round++) begin
      write_check(ADDR_POWER_CTRL, 32'h1);
      wait_state(POWER_HOLD, 20000);
      wait_clk(round + 4);
      #($urandom_range(CLK_PERIOD - 1));
      controller_follows = 1'b0;
      pwr_sw_good = 1'b0;
      wait_state(POWER_OFF, 20);
      controller_follows = 1'b1;
      if (state_left == POWER_HOLD) begin
        hold_losses++;
      end else if (state_left == POWER_RELEASE) begin
        release_losses++;
      end
      wait_clk(4);
      to_drive_point();
      read_check(ADDR_POWER_CTRL, 32'h0);
      read_value(ADDR_POWER_FAULTS, value);
      check(value == ((state_left == POWER_ON) ? 32'd1 : 32'd0),
            $sformatf("fault count %0d after a loss in state %0d", value, state_left));
      write_check(ADDR_POWER_FAULTS, 32'h0);
    end
    check(hold_losses > 0 && release_losses > 0, "losses not seen in both HOLD and RELEASE");
    wait_clk(100);
    read_value(ADDR_POWER_STATUS, value);
    check(value[2:0] == 3'd0, "state after the losses in HOLD and RELEASE");
  endtask

  // hresetn for 8 hclk at each cycle of a descriptor command, then an access in the first cycle after
  task automatic test_fabric_reset_sweep();
    for (int delay = 0; delay < 18; delay++) begin
      for (int round = 0; round < 4; round++) begin
        logic [127:0] first_word;
        logic [31:0]  last_word;
        logic [7:0]   first_addr;
        logic [7:0]   second_addr;
        logic [LANES-1:0] first_lanes;
        logic [LANES-1:0] second_lanes;
        desc_write_t  allowed[$];
        bit           required[$];
        transfer_t    list[$];
        transfer_t    after[$];
        int           kind;

        first_word = random_word();
        last_word = $urandom;
        first_addr = 8'($urandom);
        second_addr = first_addr ^ 8'h5A;
        first_lanes = LANES'(1) << $urandom_range(UPPER_FIRST - 1);
        second_lanes = LOWER_MASK & ~first_lanes;
        kind = (delay + round) % 4;
        write_staging(first_word);
        wait_clk($urandom_range(3));
        to_drive_point();
        list.push_back(transfer(ADDR_DESC_DATA0 + 16'd12, 1'b1, last_word));
        list.push_back(transfer(ADDR_DESC_CMD, 1'b1, desc_command(first_addr, first_lanes, 1'b0)));
        expect_command(allowed, required, first_addr, first_lanes, {last_word, first_word[95:0]}, 1'b0);
        fork
          run_transfers(list);
          begin
            repeat (delay) @(posedge hclk);
            #(DRIVE_DELAY);
            hresetn = 1'b0;
            repeat (8) @(posedge hclk);
            #(DRIVE_DELAY);
            hresetn = 1'b1;
            case (kind)
              0: after.push_back(transfer(ADDR_DESC_CMD, 1'b1, desc_command(second_addr, second_lanes, 1'b0)));
              1: begin
                for (int word = 0; word < 4; word++) begin
                  after.push_back(transfer(ADDR_DESC_DATA0 + 16'(4 * word), 1'b0));
                end
              end
              2: begin
                after.push_back(transfer(ADDR_DESC_DATA0, 1'b1, 32'hA5A5_0000 | 32'(delay)));
                after.push_back(transfer(ADDR_DESC_DATA0, 1'b0));
                after.push_back(transfer(ADDR_LANE_ENABLE, 1'b0));
              end
              default: begin
                after.push_back(transfer(ADDR_LANE_ENABLE, 1'b1, 32'h0));
                after.push_back(transfer(ADDR_ID, 1'b0));
              end
            endcase
            run_transfers(after);
          end
        join
        if (list[1].done) begin
          check(list[1].error == 1'b0, "descriptor command refused");
          required.delete();
          foreach (allowed[index]) begin
            required.push_back(1'b1);
          end
        end
        case (kind)
          0: begin
            check(!after[0].error, $sformatf("command right after hresetn, delay %0d: ERROR", delay));
            expect_command(allowed, required, second_addr, second_lanes, '0, 1'b1);
          end
          1: begin
            foreach (after[index]) begin
              check(!after[index].error && after[index].rdata == 0,
                    $sformatf("staging %0d after hresetn reads %h", index, after[index].rdata));
            end
          end
          2: begin
            check(!after[0].error && !after[1].error && after[1].rdata == (32'hA5A5_0000 | 32'(delay)),
                  "staging write right after hresetn");
            check(!after[2].error && after[2].rdata == 0, "core read right after hresetn");
          end
          default: begin
            check(!after[0].error && !after[1].error && after[1].rdata == 32'h4F545801,
                  "core write right after hresetn");
          end
        endcase
        wait_clk(8);
        check_log($sformatf("hresetn at cycle %0d", delay), allowed, required);
      end
    end
  endtask

  // rst_n for 16 clk at each quarter cycle of a core access, then an access in the first cycle after
  task automatic test_core_reset_sweep();
    for (int step = 0; step < 96; step++) begin
      logic [127:0] word;
      logic [7:0]   addr;
      desc_write_t  allowed[$];
      bit           required[$];
      transfer_t    list[$];
      bit           error;
      logic [31:0]  value;
      int           tries;
      bit           descriptor;

      descriptor = (step % 2) == 1;
      word = random_word();
      addr = 8'($urandom);
      if (descriptor) begin
        write_staging(word);
        list.push_back(transfer(ADDR_DESC_CMD, 1'b1, desc_command(addr, LANE0, 1'b0)));
        expect_command(allowed, required, addr, LANE0, word, 1'b0);
      end else begin
        list.push_back(transfer(ADDR_LANE_ENABLE, 1'b1, 32'h0000_00F0));
      end
      reset_hit_pending = 1'b0;
      fork
        run_transfers(list);
        begin
          #(step * CLK_PERIOD / 4);
          rst_n = 1'b0;
          #(16 * CLK_PERIOD);
          rst_n = 1'b1;
        end
      join
      if (reset_hit_pending && !reset_hit_answered) begin
        check(list[0].error, $sformatf("access waiting at rst, step %0d, answered OKAY", step));
      end
      if (descriptor && !list[0].error) begin
        required[0] = 1'b1;
      end
      to_drive_point();
      access(ADDR_LANE_ENABLE, 1'b0, '0, error, value);
      check(error || value == 0, "first read after rst");
      tries = 0;
      while (error && tries < 40) begin
        access(ADDR_LANE_ENABLE, 1'b0, '0, error, value);
        tries++;
      end
      check(!error && value == 0, $sformatf("LANE_ENABLE after rst, step %0d: %h", step, value));
      check_log($sformatf("rst at step %0d", step), allowed, required);
    end
  endtask

  // both resets together, from random starts within an access
  task automatic test_both_resets();
    for (int round = 0; round < 40; round++) begin
      logic [127:0] word;
      logic [7:0]   addr;
      desc_write_t  allowed[$];
      bit           required[$];
      transfer_t    list[$];
      bit           error;
      logic [31:0]  value;
      int           tries;

      word = random_word();
      addr = 8'($urandom);
      write_staging(word);
      list.push_back(transfer(ADDR_DESC_CMD, 1'b1, desc_command(addr, LOWER_MASK, 1'b0)));
      expect_command(allowed, required, addr, LOWER_MASK, word, 1'b0);
      fork
        run_transfers(list);
        begin
          #($urandom_range(12000));
          rst_n = 1'b0;
          #((16 + $urandom_range(8)) * CLK_PERIOD);
          rst_n = 1'b1;
        end
        begin
          repeat ($urandom_range(10)) @(posedge hclk);
          #(DRIVE_DELAY);
          hresetn = 1'b0;
          repeat (8 + $urandom_range(4)) @(posedge hclk);
          #(DRIVE_DELAY);
          hresetn = 1'b1;
        end
      join
      to_drive_point();
      for (int word_index = 0; word_index < 4; word_index++) begin
        read_check(ADDR_DESC_DATA0 + 16'(4 * word_index), 32'd0);
      end
      tries = 0;
      error = 1'b1;
      while (error && tries < 40) begin
        access(ADDR_LANE_ENABLE, 1'b0, '0, error, value);
        tries++;
      end
      check(!error && value == 0, "LANE_ENABLE after both resets");
      check_log($sformatf("both resets, round %0d", round), allowed, required);
    end
  endtask

  // core resets shorter than the minimum still end every access and execute nothing twice
  task automatic test_short_core_resets();
    for (int step = 0; step < 64; step++) begin
      logic [127:0] word;
      logic [7:0]   addr;
      desc_write_t  allowed[$];
      bit           required[$];
      transfer_t    list[$];
      bit           error;
      logic [31:0]  value;
      int           tries;

      word = random_word();
      addr = 8'($urandom);
      write_staging(word);
      list.push_back(transfer(ADDR_DESC_CMD, 1'b1, desc_command(addr, LOWER_MASK, 1'b0)));
      expect_command(allowed, required, addr, LOWER_MASK, word, 1'b0);
      fork
        run_transfers(list);
        begin
          #(step * CLK_PERIOD / 4);
          rst_n = 1'b0;
          #((1 + step % 4) * CLK_PERIOD);
          rst_n = 1'b1;
        end
      join
      to_drive_point();
      tries = 0;
      error = 1'b1;
      while (error && tries < 40) begin
        access(ADDR_LANE_ENABLE, 1'b0, '0, error, value);
        tries++;
      end
      check(!error, "no access after a short core reset");
      wait_clk(8);
      check_log($sformatf("short rst at step %0d", step), allowed, required);
    end
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      bist_starts[lane] = 0;
    end
    repeat (20) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    #(3 * CLK_PERIOD + 17);
    rst_n = 1'b1;
    core_ready_wait();

    // desc_addr and desc_data stay unknown until the first command, with desc_we low
    check(!$isunknown({hreadyout, hrdata, hresp, pwr_sw_req, lane_enable, upper_dispatch_en, upper_flush, desc_we,
                       bist_start, clamp_open, clamp_hold, region_rst, region_clk_en}),
          "an output is unknown after reset");

    test_reset_values();
    test_read_write();
    test_errors();
    test_counters();
    test_lanes();
    test_power_sequence();
    test_stale_good();
    test_good_low_wait();
    test_power_faults();
    test_fabric_reset_sweep();
    test_core_reset_sweep();
    test_both_resets();
    test_short_core_resets();

    // power and lanes still work after all the resets
    to_drive_point();
    power_up();
    read_check(ADDR_LANE_STATUS, {8'd0, 8'd0, 8'(ALL_MASK), 8'(ALL_MASK)});
    power_down();

    $display("offsets: clk %0d ps, hclk %0d ps", clk_offset, hclk_offset);
    $display("power-ups: %0d, worst good-to-clamp time: %0d core cycles", hold_seen, worst_fault_cycles);
    $display("shortest pwr_sw_good fall to pwr_sw_req rise with a late good: %0d core cycles", shortest_good_wait);
    $display("requests taken by the core while hresetn was low: %0d", abandoned_captures);
    $display("control: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control unit test failed");
    end
    $finish;
  end

endmodule
