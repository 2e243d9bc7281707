# The models of every corner are read side by side for their pins and arcs alone, in a session
# without flow/common.tcl and its two corners of the kit's libraries.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_read.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

set def_file $::env(VIEWS_DEF)
set lef_file $::env(VIEWS_LEF)
set lib_files $::env(VIEWS_LIBS)

# Each model gets a corner of its own, so that the cell may stand in all of them.
define_corners {*}[lmap lib_file $lib_files { file rootname [file tail $lib_file] }]

set file [open $::env(VIEWS_UNREAD)]
set unread [read $file]
close $file

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_view "floorplan [file tail $def_file]" [list read_def $def_file]
read_view "abstract [file tail $lef_file]" [list read_lef $lef_file]

set block [ord::get_db_block]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
    puts "FAILED: [file tail $lef_file] has no macro [$block getName]"
    exit 1
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc box_text {box} {
    return [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# OUTLINE
set die [$block getDieArea]
set outline [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]]
set size [format "%.3f x %.3f" [microns [$master getWidth]] [microns [$master getHeight]]]
judge [expr {$outline eq $size && [$die xMin] == 0 && [$die yMin] == 0}] \
    "abstract is $size um, the floorplan's outline $outline um from the origin"

# PINS
set missing {}
set directions {}
set shapes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        lappend directions $name
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend placed [box_text $box]
        }
    }
    set drawn {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend drawn [box_text $box]
        }
    }
    if {[lsort $placed] ne [lsort $drawn]} {
        lappend shapes $name
    }
}
set extra [lmap mterm [$master getMTerms] {
    expr {[$block findBTerm [$mterm getName]] eq "NULL" ? [$mterm getName] : [continue]}
}]
judge [expr {[llength $missing] == 0}] \
    "every floorplan pin is in the abstract ([llength $missing] missing[expr {[llength $missing] ? ": [some $missing]" : ""}])"
judge [expr {[llength $extra] == 0}] \
    "the abstract has no pin that the floorplan lacks ([llength $extra][expr {[llength $extra] ? ": [some $extra]" : ""}])"
judge [expr {[llength $directions] == 0}] \
    "pin directions and uses agree ([llength $directions] differ[expr {[llength $directions] ? ": [some $directions]" : ""}])"
judge [expr {[llength $shapes] == 0}] \
    "pin shapes and layers agree ([llength $shapes] differ[expr {[llength $shapes] ? ": [some $shapes]" : ""}])"

# LAYERS
# Signals route up to the top signal layer, which the abstract blocks whole. The grid layers
# above carry only the supply pins.
set top_signal [lindex [split $signal_layers -] end]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set blocked {}
set grid {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getRoutingLevel] <= $top_level} {
        lappend blocked [$layer getName]
    } else {
        lappend grid [$layer getName]
    }
}
set whole {}
set above {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $grid} {
        lappend above $layer
    } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend whole $layer
    }
}
set open [lmap layer $blocked { expr {$layer in $whole ? [continue] : $layer} }]
judge [expr {[llength $open] == 0}] "the abstract blocks the whole outline on [join $blocked {, }] ([llength $open] layers open[expr {[llength $open] ? ": [join $open {, }]" : ""}])"
judge [expr {[llength $above] == 0}] "the abstract has no blockage on [join $grid {, }]"

foreach supply {VDD VSS} use {POWER GROUND} {
    set mterm [$master findMTerm $supply]
    set layers {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    set elsewhere [lmap layer $layers { expr {$layer in $grid ? [continue] : $layer} }]
    judge [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use && [llength $layers] && [llength $elsewhere] == 0}] \
        "supply pin $supply ([string tolower $use]) on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}]"
}

