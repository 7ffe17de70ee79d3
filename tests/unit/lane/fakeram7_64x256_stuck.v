module fakeram7_64x256 (
  input clk,
  input ce_in,
  input we_in,
  input [5:0]       addr_in,
  input [255:0]     wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // bit 77 of word 37 is stuck at 1
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | ((addr_in == 6'd37) ? (256'd1 << 77) : 256'd0);
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
