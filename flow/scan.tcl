# SCAN SWAP
# Synchronizers stay out of the chains. Their flops are the registers of the
# sync_2ff and reset_sync wrappers, which keep their register names under the
# wrapper's instance after flattening. Every other flop has a scan twin of the
# same drive and Vt: DFFHQN becomes SDFH and DFFLQN becomes SDFL. The ASAP7 scan
# flops have QN only, like their plain twins.
set synchronizer_registers {stage1 stage2 sync_first sync_second hold_first hold_second}

proc scan_twins {block} {
    set db [ord::get_db]
    set twins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* $name]} {
            continue
        }
        if {[regexp {\.(\w+)(\\?\[\d+\\?\])?\$[^.]*$} [$inst getName] -> register] && $register in $::synchronizer_registers} {
            continue
        }
        if {![regexp {^DFF([HL])QN(x\d)(_ASAP7_75t_\w+)$} $name -> edge size suffix]} {
            error "flop [$inst getName] is a $name, which has no scan twin"
        }
        set twin [$db findMaster SDF$edge$size$suffix]
        if {$twin eq "NULL"} {
            error "no scan twin SDF$edge$size$suffix for [$inst getName]"
        }
        lappend twins $inst $twin
    }
    return $twins
}

# odb cannot swap masters with different pins, so each flop is rebuilt as its
# twin under the same name. SE joins the scan_en port, and SI stays open until
# the chains are stitched after placement.
proc swap_to_scan {block} {
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach {inst twin} [scan_twins $block] {
        set name [$inst getName]
        set scan_flop [odb::dbInst_create $block $twin "$name.scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr count
    }
    return $count
}
