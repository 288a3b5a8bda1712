# Revision 4 on release 1.6's routed block: a metal-only change on spare gates
# The update toggle flips only once the previous flip has been echoed, the echo_stale_q flop
# holds the owed flip, and ID reads version 4. Cells stay where they are; only wires change.

source [file join [file dirname [info script]] settings.tcl]
read_corner_libraries
read_db $::env(ECO_START)
read_mode_constraints
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set touched {}

proc fail {text} {
    error "eco: $text"
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is open"
    }
    return [$iterm getNet]
}

# The cell that drives a net, checked against the master expected there
proc driver {net pattern} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match $pattern [[$inst getMaster] getName]]} {
                fail "[$net getName] is driven by [[$inst getMaster] getName], expected $pattern"
            }
            return $inst
        }
    }
    fail "[$net getName] has no driver"
}

proc touch {net} {
    global touched
    if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}

# A pin leaves its net for another, and both nets are routed again
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch false
        touch $old
    }
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

# A spare gate takes signal inputs in place of its ties, and drives a new net
proc spare_gate {name inputs output} {
    set inst [instance $name]
    $inst setDoNotTouch false
    foreach {pin net} $inputs {
        move_pin $inst $pin $net
    }
    move_pin $inst Y $output
    lappend ::used_spares $name
}

# Registers and the nets of the old cones
set toggle [instance {u_ingress.toggle_q$_DFFE_PP_}]
set owed [instance {u_ingress.echo_stale_q$_DFFE_PP_}]
set echo_sync [instance {u_ingress.u_echo_sync.stage2_q$_DFF_P_}]

set toggle_n [pin_net $toggle QN]
set owed_n [pin_net $owed QN]
set echo_n [pin_net $echo_sync QN]

# The toggle's D is AO32(E, !rst, !t, t, !E) with E = (cfg_q == CFG_TOGGLE) | rst
set toggle_d [driver [pin_net $toggle D] AO32x*]
set update [pin_net $toggle_d A1]
set reset_n [pin_net $toggle_d A2]
set toggle_p [pin_net $toggle_d B1]
set update_n [pin_net $toggle_d B2]
if {[pin_net $toggle_d A3] ne $toggle_n} {
    fail "the toggle's D does not read its own QN"
}
if {[pin_net [driver $toggle_p INVx*] A] ne $toggle_n || [pin_net [driver $update_n INVx*] A] ne $update} {
    fail "the toggle's cone is not as expected"
}
set update_d [driver $update AO32x*]
set reset [pin_net $update_d B1]
if {[pin_net $update_d B2] ne $reset} {
    fail "the update decode's reset inputs differ"
}

# The echo compare: XNOR2(t, !echo), high when the echo differs from the toggle
set differ ""
foreach iterm [$echo_n getITerms] {
    set inst [$iterm getInst]
    if {[string match XNOR2x* [[$inst getMaster] getName]]
        && [lsort [list [pin_net $inst A] [pin_net $inst B]]] eq [lsort [list $toggle_p $echo_n]]} {
        set differ [pin_net $inst Y]
    }
}
if {$differ eq ""} {
    fail "no compare of the echo with the toggle"
}

# Flip and owed flip, on the group beside the configuration state machine
# w = owed | E, owed_d = !rst & w & differ, flip = w & !differ, toggle_d = !rst & (t ^ flip)
set group spare_g03_3
set want [new_net eco_flip_wanted]
set want_n [new_net eco_flip_wanted_n]
set owed_pair [new_net eco_owed_pair]
set owed_next [new_net eco_owed_next]
set flip [new_net eco_flip]
set flip_n [new_net eco_flip_n]
set toggle_same [new_net eco_toggle_same]
set toggle_next [new_net eco_toggle_next]

