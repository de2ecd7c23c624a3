# expect: port occ_data\[17\] of the netlist is no PIN
# Bad abstract for scripts/views: one occupancy pin left out
PIN = "occ_data[17]"


def patch(text):
    start = text.index(f"  PIN {PIN}\n")
    end = text.index(f"  END {PIN}\n") + len(f"  END {PIN}\n")
    return text[:start] + text[end:], f"PIN {PIN} removed"
