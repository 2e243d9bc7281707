set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $results/5_3_place.def

# PLACEMENT
# Supply wires hide the cells, so the picture shows instances, pins and blockages alone.
save_image -width 1600 -display_option {"Layers/*" false} $results/reports/place.png

# ESTIMATED CONGESTION
save_image -width 1600 -display_option {"Layers/*" false} \
    -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} $results/reports/place_congestion.png
