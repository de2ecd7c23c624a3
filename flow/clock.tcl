# Clock tree of mbd, ahead of the tree builder
source flow/setup.tcl

# Clock wires at M5's resistance, where the tree is routed, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Clock gates at a drive of 4. The tree builder clocks a gate ahead of its flops by the gate's own delay and its
# subtree's, which the enable path loses, and an ICGx1 is slow driving the trunk of a subtree of 500 flops.
foreach inst [[::mbd::block] getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    }
}

# SRAM clock pins off the clock nets. The tree builder would give them a macro tree of their own, clocked
# well ahead of the flops, so we hang them on the register tree after it is built (flow/clock_sram.tcl).
set ::mbd::macro_clock_pins {}
foreach inst [[::mbd::block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {clk_core clk_fab}} {
                lappend ::mbd::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$bterm getName]]
                $iterm disconnect
                break
            }
        }
    }
}
if {[llength $::mbd::macro_clock_pins] == 0} {
    ::mbd::fail 1001 "no SRAM clock pin found on clk_core or clk_fab"
}
utl::info FLW 1002 "[llength $::mbd::macro_clock_pins] SRAM clock pins taken off the clock nets until the tree is built"
