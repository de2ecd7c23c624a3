# expect: STATUS after a first sweep timed to the first armed cycle
# the re-arm is made a cycle after the done cycle, so done lasts two cycles
s/^  logic        cfg_auto_arm;/  logic        cfg_auto_arm;\n  logic        done_seen;\n  always_ff @(posedge clk) done_seen <= state == STATE_DONE;/
s/|| (cfg_auto_arm \&\& state == STATE_DONE);/|| (cfg_auto_arm \&\& state == STATE_DONE \&\& done_seen);/
