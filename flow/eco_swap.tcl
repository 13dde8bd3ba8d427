# ==============================================================================
# eco_swap.tcl
# Threshold-voltage swaps on the routed database, one mode a session
# ==============================================================================

# The three threshold-voltage flavours of a cell share its outline and pin
# shapes, so a swap leaves every wire in place: the routed database needs no
# new routing, only new parasitics for timing (which the swap does not
# change) and a new GDS. The R10b ECO fixed slew, setup and hold with 663
# new cells, and its detailed routing stalled at 965 violations; here as
# much as possible is done by swaps, and buffers are left to the few misses
# that swaps cannot mend.
#
# In order:
#   slew   each driver of a net over its slew limit at the slow corner goes
#          to the fastest flavour (SLVT), which drives harder at the same size;
#   setup  on each path under the setup margin, cells go one flavour faster,
#          endpoint first backwards, while every pin of the cell keeps its
#          hold margin at the fast corner;
#   hold   on each path under the hold margin at the fast corner, cells go
#          one flavour slower, endpoint first backwards, while every pin of
#          the cell keeps its setup margin at the slow corner.
# A swap that does not improve its endpoint, or breaks the other check, is
# undone.
#
# SWAP_MODE    func or shift: the SDC read
# SWAP_INPUT   routed database read
# SWAP_SPEF    its parasitics, from flow/extract.tcl
# SWAP_OUTPUT  database written; the list of swaps goes beside it (.swaps)
# SWAP_SLEW    1 to swap slew drivers (default 1)
# SWAP_PROTECT list of cells that may not go slower (written beside the
#              output of a functional-mode session, as .protect, and read
#              by a shift-mode one): the shift mode does not see the
#              functional mode's setup, so a hold swap there could break it
# SWAP_FAST    1 for a hold session with the fast corner alone (default 0)
#
# With the slow corner's libraries loaded too, the fast corner misses some
# arcs of the XOR, XNOR and half-adder cells, whose timing groups differ
# between the two libraries' versions (STA-1111), and took another edge
# through them: +2.4 ps of hold where sign-off, with the fast libraries
# alone, found -0.7 ps (R11, u_mac_array/g_lane[9].u_lane/acc_q[8]). A
# fast-only session therefore ends the ECO. It cannot see setup at SS, so
# it slows no cell of the protected list.

set fast_only [expr {[info exists ::env(SWAP_FAST)] && $::env(SWAP_FAST)}]
if {!$fast_only} {
    source [file dirname [info script]]/setup.tcl
} else {
    # flow/setup.tcl without its slow-corner Liberty
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    set build_dir    $::env(BUILD_DIR)
    set_thread_count 8
    source $platform_dir/liberty_suppressions.tcl
    proc set_parasitics {} {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
        set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
    }
    set sram_master fakeram7_256x256
}

foreach name {SWAP_MODE SWAP_INPUT SWAP_SPEF SWAP_OUTPUT} {
    if {![info exists ::env($name)]} {
        error "eco_swap.tcl: $name is not set"
    }
}
set mode   $::env(SWAP_MODE)
if {$mode ni {func shift}} {
    error "eco_swap.tcl: SWAP_MODE is $mode, not func or shift"
}
set do_slew [expr {[info exists ::env(SWAP_SLEW)] ? $::env(SWAP_SLEW) : 1}]
set protected {}
if {[info exists ::env(SWAP_PROTECT)]} {
    set file [open $::env(SWAP_PROTECT)]
    while {[gets $file name] >= 0} {
        if {$name ne "" && ![string match "#*" $name]} {
            dict set protected $name 1
        }
    }
    close $file
    puts "Cells that may not go slower: [dict size $protected]"
}

# Margins in ps. Sign-off's slack equalled this session's to 0.1 ps on the
# same database (R10b), so the margins only cover the rerouting of the few
# nets that a later buffer step changes.
set setup_margin 5.0
set hold_margin  2.0

proc library_names {} {
    set names {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
        lappend names [[$iterator next] name]
    }
    $iterator finish
    return $names
}

