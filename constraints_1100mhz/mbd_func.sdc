# mbd at 1.1 GHz, functional mode: clk_core at 908 ps, clk_fab at 2.5 ns
set mbd_mode func
source [file join [file dirname [info script]] mbd_common.sdc]
