# ==============================================================================
# cts.tcl
# Clock trees, SRAM clock taps and timing repair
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

# The tree is built and repaired in the functional mode. A second session
# repairs the scan shift mode, whose SDC can't share a session with it.
set shift_pass [info exists ::env(SHIFT_PASS)]
if {$shift_pass} {
    read_db $build_dir/4_cts_func.odb
    set ::clock_tree_built 1
    read_sdc $::env(SDC_SHIFT)
} else {
    read_db $build_dir/3_place.odb
    read_sdc $::env(SDC_FUNC)
}

# The SRAM has only a typical view, so both corners read it.
define_scene slow -mode default -liberty $slow_libraries
define_scene fast -mode default -liberty $fast_libraries

set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire is 51 ohm/um. The tree runs on M5 and above.
set_wire_rc -clock -layer M5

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
    report_slack_table $stage
}

# ------------------------------------------------------------------------------
# Scan shift repair
# ------------------------------------------------------------------------------

# Hold keeps a margin for the flat timing of a parent.
set hold_margin 5

# scan_en is held at 0 in the functional mode, so its buffer tree to every
# scan flop is built here, where it is timed.
if {$shift_pass} {
    estimate_parasitics -placement
    report_stage 4_cts_shift_before
    repair_design
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
    detailed_placement -max_displacement {2000 400}
    check_placement -verbose
    write_db $build_dir/4_cts.odb

    estimate_parasitics -placement
    report_stage 4_cts_shift
    report_design_area
    exit
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Each gate drives a subtree of up to 256 flops, and the x1 cell that
# synthesis maps to gave about 125 ps of slew into its first buffer.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_count  0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "Clock gates upsized: $gate_count"

# Placement leaves each gate beside its enable logic, often far from its
# flops. Each one moves to the centre of the flops it gates, so that its
# subtree starts where it is built.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}
detailed_placement -max_displacement {2000 400}

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them far ahead of their flops. They are taken off here and fed from the
# register tree after it is built.
set sram_clock_net {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set pin [$inst findITerm clk]
    dict set sram_clock_net $inst [[$pin getNet] getName]
    $pin disconnect
}
puts "SRAM clock pins taken off the tree: [dict size $sram_clock_net]"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

set clock_buffer      BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L

# Leaf clusters of at most 16 flops within 30 um gave the least skew.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -repair_clock_nets

# Port budgets and the mean arrival follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Root buffers at the clock pins
# ------------------------------------------------------------------------------

# The tree builder drives its root branches straight from the pin, whose
# BUFx4 driver then gave 135 ps of slew and 40 ps between two branches. A
# strong buffer beside each pin takes the branches over.
set pin_buffer [[ord::get_db] findMaster $clock_root_buffer]
foreach port {clk xb_clk} {
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set box   [$bterm getBBox]
    set core  [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$pin_buffer getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$pin_buffer getHeight])}]
    set buffer [odb::dbInst_create $block $pin_buffer ${port}_root]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block ${port}_root_net]
    $root_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $root_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Register port clock latency
# ------------------------------------------------------------------------------

# In the shift mode the three clock pins are driven in phase, and the
# bridge's request word runs from reg_clk flops into core_clk flops. The
# reg_clk tree is some 350 ps shorter, so it gets a delay chain at its root
# up to the core_clk mean. In the functional mode the crossings ignore
# latency and the port budgets follow the tree.
set chain_buffer [[ord::get_db] findMaster $clock_buffer]
set chain_step   28.0
set port_net     [[$block findBTerm reg_clk] getNet]
set pin_x        [[[$block findBTerm reg_clk] getBBox] xMin]
set loads        [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set chain_end    $port_net
set chain_length 0

# The second pass corrects the step with the delay that the first one gave.
foreach pass {1 2} {
    set gap    [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
    set length [expr {round($gap / $chain_step)}]
    for {set stage 0} {$stage < $length} {incr stage} {
        set name reg_clk_delay_[incr chain_length]
        set buffer [odb::dbInst_create $block $chain_buffer $name]
        $buffer setLocation $pin_x [[$block getCoreArea] yMin]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $chain_end
        [$buffer findITerm Y] connect $net
        set chain_end $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $chain_end
    }
    estimate_parasitics -placement
    if {$length > 0} {
        set left [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
        set chain_step [expr {($gap - $left) / $length}]
    }
}
puts [format "reg_clk delay chain: %d buffers, mean arrival %.1f ps against %.1f ps on core_clk" \
    $chain_length [mean_clock_arrival reg_clk slow] [mean_clock_arrival core_clk slow]]

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Every SRAM input needs 50 ps of hold at each corner, so each SRAM clock is
# planned this much ahead of the flops that launch into it, at the slow
# corner. The read path gains as much, and writes keep over 800 ps.
set sram_advance 40

# Seen on the first trees: a tap adds about 30 ps and its source wire
# 0.5 ps a micron at the slow corner. A source farther than the reach would
# run a long clock wire across the macro columns.
set tap_delay  30.0
set tap_wire   0.5
set tap_reach  150.0
set tap_master [[ord::get_db] findMaster $clock_buffer]
set dbu        [$block getDbUnitsPerMicron]

# Buffers of the ungated register tree, found from the clock port
proc register_tree_drivers {net} {
    set drivers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend drivers $output
                lappend nets [$output getNet]
            }
        }
    }
    return $drivers
}

