# expect: failed frame_end_counts
# The frame number stops at 0xFFFF instead of wrapping to 0
s/last_frame <= {last_frame\[31:16\] + 16'd1, dropped_count};/last_frame <= {last_frame[31:16] == 16'hFFFF ? 16'hFFFF : last_frame[31:16] + 16'd1, dropped_count};/
