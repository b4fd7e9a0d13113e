# Jerez-OGF layout pictures

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set stage $::env(IMAGE_STAGE)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $build/$stage.def

# Draw the views that IMAGE_VIEWS names: placement (the default), routing
# or clock.
set views placement
if {[info exists ::env(IMAGE_VIEWS)]} { set views $::env(IMAGE_VIEWS) }

# Show cells, macros, pins and wires without the power grid.
set plain {}
foreach control {"Nets/Power" "Nets/Ground"} { lappend plain -display_option [list $control false] }
if {"routing" in $views} { save_image -resolution 0.1 {*}$plain $build/$stage.png }

# Show the clock tree: its wires, the buffers and the macros, without the
# logic, the registers, the taps and the fill.
if {"clock" in $views} {
    set tree {}
    foreach control {"Nets/Signal" "Nets/Power" "Nets/Ground" "Instances/StdCells/Combinational" \
        "Instances/StdCells/Sequential" "Instances/Physical/Fill cell" "Instances/Physical/Welltap"} {
        lappend tree -display_option [list $control false]
    }
    save_image -resolution 0.1 {*}$tree $build/${stage}_clock.png
}
if {"placement" in $views} {
    save_image -resolution 0.1 {*}$plain $build/$stage.png

    # Show the placement density, to judge the channels.
    save_image -resolution 0.1 {*}$plain -display_option {"Heat Maps/Placement Density" true} $build/${stage}_density.png

    # Route globally and show the routing congestion, to judge the channels
    # and the spine.
    set_cmd_units -time ps -capacitance fF
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
    save_image -resolution 0.1 {*}$plain -display_option {"Heat Maps/Routing Congestion" true} $build/${stage}_congestion.png
}
