# Test controls by mode, left free in the flow so that shift paths get hold repair
switch $mbd_mode {
    func {
        # Functional operation: the tester holds scan_en low, so every scan flop takes D
        set_case_analysis 0 [get_ports scan_en]
        # Functional operation: test_mode low keeps the reset synchronizers in the reset path
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift: scan_en high, so every scan flop takes SI and every clock gate is open
        set_case_analysis 1 [get_ports scan_en]
        # Shift: test_mode high for the whole test, which bypasses the reset synchronizers
        set_case_analysis 1 [get_ports test_mode]
    }
}