# Tree net within reach whose predicted arrival at the SRAM comes nearest
# the target: {net predicted}
proc tap_source {pin drivers target} {
    global tap_delay tap_wire tap_reach dbu
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    foreach driver $drivers {
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        lassign [$driver getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set predicted [expr {$arrival + $tap_delay + $tap_wire * $distance}]
        set cost [expr {abs($predicted - $target) + ($distance > $tap_reach ? 1000.0 + $distance : 0.0)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost [$driver getNet] $predicted]
        }
    }
    return [lrange $best 1 end]
}

# Flops that reach an instance's inputs through at most a few gates
proc launching_flops {inst depth} {
    set flops {}
    set seen {}
    set frontier [list $inst]
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal] || [dict exists $seen [$driver getInst]]} {
                        continue
                    }
                    set source [$driver getInst]
                    dict set seen $source 1
                    if {[string match SDF* [[$source getMaster] getName]]} {
                        lappend flops $source
                    } elseif {![[$source getMaster] isBlock]} {
                        lappend next $source
                    }
                }
            }
        }
        set frontier $next
    }
    return $flops
}

# Targets from the launching flops, before any tap exists
set drivers [register_tree_drivers [$block findNet [lindex [dict values $sram_clock_net] 0]]]
set target_of {}
dict for {inst net_name} $sram_clock_net {
    set launch [lmap flop [launching_flops $inst 4] {
        get_property [get_pins [$flop getName]/CLK] arrival_max_rise
    }]
    set launch [expr {[llength $launch] ? [tcl::mathop::+ {*}$launch] / [llength $launch] \
                          : [mean_clock_arrival core_clk slow]}]
    dict set target_of $inst [expr {$launch - $sram_advance}]
}

# A buffer of its own beside each pin keeps the SRAM load off the tree.
set tap_of {}
dict for {inst net_name} $sram_clock_net {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set tap_name sram_clock_tap_[expr {[dict size $tap_of] + 1}]
    set tap [odb::dbInst_create $block $tap_master $tap_name]
    $tap setLocation $pin_x $pin_y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block ${tap_name}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect [lindex [tap_source $pin $drivers [dict get $target_of $inst]] 0]
    [$tap findITerm Y] connect $tap_net
    $pin connect $tap_net
    dict set tap_of $inst $tap
    dict set error_of $inst 0.0
}
estimate_parasitics -placement

# The prediction misses by the wire's detour and the added load, so each
# source is chosen again with the error that its first choice showed.
foreach pass {1 2} {
    dict for {inst tap} $tap_of {
        set pin       [$inst findITerm clk]
        set measured  [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        set driver    [lmap iterm [[[$tap findITerm A] getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }]
        set predicted [lindex [tap_source $pin $driver 0.0] 1]
        set target    [expr {[dict get $target_of $inst] - ($measured - $predicted)}]
        set input     [$tap findITerm A]
        set net       [lindex [tap_source $pin $drivers $target] 0]
        $input disconnect
        $input connect $net
    }
    estimate_parasitics -placement
}

puts "SRAM clock taps (ps)"
puts [format "  %-22s %-44s %8s %8s %10s %10s" SRAM source target arrival "slow hold" "fast hold"]
dict for {inst tap} $tap_of {
    set name [$inst getName]
    set row [list $name [[[$tap findITerm A] getNet] getName] [dict get $target_of $inst] \
        [get_property [get_pins $name/clk] arrival_max_rise]]
    foreach scene {slow fast} {
        set path [find_timing_paths -path_delay min -scenes $scene -to [get_pins $name/*_in*] -group_path_count 1]
        lappend row [get_property [lindex $path 0] slack]
    }
    puts [format "  %-22s %-44s %8.1f %8.1f %10.1f %10.1f" {*}$row]
}

# Some subtree roots land in full rows, beyond the default reach.
detailed_placement -max_displacement {2000 400}

source [file dirname [info script]]/scan_reorder.tcl
estimate_parasitics -placement

report_clock_latency -scenes slow > $report_dir/4_cts_latency_slow.rpt
report_clock_latency -scenes fast > $report_dir/4_cts_latency_fast.rpt
report_clock_skew -setup -scenes slow > $report_dir/4_cts_skew.rpt
report_clock_skew -hold -scenes fast >> $report_dir/4_cts_skew.rpt
report_stage 4_cts_tree

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

set setup_margin 0

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose

detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

write_db $build_dir/4_cts_func.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

foreach scene {slow fast} {
    puts "Clock latency and skew at the $scene corner"
    report_clock_latency -scenes $scene
    report_clock_latency -scenes $scene > $report_dir/4_cts_latency_$scene.rpt
}
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_skew -setup -scenes slow > $report_dir/4_cts_skew.rpt
report_clock_skew -hold -scenes fast >> $report_dir/4_cts_skew.rpt

report_stage 4_cts_func
report_design_area

save_image -width 800 \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/4_cts.png
