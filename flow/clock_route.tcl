# ==============================================================================
# clock_route.tcl
# The clock nets, routed globally and in detail ahead of every other net
# ==============================================================================

# In the global router's overflow iterations the clock nets are ripped up
# and rerouted like any other net, and its maze search ignores their layer
# range, so the inner clock nets of the base tree came out up to three times
# their estimated length: on global-route parasitics hold at FF missed by
# 51 ps on 388 endpoints before repair, with the inner clock nets on M6 and
# M7, and the repair added 806 hold buffers (runs record R15). Routed alone
# the clock nets keep the tree's shape. This stage routes them first and
# saves them as wires; the global router then skips nets that have wires
# and takes their shapes off its capacity (flow/route.tcl).

set route_input $::env(BUILD_DIR)/4_cts.odb
source [file dirname [info script]]/route_common.tcl

# The tree builder gives its nets a double-spacing rule (588 of 2,508 clock
# nets in R13e). Where a ruled net crosses a full routing cell, the router
# takes the rule off that one net (GRT-0273) and starts a new round of
# overflow iterations, one net at a time: in R13e neither revision's global
# route had converged after 47 and 92 minutes. The rules are taken off;
# sign-off's parasitics come from the routed wires either way.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Clock-tree non-default rules taken off: $ndr_nets nets"

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
puts "Clock nets: [llength $clock_nets]"

# The clock range applies to the tree's inner nets; nets that reach register
# clock pins take the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7
set_nets_to_route $clock_nets
tee -file $report_dir/5_route_clock_global.rpt [list global_route -congestion_iterations 100 -verbose]

set_thread_count 12
detailed_route -output_drc $report_dir/5_route_clock_drc.rpt -verbose 1 -droute_end_iter 10
set violations [drt::detailed_route_num_drvs]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "Clock routing: $routed nets with wires, $violations detailed-route violations"
if {$routed == 0} {
    error "clock_route.tcl: no clock net was routed"
}

write_db $build_dir/5_route_clock.odb
