# IDLE_LEVEL erratum: the gate change on the routed block, made on spare cells
# This session makes the netlist change of eco/idle_level.patch on the routed database and times
# it on wires estimated from placement, before and after, at one corner. Routing the new nets is
# left to the ECO's own stage.

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set out_file $::env(ECO_OUT)
set idle_group [expr {[info exists ::env(IDLE_GROUP)] ? $::env(IDLE_GROUP) : "spare_g03_2"}]
set id_group [expr {[info exists ::env(ID_GROUP)] ? $::env(ID_GROUP) : "spare_g04_2"}]

read_libraries [dict get {slow SS fast FF} $corner]
read_db $route_dir/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $out_file w]
puts $out "# corner $corner, mode func, wires estimated from placement"

proc register_pin {name pin} {
    set cells [get_cells -quiet "${name}*"]
    if {[llength $cells] != 1} {
        error "register $name matches [llength $cells] cells"
    }
    return [[sta::sta_to_db_inst [lindex $cells 0]] findITerm $pin]
}

proc spare_pin {group kind index pin} {
    set inst [[ord::get_db_block] findInst "${group}_${kind}_${index}"]
    if {$inst eq "NULL"} {
        error "spare ${group}_${kind}_${index} is missing"
    }
    # Spares are placed as dont_touch, which keeps their ties through repair
    $inst setDoNotTouch false
    return [$inst findITerm $pin]
}

# Each spare input leaves its tie net for a signal net
proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch false
    }
    $iterm disconnect
    $iterm connect $net
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# A spare gate's inputs (pin and net pairs) and its output net
proc spare_gate {group kind index inputs output} {
    foreach {pin net} $inputs {
        attach [spare_pin $group $kind $index $pin] $net
    }
    [spare_pin $group $kind $index Y] connect $output
}

# Endpoints that the change reaches, and their slack
set level_marks [get_cells u_distributor.level_mark*]
set read_back [list [get_cells -quiet {u_ingress.read_value_q[0]*}] [get_cells -quiet {u_ingress.read_value_q[1]*}]]
set endpoints {}
foreach cell [concat $level_marks $read_back] {
    lappend endpoints [get_pins -of_objects $cell -filter "lib_pin_name == D"]
}

proc report_endpoints {label} {
    global out endpoints
    foreach pin $endpoints {
        puts $out [format "%s %s setup %.1f ps hold %.1f ps" $label [get_full_name $pin] \
                       [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}

report_endpoints before

# New bit 3 of the idle level
# The registers drive their complements (QN), so the level's bit 3 with bits 5:4 clear becomes
# NAND2(QN3, NAND2(QN4, QN5)), and the loads on the distributor's side take its complement.
set level_n3 [[register_pin {u_ingress.idle_level_q[3]} QN] getNet]
set level_n4 [[register_pin {u_ingress.idle_level_q[4]} QN] getNet]
set level_n5 [[register_pin {u_ingress.idle_level_q[5]} QN] getNet]

set moved {}
foreach load [get_pins -of_objects [get_nets [$level_n3 getName]] -filter "direction == input"] {
    if {[llength [find_timing_paths -through $load -to $level_marks -path_delay max]] > 0} {
        lappend moved [sta::sta_to_db_pin $load]
    }
}
if {[llength $moved] == 0} {
    error "no load of idle_level_q\[3\] reaches the level marks"
}

set upper_set [new_net eco_idle_level_upper]
set level3 [new_net eco_idle_level_3]
set level3_n [new_net eco_idle_level_3_n]
spare_gate $idle_group nand2 0 [list A $level_n4 B $level_n5] $upper_set
spare_gate $idle_group nand2 1 [list A $level_n3 B $upper_set] $level3
spare_gate $idle_group inv 0 [list A $level3] $level3_n
foreach load $moved {
    puts $out "moved [[$load getInst] getName]/[[$load getMTerm] getName] to eco_idle_level_3_n"
    attach $load $level3_n
}

# ID version 3
# Register number 15 (head_data_q[107:104] all ones, from their complements) sets bit 1 of the
# read-back value, so version 1 reads 3. Bit 1 ends in an inverter today, so a NAND2 takes the
# inverter's input and stands in its place, one gate as before. Bit 0 stays as it is, because its
# path has the least slack of the read-back bits.
set number_n {}
foreach bit {104 105 106 107} {
    lappend number_n [[register_pin "u_ingress.head_data_q\[$bit\]" QN] getNet]
}

set read_d1 [register_pin {u_ingress.read_value_q[1]} D]
set driver [[$read_d1 getNet] getFirstOutput]
set master [[[$driver getInst] getMaster] getName]
if {![string match "INVx*" $master]} {
    error "u_ingress.read_value_q\[1\]/D is driven by $master, not by an inverter"
}
set value1_n [[[$driver getInst] findITerm A] getNet]

set low_bits [new_net eco_id_number_low]
set high_bits [new_net eco_id_number_high]
set number_15_n [new_net eco_id_number_15_n]
set next1 [new_net eco_id_read_value_1]

spare_gate $id_group nor2 0 [list A [lindex $number_n 0] B [lindex $number_n 1]] $low_bits
spare_gate $id_group nor2 1 [list A [lindex $number_n 2] B [lindex $number_n 3]] $high_bits
spare_gate $id_group nand2 0 [list A $low_bits B $high_bits] $number_15_n
spare_gate $id_group nand2 1 [list A $value1_n B $number_15_n] $next1
attach $read_d1 $next1

estimate_parasitics -placement
report_endpoints after

# Paths through the new gates
foreach net {eco_idle_level_3_n eco_id_read_value_1 eco_id_number_15_n} {
    foreach side {max min} {
        set paths [find_timing_paths -through [get_nets $net] -path_delay $side]
        if {[llength $paths] == 0} {
            error "no path through $net"
        }
        set path [lindex $paths 0]
        puts $out [format "through %s %s: slack %.1f ps, from %s to %s" $net $side \
                       [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] \
                       [get_full_name [$path pin]]]
    }
    with_output_to_variable text {
        report_checks -through [get_nets $net] -path_delay max -fields {cap slew} -digits 1
    }
    puts $out $text
}

# Spares left in the two groups
foreach group [list $idle_group $id_group] {
    set free {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "${group}_*" $name] || [string match "*_tie" $name]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"
                && ![string match "${group}_low" [[$iterm getNet] getName]]} {
                set used 1
            }
        }
        if {!$used} {
            lappend free [string range $name [string length $group]+1 end]
        }
    }
    puts $out "free in $group: [lsort $free]"
}
close $out
puts "estimate written to $out_file"
