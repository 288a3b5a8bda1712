# Scan flops: every flop becomes its scan twin (DFFHQN to SDFH, DFFLQN to SDFL)

source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $build_dir/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# The twins differ in pin count, so odb's swapMaster refuses them. Each flop is rebuilt in
# place instead: a new instance of the twin takes over the nets and then the old name, which
# the constraints and the equivalence check find registers by. SE and SI stay open until
# scan_stitch.tcl joins the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend kept "[$inst getName] ([$master getName])"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# Only the reset synchronizers' asynchronous-clear stages may stay plain
set strays [lsearch -all -inline -not -glob $kept {*DFFASRHQN*}]
if {[llength $strays]} {
    error "scan_swap: flops without a scan twin: [lrange $strays 0 9]"
}
puts "scan_swap: $swapped flops swapped, [llength $kept] asynchronous-clear flops kept"

# Clock gate test enables
# Synthesis ties the test enable of the gates that it infers low. Every gate takes scan_en
# instead, so that shift clocks every register and SRAM; the RTL's own gates have it already.
# A tie cell left with no load goes.
set scan_en [[$block findBTerm scan_en] getNet]
set joined 0
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    incr gates
    set test_enable [$inst findITerm SE]
    set tie [$test_enable getNet]
    if {$tie eq $scan_en} continue
    $test_enable disconnect
    $test_enable connect $scan_en
    incr joined
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        if {[string match TIELO* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_en} {
        error "scan_swap: [$inst getName] has its test enable off scan_en"
    }
}
puts "scan_swap: $gates clock gates, $joined of them joined to scan_en"

write_db $build_dir/3_scan_swap.odb
