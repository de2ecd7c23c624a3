# Bad database for scripts/vt_share: LVT and RVT cells swapped to their SLVT twins until 30% are SLVT
set db [ord::get_db]
set shares [::mbd::cell_shares]
set needed [expr {int(0.30 * [dict get $shares cells]) - [dict get $shares slvt]}]
foreach inst [[ord::get_db_block] getInsts] {
    if {$needed <= 0} break
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*)_(L|R)$} [$master getName] -> stem]} continue
    set twin [$db findMaster ${stem}_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr needed -1
    }
}
