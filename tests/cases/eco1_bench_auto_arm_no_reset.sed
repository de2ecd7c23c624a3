# expect: CONFIG after a core reset with AUTO_ARM set
# the core reset leaves AUTO_ARM as it was
s/      cfg_auto_arm <= 1'b0;/      cfg_auto_arm <= cfg_auto_arm;/
