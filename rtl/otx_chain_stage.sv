module otx_chain_stage #(
  parameter int WIDTH = 1,
  parameter int INPUTS = 1,
  parameter int STAGES = 1,
  parameter int RESET_BITS = 1
) (
  // verilator lint_off UNUSEDSIGNAL
  // a stage of no registers is a plain OR
  input  logic                         clk,
  input  logic                         rst,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [INPUTS-1:0][WIDTH-1:0] d,
  output logic [WIDTH-1:0]             q
);

  // every input is zero while it carries nothing, so inputs join by OR
  logic [WIDTH-1:0] joined;

  always_comb begin
    joined = '0;
    for (int i = 0; i < INPUTS; i++) begin
      joined = joined | d[i];
    end
  end

  if (STAGES == 0) begin : g_wire
    assign q = joined;
  end else begin : g_pipe

    // low bits (valid flags) are reset; the rest is qualified by them or is
    // flushed with zeros while the sources are held in reset
    if (RESET_BITS > 0) begin : g_flag
      logic [STAGES-1:0][RESET_BITS-1:0] flag_pipe;

      always_ff @(posedge clk) begin
        if (rst) begin
          flag_pipe <= '0;
        end else begin
          flag_pipe[0] <= joined[RESET_BITS-1:0];
          for (int s = 1; s < STAGES; s++) begin
            flag_pipe[s] <= flag_pipe[s-1];
          end
        end
      end

      assign q[RESET_BITS-1:0] = flag_pipe[STAGES-1];
    end

    if (RESET_BITS < WIDTH) begin : g_data
      logic [STAGES-1:0][WIDTH-RESET_BITS-1:0] data_pipe;

      always_ff @(posedge clk) begin
        data_pipe[0] <= joined[WIDTH-1:RESET_BITS];
        for (int s = 1; s < STAGES; s++) begin
          data_pipe[s] <= data_pipe[s-1];
        end
      end

      assign q[WIDTH-1:RESET_BITS] = data_pipe[STAGES-1];
    end
  end

endmodule
