# Picture of the placed layout, drawn by OpenROAD from the DEF

set platform_dir $::env(ASAP7_PLATFORM)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# The supply straps would cover the cells, so they are left out of the picture.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
