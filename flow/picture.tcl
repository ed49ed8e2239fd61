# Picture of the placed layout for the documents
source flow/settings.tcl
set build $::env(FLOW_BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build/place/vox.def

# Cells, macros and pins, without the power grid's wires
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURES)_placed.png
