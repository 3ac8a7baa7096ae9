# Timing reports of a stage at each corner

proc report_stage {stage} {
  set reports [setting REPORTS]
  set summary {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side kind} {max setup min hold} {
      set file $reports/${stage}_${kind}_$corner.txt
      report_checks -path_delay $side -scenes $corner -group_path_count 20 -format summary -digits 1 > $file
      report_checks -path_delay $side -scenes $corner -group_path_count 3 -fields {slew capacitance fanout} \
        -digits 1 >> $file
      set channel [open $file]
      set text [read $channel]
      close $channel
      # Take the least slack over every path group of the summary
      set worst "none"
      foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9]+\.[0-9])$} $line -> slack] && ($worst eq "none" || $slack < $worst)} {
          set worst $slack
        }
      }
      lappend summary [format "%-6s %-6s %-5s worst slack %s ps" $stage $corner $kind $worst]
    }
  }
  with_output_to_variable tns { report_tns -max -digits 1 }
  with_output_to_variable area { report_design_area }
  lappend summary "$stage [string trim $tns]" "$stage [string trim $area]"
  set channel [open $reports/${stage}_summary.txt w]
  puts $channel [join $summary \n]
  close $channel
  puts [join $summary \n]
}

# Repair slew, load and fanout limits
# The ports in CASE_FREE_PORTS lose their case analysis for the repair. Under
# it the timer gives their nets the slews of a constant, 146 ps where the
# extracted scan enable net had 411 ps, while sign-off holds them to the
# limits in every mode. The constraints are read again afterwards.
proc repair_limits {} {
  set free [setting CASE_FREE_PORTS]
  if {[llength $free]} { unset_case_analysis [get_ports $free] }
  set ::repair_options {}
  hook repair_options
  repair_design {*}$::repair_options
  if {[llength $free]} { read_sdc [setting SDC] }
}

# Count the pins over their slew limit, with CASE_FREE_PORTS free
proc slew_violations {} {
  set free [setting CASE_FREE_PORTS]
  if {[llength $free]} { unset_case_analysis [get_ports $free] }
  with_output_to_variable text { report_check_types -max_slew -violators }
  if {[llength $free]} { read_sdc [setting SDC] }
  regexp -all {\(VIOLATED\)} $text
}

# Repair hold to a margin, with the options of the hold_options hook
proc repair_hold {margin} {
  set ::hold_options {}
  hook hold_options
  repair_timing -hold -hold_margin $margin -max_utilization [setting MAX_UTILIZATION] {*}$::hold_options
}
