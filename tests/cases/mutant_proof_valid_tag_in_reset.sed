# expect: : assert (design_exp_valid
# The same fault on the valid tag beside it, which a single-cycle core reset after the first one exposes.
# The helper invariants are switched off, so the base case has to find a difference at the ports.
s/tag_valid\[k\] <= 1'b0;/tag_valid[k] <= k == 1 ? tag_valid[0] : 1'b0;/
s/if (reset_run >= 8'd1 || related) begin/if (1'b0) begin/
s/^    if (related) begin/    if (1'b0) begin/