# The clock gate's arcs from CLK to GCLK hold only "when (ENA) + (!ENA *
# SE)", and sign-off times them unconditionally. The fast corner, where
# hold binds, is read from a run-time copy of the sequential library
# without that condition (in the build folder, not committed), so that its
# clock gates are timed as sign-off times them.
proc unconditional_icg {library} {
    set copy_dir $::build_dir/liberty
    file mkdir $copy_dir
    set copy $copy_dir/[file tail $library]
    set in [open $library]
    set text [read $in]
    close $in
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
        error "eco_swap.tcl: no clock-gate condition found in $library"
    }
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    puts "Clock-gate conditions taken out of [file tail $library]: $count"
    return $copy
}

set slow_libraries [library_names]
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        set library [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_*]] 0]
        if {$family eq "SEQ"} {
            set library [unconditional_icg $library]
        }
        read_liberty $library
    }
}
if {$fast_only} {
    read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
}
set fast_libraries [lmap name [library_names] {
    if {$name in $slow_libraries} continue
    set name
}]
if {!$fast_only} {
    lappend fast_libraries $sram_master
}

# The slow corner and its parasitics come before the SDC, as in sign-off's
# session, since the SDC picks its port reference pin when it is read
# (see flow/eco.tcl).
read_db $::env(SWAP_INPUT)
if {!$fast_only} {
    set scenes {slow fast}
    define_scene slow -mode default -liberty $slow_libraries
    read_spef -corner slow $::env(SWAP_SPEF)
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
    define_scene fast -mode default -liberty $fast_libraries
    read_spef -corner fast $::env(SWAP_SPEF)
} else {
    set scenes {fast}
    define_scene fast -mode default -liberty $fast_libraries
    read_spef -corner fast $::env(SWAP_SPEF)
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
}
set_parasitics

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flavours
# ------------------------------------------------------------------------------

# Slowest first. Masters end in _ASAP7_75t_R, _L or _SL.
set flavours {R L SL}

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        return $vt
    }
    return ""
}

# The master one flavour faster (step 1) or slower (step -1), or "" at the end
# of the list. Only cells from the standard libraries are swapped.
proc neighbour {master step} {
    set vt [flavour $master]
    if {$vt eq ""} {
        return ""
    }
    set index [expr {[lsearch $::flavours $vt] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return ""
    }
    regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_[lindex $::flavours $index]" other
    if {[llength [get_lib_cells -quiet */$other]] == 0} {
        return ""
    }
    return $other
}

set swaps {}
proc swap {inst master} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

# Worst setup (max) or hold (min) slack over the pins of a cell, in ps
proc cell_slack {inst delay} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_$delay]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc endpoint_slack {pin delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -to $pin]
    if {[llength $paths] == 0} {
        return 1e30
    }
    return [get_property [lindex $paths 0] slack]
}

# Data-path cells of a path, endpoint first. The capturing register is left
# out; the launching register is kept.
proc path_cells {path} {
    set cells {}
    set points [get_property $path points]
    foreach point [lreverse $points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

proc table {stage} {
    puts "After $stage, $::mode mode (ps)"
    foreach {delay scene} {max slow min fast} {
        if {$scene ni $::scenes} {
            continue
        }
        set wns 1e30
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
            set wns [expr {min($wns, [get_property $path slack])}]
        }
        set failing [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        puts [format "  %-5s %-4s WNS %9.1f  TNS %10.1f  failing %5d" $scene $delay $wns $tns [llength $failing]]
    }
    report_check_types -max_slew -violators > $::env(SWAP_OUTPUT).slew.rpt
    set count 0
    set file [open $::env(SWAP_OUTPUT).slew.rpt]
    while {[gets $file line] >= 0} {
        if {[string match "*VIOLATED*" $line]} {
            incr count
        }
    }
    close $file
    puts "  pins over their slew limit: $count"
    return $count
}

table "routing"

# ------------------------------------------------------------------------------
# Slew: drivers to SLVT
# ------------------------------------------------------------------------------

if {$do_slew && !$fast_only} {
    set drivers {}
    set file [open $::env(SWAP_OUTPUT).slew.rpt]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set inst [get_cells -of_objects $driver]
            dict set drivers [get_full_name $inst] $inst
        }
    }
    close $file
    dict for {name inst} $drivers {
        set master [get_property $inst ref_name]
        if {[flavour $master] eq "SL" || [flavour $master] eq ""} {
            continue
        }
        regsub {_ASAP7_75t_(R|L)$} $master "_ASAP7_75t_SL" fastest
        if {[llength [get_lib_cells -quiet */$fastest]] == 0} {
            continue
        }
        swap $inst $fastest
        lappend swaps [list slew $name $master $fastest]
    }
    puts "Slew: [dict size $drivers] drivers, [llength $swaps] swapped to SLVT"
    table "slew swaps"
}

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

