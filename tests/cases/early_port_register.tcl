# Bad clock tree for scripts/port_timing: the register behind exp_data[0] is clocked straight from the clk_core pin,
# ahead of the whole tree, so its beat reaches the pin before the neighbour's capture edge
set block [ord::get_db_block]
set net [[$block findBTerm {exp_data[0]}] getNet]
set register ""
for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [::mbd::is_flop $driver]} {
        set register $driver
        break
    }
    set net [[$driver findITerm A] getNet]
}
if {$register eq ""} {
    error "no register drives exp_data\[0\] through buffers and inverters"
}
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk_core] getNet]
puts "early_port_register: [::mbd::name $register] clocked from the clk_core pin"
