# expect: LAST_FRAME after the window with a drop
# LAST_FRAME[15:0] is loaded with 0 instead of the dropped count
s/last_frame <= {last_frame\[31:16\] + 16'd1, dropped_count};/last_frame <= {last_frame[31:16] + 16'd1, 16'd0};/
