# Port budgets as sign-off's timer counts them. Each port delay in the constraints counts from the
# register nearest the mean clock arrival (-reference_pin). For an output, the router's timer takes that
# register's early arrival and credits the clock path it shares with the launching register, where
# sign-off's timer takes its late arrival and credits nothing: on run 014 the flow read the scan outputs
# 45 to 50 ps worse than sign-off, and its ECO stopped on them (runs/015-eco-in-signoff-modes.rst).
# ports_as_signoff re-issues every such delay as a delay from the clock's edge, with the reference's late
# arrival added to -max (sign-off's count, for outputs and inputs alike) and, for -min, the arrival that
# is the harder for hold (early for an input, late for an output). Only for sessions with one corner:
# the arrival is that corner's. Returns the number of delays re-issued.
proc ports_as_signoff {} {
  if {[llength [sta::scenes]] != 1} {
    error "ports_as_signoff: the session times [llength [sta::scenes]] corners; it needs one"
  }
  set written [file join $::env(RESULTS_DIR) ports_as_signoff.[pid].sdc]
  write_sdc $written
  set file [open $written]
  set lines [split [read $file] "\n"]
  close $file
  file delete $written

  set arrivals {}
  set issued 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![string match "*-reference_pin*" $line]} continue
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
            $line -> direction value clock side pin port]} {
      error "ports_as_signoff: can't read the written constraint '$line'"
    }
    if {![dict exists $arrivals $pin]} {
      with_output_to_variable text { report_arrival -digits 4 [get_pins $pin] }
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "ports_as_signoff: no rising arrival of $clock at $pin in '$text'"
      }
      dict set arrivals $pin [list $early $late]
    }
    lassign [dict get $arrivals $pin] early late
    if {$direction eq "input"} {
      set shifted [expr {$value + ($side eq "max" ? $late : $early)}]
      set_input_delay $shifted -clock $clock -$side [get_ports $port]
    } else {
      set shifted [expr {$value - $late}]
      set_output_delay $shifted -clock $clock -$side [get_ports $port]
    }
    incr issued
  }
  if {!$issued} {
    error "ports_as_signoff: the constraints have no port delay with a reference register"
  }
  dict for {pin times} $arrivals {
    puts "ports as sign-off: reference $pin, early [lindex $times 0], late [lindex $times 1]"
  }
  puts "ports as sign-off: $issued port delays from the clock's edge"
  return $issued
}
