module otx_render_place (
  // number field, frame from the digit analysis
  input  logic [20:0][3:0]  frame,
  input  logic [2:0][2:0]   align,
  input  logic [3:0][3:0]   x_tag,
  input  logic [1:0]        x_taglen,
  input  logic              negative,

  // text field string from the text buffer
  input  logic [25:0][7:0]  text,

  // where each field goes
  input  logic              x_at_zero,
  input  logic              y_at_zero,
  input  logic              x_second,
  input  logic              y_second,
  input  logic [2:0][2:0]   shift,

  output logic [53:0][7:0]  data
);

  localparam logic [3:0] CODE_EQUAL = 4'd1;
  localparam logic [3:0] CODE_MINUS = 4'd2;

  // number string, left-aligned: frame entry j lands on byte 26 - j - align
  logic [26:0][3:0] reversed;
  logic [26:0][3:0] align_1;
  logic [26:0][3:0] align_3;
  logic [26:0][3:0] align_9;
  logic [26:0][3:0] number;

  always_comb begin
    reversed = '0;
    for (int i = 6; i < 27; i++) begin
      reversed[i] = frame[26-i];
    end
    for (int k = 0; k < 27; k++) begin
      align_1[k] = ({4{align[0][0]}} & reversed[k])
          | ({4{align[0][1]}} & ((k + 1 < 27) ? reversed[k+1] : 4'd0))
          | ({4{align[0][2]}} & ((k + 2 < 27) ? reversed[k+2] : 4'd0));
    end
    for (int k = 0; k < 27; k++) begin
      align_3[k] = ({4{align[1][0]}} & align_1[k])
          | ({4{align[1][1]}} & ((k + 3 < 27) ? align_1[k+3] : 4'd0))
          | ({4{align[1][2]}} & ((k + 6 < 27) ? align_1[k+6] : 4'd0));
    end
    for (int k = 0; k < 27; k++) begin
      align_9[k] = ({4{align[2][0]}} & align_3[k])
          | ({4{align[2][1]}} & ((k + 9 < 27) ? align_3[k+9] : 4'd0))
          | ({4{align[2][2]}} & ((k + 18 < 27) ? align_3[k+18] : 4'd0));
    end
  end

  // tag, equals sign and minus over the leading zeros
  always_comb begin
    number = align_9;
    for (int k = 0; k < 6; k++) begin
      if (k <= int'(x_taglen)) begin
        number[k] = (k < 4) ? ~x_tag[k] : 4'd0;
      end else if (k == int'(x_taglen) + 1) begin
        number[k] = CODE_EQUAL;
      end else if (k == int'(x_taglen) + 2 && negative) begin
        number[k] = CODE_MINUS;
      end
    end
  end

  // character codes to ascii
  logic [26:0][7:0] number_text;

  always_comb begin
    for (int k = 0; k < 27; k++) begin
      case (number[k])
        4'd0, 4'd5: number_text[k] = 8'h00;
        4'd1: number_text[k] = 8'h3d;
        4'd2: number_text[k] = 8'h2d;
        4'd3: number_text[k] = 8'h2e;
        4'd4: number_text[k] = 8'h01;
        default: number_text[k] = {4'h3, ~number[k]};
      endcase
    end
  end

  logic [26:0][7:0] text_field;

  assign text_field = {8'h00, text};

  // the first field sits at byte 0, the second one behind it
  logic [26:0][7:0] at_zero;
  logic [26:0][7:0] second;
  logic [28:0][7:0] shift_1;
  logic [34:0][7:0] shift_3;
  logic [50:0][7:0] shift_9;

  always_comb begin
    for (int k = 0; k < 27; k++) begin
      at_zero[k] = ({8{x_at_zero}} & number_text[k]) | ({8{y_at_zero}} & text_field[k]);
      second[k] = ({8{x_second}} & number_text[k]) | ({8{y_second}} & text_field[k]);
    end
    for (int k = 0; k < 29; k++) begin
      shift_1[k] = ({8{shift[0][0]}} & ((k < 27) ? second[k] : 8'd0))
          | ({8{shift[0][1]}} & ((k >= 1 && k < 28) ? second[k-1] : 8'd0))
          | ({8{shift[0][2]}} & ((k >= 2) ? second[k-2] : 8'd0));
    end
    for (int k = 0; k < 35; k++) begin
      shift_3[k] = ({8{shift[1][0]}} & ((k < 29) ? shift_1[k] : 8'd0))
          | ({8{shift[1][1]}} & ((k >= 3 && k < 32) ? shift_1[k-3] : 8'd0))
          | ({8{shift[1][2]}} & ((k >= 6) ? shift_1[k-6] : 8'd0));
    end
    for (int k = 0; k < 51; k++) begin
      shift_9[k] = ({8{shift[2][0]}} & ((k < 35) ? shift_3[k] : 8'd0))
          | ({8{shift[2][1]}} & ((k >= 9 && k < 44) ? shift_3[k-9] : 8'd0))
          | ({8{shift[2][2]}} & ((k >= 18) ? shift_3[k-18] : 8'd0));
    end
  end

  // the second field starts 3 bytes in at the least
  always_comb begin
    for (int q = 0; q < 54; q++) begin
      data[q] = ((q < 27) ? at_zero[q] : 8'd0) | ((q >= 3) ? shift_9[q-3] : 8'd0);
    end
  end

endmodule
