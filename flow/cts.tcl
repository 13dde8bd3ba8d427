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
# Hold buffers by cause
# ------------------------------------------------------------------------------

# Each hold buffer is tagged in the database with its pass and the endpoint
# it was inserted for, so that the clock report can count them on any later
# database. A buffer that serves several kinds of path takes the first of:
# an SRAM input, a scan input, a path from or to a port, another register
# input.
proc hold_cause {buffer} {
    set kinds {}
    foreach pin [get_fanout -from [get_pins [$buffer getName]/Y] -endpoints_only -flat -trace_arcs all] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            lappend kinds port
        } elseif {[[$iterm getInst] isBlock]} {
            lappend kinds sram
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend kinds scan
        } else {
            lappend kinds register
        }
    }
    foreach pin [get_fanin -to [get_pins [$buffer getName]/A] -startpoints_only -flat -trace_arcs all] {
        if {[sta::sta_to_db_pin $pin] in {NULL ""}} {
            lappend kinds port
        }
    }
    foreach kind {sram scan port register} {
        if {$kind in $kinds} {
            return $kind
        }
    }
    error "hold buffer [$buffer getName] reaches no endpoint"
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc record_hold_buffers {pass before} {
    set count {register 0 scan 0 sram 0 port 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        set cause [hold_cause $inst]
        odb::dbStringProperty_create $inst hold_repair "$pass $cause"
        dict incr count $cause
    }
    puts "Hold buffers of the $pass pass by endpoint"
    puts [format "  %8s %8s %8s %8s %8s" register scan sram port total]
    puts [format "  %8d %8d %8d %8d %8d" {*}[dict values $count] [tcl::mathop::+ {*}[dict values $count]]]
}

# ------------------------------------------------------------------------------
# Clock cells held in place
# ------------------------------------------------------------------------------

# The tree is balanced on legal places. Legalizing some 6,000 hold buffers
# afterwards moved tree cells and shifted SRAM clocks by up to 23 ps, so the
# buffers, inverters and gates below the clock ports are held firm while
# the repairs are placed.
proc clock_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set nets  [lmap port {clk xb_clk reg_clk} {[$block findBTerm $port] getNet}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [$inst isBlock] || [dict exists $cells $inst]} {
                continue
            }
            set gate [string match ICG* [[$inst getMaster] getName]]
            if {[[$iterm getMTerm] getName] eq "CLK" && !$gate} {
                continue
            }
            set output [$inst findITerm [expr {$gate ? "GCLK" : "Y"}]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            dict set cells $inst 1
            lappend nets [$output getNet]
        }
    }
    return [dict keys $cells]
}

proc hold_clock_cells {status} {
    foreach inst [clock_cells] {
        $inst setPlacementStatus $status
    }
}

# ------------------------------------------------------------------------------
# Scan shift repair
# ------------------------------------------------------------------------------

# Hold keeps a margin for the flat timing of a parent.
set hold_margin 5

# The platform bars the xp cells, and with them its delay cells, so each
# hold buffer was a BUFx2 of about 13 ps at FF. Hold repair alone may use
# the delay cells: on the base tree of R13e they took the functional pass
# from 3,816 buffers to 2,360.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
proc repair_hold {} {
    global hold_cells hold_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
    set_dont_use $hold_cells
}

# scan_en is held at 0 in the functional mode, so its buffer tree to every
# scan flop is built here, where it is timed.
if {$shift_pass} {
    estimate_parasitics -placement
    report_stage 4_cts_shift_before
    hold_clock_cells FIRM
    repair_design
    set before [instance_names]
    repair_hold
    record_hold_buffers shift $before
    detailed_placement -max_displacement {2000 400}
    check_placement -verbose
    hold_clock_cells PLACED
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
# subtree starts where it is built. A gate whose flops spread wider than the
# span is copied, one copy for each part of its flops, since one subtree
# across the macro columns gave up to 118 ps between its own leaves.
set gate_span     40.0
set gate_min_part 8
set dbu           [$block getDbUnitsPerMicron]

proc centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Halves at the median across the longer side until every part fits
proc split_flops {iterms} {
    global gate_span gate_min_part dbu
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {max($width, $height) <= $gate_span || [llength $iterms] < 2 * $gate_min_part} {
        return [list $iterms]
    }
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $iterms {
        list [lindex [[$iterm getInst] getLocation] $axis] $iterm
    }]]
    set half [expr {[llength $sorted] / 2}]
    set low  [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
    return [concat [split_flops $low] [split_flops $high]]
}

