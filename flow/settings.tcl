# Flow settings for totana_psx by stage, sourced by every stage script

# Platform
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64}
set flavours {R L SL}

# Build folder, netlist, constraints and threads, from the Makefile
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build_dir/synth/totana_psx.v"}]
set func_sdc constraints/func.sdc
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Floorplan
set utilization 0.52
set aspect_ratio 4.0
set core_margin 2.16
set macro_halo 1.08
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
set sram_strap_pitch 2.7

# Placement
# Repairs keep to the cells that synthesis may use: no weak xp cells, latches, clock gates or
# flops without a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DHLx* *DLLx* *ICGx* *DFFHQx4_* *DFFLQx4_*}
set place_density 0.60

# Scan
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                  core_clk core_clk core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set scan_en_fanout 24

# Libraries
# The SS views of all three flavours, then the SRAMs' typical views.
proc read_libraries {} {
    global lib_dir flavours macro_masters
    foreach flavour $flavours {
        set vt [dict get {R RVT L LVT SL SLVT} $flavour]
        foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                       SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
        }
    }
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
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
