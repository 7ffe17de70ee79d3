module otx_render_place (
  input  logic [20:0][3:0]   frame,
  input  logic [5:0][3:0]    prefix,
  input  logic [4:0]         x_offset,
  input  logic [5:0]         x_shift,
  input  logic [207:0]       y_string,
  input  logic [4:0]         y_offset,
  output logic [53:0][7:0]   fragment
);

  logic [53:0][3:0] prefix_plane;
  logic [91:0][3:0] body_wide;
  logic [91:0][3:0] body_shifted;
  logic [53:0][3:0] code;
  logic [53:0][7:0] text_plane;

  // tag and sign at the field's offset
  assign prefix_plane = 216'(prefix) << (4 * x_offset);

  // frame entry e lands on byte x_shift + 1 - e
  always_comb begin
    body_wide = '0;
    for (int k = 0; k < 21; k++) begin
      body_wide[k+19] = frame[20-k];
    end
  end

  assign body_shifted = body_wide << (4 * x_shift);

  always_comb begin
    for (int q = 0; q < 54; q++) begin
      code[q] = prefix_plane[q] | body_shifted[q+38];
    end
  end

  assign text_plane = 432'(y_string) << (8 * y_offset);

  // character codes to ascii
  always_comb begin
    for (int q = 0; q < 54; q++) begin
      logic [7:0] ascii;
      case (code[q])
        4'd0, 4'd1: ascii = 8'h00;
        4'd2: ascii = 8'h01;
        4'd3: ascii = 8'h3d;
        4'd4: ascii = 8'h2e;
        4'd5: ascii = 8'h2d;
        default: ascii = {4'h3, ~code[q]};
      endcase
      fragment[q] = ascii | text_plane[q];
    end
  end

endmodule