set copy_count 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set flops [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {![llength $flops]} {
        continue
    }
    set parts [split_flops $flops]
    $gate setLocation {*}[centre [lindex $parts 0]]
    foreach part [lrange $parts 1 end] {
        set name clock_gate_copy_[incr copy_count]
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[centre $part]
        $copy setPlacementStatus PLACED
    }
}
puts "Clock gate copies for wide gates: $copy_count"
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

# Leaf clusters of at most 16 flops within 30 um. Clusters of 10 within
# 20 um gave a tree some 100 ps longer, which the balance below then paid
# for with four times the delay buffers.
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
# Clock network by structure
# ------------------------------------------------------------------------------

# Register clock pins by instance name, macros and gates left out
set sta_pin_of {}
foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![$inst isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        dict set sta_pin_of [$inst getName] $pin
    }
}

# Clock network below a port. Nodes are buffers, inverters and gates, and
# sinks are register clock pins. The port itself is the node "".
proc clock_tree {port} {
    global sta_pin_of parent_of input_of children_of sinks_of
    set parent_of   {}
    set input_of    {}
    set children_of {}
    set sinks_of    {}
    set block [ord::get_db_block]
    set nets  [list [list [[$block findBTerm $port] getNet] ""]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net parent
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $sta_pin_of [$inst getName]]} {
                dict lappend sinks_of $parent [dict get $sta_pin_of [$inst getName]]
                continue
            }
            set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            dict set parent_of $inst $parent
            dict set input_of $inst [[$iterm getMTerm] getName]
            dict lappend children_of $parent $inst
            lappend nets [list [$output getNet] $inst]
        }
    }
}

# Mean arrival of the registers that a node drives itself, and the latest
# such mean anywhere below it, at the slow corner. A register with a lead
# counts as that much later, so that the balance leaves it early.
proc latest_below {node} {
    global children_of sinks_of latest own_mean lead_of target
    set values {}
    if {[dict exists $sinks_of $node]} {
        set pins  [dict get $sinks_of $node]
        set sum   0.0
        set plain 0.0
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            set lead    [expr {[dict exists $lead_of $pin] ? [dict get $lead_of $pin] : 0.0}]
            set sum     [expr {$sum + $arrival + $lead}]
            set plain   [expr {$plain + $arrival}]
        }
        set target [expr {max($target, $plain / [llength $pins])}]
        dict set own_mean $node [expr {$sum / [llength $pins]}]
        lappend values [dict get $own_mean $node]
    }
    if {[dict exists $children_of $node]} {
        foreach child [dict get $children_of $node] {
            set value [latest_below $child]
            if {$value ne ""} {
                lappend values $value
            }
        }
    }
    if {![llength $values]} {
        return ""
    }
    dict set latest $node [tcl::mathfunc::max {*}$values]
    return [dict get $latest $node]
}

# The target is the latest leaf mean without leads, so that a lead never
# delays the rest of the tree.
proc measure_tree {} {
    global latest own_mean target
    set latest   {}
    set own_mean {}
    set target   0.0
    latest_below ""
}

