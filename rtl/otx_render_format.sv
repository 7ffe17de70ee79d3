module otx_render_format (
  // converted value and its field
  input  logic [79:0]        digits,
  input  logic               has_x,
  input  logic               negative,
  input  logic [4:0]         point,
  input  logic [15:0]        x_tag,
  input  logic [1:0]         x_taglen,

  // text or character field
  input  logic               has_y,
  input  logic               y_first,
  input  logic [15:0]        y_tag,
  input  logic [1:0]         y_taglen,
  input  logic [4:0]         y_len,
  input  logic [167:0]       text,

  // second part of a pair whose first part is one stage ahead
  input  logic               tail,
  input  logic [4:0]         half_len,

  output logic [20:0][3:0]   frame,
  output logic [5:0][3:0]    prefix,
  output logic [4:0]         x_offset,
  output logic [5:0]         x_shift,
  output logic [207:0]       y_string,
  output logic [4:0]         y_offset,
  output logic [5:0]         frag_len,
  output logic [5:0]         pair_len
);

  // inverted character codes, 0 is empty
  localparam logic [3:0] CODE_SOH = 4'd2;
  localparam logic [3:0] CODE_EQUAL = 4'd3;
  localparam logic [3:0] CODE_POINT = 4'd4;
  localparam logic [3:0] CODE_MINUS = 4'd5;

  logic [19:0] nonzero;
  logic [4:0]  msd;
  logic [4:0]  lowest;
  logic        fraction;
  logic [4:0]  lead;
  logic [4:0]  last_pos;
  logic [4:0]  body_len;
  logic [2:0]  prefix_len;
  logic [4:0]  x_len;
  logic [4:0]  y_len_used;

  // significant digits
  always_comb begin
    msd = 5'd0;
    lowest = 5'd20;
    for (int j = 0; j < 20; j++) begin
      nonzero[j] = |digits[4*j +: 4];
    end
    for (int j = 0; j < 20; j++) begin
      if (nonzero[j]) begin
        msd = 5'(j);
      end
    end
    for (int j = 19; j >= 0; j--) begin
      if (nonzero[j]) begin
        lowest = 5'(j);
      end
    end
  end

  // frame positions of the first and last character, the point counted
  always_comb begin
    fraction = lowest < point;
    lead = ((msd > point) ? msd : point) + 5'((point != 5'd0) ? 1 : 0);
    if (fraction) begin
      last_pos = lowest;
    end else if (point != 5'd0) begin
      last_pos = point + 5'd1;
    end else begin
      last_pos = 5'd0;
    end
    body_len = lead - last_pos + 5'd1;
    prefix_len = 3'(x_taglen) + 3'd2 + 3'(negative);
    x_len = has_x ? 5'(prefix_len) + body_len + 5'd1 : 5'd0;
    y_len_used = has_y ? y_len : 5'd0;
  end

  // frame entry e holds position e-1, so the soh after the last digit fits at e=0
  always_comb begin
    for (int e = 0; e < 21; e++) begin
      logic [3:0] digit;
      logic       is_point;
      int         position;
      position = e - 1;
      digit = 4'd0;
      is_point = 1'b0;
      if (e >= 1) begin
        if (point == 5'd0 || position < int'(point)) begin
          digit = digits[4*position +: 4];
        end else if (position == int'(point)) begin
          is_point = 1'b1;
        end else begin
          digit = digits[4*(position-1) +: 4];
        end
      end
      if (!has_x) begin
        frame[e] = 4'd0;
      end else if (position >= int'(last_pos) && position <= int'(lead)) begin
        frame[e] = is_point ? CODE_POINT : ~digit;
      end else if (position == int'(last_pos) - 1) begin
        frame[e] = CODE_SOH;
      end else begin
        frame[e] = 4'd0;
      end
    end
  end

  // tag, equals sign and minus
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      if (!has_x) begin
        prefix[i] = 4'd0;
      end else if (i <= int'(x_taglen)) begin
        prefix[i] = (i < 4) ? ~x_tag[4*i +: 4] : 4'd0;
      end else if (i == int'(x_taglen) + 1) begin
        prefix[i] = CODE_EQUAL;
      end else if (i == int'(x_taglen) + 2 && negative) begin
        prefix[i] = CODE_MINUS;
      end else begin
        prefix[i] = 4'd0;
      end
    end
  end

  // text field string in bytes
  always_comb begin
    for (int i = 0; i < 26; i++) begin
      int from;
      from = i - int'(y_taglen) - 2;
      if (!has_y) begin
        y_string[8*i +: 8] = 8'd0;
      end else if (i <= int'(y_taglen)) begin
        y_string[8*i +: 8] = (i < 4) ? {4'h3, y_tag[4*i +: 4]} : 8'd0;
      end else if (i == int'(y_taglen) + 1) begin
        y_string[8*i +: 8] = 8'h3d;
      end else if (from >= 0 && from < 21) begin
        y_string[8*i +: 8] = text[8*from +: 8];
      end else begin
        y_string[8*i +: 8] = 8'd0;
      end
    end
  end

  // placement in the pair
  always_comb begin
    if (tail) begin
      x_offset = half_len;
      y_offset = half_len;
    end else begin
      x_offset = y_first ? y_len_used : 5'd0;
      y_offset = y_first ? 5'd0 : x_len;
    end
    x_shift = 6'(x_offset) + 6'(prefix_len) + 6'(lead);
    frag_len = 6'(x_len) + 6'(y_len_used);
    pair_len = (tail ? 6'(half_len) : 6'd0) + frag_len;
  end

endmodule
