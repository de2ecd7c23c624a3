# expect: ends on synchronizer stage
# Bad netlist for scripts/scan_sim: the first stage of the core reset's synchronizer on clk_fab becomes a scan flop
# at the end of the clk_fab chain, between its last flop and the buffer that drives scan_out[16]
STAGE = "u_core_reset_fab_sync/sync_stage1$_DFF_P_"
PORT = "scan_out[16]"


def driving_cell(netlist, net):
    source, pin = netlist.driver[net]
    while source == "assign":
        source, pin = netlist.driver[pin]
    return source


def patch(netlist):
    stage = netlist.instances[STAGE]
    buffer = driving_cell(netlist, PORT)
    end = buffer.pins["A"][0]
    previous, _ = netlist.driver[end]
    while not previous.master.startswith("SDFH"):
        previous, _ = netlist.driver[previous.pins["A"][0]]
    stage.master = "SDFHx1_ASAP7_75t_L"
    netlist.connect(stage, "SE", previous.pins["SE"][0])
    netlist.connect(stage, "SI", end)
    netlist.connect(buffer, "A", stage.pins["QN"][0])
    return f"{STAGE} swapped to a scan flop after {previous.name}, ahead of {PORT}"
