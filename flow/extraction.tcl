# OpenRCX reorders the wire of every net it extracts and drops the router's patches, so each extraction runs
# in a session of its own on a saved database, and this session keeps its wires as routed
proc read_extracted {odb spef} {
    global platform
    file delete $spef
    set script [join [list \
        [list read_db $odb] \
        {define_process_corner -ext_model_index 0 X} \
        [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules] \
        [list write_spef $spef]] \n]
    exec openroad -no_init -exit -threads $::env(FLOW_THREADS) \
        << "if {\[catch {\n$script\n} message\]} { puts stderr \$message; exit 1 }" >@ stdout 2>@ stderr
    if {![file exists $spef]} { error "extraction of $odb wrote no $spef" }
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    # the port budgets count from the registers' mean clock arrival, which moves with the extracted wires
    read_constraints
}
