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

  typedef struct packed {
    logic         head;
    logic         tail;
    logic         first;
    logic         last;
    logic         drop;
    logic [4:0]   session;
    logic         has_x;
    logic         negative;
    logic [4:0]   point;
    logic [1:0]   x_taglen;
    logic [15:0]  x_tag;
    logic         has_y;
    logic         y_first;
    logic [1:0]   y_taglen;
    logic [15:0]  y_tag;
    logic [4:0]   y_len;
    logic [167:0] text;
  } lane_t;

  typedef struct packed {
    logic               head;
    logic               tail;
    logic               first;
    logic               last;
    logic               drop;
    logic [4:0]         session;
    logic [5:0]         frag_len;
    logic [5:0]         pair_len;
    logic [20:0][3:0]   frame;
    logic [5:0][3:0]    prefix;
    logic [4:0]         x_offset;
    logic [5:0]         x_shift;
    logic [207:0]       y_string;
    logic [4:0]         y_offset;
  } placed_t;

  typedef struct packed {
    logic               first;
    logic               last;
    logic               drop;
    logic [4:0]         session;
    logic [5:0]         len;
    logic [53:0][7:0]   data;
  } pair_t;

  logic advance;

  // slot classes
  logic [1:0] numeric_type;
  logic [1:0] string_type;
  logic [1:0] numeric;
  logic [1:0] textual;
  logic [1:0] bad_price;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [3:0]  kind;
    logic [71:0] bytes;
    logic        is_null;
    logic        exponent_ok;

    assign kind = fld_type[s];
    assign bytes = fld_data[s][71:0];

    always_comb begin
      case (kind)
        TYPE_U8: is_null = &bytes[7:0];
        TYPE_U16: is_null = &bytes[15:0];
        TYPE_U32: is_null = &bytes[31:0];
        TYPE_U64: is_null = &bytes[63:0];
        TYPE_I8: is_null = bytes[7:0] == 8'h80;
        TYPE_I16: is_null = bytes[15:0] == 16'h8000;
        TYPE_I32: is_null = bytes[31:0] == 32'h8000_0000;
        TYPE_I64, TYPE_PRICE: is_null = bytes[63:0] == 64'h8000_0000_0000_0000;
        default: is_null = bytes[7:0] == 8'h00;
      endcase
    end

    // exponent -18 to 0
    assign exponent_ok = (bytes[71:64] == 8'h00) || (bytes[71:64] >= 8'hee);

    always_comb begin
      numeric_type[s] = fld_en[s] && ((kind >= TYPE_U8 && kind <= TYPE_I64) || kind == TYPE_PRICE);
      string_type[s] = fld_en[s] && (kind == TYPE_CHAR || kind == TYPE_TEXT);
      numeric[s] = numeric_type[s] && !is_null && (kind != TYPE_PRICE || exponent_ok);
      textual[s] = string_type[s] && !is_null;
      bad_price[s] = fld_en[s] && kind == TYPE_PRICE && !is_null && !exponent_ok;
    end
  end

  // two numbers or two strings take two entries: slot 0 first, then slot 1 with the flags
  logic phase_q;
  logic fault_q;
  logic split;
  logic x_slot;
  logic y_slot;
  logic has_x;
  logic has_y;
  logic entry_valid;
  logic accept;

  always_comb begin
    split = (&numeric_type) || (&string_type);
    x_slot = split ? phase_q : !numeric_type[0];
    y_slot = split ? phase_q : !string_type[0];
    has_x = numeric[x_slot];
    has_y = textual[y_slot];
    entry_valid = fld_valid && (split || has_x || has_y || fld_first || fld_last);
    fld_ready = advance && (phase_q || !split);
    accept = fld_valid && fld_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else if (advance && fld_valid && split) begin
      phase_q <= !phase_q;
    end
  end

  // a bad price exponent drops the message at its last transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_q <= 1'b0;
    end else if (accept) begin
      fault_q <= !fld_last && (fault_q || (|bad_price));
    end
  end

  // number to convert
  logic [3:0]  x_kind;
  logic [71:0] x_bytes;
  logic [63:0] x_raw;
  logic        x_negative;
  logic [63:0] x_magnitude;
  logic [4:0]  x_point;

  assign x_kind = fld_type[x_slot];
  assign x_bytes = fld_data[x_slot][71:0];

  always_comb begin
    case (x_kind)
      TYPE_U8: x_raw = {56'd0, x_bytes[7:0]};
      TYPE_U16: x_raw = {48'd0, x_bytes[15:0]};
      TYPE_U32: x_raw = {32'd0, x_bytes[31:0]};
      TYPE_I8: x_raw = {{56{x_bytes[7]}}, x_bytes[7:0]};
      TYPE_I16: x_raw = {{48{x_bytes[15]}}, x_bytes[15:0]};
      TYPE_I32: x_raw = {{32{x_bytes[31]}}, x_bytes[31:0]};
      default: x_raw = x_bytes[63:0];
    endcase
    x_negative = x_raw[63] && ((x_kind >= TYPE_I8 && x_kind <= TYPE_I64) || x_kind == TYPE_PRICE);
    x_magnitude = (x_raw ^ {64{x_negative}}) + 64'(x_negative);
    x_point = (x_kind == TYPE_PRICE) ? 5'(8'd0 - x_bytes[71:64]) : 5'd0;
  end

  // text up to the first nul or its size, soh behind it
  logic [3:0]   y_kind;
  logic [159:0] y_bytes;
  logic [4:0]   y_limit;
  logic [19:0]  y_keep;
  logic [4:0]   y_count;
  logic [167:0] y_text;

  assign y_kind = fld_type[y_slot];
  assign y_bytes = fld_data[y_slot];

  always_comb begin
    logic run;
    if (y_kind == TYPE_CHAR) begin
      y_limit = 5'd1;
    end else if (fld_size[y_slot] > 5'd20) begin
      y_limit = 5'd20;
    end else begin
      y_limit = fld_size[y_slot];
    end
    run = 1'b1;
    for (int i = 0; i < 20; i++) begin
      run = run && (|y_bytes[8*i +: 8]) && (5'(i) < y_limit);
      y_keep[i] = run;
    end
    y_count = 5'd20;
    for (int i = 19; i >= 0; i--) begin
      if (!y_keep[i]) begin
        y_count = 5'(i);
      end
    end
    for (int i = 0; i < 21; i++) begin
      if (i < 20 && y_keep[i]) begin
        y_text[8*i +: 8] = y_bytes[8*i +: 8];
      end else if (i == 0 || y_keep[i-1]) begin
        y_text[8*i +: 8] = 8'h01;
      end else begin
        y_text[8*i +: 8] = 8'h00;
      end
    end
  end

  // converter with the rest of the entry alongside
  lane_t  lane_in;
  lane_t  lane_out;
  logic   lane_valid;
  logic   convert_busy;
  logic [79:0] digits;

  always_comb begin
    lane_in.head = split && !phase_q;
    lane_in.tail = split && phase_q;
    lane_in.first = fld_first;
    lane_in.last = fld_last;
    lane_in.drop = fld_last && (fld_drop || fault_q || (|bad_price));
    lane_in.session = fld_session;
    lane_in.has_x = has_x;
    lane_in.negative = x_negative;
    lane_in.point = x_point;
    lane_in.x_taglen = fld_taglen[x_slot];
    for (int i = 0; i < 4; i++) begin
      lane_in.x_tag[4*i +: 4] = fld_tag[x_slot][8*i +: 4];
      lane_in.y_tag[4*i +: 4] = fld_tag[y_slot][8*i +: 4];
    end
    lane_in.has_y = has_y;
    lane_in.y_first = !y_slot;
    lane_in.y_taglen = fld_taglen[y_slot];
    lane_in.y_len = 5'(fld_taglen[y_slot]) + 5'd3 + y_count;
    lane_in.text = y_text;
  end

  otx_decimal_convert #(
    .SIDE_WIDTH($bits(lane_t))
  ) u_convert (
    .clk       (clk),
    .rst       (rst),
    .advance   (advance),
    .valid_in  (entry_valid),
    .value     (x_magnitude),
    .side_in   (lane_in),
    .valid_out (lane_valid),
    .digits    (digits),
    .side_out  (lane_out),
    .busy      (convert_busy)
  );

  // digit analysis and field strings
  placed_t placed_d;
  placed_t placed_q;
  logic    placed_valid_q;

  otx_render_format u_format (
    .digits   (digits),
    .has_x    (lane_out.has_x),
    .negative (lane_out.negative),
    .point    (lane_out.point),
    .x_tag    (lane_out.x_tag),
    .x_taglen (lane_out.x_taglen),
    .has_y    (lane_out.has_y),
    .y_first  (lane_out.y_first),
    .y_tag    (lane_out.y_tag),
    .y_taglen (lane_out.y_taglen),
    .y_len    (lane_out.y_len),
    .text     (lane_out.text),
    .tail     (lane_out.tail),
    .half_len (placed_q.frag_len[4:0]),
    .frame    (placed_d.frame),
    .prefix   (placed_d.prefix),
    .x_offset (placed_d.x_offset),
    .x_shift  (placed_d.x_shift),
    .y_string (placed_d.y_string),
    .y_offset (placed_d.y_offset),
    .frag_len (placed_d.frag_len),
    .pair_len (placed_d.pair_len)
  );

  always_comb begin
    placed_d.head = lane_out.head;
    placed_d.tail = lane_out.tail;
    placed_d.first = lane_out.first;
    placed_d.last = lane_out.last;
    placed_d.drop = lane_out.drop;
    placed_d.session = lane_out.session;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      placed_q <= placed_d;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      placed_valid_q <= 1'b0;
    end else if (advance) begin
      placed_valid_q <= lane_valid;
    end
  end

  // placement, and the first half of a split pair
  logic [53:0][7:0] fragment;
  logic [26:0][7:0] half_q;
  pair_t            pair_d;
  logic             emit;

  otx_render_place u_place (
    .frame    (placed_q.frame),
    .prefix   (placed_q.prefix),
    .x_offset (placed_q.x_offset),
    .x_shift  (placed_q.x_shift),
    .y_string (placed_q.y_string),
    .y_offset (placed_q.y_offset),
    .fragment (fragment)
  );

  always_ff @(posedge clk) begin
    if (advance && placed_valid_q && placed_q.head) begin
      half_q <= fragment[26:0];
    end
  end

  always_comb begin
    pair_d.first = placed_q.first;
    pair_d.last = placed_q.last;
    pair_d.drop = placed_q.drop;
    pair_d.session = placed_q.session;
    pair_d.len = placed_q.pair_len;
    pair_d.data = fragment;
    if (placed_q.tail) begin
      pair_d.data[26:0] = fragment[26:0] | half_q;
    end
    emit = advance && placed_valid_q && !placed_q.head
        && (placed_q.pair_len != 6'd0 || placed_q.first || placed_q.last);
  end

  // output register and skid; the pipeline moves only while the skid is empty
  pair_t out_q;
  pair_t skid_q;
  logic  out_valid_q;
  logic  skid_valid_q;
  logic  out_open;

  assign advance = !skid_valid_q;
  assign out_open = !out_valid_q || pair_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_open) begin
      out_valid_q <= skid_valid_q || emit;
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_q || emit;
    end
  end

  // pair fields are cleared at reset so that none is unknown, the bytes are not
  always_ff @(posedge clk) begin
    if (rst) begin
      out_q.first <= 1'b0;
      out_q.last <= 1'b0;
      out_q.drop <= 1'b0;
      out_q.session <= 5'd0;
      out_q.len <= 6'd0;
    end else if (out_open) begin
      out_q.first <= skid_valid_q ? skid_q.first : pair_d.first;
      out_q.last <= skid_valid_q ? skid_q.last : pair_d.last;
      out_q.drop <= skid_valid_q ? skid_q.drop : pair_d.drop;
      out_q.session <= skid_valid_q ? skid_q.session : pair_d.session;
      out_q.len <= skid_valid_q ? skid_q.len : pair_d.len;
    end
  end

  always_ff @(posedge clk) begin
    if (out_open) begin
      out_q.data <= skid_valid_q ? skid_q.data : pair_d.data;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && !out_open) begin
      skid_q <= pair_d;
    end
  end

  assign pair_valid = out_valid_q;
  assign pair_first = out_q.first;
  assign pair_last = out_q.last;
  assign pair_drop = out_q.drop;
  assign pair_session = out_q.session;
  assign pair_len = 7'(out_q.len);
  assign pair_data = {80'd0, out_q.data};

  assign render_idle = !convert_busy && !placed_valid_q && !out_valid_q && !skid_valid_q
      && !phase_q && !fault_q;

endmodule
