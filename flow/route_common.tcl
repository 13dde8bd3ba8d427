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
