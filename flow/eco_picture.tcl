# Picture of the routed layout over exactly the die, for scripts/eco_marks to mark the ECO's cells

set platform_dir $::env(ASAP7_PLATFORM)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDefUnits]
set area [list [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] \
              [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]]
puts "eco_picture: die $area um"
save_image -resolution 0.1 -area $area -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PNG)
