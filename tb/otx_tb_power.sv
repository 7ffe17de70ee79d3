`timescale 1ns/1ps

// the testbench works in blocking assignments, away from the edges of the design
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module otx_tb_power (
  input  logic hclk,
  input  logic pwr_sw_req,
  output logic pwr_sw_good
);

  int errors = 0;
  string first_failure = "";

  // delays of the switch in hclk cycles
  int rise_min = 20;
  int rise_max = 60;
  int fall_min = 20;
  int fall_max = 60;

  int req_rises = 0;
  int req_falls = 0;
  int faults = 0;
  bit fault_request = 1'b0;
  bit fault_held = 1'b0;
  int drop_after_rise = -1;
  realtime good_changed = 0.0;
  realtime req_fell = 0.0;
  bit good_high_since_req_fell = 1'b0;

  // shortest time from a fall of good to the next rise of the request, set by the bench from the clock periods
  real request_wait_ns = 0.0;
  realtime good_fell = -1.0;
  real request_after_fall = -1.0;

  bit req_seen = 1'b0;
  int countdown = -1;
  int since_rise = 0;

  initial pwr_sw_good = 1'b0;

  function automatic void fail(input string text);
    errors++;
    if (first_failure == "")
      first_failure = text;
    if (errors <= 20)
      $error("power: %s", text);
  endfunction

  function automatic void set_good(input bit level);
    pwr_sw_good = level;
    good_changed = $realtime;
    if (!level) begin
      good_high_since_req_fell = 1'b0;
      good_fell = $realtime;
    end
  endfunction

  always @(posedge pwr_sw_req)
    if (pwr_sw_req === 1'b1 && !pwr_sw_good && good_fell >= 0.0) begin
      request_after_fall = $realtime - good_fell;
      if (request_after_fall < request_wait_ns - 0.001)
        fail($sformatf("pwr_sw_req rose %0.3f ns after pwr_sw_good fell, sooner than the wait in OFF allows (%0.3f ns)",
                       request_after_fall, request_wait_ns));
    end

  // the switch acts at the falling edge, away from the design's edge; an unknown request counts as low
  always @(negedge hclk) begin
    bit req;
    req = pwr_sw_req === 1'b1;
    if (req && !req_seen) begin
      req_rises++;
      if (pwr_sw_good)
        fail("pwr_sw_req rose while pwr_sw_good was still high from before");
    end
    if (!req && req_seen) begin
      req_falls++;
      req_fell = $realtime;
      good_high_since_req_fell = pwr_sw_good;
    end
    req_seen = req;

    since_rise = pwr_sw_good ? since_rise + 1 : 0;
    if (pwr_sw_good && drop_after_rise >= 0 && since_rise > drop_after_rise) begin
      drop_after_rise = -1;
      fault_request = 1'b1;
    end

    if (fault_request) begin
      fault_request = 1'b0;
      if (pwr_sw_good) begin
        faults++;
        set_good(1'b0);
      end
      fault_held = 1'b1;
      countdown = -1;
    end else if (fault_held) begin
      if (!req)
        fault_held = 1'b0;
    end else if (req != pwr_sw_good) begin
      if (countdown < 0)
        countdown = req ? $urandom_range(rise_max, rise_min) : $urandom_range(fall_max, fall_min);
      else if (countdown == 0) begin
        set_good(req);
        countdown = -1;
      end else
        countdown--;
    end else
      countdown = -1;
  end

  // good falls on its own and stays low until the request has fallen
  task automatic fault();
    fault_request = 1'b1;
    while (fault_request)
      @(negedge hclk);
  endtask

endmodule
