# expect: PSM-0069
# A tap cell half a row off its rails has unconnected supply pins, which must stop the flow
source tests/cases/load_stage.tcl
load_stage 2_floorplan
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 135}]
        break
    }
}
source flow/pdn_check.tcl
