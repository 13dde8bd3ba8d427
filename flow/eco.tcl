# ==============================================================================
# eco.tcl
# Hold repair and rerouting of violating nets on the routed database,
# one mode a session
# ==============================================================================

source [file dirname [info script]]/setup.tcl

# ------------------------------------------------------------------------------
# Corners and mode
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

# ECO_MODE    func or shift: the SDC whose hold misses are repaired
# ECO_INPUT   routed database
# ECO_SPEF    its parasitics, from flow/extract.tcl
# ECO_DRC     the router's violation report for that database
# ECO_OUTPUT  database written; its violation report goes to reports/
# ECO_LOG     this session's log, read when the router stops
foreach name {ECO_MODE ECO_INPUT ECO_SPEF ECO_DRC ECO_OUTPUT ECO_LOG} {
    if {![info exists ::env($name)]} {
        error "eco.tcl: $name is not set"
    }
}
set mode       $::env(ECO_MODE)
set input      $::env(ECO_INPUT)
set spef_input $::env(ECO_SPEF)
set drc_input  $::env(ECO_DRC)
set output     $::env(ECO_OUTPUT)
set drc_output $build_dir/reports/[file rootname [file tail $output]]_drc.rpt
if {![file exists $drc_input]} {
    error "eco.tcl: no violation report $drc_input"
}

read_db $input
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]

define_scene slow -mode default -liberty $slow_libraries
define_scene fast -mode default -liberty $fast_libraries
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set block      [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Parasitics come from a session of their own (flow/extract.tcl), since
# extraction drops the router's patches from the database in memory. They
# are read for each corner, as sign-off reads them.
foreach scene {slow fast} {
    read_spef -corner $scene $spef_input
}

proc hold_table {stage} {
    puts "Hold after $stage, $::mode mode (ps)"
    puts [format "  %-6s %-10s %9s %6s" corner clock "hold WNS" fail]
    set failing 0
    foreach scene {slow fast} {
        foreach clock [all_clocks] {
            set group [get_name $clock]
            set paths [find_timing_paths -path_delay min -scenes $scene -path_group [list $group] \
                           -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
            set worst [find_timing_paths -path_delay min -scenes $scene -path_group [list $group] \
                           -group_path_count 1]
            set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
            puts [format "  %-6s %-10s %9.1f %6d" $scene $group $wns [llength $paths]]
            incr failing [llength $paths]
        }
    }
    return $failing
}

proc setup_table {stage} {
    puts "Setup after $stage, $::mode mode (ps)"
    foreach clock [all_clocks] {
        set group [get_name $clock]
        set worst [find_timing_paths -path_delay max -scenes slow -path_group [list $group] -group_path_count 1]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
        puts [format "  slow   %-10s %9.1f" $group $wns]
    }
}

# ------------------------------------------------------------------------------
# Nets in the router's violations
# ------------------------------------------------------------------------------

# Each violation names its sources as net:NAME, or as an instance pin whose
# net is taken. Supply nets are left to the grid.
proc violation_nets {report} {
    global block
    set nets {}
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} {
            incr count
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        # Split on blanks: names keep their escaped brackets.
        foreach source [regexp -all -inline {\S+} $sources] {
            set net NULL
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
            } elseif {[regexp {^iterm:(.+)$} $source -> name]} {
                set iterm [$block findITerm $name]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    close $file
    puts "Violations in $report: $count, signal nets named: [dict size $nets]"
    if {$count > 0 && [dict size $nets] == 0} {
        error "eco.tcl: $count violations in $report name no signal net"
    }
    return $nets
}

set rerouted [violation_nets $drc_input]

# A mode with no hold miss and a database without violations is kept as it is.
set misses [hold_table "routing"]
setup_table "routing"
if {$misses == 0 && [dict size $rerouted] == 0} {
    puts "Nothing to repair: the database is kept as it is."
    write_db $output
    file copy -force $drc_input $drc_output
    file copy -force $spef_input [file rootname $output].spef
    exit
}

# ------------------------------------------------------------------------------
# Hold repair, with every placed cell locked
# ------------------------------------------------------------------------------

set kept   {}
set locked {}
foreach inst [$block getInsts] {
    dict set kept [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
if {$misses > 0} {
    repair_timing -hold -hold_margin 5 -verbose
}

set added 0
foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]]} {
        continue
    }
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
puts "Hold buffers added: $added, nets to reroute: [dict size $rerouted]"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

proc destroy_wires {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
destroy_wires $rerouted
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed routing of the changed nets
# ------------------------------------------------------------------------------

# A pin left without an access point stops the router (DRT-1231), also on
# nets that were not touched. Such a net's wires are destroyed too, and the
# router runs once more. Late iterations of the full route took 3 to 5
# minutes each on one or two threads (R09), so the ECO stops at iteration
# 12 and what remains is reported.
set_thread_count 12
set attempt 1
while {1} {
    if {![catch {detailed_route -output_drc $drc_output -verbose 1 -droute_end_iter 12} message]} {
        break
    }
    puts "Detailed route stopped: $message"
    set log [exec tail -n 200 $::env(ECO_LOG)]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt > 1 || [llength $pins] == 0} {
        error "eco.tcl: detailed routing failed: $message"
    }
    set extra {}
    foreach {- pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set extra [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    puts "Rerouting [dict size $extra] more nets for pins without access"
    destroy_wires $extra
    incr attempt
}
set violations [drt::detailed_route_num_drvs]
puts "Detailed route violations after the $mode ECO: $violations"

write_db $output

# Timing after the repair, on extracted parasitics. The database is written
# first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_output [file rootname $output].spef
write_spef $spef_output
foreach scene {slow fast} {
    read_spef -corner $scene $spef_output
}
hold_table "ECO"
setup_table "ECO"
