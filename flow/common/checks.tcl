# Stage checks

set block [ord::get_db_block]
set faults {}

# Check the endpoints
set report [setting CHECK_REPORT]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set file [open $report]
set lines [split [string trim [read $file]] \n]
close $file

# Leave out the spare flops, whose clock pins are tied on purpose
set unconstrained {}
set group {}
foreach line [concat $lines [list "Warning: end"]] {
  if {[string match Warning:* $line]} {
    if {[llength $group] > 1} { lappend unconstrained {*}$group }
    set group [list $line]
  } elseif {![string match spare_* [string trim $line]] && [string trim $line] ne ""} {
    lappend group $line
  }
}
if {[llength $unconstrained]} { lappend faults "unconstrained timing, see $report" }

# Check the macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend faults "macro $name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend faults "macro $name is off the manufacturing grid" }
  if {[$inst getOrient] ni [setting MACRO_ORIENTS]} { lappend faults "macro $name is turned [$inst getOrient]" }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# Check the supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net [setting SUPPLY_NETS] {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "supply $net: $message" }
}

if {[llength $faults]} {
  puts "checks: [llength $faults] faults"
  foreach fault [lrange $faults 0 49] { puts "checks: $fault" }
  error "checks failed"
}
puts "checks: timing constrained, [llength $macros] macros legal, supplies connected"
