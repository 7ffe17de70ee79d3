module fakeram_256x128 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0]       addr_in,
  input [127:0]     wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // bit 100 of word 200 is stuck at 0
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in & ~((addr_in == 8'd200) ? (128'd1 << 100) : 128'd0);
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
