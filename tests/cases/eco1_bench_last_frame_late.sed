# expect: LAST_FRAME read in the done cycle: read
# LAST_FRAME is loaded one edge late, at the end of the done cycle
s/^  logic        cfg_auto_arm;/  logic        cfg_auto_arm;\n  logic        frame_end_late;\n  always_ff @(posedge clk) frame_end_late <= ev_done \&\& state == STATE_FROZEN;/
s/assign frame_end = ev_done \&\& state == STATE_FROZEN;/assign frame_end = frame_end_late;/
