# ==============================================================================
# scan_chains.tcl
# Scan chains stitched by placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Chain plan
# ------------------------------------------------------------------------------

# Chains never mix clocks, so no lockup latches are needed.
set chains_of_clock {
    clk     {0 1 2 3 4 5}
    xb_clk  {6}
    reg_clk {7}
}
set sync_first_stage */sync_stage1*
set scan_out_buffer  BUFx2_ASAP7_75t_R

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set row_pitch [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Input port that feeds a net through buffers, inverters and clock gates
proc source_port {net} {
    global source_port_of
    if {[info exists source_port_of($net)]} {
        return $source_port_of($net)
    }
    set port ""
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
        set port [$driver getName]
    } elseif {$kind eq "pin"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            set input [lindex [signal_inputs $inst] 0]
        } else {
            set input NULL
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set port [source_port [$input getNet]]
        }
    }
    set source_port_of($net) $port
    return $port
}

proc flop_output {flop} {
    foreach pin {QN Q} {
        set iterm [$flop findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "[$flop getName] has no Q or QN"
}

# Serpentine over bands of rows, south to north or north to south. The band
# height balances the zigzag across the group against the steps within a band.
proc serpentine {units northward row_pitch} {
    if {[llength $units] < 2} {
        return $units
    }
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set x_low  [tcl::mathfunc::min {*}$xs]
    set y_low  [tcl::mathfunc::min {*}$ys]
    set width  [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, $row_pitch)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, $row_pitch)}]
    set band   [expr {sqrt(3.0 * $width * $height / [llength $units])}]
    set band   [expr {$row_pitch * max(1, round($band / $row_pitch))}]
    set bands  [expr {int($height / $band) + 1}]

    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set index [expr {int(($y - $y_low) / $band)}]
        if {!$northward} {
            set index [expr {$bands - 1 - $index}]
        }
        set along [expr {$index % 2 ? -$x : $x}]
        lappend keyed [list $index $along $unit]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $keyed {lindex $entry 2}]
}

# ------------------------------------------------------------------------------
# Scan flops and their clocks
# ------------------------------------------------------------------------------

set flops_of_clock {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match SDF* $cell]} {
        continue
    }
    # A falling-edge flop would have to end its chain.
    if {![string match SDFH* $cell]} {
        error "[$inst getName] ($cell) is not a rising-edge scan flop"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [source_port $clock_net]}]
    if {![dict exists $chains_of_clock $clock]} {
        error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend flops_of_clock $clock $inst
}
if {![dict size $flops_of_clock]} {
    error "no scan flops in the design"
}

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------

