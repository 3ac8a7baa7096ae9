# Picture of a stage

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(STAGE_IN)
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}] $::env(STAGE_OUT)
