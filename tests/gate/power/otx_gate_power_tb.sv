`timescale 1ns/1ps

module otx_gate_power_tb;

  localparam logic [15:0] LANE_ENABLE = 16'h0008;

  otx_tb tb ();

  // written for the netlist by scripts/switched_cells.py
  `include "switched.svh"

  int errors = 0;
  string first_failure = "";

  function automatic void fail(input string text);
    errors++;
    if (first_failure == "")
      first_failure = text;
    if (errors <= 20)
      $error("gate: %s", text);
  endfunction

  int min_outputs_off = 10;
  int min_outputs_upper = 10;
  int min_power_ups = 2;
  int power_checks = 1;
  int on_sample_cycles = 32;
  string names_file = "";

  // supply of the switched region, as the switch model sets it
  bit supply_on = 1'b0;
  int power_ups = 0;
  int power_downs = 0;
  realtime off_since = 0.0;
  realtime off_time = 0.0;

  task automatic power_off();
    int known;
    supply_off();
    known = switched_nets_known();
    if (known != 0)
      fail($sformatf("%0d of %0d switched nets are known just after VDD_SW went off", known, SWITCHED_NETS));
  endtask

  task automatic power_on();
    int known;
    supply_on_state();
    known = switched_state_known();
    if (known != 0)
      fail($sformatf("%0d switched registers are known just after VDD_SW came on", known));
    supply_on_release();
  endtask

  initial begin
    power_off();
    forever begin
      wait (tb.pwr_sw_good === 1'b1);
      power_on();
      supply_on = 1'b1;
      power_ups++;
      if (power_downs > 0)
        off_time += $realtime - off_since;
      tb.progress($sformatf("VDD_SW on, %0d switched nets released and every switched register unknown", SWITCHED_NETS));
      wait (tb.pwr_sw_good !== 1'b1);
      power_off();
      supply_on = 1'b0;
      power_downs++;
      off_since = $realtime;
      tb.progress($sformatf("VDD_SW off, %0d switched nets unknown", SWITCHED_NETS));
    end
  end

  // ports: the bench's own four-state check, from the 20th clk cycle after both resets
  longint checked_from = -1;

  initial begin
    wait (tb.rst_n === 1'b1 && tb.hresetn === 1'b1);
    checked_from = tb.cycle + 20;
    tb.xcheck_from = checked_from;
    tb.xcheck = 1'b1;
  end

  // always-on registers: none may turn unknown while the region is off. With the region on, a register may load an
  // unknown from storage that was never written (a FIFO slot that is not valid), which is only noted.
  string names [ALWAYS_ON_REGISTERS];
  bit known [ALWAYS_ON_REGISTERS];
  int unknown_now = 0;
  int turned_unknown_on = 0;
  longint samples = 0;

  initial begin
    int fd;
    int count;
    string line;
    void'($value$plusargs("always_on=%s", names_file));
    void'($value$plusargs("min_outputs_off=%d", min_outputs_off));
    void'($value$plusargs("min_outputs_upper=%d", min_outputs_upper));
    void'($value$plusargs("min_power_ups=%d", min_power_ups));
    void'($value$plusargs("on_sample_cycles=%d", on_sample_cycles));
    void'($value$plusargs("power_checks=%d", power_checks));
    fd = names_file == "" ? 0 : $fopen(names_file, "r");
    count = 0;
    if (fd == 0)
      fail($sformatf("cannot read the names of the always-on registers from '%s' (+always_on=FILE)", names_file));
    else begin
      while (count < ALWAYS_ON_REGISTERS && $fgets(line, fd) > 0) begin
        names[count] = line.substr(0, line.len() - 2);
        count++;
      end
      $fclose(fd);
      if (count != ALWAYS_ON_REGISTERS)
        fail($sformatf("%s holds %0d names, the netlist %0d always-on registers", names_file, count, ALWAYS_ON_REGISTERS));
    end
  end

  function automatic void look(input int index, input logic value);
    if ($isunknown(value)) begin
      unknown_now++;
      if (known[index]) begin
        known[index] = 1'b0;
        if (!supply_on)
          fail($sformatf("always-on register %s turned unknown with VDD_SW off", names[index]));
        else if (++turned_unknown_on <= 10)
          tb.note($sformatf("always-on register %s turned unknown with VDD_SW on", names[index]));
      end
    end else
      known[index] = 1'b1;
  endfunction

  function automatic int sample();
    unknown_now = 0;
    sample_always_on();
    samples++;
    return unknown_now;
  endfunction

  // every cycle while the region is off, every few cycles while it is on
  always @(negedge tb.clk)
    if (checked_from >= 0 && tb.cycle >= checked_from && (!supply_on || tb.cycle % on_sample_cycles == 0))
      void'(sample());

  // LANE_ENABLE as written over the control port; a transfer seen at the falling edge with hready high ends at
  // the next rising edge
  logic [7:0] lane_enable = '0;
  bit data_phase = 1'b0;
  bit data_write = 1'b0;
  logic [15:0] data_address = '0;

  always @(negedge tb.hclk)
    if (tb.hresetn !== 1'b1)
      data_phase = 1'b0;
    else if (tb.hready === 1'b1) begin
      if (data_phase && data_write && data_address == LANE_ENABLE && tb.hresp === 1'b0)
        lane_enable = tb.hwdata[7:0];
      data_phase = tb.hsel === 1'b1 && tb.htrans[1] === 1'b1;
      data_write = tb.hwrite;
      data_address = tb.haddr;
    end

  // egress messages checked by the bench while the region was off, and from the upper lanes alone after a power-up
  // that followed a power-down
  int outputs_seen = 0;
  int outputs_off = 0;
  int outputs_upper = 0;

  always @(negedge tb.clk)
    if (tb.outputs != outputs_seen) begin
      if (!supply_on && power_ups > 0)
        outputs_off += tb.outputs - outputs_seen;
      if (supply_on && power_downs > 0 && (lane_enable & tb.lower_lanes) == 0 && (lane_enable & tb.upper_lanes) != 0)
        outputs_upper += tb.outputs - outputs_seen;
      outputs_seen = tb.outputs;
    end

  final begin
    int left_unknown;
    if (!supply_on && power_downs > 0)
      off_time += $realtime - off_since;
    left_unknown = sample();

    // a run of another test on the netlist (BIST) keeps the bench's own checks alone
    if (!power_checks) begin
      $display("gate: power checks off, the bench's own checks alone");
    end else if (left_unknown != 0) begin
      int shown;
      shown = 0;
      for (int i = 0; i < ALWAYS_ON_REGISTERS && shown < 10; i++)
        if (!known[i]) begin
          $display("unknown at the end: %s", names[i]);
          shown++;
        end
      fail($sformatf("%0d always-on registers are unknown at the end of the run", left_unknown));
    end
    if (power_checks && (power_downs == 0 || power_ups < min_power_ups))
      fail($sformatf("VDD_SW went off %0d times and on %0d times, at least once and %0d times wanted", power_downs, power_ups,
                     min_power_ups));
    if (power_checks && outputs_off < min_outputs_off)
      fail($sformatf("%0d egress messages while VDD_SW was off, fewer than %0d", outputs_off, min_outputs_off));
    if (power_checks && outputs_upper < min_outputs_upper)
      fail($sformatf("%0d egress messages from the upper lanes alone after a power-up, fewer than %0d", outputs_upper,
                     min_outputs_upper));
    $display("gate: %0d switched cells, %0d switched nets, %0d always-on registers sampled %0d times, %0d turned unknown with VDD_SW on",
             SWITCHED_CELLS, SWITCHED_NETS, ALWAYS_ON_REGISTERS, samples, turned_unknown_on);
    $display("gate: VDD_SW off %0d times for %0.1f ns in all, on %0d times; %0d egress messages while off, %0d from the upper lanes alone",
             power_downs, off_time, power_ups, outputs_off, outputs_upper);
    if (errors == 0)
      $display("GATE PASS");
    else
      $display("GATE FAIL: %0d errors, the first: %s", errors, first_failure);
  end

endmodule
