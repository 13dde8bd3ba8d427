# ==============================================================================
# eco.tcl
# Hold repair and rerouting of violating nets on the routed database,
# one mode a session: a repair session that places its hold buffers and
# routes them globally, then a route session that repairs its own mode and
# detail-routes every changed net once
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rc.tcl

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

# ECO_STEP    repair: hold buffers placed and routed globally, nets listed
#             route:  hold repair, then detailed routing of the listed nets,
#                     the nets changed here and the router's violating nets
# ECO_MODE    func or shift: the SDC whose hold misses are repaired
# ECO_INPUT   database read
# ECO_SPEF    parasitics of the routed database, from flow/extract.tcl
# ECO_NETS    nets to reroute: written by the repair step, read by the route step
# ECO_DRC     the router's violation report for the routed database
# ECO_OUTPUT  database written; the route step's violation report goes to reports/
# ECO_LOG     this session's log, read when the router stops
# ECO_REPAIRS what is repaired: clock (registers on inner tree nets),
#             design (slew, capacitance), setup, hold;
#             by default "clock design setup hold" in the repair step and "hold"
#             in the route step
# ECO_CORNERS the corners loaded, "slow fast" by default; a setup repair of
#             port paths runs on "slow" alone, as sign-off times each corner
#             in a session of its own (see below)
foreach name {ECO_STEP ECO_MODE ECO_INPUT ECO_SPEF ECO_NETS ECO_DRC ECO_OUTPUT ECO_LOG} {
    if {![info exists ::env($name)]} {
        error "eco.tcl: $name is not set"
    }
}
set step       $::env(ECO_STEP)
if {$step ni {repair route}} {
    error "eco.tcl: ECO_STEP is $step, not repair or route"
}
set nets_file  $::env(ECO_NETS)
set mode       $::env(ECO_MODE)
set repairs    [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) :
                      ($step eq "repair" ? {clock design setup hold} : {hold})}]
set corners    [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {slow fast}}]
foreach repair $repairs {
    if {$repair ni {clock design setup hold}} {
        error "eco.tcl: unknown repair $repair in ECO_REPAIRS"
    }
}
foreach corner $corners {
    if {$corner ni {slow fast}} {
        error "eco.tcl: unknown corner $corner in ECO_CORNERS"
    }
}
set input      $::env(ECO_INPUT)
set spef_input $::env(ECO_SPEF)
set drc_input  $::env(ECO_DRC)
set output     $::env(ECO_OUTPUT)
set drc_output $build_dir/reports/[file rootname [file tail $output]]_drc.rpt
if {![file exists $drc_input]} {
    error "eco.tcl: no violation report $drc_input"
}

# Parasitics come from a session of their own (flow/extract.tcl), since
# extraction drops the router's patches from the database in memory. They
# are read for each corner, as sign-off reads them. In the route step, the
# nets that the repair step split keep the routed database's parasitics up
# to their first buffer; the margin and the final extraction cover this.
#
# The SDC refers its port delays to the register clock pin nearest the
# clock's mean arrival, measured when the SDC is read. Sign-off reads the
# parasitics first, with one corner loaded, so the first corner and its
# parasitics are loaded here before the SDC too. With the SDC read first,
# the pin was chosen on unrouted clock nets, and the ports' setup differed
# from sign-off's by 61 ps (R10 dirty pass: +26.0 ps here, -35.1 ps there,
# on lat_ready).
read_db $input
set first [lindex $corners 0]
define_scene $first -mode default -liberty [set ${first}_libraries]
read_spef -corner $first $spef_input
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
foreach corner [lrange $corners 1 end] {
    define_scene $corner -mode default -liberty [set ${corner}_libraries]
    read_spef -corner $corner $spef_input
}
# Layer RC is sized to the scenes defined when it is set (it fails on a
# scene defined later), so it is set once all are.
set_parasitics
set_dont_use $dont_use_cells
# The clock range of the global route (flow/route.tcl)
set_routing_layers -signal M2-M7 -clock M6-M7

