module otx_ingress_store
  import otx_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic                 clk,
  input  logic                 rst,

  // broadcast bus
  input  logic                 bus_valid,
  input  logic [LANE_BITS-1:0] bus_lane,
  input  logic                 bus_first,
  input  logic                 bus_meta,
  input  logic [255:0]         bus_data,
  output logic                 slot_free,

  // reads for flatten, granted when the bus does not write
  input  logic                 read_request,
  input  logic [5:0]           read_addr,
  output logic                 read_grant,

  // stored messages in arrival order
  output logic                 msg_valid,
  output logic [5:0]           msg_base,
  input  logic                 msg_pop,
  output logic                 arrive_valid,
  input  logic                 msg_take,
  input  logic                 slot_release,
  output logic                 store_empty,

  // ingress SRAM
  output logic                 ingress_ce,
  output logic                 ingress_we,
  output logic [5:0]           ingress_addr,
  output logic [255:0]         ingress_wdata
);

  localparam logic [5:0] LAST_BASE = 6'(5 * (SLOTS - 1));

  logic       hit;
  logic       alloc;
  logic       meta_write;
  logic [5:0] alloc_base;
  logic [5:0] current_base;
  logic [5:0] write_ptr;
  logic [5:0] write_addr;
  logic [3:0] used;
  logic [3:0] used_next;
  logic [3:0] ready;
  logic [13:0] header;
  logic [13:0] header_next;
  logic [15:0] block_length;

  function automatic logic [5:0] next_base(input logic [5:0] value);
    return (value == LAST_BASE) ? 6'd0 : value + 6'd5;
  endfunction

  assign hit = bus_valid && (bus_lane == LANE_BITS'(LANE_ID));
  assign alloc = hit && bus_first;
  assign meta_write = hit && bus_meta;

  // write address
  always_comb begin
    if (bus_meta) begin
      write_addr = current_base;
    end else if (bus_first) begin
      write_addr = alloc_base + 6'd1;
    end else begin
      write_addr = write_ptr;
    end
  end

  // template number, its range check and the group position, taken from the first beat
  assign block_length = bus_data[15:0];

  always_comb begin
    header_next[13] = bus_data[31:21] != '0;
    header_next[12:8] = bus_data[20:16];
    if (block_length > 16'd247) begin
      header_next[7:0] = 8'd255;
    end else begin
      header_next[7:0] = block_length[7:0] + 8'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      header <= header_next;
    end
  end

  // SRAM port, the bus write wins
  assign ingress_ce = hit || read_request;
  assign ingress_we = hit;
  assign ingress_addr = hit ? write_addr : read_addr;
  assign read_grant = read_request && !hit;

  always_comb begin
    ingress_wdata = bus_data;
    if (bus_meta) begin
      ingress_wdata[58:45] = header;
    end
  end

  // slot ring
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_base <= '0;
      current_base <= '0;
      write_ptr <= '0;
      msg_base <= '0;
    end else begin
      if (alloc) begin
        alloc_base <= next_base(alloc_base);
        current_base <= alloc_base;
        write_ptr <= alloc_base + 6'd2;
      end else if (hit && !bus_meta) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (msg_pop || msg_take) begin
        msg_base <= next_base(msg_base);
      end
    end
  end

  // occupancy
  always_comb begin
    used_next = used;
    if (alloc && !slot_release) begin
      used_next = used + 4'd1;
    end else if (!alloc && slot_release) begin
      used_next = used - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      ready <= '0;
      slot_free <= 1'b0;
    end else begin
      used <= used_next;
      // a message taken as it arrives is never counted as ready
      if (meta_write && !msg_take && !msg_pop) begin
        ready <= ready + 4'd1;
      end else if (!meta_write && msg_pop) begin
        ready <= ready - 4'd1;
      end
      slot_free <= used_next <= 4'(SLOTS - SLOT_FREE_MIN);
    end
  end

  assign msg_valid = ready != '0;
  assign arrive_valid = meta_write;
  assign store_empty = used == '0;

endmodule
