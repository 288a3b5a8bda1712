# Picture of a placed or routed layout over exactly the die, for scripts/layout_marks

set platform_dir $::env(ASAP7_PLATFORM)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# The marks are drawn by the die's coordinates, so the picture must cover the die and no more.
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDefUnits])}]
set area [list [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
              [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
puts "marks_picture: die $area um, $resolution um a pixel"

# The supply straps would cover the cells.
save_image -resolution $resolution -area $area -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PNG)
