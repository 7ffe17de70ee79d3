module otx_dispatch
  import otx_pkg::*;
#(
  // cycles an upper transfer still counts as busy after the bus register:
  // the bus stages and the lane's entry register, or the ticket's way into
  // the merge's idle flag
  parameter int BUSY_STAGES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  // ingress
  input  logic [255:0]         s_axis_tdata,
  input  logic [31:0]          s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic [36:0]          s_axis_tuser,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  // lane choice
  input  logic [LANES-1:0]     lane_enable,
  input  logic [LANES-1:0]     slot_free,
  input  logic                 upper_dispatch_en,
  input  logic                 upper_flush,

  // broadcast bus
  output logic                 bus_valid,
  output logic [LANE_BITS-1:0] bus_lane,
  output logic                 bus_first,
  output logic                 bus_meta,
  output logic [255:0]         bus_data,

  // ticket to the merge
  output logic                 ticket_valid,
  output logic [LANE_BITS-1:0] ticket_lane,
  input  logic                 ticket_ready,

  output logic                 dispatch_upper_busy
);

  // keep is contiguous from bit 0, so its count is the index of the first clear bit
  function automatic logic [5:0] keep_count(input logic [31:0] keep);
    logic [32:0] padded;
    padded = {1'b0, keep};
    keep_count = '0;
    for (int i = 0; i < 32; i++) begin
      if (padded[i] && !padded[i+1]) begin
        keep_count = keep_count | 6'(i + 1);
      end
    end
  endfunction

  // skid entry
  logic                 skid_clk;
  logic                 skid_valid;
  logic [255:0]         skid_data;
  logic [5:0]           skid_count;
  logic                 skid_last;

  // head beat
  logic                 input_beat;
  logic                 head_valid;
  logic [255:0]         head_data;
  logic                 head_last;

  // message in progress
  logic                 input_first;
  logic                 in_message;
  logic                 meta_pending;
  logic [LANE_BITS-1:0] message_lane;
  logic                 message_upper;
  logic                 message_cut;
  logic [36:0]          message_user;
  logic [2:0]           message_beats;
  logic [7:0]           message_length;
  logic [255:0]         meta_word;

  // lane choice
  logic [LANES-1:0]     open_lanes;
  logic [LANES-1:0]     eligible;
  logic [LANES-1:0]     later;
  logic [LANE_BITS-1:0] choice_next;
  logic                 choice_valid_next;
  logic [LANE_BITS-1:0] choice;
  logic                 choice_valid;
  logic                 choice_upper;
  logic                 choice_open;
  logic [LANE_BITS-1:0] last_choice;
  logic                 can_take;
  logic                 take;
  logic                 take_first;
  logic                 bus_valid_next;
  logic [LANE_BITS-1:0] bus_lane_next;
  logic                 upper_next;

  // upper transfers in the bus register and the cycles after it
  logic [BUSY_STAGES:0] upper_in_flight;

  // round robin over eligible lanes
  always_comb begin
    open_lanes = lane_enable;
    for (int lane = UPPER_FIRST; lane < LANES; lane++) begin
      if (!upper_dispatch_en) begin
        open_lanes[lane] = 1'b0;
      end
    end
    eligible = open_lanes & slot_free;

    for (int lane = 0; lane < LANES; lane++) begin
      later[lane] = eligible[lane] && (LANE_BITS'(lane) > last_choice);
    end

    choice_next = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible[lane]) begin
        choice_next = LANE_BITS'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (later[lane]) begin
        choice_next = LANE_BITS'(lane);
      end
    end

    choice_valid_next = |eligible;
  end

  // The choice is registered, so the far slot flags and the round robin stay
  // off the input beat's path. last_choice can be a cycle old in that
  // register only in the cycle after a first beat, when no first beat is
  // taken. The open lanes are applied again to the registered choice, so a
  // lane is never chosen in the cycle after its enable falls. A first beat
  // reaches this register as a lower slot flag 4 cycles later at four lanes
  // and 6 at eight, and first beats are 2 cycles apart, so a lane takes at
  // most three messages on an old flag, which SLOT_FREE_MIN covers.
  always_ff @(posedge clk) begin
    if (rst) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= choice_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    choice <= choice_next;
    choice_upper <= choice_next >= LANE_BITS'(UPPER_FIRST);
  end

  always_comb begin
    choice_open = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (choice == LANE_BITS'(lane)) begin
        choice_open = open_lanes[lane];
      end
    end
    choice_open = choice_open && choice_valid;
  end

  // head selection and transfer decision
  always_comb begin
    input_beat = s_axis_tvalid && s_axis_tready;
    head_valid = skid_valid || input_beat;
    head_data = skid_valid ? skid_data : s_axis_tdata;
    head_last = skid_valid ? skid_last : s_axis_tlast;

    // everything but the input beat is known early in the cycle
    can_take = !meta_pending && (in_message || (choice_open && ticket_ready));
    take = head_valid && can_take;
    take_first = take && !in_message;

    // the skid entry holds the message's last beat in the metadata cycle
    message_length = {message_beats - 3'd1, 5'd0} + {2'd0, skid_count};
    meta_word = {211'd0, message_length, message_user};

    if (meta_pending) begin
      bus_valid_next = !message_cut;
      upper_next = !message_cut && message_upper;
    end else if (in_message) begin
      bus_valid_next = take && !message_cut;
      upper_next = take && !message_cut && message_upper;
    end else begin
      bus_valid_next = take;
      upper_next = take && choice_upper;
    end
    bus_lane_next = (in_message || meta_pending) ? message_lane : choice;
  end

  // skid and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_valid <= head_valid && !can_take;
      s_axis_tready <= !(head_valid && !can_take) && !(input_beat && s_axis_tlast);
    end
  end

  // the skid entry takes every input beat while it is free; a clock gate
  // holds it in place of a multiplexer on each bit
  otx_clock_gate u_skid_clock_gate (
    .clk(clk),
    .enable(!skid_valid),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_count <= keep_count(s_axis_tkeep);
    skid_last <= s_axis_tlast;
  end

  // message state
  always_ff @(posedge clk) begin
    if (rst) begin
      input_first <= 1'b1;
      in_message <= 1'b0;
      meta_pending <= 1'b0;
      message_cut <= 1'b0;
      last_choice <= LANE_BITS'(LANES - 1);
    end else begin
      meta_pending <= take && head_last;
      if (input_beat) begin
        input_first <= s_axis_tlast;
      end
      if (take) begin
        in_message <= !head_last;
      end
      if (take_first) begin
        message_cut <= 1'b0;
        last_choice <= choice;
      end else if ((in_message || meta_pending) && message_upper && upper_flush) begin
        // the region lost this message; the rest of it must not reach the
        // lane once the region is powered again
        message_cut <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      message_lane <= choice;
      message_upper <= choice_upper;
    end
    // a message's metadata always leaves before the next first beat is
    // taken at the input, so tuser is kept once, not in the skid
    if (input_beat && input_first) begin
      message_user <= s_axis_tuser;
    end
    // beats taken, the last one included
    if (take) begin
      message_beats <= in_message ? message_beats + 3'd1 : 3'd1;
    end
  end

  // bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
      ticket_valid <= 1'b0;
    end else begin
      bus_valid <= bus_valid_next;
      ticket_valid <= take_first;
    end
  end

  always_ff @(posedge clk) begin
    bus_lane <= bus_lane_next;
    bus_first <= take_first;
    bus_meta <= meta_pending;
    bus_data <= meta_pending ? meta_word : head_data;
    ticket_lane <= choice;
  end

  // upper work not yet in a lane
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_in_flight <= '0;
    end else begin
      upper_in_flight[0] <= upper_next;
      for (int stage = 1; stage <= BUSY_STAGES; stage++) begin
        upper_in_flight[stage] <= upper_in_flight[stage-1];
      end
    end
  end

  assign dispatch_upper_busy = ((in_message || meta_pending) && message_upper && !message_cut) || (|upper_in_flight);

endmodule
