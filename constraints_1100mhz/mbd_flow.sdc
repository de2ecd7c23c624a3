# mbd at 1.1 GHz as the implementation flow times it: functional clocks with scan_en and test_mode free
set mbd_mode flow
source [file join [file dirname [info script]] mbd_common.sdc]
