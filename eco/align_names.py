"""Gives the patched RTL's synthesis the released netlist's register names, for sign-off's equivalence check.

Synthesis names the flops of an array of registers after the words into which it groups the array, and it
groups an array differently from one run of the design to the next: the released synthesis keeps u_lanes's
16 three-bit profiles as four words of 12 bits, the patched RTL's synthesis as two of 24, so that one name,
such as u_lanes/profile[1][0], stands for another lane's bit in each. The equivalence check pairs registers by
name first, and then reads such a pair as different and the registers they feed as unpaired.

This script pairs the patched synthesis's registers with the released netlist's by their next-state
functions, on random vectors with every register's value drawn by name, and renames the patched
synthesis's registers whose partner has another name. Pairs are found again after each round of renaming,
since a register reads its partner's value only once its own inputs are paired. A register is renamed only
if exactly one released register of a name that no other register of the patched synthesis takes has its
next-state function; the rest keep their names. The equivalence check then proves every pair.

usage: python3 eco/align_names.py RELEASED.v PATCHED.v OUT.v REPORT
"""
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

if len(sys.argv) != 5:
    sys.exit(__doc__.strip().split("\n")[-1])
released_path, patched_path, out_path, report_path = sys.argv[1:]
functions, inputs = netsim.liberty_functions()
released = netsim.Netlist(released_path)
patched = netsim.Netlist(patched_path)
rename, merge, compared = netsim.pair(released, patched, functions, inputs)
unpaired = sorted(name for name in patched.registers
                  if compared.get(rename.get(name, name), (None, None))[0] != compared[rename.get(name, name)][1])

# Instance names are written escaped, with Yosys's cell-type suffix; only the register part changes. All
# names change in one pass, since one register may take the name that another gives up.
text = open(patched_path).read()
instances = {}
for name, target in rename.items():
    instance = patched.cells[patched.registers[name]][1]
    instances[instance] = instance.replace(name, target, 1)
hits = {}


def substitute(match):
    token = match.group(1)
    if token in instances:
        hits[token] = hits.get(token, 0) + 1
        return instances[token]
    return token


text = re.sub(r"(?<=\s)(\\\S+)(?=\s)", substitute, text)
for instance in instances:
    if hits.get(instance) != 1:
        netsim.fail(f"instance {instance} occurs {hits.get(instance, 0)} times in {patched_path}")
count = len(instances)
with open(out_path, "w") as handle:
    handle.write(text)
with open(report_path, "w") as handle:
    handle.write(f"# Written by eco/align_names.py: {patched_path} with the register names of {released_path}\n")
    handle.write(f"registers renamed: {count}\n")
    for name in sorted(rename):
        handle.write(f"  {name} -> {rename[name]}\n")
    handle.write(f"registers that the released netlist merged into another: {len(merge)}\n")
    for name in sorted(merge):
        handle.write(f"  {name} = {merge[name]}\n")
    handle.write(f"registers of the patched synthesis whose next state no released register of its name has: "
                 f"{len(unpaired)}\n")
    for name in unpaired:
        handle.write(f"  {name}\n")
print(f"align_names: {count} registers renamed, {len(merge)} merged, {len(unpaired)} without a partner of the "
      "same next state")
