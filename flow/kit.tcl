set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set srams {fakeram_256x128 fakeram7_256x32}

suppress_message STA 1212

proc read_kit {} {
    global platform srams
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach sram $srams {
        read_lef $platform/lef/$sram.lef
    }
    read_libraries
}

# Liberty by corner. Placement reads the slow corner only; from the clock tree on, the slow corner repairs setup
# and the fast one hold. The SRAMs have one view, which serves both corners, with the SDC's wider derate.
proc read_libraries {{corners {slow}}} {
    global platform srams
    set tags {slow SS fast FF typical TT}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set tag [dict get $tags $corner]
        foreach vt {LVT RVT SLVT} {
            # the dates of the platform's own library lists; one later SIMPLE RVT FF file stands beside them
            foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
                set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
                if {[llength $found] != 1} {
                    error "expected one $group $vt $tag library, found [llength $found]"
                }
                read_liberty {*}$option [lindex $found 0]
            }
        }
        foreach sram $srams {
            read_liberty {*}$option $platform/lib/NLDM/$sram.lib
        }
    }
}

proc set_kit_rules {} {
    global platform
    source $platform/setRC.tcl
    # the platform gives M8 and M9 no resistance, which stops power analysis (PSM-0021); values of the extraction rules
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_dont_use $::env(DONT_USE_CELLS)
    # synthesis maps no scan flop, but the repairs may size those that scan insertion swapped in
    unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
}

# after the clock tree the SDC's port budgets count from the registers' mean clock arrival
proc load_stage {odb {corners {slow}} {tree_built 0}} {
    set ::clock_tree_built $tree_built
    set ::corners $corners
    read_libraries $corners
    read_db $odb
    read_constraints
    set_kit_rules
}

# the placement check reads the log between these lines, where every warning is a constraint that matched nothing
proc read_constraints {} {
    puts "sdc read: begin constraints/func.sdc"
    read_sdc constraints/func.sdc
    puts "sdc read: end"
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    puts "saved $build/$name.odb"
}

# scan insertion lives in flow/scan_insert.tcl, which reads ::scan_step: swap after the floorplan, stitch after global placement
proc scan_step {step} {
    set script flow/scan_insert.tcl
    if {![file exists $script]} {
        if {$::env(SCAN_REQUIRED)} { error "$script is tracked but missing" }
        puts "scan: $script is not in the checkout yet, $step not done"
        return
    }
    set ::scan_step $step
    uplevel #0 [list source $script]
}
