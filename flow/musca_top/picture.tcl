# Layout picture of the top, with the SRAM and tile views

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$sram.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

save_image -resolution 0.25 $::env(PICTURE_PNG)
