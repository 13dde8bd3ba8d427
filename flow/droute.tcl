# ==============================================================================
# droute.tcl
# Detailed routing of the repaired global routes, in one call of the
# router, and timing on extracted parasitics
# ==============================================================================

# The router runs once, from the global routes to its last iteration. Split
# in two calls (R16, R17c), the second call started again from a full first
# iteration over every region (20.8 minutes with 700 violations left by the
# first call) and computed pin access again with the first call's wires in
# place: three of its four starts stopped on a pin without an access point
# (DRT-1231), and after nearly two hours it held 1,582 violations against the
# first call's 700 (runs record R17c). In one call, as in R09 (3.9 h), the
# late iterations work only where violations are left.
set route_input $::env(BUILD_DIR)/5_route_global.odb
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
# second call of R17c stopped so after 11 minutes, on a register's D pin
# of a net routed in the first call. As in the ECO stage (flow/eco.tcl),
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

route_with_retries -output_drc $report_dir/5_route_drc.rpt -verbose 1 -droute_end_iter 24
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
