# Every macro placed and fixed, inside the core, on the manufacturing grid, apart from the others
source flow/setup.tcl

set core [[::mbd::block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [[::mbd::block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macros $inst
    set name [::mbd::name $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        ::mbd::fail 941 "macro [::mbd::name $inst] is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        ::mbd::fail 942 "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        ::mbd::fail 943 "macro $name is off the manufacturing grid"
    }
}
foreach a $macros {
    set box_a [$a getBBox]
    foreach b $macros {
        if {$a eq $b} continue
        set box_b [$b getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            ::mbd::fail 944 "macros [::mbd::name $a] and [::mbd::name $b] overlap"
        }
    }
}
utl::info FLW 945 "[llength $macros] macros placed"
