module otx_decimal_convert #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,

  input  logic                  valid_in,
  input  logic [63:0]           value,
  input  logic [SIDE_WIDTH-1:0] side_in,

  output logic                  valid_out,
  output logic [19:0][3:0]      digits,
  output logic [SIDE_WIDTH-1:0] side_out,
  output logic                  busy
);

  localparam int STAGES = 9;

  // Input bits consumed by the end of each stage. The first three bits are
  // shifted in without a correction, so the first stage takes one bit more.
  function automatic int boundary(input int stage);
    case (stage)
      0: return 0;
      1: return 8;
      2: return 15;
      3: return 22;
      4: return 29;
      5: return 36;
      6: return 43;
      7: return 50;
      8: return 57;
      default: return 64;
    endcase
  endfunction

  function automatic longint unsigned all_below(input int bits);
    if (bits >= 64) begin
      return 64'hffff_ffff_ffff_ffff;
    end
    return (64'd1 << bits) - 64'd1;
  endfunction

  // decimal digits needed for any value below 2**bits
  function automatic int digit_count(input int bits);
    longint unsigned rest;
    int count;
    rest = all_below(bits);
    count = 1;
    while (rest > 64'd9) begin
      rest = rest / 64'd10;
      count = count + 1;
    end
    return count;
  endfunction

  // digits that may reach 5 after each number of bits shifted in
  function automatic logic [63:0][19:0] fix_masks();
    longint unsigned five;
    for (int bits = 0; bits < 64; bits++) begin
      five = 64'd5;
      for (int d = 0; d < 20; d++) begin
        fix_masks[bits][d] = (d <= 18) && (five <= all_below(bits));
        if (d < 18) begin
          five = five * 64'd10;
        end
      end
    end
  endfunction

  localparam logic [63:0][19:0] FIX = fix_masks();

  // A digit v is held as {half, parity} with v = 2 * half + parity. The half
  // (0 to 4) uses the code 000, 001, 011, 100, 110, which maps to fewer cells
  // than binary. A doubling step turns the half into v mod 5, carries v >= 5
  // into the next digit and takes the carry of the digit below as parity.
  function automatic logic [3:0] double_full(input logic [3:0] d, input logic carry_in);
    logic p;
    logic a0;
    logic a1;
    logic a2;
    p = d[0];
    a0 = d[1];
    a1 = d[2];
    a2 = d[3];
    double_full[0] = carry_in;
    double_full[1] = ((a0 ^ p) | a2) & ~a1;
    double_full[2] = (a0 | p) & (a2 | ~p);
    double_full[3] = (a0 & p) ^ a1;
  endfunction

  // the same step for a digit known to be below 5
  function automatic logic [3:0] double_low(input logic [2:0] d, input logic carry_in);
    logic p;
    logic a0;
    logic a1;
    p = d[0];
    a0 = d[1];
    a1 = d[2];
    double_low[0] = carry_in;
    double_low[1] = ~a1 & (a0 ^ p);
    double_low[2] = a0 & ~p;
    double_low[3] = a0 & (p | a1);
  endfunction

  // a digit of 5 or more carries into the next one
  function automatic logic carry_out(input logic a2, input logic a1, input logic p);
    carry_out = (a1 & p) | a2;
  endfunction

  function automatic logic [3:0] to_bcd(input logic [3:0] d);
    to_bcd[0] = d[0];
    to_bcd[1] = ~d[2] & (d[1] | d[3]);
    to_bcd[2] = (d[2] & d[1]) | (d[3] & ~d[2]);
    to_bcd[3] = d[3] & d[2];
  endfunction

  // state word: digits above, unconsumed binary below
  logic [143:0]          state_q [1:STAGES];
  logic                  valid_q [1:STAGES];
  logic [SIDE_WIDTH-1:0] side_q  [1:STAGES];

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int FIRST = boundary(stage - 1);
    localparam int LAST = boundary(stage);
    localparam int KEEP_DIGITS = digit_count(LAST);

    logic [143:0]          first_word;
    logic [143:0]          last_word;
    logic [143:0]          keep;
    logic                  valid_prev;
    logic [SIDE_WIDTH-1:0] side_prev;

    if (stage == 1) begin : g_load
      assign first_word = {80'd0, value};
      assign valid_prev = valid_in;
      assign side_prev = side_in;
    end else begin : g_chain
      assign first_word = state_q[stage-1];
      assign valid_prev = valid_q[stage-1];
      assign side_prev = side_q[stage-1];
    end

    always_comb begin
      logic [143:0] word;
      logic [20:0]  carry;
      last_word = first_word;
      for (int bits = FIRST; bits < LAST; bits++) begin
        word = last_word;
        carry[0] = word[63];
        for (int d = 0; d < 20; d++) begin
          carry[d+1] = FIX[bits][d] ? carry_out(word[64+4*d+3], word[64+4*d+2], word[64+4*d]) : 1'b0;
        end
        for (int d = 0; d < 20; d++) begin
          if (FIX[bits][d]) begin
            last_word[64+4*d +: 4] = double_full(word[64+4*d +: 4], carry[d]);
          end else begin
            last_word[64+4*d +: 4] = double_low(word[64+4*d +: 3], carry[d]);
          end
        end
        last_word[63:0] = {word[62:0], 1'b0};
      end
    end

    // only bits that can be set are kept, so registers of constant 0 drop out
    always_comb begin
      for (int i = 0; i < 144; i++) begin
        if (i < 64) begin
          keep[i] = (i >= LAST);
        end else begin
          keep[i] = ((i - 64) < 4 * KEEP_DIGITS);
        end
      end
    end

    // the last stage hands on plain bcd
    always_ff @(posedge clk) begin
      if (advance) begin
        if (stage == STAGES) begin
          for (int d = 0; d < 20; d++) begin
            state_q[stage][64+4*d +: 4] <= to_bcd(last_word[64+4*d +: 4] & keep[64+4*d +: 4]);
          end
          state_q[stage][63:0] <= '0;
        end else begin
          state_q[stage] <= last_word & keep;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q[stage] <= 1'b0;
      end else if (advance) begin
        valid_q[stage] <= valid_prev;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        side_q[stage] <= side_prev;
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 20; d++) begin
      digits[d] = state_q[STAGES][64+4*d +: 4];
    end
  end

  assign valid_out = valid_q[STAGES];
  assign side_out = side_q[STAGES];

  always_comb begin
    busy = 1'b0;
    for (int stage = 1; stage <= STAGES; stage++) begin
      busy = busy | valid_q[stage];
    end
  end

endmodule