proc mean_arrival {clock} {
    global sta_pin_of
    set sum   0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[dict exists $sta_pin_of [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# Delay buffers ahead of one input pin, placed at its cell
set delay_master BUFx2_ASAP7_75t_L
proc insert_delay {inst pin_name count} {
    global delay_master
    set pin [get_pins [$inst getName]/$pin_name]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $delay_master -load_pins $pin \
                        -buffer_name clock_delay -net_name clock_delay_net]
        set buffer [sta::sta_to_db_inst $buffer]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Leaf slew
# ------------------------------------------------------------------------------

# A few flops of the latent queue stand far from the rest of their part, and
# their leaf nets gave up to 160 ps of slew. Clock pins over the limit at the
# slow corner get a clock buffer of their own beside them, one for each
# group of such pins on a net within a cluster's diameter. Wire slew changes
# little between corners, and the specification's limit is 60 ps at TT.
set slew_limit   50.0
set slew_reach   20.0
proc repair_leaf_slew {pins} {
    global slew_limit slew_reach clock_buffer dbu
    set slow_pins {}
    foreach pin $pins {
        if {[get_property $pin slew_max] > $slew_limit} {
            dict lappend slow_pins [[sta::sta_to_db_pin $pin] getNet] $pin
        }
    }
    set slew_buffers 0
    dict for {net pins} $slow_pins {
        while {[llength $pins]} {
            lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x0 y0
            set group {}
            set rest  {}
            foreach pin $pins {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                if {(abs($x - $x0) + abs($y - $y0)) / double($dbu) <= $slew_reach} {
                    lappend group $pin
                } else {
                    lappend rest $pin
                }
            }
            set pins $rest
            set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $group \
                            -buffer_name clock_leaf -net_name clock_leaf_net]
            set buffer [sta::sta_to_db_inst $buffer]
            $buffer setLocation $x0 $y0
            $buffer setPlacementStatus PLACED
            incr slew_buffers
        }
    }
    detailed_placement -max_displacement {2000 400}
    estimate_parasitics -placement
    return $slew_buffers
}
# Clock gates and SRAMs are sinks of the tree too: in R13c the LRP
# revision's west weight gate stood on a leaf net 72 um from its buffer,
# with 122 ps of slew at TT. Mended after the balance instead, such a gate's
# subtree came 53.6 ps early (R13d, base), so the pins are held to the limit
# here, before the balance.
proc clock_sink_pins {} {
    global sta_pin_of sram_master
    set pins [dict values $sta_pin_of]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend pins [get_pins [$inst getName]/CLK]
        } elseif {$master eq $sram_master} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    return $pins
}
puts "Leaf buffers for clock pin slew: [repair_leaf_slew [clock_sink_pins]]"

# Registers whose data input an input port reaches through buffers and
# inverters only. Their input delay counts from the mean arrival without the
# common path's credit, so at FF their hold missed by about 60 ps. They are
# left this much ahead of the other registers, well inside the port skew
# limit.
set port_lead 25.0
set lead_of   {}
set clock_ports {clk xb_clk reg_clk}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} {
        continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[dict exists $sta_pin_of [$inst getName]]} {
                if {[[$iterm getMTerm] getName] in {D SI}} {
                    dict set lead_of [dict get $sta_pin_of [$inst getName]] $port_lead
                }
            } elseif {[regexp {^(BUF|INV|HB)} $name] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
}
puts "Registers next to input ports: [dict size $lead_of]"

# ------------------------------------------------------------------------------
# Tree balance
# ------------------------------------------------------------------------------

# The tree builder balances the gated subtrees against the ungated registers
# only by their means, and the ungated leaves stand at uneven distances from
# their drivers. Each tree is therefore balanced once it is built: every
# node gets delay buffers on its clock input by as much as all the leaves
# below it are early against the latest leaf at the slow corner. A delay
# placed high in the tree serves many leaves, so few buffers are needed.
# Registers that share a net with buffers get a clock buffer of their own
# first, which the next pass can delay like any other node.
set delay_step 19.0
set group_step 25.0

