source flow/kit.tcl
set corner $::env(VIEWS_CORNER)
read_libraries [list [dict get {SS slow TT typical FF fast} $corner]]
read_db $::env(VIEWS_DB)
read_spef $build/spef/$corner.spef

# write_timing_model counts a port's driving cell into its arcs, the clock port's too (about 25 ps), so the
# model is made without them and the top adds its own drivers
set sdc [open $build/sdc/func_$corner.sdc]
set model_sdc [open $build/work/func_${corner}_model.sdc w]
foreach line [split [read $sdc] \n] {
    if {![string match "set_driving_cell *" $line]} { puts $model_sdc $line }
}
close $sdc
close $model_sdc
read_sdc $build/work/func_${corner}_model.sdc

file mkdir $build/lib
write_timing_model -library_name arno_sda_$corner -cell_name arno_sda $build/lib/arno_sda_$corner.lib
