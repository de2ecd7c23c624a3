# expect: LAST_FRAME after a core reset: read
# the core reset leaves LAST_FRAME as it was
s/      last_frame <= '0;/      last_frame <= last_frame;/
