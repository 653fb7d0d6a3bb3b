# fill every row gap, join the new cells to the grid, and write the final database and DEF
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
source flow/supplies.tcl
load_stage $build/5_7_eco_hold.odb {slow fast} 1
set reports $build/reports
file mkdir $reports

# plain fillers only: decap cells added after routing can break spacing to the wires
# the filler placer matches each gap's threshold implant, so every flavor in use needs its own filler
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
connect_supplies

# Verilog keeps instances and nets in one namespace, so a net named like an instance gets a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
puts "nets renamed: $renamed"

# the database and DEF are written before any extraction, which would drop the router's patches
save_stage 6_final
write_def $build/6_final.def

# a placement estimate only; sign-off extracts the routed wires
estimate_parasitics -placement
report_stage 6_summary.rpt
