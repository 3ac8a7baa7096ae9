# Scan flop selection

# Flops to swap: every flop of the SCAN_FLOPS masters but those named in
# SCAN_EXCLUDE and the first stages of synchronizers, whose D comes straight
# from an asynchronous port (SCAN_ASYNC_PORTS).
proc scan_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set flop 0
    foreach pattern [setting SCAN_FLOPS] { if {[string match $pattern $master]} { set flop 1 } }
    if {!$flop} continue
    set keep 0
    foreach pattern [setting SCAN_EXCLUDE] { if {[string match $pattern [$inst getName]]} { set keep 1 } }
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
      foreach port [$data getBTerms] {
        if {[$port getName] in [setting SCAN_ASYNC_PORTS]} { set keep 1 }
      }
    }
    if {!$keep} { lappend found $inst }
  }
  return $found
}

# The scan twin of a flop master: SCAN_SWAP gives the part of the name to
# replace, such as {DFFHQN SDFH}.
proc scan_master {master} {
  lassign [setting SCAN_SWAP] from to
  set name [string map [list $from $to] [$master getName]]
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL"} { error "scan: no scan twin $name for [$master getName]" }
  return $twin
}

# Remove cells left driving nothing, back towards their inputs
proc sweep {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs { sweep $input }
}
