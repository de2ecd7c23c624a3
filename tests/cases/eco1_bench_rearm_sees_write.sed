# expect: STATUS after a first sweep timed to the last clearing cycle
# the re-arm takes AUTO_ARM from a CONFIG write in the cycle it lands, not from the register
s/|| (cfg_auto_arm \&\& state == STATE_DONE);/|| ((write \&\& word_address == ADDRESS_CONFIG ? request_data[15] : cfg_auto_arm) \&\& state == STATE_DONE);/
