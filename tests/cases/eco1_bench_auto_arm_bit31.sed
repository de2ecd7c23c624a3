# expect: CONFIG after a write of unlisted bits only
# AUTO_ARM is taken from CONFIG bit 31 instead of bit 15
s/cfg_auto_arm <= request_data\[15\];/cfg_auto_arm <= request_data[31];/
