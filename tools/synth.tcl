# Synthesis of totana_psx: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
if {$out_dir eq "" || $sdc_file eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..."
}
file mkdir $out_dir/reports

# Libraries
# SS corner in three flavours. The standard cells come first because the first library sets
# the units (ps, fF). The SRAM views are typical only and come last.
set lib_dir $::env(ASAP7_PLATFORM)/lib/NLDM
set vts {RVT LVT SLVT}
foreach vt $vts {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
set macro_masters {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
read_lef $::env(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $::env(ASAP7_PLATFORM)/lef/$macro.lef
}

# Cells kept out
# Every flop must have a scan twin for the swap after the floorplan (DFFHQN to SDFH, DFFLQN
# to SDFL), so the Q-output flops and the scan flops themselves are barred. The asynchronous-
# clear flop stays usable for the reset synchronizers only, which the flop check at the end
# enforces. Latches come only from the RTL's own instances, and clock gates from the RTL and
# from the gating below, which may use only clock_gate_cell. The weak xp cells are barred as in
# the platform, to ease routing. The full adder is barred because the timing model writer drops
# its arcs from CON to SN, which made the hand-off models 11 ps optimistic on m_axis_tready.
set clock_gate_cell ICGx4_ASAP7_75t_R
set_dont_use {*DFFHQx4_* *DFFLQx4_* *SDFH* *SDFL* *DHLx* *DLLx* *ICGx* *x1p*_ASAP7* *xp*_ASAP7* *FAx1_*}
unset_dont_use $clock_gate_cell

# Registers and macros
# Registers keep their RTL names and polarity, and none is merged or dropped as constant, so
# sign-off's register-by-register check and eqcheck pair them one to one. All ten SRAMs stay
# even while some RTL leaves a half unread, since the floorplan is built around them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Clock gating
# Register enables of at least clock_gate_min_bits bits become kit clock gates, each driving at
# most clock_gate_max_bits flops with no tree behind it, so that the layout can hang every gate
# on the clock tree in place of a leaf buffer. The test enable is tied low here and joined to
# scan_en in the layout's scan stage.
#
# The registers on port paths stay on the free clock: the port budgets count from their mean
# clock arrival, and one group of them behind gates and another beside them would spread that.
set clock_gate_min_bits 8
set clock_gate_max_bits 32
set port_registers {u_ingress.head_* u_ingress.spare_* u_ingress.ready_q u_ingress.first_beat_q
                    u_status.out_* u_status.count_q u_status.read_ptr_q u_status.credit_q
                    u_tx_lane.tx_lane*_data u_tx_lane.lane_en u_tx_lane.lane_hold}
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits \
    -except $port_registers

# Design
set_thread_count 4
read_rtl -top totana_psx {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Netlist and reports
write_netlist $out_dir/totana_psx.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_cell_usage > $out_dir/reports/cells.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt

# Flop check
# Every flop must be swappable to a scan flop. An asynchronous-clear flop may only be one of the
# first two stages of a reset synchronizer, whose clear comes straight from a reset port.
set reset_ports {core_rst_n tx_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}
set strays {}
set cleared 0
foreach cell [get_cells *] {
    if {![string match DFFASRHQN* [get_property $cell ref_name]]} continue
    incr cleared
    set clear [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "name == RESETN"]]]
    if {$clear ni $reset_ports} {
        lappend strays [get_full_name $cell]
    }
}
if {[llength $strays]} {
    error "asynchronous-clear flops outside the reset synchronizers: [join [lrange $strays 0 9] {, }]"
}
puts "flop check: $cleared asynchronous-clear flops, all in reset synchronizers"
