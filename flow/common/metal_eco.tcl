# Metal-only change on the released routed database

set ::clock_tree_built 1
set slow_libs $::env(LIBS)
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/timing.tcl

set reports [setting REPORTS]
file mkdir $reports
set block [ord::get_db_block]
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] [setting ROUTE_ADJUSTMENT]

# Time the released layout
extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
set spef [file rootname [setting STAGE_OUT]].spef
write_spef $spef
foreach scene [sta::scenes] { read_spef -corner [$scene name] $spef }
read_sdc [setting SDC]
report_stage eco_before

# Dump the routed netlist for the patch
# Fill and taps hold no signal pin and are left out. A macro's pins and the
# ports carry their places, since a macro's pins lie far from its centre.
set dump [file join $reports eco_routed.tsv]
set channel [open $dump w]
puts $channel [join [list U [$block getDbUnitsPerMicron]] \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  set box [$inst getBBox]
  puts $channel [join [list I [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box dx] [$box dy]] \t]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set fields [list P [$inst getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
    if {[$master isBlock]} {
      set pin_box [$iterm getBBox]
      lappend fields [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    puts $channel [join $fields \t]
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set net [$port getNet]
  set fields [list B [$port getName] [expr {$net eq "NULL" ? "" : [$net getName]}] [string tolower [$port getIoType]]]
  set port_box [$port getBBox]
  lappend fields [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  puts $channel [join $fields \t]
}
close $channel

# Work out the patch onto the spare cells
set edits [file join $reports eco_edits.tcl]
exec python3 [file join [setting FLOW_COMMON] eco_patch.py] --routed $dump --changed [setting ECO_NETLIST] \
  --liberty {*}$slow_libs --hold {*}[setting ECO_HOLD] --ignore "[setting SCAN_OUT]*" --tcl $edits --report $reports/eco_patch.txt \
  >@ stdout 2>@ stderr

# Apply it
# Every pin is taken off its net and put on the new one by name, so that no
# instance is added, moved, resized or removed.
proc eco_connect {instance pin net_name} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} { error "eco: no instance $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $instance/$pin" }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }

  # Lift don't-touch on the spare, its tie net and the new net for the edit
  set held {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }
}

proc eco_rename {instance name} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} { error "eco: no instance $instance" }
  $inst setDoNotTouch 0
  if {![$inst rename $name]} { error "eco: cannot rename $instance to $name" }
  puts "eco: $instance is now $name"
}

global_route -start_incremental
source $edits

# Take the wires off every changed net and route them again
set routed 0
foreach name $::eco_changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net setDoNotTouch $dont_touch
  incr routed
}
puts "eco: $routed nets to route again"
global_route -end_incremental -congestion_report_file $reports/metal_eco_congestion.rpt

set ::route_options {}
hook route_options
detailed_route -output_drc $reports/metal_eco_drc.rpt -bottom_routing_layer [setting ROUTE_BOTTOM] \
  -top_routing_layer [setting ROUTE_TOP] -verbose 1 {*}$::route_options
set channel [open $reports/metal_eco_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers} { error "eco: $markers markers left, see $reports/metal_eco_drc.rpt" }

# Time the result
extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
write_spef $spef
foreach scene [sta::scenes] { read_spef -corner [$scene name] $spef }
read_sdc [setting SDC]
report_stage eco_after

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
