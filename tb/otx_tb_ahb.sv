`timescale 1ns/1ps

// the testbench works in blocking assignments, away from the edges of the design
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

module otx_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int TIMEOUT = 3;
  localparam int WAIT_LIMIT = 400;

  int errors = 0;
  string first_failure = "";
  bit busy = 1'b0;
  int waits = 0;
  realtime address_time = 0.0;
  realtime done_time = 0.0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  // one slave on the bus, so the bus ready is its own; unknown counts as ready
  assign hready = hreadyout !== 1'b0;

  // the master drives a tenth of a period after each rising edge and samples at the falling edge, never at the edge
  real period = 1.250;
  realtime last_rise = -1.0;

  always @(posedge hclk) begin
    if (last_rise >= 0.0)
      period = $realtime - last_rise;
    last_rise = $realtime;
  end

  function automatic void fail(input string text);
    errors++;
    if (first_failure == "")
      first_failure = text;
    if (errors <= 20)
      $error("ahb: %s", text);
  endfunction

  task automatic next_slot();
    @(posedge hclk);
    #(period / 10.0);
  endtask

  // start in the current cycle if its falling edge, where hready is sampled, is still ahead
  task automatic align();
    if (!($realtime - last_rise > 0.05 * period && $realtime - last_rise < 0.45 * period))
      next_slot();
  endtask

  task automatic go_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // a master in reset drops its transfer and its data, so a slave must have taken hwdata in the data phase
  always @(negedge hresetn) begin
    go_idle();
    hwdata = '0;
  end

  task automatic lock();
    while (busy)
      @(posedge hclk);
    busy = 1'b1;
  endtask

  // address phase: driven now, taken at the first rising edge with hready high
  task automatic address_phase(input bit write, input logic [15:0] address, input logic [2:0] size,
                               output bit taken);
    int count;
    taken = 1'b0;
    if (hresetn !== 1'b1)
      return;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    count = 0;
    forever begin
      @(negedge hclk);
      if (hresetn !== 1'b1)
        return;
      if (hready === 1'b1)
        break;
      if (++count >= WAIT_LIMIT) begin
        fail($sformatf("address phase of 0x%04h never taken", address));
        return;
      end
      next_slot();
    end
    @(posedge hclk);
    address_time = $realtime;
    #(period / 10.0);
    taken = 1'b1;
  endtask

  // data phase, from a slot after the address was taken; ends in the slot after its last rising edge
  task automatic data_phase(input logic [15:0] address, output logic [31:0] rdata, output int response);
    bit error_seen;
    error_seen = 1'b0;
    rdata = '0;
    response = TIMEOUT;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        response = ABORTED;
        break;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1) begin
          if (!error_seen)
            fail($sformatf("ERROR from 0x%04h without its first cycle (hreadyout low)", address));
          response = ERROR;
        end else if (hresp === 1'b0) begin
          if (error_seen)
            fail($sformatf("0x%04h: hresp fell before the ERROR response ended", address));
          response = OKAY;
          rdata = hrdata;
        end else
          fail($sformatf("hresp unknown at the end of an access to 0x%04h", address));
        break;
      end
      if (hreadyout !== 1'b0) begin
        fail($sformatf("hreadyout unknown in an access to 0x%04h", address));
        break;
      end
      if (error_seen)
        fail($sformatf("ERROR response from 0x%04h longer than two cycles", address));
      error_seen = hresp === 1'b1;
      waits++;
      if (waits >= WAIT_LIMIT) begin
        fail($sformatf("no answer from 0x%04h after %0d wait states", address, waits));
        break;
      end
      next_slot();
    end
    @(posedge hclk);
    done_time = $realtime;
    #(period / 10.0);
  endtask

  // one transfer; called a little after a rising edge, it places the address phase at the next edge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input logic [2:0] size, output logic [31:0] rdata, output int response);
    bit taken;
    lock();
    align();
    rdata = '0;
    response = ABORTED;
    address_phase(write, address, size, taken);
    if (taken) begin
      go_idle();
      hwdata = write ? data : $urandom();
      data_phase(address, rdata, response);
      if (response == OKAY && !write && $isunknown(rdata))
        fail($sformatf("hrdata unknown in a read of 0x%04h", address));
    end
    if (response != OKAY && response != ERROR)
      go_idle();
    busy = 1'b0;
  endtask

  // writes back to back, each address phase in the data phase of the one before
  logic [15:0] sequence_address [8];
  logic [31:0] sequence_data [8];
  int sequence_response [8];

  task automatic write_sequence(input int count);
    bit taken;
    logic [31:0] unused;
    lock();
    align();
    for (int i = 0; i < count; i++)
      sequence_response[i] = ABORTED;
    address_phase(1'b1, sequence_address[0], 3'd2, taken);
    for (int i = 0; i < count && taken; i++) begin
      if (i + 1 < count) begin
        hsel = 1'b1;
        haddr = sequence_address[i + 1];
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;
      end else
        go_idle();
      hwdata = sequence_data[i];
      data_phase(sequence_address[i], unused, sequence_response[i]);
      taken = sequence_response[i] == OKAY || sequence_response[i] == ERROR;
    end
    go_idle();
    busy = 1'b0;
  endtask

  // two transfers with the second address phase in the first data phase
  task automatic access_pair(input bit write_a, input logic [15:0] address_a, input logic [31:0] data_a,
                             input bit write_b, input logic [15:0] address_b, input logic [31:0] data_b,
                             output logic [31:0] rdata_a, output int response_a,
                             output logic [31:0] rdata_b, output int response_b);
    bit taken;
    lock();
    align();
    rdata_a = '0;
    rdata_b = '0;
    response_a = ABORTED;
    response_b = ABORTED;
    address_phase(write_a, address_a, 3'd2, taken);
    if (taken) begin
      hsel = 1'b1;
      haddr = address_b;
      htrans = 2'b10;
      hwrite = write_b;
      hwdata = write_a ? data_a : $urandom();
      data_phase(address_a, rdata_a, response_a);
      if (response_a == OKAY || response_a == ERROR) begin
        go_idle();
        hwdata = write_b ? data_b : $urandom();
        data_phase(address_b, rdata_b, response_b);
      end
    end
    go_idle();
    busy = 1'b0;
  endtask

  // an IDLE transfer to this slave, and a transfer meant for another slave; both must pass unnoticed
  task automatic empty_transfers(input logic [15:0] address, input logic [31:0] data);
    lock();
    align();
    for (int kind = 0; kind < 2; kind++) begin
      hsel = kind == 1 ? 1'b0 : 1'b1;
      haddr = address;
      htrans = kind == 1 ? 2'b10 : 2'b00;
      hwrite = 1'b1;
      hsize = 3'd2;
      next_slot();
      go_idle();
      hwdata = data;
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("%s to 0x%04h was answered with hreadyout %b hresp %b", kind == 1 ? "a transfer to another slave" : "an IDLE transfer",
                       address, hreadyout, hresp));
      next_slot();
    end
    busy = 1'b0;
  endtask

endmodule
