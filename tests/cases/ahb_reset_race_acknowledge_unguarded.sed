# expect: FAIL okay without perform
# The core clears the acknowledge toggle from the first cycle of its reset again
s/ && core_reset_history == 5'b11111 && / \&\& /
