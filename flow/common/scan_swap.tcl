# Scan flop swap

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]

# Find or make the scan enable net
set enable_port [$block findBTerm [setting SCAN_ENABLE]]
if {$enable_port eq "NULL"} { error "scan: no port [setting SCAN_ENABLE]" }
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block [setting SCAN_ENABLE]]
  $enable_port connect $enable
}

# Swap each flop for its scan twin under the same name
# The scan input stays open until the chains are stitched after placement.
set swapped 0
foreach inst [scan_candidates $block] {
  set name [$inst getName]
  set master [$inst getMaster]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [scan_master $master] $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SE] connect $enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"

hook scan_swap

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
