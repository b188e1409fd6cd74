# Floorplan: outline, rows, macros along the north edge, taps

source $::env(FLOW_DIR)/settings.tcl
source $::env(BUILD_DIR)/floorplan_plan.tcl

read_db $::env(BUILD_DIR)/2_scan.odb
set block [ord::get_db_block]

# Outline and rows
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros, west to east by group
set macros {}
foreach group $macro_groups {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${group}*" [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] % 2} {
        error "macro group $group has an odd count: $names"
    }
    lappend macros {*}[lsort -dictionary $names]
}
set all_blocks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr all_blocks
    }
}
if {$all_blocks != [llength $macros]} {
    error "[expr {$all_blocks - [llength $macros]}] macros belong to no group of macro_groups"
}

# Each pair faces across its channel: the west macro is mirrored (MY) so its
# pin face looks east, the east one stays R0 with its pins to the west. What
# is left of the width is shared out before, between and after the pairs.
set micron [$block getDbUnitsPerMicron]
set pair_width 0.0
foreach name $macros {
    set master [[$block findInst $name] getMaster]
    set pair_width [expr {$pair_width + double([$master getWidth]) / $micron}]
}
set pairs [expr {[llength $macros] / 2}]
set spare [expr {$core_width - $pair_width - $pairs * $macro_channel}]
if {$spare < 0} {
    set channel [expr {($core_width - $pair_width) / $pairs}]
    set spare 0.0
} else {
    set channel $macro_channel
}
set channels [lrepeat $pairs $channel]

# A grade may size each pair's channel on its own, west to east.
if {[info exists macro_channels]} {
    set channels $macro_channels
    set spare [expr {$core_width - $pair_width - [tcl::mathop::+ {*}$channels]}]
}
foreach channel $channels {
    if {$channel < $macro_min_channel || $spare < 0} {
        error [format "macro channels %s um leave %.1f um and must be at least %.1f um" $channels $spare $macro_min_channel]
    }
}
set gap [expr {$spare / ($pairs + 1)}]

set x [expr {$core_margin + $gap}]
foreach {west_name east_name} $macros channel $channels {
    foreach name [list $west_name $east_name] orientation {MY R0} {
        set master [[$block findInst $name] getMaster]
        set width [expr {double([$master getWidth]) / $micron}]
        set height [expr {double([$master getHeight]) / $micron}]
        # The macro snaps to the 48 nm pitch of its M4 pins, so it goes on the
        # highest step that keeps its top inside the core.
        set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
        # The pin column, 12 nm inside the pin face, goes halfway between two
        # M5 tracks (0.012 + k * 0.048). The router left about 1,900 faults
        # with the pins on a track and 80 to 200 with them 8 to 16 nm off it.
        set pin_x [expr {$orientation eq "MY" ? $x + $width - 0.012 : $x + 0.012}]
        set shift [expr {fmod($pin_x - 0.036, 0.048)}]
        set x [expr {round(($x - $shift) * 1000) / 1000.0}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        [$block findInst $name] setPlacementStatus FIRM
        set x [expr {$x + $width + ($orientation eq "MY" ? $channel : $gap)}]
    }
}

# Keep-outs
# Global placement does not see the rows that tapcell cuts, so each macro
# also gets a hard blockage over its halo.
set halo [expr {round($macro_halo * $micron)}]
foreach name $macros {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {min([$box yMax] + $halo, round($core_top * $micron))}]
}

# Via keep-out behind each macro's pin face, where the variant sets one.
# The register files' M4 supply stripes start 24 nm behind their pins, and a
# via to a pin landed inside the macro's edge breaks spacing to them, so the
# vias stay outside.
if {[info exists macro_pin_via_keepout]} {
    set via_layer [[ord::get_db_tech] findLayer V4]
    set pin_depth [expr {round($macro_pin_depth * $micron)}]
    set depth [expr {round($macro_pin_via_keepout * $micron)}]
    foreach name $macros {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            odb::dbObstruction_create $block $via_layer [expr {[$box xMax] - $depth}] [$box yMin] [expr {[$box xMax] - $pin_depth}] [$box yMax]
        } else {
            odb::dbObstruction_create $block $via_layer [expr {[$box xMin] + $pin_depth}] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]
        }
    }
}

# Taps, with rows cut back around the macros
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(BUILD_DIR)/3_floorplan.odb
