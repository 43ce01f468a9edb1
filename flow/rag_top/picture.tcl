# Picture of the top from DEF

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# The supply layers are left out, so that the cells, macros and pins show under the grid.
set hidden {}
foreach layer {Metal1 Via1 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 640 {*}$hidden $::env(IMAGE_OUT)
