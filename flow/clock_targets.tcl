# Clock tree targets of mbd at SS (ps), shared by the flow and scripts/clock_report
namespace eval ::mbd {
    variable clock_buffer BUFx12_ASAP7_75t_SL
    variable root_buffer BUFx12_ASAP7_75t_SL
    variable insertion_max 350
    variable skew_max 80
    variable port_arrival_min 300
    variable sram_lead_min 35
    variable sram_lead_max 40
    # Aims at the tree on placement parasitics. The first routed tree came out 16 ps earlier at the flop
    # mean and 11 ps earlier at the SRAM branch, with the flops spread 11 ps wider, so the aims sit above
    # the routed targets. With a low aim of 318 the earliest port register was routed at 298.1 ps.
    variable flop_arrival_low 323
    variable flop_arrival_high 346
    # The lead is built on placement parasitics within 2 ps of its aim. Routed, run 008 lost 6.9 ps of it
    # (aim 40, 33.1 ps at SS): the SRAM branch's long trunk gains more wire delay than the flop leaves. An aim
    # of 44 puts the routed lead near 37, the middle of the plan's 35 to 40.
    variable sram_lead_aim 44
}
