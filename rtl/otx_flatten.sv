module otx_flatten
  import otx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // stored messages
  input  logic               msg_valid,
  input  logic [5:0]         msg_base,
  output logic               msg_pop,
  input  logic               arrive_valid,
  input  logic [58:0]        arrive_meta,
  output logic               msg_take,
  output logic               slot_release,

  // ingress SRAM reads
  output logic               read_request,
  output logic [5:0]         read_addr,
  input  logic               read_grant,
  input  logic [255:0]       ingress_rdata,

  // descriptor SRAM reads
  output logic               desc_read,
  output logic [7:0]         desc_read_addr,
  input  logic [127:0]       desc_rdata,

  // field transfers
  output logic               fld_valid,
  input  logic               fld_ready,
  output logic               fld_first,
  output logic               fld_last,
  output logic               fld_drop,
  output logic [4:0]         fld_session,
  output logic [1:0]         fld_en,
  output logic [1:0][3:0]    fld_type,
  output logic [1:0][31:0]   fld_tag,
  output logic [1:0][1:0]    fld_taglen,
  output logic [1:0][4:0]    fld_size,
  output logic [1:0][159:0]  fld_data,

  output logic               busy
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_META,
    PHASE_RUN,
    PHASE_FINISH
  } phase_t;

  typedef enum logic [1:0] {
    KIND_DIR,
    KIND_SENDER,
    KIND_TARGET,
    KIND_DESC
  } kind_t;

  typedef enum logic [1:0] {
    FETCH_SENDER,
    FETCH_TARGET,
    FETCH_DESC,
    FETCH_STOP
  } fetch_t;

  localparam logic [31:0] TAG_35 = 32'h0000_3533;
  localparam logic [31:0] TAG_49 = 32'h0000_3934;
  localparam logic [31:0] TAG_56 = 32'h0000_3635;
  localparam logic [31:0] TAG_34 = 32'h0000_3433;
  localparam logic [7:0] LAST_DESC_WORD = 8'(SESSION_FIRST - 1);

  function automatic logic [4:0] field_width(input logic [3:0] code, input logic [4:0] size);
    case (code)
      TYPE_U8, TYPE_I8, TYPE_CHAR: return 5'd1;
      TYPE_U16, TYPE_I16: return 5'd2;
      TYPE_U32, TYPE_I32: return 5'd4;
      TYPE_U64, TYPE_I64: return 5'd8;
      TYPE_PRICE: return 5'd9;
      TYPE_TEXT: return (size > 5'd20) ? 5'd20 : size;
      default: return 5'd0;
    endcase
  endfunction

  phase_t phase;

  // message
  logic [5:0]  data_word;
  logic [7:0]  length;
  logic [4:0]  session;
  logic [31:0] seqnum;
  logic        template_odd;
  logic        template_bad;
  logic [7:0]  group_pos;
  logic        group_fits;
  logic        first_pending;
  logic        meta_bad;
  logic        msg_start;
  logic        walk_start;
  logic [58:0] meta_source;

  // ingress reads
  logic        meta_request;
  logic        load_on;
  logic        load_request;
  logic [1:0]  load_word;
  logic [3:0]  load_pick;
  logic [5:0]  word_addr;
  logic        load_landing;
  logic [1:0]  landing_word;

  // window: one message word
  logic [31:0][7:0] win_word;
  logic [1:0]  win_k;
  logic        win_ok;

  // descriptor fetch and the two word stages
  fetch_t      fetch;
  logic [7:0]  fetch_addr;
  logic        fetch_go;
  logic        dir_now;
  logic [7:0]  fetch_target;
  kind_t       fetch_kind;
  logic        s0_valid;
  kind_t       s0_kind;
  logic [7:0]  s0_addr;
  logic        s0_hold;
  logic        s1_valid;
  kind_t       s1_kind;
  logic [7:0]  s1_addr;
  logic [127:0] s1_word;
  logic        s1_half;
  logic        group_gather;
  logic        s1_free;
  logic        s1_load;
  logic        s1_step;
  logic        s1_done;
  // directory bits 15:9 are reserved
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] dir_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  dir_start;
  logic        dir_valid;
  logic [15:0] msg_type;

  // walk
  logic [7:0]  base;
  logic        in_group;
  logic [7:0]  entries_left;
  logic [7:0]  entry_length;
  logic        entry_long;
  logic [7:0]  entry_first;
  logic [7:0]  entry_last;
  logic        loop_known;
  logic [7:0]  fetch_entries;

  // descriptor slots
  logic [1:0][6:0]  offset;
  logic [1:0][3:0]  code;
  logic [1:0][4:0]  size;
  logic [1:0]       group_end;
  logic [1:0]       last;
  logic [1:0][1:0]  taglen;
  logic [1:0][31:0] tag;
  logic [1:0]       is_field;
  logic [1:0]       is_long;
  logic [1:0][4:0]  width;
  logic [1:0][8:0]  pos;
  logic [1:0][8:0]  end_pos;
  logic [1:0]       beyond;
  logic [1:0]       end_slot;

  // word decisions
  logic        header_a;
  logic        header_b;
  logic        is_desc;
  logic        group_word;
  logic        skip1;
  logic        take0;
  logic        take1;
  logic        forced_end;
  logic        word_end;
  logic        bad;
  logic        split;
  logic        en0;
  logic        en1;
  logic        final_word;
  logic [7:0]  count;
  logic [15:0] count_length;
  logic        group_empty;
  logic        group_bad;
  logic        group_start;
  logic        group_emit;
  logic        entry_next;
  logic        desc_emit;
  logic        desc_last;
  logic        desc_drop;
  logic [1:0]  desc_en;
  logic        sender_drop;
  logic        s1_emit;
  logic        s1_last;
  logic        s1_drop;
  logic        out_ready;
  logic        emit;
  logic        emit_last;
  logic        emit_drop;
  logic [1:0]  emit_en;
  logic        end_now;
  logic        redirect_now;

  // field streams and extractors
  logic             long_here;
  logic             long_start;
  logic             long_step;
  logic [6:0]       long_pos;
  logic [4:0]       long_width;
  logic [1:0]       stream_on;
  logic [1:0][8:0]  stream_pos;
  logic [1:0][4:0]  stream_width;
  logic [1:0]       stream_cross;
  logic [1:0][1:0]  stream_first;
  logic [1:0][1:0]  stream_second;
  logic [1:0]       got_first;
  logic [1:0]       got_second;
  logic [1:0]       need_first;
  logic [1:0]       need_second;
  logic [1:0]       take_first;
  logic [1:0]       take_second;
  logic [1:0]       left_first;
  logic [1:0]       left_second;
  logic [1:0][1:0]  next_word;
  logic [1:0]       far;
  logic             near;
  logic             moved;
  logic             gather;
  logic             gathered;
  logic [3:0]       wanted;
  logic [4:0]       a_index;
  logic [4:0]       b_index;
  logic [9:0][7:0]  a_other;
  logic [9:0][7:0]  b_other;
  logic [9:0]       a_write;
  logic [9:0]       b_write;
  logic [9:0][7:0]  a_bytes;
  logic [9:0][7:0]  b_bytes;

  // output registers
  logic [159:0] data0;
  logic [79:0]  data1;

  assign meta_bad = (length < 8'd8) || template_bad;
  assign out_ready = !fld_valid || fld_ready;

  // message sequence
  always_comb begin
    msg_pop = 1'b0;
    slot_release = 1'b0;
    meta_request = 1'b0;
    msg_take = 1'b0;
    if (phase == PHASE_IDLE) begin
      meta_request = msg_valid;
      msg_pop = msg_valid && read_grant;
      msg_take = !msg_valid && arrive_valid;
    end
    if (phase == PHASE_FINISH) begin
      slot_release = !load_landing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      data_word <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (msg_pop) begin
            phase <= PHASE_META;
          end else if (msg_take) begin
            phase <= PHASE_RUN;
          end
          data_word <= msg_base + 6'd1;
        end
        PHASE_META: begin
          phase <= PHASE_RUN;
        end
        PHASE_RUN: begin
          if (end_now) begin
            phase <= PHASE_FINISH;
          end
        end
        default: begin
          if (slot_release) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // metadata word, read in the cycle of the pop or taken from the bus as it is written
  assign msg_start = msg_pop || msg_take;
  assign walk_start = (phase == PHASE_META) || msg_take;
  assign meta_source = msg_take ? arrive_meta : ingress_rdata[58:0];

  always_ff @(posedge clk) begin
    if (walk_start) begin
      session <= meta_source[4:0];
      seqnum <= meta_source[36:5];
      length <= meta_source[44:37];
      group_pos <= meta_source[52:45];
      template_odd <= meta_source[53];
      template_bad <= meta_source[58];
    end
    group_fits <= ({1'b0, group_pos} + 9'd3) <= {1'b0, length};
  end

  // window loads
  // The word to load is chosen from the fields of the current step. The
  // window is rewritten only when the load lands, so the old word can still
  // be read in the cycle before.
  assign load_on = (phase == PHASE_META) || (phase == PHASE_RUN);

  always_comb begin
    load_pick = '0;
    for (int k = 3; k >= 0; k--) begin
      if (wanted[k] && !(load_landing && landing_word == 2'(k))) begin
        load_pick = 4'b0001 << k;
      end
    end
    load_word = {load_pick[3] || load_pick[2], load_pick[3] || load_pick[1]};
    word_addr = '0;
    for (int k = 0; k < 4; k++) begin
      word_addr = word_addr | ((data_word + 6'(k)) & {6{load_pick[k]}});
    end
  end

  assign load_request = load_on && (load_pick != '0);
  assign read_request = meta_request || load_request;
  assign read_addr = meta_request ? msg_base : word_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_landing <= 1'b0;
      landing_word <= '0;
      win_ok <= 1'b0;
      win_k <= '0;
    end else begin
      load_landing <= load_request && !meta_request && read_grant;
      landing_word <= load_word;
      if (msg_start) begin
        win_ok <= 1'b0;
      end else if (load_landing) begin
        win_ok <= 1'b1;
        win_k <= landing_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_landing) begin
      win_word <= ingress_rdata;
    end
  end

  // descriptor port: a word that S1 cannot take is read again so the SRAM keeps it
  assign s1_free = !s1_valid || s1_done;
  assign s0_hold = s0_valid && (s0_kind != KIND_DIR) && !s1_free;
  assign s1_load = s0_valid && (s0_kind != KIND_DIR) && s1_free;
  assign fetch_go = (phase == PHASE_RUN) && !meta_bad && (fetch != FETCH_STOP) && !s0_hold;

  always_comb begin
    case (fetch)
      FETCH_SENDER: begin
        fetch_target = {2'b11, session, 1'b0};
        fetch_kind = KIND_SENDER;
      end
      FETCH_TARGET: begin
        fetch_target = {2'b11, session, 1'b1};
        fetch_kind = KIND_TARGET;
      end
      default: begin
        fetch_target = fetch_addr;
        fetch_kind = KIND_DESC;
      end
    endcase
  end

  // the directory word is read in the cycle the metadata arrives, straight from the SRAM
  assign dir_now = walk_start;
  assign desc_read = s0_hold || fetch_go || dir_now;

  always_comb begin
    if (dir_now) begin
      desc_read_addr = {4'd0, meta_source[57:54]};
    end else if (s0_hold) begin
      desc_read_addr = s0_addr;
    end else begin
      desc_read_addr = fetch_target;
    end
  end
  assign dir_entry = template_odd ? desc_rdata[95:64] : desc_rdata[31:0];
  assign dir_start = dir_entry[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch <= FETCH_STOP;
      fetch_addr <= '0;
      s0_valid <= 1'b0;
      s0_kind <= KIND_DIR;
      s0_addr <= '0;
      s1_valid <= 1'b0;
      s1_kind <= KIND_DIR;
      s1_addr <= '0;
      s1_half <= 1'b0;
      group_gather <= 1'b0;
      dir_valid <= 1'b0;
      msg_type <= '0;
      loop_known <= 1'b0;
      entry_last <= '0;
      fetch_entries <= '0;
    end else begin
      s0_valid <= desc_read && !end_now && !redirect_now;
      if (desc_read) begin
        if (dir_now) begin
          s0_kind <= KIND_DIR;
        end else if (!s0_hold) begin
          s0_kind <= fetch_kind;
        end
        s0_addr <= desc_read_addr;
      end
      s1_valid <= ((s1_valid && !s1_done) || s1_load) && !end_now && !redirect_now;
      if (s1_load) begin
        s1_kind <= s0_kind;
        s1_addr <= s0_addr;
      end
      if (s1_done) begin
        s1_half <= 1'b0;
      end else if (s1_step) begin
        s1_half <= 1'b1;
      end
      if (!s1_valid || s1_done || end_now || redirect_now) begin
        group_gather <= 1'b0;
      end else if (s1_step) begin
        group_gather <= is_desc && group_word && !s1_half;
      end

      // directory entry, taken straight from the SRAM
      if (s0_valid && (s0_kind == KIND_DIR)) begin
        dir_valid <= dir_entry[8];
        msg_type <= dir_entry[31:16];
      end

      if (walk_start) begin
        fetch <= FETCH_SENDER;
        loop_known <= 1'b0;
      end else if (end_now) begin
        fetch <= FETCH_STOP;
      end else if (redirect_now) begin
        fetch <= FETCH_DESC;
        fetch_addr <= entry_first;
        loop_known <= 1'b1;
        entry_last <= s1_addr;
        fetch_entries <= entries_left - 8'd2;
      end else begin
        if (s0_valid && (s0_kind == KIND_DIR)) begin
          fetch_addr <= dir_start;
        end
        if (fetch_go) begin
          case (fetch)
            FETCH_SENDER: fetch <= FETCH_TARGET;
            FETCH_TARGET: fetch <= FETCH_DESC;
            default: begin
              if (loop_known && (fetch_addr == entry_last)) begin
                if (fetch_entries == '0) begin
                  fetch <= FETCH_STOP;
                end else begin
                  fetch_addr <= entry_first;
                  fetch_entries <= fetch_entries - 8'd1;
                end
              end else begin
                fetch_addr <= fetch_addr + 8'd1;
              end
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_word <= desc_rdata;
    end
  end

  // descriptor slots
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      offset[s] = s1_word[64 * s +: 7];
      code[s] = s1_word[64 * s + 8 +: 4];
      size[s] = s1_word[64 * s + 12 +: 5];
      group_end[s] = s1_word[64 * s + 17];
      last[s] = s1_word[64 * s + 18];
      taglen[s] = s1_word[64 * s + 19 +: 2];
      tag[s] = s1_word[64 * s + 24 +: 32];
      is_field[s] = (code[s] != TYPE_NONE) && (code[s] <= TYPE_PRICE);
      is_long[s] = (code[s] == TYPE_TEXT) && (size[s] > 5'd10);
      width[s] = field_width(code[s], size[s]);
      pos[s] = {1'b0, base} + {2'b0, offset[s]};
      end_pos[s] = pos[s] + {4'b0, width[s]};
      beyond[s] = end_pos[s] > {1'b0, length};
      end_slot[s] = in_group ? (group_end[s] || last[s]) : last[s];
    end
  end

  // one descriptor word
  always_comb begin
    header_a = s1_kind == KIND_SENDER;
    header_b = s1_kind == KIND_TARGET;
    is_desc = s1_kind == KIND_DESC;
    group_word = !in_group && (code[0] == TYPE_GROUP);
    skip1 = end_slot[0] || group_word;
    take0 = !s1_half && !group_word && is_field[0];
    take1 = !skip1 && is_field[1];
    // word 191 ends the walk like a last bit, but inside a group it ends only
    // the entry, so the next entry starts again at the entry's first word
    forced_end = s1_addr == LAST_DESC_WORD;
    word_end = !group_word && (end_slot[0] || (!skip1 && end_slot[1]) || forced_end);
    bad = (take0 && beyond[0]) || (take1 && beyond[1]) || (group_word && !group_fits);
    // bytes 10 to 19 of a long text sit in the upper half of slot 0's
    // register, so two long texts take a step each
    split = take0 && take1 && is_long[0] && is_long[1];
    en0 = take0;
    en1 = take1 && !split;
    final_word = !split && word_end && (!in_group || (entries_left == 8'd1));

    // a group word takes three steps: a free one, the dimension header, then the count
    group_emit = group_word && s1_half && !group_gather;
    desc_emit = bad || group_emit || en0 || en1 || final_word;
    if (is_desc) begin
      s1_step = s1_valid && (bad || gathered) && (!desc_emit || out_ready);
    end else begin
      s1_step = s1_valid && out_ready;
    end
    s1_done = s1_step && !(is_desc && (split || (group_word && !group_emit)));
    group_start = s1_step && is_desc && group_emit && !bad;
    entry_next = s1_done && is_desc && !bad && in_group && word_end && !final_word;
    redirect_now = entry_next && !loop_known;
  end

  // group dimension header, gathered into the output registers
  always_comb begin
    count = data0[7:0];
    count_length = data1[15:0];
    group_empty = count == 8'd0;
    group_bad = !group_empty && (count_length == 16'd0);

    // a group at word 191 has no entry descriptors, so its count is the last transfer
    desc_last = bad || (group_word ? (group_empty || group_bad || forced_end) : final_word);
    desc_drop = bad || (group_word && group_bad);
    if (bad) begin
      desc_en = 2'b00;
    end else if (group_word) begin
      desc_en = {1'b0, !group_empty && !group_bad};
    end else begin
      desc_en = {en1, en0};
    end

    sender_drop = !dir_valid;
    s1_emit = header_a || header_b || desc_emit;
    s1_last = header_a ? sender_drop : (header_b ? 1'b0 : desc_last);
    s1_drop = header_a ? sender_drop : (header_b ? 1'b0 : desc_drop);
  end

  // transfer source
  always_comb begin
    emit = 1'b0;
    emit_last = 1'b0;
    emit_drop = 1'b0;
    emit_en = 2'b00;
    if (phase == PHASE_RUN) begin
      if (meta_bad) begin
        emit = out_ready;
        emit_last = 1'b1;
        emit_drop = 1'b1;
      end else if (s1_step && s1_emit) begin
        emit = 1'b1;
        emit_last = s1_last;
        emit_drop = s1_drop;
        if (is_desc) begin
          emit_en = desc_en;
        end else if (!(header_a && sender_drop)) begin
          emit_en = 2'b11;
        end
      end
    end
    end_now = emit && emit_last;
  end

  // walk state
  always_ff @(posedge clk) begin
    if (walk_start) begin
      base <= 8'd8;
      in_group <= 1'b0;
      entries_left <= '0;
      entry_length <= '0;
      entry_long <= 1'b0;
      entry_first <= '0;
    end else if (group_start) begin
      entries_left <= count;
      // an entry of 256 bytes or more takes base past any message
      entry_length <= count_length[7:0];
      entry_long <= count_length[15:8] != 8'd0;
      in_group <= 1'b1;
      entry_first <= s1_addr + 8'd1;
      base <= (group_pos > 8'd252) ? 8'd255 : group_pos + 8'd3;
    end else if (entry_next) begin
      entries_left <= entries_left - 8'd1;
      base <= (entry_long || {1'b0, base} + {1'b0, entry_length} > 9'd255) ? 8'd255 : base + entry_length;
    end
  end

  // field streams of this step
  // Extractor a takes slot 0's first 10 bytes into the lower half of slot 0's
  // register, then bytes 10 to 19 of a long text into the upper half, which
  // slot 1 shows too. Extractor b takes slot 1's first 10 bytes. Each stream
  // lies in one or two window words and is gathered word by word, which needs
  // the output registers free.
  always_comb begin
    long_here = (en0 && is_long[0]) || (en1 && is_long[1]);
    stream_on = {en1, en0 || long_step};
    stream_pos = {pos[1], long_step ? {2'b00, long_pos} : pos[0]};
    stream_width[1] = (width[1] > 5'd10) ? 5'd10 : width[1];
    if (long_step) begin
      stream_width[0] = long_width;
    end else begin
      stream_width[0] = (width[0] > 5'd10) ? 5'd10 : width[0];
    end
    if (group_word) begin
      stream_on = {2{group_gather}};
      stream_pos = {{1'b0, group_pos}, {1'b0, group_pos} + 9'd2};
      stream_width = {5'd2, 5'd1};
    end
    if (!s1_valid || !is_desc) begin
      stream_on = 2'b00;
    end
    for (int x = 0; x < 2; x++) begin
      stream_cross[x] = {1'b0, stream_pos[x][4:0]} + {1'b0, stream_width[x]} > 6'd32;
      stream_first[x] = stream_pos[x][6:5];
      stream_second[x] = stream_pos[x][6:5] + 2'd1;
      need_first[x] = stream_on[x] && !got_first[x];
      need_second[x] = stream_on[x] && stream_cross[x] && !got_second[x];
    end
  end

  always_comb begin
    gather = win_ok && out_ready;
    for (int x = 0; x < 2; x++) begin
      take_first[x] = gather && need_first[x] && win_k == stream_first[x];
      take_second[x] = gather && need_second[x] && win_k == stream_second[x];
      left_first[x] = need_first[x] && !take_first[x];
      left_second[x] = need_second[x] && !take_second[x];
    end
    // the upper half of a long text follows once a is free
    long_start = s1_valid && is_desc && long_here && !long_step && !bad && !left_first[0] && !left_second[0];
    gathered = !(|left_first) && !(|left_second) && !(long_here && !long_step);

    // words still needed that are not in the window, so that a load can go out
    // while the output registers are held
    // While a word in the window still waits on render, one load ahead is
    // asked for per step, so the two words are not loaded in turn.
    near = 1'b0;
    for (int x = 0; x < 2; x++) begin
      next_word[x] = need_first[x] ? stream_first[x] : stream_second[x];
      far[x] = (need_first[x] || need_second[x]) && !(win_ok && win_k == next_word[x]);
      near = near || ((need_first[x] || need_second[x]) && !far[x] && !gather);
    end
    // the lowest wanted word is loaded first, and word 0 while the window is empty
    for (int k = 0; k < 4; k++) begin
      wanted[k] = 1'b0;
      for (int x = 0; x < 2; x++) begin
        wanted[k] = wanted[k] || (far[x] && next_word[x] == 2'(k) && !(near && moved));
      end
    end
    if (!win_ok && wanted == '0) begin
      wanted[0] = 1'b1;
    end
    for (int i = 0; i < 10; i++) begin
      a_write[i] = (stream_pos[0][4:0] + 5'(i) < stream_pos[0][4:0]) ? take_second[0] : take_first[0];
      b_write[i] = (stream_pos[1][4:0] + 5'(i) < stream_pos[1][4:0]) ? take_second[1] : take_first[1];
    end
  end

  // bytes already gathered for the step
  always_ff @(posedge clk) begin
    if (rst || s1_step || !s1_valid) begin
      got_first <= 2'b00;
      got_second <= 2'b00;
      long_step <= 1'b0;
      moved <= 1'b0;
    end else begin
      moved <= moved || (near && load_request);
      got_first <= got_first | take_first;
      got_second <= got_second | take_second;
      if (long_start) begin
        got_first[0] <= 1'b0;
        got_second[0] <= 1'b0;
        long_step <= 1'b1;
        // a's start for bytes 10 to 19 is kept in a register, off the adders
        if (en0 && is_long[0]) begin
          long_pos <= 7'(pos[0] + 9'd10);
          long_width <= width[0] - 5'd10;
        end else begin
          long_pos <= 7'(pos[1] + 9'd10);
          long_width <= width[1] - 5'd10;
        end
      end
    end
  end

  always_comb begin
    if (group_gather) begin
      a_index = group_pos[4:0] + 5'd2;
      b_index = group_pos[4:0];
    end else begin
      a_index = long_step ? long_pos[4:0] : pos[0][4:0];
      b_index = pos[1][4:0];
    end
  end

  // the header words go out through the last extractor stage, so the output
  // registers take a single source
  always_comb begin
    a_other = s1_word[79:0];
    if (header_a) begin
      a_other[1:0] = msg_type;
    end
    b_other = s1_word[79:0];
    if (header_b) begin
      b_other[3:0] = seqnum;
    end
  end

  otx_front_extract u_extract_a (
    .word(win_word),
    .index(a_index),
    .other(a_other),
    .use_other(!is_desc),
    .bytes(a_bytes)
  );

  otx_front_extract u_extract_b (
    .word(win_word),
    .index(b_index),
    .other(b_other),
    .use_other(!is_desc),
    .bytes(b_bytes)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      fld_valid <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      if (emit) begin
        fld_valid <= 1'b1;
      end else if (fld_ready) begin
        fld_valid <= 1'b0;
      end
      if (msg_start) begin
        first_pending <= 1'b1;
      end else if (emit) begin
        first_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      fld_first <= first_pending;
      fld_last <= emit_last;
      fld_drop <= emit_drop;
      fld_session <= session;
      fld_en <= emit_en;

      if (header_a) begin
        fld_tag[0] <= TAG_35;
        fld_type[0] <= TYPE_TEXT;
        fld_size[0] <= (msg_type[15:8] == 8'd0) ? 5'd1 : 5'd2;
        fld_taglen[0] <= 2'd1;
        fld_tag[1] <= TAG_49;
        fld_type[1] <= TYPE_TEXT;
        fld_size[1] <= 5'd16;
        fld_taglen[1] <= 2'd1;
      end else if (header_b) begin
        fld_tag[0] <= TAG_56;
        fld_type[0] <= TYPE_TEXT;
        fld_size[0] <= 5'd16;
        fld_taglen[0] <= 2'd1;
        fld_tag[1] <= TAG_34;
        fld_type[1] <= TYPE_U32;
        fld_size[1] <= 5'd0;
        fld_taglen[1] <= 2'd1;
      end else begin
        fld_tag[0] <= tag[0];
        fld_type[0] <= group_word ? TYPE_U16 : code[0];
        fld_size[0] <= size[0];
        fld_taglen[0] <= taglen[0];
        fld_tag[1] <= tag[1];
        fld_type[1] <= code[1];
        fld_size[1] <= size[1];
        fld_taglen[1] <= taglen[1];
      end

    end
  end

  // field data: gathered bytes, or the header words with their transfers
  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      if ((a_write[i] && !long_step) || (emit && !is_desc)) begin
        data0[8*i +: 8] <= a_bytes[i];
      end
      if (a_write[i] && long_step) begin
        data0[80 + 8*i +: 8] <= a_bytes[i];
      end
      if (b_write[i] || (emit && !is_desc)) begin
        data1[8*i +: 8] <= b_bytes[i];
      end
    end
    if (emit && !is_desc) begin
      data0[127:80] <= s1_word[127:80];
    end
    // the group count goes out as a U16
    if (group_gather && take_first[0]) begin
      data0[15:8] <= 8'd0;
    end
  end

  assign fld_data[0] = data0;
  // bytes 10 to 19 of slot 1, for a long text or tag 49, sit in the upper
  // half of slot 0's register, which slot 0 does not use then
  assign fld_data[1] = {data0[159:80], data1};
  assign busy = (phase != PHASE_IDLE) || fld_valid;

endmodule
