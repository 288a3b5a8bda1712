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

write_db $build_dir/3_scan_swap.odb
