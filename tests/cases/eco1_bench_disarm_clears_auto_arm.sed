# expect: DISARM first, in a frozen cycle: STATUS after both writes
# a DISARM landing while frozen also clears AUTO_ARM, so the wrong stop order still stops capture
s/^    end else if (write \&\& word_address == ADDRESS_CONFIG) begin$/    end else if (cmd_disarm \&\& state == STATE_FROZEN) begin\n      cfg_auto_arm <= 1'b0;\n    end else if (write \&\& word_address == ADDRESS_CONFIG) begin/
