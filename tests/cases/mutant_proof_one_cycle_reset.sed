# expect: : assert (design_
# A first core reset of a single cycle, which the interface's minimum reset length excludes. The helper
# invariants are switched off, so the base case has to find a difference at the ports.
s/parameter int FIRST_RESET = 19,/parameter int FIRST_RESET = 1,/
s/if (reset_run >= 8'd1 || related) begin/if (1'b0) begin/
s/^    if (related) begin/    if (1'b0) begin/
