module otx_fifo_gated #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic                  empty,
  output logic [COUNT_BITS-1:0] count
);

  // every entry has its own clock gate in place of a hold multiplexer on
  // each bit; a pop may come with the push that fills an empty FIFO
  // (write-through use), and a push into a full one is the user's fault
  wire [DEPTH-1:0][WIDTH-1:0] store;
  logic [POINTER_BITS-1:0]    write_pointer;
  logic [POINTER_BITS-1:0]    read_pointer;
  logic [DEPTH-1:0]           occupancy;
  logic                       pop_done;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    otx_clock_gate u_clock_gate (
      .clk(clk),
      .enable(push && (write_pointer == POINTER_BITS'(entry))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign store[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  // occupancy is a thermometer code that takes a pop one cycle late, so the
  // pop reaches only the read pointer and one flag
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      pop_done <= 1'b0;
    end else begin
      pop_done <= pop;
      case ({push, pop_done})
        2'b10: occupancy <= {occupancy[DEPTH-2:0], 1'b1};
        2'b01: occupancy <= {1'b0, occupancy[DEPTH-1:1]};
        default: occupancy <= occupancy;
      endcase
    end
  end

  always_comb begin
    empty = pop_done ? !occupancy[1] : !occupancy[0];
    count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      count = count + COUNT_BITS'(occupancy[entry]);
    end
    count = count - COUNT_BITS'(pop_done);
  end

  // a plain index would read past the store at depths other than a power of two
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head_data = store[entry];
      end
    end
  end

endmodule
