# ORFS configuration of mbd at the 1.1 GHz grade: release 1.0's, with the overrides below
include flow/config.mk

# The grade's own constraint set, whose clk_core runs at 908 ps
export MBD_SDC = constraints_1100mhz/mbd_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 908

# Slew repair with 25% in hand. Without release 1.0's second route and its repair on the extracted layout,
# run 016's extraction put 13 pins of one 94-load net up to 328.6 ps at FF (317.7 ps at SS), over the 320 ps
# limit that repair at 15% had left at 272 ps on estimated parasitics.
export SLEW_MARGIN = 25
