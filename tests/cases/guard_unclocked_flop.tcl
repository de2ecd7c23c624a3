# expect: FLW-0920
# A flop without a clock leaves its endpoint untimed, which must stop the flow
source tests/cases/load_stage.tcl
load_stage 2_floorplan 1
read_sdc build/mbd/results/2_floorplan.sdc
source flow/setup.tcl
set block [::mbd::block]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] guard_flop]
[$flop findITerm D] connect [[$block findBTerm occ_valid] getNet]
::mbd::require_constrained "a guard case"