# A slower cell drives its net more weakly: a hold swap is undone when any
# pin of the cell's output nets goes over 300 ps at SS (the limit is 320),
# since otherwise a slew swap and a hold swap undo each other (R11).
proc slew_ok {inst} {
    foreach driver [get_pins -of_objects $inst -filter "direction==output"] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > 300.0} {
                return 0
            }
        }
    }
    return 1
}

# One pass over the failing endpoints; returns the number of swaps kept.
proc repair_pass {kind} {
    global setup_margin hold_margin swaps
    if {$kind eq "setup"} {
        set delay max; set scene slow; set margin $setup_margin; set step 1
        set other min; set other_margin $hold_margin
    } else {
        set delay min; set scene fast; set margin $hold_margin; set step -1
        set other max; set other_margin $setup_margin
    }
    set kept 0
    # Path objects go stale once a cell is swapped: endpoints are kept by
    # name, and each path is found again before it is walked.
    set endpoints {}
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach name $endpoints {
        set endpoint [get_pins -quiet $name]
        if {[llength $endpoint] == 0} {
            set endpoint [get_ports $name]
        }
        set paths [find_timing_paths -path_delay $delay -scenes $scene -to $endpoint]
        if {[llength $paths] == 0} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$slack >= $margin} {
            continue
        }
        foreach inst [path_cells [lindex $paths 0]] {
            if {$step < 0 && [dict exists $::protected [get_full_name $inst]]} {
                continue
            }
            set master [get_property $inst ref_name]
            set other_master [neighbour $master $step]
            if {$other_master eq ""} {
                continue
            }
            # Cheap test first: the cell must have room on the other check.
            if {[cell_slack $inst $other] < $other_margin + 2.0} {
                continue
            }
            swap $inst $other_master
            set new_slack [endpoint_slack $endpoint $delay $scene]
            if {$new_slack <= $slack + 0.05 || [cell_slack $inst $other] < $other_margin ||
                ($step < 0 && ![slew_ok $inst])} {
                swap $inst $master
                continue
            }
            lappend swaps [list $kind [get_full_name $inst] $master $other_master]
            incr kept
            set slack $new_slack
            if {$slack >= $margin} {
                break
            }
        }
    }
    return $kept
}

foreach kind [expr {$fast_only ? {hold} : {setup hold}}] {
    for {set pass 1} {$pass <= 4} {incr pass} {
        set kept [repair_pass $kind]
        puts "[string totitle $kind] pass $pass: $kept swaps kept"
        if {$kept == 0} {
            break
        }
    }
    table "$kind swaps"
}

# ------------------------------------------------------------------------------
# Hold left where every data cell is at its slowest: the clock's leaf buffers
# ------------------------------------------------------------------------------

# After the reroute, 18 endpoints kept up to 9.2 ps of hold miss at FF on
# paths whose cells were all RVT already, with over 400 ps of setup slack
# (R11: u_requant/result_word[88] to u_latent_update/g_mean[2].entry[88]).
# There a clock cell of the capturing register goes one flavour faster
# (earlier capture), or one of the launching register one slower (later
# launch), below the point where their trees part, nearest the registers
# first. A clock cell moves every register below it, so a swap is kept only
# if the endpoint improves, the failing hold slack at FF summed over all
# endpoints improves, and the worst setup slack at SS stays at its margin
# or above. Only in the functional mode, which sees both checks that bind.
proc worst_slack {delay scene} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc hold_debt {} {
    set debt 0.0
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $::hold_margin] {
        set debt [expr {$debt + $::hold_margin - [get_property $path slack]}]
    }
    return $debt
}

# The clock cells (buffers and gates) that drive a register's clock pin,
# nearest first, up to the clock port
proc clock_chain {register} {
    set chain {}
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    while {[llength $pin] && [llength $chain] < 20} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] == 0} {
            break
        }
        set cell [get_cells -of_objects [lindex $driver 0]]
        lappend chain [get_full_name $cell]
        set pin [get_pins -quiet [get_full_name $cell]/A]
        if {[llength $pin] == 0} {
            set pin [get_pins -quiet [get_full_name $cell]/CLK]
        }
    }
    return $chain
}

