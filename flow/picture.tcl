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
read_def $::env(PICTURE_DEF)

# PLACEMENT
# Supply wires hide the cells, so the picture shows instances, pins and blockages alone.
save_image -width 1600 -display_option {"Layers/*" false} $::env(PICTURE_PNG)

# ESTIMATED CONGESTION
if {[info exists ::env(CONGESTION_PNG)]} {
    save_image -width 1600 -display_option {"Layers/*" false} \
        -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} $::env(CONGESTION_PNG)
}
