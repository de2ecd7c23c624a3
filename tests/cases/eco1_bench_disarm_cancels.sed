# expect: STATUS after a first sweep timed to the first armed cycle
# a DISARM landing in the done cycle holds the re-arm back by one cycle
s/|| (cfg_auto_arm \&\& state == STATE_DONE);/|| (cfg_auto_arm \&\& state == STATE_DONE \&\& !(write \&\& word_address == ADDRESS_CTRL \&\& request_data[1]));/
