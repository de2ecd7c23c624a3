# expect: FLW-0944
# Two ring macros on one site must stop the flow after macro placement
source tests/cases/load_stage.tcl
load_stage 2_2_floorplan_macro
source flow/setup.tcl
set ring [::mbd::ring_macros]
set moved [dict get $ring 0 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[dict get $ring 0 0] getLocation]
$moved setPlacementStatus FIRM
source flow/macros_check.tcl
