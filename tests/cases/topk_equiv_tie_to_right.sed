# expect: FAIL, not shown equivalent
# A tie in the first tree level goes to the right-hand entry
s/valid\[j\] ? count\[j\] < count\[i\]/valid[j] ? count[j] <= count[i]/
