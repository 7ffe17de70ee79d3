module otx_lane_bist (
  input  logic         clk,
  input  logic         rst,

  // control
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,

  // test ports of the three wrappers
  output logic         test_en,
  output logic         test_we,
  output logic [7:0]   test_addr,
  output logic         test_data,
  output logic         small_ce,
  output logic         desc_ce,
  input  logic [255:0] ingress_rdata,
  input  logic [127:0] desc_rdata,
  input  logic [255:0] assembly_rdata
);

  // March C-, one element after another over all 256 addresses:
  // up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  // The 64-word memories take part while the address is below 64.
  logic       running;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic [1:0] drain;
  logic       failed;

  logic       pair_element;
  logic       downward;
  logic       read_op;
  logic       write_value;
  logic       read_value;
  logic       last_address;
  logic       step_done;

  assign pair_element = element != 3'd0 && element != 3'd5;
  assign downward = element == 3'd3 || element == 3'd4;
  assign read_op = element != 3'd0 && !second;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign last_address = downward ? address == 8'd0 : address == 8'd255;
  assign step_done = !pair_element || second;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (bist_start) begin
      running <= 1'b1;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (running) begin
      second <= pair_element && !second;
      if (step_done) begin
        if (last_address) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          if (element == 3'd5) begin
            running <= 1'b0;
          end
        end else begin
          address <= downward ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  assign test_en = bist_busy;
  assign test_we = running && !read_op;
  assign test_addr = address;
  assign test_data = write_value;
  assign small_ce = running && address[7:6] == 2'b00;
  assign desc_ce = running;

  // read check, two cycles behind the read
  // The reduction trees hang straight off the SRAM outputs: registering the
  // 640 data bits first would cost more than the whole engine, and the trees
  // are only timed in test.
  logic check_read;
  logic check_value;
  logic check_small;
  logic compare;
  logic compare_value;
  logic compare_small;
  logic ingress_any;
  logic ingress_all;
  logic desc_any;
  logic desc_all;
  logic assembly_any;
  logic assembly_all;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_read <= 1'b0;
      compare <= 1'b0;
    end else begin
      check_read <= running && read_op;
      compare <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= read_value;
    check_small <= address[7:6] == 2'b00;
    compare_value <= check_value;
    compare_small <= check_small;
    ingress_any <= |ingress_rdata;
    ingress_all <= &ingress_rdata;
    desc_any <= |desc_rdata;
    desc_all <= &desc_rdata;
    assembly_any <= |assembly_rdata;
    assembly_all <= &assembly_rdata;
  end

  always_comb begin
    if (compare_value) begin
      mismatch = !desc_all || (compare_small && (!ingress_all || !assembly_all));
    end else begin
      mismatch = desc_any || (compare_small && (ingress_any || assembly_any));
    end
    mismatch = mismatch && compare;
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      failed <= 1'b0;
      drain <= '0;
    end else if (bist_start) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      failed <= 1'b0;
      drain <= '0;
    end else if (bist_busy) begin
      failed <= failed || mismatch;
      if (!running) begin
        drain <= drain + 2'd1;
        if (drain == 2'd2) begin
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          bist_fail <= failed || mismatch;
        end
      end
    end
  end

endmodule
