# expect: FAIL repeated perform
# The fab side clears the request toggle from the first edge of the AHB reset again
s/ && fab_reset_history == 2'b11 && / \&\& /
