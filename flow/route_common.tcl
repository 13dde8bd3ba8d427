# ==============================================================================
# route_common.tcl
# Libraries, corners, constraints and reports of the two routing stages.
# The sourcing script sets route_input to the database it starts from.
# ==============================================================================

source [file dirname [info script]]/setup.tcl

# ------------------------------------------------------------------------------
# Slow and fast corners
# ------------------------------------------------------------------------------

proc library_names {} {
    set names {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
        lappend names [[$iterator next] name]
    }
    $iterator finish
    return $names
}

set slow_libraries [library_names]
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_*]] 0]
    }
}
set fast_libraries [lmap name [library_names] {
    if {$name in $slow_libraries} continue
    set name
}]
lappend fast_libraries $sram_master

read_db $route_input
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

define_scene slow -mode default -liberty $slow_libraries
define_scene fast -mode default -liberty $fast_libraries

set_parasitics
set_dont_use $dont_use_cells

set block      [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_slack_table {stage} {
    set groups [lmap clock [all_clocks] {get_name $clock}]
    lappend groups {path delay}
    puts "Slack after $stage (ps)"
    puts [format "  %-6s %-12s %9s %11s %6s %9s %11s %6s" \
        corner group "setup WNS" "setup TNS" fail "hold WNS" "hold TNS" fail]
    foreach scene {slow fast} {
        foreach group $groups {
            set row [list $scene $group]
            foreach delay {max min} {
                set worst [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group] \
                               -group_path_count 1]
                set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
                set tns 0.0
                set count 0
                foreach path [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group] \
                                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
                    set tns [expr {$tns + [get_property $path slack]}]
                    incr count
                }
                lappend row $wns $tns $count
            }
            puts [format "  %-6s %-12s %9.1f %11.1f %6d %9.1f %11.1f %6d" {*}$row]
        }
    }
}

proc report_stage {stage} {
    global report_dir
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
        -format full_clock_expanded > $report_dir/${stage}_setup_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
        -format full_clock_expanded > $report_dir/${stage}_hold_fast.rpt
    report_checks -path_delay min -scenes slow -group_path_count 5 \
        -format full_clock_expanded > $report_dir/${stage}_hold_slow.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
    report_clock_skew -setup -scenes slow > $report_dir/${stage}_skew.rpt
    report_clock_skew -hold -scenes fast >> $report_dir/${stage}_skew.rpt
    report_slack_table $stage
}

# ------------------------------------------------------------------------------
# Global-route settings (flow/route.tcl)
# ------------------------------------------------------------------------------

proc global_route_settings {} {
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
    global block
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
}
