# Census of the clock tree and cells

# The clock network is traced from the clock's source port through buffers,
# inverters and clock gates. Its sinks are the register clock pins, the SRAM
# clock pins and, at the top, the slices' clock pins. The arrival at a pin is
# the mean of its early and late rising arrival, as the clock tree step takes
# it. CENSUS_DB is an .odb, or a .def read over CENSUS_LEFS. CENSUS_LEVEL is
# slice or top.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock census: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "FAIL clock census: $message"
  exit 1
}

set db [need CENSUS_DB]
set libs [need CENSUS_LIBS]
set sram [need CENSUS_SRAM]
set out [need CENSUS_OUT]
set level [need CENSUS_LEVEL]
set corner [need CENSUS_CORNER]
set sdc [need CENSUS_SDC]
set spef [need CENSUS_SPEF]
set clock_name [need CENSUS_CLOCK]
if {$level ni {slice top}} { fail "CENSUS_LEVEL is $level, not slice or top" }
set lefs {}
if {[file extension $db] eq ".def"} {
  set lefs [need CENSUS_LEFS]
} elseif {[file extension $db] ne ".odb"} {
  fail "CENSUS_DB $db is neither .odb nor .def"
}
foreach file [concat $libs $lefs [list $db $sdc $spef]] {
  if {![file isfile $file]} { fail "no file $file" }
}

# Read the design
puts "clock census: reading $db"
if {[catch {
  foreach lib $libs { read_liberty $lib }
  if {[llength $lefs]} {
    foreach lef $lefs { read_lef $lef }
    read_def $db
  } else {
    read_db $db
  }
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
} message]} {
  fail $message
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu ** 2} }

# Class each master once
# Block masters are the SRAMs, and at the top the slices. A standard cell
# without Liberty stays other, so it stops the trace and is listed.
set kinds {}
proc kind {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} { return [dict get $::kinds $name] }
  set kind other
  if {$name eq $::sram} {
    set kind sram
  } elseif {[$master isBlock]} {
    set kind slice
  } else {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      } elseif {[get_property $cell is_clock_gate] || [string match ICG* $name]} {
        set kind gate
      } elseif {[get_property $cell is_sequential]} {
        set kind register
      }
    }
  }
  dict set ::kinds $name $kind
  return $kind
}

proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} { fail "no single timing pin for $name" }
  return $pins
}

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no rising clock arrival at [get_full_name $pin] ('$early', '$late')"
  }
  expr {($early + $late) / 2.0}
}

# Find the clock source
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} { fail "no clock $clock_name in $sdc" }
set source [lindex [get_property $clock sources] 0]
if {$source eq "" || ![get_property $source is_port]} { fail "$clock_name has no source port" }
set bterm [$block findBTerm [get_full_name $source]]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "the port [get_full_name $source] has no net" }

# Trace the clock network
# Only the clock input of a clock gate carries the clock on, and a register
# pin that is no clock pin is listed with the other loads.
foreach kind {buffer inverter gate} { dict set tree $kind {} }
set sinks {register {} sram {} slice {}}
set others {}
set nets {}
set front [list [$bterm getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $nets [$net getName]]} continue
  dict set nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [kind [$inst getMaster]]
    switch $kind {
      buffer - inverter - gate {
        if {$kind eq "gate" && ![get_property [sta_pin $iterm] is_clock]} {
          lappend others $iterm
          continue
        }
        dict set tree $kind [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
        }
      }
      register {
        if {[get_property [sta_pin $iterm] is_register_clock]} {
          dict lappend sinks register $iterm
        } else {
          lappend others $iterm
        }
      }
      sram - slice { dict lappend sinks $kind $iterm }
      default { lappend others $iterm }
    }
  }
}
foreach iterm $others {
  puts "clock census: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
    ([[[$iterm getInst] getMaster] getName]) is another load of the clock"
}
if {![llength [dict get $sinks register]]} { fail "$clock_name reaches no register clock pin" }
set macro_kind [expr {$level eq "slice" ? "sram" : "slice"}]
if {![llength [dict get $sinks $macro_kind]]} { fail "$clock_name reaches no $macro_kind clock pin" }
puts "clock census: [dict size $nets] clock nets, [llength [dict get $sinks register]] register clock pins"

# Measure the tree cells
foreach kind {buffer inverter gate} {
  set total 0.0
  foreach inst [dict values [dict get $tree $kind]] { set total [expr {$total + [area [$inst getMaster]]}] }
  dict set tree_area $kind $total
}