# The first pass stays below the target, since a buffer once placed is not
# taken out again. The step follows what the previous pass gave.
proc balance_tree {port passes} {
    global delay_step group_step clock_buffer parent_of input_of children_of sinks_of latest own_mean target
    set inserted 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        clock_tree $port
        measure_tree
        set pads   {}
        set groups {}
        dict for {node parent} $parent_of {
            if {![dict exists $latest $node]} {
                continue
            }
            set above [expr {$parent eq "" ? 0.0 : max(0.0, $target - [dict get $latest $parent])}]
            set steps [expr {($target - [dict get $latest $node] - $above) / $delay_step}]
            set count [expr {$pass == 1 ? int(floor($steps)) : int(floor($steps + 0.5))}]
            if {$count > 0} {
                dict set pads $node [list $count [dict get $latest $node]]
            }
            if {[dict exists $own_mean $node] && [dict exists $children_of $node]
                && [dict get $latest $node] - [dict get $own_mean $node] > $group_step / 2} {
                lappend groups $node
            }
        }
        if {![dict size $pads] && ![llength $groups]} {
            break
        }
        dict for {node entry} $pads {
            insert_delay $node [dict get $input_of $node] [lindex $entry 0]
            incr inserted [lindex $entry 0]
        }
        foreach node $groups {
            set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [dict get $sinks_of $node] \
                            -buffer_name clock_group -net_name clock_group_net]
            set buffer [sta::sta_to_db_inst $buffer]
            $buffer setLocation {*}[$node getLocation]
            $buffer setPlacementStatus PLACED
            incr inserted
        }

        # The new buffers stand on their nodes until they are legalized, and
        # the legalizer moved a gate 70 um once, so each pass is measured on
        # legal places.
        detailed_placement -max_displacement {2000 400}
        estimate_parasitics -placement

        # Gains are read where no node above took buffers in this pass.
        set gains {}
        measure_tree
        dict for {node entry} $pads {
            lassign $entry count before
            set alone 1
            for {set above [dict get $parent_of $node]} {$above ne ""} {set above [dict get $parent_of $above]} {
                if {[dict exists $pads $above]} {
                    set alone 0
                    break
                }
            }
            if {$alone} {
                lappend gains [expr {([dict get $latest $node] - $before) / $count}]
            }
        }
        if {[llength $gains]} {
            set delay_step [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
        }
    }
    return $inserted
}

proc report_balance {clock inserted} {
    global sta_pin_of delay_step
    set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        expr {[dict exists $sta_pin_of [[[sta::sta_to_db_pin $pin] getInst] getName]] \
                  ? [get_property $pin arrival_max_rise] : [continue]}
    }]]
    puts [format "%s balanced: %d delay buffers of %.1f ps, registers %.1f to %.1f ps" $clock \
        $inserted $delay_step [lindex $arrivals 0] [lindex $arrivals end]]
}

foreach {port clock} {clk core_clk xb_clk xb_clk} {
    report_balance $clock [balance_tree $port 4]
}

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Every SRAM input needs 50 ps of hold at each corner, so each SRAM clock is
# planned this much ahead of the mean register arrival at the slow corner.
# The read path gains as much, and writes keep over 800 ps.
set sram_advance 40.0

# Seen on the first trees: a tap adds about 30 ps and its source wire
# 0.5 ps a micron at the slow corner. A source farther than the reach would
# run a long clock wire across the macro columns.
set tap_delay  30.0
set tap_wire   0.5
set tap_reach  100.0
set tap_master [[ord::get_db] findMaster $clock_buffer]

# Outputs of the tree's own clock buffers below the port. A delay buffer or a
# dummy load would be slowed by the tap's wire.
proc tree_drivers {port} {
    global clock_buffer clock_root_buffer
    set drivers {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set output [$inst findITerm Y]
            if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            if {[[$inst getMaster] getName] in [list $clock_buffer $clock_root_buffer]} {
                lappend drivers $output
            }
            lappend nets [$output getNet]
        }
    }
    return $drivers
}

# Tree net within reach whose predicted arrival at the SRAM comes nearest
# the target, a late one counting three times: {net predicted}. A tap can be
# delayed afterwards but not made earlier.
proc tap_source {pin drivers target} {
    global tap_delay tap_wire tap_reach dbu
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    foreach driver $drivers {
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        lassign [$driver getAvgXY] found x y
        set distance  [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set predicted [expr {$arrival + $tap_delay + $tap_wire * $distance}]
        set miss [expr {$predicted > $target ? 3.0 * ($predicted - $target) : $target - $predicted}]
        set cost [expr {$miss + ($distance > $tap_reach ? 1000.0 + $distance : 0.0)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost [$driver getNet] $predicted]
        }
    }
    return [lrange $best 1 end]
}

# The taps aim three delay steps early, since the balance that follows can
# only delay them and a prediction can miss by a step, and are trimmed by
# delay buffers at the end. Aimed one step early, two taps ended 15 ps late.
set tap_target [expr {[mean_arrival core_clk] - $sram_advance - 3 * $delay_step}]
set drivers    [tree_drivers clk]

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
    [$tap findITerm A] connect [lindex [tap_source $pin $drivers $tap_target] 0]
    [$tap findITerm Y] connect $tap_net
    $pin connect $tap_net
    dict set tap_of $inst $tap
}
estimate_parasitics -placement

