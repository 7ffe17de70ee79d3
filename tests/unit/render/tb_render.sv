module tb_render;
  import otx_pkg::*;

  typedef struct {
    logic               first;
    logic               last;
    logic               drop;
    logic [4:0]         session;
    logic [1:0]         en;
    logic [1:0][3:0]    kind;
    logic [1:0][1:0]    taglen;
    logic [1:0][4:0]    size;
    logic [1:0][31:0]   tag;
    logic [1:0][159:0]  data;
  } transfer_t;

  typedef struct {
    logic         first;
    logic         last;
    logic         drop;
    logic [4:0]   session;
    logic [6:0]   len;
    logic [511:0] data;
  } pair_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic               fld_valid = 1'b0;
  logic               fld_ready;
  logic               fld_first = 1'b0;
  logic               fld_last = 1'b0;
  logic               fld_drop = 1'b0;
  logic [4:0]         fld_session = '0;
  logic [1:0]         fld_en = '0;
  logic [1:0][3:0]    fld_type = '0;
  logic [1:0][31:0]   fld_tag = '0;
  logic [1:0][1:0]    fld_taglen = '0;
  logic [1:0][4:0]    fld_size = '0;
  logic [1:0][159:0]  fld_data = '0;
  logic               pair_valid;
  logic               pair_ready = 1'b1;
  logic               pair_first;
  logic               pair_last;
  logic               pair_drop;
  logic [4:0]         pair_session;
  logic [6:0]         pair_len;
  logic [511:0]       pair_data;
  logic               render_idle;

  otx_render dut (.*);

  always #5 clk = ~clk;

  // stimulus changes on the falling edge and is sampled 2 units later
  task automatic settle();
    @(negedge clk);
    #2;
  endtask

  transfer_t transfers[$];
  pair_t     expected[$];
  int        passed = 0;
  int        failed = 0;
  int        received = 0;
  int        mode = 0;
  int        stalled_transfers = 0;
  logic      probing = 1'b0;
  longint    cycle = 0;

  // vector files
  task automatic read_vectors(input string folder);
    int    fd;
    int    count;
    string line;
    fd = $fopen({folder, "/transfers.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/transfers.txt", folder);
    end
    void'($fgets(line, fd));
    while (!$feof(fd)) begin
      transfer_t    t;
      logic [3:0]   kind0, kind1;
      logic [1:0]   taglen0, taglen1;
      logic [4:0]   size0, size1;
      logic [31:0]  tag0, tag1;
      logic [159:0] data0, data1;
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
          t.first, t.last, t.drop, t.session, t.en,
          kind0, taglen0, size0, tag0, data0, kind1, taglen1, size1, tag1, data1);
      t.kind = {kind1, kind0};
      t.taglen = {taglen1, taglen0};
      t.size = {size1, size0};
      t.tag = {tag1, tag0};
      t.data = {data1, data0};
      if (count == 15) begin
        transfers.push_back(t);
      end else if (count > 0) begin
        $fatal(1, "bad line in transfers.txt");
      end
    end
    $fclose(fd);
    fd = $fopen({folder, "/pairs.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/pairs.txt", folder);
    end
    void'($fgets(line, fd));
    while (!$feof(fd)) begin
      pair_t p;
      count = $fscanf(fd, "%h %h %h %h %h %h\n", p.first, p.last, p.drop, p.session, p.len, p.data);
      if (count == 6) begin
        expected.push_back(p);
      end else if (count > 0) begin
        $fatal(1, "bad line in pairs.txt");
      end
    end
    $fclose(fd);
  endtask

  // Steps of a transfer: two numbers or two strings take two, slot 0 first.
  // A step with a text that renders needs a slot of the text buffer.
  function automatic int step_texts(input transfer_t t, output logic [1:0] text);
    logic [1:0] numeric;
    logic [1:0] stringy;
    for (int s = 0; s < 2; s++) begin
      numeric[s] = t.en[s] && ((t.kind[s] >= TYPE_U8 && t.kind[s] <= TYPE_I64) || t.kind[s] == TYPE_PRICE);
      stringy[s] = t.en[s] && (t.kind[s] == TYPE_CHAR || t.kind[s] == TYPE_TEXT);
    end
    if ((&numeric) || (&stringy)) begin
      for (int s = 0; s < 2; s++) begin
        text[s] = stringy[s] && t.data[s][7:0] != 8'h00;
      end
      return 2;
    end
    text[1] = 1'b0;
    text[0] = stringy[0] ? t.data[0][7:0] != 8'h00 : stringy[1] && t.data[1][7:0] != 8'h00;
    return 1;
  endfunction

  // Text buffer model: a text taken in cycle c holds its slot until its pair
  // enters placement, one cycle before the pair leaves, and the slot takes a
  // new text from cycle c + latency - 1 on.
  int     text_slots = 4;
  longint latency = 0;
  longint text_hold = 0;
  longint text_taken[$];

  function automatic int slots_busy(input longint now);
    int busy;
    busy = 0;
    foreach (text_taken[k]) begin
      if (text_taken[k] > now - text_hold && text_taken[k] < now) begin
        busy++;
      end
    end
    return busy;
  endfunction

  // driver: mode 0 streams without gaps, mode 1 adds random gaps
  task automatic present(input transfer_t t);
    fld_valid = 1'b1;
    fld_first = t.first;
    fld_last = t.last;
    fld_drop = t.drop;
    fld_session = t.session;
    fld_en = t.en;
    fld_type = t.kind;
    fld_tag = t.tag;
    fld_taglen = t.taglen;
    fld_size = t.size;
    fld_data = t.data;
  endtask

  task automatic withdraw();
    fld_valid = 1'b0;
    fld_en = 2'($urandom());
    fld_type = 8'($urandom());
    fld_data = {10{32'($urandom())}};
  endtask

  task automatic drive(input int first_index, input int last_index);
    for (int i = first_index; i < last_index; i++) begin
      transfer_t  t;
      int         held;
      int         expected_held;
      int         steps;
      int         step;
      logic [1:0] text;
      logic       taken;
      t = transfers[i];
      if (mode == 1 && $urandom_range(3) == 0) begin
        withdraw();
        repeat ($urandom_range(4)) settle();
      end
      present(t);
      steps = step_texts(t, text);
      step = 0;
      expected_held = 0;
      held = 0;
      do begin
        held++;
        #1;
        taken = fld_ready;
        if (mode == 0 && step < steps) begin
          expected_held++;
          if (!text[step] || slots_busy(cycle) < text_slots) begin
            if (text[step]) begin
              text_taken.push_back(cycle);
            end
            step++;
          end
        end
        settle();
      end while (!taken);
      // taken before the model lets the last step go counts as well
      if (mode == 0 && (held != expected_held || step < steps)) begin
        $display("rate: transfer %0d took %0d cycles, expected %0d", i, held, expected_held);
        failed++;
      end
      if (mode == 0 && held > steps) begin
        stalled_transfers++;
      end
      while (text_taken.size() > 0 && text_taken[0] < cycle - text_hold) begin
        void'(text_taken.pop_front());
      end
    end
    withdraw();
  endtask

  // back-pressure: random cycles, and now and then a long hold
  int hold = 0;
  int held_cycles = 0;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (pair_valid && !pair_ready) begin
      held_cycles++;
    end
    if (mode == 0) begin
      pair_ready = 1'b1;
    end else if (hold > 0) begin
      hold--;
      pair_ready = 1'b0;
    end else if ($urandom_range(99) == 0) begin
      hold = $urandom_range(60, 10);
      pair_ready = 1'b0;
    end else begin
      pair_ready = ($urandom_range(9) < 6);
    end
  end

  // checker
  always begin
    settle();
    if (!rst && pair_valid && render_idle) begin
      $display("idle: render_idle high with a pair waiting");
      failed++;
    end
    if (!rst && pair_valid && pair_ready && !probing) begin
      received++;
      if (expected.size() == 0) begin
        $display("pair %0d: nothing expected", received);
        failed++;
      end else begin
        pair_t e;
        logic  same;
        e = expected.pop_front();
        same = pair_first == e.first && pair_last == e.last && pair_drop == e.drop
            && pair_len == e.len && pair_data == e.data && (!e.first || pair_session == e.session);
        if (same) begin
          passed++;
        end else begin
          failed++;
          if (failed < 20) begin
            $display("pair %0d: got first %0d last %0d drop %0d session %0d len %0d",
                received, pair_first, pair_last, pair_drop, pair_session, pair_len);
            $display("  data %h", pair_data);
            $display("  want first %0d last %0d drop %0d session %0d len %0d",
                e.first, e.last, e.drop, e.session, e.len);
            $display("  data %h", e.data);
          end
        end
      end
    end
  end

  // first accepted transfer to its pair, with the pipeline empty
  task automatic measure_latency();
    transfer_t t;
    longint    start;
    probing = 1'b1;
    t.first = 1'b1;
    t.last = 1'b1;
    t.drop = 1'b0;
    t.session = 5'd0;
    t.en = 2'b01;
    t.kind = {TYPE_NONE, TYPE_U64};
    t.taglen = {2'd0, 2'd1};
    t.size = '0;
    t.tag = {32'd0, 32'h3030_3434};
    t.data = {160'd0, 160'd12345};
    settle();
    present(t);
    #1;
    while (!fld_ready) begin
      settle();
    end
    start = cycle;
    settle();
    withdraw();
    while (!(pair_valid && pair_ready)) begin
      settle();
    end
    latency = cycle - start;
    text_hold = latency - 1;
    $display("render latency: %0d cycles from acceptance to pair_valid", latency);
    if (pair_len != 7'd9 || pair_data[71:0] != 72'h01_35_34_33_32_31_3d_34_34) begin
      $display("latency probe: wrong pair %h", pair_data[79:0]);
      failed++;
    end
    settle();
    probing = 1'b0;
  endtask

  initial begin
    string  folder;
    int     total;
    longint start;
    longint gapless_cycles;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/render";
    end
    void'($value$plusargs("text_slots=%d", text_slots));
    read_vectors(folder);
    total = transfers.size();
    $display("render: %0d transfers, %0d pairs expected", total, expected.size());
    repeat (5) settle();
    rst = 1'b0;
    settle();
    if (!render_idle) begin
      $display("idle: render_idle low after reset");
      failed++;
    end
    measure_latency();
    repeat (20) settle();
    mode = 0;
    start = cycle;
    drive(0, total / 3);
    gapless_cycles = cycle - start;
    mode = 1;
    drive(total / 3, total);
    repeat (200) settle();
    mode = 0;
    repeat (40) settle();
    if (expected.size() != 0) begin
      $display("%0d pairs never arrived", expected.size());
      failed += expected.size();
    end
    if (!render_idle) begin
      $display("idle: render_idle low after the last pair");
      failed++;
    end
    $display("render: %0d cycles with a pair held back", held_cycles);
    $display("render: %0d transfers without gaps in %0d cycles", total / 3, gapless_cycles);
    $display("render: %0d transfers held by a full text buffer", stalled_transfers);
    $display("render: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "render unit test failed");
    end
    $finish;
  end

  initial begin
    #200000000;
    $fatal(1, "render: time-out");
  end

endmodule
