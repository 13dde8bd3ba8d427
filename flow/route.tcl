# ==============================================================================
# route.tcl
# Global routing and repair on global routes; detailed routing in
# flow/droute.tcl
# ==============================================================================

set route_input $::env(BUILD_DIR)/4_cts.odb
source [file dirname [info script]]/route_common.tcl

# Every net, the clock nets too, is routed globally in one run. Routing the
# clock nets alone first, globally and in detail, kept the tree's shape for
# the repair (R15c, R16), but detailed routing then did worse on the same
# placement: 63,515 / 24,386 / 22,127 / 9,714 violations after iterations
# 0 to 3 with the clock nets on the guides of their own route (R16c),
# 200,875 after iteration 0 with their wires kept (R16a), against 34,899 /
# 7,548 / 6,895 after iterations 0 to 2 with every net routed together
# (R15a). The violations lay in the densest places of the channels and the
# mid-height gap, 3% of them on clock nets.

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

global_route_settings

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
# Repair on the full global route
# ------------------------------------------------------------------------------

set hold_margin 5

estimate_parasitics -global_routing
report_stage 5_route_global

# Slew, capacitance and setup first, while the router holds the usage of
# every route, so that the nets these repairs change are routed around the
# others.
repair_design
repair_timing -setup -repair_tns 100 -verbose

global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -verbose -congestion_report_file $report_dir/5_route_congestion_repair.rpt
elapsed "setup repair"

# ------------------------------------------------------------------------------
# Clock nets on their own routes
# ------------------------------------------------------------------------------

# The overflow iterations move clock nets off their pattern routes like any
# other net: in the base revision's R17c route, 29 clock nets came out 20 to
# 180 um longer than routed alone (2,156 um in all), and the LRP revision's
# worst hold path at FF ran through two inner clock nets of 42.9 and 35.9 fF
# (runs record R18a). The clock nets are routed again alone, with the same
# settings, and each clock net whose full route is more than 20 um and 20%
# longer takes its route alone. On the R17c placement of the base revision,
# hold at FF before repair went from -48.6 to -12.4 ps so (R18a).
#
# Reading routes back sets up the router's nets anew without the usage of
# the routes read (R18a), so a net routed after it is routed as on an empty
# grid. In the flow of commit 9f3cc55 the clock nets took their own routes
# before the repair, and the 4,027 nets that the repair and its legalization
# changed were routed so: the base revision's detailed route then began
# with 62,638 violations, against 35,381 (R18d). Here the clock routes are
# changed after the setup repair; only the hold repair's nets are routed
# without the others' usage.
set detour_min_um 20.0
set detour_ratio  1.2

# Global routes as written by write_global_route_segments: a net's name, then
# its segments (x y layer x y layer, database units) between parentheses.
proc read_route_segments {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set routes [dict create]
    set name ""
    foreach line $lines {
        if {$line eq "" || $line eq "("} {
            continue
        }
        if {$line eq ")"} {
            if {$name eq ""} {
                error "route.tcl: $file: closing parenthesis without a net"
            }
            dict set routes $name $segments
            set name ""
        } elseif {$name eq ""} {
            set name $line
            set segments {}
        } elseif {[scan $line "%d %d %s %d %d %s" x0 y0 l0 x1 y1 l1] == 6} {
            lappend segments $line
        } else {
            error "route.tcl: $file: line not understood: $line"
        }
    }
    if {$name ne ""} {
        error "route.tcl: $file: net $name not closed"
    }
    return $routes
}

proc route_length {segments} {
    set length 0
    foreach segment $segments {
        scan $segment "%d %d %s %d %d %s" x0 y0 l0 x1 y1 l1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

set all_file   $build_dir/5_route_all.segs
set clock_file $build_dir/5_route_clock.segs
write_global_route_segments $all_file

# The clock nets alone. Their list stays with the router until a segment
# file is read, which clears it (read_global_route_segments below).
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        grt::add_net_to_route $net
        incr clock_nets
    }
}
if {$clock_nets == 0} {
    error "route.tcl: no clock net found"
}
tee -file $report_dir/5_route_clock_alone.rpt [list global_route -congestion_iterations 100 -verbose]
write_global_route_segments $clock_file

set all_routes   [read_route_segments $all_file]
set clock_routes [read_route_segments $clock_file]
if {![dict size $clock_routes]} {
    error "route.tcl: $clock_file holds no routes"
}
puts "Clock nets: $clock_nets, routed alone: [dict size $clock_routes]"

set detour_report [open $report_dir/5_route_clock_detours.rpt w]
puts $detour_report "Clock nets whose full global route is longer than their route alone"
puts $detour_report [format "%-60s %10s %10s" net "full (um)" "alone (um)"]
set replaced 0
set saved 0
dict for {name segments} $clock_routes {
    if {![dict exists $all_routes $name]} {
        error "route.tcl: clock net $name has no route in the full global route"
    }
    set full  [route_length [dict get $all_routes $name]]
    set alone [route_length $segments]
    if {($full - $alone) / double($dbu) > $detour_min_um && $full > $detour_ratio * $alone} {
        dict set all_routes $name $segments
        incr replaced
        incr saved [expr {$full - $alone}]
        puts $detour_report [format "%-60s %10.1f %10.1f" $name \
            [expr {$full / double($dbu)}] [expr {$alone / double($dbu)}]]
    }
}
close $detour_report
puts [format "Clock nets on their own routes: %d of %d, %.0f um shorter" \
    $replaced [dict size $clock_routes] [expr {$saved / double($dbu)}]]

# Every route is read back, so that the router's list of nets to route is
# cleared in any case.
set merged_file $build_dir/5_route_merged.segs
set channel [open $merged_file w]
dict for {name segments} $all_routes {
    puts $channel $name
    puts $channel "("
    foreach segment $segments {
        puts $channel $segment
    }
    puts $channel ")"
}
close $channel
unset all_routes clock_routes
read_global_route_segments $merged_file
elapsed "clock nets on their own routes"

# ------------------------------------------------------------------------------
# Hold repair on the clock nets' own routes
# ------------------------------------------------------------------------------

# The clock nets' cells and registers keep their places from here on, so
# that the clock nets' pins stay where their routes alone reach them.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
            dict set clock_cells [$inst getName] $inst
        }
    }
}
if {![dict size $clock_cells]} {
    error "route.tcl: no placed cell on a clock net"
}
dict for {name inst} $clock_cells {
    $inst setPlacementStatus FIRM
}
puts "Cells on clock nets held in place: [dict size $clock_cells]"

estimate_parasitics -global_routing
report_stage 5_route_clock_alone

# Hold repair may use the delay cells, as on the tree (flow/cts.tcl).
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
set_dont_use $hold_cells

global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -verbose -congestion_report_file $report_dir/5_route_congestion_hold.rpt
dict for {name inst} $clock_cells {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -global_routing
report_stage 5_route_repaired

# ASAP7 gives no antenna rules, so this finds nothing to repair.
check_antennas -report_file $report_dir/5_route_antenna.rpt

# ------------------------------------------------------------------------------
# Repaired global routes
# ------------------------------------------------------------------------------

# The repaired global routes are the stage's database, so that detailed
# routing (flow/droute.tcl) is a stage of its own and runs again alone.
write_db $build_dir/5_route_global.odb