# The prediction misses by the wire's detour and the added load, so each
# source is chosen again with the error that its first choice showed.
dict for {inst tap} $tap_of {
    set pin       [$inst findITerm clk]
    set measured  [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set driver    [[[$tap findITerm A] getNet] getFirstOutput]
    set predicted [lindex [tap_source $pin [list $driver] 0.0] 1]
    set input     [$tap findITerm A]
    set net       [lindex [tap_source $pin $drivers [expr {$tap_target - ($measured - $predicted)}]] 0]
    $input disconnect
    $input connect $net
}
estimate_parasitics -placement

# The taps load the tree nets that they start from, so the core tree is
# balanced again around them.
report_balance core_clk [balance_tree clk 2]

# ------------------------------------------------------------------------------
# SRAM tap trim
# ------------------------------------------------------------------------------

foreach pass {1 2} {
    detailed_placement -max_displacement {2000 400}
    estimate_parasitics -placement
    set target [expr {[mean_arrival core_clk] - $sram_advance}]
    dict for {inst tap} $tap_of {
        set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        set count   [expr {int(floor(($target - $arrival) / $delay_step + 0.5))}]
        if {$count > 0} {
            insert_delay $tap A $count
        }
    }
    estimate_parasitics -placement
}

set core_mean [mean_arrival core_clk]
puts "SRAM clock taps (ps)"
puts [format "  %-22s %-44s %8s %8s %10s %10s" SRAM source arrival advance "slow hold" "fast hold"]
dict for {inst tap} $tap_of {
    set name    [$inst getName]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set row     [list $name [[[$tap findITerm A] getNet] getName] $arrival [expr {$core_mean - $arrival}]]
    foreach scene {slow fast} {
        set path [find_timing_paths -path_delay min -scenes $scene -to [get_pins $name/*_in*] -group_path_count 1]
        lappend row [get_property [lindex $path 0] slack]
    }
    puts [format "  %-22s %-44s %8.1f %8.1f %10.1f %10.1f" {*}$row]
}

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
    set gap    [expr {[mean_arrival core_clk] - [mean_arrival reg_clk]}]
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
        set left [expr {[mean_arrival core_clk] - [mean_arrival reg_clk]}]
        set chain_step [expr {($gap - $left) / $length}]
    }
}
puts [format "reg_clk delay chain: %d buffers, mean arrival %.1f ps against %.1f ps on core_clk" \
    $chain_length [mean_arrival reg_clk] [mean_arrival core_clk]]

# Once more on the final tree, for any pin that the balance left over the
# limit
puts "Leaf buffers for clock pin slew, final tree: [repair_leaf_slew [clock_sink_pins]]"

# Some subtree roots land in full rows, beyond the default reach.
detailed_placement -max_displacement {2000 400}

source [file dirname [info script]]/scan_reorder.tcl
estimate_parasitics -placement

# The port budgets count from the mean arrival of the finished tree, and
# the constraints were first read when the tree builder had ended, ahead of
# the root buffers, the balance, the port lead and the reg_clk chain. They
# are read again here, before any report or repair, so that the reference
# pins are chosen on the finished tree as sign-off chooses them; a second
# reading replaces the first (2,322 input delays either way). In R13a the
# reference pin still stood 20.9 ps ahead of the register mean at FF, since
# one pin serves every corner.
read_sdc $::env(SDC_FUNC)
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

hold_clock_cells FIRM
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set before [instance_names]
repair_hold
record_hold_buffers func $before

detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
hold_clock_cells PLACED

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
