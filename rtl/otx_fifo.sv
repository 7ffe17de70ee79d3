module otx_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_BITS = $clog2(DEPTH + 4),
  localparam int COLUMNS = (DEPTH % 8 == 0) ? 8 : 1,
  localparam int ROWS = DEPTH / COLUMNS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic                  empty,
  output logic [COUNT_BITS-1:0] count
);

  // two registered entries stand in front of the store and are refilled on
  // a decision taken from registers, so a pop moves only those two; the
  // FIFO holds DEPTH + 3 entries, a push into a full store is the user's
  // fault, and a pop of an empty FIFO does nothing
  // The store is read into a landing register first, so the wide read never
  // meets the pop in one cycle. An entry reaches the head three cycles after
  // its push.
  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [ROWS-1:0]             read_row;
  logic [COLUMNS-1:0]          read_column;
  logic [WIDTH-1:0]            store_head;
  logic [COUNT_BITS-1:0]       store_count;
  logic                        store_read;
  logic                        store_filled;
  logic                        pushed;
  logic                        read_done;
  logic                        store_single;
  logic [1:0][WIDTH-1:0]       front;
  logic [1:0]                  front_count;
  logic                        take;
  logic [WIDTH-1:0]            landing;
  logic                        landing_valid;
  logic                        landing_moves;

  always_comb begin
    // the read position is a one-hot row and column, which makes the read a
    // flat AND-OR instead of a deep multiplexer
    store_head = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (read_row[row] && read_column[column]) begin
          store_head = store_head | store[row * COLUMNS + column];
        end
      end
    end

    store_read = store_filled && (!landing_valid || (front_count != 2'd2));
    take = pop && (front_count != 2'd0);
    landing_moves = landing_valid && ((front_count != 2'd2) || take);
    head_data = front[0];
    empty = (front_count == 2'd0);
    // the store count takes its events a cycle late, off the read decision
    store_single = (store_count + COUNT_BITS'(pushed) - COUNT_BITS'(read_done)) == COUNT_BITS'(1);
    count = store_count + COUNT_BITS'(pushed) - COUNT_BITS'(read_done) + COUNT_BITS'(landing_valid)
            + COUNT_BITS'(front_count);
  end

  // store
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && (write_pointer == POINTER_BITS'(entry))) begin
        store[entry] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      store_count <= '0;
      pushed <= 1'b0;
      read_done <= 1'b0;
      store_filled <= 1'b0;
      read_row <= ROWS'(1);
      read_column <= COLUMNS'(1);
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      pushed <= push;
      read_done <= store_read;
      store_count <= store_count + COUNT_BITS'(pushed) - COUNT_BITS'(read_done);
      if (push) begin
        store_filled <= 1'b1;
      end else if (store_read) begin
        store_filled <= !store_single;
      end
      if (store_read) begin
        read_column <= (read_column << 1) | (read_column >> (COLUMNS - 1));
        if (read_column[COLUMNS-1]) begin
          read_row <= (read_row << 1) | (read_row >> (ROWS - 1));
        end
      end
    end
  end

  // landing and front entries
  always_ff @(posedge clk) begin
    if (rst) begin
      landing_valid <= 1'b0;
      front_count <= '0;
    end else begin
      if (store_read) begin
        landing_valid <= 1'b1;
      end else if (landing_moves) begin
        landing_valid <= 1'b0;
      end
      front_count <= front_count + 2'(landing_moves) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      landing <= store_head;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      front[0] <= (front_count == 2'd1) ? landing : front[1];
      front[1] <= landing;
    end else begin
      if (front_count == 2'd0) begin
        front[0] <= landing;
      end
      if (front_count == 2'd1) begin
        front[1] <= landing;
      end
    end
  end

endmodule
