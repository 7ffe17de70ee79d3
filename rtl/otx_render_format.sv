module otx_render_format (
  input  logic [19:0][3:0] digits,
  input  logic [4:0]       point,

  output logic [20:0][3:0] frame,
  output logic [4:0]       top,
  output logic [4:0]       bottom
);

  // character codes, digits are held inverted
  localparam logic [3:0] CODE_POINT = 4'd3;
  localparam logic [3:0] CODE_SOH = 4'd4;

  logic [19:0] nonzero;
  logic [19:0] seen;
  logic [4:0]  msd;
  logic [4:0]  lowest;
  logic        integer_only;
  logic        fraction;
  logic        above_point;

  // significant digits
  always_comb begin
    for (int j = 0; j < 20; j++) begin
      nonzero[j] = |digits[j];
    end
    for (int j = 0; j < 20; j++) begin
      seen[j] = |(nonzero & 20'((21'd1 << (j + 1)) - 21'd1));
    end
    msd = 5'd0;
    for (int j = 0; j < 20; j++) begin
      if (nonzero[j]) begin
        msd = 5'(j);
      end
    end
    lowest = 5'd0;
    for (int j = 19; j >= 0; j--) begin
      if (nonzero[j]) begin
        lowest = 5'(j);
      end
    end
  end

  // frame positions of the first and last character, the point counted
  always_comb begin
    integer_only = point == 5'd0;
    fraction = 1'b0;
    above_point = 1'b0;
    for (int j = 0; j < 20; j++) begin
      if (5'(j) < point) begin
        fraction = fraction | nonzero[j];
      end
      if (5'(j) > point) begin
        above_point = above_point | nonzero[j];
      end
    end
    if (integer_only) begin
      top = msd;
    end else if (above_point) begin
      top = msd + 5'd1;
    end else begin
      top = point + 5'd1;
    end
    if (fraction) begin
      bottom = lowest;
    end else if (!integer_only) begin
      bottom = point + 5'd1;
    end else begin
      bottom = 5'd0;
    end
  end

  // Entry j holds position j-1, so the soh behind the last digit fits at j=0.
  // Leading zeros are left in, the prefix covers them in placement. A
  // position is kept from the lowest nonzero fraction digit up, or from the
  // units digit when the fraction is zero; this avoids waiting for bottom.
  logic [21:0][3:0] padded;
  logic [20:0]      kept;

  assign padded = {digits, 8'd0};

  always_comb begin
    for (int j = 0; j < 21; j++) begin
      int position;
      position = j - 1;
      if (position < 0) begin
        kept[j] = 1'b0;
      end else if (integer_only || position > int'(point)) begin
        kept[j] = 1'b1;
      end else if (position < int'(point)) begin
        kept[j] = seen[position];
      end else begin
        kept[j] = (position > 0) && seen[position-1];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 21; j++) begin
      int         position;
      logic [3:0] digit;
      logic       is_point;
      position = j - 1;
      digit = 4'd0;
      is_point = 1'b0;
      if (j >= 1) begin
        if (integer_only || position < int'(point)) begin
          digit = padded[j+1];
        end else if (position == int'(point)) begin
          is_point = 1'b1;
        end else begin
          digit = padded[j];
        end
      end
      if (kept[j]) begin
        frame[j] = is_point ? CODE_POINT : ~digit;
      end else if (j < 20 && kept[j+1]) begin
        frame[j] = CODE_SOH;
      end else begin
        frame[j] = 4'd0;
      end
    end
  end

endmodule