set block      [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

proc hold_table {stage} {
    puts "Hold after $stage, $::mode mode (ps)"
    puts [format "  %-6s %-10s %9s %6s" corner clock "hold WNS" fail]
    set failing 0
    foreach scene $::corners {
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
        set worst [find_timing_paths -path_delay max -scenes [lindex $::corners 0] -path_group [list $group] \
                       -group_path_count 1]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
        puts [format "  %-6s %-10s %9.1f" [lindex $::corners 0] $group $wns]
    }
}

# ------------------------------------------------------------------------------
# Nets in the router's violations
# ------------------------------------------------------------------------------

# Each violation names its sources as net:NAME, or as an instance pin whose
# net is taken. Supply nets are left to the grid.
# A short against a supply net is also kept, with its signal nets and box,
# in ::supply_shorts.
set supply_shorts {}
proc violation_nets {report} {
    global block supply_shorts
    set nets {}
    set count 0
    set type ""
    set named {}
    set special 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*violation type:\s*(\S+)} $line -> type]} {
            incr count
            set named {}
            set special 0
        }
        if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            if {$type eq "Short" && $special && [llength $named]} {
                lappend supply_shorts [list $named [list $x0 $y0 $x1 $y1]]
            }
            continue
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
            if {$net eq "NULL"} {
                continue
            }
            if {[$net isSpecial]} {
                set special 1
            } else {
                dict set nets [$net getName] $net
                lappend named $net
            }
        }
    }
    close $file
    puts "Violations in $report: $count, signal nets named: [dict size $nets],\
          shorts to a supply: [llength $supply_shorts]"
    if {$count > 0 && [dict size $nets] == 0} {
        error "eco.tcl: $count violations in $report name no signal net"
    }
    return $nets
}

# Nets listed by the repair step, which it has routed globally
proc listed_nets {path} {
    global block
    set nets {}
    set file [open $path]
    while {[gets $file name] >= 0} {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco.tcl: net $name of $path is not in the database"
        }
        dict set nets $name $net
    }
    close $file
    return $nets
}

if {$step eq "route"} {
    set rerouted [violation_nets $drc_input]
    set rerouted [dict merge $rerouted [listed_nets $nets_file]]
    puts "Nets to reroute before this repair: [dict size $rerouted]"
} else {
    set rerouted {}
}

# A mode with no hold miss and a database without violations is kept as it is.
set misses [hold_table "routing"]
setup_table "routing"
if {$step eq "route" && $misses == 0 && [dict size $rerouted] == 0} {
    puts "Nothing to repair: the database is kept as it is."
    write_db $output
    file copy -force $drc_input $drc_output
    file copy -force $spef_input [file rootname $output].spef
    exit
}

# ------------------------------------------------------------------------------
# Repair, with every placed cell locked
# ------------------------------------------------------------------------------

