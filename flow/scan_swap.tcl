# Scan replacement: every flop but the synchronizer stages becomes an SDFH of its drive strength
source flow/setup.tcl

set db [ord::get_db]
set block [::mbd::block]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![::mbd::is_flop $inst]} continue
    set master [[$inst getMaster] getName]
    if {[::mbd::is_sync $inst]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
        ::mbd::fail 960 "flop [::mbd::name $inst] is a $master, which has no scan twin"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en

    # Until the chains are stitched after global placement, SI takes the flop's own QN, so every SI is timed
    set qn [dict get $nets QN]
    if {$qn eq "NULL"} {
        set qn [odb::dbNet_create $block "${name}_scan_qn"]
        [$scan_flop findITerm QN] connect $qn
    }
    [$scan_flop findITerm SI] connect $qn
    incr swapped
}

# Tie repair has put its cells beside macros that are not placed yet, so we leave them to global placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}

utl::info FLW 961 "$swapped flops replaced by scan flops, $kept synchronizer stages kept"

::mbd::require_constrained "scan replacement"
