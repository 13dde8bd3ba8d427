# ==============================================================================
# clock_groute.tcl
# Global routes of the clock nets alone, as the reference that flow/route.tcl
# compares the full global route's clock nets with
# ==============================================================================

# The router starts every net on its pattern route, the clock nets first,
# and its overflow iterations then move any net that crosses a full routing
# cell, clock nets too: in the base revision's global route of R17c, 29 clock
# nets came out 20 to 180 um longer than routed alone (2,156 um in all, runs
# record R18a), and hold at FF on global-route parasitics before repair
# missed by 48.6 ps. Routed alone, the clock nets keep the tree's shape. This
# session routes them alone, with the settings of the full route, and writes
# their global routes; nothing is written to the database.

set route_input $::env(BUILD_DIR)/4_cts.odb
source [file dirname [info script]]/route_common.tcl

global_route_settings

set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        grt::add_net_to_route $net
        incr clock_nets
    }
}
if {$clock_nets == 0} {
    error "clock_groute.tcl: no clock net found"
}
puts "Clock nets routed alone: $clock_nets"

tee -file $report_dir/5_route_clock_alone.rpt [list global_route -congestion_iterations 100 -verbose]
write_global_route_segments $build_dir/5_route_clock.segs
elapsed "clock nets routed alone"
