module otx_assemble
  import otx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // pair strings from render
  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic         pair_first,
  input  logic         pair_last,
  input  logic         pair_drop,
  input  logic [4:0]   pair_session,
  input  logic [6:0]   pair_len,
  input  logic [511:0] pair_data,

  // ring_head passes a message when its header word is written, and egress
  // has read every word before ring_tail
  output logic [6:0]   ring_head,
  input  logic [6:0]   ring_tail,

  // ring reads of lane egress, which win the port
  input  logic         read_valid,
  input  logic [5:0]   read_addr,

  // assembly SRAM functional port
  output logic         ram_ce,
  output logic         ram_we,
  output logic [5:0]   ram_addr,
  output logic [255:0] ram_wdata,

  // status
  output logic         drop_pulse,
  output logic         empty
);

  typedef enum logic [1:0] {
    BODY,
    CLOSE,
    TRAILER,
    FLUSH
  } state_t;

  // sum of 8=FIX.4.4<SOH>9=<SOH> modulo 256, digits excluded
  localparam logic [7:0] HEADER_FIXED_SUM = 8'h98;
  // 8=FIX.4.4<SOH>9=
  localparam logic [95:0] HEADER_PREFIX = 96'h3D39_0134_2E34_2E58_4946_3D38;

  state_t      state;
  logic        phase;
  logic        in_message;
  logic        drop;
  logic [4:0]  session;
  logic [11:0] offset;
  logic [15:0] length_digits;
  logic [6:0]  head;
  logic [6:0]  fill_word;
  logic [7:0]  body_sum;
  logic [7:0]  check_sum;
  logic [9:0]  check_digits;

  // a chunk length (0 to 32) as two decimal digits
  function automatic logic [5:0] to_tens_ones(input logic [5:0] value);
    return {2'(value / 6'd10), 4'(value % 6'd10)};
  endfunction

  // digits plus a length of up to 32 given as tens and ones; the two upper
  // digits only take the carry, so their increment is formed beside the add
  function automatic logic [15:0] add_decimal(input logic [15:0] digits, input logic [5:0] addend);
    logic [4:0] column;
    logic       carry;
    logic [7:0] upper;
    logic [7:0] upper_next;
    column = {1'b0, digits[3:0]} + {1'b0, addend[3:0]};
    carry = column > 5'd9;
    add_decimal[3:0] = carry ? 4'(column - 5'd10) : column[3:0];
    column = {1'b0, digits[7:4]} + {3'd0, addend[5:4]} + {4'd0, carry};
    carry = column > 5'd9;
    add_decimal[7:4] = carry ? 4'(column - 5'd10) : column[3:0];
    upper = digits[15:8];
    upper_next[3:0] = (upper[3:0] == 4'd9) ? 4'd0 : upper[3:0] + 4'd1;
    upper_next[7:4] = (upper[3:0] != 4'd9) ? upper[7:4] : (upper[7:4] == 4'd9) ? 4'd0 : upper[7:4] + 4'd1;
    add_decimal[15:8] = carry ? upper_next : upper;
  endfunction

  function automatic logic [9:0] to_decimal(input logic [7:0] value);
    to_decimal = '0;
    for (int n = 0; n < 256; n++) begin
      if (value == 8'(n)) begin
        to_decimal = {2'(n / 100), 4'(n / 10 % 10), 4'(n % 10)};
      end
    end
  endfunction

  // chunk selection
  // A pair longer than 32 bytes is placed as two chunks, and render holds it
  // until the second. The trailer is placed as a chunk of 7 bytes that always
  // closes the word.
  logic             long_pair;
  logic             trailer_mode;
  logic [5:0]       body_len;
  logic [5:0]       body_decimal;
  logic [5:0]       chunk_len;
  logic [31:0][7:0] chunk;
  logic [6:0][7:0]  trailer;
  logic [1:0][31:0][7:0] halves;

  assign long_pair = pair_len > 7'd32;
  assign halves = pair_data;

  // the offset and BodyLength take only body chunks; their decimal form is
  // made from pair_len ahead of the phase select
  always_comb begin
    if (phase) begin
      body_len = pair_len[6] ? 6'd32 : {1'b0, pair_len[4:0]};
      body_decimal = pair_len[6] ? 6'h32 : to_tens_ones({1'b0, pair_len[4:0]});
    end else if (long_pair) begin
      body_len = 6'd32;
      body_decimal = 6'h32;
    end else begin
      body_len = pair_len[5:0];
      body_decimal = to_tens_ones(pair_len[5:0]);
    end
    chunk_len = trailer_mode ? 6'd7 : body_len;
  end

  assign trailer = {8'h01,
                    4'h3, check_digits[3:0],
                    4'h3, check_digits[7:4],
                    6'h0c, check_digits[9:8],
                    24'h3D3031};

  // bytes past the chunk length are cleared for the checksum, and so that the
  // ring holds zeros after the trailer
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      chunk[j] = (halves[0][j] & {8{!trailer_mode && !phase && 6'(j) < body_len}})
                 | (halves[1][j] & {8{!trailer_mode && phase && 6'(j) < body_len}});
      if (j < 7) begin
        chunk[j] = chunk[j] | (trailer[j] & {8{trailer_mode}});
      end
    end
  end

  // placement rotator
  // The position is split into steps of 1, 3 and 9 bytes (0-2, 0-2, 0-3),
  // which maps onto three- and four-input and-or cells. The steps are
  // registered with the offset, since each drives a quarter of the rotator.
  logic [4:0]       position;
  logic [2:0]       step_one;
  logic [2:0]       step_three;
  logic [3:0]       step_nine;
  logic [6:0]       chunk_end;
  logic             complete;
  logic             spill;
  logic [31:0][7:0] rotate_one;
  logic [31:0][7:0] rotate_three;
  logic [31:0][7:0] rotated;
  logic [31:0]      below;

  assign position = offset[4:0];
  assign chunk_end = {2'b00, position} + {1'b0, chunk_len};
  assign complete = chunk_end >= 7'd32;
  assign spill = chunk_end > 7'd32;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      rotate_one[j] = '0;
      for (int k = 0; k < 3; k++) begin
        rotate_one[j] = rotate_one[j] | (chunk[(j - 3 * k) & 31] & {8{step_three[k]}});
      end
    end
    for (int j = 0; j < 32; j++) begin
      rotate_three[j] = '0;
      for (int k = 0; k < 3; k++) begin
        rotate_three[j] = rotate_three[j] | (rotate_one[(j - k) & 31] & {8{step_one[k]}});
      end
    end
    for (int j = 0; j < 32; j++) begin
      rotated[j] = '0;
      for (int k = 0; k < 4; k++) begin
        rotated[j] = rotated[j] | (rotate_three[(j - 9 * k) & 31] & {8{step_nine[k]}});
      end
    end
    for (int p = 0; p < 32; p++) begin
      below[p] = 5'(p) < position;
    end
  end

  // ring room and port
  // A word is written only within 64 words of the oldest unread word, so
  // unread messages are never overwritten. Past BODY_MAX nothing is written
  // and the pointer stands, so an overlong message never waits on itself.
  logic fill_room;
  logic head_room;
  logic port_free;
  logic over;

  assign fill_room = 7'(fill_word - ring_tail) < 7'd64;
  assign head_room = 7'(head - ring_tail) < 7'd64;
  assign port_free = !pending_valid || !read_valid;
  assign over = offset > 12'(BODY_MAX);

  // body chunks
  logic chunk_ready;
  logic body_go;
  logic pair_done;
  logic body_write;

  assign chunk_ready = state == BODY && port_free && (fill_room || over);
  assign pair_ready = chunk_ready && (phase || !long_pair);
  assign body_go = pair_valid && chunk_ready;
  assign pair_done = body_go && (phase || !long_pair);
  assign body_write = body_go && complete && !over;

  // closing writes
  // A discarded message leaves a header word of zeros, which egress reads as
  // a message of no beats.
  logic discard;
  logic header_write;
  logic trailer_write;
  logic flush_write;
  logic finish;

  assign discard = drop || over;
  assign header_write = state == CLOSE && port_free && head_room;
  assign trailer_write = trailer_mode && port_free && fill_room;
  assign flush_write = state == FLUSH && port_free && fill_room;
  assign finish = (trailer_write && !spill) || flush_write;

  // header word, right-aligned so that it ends at byte 31
  logic [3:0]       digit [4];
  logic [2:0]       digit_count;
  logic [11:0]      message_bytes;
  logic [5:0]       last_span;
  logic [18:0]      status;
  logic [31:0][7:0] header_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      digit[i] = length_digits[4*i +: 4];
    end
    if (digit[3] != 4'd0) begin
      digit_count = 3'd4;
    end else if (digit[2] != 4'd0) begin
      digit_count = 3'd3;
    end else if (digit[1] != 4'd0) begin
      digit_count = 3'd2;
    end else begin
      digit_count = 3'd1;
    end
  end

  // status bytes for egress, in bytes 0 to 2 of the header word: beats, bytes
  // in the last beat, shift to the first header byte, one ring word past the
  // last beat, session
  // The message is 13 header bytes plus digits, the body and a 7-byte
  // trailer. It takes one ring word more than beats when its last beat
  // reaches past the end of the ring word that holds it.
  assign message_bytes = offset + 12'd20 + {9'd0, digit_count};
  assign last_span = {message_bytes[4:0] == 5'd0, message_bytes[4:0]} + {3'd0, 3'd4 - digit_count} + 6'd14;

  always_comb begin
    status[5:0] = 6'((message_bytes + 12'd31) >> 5);
    status[10:6] = message_bytes[4:0];
    status[12:11] = 2'(3'd4 - digit_count);
    status[13] = last_span >= 6'd32;
    status[18:14] = session;
  end

  always_comb begin
    header_word = '0;
    if (!discard) begin
      header_word[2:0] = {5'd0, status};
      header_word[31] = 8'h01;
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < digit_count) begin
          header_word[30 - i] = {4'h3, digit[i]};
        end
      end
      case (digit_count)
        3'd4: header_word[26:15] = HEADER_PREFIX;
        3'd3: header_word[27:16] = HEADER_PREFIX;
        3'd2: header_word[28:17] = HEADER_PREFIX;
        default: header_word[29:18] = HEADER_PREFIX;
      endcase
    end
  end

  // checksum
  // In the chunk's cycle, carry-save adders take the 32 bytes down to ten
  // words, which are registered. The ten words are added into body_sum in the
  // next cycle, and in CLOSE into the checksum with the header's bytes. Each
  // adder takes the three oldest words of the list and appends two.
  logic [7:0]      tree [76];
  logic [9:0][7:0] parts;
  logic [7:0]      header_fixed;
  logic [7:0]      check_list [44];
  logic [7:0]      body_total;
  logic [7:0]      check_total;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      tree[j] = chunk[j];
    end
    for (int k = 0; k < 22; k++) begin
      tree[32 + 2 * k] = tree[3 * k] ^ tree[3 * k + 1] ^ tree[3 * k + 2];
      tree[33 + 2 * k] = ((tree[3 * k] & tree[3 * k + 1]) | (tree[3 * k] & tree[3 * k + 2])
                          | (tree[3 * k + 1] & tree[3 * k + 2])) << 1;
    end
  end

  always_comb begin
    body_total = body_sum;
    for (int j = 0; j < 10; j++) begin
      body_total = body_total + parts[j];
    end
  end

  // the same words with the header's fixed bytes and its digits
  always_comb begin
    case (digit_count)
      3'd4: header_fixed = HEADER_FIXED_SUM + 8'hC0;
      3'd3: header_fixed = HEADER_FIXED_SUM + 8'h90;
      3'd2: header_fixed = HEADER_FIXED_SUM + 8'h60;
      default: header_fixed = HEADER_FIXED_SUM + 8'h30;
    endcase
    check_list[0] = body_sum;
    for (int j = 0; j < 10; j++) begin
      check_list[j + 1] = parts[j];
    end
    check_list[11] = header_fixed;
    for (int i = 0; i < 4; i++) begin
      check_list[12 + i] = {4'd0, digit[i]};
    end
    for (int k = 0; k < 14; k++) begin
      check_list[16 + 2 * k] = check_list[3 * k] ^ check_list[3 * k + 1] ^ check_list[3 * k + 2];
      check_list[17 + 2 * k] = ((check_list[3 * k] & check_list[3 * k + 1]) | (check_list[3 * k] & check_list[3 * k + 2])
                                | (check_list[3 * k + 1] & check_list[3 * k + 2])) << 1;
    end
    check_total = check_list[42] + check_list[43];
  end

  assign check_digits = to_decimal(check_sum);

  // ram port
  // Every write goes through a register in front of the SRAM. A read of
  // lane egress takes the port ahead of it, and a new write is taken only
  // when the register is empty or is written to the SRAM in that cycle.
  logic             write;
  logic [5:0]       write_addr;
  logic [31:0][7:0] write_data;
  logic             pending_valid;
  logic             pending_header;
  logic [5:0]       pending_addr;
  logic [255:0]     pending_data;

  assign write = body_write || header_write || trailer_write || flush_write;

  always_comb begin
    if (state == CLOSE) begin
      write_addr = head[5:0];
    end else begin
      write_addr = fill_word[5:0];
    end
    for (int p = 0; p < 32; p++) begin
      if (state == CLOSE) begin
        write_data[p] = header_word[p];
      end else if (state == FLUSH || below[p]) begin
        write_data[p] = fill[p];
      end else begin
        write_data[p] = rotated[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_header <= 1'b0;
    end else begin
      pending_valid <= write || (pending_valid && read_valid);
      if (write) begin
        pending_header <= header_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      pending_addr <= write_addr;
      pending_data <= write_data;
    end
  end

  assign ram_ce = read_valid || pending_valid;
  assign ram_we = pending_valid && !read_valid;
  assign ram_addr = read_valid ? read_addr : pending_addr;
  assign ram_wdata = pending_data;

  // staging word
  logic [31:0][7:0] fill;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      if ((body_go && (complete || !below[p])) || trailer_write) begin
        fill[p] <= rotated[p];
      end
    end
  end

  // sequencer
  // trailer_mode is state TRAILER in a register of its own, because it
  // selects every chunk byte
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BODY;
      trailer_mode <= 1'b0;
    end else begin
      trailer_mode <= (header_write && !discard) || (trailer_mode && !trailer_write);
      case (state)
        BODY: begin
          if (pair_done && pair_last) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (header_write) begin
            state <= discard ? BODY : TRAILER;
          end
        end
        TRAILER: begin
          if (trailer_write) begin
            state <= spill ? FLUSH : BODY;
          end
        end
        default: begin
          if (flush_write) begin
            state <= BODY;
          end
        end
      endcase
    end
  end

  // running offset, alone in its cycle
  logic message_end;

  assign message_end = finish || (header_write && discard);

  logic [11:0] offset_next;

  assign offset_next = offset + {6'd0, body_len};

  always_ff @(posedge clk) begin
    if (rst || message_end) begin
      offset <= '0;
      step_one <= 3'b001;
      step_three <= 3'b001;
      step_nine <= 4'b0001;
    end else if (body_go && !offset[11]) begin
      offset <= offset_next;
      step_one <= 3'b001 << (offset_next[4:0] % 5'd3);
      step_three <= 3'b001 << (offset_next[4:0] / 5'd3 % 5'd3);
      step_nine <= 4'b0001 << (offset_next[4:0] / 5'd9);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || message_end) begin
      length_digits <= '0;
    end else if (body_go) begin
      length_digits <= add_decimal(length_digits, body_decimal);
    end
  end

  // message flags
  always_ff @(posedge clk) begin
    if (rst || message_end) begin
      phase <= 1'b0;
      in_message <= 1'b0;
      drop <= 1'b0;
    end else if (body_go) begin
      phase <= long_pair && !phase;
      in_message <= 1'b1;
      if (pair_done && pair_last) begin
        drop <= pair_drop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (body_go && pair_first && !phase) begin
      session <= pair_session;
    end
  end

  // ring pointers
  // ring_head passes a message once its header word has left the write
  // register. Egress then spends two cycles on the header word before its
  // first request can read, and those free port cycles take the trailer and
  // the flush.
  logic trailer_spill;

  assign trailer_spill = position > 5'd25;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      fill_word <= 7'd1;
    end else if (header_write) begin
      if (discard) begin
        head <= head + 7'd1;
        fill_word <= head + 7'd2;
      end else begin
        head <= fill_word + (trailer_spill ? 7'd2 : 7'd1);
      end
    end else if (finish) begin
      fill_word <= head + 7'd1;
    end else if (body_write || (trailer_write && spill)) begin
      fill_word <= fill_word + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_head <= '0;
    end else if (!(pending_valid && pending_header && read_valid)) begin
      ring_head <= head;
    end
  end

  // checksum accumulation
  always_ff @(posedge clk) begin
    if (rst || message_end) begin
      parts <= '0;
      body_sum <= '0;
    end else begin
      for (int j = 0; j < 10; j++) begin
        parts[j] <= body_go ? tree[66 + j] : 8'd0;
      end
      body_sum <= body_total;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLOSE) begin
      check_sum <= check_total;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= header_write && discard;
    end
  end

  assign empty = state == BODY && !in_message && !pending_valid && ring_head == head;

endmodule
