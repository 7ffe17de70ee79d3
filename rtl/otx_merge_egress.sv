module otx_merge_egress
  import otx_pkg::*;
#(
  parameter int DEPTH = OUT_FIFO_DEPTH
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // beat from the join
  input  logic         write,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_keep,
  input  logic         write_last,
  input  logic [4:0]   write_session,
  input  logic         write_abort,
  input  logic         write_upper,

  // egress pins
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [5:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // registered events for the credit and status counts
  output logic         popped,
  output logic         upper_taken,
  output logic         msg_pulse
);

  localparam int ENTRY_BITS = 256 + 6 + 1 + 5 + 1 + 1;

  typedef struct packed {
    logic         upper;
    logic         aborted;
    logic         last;
    logic [4:0]   session;
    logic [5:0]   keep_count;
    logic [255:0] data;
  } entry_t;

  function automatic logic [5:0] keep_count(input logic [31:0] keep);
    logic [32:0] padded;
    padded = {1'b0, keep};
    keep_count = '0;
    for (int i = 0; i < 32; i++) begin
      if (padded[i] && !padded[i+1]) begin
        keep_count = keep_count | 6'(i + 1);
      end
    end
  endfunction

  function automatic logic [31:0] keep_bits(input logic [5:0] count);
    for (int i = 0; i < 32; i++) begin
      keep_bits[i] = (count > 6'(i));
    end
  endfunction

  entry_t                           write_entry;
  entry_t                           stored;
  logic                             fifo_empty;
  logic                             available;
  logic                             load;
  logic                             take;
  logic [255:0]                     next_data;
  logic [31:0]                      next_keep;
  logic                             next_last;
  logic [5:0]                       next_user;
  logic                             next_upper;
  logic                             out_upper;
  logic                             output_clk;

  // keep travels as a count through the FIFO
  always_comb begin
    write_entry.upper = write_upper;
    write_entry.aborted = write_abort;
    write_entry.last = write_last;
    write_entry.session = write_session;
    write_entry.keep_count = keep_count(write_keep);
    write_entry.data = write_data;
  end

  // every beat is written; an empty FIFO also passes it straight to the
  // output register, which then pops the entry in the same cycle
  otx_fifo_gated #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .push(write),
    .push_data(write_entry),
    .pop(take),
    .head_data(stored),
    .empty(fifo_empty),
    // verilator lint_off PINCONNECTEMPTY
    .count()
    // verilator lint_on PINCONNECTEMPTY
  );

  always_comb begin
    available = !fifo_empty || write;
    if (fifo_empty) begin
      next_data = write_data;
      next_keep = write_keep;
      next_last = write_last;
      next_user = {write_abort, write_session};
      next_upper = write_upper;
    end else begin
      next_data = stored.data;
      next_keep = keep_bits(stored.keep_count);
      next_last = stored.last;
      next_user = {stored.aborted, stored.session};
      next_upper = stored.upper;
    end
  end

  // m_axis_tready arrives late in the cycle, so it selects the output
  // register's load and never reaches the clock gate, which is clocked early
  // in the tree; the gate only stops the register while it is empty and
  // nothing waits
  assign load = !m_axis_tvalid || m_axis_tready;
  assign take = load && available;

  otx_clock_gate u_output_clock_gate (
    .clk(clk),
    .enable(m_axis_tvalid || available || rst),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= available;
    end
    if (load) begin
      m_axis_tdata <= next_data;
      m_axis_tkeep <= next_keep;
      m_axis_tlast <= next_last;
      m_axis_tuser <= next_user;
      out_upper <= next_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 1'b0;
      upper_taken <= 1'b0;
      msg_pulse <= 1'b0;
    end else begin
      popped <= take;
      upper_taken <= m_axis_tvalid && m_axis_tready && out_upper;
      msg_pulse <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
