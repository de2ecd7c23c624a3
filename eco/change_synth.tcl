# Synthesis of the release 1.1 change for the ECO, with the released netlist's libraries and exclusions
yosys -import
set out $::env(ECO1_CHANGE_OUT)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work [file dirname $out]

# Combinational cells in LVT and RVT, as the released synthesis had them, and the LVT flops
set libs {}
foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {LVT RVT} {
        set packed [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
        set lib $work/[file rootname [file tail $packed]]
        exec gzip -dc $packed > $lib
        lappend libs $lib
    }
}
set flops [lindex [glob $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
set dont_use {}
foreach pattern $::env(MBD_SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}

read_slang eco/change.sv --top mbd_eco1_change
synth -top mbd_eco1_change -flatten

# Flops named after their registers, for the ECO script to rename after the patched RTL's
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flops {*}$dont_use
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc {*}$lib_args {*}$dont_use -D 1000
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets -ports
opt_clean -purge
stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out
