module otx_front_extract (
  input  logic [31:0][7:0] word,
  input  logic [4:0]       index,
  input  logic [9:0][7:0]  other,
  input  logic             use_other,
  output logic [9:0][7:0]  bytes
);

  // bytes[i] is word[(index + i) % 32], or other[i]; the index is taken in
  // steps of 12, 4 and 1 (0-2, 0-2, 0-3), which maps onto three- and
  // four-input and-or cells
  logic [2:0]       pick_twelve;
  logic [2:0]       pick_four;
  logic [3:0]       pick_one;
  logic [31:0][7:0] coarse;
  logic [31:0][7:0] middle;

  always_comb begin
    pick_twelve = 3'b001 << (index / 5'd12);
    pick_four = 3'b001 << (index % 5'd12 / 5'd4);
    pick_one = 4'b0001 << index[1:0];
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      coarse[j] = '0;
      for (int d = 0; d < 3; d++) begin
        coarse[j] = coarse[j] | (word[(j + 12 * d) % 32] & {8{pick_twelve[d]}});
      end
    end
    for (int j = 0; j < 32; j++) begin
      middle[j] = '0;
      for (int d = 0; d < 3; d++) begin
        middle[j] = middle[j] | (coarse[(j + 4 * d) % 32] & {8{pick_four[d]}});
      end
    end
    for (int j = 0; j < 10; j++) begin
      bytes[j] = other[j] & {8{use_other}};
      for (int d = 0; d < 4; d++) begin
        bytes[j] = bytes[j] | (middle[j + d] & {8{pick_one[d] && !use_other}});
      end
    end
  end

endmodule
