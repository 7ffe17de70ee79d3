module otx_clamp #(
  parameter int WIDTH = 1,
  parameter bit HOLD_VALUE = 1'b0
) (
  input  logic             open_en,
  input  logic             hold_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // open_en and hold_en come from the clamp register as a complementary pair
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    if (HOLD_VALUE == 1'b0) begin : g_low
      AND2x2_ASAP7_75t_L u_clamp (
        .A(d[bit_index]),
        .B(open_en),
        .Y(q[bit_index])
      );
    end else begin : g_high
      OR2x2_ASAP7_75t_L u_clamp (
        .A(d[bit_index]),
        .B(hold_en),
        .Y(q[bit_index])
      );
    end
  end

endmodule
