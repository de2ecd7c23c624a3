# expect: CHECK FAILED
# changes only a comment, so the bench passes and the variant is not caught
s/^\/\/ Release 1.1: CONFIG.AUTO_ARM/\/\/ Release 1.1 (unchanged): CONFIG.AUTO_ARM/
