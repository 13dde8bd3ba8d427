# ==============================================================================
# route.tcl
# Global routing and repair on global routes; detailed routing in
# flow/droute.tcl
# ==============================================================================

set route_input $::env(BUILD_DIR)/5_route_clock.odb
set flow_dir    [file dirname [info script]]
source $flow_dir/route_common.tcl

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# The clock range applies to the tree's inner nets; the router gives nets
# that reach register clock pins the signal range. In the overflow
# iterations the router's maze search ignores the range and reroutes clock
# nets like any other, so inner clock nets came out up to three times their
# placement-estimate capacitance (R15, base R14e tree: clkbuf_2_2_0_clk
# 9.4 fF placed, 32.4 fF after 19 iterations on M4 to M7; routed alone it
# held 10.0 fF). On M6 and M7, whose resistance per micron is 40% below
# M4's and M5's, the same detours cost less: hold at FF on global-route
# parasitics before repair went from -109.1 ps on 1,278 endpoints (M4 to
# M7) and -87.3 ps on 913 (M5 to M7) to -51.0 ps on 388 (M6 to M7).
set_routing_layers -signal M2-M7 -clock M6-M7

# The clock nets are routed already (flow/clock_route.tcl), without the
# tree's non-default rules; the router skips nets that have wires.
set clock_routed {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        lappend clock_routed $net
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        error "route.tcl: net [$net getName] still has a non-default rule"
    }
}
puts "Clock nets routed ahead: [llength $clock_routed]"
if {![llength $clock_routed]} {
    error "route.tcl: no routed clock net in $route_input"
}

# Capacity kept back on each layer. On an early placement all overflow lay
# at the north end of the east channel, between the SRAM pins of columns E
# and F and the symbol pins, mostly on M4 and M6. After five iterations these
# values left 238 overflows there, against 340 with 0.50 on M2 and 0.25 on
# M3 to M5. M6 is the only free horizontal layer over the macros.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

tee -file $report_dir/5_route_global.rpt [list \
    global_route -congestion_iterations 100 -verbose \
        -congestion_report_file $report_dir/5_route_congestion.rpt]

# ------------------------------------------------------------------------------
# Congestion by column and channel
# ------------------------------------------------------------------------------