# Sum the routed clock wire
# A net without a routed wire would read as length 0, so it fails instead.
set wire_length 0.0
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} { fail "the clock net [$net getName] has no routed wire" }
  set wire_length [expr {$wire_length + double([$wire getLength]) / $dbu}]
}

# Time the sinks
set register_times {}
foreach iterm [dict get $sinks register] { lappend register_times [arrival [sta_pin $iterm]] }
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set macro_pins {}
foreach kind {sram slice} {
  foreach iterm [dict get $sinks $kind] {
    set pin [sta_pin $iterm]
    lappend macro_pins [list $kind [get_full_name $pin] [arrival $pin]]
  }
}
set macro_pins [lsort -index 1 $macro_pins]
set macro_times [lmap entry $macro_pins { lindex $entry 2 }]
set all_times [concat $register_times $macro_times]
set register_latest [tcl::mathfunc::max {*}$register_times]
set spread_macros [expr {$register_latest - [tcl::mathfunc::min {*}$macro_times]}]
set spread_all [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]

# Count the cells
# LVT cells are counted among the standard cells, so fill and taps of that
# flavour stay out of them.
set counts {standard 0 lvt 0 taps 0 fill 0 macros 0}
set areas {standard 0.0 lvt 0.0 taps 0.0 fill 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set group macros
  } elseif {[string match TAPCELL* $name]} {
    set group taps
  } elseif {[string match FILLER* $name]} {
    set group fill
  } else {
    set group standard
  }
  dict incr counts $group
  dict set areas $group [expr {[dict get $areas $group] + [area $master]}]
  if {$group eq "standard" && [string match *_ASAP7_75t_L $name]} {
    dict incr counts lvt
    dict set areas lvt [expr {[dict get $areas lvt] + [area $master]}]
  }
}
if {![dict get $counts standard]} { fail "$db holds no standard cell" }

# Write the report
proc statistics {times} {
  if {![llength $times]} { return [format "%8d %10s %10s %10s" 0 - - -] }
  format "%8d %10.1f %10.1f %10.1f" [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}
set sram_times [lmap entry $macro_pins { if {[lindex $entry 0] ne "sram"} continue; lindex $entry 2 }]
set slice_times [lmap entry $macro_pins { if {[lindex $entry 0] ne "slice"} continue; lindex $entry 2 }]
set lines [list "Clock census of $db ($level) at $corner, clock $clock_name" \
  "Parasitics $spef" \
  "Arrivals are the mean of the early and late rising arrival. Wire length is the sum of dbWire lengths." \
  "" \
  [format "%-28s %8s %10s" "clock tree" cells "area um2"]]
foreach {kind label} {buffer buffers inverter inverters gate "clock gates"} {
  lappend lines [format "%-28s %8d %10.2f" $label [dict size [dict get $tree $kind]] [dict get $tree_area $kind]]
}
lappend lines [format "%-28s %8d" "other loads" [llength $others]] \
  [format "%-28s %8d" "clock nets" [dict size $nets]] \
  [format "%-28s %10.1f" "clock wire length um" $wire_length] \
  "" \
  [format "%-28s %8s %10s %10s %10s" "arrival ps" pins earliest mean latest] \
  [format "%-28s %s" registers [statistics $register_times]] \
  [format "%-28s %s" "SRAM clock pins" [statistics $sram_times]] \
  [format "%-28s %s" "slice clock pins" [statistics $slice_times]] \
  "" \
  [format "%-50s %-6s %10s %10s" "macro clock pin" kind "arrival ps" "lead ps"]
foreach entry $macro_pins {
  lassign $entry kind name time
  lappend lines [format "%-50s %-6s %10.1f %10.1f" $name $kind $time [expr {$register_mean - $time}]]
}
lappend lines "" \
  [format "%-44s %10s" "spread" ps] \
  [format "%-44s %10.1f" "latest register less earliest macro" $spread_macros] \
  [format "%-44s %10.1f" "registers and macros, latest less earliest" $spread_all] \
  "" \
  [format "%-28s %8s %10s" cells cells "area um2"]
foreach {group label} {standard "standard cells" lvt "LVT cells" taps taps fill fill macros macros} {
  lappend lines [format "%-28s %8d %10.2f" $label [dict get $counts $group] [dict get $areas $group]]
}
set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "PASS clock census: [dict size [dict get $tree buffer]] buffers, [llength $macro_pins] macro clock pins"
