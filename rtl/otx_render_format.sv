module otx_render_format (
  input  logic [19:0][3:0] digits,
  input  logic             has_x,
  input  logic             negative,
  input  logic [4:0]       point,
  input  logic [1:0]       taglen,

  output logic [20:0][3:0] frame,
  output logic [2:0][2:0]  align,
  output logic [4:0]       length,
  output logic [2:0][2:0]  behind
);

  // character codes, digits are held inverted
  localparam logic [3:0] CODE_POINT = 4'd3;
  localparam logic [3:0] CODE_SOH = 4'd4;

  // one-hot base-3 digits of a shift of 0 to 26
  function automatic logic [2:0][2:0] ternary(input logic [4:0] value);
    for (int i = 0; i < 3; i++) begin
      ternary[0][i] = (int'(value) % 3) == i;
      ternary[1][i] = ((int'(value) / 3) % 3) == i;
      ternary[2][i] = (int'(value) / 9) == i;
    end
  endfunction

  logic [19:0] nonzero;
  logic [4:0]  msd;
  logic [4:0]  lowest;
  logic [4:0]  high;
  logic        fraction;
  logic [4:0]  top;
  logic [4:0]  bottom;
  logic [2:0]  prefix_len;
  logic [4:0]  shift;

  // significant digits
  always_comb begin
    msd = 5'd0;
    lowest = 5'd31;
    for (int j = 0; j < 20; j++) begin
      nonzero[j] = |digits[j];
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
    high = (msd > point) ? msd : point;
    fraction = lowest < point;
    top = high + 5'(point != 5'd0);
    if (fraction) begin
      bottom = lowest;
    end else if (point != 5'd0) begin
      bottom = point + 5'd1;
    end else begin
      bottom = 5'd0;
    end
    prefix_len = 3'(taglen) + 3'd2 + 3'(negative);
    shift = 5'd25 - 5'(prefix_len) - top;
    length = has_x ? 5'(prefix_len) + top - bottom + 5'd2 : 5'd0;
  end

  assign align = ternary(shift);

  // shift of a field placed behind this one, which is 3 bytes long at the least
  assign behind = ternary(length - 5'd3);

  // Entry j holds position j-1, so the soh behind the last digit fits at j=0.
  // Leading zeros are left in, the prefix covers them in placement.
  logic [21:0][3:0] padded;

  assign padded = {digits, 8'd0};

  always_comb begin
    for (int j = 0; j < 21; j++) begin
      int         position;
      logic [3:0] digit;
      logic       is_point;
      position = j - 1;
      digit = 4'd0;
      is_point = 1'b0;
      if (j >= 1) begin
        if (point == 5'd0 || position < int'(point)) begin
          digit = padded[j+1];
        end else if (position == int'(point)) begin
          is_point = 1'b1;
        end else begin
          digit = padded[j];
        end
      end
      if (position >= int'(bottom)) begin
        frame[j] = is_point ? CODE_POINT : ~digit;
      end else if (position == int'(bottom) - 1) begin
        frame[j] = CODE_SOH;
      end else begin
        frame[j] = 4'd0;
      end
    end
  end

endmodule
