# Bad clock tree for scripts/clock_report: three delay cells in front of one clk_core flop's clock pin,
# which puts it far past the insertion and skew limits
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [::mbd::clock_port [$inst findITerm CLK]] eq "clk_core"} {
        set pin [sta::find_pin [[$inst findITerm CLK] getName]]
        break
    }
}
for {set i 0} {$i < 3} {incr i} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name late_clock_$i -net_name late_clock_${i}_net
}
