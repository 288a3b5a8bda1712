# Survey of the routed block for the IDLE_LEVEL metal-only change: the nets that the change cuts
# or taps, their slack at one corner, and the spare groups nearest to them

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set out_file $::env(SURVEY_OUT)

read_libraries [dict get {slow SS fast FF} $corner]
read_db $route_dir/final.odb
read_spef $route_dir/final.spef
set ::clock_tree_built 1
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $out_file w]
puts $out "# corner $corner, mode func, routed database with its extraction"

proc inst_xy {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {(([$box xMin] + [$box xMax]) / 2.0) / $dbu}] [expr {(([$box yMin] + [$box yMax]) / 2.0) / $dbu}]]
}

# Pins taken by the change
# The idle level bits that form the new bit 3 with its loads, and the ID read-back bits with the
# register number bits that the new decode takes.
set taps {
    u_ingress.idle_level_q[3] u_ingress.idle_level_q[4] u_ingress.idle_level_q[5]
    u_ingress.head_data_q[104] u_ingress.head_data_q[105] u_ingress.head_data_q[106]
    u_ingress.head_data_q[107]
}
set ends {u_ingress.read_value_q[0] u_ingress.read_value_q[1]}
set level_marks [get_cells u_distributor.level_mark*]
set read_back [get_cells u_ingress.read_value_q*]

# A register by its RTL name, with its place; empty where it is missing
proc placed_register {name} {
    global out
    set inst [lindex [get_cells -quiet "${name}*"] 0]
    if {$inst eq ""} {
        puts $out "MISSING register $name"
        return {}
    }
    return [list $inst {*}[inst_xy [sta::sta_to_db_inst $inst]]]
}

foreach name $taps {
    set found [placed_register $name]
    if {$found eq ""} {
        continue
    }
    lassign $found inst x y
    set q_pin [get_pins -of_objects $inst -filter "direction == output"]
    set net [get_nets -of_objects $q_pin]
    set worst [get_property $q_pin slack_max]
    puts $out [format "register %s at %.2f %.2f, Q net %s, worst setup slack through Q %.1f ps" \
                   [get_full_name $inst] $x $y [get_full_name $net] $worst]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        lassign [inst_xy $load_inst] lx ly
        set reaches {}
        foreach {label targets} [list "level marks" $level_marks "read-back" $read_back] {
            if {[llength [find_timing_paths -through $load -to $targets -path_delay max]] > 0} {
                lappend reaches $label
            }
        }
        puts $out [format "  load %s (%s) at %.2f %.2f, setup slack %.1f ps, hold slack %.1f ps, reaches %s" \
                       [get_full_name $load] [[$load_inst getMaster] getName] $lx $ly \
                       [get_property $load slack_max] [get_property $load slack_min] \
                       [expr {[llength $reaches] ? [join $reaches " and "] : "neither"}]]
    }
}

foreach name $ends {
    set found [placed_register $name]
    if {$found eq ""} {
        continue
    }
    lassign $found inst x y
    set d_pin [get_pins -of_objects $inst -filter "lib_pin_name == D"]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $d_pin] -filter "direction == output"] 0]
    puts $out [format "register %s at %.2f %.2f, D driven by %s, setup slack %.1f ps, hold slack %.1f ps" \
                   [get_full_name $inst] $x $y [get_full_name $driver] \
                   [get_property $d_pin slack_max] [get_property $d_pin slack_min]]
}

# The worst paths into the idle level marks and the read-back bits
proc registers {names} {
    set cells {}
    foreach name $names {
        lappend cells {*}[get_cells -quiet "${name}*"]
    }
    return $cells
}

foreach {from to} [list \
    [registers [lmap bit {0 1 2 3 4 5} { string cat "u_ingress.idle_level_q\[" $bit "\]" }]] \
    [get_cells u_distributor.level_mark*] \
    [registers [lmap bit {104 105 106 107} { string cat "u_ingress.head_data_q\[" $bit "\]" }]] \
    [registers {u_ingress.read_value_q[0] u_ingress.read_value_q[1]}]] {
    foreach side {max min} {
        set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 \
                       -endpoint_path_count 1]
        set label "[get_full_name [lindex $from 0]] .. to [get_full_name [lindex $to 0]] .."
        if {[llength $paths] == 0} {
            puts $out "NO PATH $side $label"
            continue
        }
        set path [lindex $paths 0]
        puts $out [format "worst %s path %s: slack %.1f ps, arrival %.1f ps" $side $label \
                       [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path arrival]]]
    }
}

# Spare groups
# Each group's cells by kind and the group's centre.
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_g[0-9]+_[0-9]+)_([a-z0-9]+)_?[0-9]*$} $name -> group kind]} {
        continue
    }
    lassign [inst_xy $inst] x y
    dict lappend groups $group [list $kind $x $y]
}
foreach group [lsort [dict keys $groups]] {
    set cells [dict get $groups $group]
    set sx 0.0
    set sy 0.0
    set kinds {}
    foreach cell $cells {
        lassign $cell kind x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend kinds $kind
    }
    set count [llength $cells]
    set summary [lmap kind [lsort -unique $kinds] { format "%s:%d" $kind [llength [lsearch -all $kinds $kind]] }]
    puts $out [format "group %s centre %.2f %.2f %s" $group [expr {$sx / $count}] [expr {$sy / $count}] [join $summary " "]]
}
close $out
puts "survey written to $out_file"
