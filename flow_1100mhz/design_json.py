"""Design description of the 1.1 GHz grade: release 1.1's copy, with clk_core at 908 ps and the grade's flow."""
import json
import sys

design = json.load(sys.stdin)
for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = 0.908
        clock["target_ns"] = 0.908
design["flow"] = {"config": "flow_1100mhz/config.mk", "sdc": ["constraints_1100mhz/mbd_func.sdc"]}
json.dump(design, sys.stdout, indent=2)
print()
