# Bad database for scripts/hold_buffers: hold buffers added until they are 12% of the standard-cell area
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set shares [::mbd::cell_shares]
set area [expr {[::mbd::um [$master getWidth]] * [::mbd::um [$master getHeight]]}]
set goal [expr {0.12 * [dict get $shares cell_area] - [dict get $shares hold_area]}]
for {set i 0} {$i * $area < $goal / 0.88} {incr i} {
    odb::dbInst_create $block $master hold[expr {900000 + $i}]
}
