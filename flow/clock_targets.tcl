# Clock tree targets of mbd at SS (ps), shared by the flow and scripts/clock_report
namespace eval ::mbd {
    variable clock_buffer BUFx12_ASAP7_75t_SL
    variable root_buffer BUFx12_ASAP7_75t_SL
    variable insertion_max 350
    variable skew_max 80
    variable port_arrival_min 300
    # The ECO lifts port registers under the floor plus this cushion, for the routing that follows it
    variable port_lift_cushion 6
    # SRAM clock pins ahead of the flop mean. The lower end is the SRAMs' input hold (+6.6 ps at FF with a
    # 42.2 ps lead in run 010). No SRAM path binds the upper end (run 010: setup into the SRAMs +207.1 ps and hold
    # from them +134.8 ps at SS), the 80 ps skew does: 80 less 5 ps of margin less the 25 ps that the latest flops
    # stand above the flop mean (24.4 ps in run 010) leaves 50 ps (plan section on clocks).
    variable sram_lead_min 35
    variable sram_lead_max 50
    # Aims at the tree on placement parasitics. The first routed tree came out 16 ps earlier at the flop
    # mean and 11 ps earlier at the SRAM branch, with the flops spread 11 ps wider, so the aims sit above
    # the routed targets. With a low aim of 318 the earliest port register was routed at 298.1 ps.
    variable flop_arrival_low 323
    variable flop_arrival_high 346
    # The lead is built on placement parasitics within 2 ps of its aim. Routed, run 008 lost 6.9 ps of it
    # (aim 40, 33.1 ps at SS): the SRAM branch's long trunk gains more wire delay than the flop leaves. An aim
    # of 44 puts the routed lead near 37, the middle of the plan's 35 to 40.
    variable sram_lead_aim 44
    # Each SRAM cluster is built to within 2 ps of the aim (the width of the plan's first window, 35 to 40 ps)
    variable sram_lead_tolerance 2.0
}
