# Clock tree targets of mbd at SS (ps), shared by the flow and scripts/clock_report
namespace eval ::mbd {
    variable clock_buffer BUFx12_ASAP7_75t_SL
    variable root_buffer BUFx12_ASAP7_75t_SL
    variable insertion_max 350
    variable skew_max 80
    variable port_arrival_min 300
    # Window for the flops after the tree, with room for repair and routing on both sides
    variable flop_arrival_low 308
    variable flop_arrival_high 338
    variable sram_lead_min 35
    variable sram_lead_max 40
}
