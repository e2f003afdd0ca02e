# Layout picture

set stack $::env(STACK_DIR)
read_lef $stack/lef/asap7_tech_1x_201209.lef
foreach lef [glob $stack/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $stack/lef/fakeram_256x64.lef
read_lef $stack/lef/fakeram7_256x34.lef
read_def $::env(PICTURE_DEF)

# Show cells and macros without rows, grid or wires
set hidden {}
foreach control {Rows/* Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M5 Layers/M6 Layers/M7} {
    lappend hidden -display_option [list $control false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$hidden $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE)"
