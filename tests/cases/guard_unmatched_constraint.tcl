# expect: FLW-0902
# A constraint on a port that the design lacks must stop the flow where it reads the SDC
source tests/cases/load_stage.tcl
load_stage 1_synth 1
set ::env(MBD_SDC) tests/cases/unmatched_port.sdc
read_sdc flow/flow.sdc