spare_gate ${group}_nand2_0 [list A $owed_n B $update_n] $want
spare_gate ${group}_nand2_1 [list A $want B $differ] $owed_pair
spare_gate ${group}_nor2_0 [list A $owed_pair B $reset] $owed_next
spare_gate ${group}_inv_0 [list A $want] $want_n
spare_gate ${group}_nor2_1 [list A $want_n B $differ] $flip
spare_gate ${group}_inv_1 [list A $flip] $flip_n
spare_gate ${group}_aoi22_0 [list A1 $toggle_p A2 $flip_n B1 $toggle_n B2 $flip] $toggle_same
spare_gate spare_g03_2_nor2_0 [list A $reset B $toggle_same] $toggle_next

move_pin $toggle D $toggle_next
move_pin $owed D $owed_next

# ID version 4: register 15 reads bits 2:0 as 100 where they read 011
# sel = head_data_q[107:104] == 15, decoded beside those registers. Bits 0 and 2 take the
# inverted read value ahead of its last inverter, which is then left without load.
set head_n {}
foreach bit {104 105 106 107} {
    lappend head_n [pin_net [instance "u_ingress.head_data_q\\\[$bit\\\]\$_DFFE_PP_"] QN]
}
set low_pair [new_net eco_id_low]
set high_pair [new_net eco_id_high]
set select_n [new_net eco_id_select_n]
set select [new_net eco_id_select]
spare_gate spare_g04_3_nor2_0 [list A [lindex $head_n 0] B [lindex $head_n 1]] $low_pair
spare_gate spare_g04_3_nor2_1 [list A [lindex $head_n 2] B [lindex $head_n 3]] $high_pair
spare_gate spare_g04_3_nand2_0 [list A $low_pair B $high_pair] $select_n
spare_gate spare_g04_3_inv_0 [list A $select_n] $select

set read_bits {}
foreach bit {0 1 2} {
    lappend read_bits [instance "u_ingress.read_value_q\\\[$bit\\\]\$_DFF_P_"]
}
set bit0_n [pin_net [driver [pin_net [lindex $read_bits 0] D] INVx*] A]
set bit1 [pin_net [lindex $read_bits 1] D]
set bit2_n [pin_net [driver [pin_net [lindex $read_bits 2] D] INVx*] A]

set bit0_new [new_net eco_id_bit0]
set bit1_n [new_net eco_id_bit1_n]
set bit1_new [new_net eco_id_bit1]
set bit2_new [new_net eco_id_bit2]
spare_gate spare_g04_2_nor2_1 [list A $bit0_n B $select] $bit0_new
spare_gate spare_g04_2_inv_0 [list A $bit1] $bit1_n
spare_gate spare_g04_2_nor2_0 [list A $bit1_n B $select] $bit1_new
spare_gate spare_g04_2_nand2_0 [list A $bit2_n B $select_n] $bit2_new

move_pin [lindex $read_bits 0] D $bit0_new
move_pin [lindex $read_bits 1] D $bit1_new
move_pin [lindex $read_bits 2] D $bit2_new

# Dead gates
# A net left with its driver alone is taken off, and the gate stays in place with its output
# open, as a spare does.
set dead 0
set changed 1
while {$changed} {
    set changed 0
    foreach net $touched {
        set pins [$net getITerms]
        if {[llength $pins] != 1 || [llength [$net getBTerms]] || ![[lindex $pins 0] isOutputSignal]} {
            continue
        }
        set inst [[lindex $pins 0] getInst]
        puts "eco: [$inst getName] ([[$inst getMaster] getName]) drives only [$net getName], taken off"
        set touched [lsearch -all -inline -not -exact $touched $net]
        odb::dbNet_destroy $net
        incr dead
        set changed 1
        break
    }
}

# Routing
# Every net whose pins changed loses its wires and is routed again from new guides.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set reports $route_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antennas} {
    fail "$antennas antenna violations, see $reports/eco_antenna.rpt"
}

set used [open $route_dir/eco_spares.txt w]
puts $used "# Spare cells that the change in flow/eco.tcl takes; written by it"
foreach name $::used_spares {
    puts $used "$name [[[instance $name] getMaster] getName]"
}
close $used
puts "eco: [llength $::used_spares] spare gates taken, $dead dead nets taken off, [llength $touched] nets routed again"
write_db $route_dir/4_eco.odb
