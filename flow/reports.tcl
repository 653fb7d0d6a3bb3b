# stage summaries: worst setup and hold slack at each corner, total negative slack, cell counts, and the
# worst paths; vt_share.tcl gives the counts
proc report_stage {file} {
    global reports
    set out [open $reports/$file w]
    foreach corner $::corners {
        puts $out [format "%s wns_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
        puts $out [format "%s whs_ps %.1f" $corner [sta::worst_slack -corner $corner -min]]
    }
    puts $out [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    lassign [vt_counts] slvt cells
    puts $out "slvt_cells $slvt"
    puts $out "std_cells $cells"
    close $out
    puts "[file rootname $file]: [string map {\n {, }} [exec cat $reports/$file]]"
}

proc report_stage_paths {stage} {
    global reports
    report_clock_skew > $reports/${stage}_clock_skew.rpt
    report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/${stage}_hold.rpt
}
