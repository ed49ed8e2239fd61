# Pictures of the routed layout and of the global routing's congestion;
# PICTURE names which
source flow/settings.tcl
set build $::env(FLOW_BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

if {$::env(PICTURE) eq "routed"} {
    read_def $build/final/vox.def
    save_image -resolution 0.25 \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {{Instances/Physical/Fill cell} false} \
        $::env(PICTURES)_routed.png
} else {
    # The routed database's placement, routed again globally with the same
    # layers and capacity, to show where the wires crowd
    read_def $build/route/global.def
    set_routing_layers -signal $signal_layers -clock $clock_layers
    dict for {layers adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -allow_congestion
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    set die [[ord::get_db_block] getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
    save_image -area $area -width 1600 $::env(PICTURES)_congestion.png
}
