# ORFS configuration of mbd at the 1.1 GHz grade: release 1.0's, with the overrides below
include flow/config.mk

# The grade's own constraint set, whose clk_core runs at 908 ps
export MBD_SDC = constraints_1100mhz/mbd_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 908
