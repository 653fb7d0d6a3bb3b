# bad input for scripts/check_clock_tree: a copy of the database in which one leaf buffer of the clk tree is
# swapped to the weakest buffer, so that its output and the register clock pins behind it slew past the limit
# env: CASE_IN database to damage, CASE_OUT where the damaged copy goes
read_db $::env(CASE_IN)
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_clk$} [$inst getName]]} { lappend leaves [$inst getName] }
}
if {![llength $leaves]} { error "weak_clock_leaf: no leaf buffer clkbuf_leaf_*_clk found" }
set name [lindex [lsort -dictionary $leaves] 0]
set inst [[ord::get_db_block] findInst $name]
set was [[$inst getMaster] getName]
$inst swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
puts "weak_clock_leaf: $name $was -> HB1xp67_ASAP7_75t_L"
write_db $::env(CASE_OUT)
