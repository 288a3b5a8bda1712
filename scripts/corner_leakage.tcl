# Leakage of a routed netlist at one corner (sta scripts/corner_leakage.tcl, with CORNER, NETLIST and ACTIVITY set)

set corner $::env(CORNER)
set kit $::env(ASAP7_PLATFORM)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [glob -nocomplain $kit/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
        if {[llength $files] != 1} {
            puts "Error: no single $group $flavour $corner view"
            exit 1
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $kit/$macro.lib
}
read_verilog $::env(NETLIST)
link_design totana_psx

# Clocks and activity
# A cell's leakage depends on the state of its inputs, so the sign-off's activity of the workload
# is read where it is given.
set_cmd_units -time ns -capacitance pF
create_clock -name core_clk -period 0.88889 [get_ports core_clk]
create_clock -name tx_clk -period 1.6 [get_ports tx_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1.59952 [get_ports rx_clk$lane]
}
set_propagated_clock [all_clocks]
if {[info exists ::env(ACTIVITY)]} {
    namespace eval ::so {}
    source $::env(ACTIVITY)
}
report_power -digits 6
