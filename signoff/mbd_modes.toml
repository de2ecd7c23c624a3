# Modes and functional scan budgets of releases 1.0 and 1.1, at 1.0 GHz
[[mode]]
name = "func"
sdc = ["constraints/mbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbd_shift.sdc"]

# Scan ports: 40% of the period in the functional mode, since the tester drives them from flops of its own
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

