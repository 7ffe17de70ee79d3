`timescale 1ns/1ps

// the bench works in blocking assignments, away from the edges of the design
/* verilator lint_off BLKSEQ */

module scan_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_INVERTING, written from the chain report
  `include "scan_chains.svh"

  localparam realtime PERIOD = 5.0;
  localparam logic [15:0] POWER_CTRL = 16'h0010;
  localparam logic [15:0] POWER_STATUS = 16'h0014;
  localparam logic [2:0] STATE_ON = 3'd4;
  localparam int OKAY = 0;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > length)
        length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  // the stream into every chain: 0011 repeated past the longest chain, zeros until every chain
  // has flushed it, one walking one, and zeros until it has left every chain
  localparam int SPAN = longest() + 8;
  localparam int WALK_AT = 2 * SPAN + 1;
  localparam int CYCLES = 3 * SPAN + 1;

  function automatic logic stream(input int cycle);
    if (cycle <= SPAN)
      return 1'((cycle - 1) / 2);
    return cycle == WALK_AT;
  endfunction

  logic clk = 1'b0;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [36:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [5:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic pwr_sw_req;
  logic pwr_sw_good;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // both clocks at the shift period, in phase, so every chain moves on the same edges
  always #(PERIOD / 2.0) clk = ~clk;
  assign hclk = clk;

  // The shift constraints bound scan_en to 680 ps from the clock's edge at its pin and give it no
  // hold check, so the bench, as the chip must, changes it at least SCAN_EN_SETUP before a rising
  // edge and no sooner than SCAN_EN_HOLD after one (over the clock tree's largest insertion, 0.35 ns
  // at the slow corner, and the registers' hold window). +scan_en_at_edge breaks the rule once.
  localparam realtime SCAN_EN_SETUP = 0.68;
  localparam realtime SCAN_EN_HOLD = 0.5;
  realtime last_rise = -1.0e9;
  realtime scan_en_change = -1.0e9;
  int scan_en_misses = 0;
  always @(posedge clk) begin
    if ($realtime - scan_en_change < SCAN_EN_SETUP) begin
      $error("scan_en changed %0.3f ns before a clock edge, under %0.2f ns", $realtime - scan_en_change,
             SCAN_EN_SETUP);
      scan_en_misses++;
    end
    last_rise = $realtime;
  end
  always @(scan_en) begin
    scan_en_change = $realtime;
    if ($realtime - last_rise < SCAN_EN_HOLD) begin
      $error("scan_en changed %0.3f ns after a clock edge, under %0.2f ns", $realtime - last_rise,
             SCAN_EN_HOLD);
      scan_en_misses++;
    end
  end

  otx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_good(pwr_sw_good),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  otx_tb_ahb ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp)
  );

  otx_tb_power power (
    .hclk(hclk),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_good(pwr_sw_good)
  );

  task automatic after_edge(input int cycles);
    repeat (cycles) @(posedge clk);
    #(PERIOD / 10.0);
  endtask

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int found [CHAINS];
  logic baseline [CHAINS];
  int failures = 0;
  int power_lost = 0;

  initial begin
    logic [31:0] rdata;
    int response;
    logic [2:0] state;

    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    after_edge(20);
    rst_n = 1'b1;
    hresetn = 1'b1;
    after_edge(40);

    // upper region on, so that its clamps are open
    ahb.access(1'b1, POWER_CTRL, 32'h1, 3'd2, rdata, response);
    if (response != OKAY) begin
      $error("POWER_CTRL write answered %0d", response);
      $finish;
    end
    state = 3'bx;
    for (int poll = 0; poll < 200 && state !== STATE_ON; poll++) begin
      ahb.access(1'b0, POWER_STATUS, 32'h0, 3'd2, rdata, response);
      state = rdata[2:0];
      after_edge(4);
    end
    if (state !== STATE_ON) begin
      $error("the region did not come on, POWER_STATUS state %b", state);
      $finish;
    end
    $display("scan: region on at %0t", $realtime);

    // shift the stream into every chain at once
    scan_mode = 1'b1;
    after_edge(4);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      found[chain] = 0;
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      scan_in = {CHAINS{stream(cycle)}};
      @(posedge clk);
      @(negedge clk);
      if ((pwr_sw_req !== 1'b1 || pwr_sw_good !== 1'b1) && power_lost == 0) begin
        $error("cycle %0d: pwr_sw_req %b, pwr_sw_good %b while shifting", cycle, pwr_sw_req, pwr_sw_good);
        power_lost = cycle;
        failures++;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out[chain] ^ CHAIN_INVERTING[chain];
        if (cycle == WALK_AT - 1)
          baseline[chain] = scan_out[chain];
        if (cycle >= WALK_AT && found[chain] == 0 && scan_out[chain] !== baseline[chain])
          found[chain] = cycle - WALK_AT + 1;
        if (cycle < CHAIN_LENGTH[chain])
          continue;
        if ($isunknown(scan_out[chain]))
          unknowns[chain]++;
        else if (seen !== stream(cycle - CHAIN_LENGTH[chain] + 1))
          mismatches[chain]++;
      end
    end
    if ($test$plusargs("scan_en_at_edge"))
      @(posedge clk);
    scan_en = 1'b0;
    after_edge(2);
    failures += scan_en_misses;

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = mismatches[chain] == 0 && unknowns[chain] == 0 && found[chain] == CHAIN_LENGTH[chain];
      $display("chain %0d: length %0d found, %0d in the report, %0d mismatches, %0d unknown: %s",
               chain, found[chain], CHAIN_LENGTH[chain], mismatches[chain], unknowns[chain], pass ? "pass" : "fail");
      if (!pass)
        failures++;
    end
    if (failures) begin
      $error("%0d failures", failures);
      $display("SCAN FAIL");
    end else
      $display("SCAN PASS");
    $finish;
  end

endmodule
