# Picture of a stage

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(STAGE_IN)

# Leave out the supply nets where asked, since a dense grid hides the rest
set options {}
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach control $::env(PICTURE_HIDE) { lappend options -display_option [list $control false] }
}
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}] {*}$options $::env(STAGE_OUT)
