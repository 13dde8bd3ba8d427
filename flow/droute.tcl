# ==============================================================================
# droute.tcl
# Detailed routing of the repaired global routes, in two passes, and timing
# on extracted parasitics
# ==============================================================================

# The first pass runs the router's first three iterations, which took 1.8 of
# its 3.9 hours in R09, and saves the database. The second continues from
# those wires, which the router keeps, to the end. Each pass is a stage of
# its own, so that a run cut short keeps what the first pass gave. A second
# call of the router works through every region again: on the routed R11
# database its first two iterations took 39 and 34 minutes for some 100
# changed nets, so the split costs about that much over one call.
set pass [expr {[info exists ::env(DROUTE_PASS)] ? $::env(DROUTE_PASS) : "second"}]
if {$pass eq "first"} {
    set route_input $::env(BUILD_DIR)/5_route_global.odb
} elseif {$pass eq "second"} {
    set route_input $::env(BUILD_DIR)/5_route_first.odb
} else {
    error "DROUTE_PASS $pass is neither first nor second"
}
source [file dirname [info script]]/route_common.tcl

if {![grt::have_routes]} {
    error "$route_input holds no global routes"
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# Detailed routing is most of the run, and memory allows more threads here
# (33.6 GB at most in R09). In R08 two M3 shorts were left from iteration 16,
# and the next 27 iterations changed nothing, so the router stops after 24
# iterations in all and what remains is fixed on the routed database.
set_thread_count 12

# A pin left without an access point stops the router (DRT-1231). The
# second pass of R17c stopped so after 11 minutes, on a register's D pin
# of a net routed in the first pass. As in the ECO stage (flow/eco.tcl),
# the wires of the nets named in the log are destroyed, their guides
# kept, and the router runs again, at most three times; the pins come from
# the stage's log (DROUTE_LOG), since the error's text is not returned.
proc route_with_retries {args} {
    global block
    set attempt 1
    while {[catch {detailed_route {*}$args} message]} {
        puts "Detailed route stopped: $message"
        set pins {}
        if {[info exists ::env(DROUTE_LOG)] && [file exists $::env(DROUTE_LOG)]} {
            set pins [regexp -all -inline {Pin (\S+) does not have access point} \
                [exec tail -n 400 $::env(DROUTE_LOG)]]
        }
        if {$attempt > 3 || [llength $pins] == 0} {
            error "droute.tcl: detailed routing failed: $message"
        }
        set nets {}
        foreach {- pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {\\ {}} $pin]]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "droute.tcl: pin $pin without access point not found"
            }
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "Routing again, attempt [incr attempt], with the wires of [dict size $nets] nets destroyed: [dict keys $nets]"
    }
}

if {$pass eq "first"} {
    route_with_retries -output_drc $report_dir/5_route_first_drc.rpt -verbose 1 -droute_end_iter 3
    puts "Detailed route violations after the first pass: [drt::detailed_route_num_drvs]"
    write_db $build_dir/5_route_first.odb
    exit
}

route_with_retries -output_drc $report_dir/5_route_drc.rpt -verbose 1 -droute_end_iter 21
set violations [drt::detailed_route_num_drvs]
puts "Detailed route violations: $violations"

check_antennas -report_file $report_dir/5_route_antenna.rpt

write_db $build_dir/5_route.odb

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_route

save_image -width 800 $build_dir/5_route.png
