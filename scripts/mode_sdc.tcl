# Constraints of one mode on the routed design

# Read the settings
foreach {name variable} {
  SIGNOFF_MODE mode CORE_PERIOD core_period MODE_LIBS libs MODE_DB database MODE_SPEF spef MODE_SDC sdc MODE_OUT out
} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL mode constraints: $name is not set"
    exit 1
  }
  set $variable $::env($name)
}

if {![string is double -strict $core_period]} {
  puts "FAIL mode constraints: CORE_PERIOD is '$core_period', not a period in ps"
  exit 1
}

# Check that every input exists
foreach file [concat $libs [list $database $spef $sdc]] {
  if {![file readable $file]} {
    puts "FAIL mode constraints: missing $file"
    exit 1
  }
}

if {[catch {
  # Read the routed design with its parasitics
  puts "mode constraints: reading $database"
  foreach lib $libs { read_liberty $lib }
  read_db $database
  read_spef $spef

  # Read the constraints as the sign-off does, behind the clock tree. The
  # constraints take clk_core's functional period from CORE_PERIOD.
  puts "mode constraints: reading $sdc in the mode $mode with CORE_PERIOD $core_period ps"
  set ::clock_tree_built 1
  read_sdc $sdc
  file mkdir [file dirname $out]
  write_sdc $out
} message]} {
  puts $message
  puts "FAIL mode constraints: the timer stopped: [lindex [split $message \n] 0]"
  exit 1
}

# Report what the mode holds
set clocks [lmap clock [all_clocks] { format "%s %g" [get_name $clock] [get_property $clock period] }]
if {![llength $clocks]} {
  puts "FAIL mode constraints: $sdc makes no clock in the mode $mode"
  exit 1
}
puts "mode constraints: $mode clocks [join $clocks {, }] written to $out"

# Check that the functional clk_core took CORE_PERIOD
if {$mode eq "func"} {
  set core [get_clocks -quiet clk_core]
  if {![llength $core]} {
    puts "FAIL mode constraints: $sdc makes no clk_core in the mode func"
    exit 1
  }
  set period [get_property $core period]
  if {abs($period - $core_period) > 0.001} {
    puts "FAIL mode constraints: clk_core has the period [format %g $period], not CORE_PERIOD $core_period"
    file delete $out
    exit 1
  }
}
puts "PASS mode constraints: $mode"
