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
  output logic [79:0]           digits,
  output logic [SIDE_WIDTH-1:0] side_out,
  output logic                  busy
);

  localparam int STAGES = 9;

  // input bits consumed by the end of each stage
  function automatic int boundary(input int stage);
    case (stage)
      0: return 0;
      1: return 4;
      2: return 12;
      3: return 20;
      4: return 28;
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

  // add 3 to a digit of 5 or more; codes 10 to 15 never occur
  function automatic logic [3:0] add_three(input logic [3:0] d);
    logic high;
    high = d[3] | (d[2] & d[1]) | (d[2] & d[0]);
    add_three[3] = high;
    add_three[2] = (d[2] & ~d[1] & ~d[0]) | (d[3] & d[0]);
    add_three[1] = high ? (d[0] ? d[1] : d[3]) : d[1];
    add_three[0] = d[0] ^ high;
  endfunction

  // state word: decimal digits above, unconsumed binary below
  logic [143:0]          state_q [1:STAGES];
  logic                  valid_q [1:STAGES];
  logic [SIDE_WIDTH-1:0] side_q  [1:STAGES];

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int FIRST = boundary(stage - 1);
    localparam int LAST = boundary(stage);
    localparam int KEEP_DIGITS = digit_count(LAST);

    logic [143:0] first_word;
    logic [143:0] last_word;
    logic [143:0] keep;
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
      last_word = first_word;
      for (int bits = FIRST; bits < LAST; bits++) begin
        for (int d = 0; d < 20; d++) begin
          if (FIX[bits][d]) begin
            last_word[64+4*d +: 4] = add_three(last_word[64+4*d +: 4]);
          end
        end
        last_word = last_word << 1;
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

    always_ff @(posedge clk) begin
      if (advance) begin
        state_q[stage] <= last_word & keep;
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

  assign valid_out = valid_q[STAGES];
  assign digits = state_q[STAGES][143:64];
  assign side_out = side_q[STAGES];

  always_comb begin
    busy = 1'b0;
    for (int stage = 1; stage <= STAGES; stage++) begin
      busy = busy | valid_q[stage];
    end
  end

endmodule
