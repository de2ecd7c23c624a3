# mbd functional mode: clk_core at 1.0 ns, clk_fab at 2.5 ns
set mbd_mode func
source [file join [file dirname [info script]] mbd_common.sdc]