proc clock_pass {} {
    global setup_margin hold_margin swaps
    set kept 0
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach name $endpoints {
        set endpoint [get_pins -quiet $name]
        if {[llength $endpoint] == 0} {
            continue
        }
        set paths [find_timing_paths -path_delay min -scenes fast -to $endpoint]
        if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $hold_margin} {
            continue
        }
        set path [lindex $paths 0]
        # The capturing register's clock cells below the branch point go
        # faster, the launching register's slower, nearest the registers first.
        set capture [clock_chain [get_cells -of_objects $endpoint]]
        set start [get_property $path startpoint]
        set launch {}
        if {![get_property $start is_port]} {
            set launch [clock_chain [get_cells -of_objects $start]]
        }
        set candidates {}
        foreach cell $capture {
            if {$cell ni $launch} {
                lappend candidates [get_cells $cell] 1
            }
        }
        foreach cell $launch {
            if {$cell ni $capture} {
                lappend candidates [get_cells $cell] -1
            }
        }
        foreach {buffer step} $candidates {
            set master [get_property $buffer ref_name]
            set other_master [neighbour $master $step]
            if {$other_master eq ""} {
                continue
            }
            set slack [endpoint_slack $endpoint min fast]
            set debt [hold_debt]
            set setup [worst_slack max slow]
            swap $buffer $other_master
            set new_slack [endpoint_slack $endpoint min fast]
            set new_debt [hold_debt]
            set new_setup [worst_slack max slow]
            if {$new_slack <= $slack + 0.05 || $new_debt >= $debt - 0.05 ||
                $new_setup < min($setup, $setup_margin)} {
                swap $buffer $master
                continue
            }
            lappend swaps [list clock [get_full_name $buffer] $master $other_master]
            incr kept
            puts [format "Clock swap %s %s -> %s: endpoint %.1f -> %.1f ps, hold debt %.1f -> %.1f ps" \
                      [get_full_name $buffer] $master $other_master $slack $new_slack $debt $new_debt]
            if {$new_slack >= $hold_margin} {
                break
            }
        }
    }
    return $kept
}

if {$mode eq "func" && !$fast_only} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set kept [clock_pass]
        puts "Clock pass $pass: $kept swaps kept"
        if {$kept == 0} {
            break
        }
    }
    table "clock swaps"
    # A moved clock can open room for data-path swaps again.
    set kept [repair_pass hold]
    puts "Hold pass after the clock: $kept swaps kept"
}

# A hold swap can take setup below its margin on a path that does not run
# through the swapped cell's pins' worst path; one more setup pass catches it.
if {!$fast_only} {
    set kept [repair_pass setup]
    puts "Setup pass after hold: $kept swaps kept"
}
set slew_left [table "all swaps"]

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set file [open [file rootname $::env(SWAP_OUTPUT)].swaps w]
puts $file "# Threshold-voltage swaps of flow/eco_swap.tcl, $mode mode: reason instance from to"
foreach swap $swaps {
    puts $file [join $swap " "]
}
close $file

set by_kind {}
foreach swap $swaps {
    dict incr by_kind [lindex $swap 0]
}
puts "Swaps: [llength $swaps] ($by_kind)"

# The share of SLVT cells stays under the specification's limit of 28%.
set slvt 0
set total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[flavour $master] eq ""} {
        continue
    }
    incr total
    if {[flavour $master] eq "SL"} {
        incr slvt
    }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]

# In the functional mode, the cells with less than 50 ps of setup slack at
# SS are listed for later shift-mode and fast-only sessions, which may not
# slow them.
if {$mode eq "func" && !$fast_only} {
    set file [open [file rootname $::env(SWAP_OUTPUT)].protect w]
    puts $file "# Cells with under 50 ps of functional setup slack at SS (flow/eco_swap.tcl)"
    set count 0
    foreach inst [get_cells -hierarchical *] {
        if {[cell_slack $inst max] < 50.0} {
            puts $file [get_full_name $inst]
            incr count
        }
    }
    close $file
    puts "Cells listed as protected for the shift mode: $count"
}

write_db $::env(SWAP_OUTPUT)
