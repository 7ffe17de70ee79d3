module AND2x2_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule

module OR2x2_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = A | B;

endmodule

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // verilator lint_off LATCH

  // transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule

// the clock tree swaps the clock gates of 2 to 64 registers to this larger drive of the same function
module ICGx5_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_L gate (
    .CLK(CLK),
    .ENA(ENA),
    .SE(SE),
    .GCLK(GCLK)
  );

endmodule
