# Picture of a layout from DEF

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# Rails and top straps are left out, so that cells, macros and pins show.
save_image -width 640 -display_option {Layers/Metal1 false} -display_option {Layers/Via1 false} \
    -display_option {Layers/TopMetal1 false} $::env(IMAGE_OUT)