set kept   {}
set locked {}
foreach inst [$block getInsts] {
    dict set kept [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# The tree builder left a few registers on nets that also feed clock
# buffers (R10a: u_xbus_pipe/stage1[232] on a level-3 net of xb_clk, 80 ps
# before the mean of the port registers against a limit of 62.5 ps; and
# g_mean[2].entry[17] on a net that a repair buffer drives over 128 um, with
# 106 ps of clock slew at TT against 60). Each such register moves to the
# output net of the nearest leaf buffer on its net, at the level of its
# peers. Where that buffer is over 15 um away (R11: two registers 72 and
# 78 um from the nearest), a new leaf buffer of the tree's cell is placed
# beside the register instead. Every net changed is rerouted.
proc move_inner_registers {} {
    global block rerouted
    set moved 0
    set added 0
    set reach [expr {15 * [$block getDbUnitsPerMicron]}]
    set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    foreach pin [all_registers -clock_pins] {
        lassign [sta::sta_to_db_pin $pin] iterm bterm
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set register [$iterm getInst]
        set box [$register getBBox]
        set best NULL
        set best_distance 0
        foreach other [$net getITerms] {
            set buffer [$other getInst]
            if {![string match "clkbuf_leaf_*" [$buffer getName]] || [[$other getMTerm] getName] ne "A"} {
                continue
            }
            set other_box [$buffer getBBox]
            set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            continue
        }
        if {$best_distance > $reach} {
            incr added
            set buffer [odb::dbInst_create $block $leaf_master clkbuf_eco_leaf_$added]
            set leaf [odb::dbNet_create $block clknet_eco_leaf_$added]
            $leaf setSigType CLOCK
            $iterm disconnect
            $iterm connect $leaf
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $leaf
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            puts "Clock pin [get_full_name $pin] gets the new leaf buffer [$buffer getName] on [$net getName]"
            dict set rerouted [$net getName] $net
            dict set rerouted [$leaf getName] $leaf
            incr moved
            continue
        }
        set target [[$best findITerm Y] getNet]
        puts "Clock pin [get_full_name $pin] moves from [$net getName] to [$target getName],\
              [expr {$best_distance / 1000.0}] um from [$best getName]"
        $iterm disconnect
        $iterm connect $target
        dict set rerouted [$net getName] $net
        dict set rerouted [$target getName] $target
        incr moved
    }
    puts "New leaf buffers: $added"
    return $moved
}

global_route -start_incremental
if {"clock" in $repairs} {
    puts "Registers moved off inner clock nets: [move_inner_registers]"
}
# Slew and capacitance on extracted routes went over Liberty's limits on
# long nets (R10 dirty pass: 138 pins over 320 ps at SS), and the
# functional mode's setup is tight, so both are repaired before hold. The
# setup repair keeps every buffer, since the hold buffers on the port paths
# are needed at FF. Threshold-voltage swaps (flow/eco_swap.tcl) came first,
# so these repairs meet only what swaps could not mend; nets that keep their
# wires keep their parasitics exactly, so the margins cover only the
# rerouted ones.
if {"design" in $repairs} {
    repair_design -slew_margin 5 -cap_margin 5 -verbose
}
if {"setup" in $repairs} {
    repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose
}
# Hold is repaired whatever the count above, since the clock moves change it.
if {"hold" in $repairs} {
    repair_timing -hold -hold_margin 2 -verbose
}

# New cells and resized ones: a resized cell is freed so that the placer can
# legalize it, and every net of both is rerouted.
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name]} {
        if {[dict get $kept $name] eq [[$inst getMaster] getName]} {
            continue
        }
        # A threshold-voltage swap keeps the outline and pins: no reroute.
        set before [regsub {_ASAP7_75t_(R|L|SL)$} [dict get $kept $name] ""]
        set after  [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""]
        if {$before eq $after} {
            incr swapped
            continue
        }
        incr resized
        $inst setPlacementStatus PLACED
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
puts "Cells added: $added, resized: $resized, swapped: $swapped, nets to reroute: [dict size $rerouted]"

# The router left shorts against a supply net where it could not reach a
# pin otherwise (R09: two on M3 at row boundaries, which points to the
# grid's via stacks at the rails; not confirmed in the layout). Each cell of
# the short's nets within 2 um of it moves 2.16 um (40 sites) away from it
# along the row, and every net of those cells is rerouted.
proc move_from_shorts {} {
    global block supply_shorts rerouted
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round(2.0 * $dbu)}]
    set shift [expr {round(2.16 * $dbu)}]
    set moved {}
    foreach short $supply_shorts {
        lassign $short nets box
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $moved [$inst getName]] || [[$inst getMaster] isBlock]} {
                    continue
                }
                set bbox [$inst getBBox]
                if {[$bbox xMax] < $x0 - $reach || [$bbox xMin] > $x1 + $reach ||
                    [$bbox yMax] < $y0 - $reach || [$bbox yMin] > $y1 + $reach} {
                    continue
                }
                lassign [$inst getLocation] x y
                set away [expr {([$bbox xMin] + [$bbox xMax]) / 2 >= $centre ? $shift : -$shift}]
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {$x + $away}] $y
                dict set moved [$inst getName] 1
                puts "Moved [$inst getName] by [expr {$away / double($dbu)}] um from the short at $box"
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net ne "NULL" && ![$other_net isSpecial]} {
                        dict set rerouted [$other_net getName] $other_net
                    }
                }
            }
        }
    }
    if {[llength $supply_shorts] && ![dict size $moved]} {
        error "eco.tcl: no cell found near the [llength $supply_shorts] supply shorts"
    }
    return [dict size $moved]
}
if {$step eq "route"} {
    puts "Cells moved from supply shorts: [move_from_shorts]"
}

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
if {$step eq "repair"} {
    # The new nets and the split ones are routed globally here and listed;
    # their old wires stay until the route step destroys them.
    global_route -end_incremental
    # A later repair session adds its nets to the list of an earlier one.
    if {[file exists $nets_file]} {
        set rerouted [dict merge [listed_nets $nets_file] $rerouted]
    }
    set file [open $nets_file w]
    foreach name [lsort [dict keys $rerouted]] {
        puts $file $name
    }
    close $file
    puts "Nets listed for the route step: [dict size $rerouted] in $nets_file"
    write_db $output
    exit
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
# 16 and what remains is reported.
set_thread_count 12
set attempt 1
while {1} {
    if {![catch {detailed_route -output_drc $drc_output -verbose 1 -droute_end_iter 16} message]} {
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
puts "Detailed route violations after the ECO: $violations"

write_db $output

# Timing after the repair, on extracted parasitics. The database is written
# first, since extraction drops the router's patches.
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_output [file rootname $output].spef
write_spef $spef_output
foreach scene {slow fast} {
    read_spef -corner $scene $spef_output
}
hold_table "ECO"
setup_table "ECO"