# Every place between two macro edges, west to east, gets the mean and peak
# of the router's congestion map, for the south macros, the mid-height
# channel and the north macros.
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set edges  [list [$core xMin] [$core xMax]]
set south_top [$core yMax]
set north_bottom [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
    if {[$box yMin] == [$core yMin]} {
        set south_top [expr {min($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {max($north_bottom, [$box yMin])}]
    }
}
set edges [lsort -integer -unique $edges]

# The heat map is filled only in a GUI session.
set heatmap_file $report_dir/5_route_congestion.csv
file delete $heatmap_file
gui::show "gui::set_heatmap Routing rebuild; gui::dump_heatmap Routing $heatmap_file" false

set bands [list [$core yMin] $south_top $north_bottom [$core yMax]]
set sum  {}
set peak {}
set heatmap [open $heatmap_file]
gets $heatmap
while {[gets $heatmap line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    set column [expr {[lsearch -integer -sorted -bisect $edges $x]}]
    set band   [expr {[lsearch -integer -sorted -bisect $bands $y]}]
    if {$column < 0 || $column >= [llength $edges] - 1 || $band < 0 || $band > 2} {
        continue
    }
    dict lappend sum $column,$band $value
    if {![dict exists $peak $column,$band] || $value > [dict get $peak $column,$band]} {
        dict set peak $column,$band $value
    }
}
close $heatmap

set map [open $report_dir/5_route_congestion_map.txt w]
puts $map "Global route congestion (%, mean / peak) between macro edges, west to east"
puts $map [format "%10s %10s  %14s %14s %14s" "x0 (um)" "x1 (um)" south middle north]
for {set column 0} {$column < [llength $edges] - 1} {incr column} {
    set row [list [expr {[lindex $edges $column] / double($dbu)}] [expr {[lindex $edges $column+1] / double($dbu)}]]
    foreach band {0 1 2} {
        if {[dict exists $sum $column,$band]} {
            set values [dict get $sum $column,$band]
            lappend row [format "%5.1f / %5.1f" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [dict get $peak $column,$band]]
        } else {
            lappend row "-"
        }
    }
    puts $map [format "%10.2f %10.2f  %14s %14s %14s" {*}$row]
}
close $map
puts [exec cat $report_dir/5_route_congestion_map.txt]

save_image -width 800 \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    $build_dir/5_route_congestion.png

# ------------------------------------------------------------------------------
# Parasitics: global routes, and the clock nets' wires
# ------------------------------------------------------------------------------

# The global-route estimate leaves the routed clock nets without wire load,
# so their extracted parasitics replace them (flow/merge_spef.py). Only
# nets with wires are extracted, and those are the clock nets. Their cells
# are held in place below, so that their wires stay; a clock net whose
# wires the incremental route takes off anyway is counted and keeps its
# global-route estimate.
define_process_corner -ext_model_index 0 X
source $flow_dir/rc.tcl
set_cut_resistance

proc route_parasitics {} {
    global build_dir clock_routed flow_dir platform_dir
    set kept 0
    foreach net $clock_routed {
        if {[$net getWire] ne "NULL"} {
            incr kept
        }
    }
    puts "Clock nets with wires: $kept of [llength $clock_routed]"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_route_clock.spef
    estimate_parasitics -global_routing -spef_file $build_dir/5_route_estimate.spef
    foreach scene {slow fast} {
        exec python3 $flow_dir/merge_spef.py $build_dir/5_route_estimate_${scene}.spef \
            $build_dir/5_route_clock.spef $build_dir/5_route_parasitics_${scene}.spef >@ stdout
        read_spef -corner $scene $build_dir/5_route_parasitics_${scene}.spef
        file delete $build_dir/5_route_estimate_${scene}.spef
    }
}

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

set hold_margin 5

route_parasitics
report_stage 5_route_global

# The repair may resize or move cells on the routed clock nets (R15c: 38
# registers sized for setup, 55 cells moved). Their wires then miss those
# pins, so every clock net is routed again in detail below, and the count
# is printed. Marked dont_touch instead, the registers stopped the repair
# (RSZ-3006: no buffer can be inserted before a dont_touch load, R16).
proc clock_cell_signature {nets} {
    set signature {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set signature [$inst getName] \
                [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $signature
}
set clock_cells_before [clock_cell_signature $clock_routed]

repair_design
repair_timing -setup -repair_tns 100 -verbose

# Hold repair may use the delay cells, as on the tree (flow/cts.tcl).
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
set_dont_use $hold_cells

# The cells on routed clock nets stay in place, so that legalization leaves
# those nets' wires as they are.
set held {}
foreach net $clock_routed {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
}
puts "Cells held for legalization: [llength $held]"
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_repair.rpt
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set resized 0
set moved   0
dict for {name value} [clock_cell_signature $clock_routed] {
    if {![dict exists $clock_cells_before $name]} {
        incr moved
        continue
    }
    set before [dict get $clock_cells_before $name]
    if {[lindex $before 0] ne [lindex $value 0]} {
        incr resized
    }
    if {[lrange $before 1 end] ne [lrange $value 1 end]} {
        incr moved
    }
}
puts "Cells on routed clock nets resized in the repair: $resized, moved or added: $moved"

route_parasitics
report_stage 5_route_repaired

# ASAP7 gives no antenna rules, so this finds nothing to repair.
check_antennas -report_file $report_dir/5_route_antenna.rpt

# ------------------------------------------------------------------------------
# Repaired global routes
# ------------------------------------------------------------------------------

# The clock nets' wires served the global route, as obstructions, and the
# repair, as parasitics. Detailed routing routes them again with the other
# nets, along the guides of their own route (flow/clock_route.tcl). Kept as
# wires, they no longer reached the pins of the cells that the repair had
# resized or moved, and detailed routing stopped after its first iteration
# with a connectivity error (DRT-0206) and 200,875 violations (R16a),
# against 34,899 with every net routed together (R15a).
set unwired 0
foreach net $clock_routed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
    if {![llength [$net getGuides]]} {
        error "route.tcl: clock net [$net getName] has no global-route guides"
    }
}
puts "Clock nets left to detailed routing, on their own guides: $unwired"

# The repaired global routes are the stage's database, so that detailed
# routing (flow/droute.tcl) is a stage of its own and runs again alone.
write_db $build_dir/5_route_global.odb
