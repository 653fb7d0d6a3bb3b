# bad input for scripts/check_layout: a copy of the database with plain cells swapped to their SLVT twins
# until SLVT makes up 40% of the counted cells (the limit is 28%); dont-touch instances (the scan-enable delay
# buffers, the SRAM clock buffers) are left, since the database refuses a new master for them (ODB-0368)
# env: CASE_IN database to damage, CASE_OUT where the damaged copy goes
read_db $::env(CASE_IN)
set db [ord::get_db]
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE"} { lappend cells [list $inst $name] }
}
set slvt [llength [lsearch -all -glob [lmap cell $cells {lindex $cell 1}] *_ASAP7_75t_SL]]
set target [expr {int(0.40 * [llength $cells])}]
foreach cell $cells {
    if {$slvt >= $target} break
    lassign $cell inst name
    if {[$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slvt
}
puts "slvt_swap: $slvt of [llength $cells] CORE cells on SLVT masters"
write_db $::env(CASE_OUT)
