module otx_render
  import otx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // field transfers from the front
  input  logic               fld_valid,
  output logic               fld_ready,
  input  logic               fld_first,
  input  logic               fld_last,
  input  logic               fld_drop,
  input  logic [4:0]         fld_session,
  input  logic [1:0]         fld_en,
  input  logic [1:0][3:0]    fld_type,
  input  logic [1:0][31:0]   fld_tag,
  input  logic [1:0][1:0]    fld_taglen,
  input  logic [1:0][4:0]    fld_size,
  input  logic [1:0][159:0]  fld_data,

  // pair strings to assemble
  output logic               pair_valid,
  input  logic               pair_ready,
  output logic               pair_first,
  output logic               pair_last,
  output logic               pair_drop,
  output logic [4:0]         pair_session,
  output logic [6:0]         pair_len,
  output logic [511:0]       pair_data,

  // no message held in render
  output logic               render_idle
);

  localparam int TEXT_DEPTH = 4;

  typedef struct packed {
    logic             first;
    logic             last;
    logic             drop;
    logic [4:0]       session;
    logic             head;
    logic             tail;
    logic             has_x;
    logic             negative;
    logic [4:0]       point;
    logic [3:0][3:0]  x_tag;
    logic [1:0]       x_taglen;
    logic             has_y;
    logic             y_first;
    logic [1:0]       y_taglen;
    logic [4:0]       y_count;
  } side_t;

  typedef struct packed {
    logic             first;
    logic             last;
    logic             drop;
    logic [4:0]       session;
    logic             emits;
    logic [5:0]       length;
    logic [4:0]       keep;
    logic [20:0][3:0] frame;
    logic [2:0][2:0]  align;
    logic             negative;
    logic [3:0][3:0]  x_tag;
    logic [1:0]       x_taglen;
    logic             x_at_zero;
    logic             y_at_zero;
    logic             x_second;
    logic             y_second;
    logic [2:0][2:0]  shift;
  } placing_t;

  // text field string: tag, equals sign, text, soh
  typedef logic [25:0][7:0] text_t;

  logic advance;

  // slot classes
  logic [1:0] numeric_type;
  logic [1:0] string_type;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      numeric_type[s] = fld_en[s]
          && ((fld_type[s] >= TYPE_U8 && fld_type[s] <= TYPE_I64) || fld_type[s] == TYPE_PRICE);
      string_type[s] = fld_en[s] && (fld_type[s] == TYPE_CHAR || fld_type[s] == TYPE_TEXT);
    end
  end

  // two numbers or two strings go in two steps, slot 0 first
  logic phase_q;
  logic split;
  logic x_slot;
  logic y_slot;

  // The slot choices are written out for speed: with slot 0 a number, the
  // number is in slot 1 only in the second step of a split pair. The text
  // choice is the same with the classes swapped.
  always_comb begin
    split = (&numeric_type) || (&string_type);
    x_slot = !numeric_type[0] || (phase_q && numeric_type[1]);
    y_slot = !string_type[0] || (phase_q && string_type[1]);
  end

  // one-hot base-3 digits of a shift of 0 to 26
  function automatic logic [2:0][2:0] ternary(input logic [4:0] value);
    for (int i = 0; i < 3; i++) begin
      ternary[0][i] = (int'(value) % 3) == i;
      ternary[1][i] = ((int'(value) / 3) % 3) == i;
      ternary[2][i] = (int'(value) / 9) == i;
    end
  endfunction

  // log-depth prefix networks
  function automatic logic [63:0] prefix_or(input logic [63:0] bits);
    prefix_or = bits;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> level) & 1) == 1) begin
          prefix_or[i] = prefix_or[i] | prefix_or[(i & ~((2 << level) - 1)) + (1 << level) - 1];
        end
      end
    end
  endfunction

  function automatic logic [19:0] prefix_and(input logic [19:0] bits);
    prefix_and = bits;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 20; i++) begin
        if (((i >> level) & 1) == 1) begin
          prefix_and[i] = prefix_and[i] & prefix_and[(i & ~((2 << level) - 1)) + (1 << level) - 1];
        end
      end
    end
  endfunction

  // Slot values are worked out for both slots and chosen late, so the slot
  // choice runs beside them instead of ahead. The magnitude of a negative
  // value is taken here too, which leaves the converter its whole first cycle.
  logic [1:0]       slot_has_x;
  logic [1:0]       slot_bad_price;
  logic [1:0]       slot_negative;
  logic [1:0][63:0] slot_magnitude;
  logic [1:0][4:0]  slot_point;
  logic [1:0]       slot_has_y;
  logic [1:0][19:0] slot_keep;
  logic [1:0][4:0]  slot_count;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [3:0]  kind;
    logic [71:0] bytes;
    logic        is_null;
    logic        exponent_ok;
    logic        sign;
    logic [63:0] width_mask;
    logic [63:0] below;
    logic [19:0] nonzero;
    logic [19:0] in_size;

    assign kind = fld_type[s];
    assign bytes = fld_data[s][71:0];

    // number
    always_comb begin
      case (kind)
        TYPE_U8: is_null = &bytes[7:0];
        TYPE_U16: is_null = &bytes[15:0];
        TYPE_U32: is_null = &bytes[31:0];
        TYPE_U64: is_null = &bytes[63:0];
        TYPE_I8: is_null = bytes[7:0] == 8'h80;
        TYPE_I16: is_null = bytes[15:0] == 16'h8000;
        TYPE_I32: is_null = bytes[31:0] == 32'h8000_0000;
        default: is_null = bytes[63:0] == 64'h8000_0000_0000_0000;
      endcase

      // exponent -18 to 0
      exponent_ok = (bytes[71:64] == 8'h00) || (bytes[71:64] >= 8'hee);
      slot_has_x[s] = numeric_type[s] && !is_null && (kind != TYPE_PRICE || exponent_ok);
      slot_bad_price[s] = numeric_type[s] && kind == TYPE_PRICE && !is_null && !exponent_ok;

      case (kind)
        TYPE_U8, TYPE_I8: width_mask = 64'h0000_0000_0000_00ff;
        TYPE_U16, TYPE_I16: width_mask = 64'h0000_0000_0000_ffff;
        TYPE_U32, TYPE_I32: width_mask = 64'h0000_0000_ffff_ffff;
        default: width_mask = '1;
      endcase
      case (kind)
        TYPE_I8: sign = bytes[7];
        TYPE_I16: sign = bytes[15];
        TYPE_I32: sign = bytes[31];
        TYPE_I64, TYPE_PRICE: sign = bytes[63];
        default: sign = 1'b0;
      endcase
      slot_negative[s] = sign;

      // two's complement: bits above the lowest set bit are inverted
      below = prefix_or(bytes[63:0]) << 1;
      slot_magnitude[s] = (bytes[63:0] ^ ({64{sign}} & below)) & width_mask;
      slot_point[s] = (kind == TYPE_PRICE) ? 5'(8'd0 - bytes[71:64]) : 5'd0;
    end

    // text up to the first nul or its size
    always_comb begin
      for (int i = 0; i < 20; i++) begin
        nonzero[i] = |fld_data[s][8*i +: 8];
        in_size[i] = (kind == TYPE_CHAR) ? (i == 0) : (5'(i) < fld_size[s]);
      end
      slot_keep[s] = prefix_and(nonzero) & in_size;
      slot_has_y[s] = string_type[s] && nonzero[0];

      slot_count[s] = 5'd0;
      for (int i = 1; i <= 20; i++) begin
        if (slot_keep[s][i-1] && (i == 20 || !slot_keep[s][i])) begin
          slot_count[s] = slot_count[s] | 5'(i);
        end
      end
    end
  end

  // number to convert
  logic        has_x;
  logic        bad_price;
  logic        x_negative;
  logic [63:0] x_magnitude;
  logic [4:0]  x_point;

  assign has_x = slot_has_x[x_slot];
  assign bad_price = slot_bad_price[x_slot];
  assign x_negative = slot_negative[x_slot];
  assign x_magnitude = slot_magnitude[x_slot];
  assign x_point = slot_point[x_slot];

  // text field string
  logic [159:0]     y_bytes;
  logic             has_y;
  logic [19:0]      y_keep;
  logic [1:0]       y_taglen;
  logic [20:0][7:0] y_text;
  text_t            y_entry;

  assign y_bytes = fld_data[y_slot];
  assign has_y = slot_has_y[y_slot];
  assign y_keep = slot_keep[y_slot];
  assign y_taglen = fld_taglen[y_slot];

  always_comb begin
    for (int i = 0; i < 21; i++) begin
      if (i < 20 && y_keep[i]) begin
        y_text[i] = y_bytes[8*i +: 8];
      end else if (i == 0 || y_keep[i-1]) begin
        y_text[i] = 8'h01;
      end else begin
        y_text[i] = 8'h00;
      end
    end
    for (int k = 0; k < 26; k++) begin
      y_entry[k] = 8'h00;
      for (int t = 0; t < 4; t++) begin
        if (int'(y_taglen) == t) begin
          if (k <= t) begin
            y_entry[k] = {4'h3, fld_tag[y_slot][8*k +: 4]};
          end else if (k == t + 1) begin
            y_entry[k] = 8'h3d;
          end else if (k - t - 2 < 21) begin
            y_entry[k] = y_text[k-t-2];
          end
        end
      end
    end
  end

  // steps and acceptance
  logic text_full;
  logic step;
  logic entry_valid;
  logic text_push;
  logic fault_q;

  always_comb begin
    step = fld_valid && advance && !(has_y && text_full);
    fld_ready = step && (phase_q || !split);
    entry_valid = step && (split || has_x || has_y || fld_first || fld_last);
    text_push = step && has_y;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else if (step && split) begin
      phase_q <= !phase_q;
    end
  end

  // a bad price exponent drops the message at its last transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_q <= 1'b0;
    end else if (step) begin
      fault_q <= !(fld_ready && fld_last) && (fault_q || bad_price);
    end
  end

  side_t side_in;

  always_comb begin
    side_in.first = fld_first;
    side_in.last = fld_last;
    side_in.drop = fld_last && (fld_drop || fault_q || bad_price);
    side_in.session = fld_session;
    side_in.head = split && !phase_q;
    side_in.tail = split && phase_q;
    side_in.has_x = has_x;
    side_in.negative = x_negative;
    side_in.point = x_point;
    for (int i = 0; i < 4; i++) begin
      side_in.x_tag[i] = fld_tag[x_slot][8*i +: 4];
    end
    side_in.x_taglen = fld_taglen[x_slot];
    side_in.has_y = has_y;
    side_in.y_first = !y_slot;
    side_in.y_taglen = y_taglen;
    side_in.y_count = slot_count[y_slot];
  end

  // input register
  logic [63:0] entry_magnitude_q;
  side_t       entry_side_q;
  logic        entry_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= 1'b0;
    end else if (advance) begin
      entry_valid_q <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      entry_magnitude_q <= x_magnitude;
      entry_side_q <= side_in;
    end
  end

  // converter with the small fields alongside
  side_t            convert_side;
  logic             convert_valid;
  logic             convert_busy;
  logic [19:0][3:0] digits;

  otx_decimal_convert #(
    .SIDE_WIDTH($bits(side_t))
  ) u_convert (
    .clk       (clk),
    .rst       (rst),
    .advance   (advance),
    .valid_in  (entry_valid_q),
    .value     (entry_magnitude_q),
    .side_in   (entry_side_q),
    .valid_out (convert_valid),
    .digits    (digits),
    .side_out  (convert_side),
    .busy      (convert_busy)
  );

  // digit analysis, registered before the lengths are worked out
  logic [20:0][3:0] frame;
  logic [4:0]       top;
  logic [4:0]       bottom;

  otx_render_format u_format (
    .digits (digits),
    .point  (convert_side.point),
    .frame  (frame),
    .top    (top),
    .bottom (bottom)
  );

  logic [20:0][3:0] frame_q;
  logic [4:0]       top_q;
  logic [4:0]       bottom_q;
  // the point and the text size are used up here
  // verilator lint_off UNUSEDSIGNAL
  side_t            side_out;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]       y_size_q;
  logic             format_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      format_valid_q <= 1'b0;
    end else if (advance) begin
      format_valid_q <= convert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      frame_q <= frame;
      top_q <= top;
      bottom_q <= bottom;
      side_out <= convert_side;
      y_size_q <= 5'(convert_side.y_taglen) + 5'd3 + convert_side.y_count;
    end
  end

  // number field length and where its digits start
  logic [2:0]      prefix_len;
  logic [4:0]      x_len;
  logic [2:0][2:0] x_behind;
  placing_t        analysed;

  always_comb begin
    prefix_len = 3'(side_out.x_taglen) + 3'd2 + 3'(side_out.negative);
    x_len = side_out.has_x ? 5'(prefix_len) + top_q - bottom_q + 5'd2 : 5'd0;
    analysed.frame = frame_q;
    analysed.align = ternary(5'd25 - 5'(prefix_len) - top_q);
  end

  // shift of a field placed behind this one, which is 3 bytes long at the least
  assign x_behind = ternary(x_len - 5'd3);

  // roles in the pair; a split pair places its second half behind the first
  logic            push;
  logic [4:0]      y_len;
  logic [2:0][2:0] y_behind;
  logic [4:0]      half_len;
  logic [2:0][2:0] half_behind;
  logic [4:0]      head_len_q;
  logic [2:0][2:0] head_behind_q;
  logic            behind_head;

  assign y_len = side_out.has_y ? y_size_q : 5'd0;

  assign y_behind = ternary(y_size_q - 5'd3);

  always_comb begin
    half_len = side_out.has_x ? x_len : y_len;
    half_behind = side_out.has_x ? x_behind : y_behind;
    behind_head = side_out.tail && head_len_q != 5'd0;

    analysed.first = side_out.first;
    analysed.last = side_out.last;
    analysed.drop = side_out.drop;
    analysed.session = side_out.session;
    analysed.length = 6'(x_len) + 6'(y_len) + (behind_head ? 6'(head_len_q) : 6'd0);
    analysed.emits = !side_out.head && (analysed.length != 6'd0 || side_out.first || side_out.last);
    analysed.keep = side_out.tail ? head_len_q : 5'd0;
    analysed.negative = side_out.negative;
    analysed.x_tag = side_out.x_tag;
    analysed.x_taglen = side_out.x_taglen;
    analysed.x_at_zero = side_out.has_x && !behind_head && !(side_out.has_y && side_out.y_first);
    analysed.y_at_zero = side_out.has_y && !behind_head && !(side_out.has_x && !side_out.y_first);
    analysed.x_second = side_out.has_x && !analysed.x_at_zero;
    analysed.y_second = side_out.has_y && !analysed.y_at_zero;
    if (behind_head) begin
      analysed.shift = head_behind_q;
    end else if (analysed.x_at_zero) begin
      analysed.shift = x_behind;
    end else begin
      analysed.shift = y_behind;
    end
  end

  always_ff @(posedge clk) begin
    if (push && side_out.head) begin
      head_len_q <= half_len;
      head_behind_q <= half_behind;
    end
  end

  // Placement register with a skid behind it. The pipeline ahead moves only
  // while the skid is empty, so its enable comes from a flip-flop and not
  // from pair_ready.
  placing_t main_q;
  placing_t skid_q;
  logic     main_valid_q;
  logic     skid_valid_q;
  logic     pop;
  logic     main_load;
  logic     out_open;
  logic     out_valid_q;

  assign advance = !skid_valid_q;
  assign out_open = !out_valid_q || pair_ready;

  always_comb begin
    push = advance && format_valid_q;
    pop = main_valid_q && out_open;
    main_load = !main_valid_q || pop;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid_q <= skid_valid_q || push;
        skid_valid_q <= 1'b0;
      end else if (push) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && (skid_valid_q || push)) begin
      main_q <= skid_valid_q ? skid_q : analysed;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !main_load) begin
      skid_q <= analysed;
    end
  end

  // Text buffer. A text holds its entry from acceptance until its pair enters
  // the placement register, which takes a copy of it; a fifth text in flight
  // stalls the front.
  text_t                            text_q [TEXT_DEPTH];
  logic [TEXT_DEPTH-1:0]            text_write_q;
  logic [TEXT_DEPTH-1:0]            text_read_q;
  logic [$clog2(TEXT_DEPTH+1)-1:0]  text_count_q;
  logic                             text_pop;
  text_t                            text_head;
  text_t                            main_text_q;

  assign text_full = text_count_q == $bits(text_count_q)'(TEXT_DEPTH);

  always_comb begin
    if (skid_valid_q) begin
      text_pop = main_load && (skid_q.y_at_zero || skid_q.y_second);
    end else begin
      text_pop = main_load && push && side_out.has_y;
    end
    text_head = text_q[0];
    for (int i = 1; i < TEXT_DEPTH; i++) begin
      if (text_read_q[i]) begin
        text_head = text_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      text_write_q <= TEXT_DEPTH'(1);
      text_read_q <= TEXT_DEPTH'(1);
      text_count_q <= '0;
    end else begin
      if (text_push) begin
        text_write_q <= {text_write_q[TEXT_DEPTH-2:0], text_write_q[TEXT_DEPTH-1]};
      end
      if (text_pop) begin
        text_read_q <= {text_read_q[TEXT_DEPTH-2:0], text_read_q[TEXT_DEPTH-1]};
      end
      if (text_push && !text_pop) begin
        text_count_q <= text_count_q + 1'b1;
      end else if (text_pop && !text_push) begin
        text_count_q <= text_count_q - 1'b1;
      end
    end
  end

  for (genvar i = 0; i < TEXT_DEPTH; i++) begin : g_text
    always_ff @(posedge clk) begin
      if (text_push && text_write_q[i]) begin
        text_q[i] <= y_entry;
      end
    end
  end

  // text of the pair in placement
  always_ff @(posedge clk) begin
    if (text_pop) begin
      main_text_q <= text_head;
    end
  end

  // placement
  logic [53:0][7:0] placed;

  otx_render_place u_place (
    .frame     (main_q.frame),
    .align     (main_q.align),
    .x_tag     (main_q.x_tag),
    .x_taglen  (main_q.x_taglen),
    .negative  (main_q.negative),
    .text      (main_text_q),
    .x_at_zero (main_q.x_at_zero),
    .y_at_zero (main_q.y_at_zero),
    .x_second  (main_q.x_second),
    .y_second  (main_q.y_second),
    .shift     (main_q.shift),
    .data      (placed)
  );

  // output register; the first half of a split pair waits in it
  logic [53:0][7:0] out_data_q;
  logic             out_first_q;
  logic             out_last_q;
  logic             out_drop_q;
  logic [4:0]       out_session_q;
  logic [5:0]       out_len_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (out_open) begin
      out_valid_q <= pop && main_q.emits;
    end
  end

  // pair fields are cleared at reset so that none is unknown, the bytes are not
  always_ff @(posedge clk) begin
    if (rst) begin
      out_first_q <= 1'b0;
      out_last_q <= 1'b0;
      out_drop_q <= 1'b0;
      out_session_q <= 5'd0;
      out_len_q <= 6'd0;
    end else if (pop) begin
      out_first_q <= main_q.first;
      out_last_q <= main_q.last;
      out_drop_q <= main_q.drop;
      out_session_q <= main_q.session;
      out_len_q <= main_q.length;
    end
  end

  // the second half of a split pair leaves the bytes of the first one alone
  for (genvar q = 0; q < 54; q++) begin : g_out
    logic keep;

    if (q < 27) begin : g_head
      assign keep = 5'(q) < main_q.keep;
    end else begin : g_free
      assign keep = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (pop && !keep) begin
        out_data_q[q] <= placed[q];
      end
    end
  end

  assign pair_valid = out_valid_q;
  assign pair_first = out_first_q;
  assign pair_last = out_last_q;
  assign pair_drop = out_drop_q;
  assign pair_session = out_session_q;
  assign pair_len = 7'(out_len_q);
  assign pair_data = {80'd0, out_data_q};

  assign render_idle = !entry_valid_q && !convert_busy && !format_valid_q && !main_valid_q && !skid_valid_q
      && !out_valid_q && !phase_q && !fault_q;

endmodule
