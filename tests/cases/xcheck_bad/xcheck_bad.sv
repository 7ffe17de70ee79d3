module xcheck_bad_unit (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic [7:0] data,
  output logic [7:0] held,
  output logic       valid
);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= load;
    end
  end

  // held has no reset, so it stays unknown until the first load
  always_ff @(posedge clk) begin
    if (load) begin
      held <= data;
    end
  end

endmodule

module xcheck_bad_tb;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       load = 1'b0;
  logic [7:0] data = 8'h00;
  logic [7:0] held;
  logic       valid;

  xcheck_bad_unit dut (
    .clk(clk),
    .rst(rst),
    .load(load),
    .data(data),
    .held(held),
    .valid(valid)
  );

  always #1 clk = ~clk;

  initial begin
    repeat (3) @(posedge clk);
    rst = 1'b0;
    repeat (20) @(posedge clk);
    if ($isunknown({held, valid})) begin
      $display("xcheck_bad_tb: outputs unknown 20 cycles after reset: held %b valid %b", held, valid);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
