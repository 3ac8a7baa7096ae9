# Scan chain stitching by location

source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm [setting SCAN_OUTPUT]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Order a chain as a U: up the west half in a serpentine, down the east half,
# so that both ends lie at the south edge where the scan pins are.
proc u_order {flops} {
  set bin [expr {[setting SCAN_ROW_BIN] * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] direction {up down} {
    set rows {}
    foreach entry $side { dict lappend rows [expr {int([lindex $entry 2] / $bin)}] $entry }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$east} { set row [lreverse $row] }
      foreach entry $row { lappend order [lindex $entry 0] }
      set east [expr {!$east}]
    }
  }
  return $order
}

set scan_masters [setting SCAN_SWAP]
set report {}
foreach {clock count first_bit} [setting SCAN_CHAINS] {
  # Scan flops of the clock domain
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match "[lindex $scan_masters 1]*" [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  if {$length > [setting SCAN_MAX_LENGTH]} {
    error "scan: $clock has [llength $flops] flops, so $count chains would be $length long"
  }

  # Cut the domain into stripes of equal count, west to east
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lmap entry [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] { lindex $entry 0 }]
    set order [u_order $stripe]
    set bit [expr {$first_bit + $chain}]

    # Stitch from the scan input port
    set previous [port_net "[setting SCAN_IN]\[$bit\]"]

    # Buffer the scan input port where SCAN_IN_BUFFER names a cell
    # Port buffering comes before the chains exist, so the port would else
    # drive the first flop's scan input straight.
    if {[info exists ::env(SCAN_IN_BUFFER)] && $::env(SCAN_IN_BUFFER) ne ""} {
      set buffered [odb::dbNet_create $block "[setting SCAN_IN]_buffered_$bit"]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_IN_BUFFER)] "scan_in_buffer_$bit"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $buffered
      lassign [centre [lindex $order 0]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set previous $buffered
    }
    foreach inst $order {
      [$inst findITerm [setting SCAN_DATA]] connect $previous
      set previous [output_net $inst]
    }

    # Drive the scan output port through a buffer in place of its tie
    set out_port [$block findBTerm "[setting SCAN_OUT]\[$bit\]"]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      sweep $old
    }
    set out_net [odb::dbNet_create $block "[setting SCAN_OUT]_$bit"]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [setting SCAN_OUT_BUFFER]] "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend report [format "%-10s %-12s %5d  %s .. %s" $clock "chain $bit" [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts "scan: chain $bit on $clock, [llength $order] flops"
  }
}
global_connect

set file [open [setting SCAN_REPORT] w]
puts $file [join $report \n]
close $file
