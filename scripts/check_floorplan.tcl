# ==============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ==============================================================================

source [file dirname [info script]]/../flow/setup.tcl

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_place.odb"}]
set mode     [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]

read_db $odb_file
set_parasitics

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0

proc fail {check message} {
    incr ::failures
    puts "FAIL  $check: $message"
}

proc pass {check message} {
    puts "pass  $check: $message"
}

# A check that cannot run counts as failed.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        fail $name "could not run: $message"
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlap {box region} {
    lassign $box    x0 y0 x1 y1
    lassign $region left bottom right top
    set width  [expr {min($x1, $right) - max($x0, $left)}]
    set height [expr {min($y1, $top) - max($y0, $bottom)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Synthesized cells with scan and taps fill 49.5% (base) and 52.4% (LRP) of
# the free core area at the floorplan, below the 51% rule since the
# mid-height gap was widened after the rule had set the outline. Placement
# adds port and repair buffers on top of that.
set utilization_min 0.48
set utilization_max 0.60

# Channel rows above 65% leave too little room for the repair buffers and
# the clock tree that follow placement.
set channel_max     0.65

# The outline is about 1.5:1, long side east-west.
set aspect_min      1.45
set aspect_max      1.55
set halo_max        0.5
set signal_top      M7
set supply_layers   {M8 M9}

# Columns west to east, south macro first
set columns {
    A east {u_hyper_buf0   u_hyper_buf1}
    B west {u_weight_bank4 u_weight_bank5}
    C east {u_weight_bank0 u_weight_bank1}
    D west {u_weight_bank2 u_weight_bank3}
    E east {u_slice_plane0 u_slice_plane1}
    F west {u_slice_plane2 u_slice_plane3}
}
set orientation {
    east {R180 MY}
    west {MX   R0}
}

# Pin edges, and the columns that a north group spans
set pin_edges {
    west  {xb_clk xb_in* hp_* wl_*}
    east  {xb_out* lat_*}
    north {sci_* sym_*}
    south {reg_* clk rst_n scan_*}
}
set pin_layers {
    west  {M4 M6}
    east  {M4 M6}
    north {M5 M7}
    south {M5 M7}
}
set north_span {
    sci_* {C D}
    sym_* {E F}
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A query that finds nothing, whole or in part, is reported by the timer as
# not found. Any such line fails the mode.
check "sdc $mode" {
    utl::teeStringBegin
    set read_error [catch {read_sdc $::env(SDC_[string toupper $mode])} message]
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -line -inline {^.*(not found|no valid objects).*$} $log]
    if {$read_error} {
        fail "sdc $mode" "read_sdc stopped: $message"
    } elseif {[llength $unmatched]} {
        fail "sdc $mode" "[llength $unmatched] queries match nothing, first: [lindex $unmatched 0]"
    } else {
        pass "sdc $mode" "every query matches"
    }
}

# Open scan inputs wait for the chains, so only those are let through.
check "constrained $mode" {
    set report_file [file join [file dirname $odb_file] check_setup_$mode.txt]
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock \
        -generated_clocks > $report_file
    set stream [open $report_file]
    set lines  [split [read $stream] \n]
    close $stream

    set open_scan 0
    set problems  {}
    foreach line $lines {
        set pin [string trim $line]
        if {$pin eq "" || [string match Warning* $line]} {
            continue
        }
        set sta_pin [get_pins -quiet $pin]
        set iterm   [expr {[llength $sta_pin] == 1 ? [sta::sta_to_db_pin $sta_pin] : "NULL"}]
        if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [$iterm getNet] eq "NULL"} {
            incr open_scan
        } else {
            lappend problems $pin
        }
    }
    foreach line $lines {
        if {[string match Warning* $line] && ![string match "*unconstrained endpoints*" $line]} {
            lappend problems $line
        }
    }
    if {[llength $problems]} {
        fail "constrained $mode" "[llength $problems] findings in $report_file, first: [lindex $problems 0]"
    } else {
        pass "constrained $mode" "no unconstrained endpoint, clockless register or loop ($open_scan open scan inputs)"
    }
}

if {$mode ne "func"} {
    puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

check "aspect" {
    set die     [$block getDieArea]
    set width   [um [$die dx]]
    set height  [um [$die dy]]
    if {$width <= 0 || $height <= 0} {
        error "die area is [$die dx] x [$die dy] dbu"
    }
    set ratio   [expr {$width / $height}]
    set figures [format "die %.3f x %.3f um, %.1f um2, aspect %.3f" \
        $width $height [expr {$width * $height}] $ratio]
    if {$width < $height} {
        fail "aspect" "$figures, long side north-south"
    } elseif {$ratio < $aspect_min || $ratio > $aspect_max} {
        fail "aspect" "$figures, outside $aspect_min to $aspect_max"
    } else {
        pass "aspect" "$figures, long side east-west"
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core      [$block getCoreArea]
set srams     {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}

check "macros" {
    set problems {}
    if {[llength $srams] != 12} {
        lappend problems "[llength $srams] instances of $sram_master, not 12"
    }
    set grid [$tech getManufacturingGrid]
    foreach inst $srams {
        set box  [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        foreach other $srams {
            if {$other ne $inst &&
                [$box xMin] < [[$other getBBox] xMax] && [[$other getBBox] xMin] < [$box xMax] &&
                [$box yMin] < [[$other getBBox] yMax] && [[$other getBBox] yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }

    # Columns, orientation and abutment
    set previous_right [$core xMin]
    set previous_face  ""
    foreach {column face wrappers} $columns {
        lassign [dict get $orientation $face] south_orient north_orient
        lassign $wrappers south north
        set south_inst [$block findInst $south/u_ram]
        set north_inst [$block findInst $north/u_ram]
        if {$south_inst eq "NULL" || $north_inst eq "NULL"} {
            lappend problems "column $column lacks $south or $north"
            continue
        }
        set south_box [$south_inst getBBox]
        set north_box [$north_inst getBBox]
        if {[$south_inst getOrient] ne $south_orient || [$north_inst getOrient] ne $north_orient} {
            lappend problems "column $column is [$south_inst getOrient]/[$north_inst getOrient], not $south_orient/$north_orient"
        }
        if {[$south_box xMin] != [$north_box xMin]} {
            lappend problems "column $column is not one column"
        }
        if {[$south_box yMin] != [$core yMin] || [$north_box yMax] != [$core yMax]} {
            lappend problems "column $column does not abut the south and north core edges"
        }
        if {[$north_box yMin] <= [$south_box yMax]} {
            lappend problems "column $column has no gap at mid height"
        }
        set left [$south_box xMin]
        if {$left < $previous_right} {
            lappend problems "column $column is out of order"
        }
        # Back-to-back columns abut, and A and F are flush with the core
        if {$column eq "A" && $left != [$core xMin]} {
            lappend problems "column A is not flush with the west core edge"
        }
        if {$column eq "F" && [$south_box xMax] != [$core xMax]} {
            lappend problems "column F is not flush with the east core edge"
        }
        if {$previous_face eq "west" && $face eq "east" && $left != $previous_right} {
            lappend problems "column $column does not abut the column to its west"
        }
        dict set column_span $column [list [$south_box xMin] [$south_box xMax]]
        set previous_right [$south_box xMax]
        set previous_face  $face
    }
    if {[llength $problems]} {
        fail "macros" "[llength $problems] problems, first: [lindex $problems 0]"
    } else {
        pass "macros" "12 placed and fixed, six columns in order, orientations and abutment as planned"
    }
}

# ------------------------------------------------------------------------------
# Rows and halos
# ------------------------------------------------------------------------------

# Rows must reach within the halo of every macro pin edge and never run
# under a macro.
check "halos" {
    set problems {}
    set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows   [$block getRows]
    foreach {column face wrappers} $columns {
        foreach wrapper $wrappers {
            set box [[$block findInst $wrapper/u_ram] getBBox]
            set nearest ""
            foreach row $rows {
                set row_box [$row getBBox]
                if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
                    continue
                }
                if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
                    lappend problems "a row runs under $wrapper"
                    continue
                }
                set distance [expr {$face eq "west" ? [$box xMin] - [$row_box xMax] : [$row_box xMin] - [$box xMax]}]
                if {$distance >= 0 && ($nearest eq "" || $distance < $nearest)} {
                    set nearest $distance
                }
            }
            if {$nearest eq "" || $nearest > round($halo_max * $dbu) + $site_w} {
                lappend problems "rows stand back [expr {$nearest eq "" ? "without end" : [um $nearest]}] um from the pin edge of $wrapper"
            }
        }
    }
    if {[llength $problems]} {
        fail "halos" "[llength $problems] problems, first: [lindex $problems 0]"
    } else {
        pass "halos" "rows reach within $halo_max um of every pin edge and none runs under a macro"
    }
}

# Every row segment ends in tap cells, the short ones beside the macros too.
check "taps" {
    set tap_x {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set box [$inst getBBox]
            dict lappend tap_x [$box yMin] [$box xMin]
        }
    }
    set bare 0
    foreach row [$block getRows] {
        set box   [$row getBBox]
        set found 0
        if {[dict exists $tap_x [$box yMin]]} {
            foreach x [dict get $tap_x [$box yMin]] {
                if {$x >= [$box xMin] && $x < [$box xMax]} {
                    incr found
                }
            }
        }
        if {$found < 2} {
            incr bare
        }
    }
    if {$bare} {
        fail "taps" "$bare of [llength [$block getRows]] row segments lack tap cells at their ends"
    } else {
        pass "taps" "all [llength [$block getRows]] row segments end in tap cells"
    }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

check "utilization" {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {[$master getWidth] * double([$master getHeight])}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area   [expr {[$core dx] * double([$core dy])}]
    set utilization [expr {$cell_area / ($core_area - $macro_area)}]
    set figures [format "%.1f%% (%.0f um2 of cells in %.0f um2 free; core %.2f x %.2f um)" \
        [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] \
        [expr {($core_area - $macro_area) / $dbu / $dbu}] [um [$core dx]] [um [$core dy]]]
    if {$utilization < $utilization_min || $utilization > $utilization_max} {
        fail "utilization" "$figures, outside [expr {100 * $utilization_min}] to [expr {100 * $utilization_max}]%"
    } else {
        pass "utilization" $figures
    }
}

# Each channel is measured against its own row area, so the halos and the
# strips beside the macros count as taken. A cell across a channel edge is
# split by overlap. Fillers only take what placement left, so they are
# left out.
check "channels" {
    set extent {}
    foreach {column face wrappers} $columns {
        set boxes {}
        foreach wrapper $wrappers {
            set inst [$block findInst $wrapper/u_ram]
            if {$inst eq "NULL"} {
                error "column $column lacks $wrapper"
            }
            lappend boxes [$inst getBBox]
        }
        lassign $boxes south north
        dict set extent $column [list \
            [expr {min([$south xMin], [$north xMin])}] [expr {max([$south xMax], [$north xMax])}] \
            [$south yMax] [$north yMin]]
    }

    # Channels between the columns, and the gap over the columns
    set regions {}
    foreach {channel west east} {west A B centre C D east E F} {
        set left  [lindex [dict get $extent $west] 1]
        set right [lindex [dict get $extent $east] 0]
        if {$right <= $left} {
            error "the $channel channel has no width between columns $west and $east"
        }
        dict set regions $channel [list [list $left [$core yMin] $right [$core yMax]]]
    }
    dict for {column span} $extent {
        lassign $span left right bottom top
        if {$top <= $bottom} {
            error "column $column has no gap at mid height"
        }
        dict lappend regions mid-height [list $left $bottom $right $top]
    }

    # Row and cell area per region
    set row_area  {}
    set cell_area {}
    dict for {channel rects} $regions {
        dict set row_area  $channel 0
        dict set cell_area $channel 0
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict for {channel rects} $regions {
            foreach rect $rects {
                dict incr row_area $channel [overlap $box $rect]
            }
        }
    }
    set total    0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $box x0 y0 x1 y1
        incr total [expr {($x1 - $x0) * ($y1 - $y0)}]
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        dict for {channel rects} $regions {
            foreach rect $rects {
                dict incr cell_area $channel [overlap $box $rect]
            }
        }
    }

    # Table
    set area_um2 [expr {double($dbu) * $dbu}]
    puts [format "  %-10s %9s %9s %9s %9s %11s %11s %7s" \
        channel "x0 um" "x1 um" "y0 um" "y1 um" "cells um2" "rows um2" "util %"]
    set over {}
    dict for {channel rects} $regions {
        set x0 [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]
        set rows  [dict get $row_area $channel]
        set cells [dict get $cell_area $channel]
        if {$rows == 0} {
            error "the $channel channel holds no rows"
        }
        set utilization [expr {double($cells) / $rows}]
        puts [format "  %-10s %9.3f %9.3f %9.3f %9.3f %11.1f %11.1f %7.1f" \
            $channel [um $x0] [um $x1] [um $y0] [um $y1] \
            [expr {$cells / $area_um2}] [expr {$rows / $area_um2}] [expr {100 * $utilization}]]
        if {$utilization > $channel_max} {
            lappend over [format "%s %.1f%%" $channel [expr {100 * $utilization}]]
        }
    }
    set inside [tcl::mathop::+ {*}[dict values $cell_area]]
    set rows   [tcl::mathop::+ {*}[dict values $row_area]]
    puts [format "  %-10s %9s %9s %9s %9s %11.1f %11.1f %7.1f" all "" "" "" "" \
        [expr {$inside / $area_um2}] [expr {$rows / $area_um2}] [expr {100.0 * $inside / $rows}]]

    if {$unplaced} {
        fail "channels" "$unplaced cells are not placed"
    } elseif {$inside != $total} {
        fail "channels" [format "%.1f um2 of cells lie outside the channels" [expr {($total - $inside) / $area_um2}]]
    } elseif {[llength $over]} {
        fail "channels" "[join $over {, }] of row area, over [expr {100 * $channel_max}]%"
    } else {
        pass "channels" "every channel at most [expr {100 * $channel_max}]% of its row area"
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

check "placement" {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    set legal [expr {![catch {check_placement -verbose} message]}]
    if {$unplaced} {
        fail "placement" "$unplaced instances are not placed"
    } elseif {!$legal} {
        fail "placement" "check_placement: $message"
    } else {
        pass "placement" "every instance placed and legal"
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

check "pins" {
    set problems {}
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set edge ""
        dict for {side patterns} $pin_edges {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set edge $side
                }
            }
        }
        if {$edge eq ""} {
            lappend problems "$name has no planned edge"
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend problems "$name is not placed"
            continue
        }
        foreach box [[lindex $pins 0] getBoxes] {
            set layer [[$box getTechLayer] getName]
            set found [expr {
                [$box xMin] == [$die xMin] ? "west" :
                [$box xMax] == [$die xMax] ? "east" :
                [$box yMax] == [$die yMax] ? "north" :
                [$box yMin] == [$die yMin] ? "south" : "inside"}]
            if {$found ne $edge} {
                lappend problems "$name is on the $found edge, not $edge"
            }
            if {$layer ni [dict get $pin_layers $edge]} {
                lappend problems "$name is on $layer"
            }
            dict for {pattern span} $north_span {
                if {[string match $pattern $name]} {
                    set left  [lindex [dict get $column_span [lindex $span 0]] 0]
                    set right [lindex [dict get $column_span [lindex $span 1]] 1]
                    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {$centre < $left || $centre > $right} {
                        lappend problems "$name lies outside columns [join $span { to }]"
                    }
                }
            }
            if {$edge eq "south"} {
                set left  [lindex [dict get $column_span C] 1]
                set right [lindex [dict get $column_span D] 0]
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$centre < $left || $centre > $right} {
                    lappend problems "$name lies outside the centre channel"
                }
            }
        }
    }
    if {[llength $problems]} {
        fail "pins" "[llength $problems] problems, first: [lindex $problems 0]"
    } else {
        pass "pins" "every signal pin on its planned edge, span and layer"
    }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

check "scan" {
    set scan_net [[$block findBTerm scan_en] getNet]
    set plain    {}
    set scan     0
    foreach cell [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr scan
            if {[[$inst findITerm SE] getNet] eq "NULL"} {
                lappend plain "[$inst getName] has no scan enable"
            }
        } else {
            lappend plain "[$inst getName] ($master)"
        }
    }
    if {[llength $plain]} {
        fail "scan" "[llength $plain] flops are not scan flops, first: [lindex $plain 0]"
    } else {
        pass "scan" "all $scan flops are scan flops with their enable connected"
    }
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

check "layers" {
    set problems {}
    set top_level [[$tech findLayer $signal_top] getRoutingLevel]
    if {[$block getMaxRoutingLayer] <= 0} {
        lappend problems "the flow set no signal routing layers"
    } elseif {[$block getMaxRoutingLayer] > $top_level} {
        lappend problems "signal routing is allowed above $signal_top"
    }
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                if {!$supply && [$layer getRoutingLevel] > $top_level} {
                    lappend problems "[$net getName] has a wire on [$layer getName]"
                }
            }
        }
        if {!$supply} {
            continue
        }
        foreach layer $supply_layers {
            set strap_count($layer,[$net getName]) 0
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
                    incr strap_count([[$box getTechLayer] getName],[$net getName])
                }
            }
        }
        foreach layer $supply_layers {
            if {!$strap_count($layer,[$net getName])} {
                lappend problems "[$net getName] has no straps on $layer"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} && ![llength [$bterm getBPins]]} {
            lappend problems "supply [$bterm getName] has no pins"
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {[$layer getName] ne [lindex $supply_layers end]} {
                        lappend problems "supply pin [$bterm getName] on [$layer getName]"
                    }
                } elseif {[$layer getRoutingLevel] > $top_level} {
                    lappend problems "pin [$bterm getName] on [$layer getName]"
                }
            }
        }
    }
    if {[llength $problems]} {
        fail "layers" "[llength $problems] problems, first: [lindex $problems 0]"
    } else {
        pass "layers" "signals up to $signal_top, supplies on [join $supply_layers { and }] with their pins on [lindex $supply_layers end]"
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

check "supplies" {
    set problems {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    foreach net_name {VDD VSS} {
        if {[catch {check_power_grid -net $net_name} message]} {
            lappend problems "$net_name: $message"
        }
    }
    if {[llength $problems]} {
        fail "supplies" "[llength $problems] problems, first: [lindex $problems 0]"
    } else {
        pass "supplies" "every supply pin on its net, and VDD and VSS connected throughout"
    }
}

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
