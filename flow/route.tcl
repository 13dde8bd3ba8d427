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

# The tree builder gives its nets a double-spacing rule (588 of 2,508 clock
# nets in R13e). Where a ruled net crosses a full routing cell, the router
# takes the rule off that one net (GRT-0273) and starts a new round of
# overflow iterations, one net at a time: in R13e neither revision's global
# route had converged after 47 and 92 minutes. Without the rules, two
# iterations took 82 s. The rules are taken off before routing; sign-off's
# parasitics come from the routed wires either way.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Clock-tree non-default rules taken off: $ndr_nets nets"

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
# Repair on global routes
# ------------------------------------------------------------------------------

set hold_margin 5

estimate_parasitics -global_routing
report_stage 5_route_global

repair_design
repair_timing -setup -repair_tns 100 -verbose

# Hold repair may use the delay cells, as on the tree (flow/cts.tcl).
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
set_dont_use $hold_cells

global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_repair.rpt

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
