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
