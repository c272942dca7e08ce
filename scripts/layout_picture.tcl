# openroad -no_init -exit scripts/layout_picture.tcl, with PLATFORM_DIR,
# DEF_FILE and IMAGE_FILE in the environment
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
    read_lef $lef
}
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$memory.lef
}
read_def $::env(DEF_FILE)

# cells and signal wires, without the power mesh that hides them
save_image -resolution 0.4 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE_FILE)
