module otx_front_extract (
  input  logic [23:0][7:0] tail,
  input  logic [31:0][7:0] word,
  input  logic [5:0]       index,
  output logic [9:0][7:0]  bytes
);

  // frame bytes 0 to 7 are never addressed, so they are left out
  logic [63:0][7:0] frame;
  logic [3:0]       pick_coarse;
  logic [3:0]       pick_middle;
  logic [3:0]       pick_fine;
  logic [24:0][7:0] coarse;
  logic [12:0][7:0] middle;

  assign frame = {word, tail, 64'd0};

  always_comb begin
    pick_coarse = 4'b0001 << index[5:4];
    pick_middle = 4'b0001 << index[3:2];
    pick_fine = 4'b0001 << index[1:0];
  end

  // radix-4 stages, one-hot selects
  always_comb begin
    for (int j = 0; j < 25; j++) begin
      coarse[j] = '0;
      for (int d = 0; d < 4; d++) begin
        if (j + 16 * d < 64) begin
          coarse[j] = coarse[j] | (frame[j + 16 * d] & {8{pick_coarse[d]}});
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 13; j++) begin
      middle[j] = '0;
      for (int d = 0; d < 4; d++) begin
        middle[j] = middle[j] | (coarse[j + 4 * d] & {8{pick_middle[d]}});
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      bytes[j] = '0;
      for (int d = 0; d < 4; d++) begin
        bytes[j] = bytes[j] | (middle[j + d] & {8{pick_fine[d]}});
      end
    end
  end

endmodule
