# Flow settings for totana_psx by stage, sourced by every stage script

# Platform
# The kit's platform folder comes from ASAP7_PLATFORM, which the Makefile sets.
set platform_dir $::env(ASAP7_PLATFORM)
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64}
# The constraints set a macro_masters of their own, so the stages after the tree use this list.
set macro_libraries [lmap macro $macro_masters { file join $lib_dir $macro.lib }]
set flavours {R L SL}

# Build folders, netlist, constraints and threads, from the Makefile
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set route_dir [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "build/route"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build_dir/synth/totana_psx.v"}]
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Floorplan
# The outline of the derivative, frozen: a 4:1 die at 52% starting utilization of the gated
# netlist's core. The core is 270 rows by 5,640 sites (304.56 x 72.90 um) inside the margin, an
# even number of rows, so that the die width is a whole number of M5 and M9 pitches.
set die_width 308.88
set die_height 77.22
set core_margin 2.16
set utilization 0.52
set macro_halo 1.08
# 8 rows of 0.270 um, and 45 M4 tracks of 0.048 um
set macro_y_grid 2.16
# Pins of two macros face each other across this channel, which holds their wrapper registers.
set pin_channel 10.8
set channel_density 60
set host_pin_pitch 0.192
set lane_pin_pitch 0.96
set scan_pin_pitch 1.92
set tap_distance 25
set max_routing_layer M7
set min_routing_layer M2

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set top_strap_pitch 21.6
# M8 and M9 carry no signals, so they run at half the M7 pitch: twice the pins for the chip's grid
# and twice the feeds along each M7 strap, which took the static drop under 3% (run 009).
set feed_strap_pitch 10.8
set sram_strap_pitch 2.7

# Placement
# Repairs keep to the cells that synthesis may use: no weak xp cells, latches, clock gates or
# flops without a scan twin, and no full adder (see the synthesis script).
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DHLx* *DLLx* *ICGx* *DFFHQx4_* *DFFLQx4_* *FAx1_*}
set place_density 0.60

# Clock gates
# A gate whose registers spread over this half perimeter (um) is split by place. At 30 um, a gate
# of 32 transmit FIFO read registers along 22 um of the macro's edge gave them 87 ps of clock slew
# at TT, over the sign-off's 60 ps, at the largest gate.
set gate_spread 20
# Gates from the smallest that synthesis may use upwards, and the slew at the slow corner that a
# gate's registers may see, which keeps them near the free registers' slew.
set gate_cells {ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
set gate_max_slew 45

# Scan
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                  core_clk core_clk core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set scan_en_fanout 24

# Clock tree
# Every clock gets the tree builder's own tree from its port. The skew bound is a fifth of the
# 80 ps budget: routing, the derates and the fast corner take the rest.
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_max_skew 15
set tree_cluster_size 32
set tree_cluster_diameter 30
set clock_layers M6-M7

# Timing repair after the tree
# Margins are in ps and apply at both corners.
set setup_margin 5
set hold_margin 12

# Routing
# Adjustments cut each layer's global routing capacity, from the congestion map of the first route.
# M6 is the only horizontal layer over the SRAMs, which block M1 to M4, and holds no pins, so it
# keeps its full capacity.
set routing_adjustments {M2 0.40 M3 0.30 M4 0.20 M5 0.10 M6 0.0 M7 0.10}
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
set extraction_rules $platform_dir/rcx_patterns.rules

# Final database
# The last routed stage, which final.tcl reads: the metal-only change on release 1.6's routed
# database (flow/eco.tcl). 3_detail_route is this RTL's own layout from the stages above.
set final_source 4_eco
if {[info exists ::env(FINAL_SOURCE)]} {
    set final_source $::env(FINAL_SOURCE)
}

# Libraries
# The SS views of all three flavours (or those of another corner), then the SRAMs' typical views.
# The sequential views are the run-time copies of scripts/gate_liberty, in which the clock gates
# pass a rising edge with their test enable held high.
set gate_lib_dir [expr {[info exists ::env(GATE_LIB_DIR)] ? $::env(GATE_LIB_DIR) : "build/lib"}]

proc corner_library_files {{stem SS}} {
    global lib_dir gate_lib_dir flavours macro_libraries
    set files {}
    foreach flavour $flavours {
        set vt [dict get {R RVT L LVT SL SLVT} $flavour]
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $vt $stem]
        }
        set sequential $gate_lib_dir/asap7sc7p5t_SEQ_${vt}_${stem}_nldm_220123.lib
        if {![file exists $sequential]} {
            error "settings: $sequential is missing (scripts/gate_liberty writes it)"
        }
        lappend files $sequential
    }
    concat $files $macro_libraries
}

proc read_libraries {{stem SS}} {
    foreach file [corner_library_files $stem] {
        read_liberty $file
    }
}

proc read_physical {} {
    global platform_dir flavours macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# Slew and capacitance repair
# Sign-off judges every net, the scan enable's tree too, but both modes hold scan_en and scan_mode
# by case analysis, which hides that tree from repair (run 009: 375 ps on one of its nets). Repair
# runs with the two ports free, and the functional mode's values are set again after it.
proc repair_design_all_nets {} {
    set scan_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $scan_ports
    repair_design
    set_case_analysis 0 $scan_ports
}

# Both corners and both modes after the tree
# The functional constraints time the scenes slow and fast, and the shift constraints two more, so
# that repair also mends hold on the scan paths, which the functional mode leaves untimed.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [corner_library_files [dict get {slow SS fast FF} $corner]] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_mode_constraints {} {
    global func_sdc shift_sdc
    set libraries [dict create slow [corner_library_files SS] fast [corner_library_files FF]]
    set ::clock_tree_built 1
    read_sdc -mode func $func_sdc
    read_sdc -mode shift $shift_sdc
    dict for {corner files} $libraries {
        define_scene shift_$corner -mode shift -liberty $files
    }
    set_mode func
}
