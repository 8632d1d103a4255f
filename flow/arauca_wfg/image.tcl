# Picture of a stage's layout at a width where the cells of the top still show, written by
# the open tools from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE).def

save_image -width 800 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} $::env(IMAGE)
