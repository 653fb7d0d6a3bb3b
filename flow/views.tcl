source flow/kit.tcl
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
file mkdir $build/spef

# abstract
write_abstract_lef -bloat_factor 0 $build/arno_sda.lef

# netlists
# fill and tap cells have supply pins only: the timing netlist leaves them out, the LVS netlist keeps them
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $build/arno_sda.v
write_verilog -include_pwr_gnd $build/arno_sda_lvs.v

# extraction
# The tech LEF gives the cuts no resistance, so the vias would extract as shorts. Each cut takes the value that
# the platform's setRC.tcl gives the router's estimate (kOhm there, ohm here). V9 has no value there and carries
# supply only, which is not extracted.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        puts "views: $layer cut resistance [expr {$kohms * 1000.0}] ohm"
    }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# the rules hold one process corner, so the three files carry the same RC and the corners differ in their Liberty only
foreach corner {SS TT FF} {
    write_spef $build/spef/$corner.spef
}
