# mbd at 1.1 GHz, scan shift mode: both clocks at 10 ns, scan_en and test_mode high
set mbd_mode shift
source [file join [file dirname [info script]] mbd_common.sdc]