# FLOORPLAN CONTENTS
set cells {}
set unplaced {}
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend cells [$inst getName]
    } elseif {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    } else {
        dict incr macros [[$inst getMaster] getName]
    }
}
set wired [lmap net [$block getNets] {
    expr {[$net getWire] ne "NULL" || [llength [$net getSWires]] ? [$net getName] : [continue]}
}]
judge [expr {[llength $cells] == 0}] "the floorplan holds no standard cells ([llength $cells])"
set placed [join [lmap {name count} $macros {list $count $name}] {, }]
judge [expr {[llength $unplaced] == 0}] "every macro is placed ([expr {[llength $placed] ? $placed : {none in the floorplan}}])"
judge [expr {[llength $wired] == 0}] "the floorplan holds no wiring ([llength $wired] nets wired)"

# TIMING MODELS
# Every input is timed against the clock but the clock itself, the static test controls and the
# inputs that the block leaves unread. Every output has an arc from the clock.
set untimed [concat $clock_port $test_mode_port $scan_enable_port $unread]
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
}
foreach lib_file $lib_files {
    set before [get_libs -quiet *]
    read_view "timing model [file tail $lib_file]" [list read_liberty -corner [file rootname [file tail $lib_file]] $lib_file]
    set library [lmap lib [get_libs -quiet *] { expr {$lib in $before ? [continue] : $lib} }]
    set cell [get_lib_cells -quiet [get_name $library]/[$block getName]]
    if {[llength $library] != 1 || $cell eq ""} {
        judge 0 "[file tail $lib_file] holds the cell [$block getName]"
        continue
    }
    set label [get_name $library]

    set pins [dict create]
    foreach pin [get_lib_pins [get_name $library]/[$block getName]/*] {
        dict set pins [get_name $pin] [get_property $pin direction]
    }
    set absent [lmap name [dict keys $ports] { expr {[dict exists $pins $name] ? [continue] : $name} }]
    set surplus [lmap name [dict keys $pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]
    set turned [lmap {name direction} $ports {
        expr {[dict exists $pins $name] && [dict get $pins $name] ne $direction ? $name : [continue]}
    }]
    judge [expr {[llength $absent] == 0 && [llength $surplus] == 0}] \
        "$label has a pin for every port ([llength $absent] missing[expr {[llength $absent] ? ": [some $absent]" : ""}], [llength $surplus] extra[expr {[llength $surplus] ? ": [some $surplus]" : ""}])"
    judge [expr {[llength $turned] == 0}] \
        "$label pin directions agree with the floorplan ([llength $turned] differ[expr {[llength $turned] ? ": [some $turned]" : ""}])"

    set checked {}
    set driven {}
    set clock_tree 0
    foreach arc_set [$cell timing_arc_sets] {
        set role [$arc_set role]
        set to [[$arc_set to] name]
        if {$role in {setup hold}} {
            dict set checked $to 1
        } elseif {$role in {{Reg Clk to Q} combinational}} {
            dict set driven $to 1
        } elseif {[string match {* clock tree path} $role]} {
            incr clock_tree
        }
    }
    set inputs [lmap {name direction} $ports { expr {$direction eq "input" && $name ni $untimed ? $name : [continue]} }]
    set outputs [lmap {name direction} $ports { expr {$direction eq "output" ? $name : [continue]} }]
    set bare_inputs [lmap name $inputs { expr {[dict exists $checked $name] ? [continue] : $name} }]
    set bare_outputs [lmap name $outputs { expr {[dict exists $driven $name] ? [continue] : $name} }]
    judge [expr {[llength $bare_inputs] == 0}] \
        "$label has a setup or hold arc at each of [llength $inputs] timed inputs ([llength $bare_inputs] without[expr {[llength $bare_inputs] ? ": [some $bare_inputs]" : ""}])"
    judge [expr {[llength $bare_outputs] == 0}] \
        "$label has an arc from the clock to each of [llength $outputs] outputs ([llength $bare_outputs] without[expr {[llength $bare_outputs] ? ": [some $bare_outputs]" : ""}])"
    judge [expr {[get_property [get_lib_pins [get_name $library]/[$block getName]/$clock_port] is_register_clock] && $clock_tree == 2}] \
        "$label takes $clock_port as its clock, with its early and late tree delay"
}

finish
