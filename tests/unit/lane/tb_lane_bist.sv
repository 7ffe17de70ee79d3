module tb_lane_bist;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic         bist_start = 1'b0;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic         test_en;
  logic         test_we;
  logic [7:0]   test_addr;
  logic         test_data;
  logic         small_ce;
  logic         desc_ce;
  logic [255:0] ingress_rdata;
  logic [127:0] desc_rdata;
  logic [255:0] assembly_rdata;

  otx_lane_bist u_bist (
    .clk(clk),
    .rst(rst),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_en(test_en),
    .test_we(test_we),
    .test_addr(test_addr),
    .test_data(test_data),
    .small_ce(small_ce),
    .desc_ce(desc_ce),
    .ingress_rdata(ingress_rdata),
    .desc_rdata(desc_rdata),
    .assembly_rdata(assembly_rdata)
  );

  // functional ports stay busy with random traffic, which the test port must override
  logic [255:0] noise;

  always @(posedge clk) begin
    noise <= {8{$urandom()}};
  end

  otx_sram_64x256 u_ingress_sram (
    .clk(clk),
    .ce(noise[0]),
    .we(noise[1]),
    .addr(noise[7:2]),
    .wdata(noise),
    .rdata(ingress_rdata),
    .bist_en(test_en),
    .bist_ce(small_ce),
    .bist_we(test_we),
    .bist_addr(test_addr[5:0]),
    .bist_wdata({256{test_data}})
  );

  otx_sram_256x128 u_desc_sram (
    .clk(clk),
    .ce(noise[8]),
    .we(noise[9]),
    .addr(noise[17:10]),
    .wdata(noise[127:0]),
    .rdata(desc_rdata),
    .bist_en(test_en),
    .bist_ce(desc_ce),
    .bist_we(test_we),
    .bist_addr(test_addr),
    .bist_wdata({128{test_data}})
  );

  otx_sram_64x256 u_asm_sram (
    .clk(clk),
    .ce(noise[20]),
    .we(noise[21]),
    .addr(noise[27:22]),
    .wdata(~noise),
    .rdata(assembly_rdata),
    .bist_en(test_en),
    .bist_ce(small_ce),
    .bist_we(test_we),
    .bist_addr(test_addr[5:0]),
    .bist_wdata({256{test_data}})
  );

  int  errors = 0;
  int  writes [3];
  int  reads [3];
  bit  expect_fail;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // test port use and the enable
  always @(posedge clk) begin
    if (!rst) begin
      if (test_en !== bist_busy) begin
        fail("test enable differs from busy");
      end
      if (test_en && small_ce) begin
        if (test_we) begin
          writes[0]++;
        end else begin
          reads[0]++;
        end
      end
      if (test_en && desc_ce) begin
        if (test_we) begin
          writes[1]++;
        end else begin
          reads[1]++;
        end
      end
      if ((small_ce || desc_ce) && !test_en) begin
        fail("test port active while the test is not running");
      end
    end
  end

  task automatic run_test(output int cycles);
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    if (!bist_busy || bist_done || bist_fail) begin
      fail("busy not set, or done and fail not cleared, in the cycle after start");
    end
    cycles = 1;
    while (bist_busy && cycles < 10000) begin
      @(negedge clk);
      cycles++;
      if (bist_done && bist_busy) begin
        fail("done while busy");
      end
    end
    if (!bist_done) begin
      fail("test did not finish");
    end
  endtask

  initial begin
    int cycles;
    expect_fail = $test$plusargs("expect_fail");
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);
    if (bist_busy || bist_done || bist_fail) begin
      fail("status not clear after reset");
    end

    run_test(cycles);
    $display("march over in %0d cycles: %0d small-memory and %0d descriptor writes, %0d and %0d reads",
             cycles, writes[0], writes[1], reads[0], reads[1]);
    if (writes[0] != 5 * 64 || reads[0] != 5 * 64 || writes[1] != 5 * 256 || reads[1] != 5 * 256) begin
      fail("march C- operation count is wrong");
    end
    if (bist_fail !== expect_fail) begin
      fail($sformatf("fail is %b, expected %b", bist_fail, expect_fail));
    end

    // a second run clears the status and gives the same result
    run_test(cycles);
    if (bist_fail !== expect_fail) begin
      fail("second run differs");
    end
    repeat (3) @(posedge clk);
    if (!bist_done || bist_busy) begin
      fail("done not held after the test");
    end

    if (errors == 0) begin
      $display("PASS bist, fail flag %b", bist_fail);
    end else begin
      $display("FAIL bist: %0d errors", errors);
    end
    $finish;
  end

endmodule
