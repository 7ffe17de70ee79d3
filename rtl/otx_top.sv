module otx_top
  import otx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ingress
  input  logic [255:0]           s_axis_tdata,
  input  logic [31:0]            s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic [36:0]            s_axis_tuser,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  // egress
  output logic [255:0]           m_axis_tdata,
  output logic [31:0]            m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic [5:0]             m_axis_tuser,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  // control port
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [15:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,

  // power switch
  output logic                   pwr_sw_req,
  input  logic                   pwr_sw_good,

  // test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // lanes pair up in tiles. The bus and the slot flags are registered every
  // second tile from the west strip, the lane status every second tile from
  // the east strip, and every lane's requests as often as the farthest
  // tile's. The beat chain is registered once, in the last pair of each half,
  // so no lane is more than two register hops from the merge either way and
  // every lane has the same request to join latency.
  localparam int HALF = LANES / 2;
  localparam int PAIRS = (HALF + 1) / 2;
  localparam int REQUEST_STAGES = (HALF - 1) / 2;
  localparam int STATUS_STAGES = (HALF - 1) / 2;
  localparam int CHAIN_STAGES = 1;
  localparam int CHAIN_LATENCY = REQUEST_STAGES + LANE_RESP_LATENCY + CHAIN_STAGES + 1;
  localparam int STATUS_LOOP = REQUEST_STAGES + 1 + STATUS_STAGES;
  localparam int TICKET_STAGES = 1;

  // an upper transfer keeps dispatch busy until it has passed the bus
  // stages and the lane's entry register and its ticket shows in the merge's
  // idle flag, with a cycle spare
  localparam int LANE_ENTRY_STAGES = 1;
  localparam int BUS_STAGES = PAIRS - 1 + LANE_ENTRY_STAGES;
  localparam int BUSY_STAGES = ((BUS_STAGES > TICKET_STAGES) ? BUS_STAGES : TICKET_STAGES) + 1;

  localparam int BUS_BITS = 256 + 1 + 1 + LANE_BITS + 1;
  localparam int REQUEST_BITS = 1 + LANE_BITS + 1;
  localparam int STATUS_BITS = BEAT_COUNT_BITS + 1;
  localparam int BEAT_BITS = 256 + 32 + 5 + 1 + 1;
  localparam int LANE_STATUS_BITS = 5;

  // clocks and resets
  logic rst;
  logic region_clk;
  logic region_reset;

  // control
  logic [LANES-1:0] lane_enable;
  logic             upper_dispatch_en;
  logic             upper_flush;
  logic [LANES-1:0] desc_we;
  logic [7:0]       desc_addr;
  logic [127:0]     desc_data;
  logic [LANES-1:0] bist_start;
  logic             clamp_open;
  logic             clamp_hold;
  logic             region_rst;
  logic             region_clk_en;

  // dispatch
  logic                 bus_valid;
  logic [LANE_BITS-1:0] bus_lane;
  logic                 bus_first;
  logic                 bus_meta;
  logic [255:0]         bus_data;
  logic                 ticket_valid;
  logic [LANE_BITS-1:0] ticket_lane;
  logic                 dispatch_ticket_ready;
  logic                 dispatch_upper_busy;

  // merge
  logic                 merge_ticket_valid;
  logic [LANE_BITS-1:0] merge_ticket_lane;
  logic                 merge_ticket_ready;
  logic                 req_valid;
  logic [LANE_BITS-1:0] req_lane;
  logic                 req_last;
  logic                 merge_upper_idle;
  logic                 msg_pulse;

  // per pair and per lane
  logic [1:0][PAIRS-1:0][BUS_BITS-1:0]     pair_bus;
  logic [1:0][PAIRS-1:0][REQUEST_BITS-1:0] pair_request;
  logic [1:0][PAIRS-1:0][BEAT_BITS-1:0]    pair_chain;
  logic [LANES-1:0][BEAT_BITS-1:0]         lane_beat;
  logic [LANES-1:0]                        slot_free_out;
  logic [LANES-1:0][STATUS_BITS-1:0]       message_out;
  logic [LANES-1:0][LANE_STATUS_BITS-1:0]  status_out;

  // as seen on the always-on side
  logic [LANES-1:0]                        slot_free_seen;
  logic [LANES-1:0][STATUS_BITS-1:0]       message_seen;
  logic [LANES-1:0][LANE_STATUS_BITS-1:0]  status_seen;
  logic [BEAT_BITS-1:0]                    upper_chain_seen;
  logic [LANES-1:0]                        msg_ready_seen;
  logic [LANES-1:0][BEAT_COUNT_BITS-1:0]   msg_beats_seen;
  logic [LANES-1:0]                        lane_idle;
  logic [LANES-1:0]                        lane_drop_pulse;
  logic [LANES-1:0]                        bist_busy;
  logic [LANES-1:0]                        bist_done;
  logic [LANES-1:0]                        bist_fail;

  // reset, region clock and region reset
  otx_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  otx_clock_gate u_region_clock_gate (
    .clk(clk),
    .enable(region_clk_en),
    .test_enable(scan_mode),
    .gated_clk(region_clk)
  );

  assign region_reset = rst | region_rst;

  // control
  otx_control u_control (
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
    .clk(clk),
    .rst(rst),
    .lane_enable(lane_enable),
    .upper_dispatch_en(upper_dispatch_en),
    .upper_flush(upper_flush),
    .dispatch_upper_busy(dispatch_upper_busy),
    .merge_upper_idle(merge_upper_idle),
    .msg_pulse(msg_pulse),
    .lane_idle(lane_idle),
    .lane_drop_pulse(lane_drop_pulse),
    .desc_we(desc_we),
    .desc_addr(desc_addr),
    .desc_data(desc_data),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .clamp_open(clamp_open),
    .clamp_hold(clamp_hold),
    .region_rst(region_rst),
    .region_clk_en(region_clk_en)
  );

  // dispatch
  otx_dispatch #(
    .BUSY_STAGES(BUSY_STAGES)
  ) u_dispatch (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_mode),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .lane_enable(lane_enable),
    .slot_free(slot_free_seen),
    .upper_dispatch_en(upper_dispatch_en),
    .upper_flush(upper_flush),
    .bus_valid(bus_valid),
    .bus_lane(bus_lane),
    .bus_first(bus_first),
    .bus_meta(bus_meta),
    .bus_data(bus_data),
    .ticket_valid(ticket_valid),
    .ticket_lane(ticket_lane),
    .ticket_ready(dispatch_ticket_ready),
    .dispatch_upper_busy(dispatch_upper_busy)
  );

  // tickets cross the block from the west strip to the east strip
  otx_chain_stage #(
    .WIDTH(LANE_BITS + 1),
    .STAGES(TICKET_STAGES)
  ) u_ticket_stage (
    .clk(clk),
    .rst(rst),
    .d({ticket_lane, ticket_valid}),
    .q({merge_ticket_lane, merge_ticket_valid})
  );

  otx_chain_stage #(
    .WIDTH(1),
    .STAGES(TICKET_STAGES)
  ) u_ticket_ready_stage (
    .clk(clk),
    .rst(rst),
    .d(merge_ticket_ready),
    .q(dispatch_ticket_ready)
  );

  // lower half on the core clock, upper half in the region
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic half_clk;
    logic half_rst;

    if (half == 0) begin : g_core
      assign half_clk = clk;
      assign half_rst = rst;
    end else begin : g_region
      assign half_clk = region_clk;
      assign half_rst = region_reset;
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      localparam int FIRST_LANE = half * HALF + 2 * pair;
      localparam int PAIR_LANES = (2 * pair + 1 < HALF) ? 2 : 1;
      localparam int CHAIN_INPUTS = (pair > 0) ? PAIR_LANES + 1 : PAIR_LANES;

      logic [CHAIN_INPUTS-1:0][BEAT_BITS-1:0] chain_in;

      // bus eastwards
      if (pair == 0) begin : g_bus_first
        assign pair_bus[half][pair] = {bus_data, bus_meta, bus_first, bus_lane, bus_valid};
      end else begin : g_bus_next
        otx_chain_stage #(
          .WIDTH(BUS_BITS)
        ) u_bus_stage (
          .clk(half_clk),
          .rst(half_rst),
          .d(pair_bus[half][pair-1]),
          .q(pair_bus[half][pair])
        );
      end

      // requests westwards
      otx_chain_stage #(
        .WIDTH(REQUEST_BITS),
        .STAGES(REQUEST_STAGES)
      ) u_request_stage (
        .clk(half_clk),
        .rst(half_rst),
        .d({req_last, req_lane, req_valid}),
        .q(pair_request[half][pair])
      );

      // beats eastwards
      for (genvar member = 0; member < PAIR_LANES; member++) begin : g_member
        assign chain_in[member] = lane_beat[FIRST_LANE + member];
      end
      if (pair > 0) begin : g_chain_from_west
        assign chain_in[PAIR_LANES] = pair_chain[half][pair-1];
      end

      otx_chain_stage #(
        .WIDTH(BEAT_BITS),
        .INPUTS(CHAIN_INPUTS),
        .STAGES((pair == PAIRS - 1) ? CHAIN_STAGES : 0)
      ) u_chain_stage (
        .clk(half_clk),
        .rst(half_rst),
        .d(chain_in),
        .q(pair_chain[half][pair])
      );
    end
  end

  // lanes, west to east in each half
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int HALF_INDEX = lane / HALF;
    localparam int TILE = lane % HALF;
    localparam int PAIR = TILE / 2;

    logic                       lane_clk;
    logic                       lane_rst;
    logic                       lane_bus_valid;
    logic [LANE_BITS-1:0]       lane_bus_lane;
    logic                       lane_bus_first;
    logic                       lane_bus_meta;
    logic [255:0]               lane_bus_data;
    logic                       lane_req_valid;
    logic [LANE_BITS-1:0]       lane_req_lane;
    logic                       lane_req_last;
    logic                       slot_free;
    logic                       msg_ready;
    logic [BEAT_COUNT_BITS-1:0] msg_beats;
    logic                       beat_valid;
    logic [255:0]               beat_data;
    logic [31:0]                beat_keep;
    logic                       beat_last;
    logic [4:0]                 beat_session;
    logic                       idle;
    logic                       drop_pulse;
    logic                       lane_bist_busy;
    logic                       lane_bist_done;
    logic                       lane_bist_fail;

    if (lane >= UPPER_FIRST) begin : g_region
      assign lane_clk = region_clk;
      assign lane_rst = region_reset;
    end else begin : g_core
      assign lane_clk = clk;
      assign lane_rst = rst;
    end

    assign {lane_bus_data, lane_bus_meta, lane_bus_first, lane_bus_lane, lane_bus_valid} = pair_bus[HALF_INDEX][PAIR];
    assign {lane_req_last, lane_req_lane, lane_req_valid} = pair_request[HALF_INDEX][PAIR];

    otx_lane #(
      .LANE_ID(lane)
    ) u_lane (
      .clk(lane_clk),
      .rst(lane_rst),
      .bus_valid(lane_bus_valid),
      .bus_lane(lane_bus_lane),
      .bus_first(lane_bus_first),
      .bus_meta(lane_bus_meta),
      .bus_data(lane_bus_data),
      .slot_free(slot_free),
      .desc_we(desc_we[lane]),
      .desc_addr(desc_addr),
      .desc_data(desc_data),
      .req_valid(lane_req_valid),
      .req_lane(lane_req_lane),
      .req_last(lane_req_last),
      .msg_ready(msg_ready),
      .msg_beats(msg_beats),
      .beat_valid(beat_valid),
      .beat_data(beat_data),
      .beat_keep(beat_keep),
      .beat_last(beat_last),
      .beat_session(beat_session),
      .idle(idle),
      .drop_pulse(drop_pulse),
      .bist_start(bist_start[lane]),
      .bist_busy(lane_bist_busy),
      .bist_done(lane_bist_done),
      .bist_fail(lane_bist_fail)
    );

    assign lane_beat[lane] = {beat_data, beat_keep, beat_session, beat_last, beat_valid};
    assign status_out[lane] = {lane_bist_fail, lane_bist_done, lane_bist_busy, drop_pulse, idle};

    // slot flags westwards
    otx_chain_stage #(
      .WIDTH(1),
      .STAGES(PAIR)
    ) u_slot_stage (
      .clk(lane_clk),
      .rst(lane_rst),
      .d(slot_free),
      .q(slot_free_out[lane])
    );

    // message status eastwards
    otx_chain_stage #(
      .WIDTH(STATUS_BITS),
      .STAGES((HALF - 1 - TILE) / 2)
    ) u_message_stage (
      .clk(lane_clk),
      .rst(lane_rst),
      .d({msg_beats, msg_ready}),
      .q(message_out[lane])
    );
  end

  // lower lanes reach the always-on logic directly
  for (genvar lane = 0; lane < UPPER_FIRST; lane++) begin : g_lower
    assign slot_free_seen[lane] = slot_free_out[lane];
    assign message_seen[lane] = message_out[lane];
    assign status_seen[lane] = status_out[lane];
  end

  // clamps: the west column faces dispatch, the east column the merge and control
  for (genvar lane = UPPER_FIRST; lane < LANES; lane++) begin : g_upper
    otx_clamp #(
      .WIDTH(1),
      .HOLD_VALUE(1'b0)
    ) u_clamp_west_slot_free (
      .open_en(clamp_open),
      .hold_en(clamp_hold),
      .d(slot_free_out[lane]),
      .q(slot_free_seen[lane])
    );

    otx_clamp #(
      .WIDTH(STATUS_BITS),
      .HOLD_VALUE(1'b0)
    ) u_clamp_east_message (
      .open_en(clamp_open),
      .hold_en(clamp_hold),
      .d(message_out[lane]),
      .q(message_seen[lane])
    );

    otx_clamp #(
      .WIDTH(LANE_STATUS_BITS),
      .HOLD_VALUE(1'b0)
    ) u_clamp_east_status (
      .open_en(clamp_open),
      .hold_en(clamp_hold),
      .d(status_out[lane]),
      .q(status_seen[lane])
    );

    // the upper chain leaves the region at the last upper tile
    if (lane == LANES - 1) begin : g_chain_exit
      otx_clamp #(
        .WIDTH(BEAT_BITS),
        .HOLD_VALUE(1'b0)
      ) u_clamp_east_beat (
        .open_en(clamp_open),
        .hold_en(clamp_hold),
        .d(pair_chain[1][PAIRS-1]),
        .q(upper_chain_seen)
      );
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_seen
    assign {msg_beats_seen[lane], msg_ready_seen[lane]} = message_seen[lane];
    assign {bist_fail[lane], bist_done[lane], bist_busy[lane], lane_drop_pulse[lane], lane_idle[lane]} = status_seen[lane];
  end

  // merge
  otx_merge #(
    .CHAIN_LATENCY(CHAIN_LATENCY),
    .STATUS_LOOP(STATUS_LOOP),
    .FIFO_DEPTH(OUT_FIFO_DEPTH)
  ) u_merge (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_mode),
    .ticket_valid(merge_ticket_valid),
    .ticket_lane(merge_ticket_lane),
    .ticket_ready(merge_ticket_ready),
    .msg_ready(msg_ready_seen),
    .msg_beats(msg_beats_seen),
    .req_valid(req_valid),
    .req_lane(req_lane),
    .req_last(req_last),
    .lower_beat_valid(pair_chain[0][PAIRS-1][0]),
    .lower_beat_data(pair_chain[0][PAIRS-1][BEAT_BITS-1 -: 256]),
    .lower_beat_keep(pair_chain[0][PAIRS-1][38:7]),
    .lower_beat_last(pair_chain[0][PAIRS-1][1]),
    .lower_beat_session(pair_chain[0][PAIRS-1][6:2]),
    .upper_beat_valid(upper_chain_seen[0]),
    .upper_beat_data(upper_chain_seen[BEAT_BITS-1 -: 256]),
    .upper_beat_keep(upper_chain_seen[38:7]),
    .upper_beat_last(upper_chain_seen[1]),
    .upper_beat_session(upper_chain_seen[6:2]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .upper_flush(upper_flush),
    .merge_upper_idle(merge_upper_idle),
    .msg_pulse(msg_pulse)
  );

  // scan chains are stitched into the netlist after synthesis
  assign scan_out = '0;

  // verilator lint_off UNUSED
  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);
  // verilator lint_on UNUSED

endmodule
