# Hand-off timing model and constraints of one mode at one corner
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)

# One corner a session: with several corners loaded, write_timing_model gives every corner's
# model the slow corner's clock-to-output, which hides hold misses at the next level
source flow/scripts/handoff_common.tcl
read_corner_libraries $corner
read_db $::env(HANDOFF_DB)

# Parasitics
read_annotated_spef $::env(HANDOFF_SPEF)

# Constraints, read from the repository root
# The ports' driving cells are held back until the model is written, because
# write_timing_model adds the clock port's driver to every arc. They are set again before the
# constraints are written out, so the block's SDC keeps them.
set ::clock_tree_built 1
set held_drivers {}
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {
  lappend ::held_drivers $args
}
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
# No driving cell in the model's constraints
set model_sdc $out/sdc/ddc_${mode}_$corner.model.sdc
write_sdc $model_sdc
set stream [open $model_sdc r]
set text [read $stream]
close $stream
file delete $model_sdc
if {[string first set_driving_cell $text] >= 0} {
  error "handoff: a driving cell reached the constraints of the $mode model"
}

# Timing model
set start [clock seconds]
write_timing_model -library_name ddc_${mode}_$corner -cell_name ddc $out/lib/ddc_${mode}_$corner.lib
utl::report "handoff: $mode model at $corner written in [expr {[clock seconds] - $start}] s"

# Block constraints
foreach driver $held_drivers {
  ::sta::set_driving_cell {*}$driver
}
write_sdc $out/sdc/ddc_${mode}_$corner.sdc
