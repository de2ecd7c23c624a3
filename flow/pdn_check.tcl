# Every supply net reaches its pins on M9 and every instance's supply pins
source flow/setup.tcl

# The platform gives M8 and M9 no resistance, which the grid checks need
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net {VDD VSS} {
    check_power_grid -net $net
}