# The second stage follows the first in its chain, so a first stage never
# ends a chain and its output reaches no other flop in the shift.
set second_stage_of {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![string match $sync_first_stage [$inst getName]]} {
        continue
    }
    set partners {}
    set nets [list [[flop_output $inst] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set cell [[$load getMaster] getName]
            if {[string match SDF* $cell]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend partners $load
                }
            } elseif {![$load isBlock] && ![string match ICG* $cell]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $partners] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $partners] flops, expected one"
    }
    dict set second_stage_of $inst [lindex $partners 0]
}
set second_stages [dict values $second_stage_of]

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A unit is a flop, or a synchronizer pair, at the place of its first flop.
set chain_flops {}
dict for {clock flops} $flops_of_clock {
    set units {}
    foreach inst $flops {
        if {$inst in $second_stages} {
            continue
        }
        lassign [$inst getLocation] x y
        set unit [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
        if {[dict exists $second_stage_of $inst]} {
            lappend unit [dict get $second_stage_of $inst]
        }
        lappend units $unit
    }

    # Equal shares of flops in strips from west to east
    set chains     [dict get $chains_of_clock $clock]
    set flop_count [llength $flops]
    set strip      0
    set taken      0
    set strips     {}
    foreach unit [lsort -real -index 0 $units] {
        dict lappend strips $strip $unit
        incr taken [expr {[llength $unit] - 2}]
        if {$taken >= ($strip + 1) * $flop_count / double([llength $chains])} {
            incr strip
        }
    }

    # Up the west half of each strip and down the east half, so that both
    # ends of a chain lie at the south edge with the scan pins.
    foreach chain $chains index [lsort -integer [dict keys $strips]] {
        if {$index eq ""} {
            error "clock $clock has too few scan flops for [llength $chains] chains"
        }
        set units  [lsort -real -index 0 [dict get $strips $index]]
        set half   [expr {[llength $units] / 2}]
        set west   [lrange $units 0 [expr {$half - 1}]]
        set east   [lrange $units $half end]
        set order  [concat [serpentine $west 1 $row_pitch] [serpentine $east 0 $row_pitch]]
        set flops  {}
        foreach unit $order {
            lappend flops {*}[lrange $unit 2 end]
        }
        dict set chain_flops $chain [list $clock $flops]
    }
}
dict for {clock chains} $chains_of_clock {
    if {![dict exists $flops_of_clock $clock]} {
        error "no scan flops on $clock for chains $chains"
    }
}
set chain_flops [dict create {*}[lsort -integer -stride 2 -index 0 $chain_flops]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set enable_net [[$block findBTerm scan_en] getNet]
set released   {}
set new_nets   0

dict for {chain entry} $chain_flops {
    lassign $entry clock flops

    # Scan enable
    foreach flop $flops {
        set enable [$flop findITerm SE]
        if {[$enable getNet] eq "NULL"} {
            $enable connect $enable_net
        } elseif {[source_port [$enable getNet]] ne "scan_en"} {
            error "SE of [$flop getName] is not driven from scan_en"
        }
    }

    # Scan in to the first flop, past its port buffer if it has one
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads    [$previous getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set previous [$iterm getNet]
            }
        }
    }

    # Each output to the next scan input
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous

        set output [flop_output $flop]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_link_${chain}_[incr new_nets]]
            $output connect $previous
        }
    }

    # Last output to scan_out through the port buffer, which drops its tie
    set port     [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    lassign [net_driver $port_net] kind driver
    if {$kind eq "pin" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [lindex [signal_inputs [$driver getInst]] 0]
        set old_net [$buffer_input getNet]
        $buffer_input disconnect
        if {$old_net ne "NULL"} {
            lappend released $old_net
        }
    } else {
        if {$kind eq "pin"} {
            lappend released $port_net
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
        set pin_box [$port getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $port_net
        set buffer_input [$buffer findITerm A]
    }
    $buffer_input connect $previous
}

# Tie cells and nets left without loads
foreach net [lsort -unique $released] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        continue
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "pin" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report "Scan chains of [$block getName], stitched by placement"
puts $report ""
puts $report [format "%5s  %-8s  %6s  %10s  %-11s  %s" chain clock length inversions scan_in scan_out]
dict for {chain entry} $chain_flops {
    lassign $entry clock flops
    set inversions 0
    foreach flop $flops {
        if {[[[flop_output $flop] getMTerm] getName] eq "QN"} {
            incr inversions
        }
    }
    set line [format "%5d  %-8s  %6d  %10d  %-11s  %s" $chain $clock [llength $flops] $inversions \
        "scan_in\[$chain\]" "scan_out\[$chain\]"]
    puts $report $line
    puts "Scan chain $line"
}

dict for {chain entry} $chain_flops {
    lassign $entry clock flops
    puts $report ""
    puts $report "chain $chain"
    puts $report [format "%8s  %9s  %9s  %-6s  %-8s  %s" position x_um y_um output link flop]
    set position 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set output [[[flop_output $flop] getMTerm] getName]
        puts $report [format "%8d  %9.3f  %9.3f  %-6s  %-8s  %s" [incr position] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $output \
            [expr {$output eq "QN" ? "inverts" : "keeps"}] [$flop getName]]
    }
}
close $report
