# ==============================================================================
# place.tcl
# Global placement, electrical repair and legal placement
# ==============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_floorplan.odb
set_parasitics
read_sdc $::env(SDC_FUNC)
set_dont_use $dont_use_cells

# The functional mode holds scan_en at 0, which hides its net of every scan
# flop from buffering and repair. The hold is lifted until the net is
# buffered, and restored for the timing report.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-M7 -clock M4-M7

source [file dirname [info script]]/regions.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The centre channel fills to the target density whatever its width, since
# most nets meet there, and repair adds some 4% after placement.
set density 0.60

# Port buffers go in before the final placement. Most pins face a macro, so
# a buffer dropped at its pin would have no row within reach.
buffer_ports

global_placement -timing_driven -routability_driven -density $density
elapsed "global placement"

release_gap_regions

# The ready inputs' port buffers stand in the row nearest to their pins, so
# that the buffer, not the pin's driver, drives the wire to the ready
# input's gate and register. Placed by the placer, the buffer of lat_ready
# stood 135 um from its pin, beside the latents queue, and the path to the
# latents stage's clock-gate copies missed setup by 25.7 ps at SS after the
# tree (LRP, R16b); moved to the row 35 um from the pin, the path met with
# 4.7 ps to spare (R16d probe). The buffer of sci_ready stood 100 um from
# its pin.
foreach port {lat_ready sci_ready} {
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    set pin   [$bterm getBBox]
    set px    [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py    [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        error "place.tcl: no port buffer on $port"
    }
    set width [[$buffer getMaster] getWidth]
    set best  ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x [expr {min(max($px - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set y [$box yMin]
        set d [expr {abs($x + $width / 2 - $px) + abs($y - $py)}]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $x $y]
        }
    }
    lassign $best d x y
    lassign [$buffer getLocation] x0 y0
    $buffer setLocation $x $y
    puts [format "Port buffer of %s: %s moved from (%.1f, %.1f) to (%.1f, %.1f), %.1f um from its pin" $port \
        [$buffer getName] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [expr {$d / 1000.0}]]
}

# An input that feeds one register loses its buffer once the cells are
# spread. The buffers of the west pins gathered at the nearest rows, the
# west end of the mid-height gap, where 1,270 of the 2,436 overflows of a
# short global route lay (R14). Unbuffered, each such input runs on M6 over
# its macro to its register. Removed before global placement, the buffers'
# absence stalled the placer's first timing-driven repair for over 20
# minutes; repair on the spread cells takes seconds.
set single_load_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 2 && [llength [$output getBTerms]] == 0} {
        lappend single_load_buffers [$buffer getName]
    }
}
if {[llength $single_load_buffers]} {
    remove_buffers {*}$single_load_buffers
}
puts "Input buffers removed: [llength $single_load_buffers]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains are stitched by location on the global placement, ahead of repair,
# so that repair and the tree see the scan nets.
source [file dirname [info script]]/scan_chains.tcl
elapsed "scan chains"

# ------------------------------------------------------------------------------
# CI stop after global placement
# ------------------------------------------------------------------------------

# With PLACE_STOP=global the stage ends here and writes 3_place_global.odb for
# the checks of CI. The cells are legalized without repair, and the port
# buffers joined to the supplies, so that the legality, channel and supply
# checks hold on this database as on the full placement.
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    detailed_placement -max_displacement {40 45}
    global_connect
    write_db $build_dir/3_place_global.odb
    elapsed "legalized global placement"
    exit
}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -verbose
elapsed "electrical repair"

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

# Repair buffers on wires over the macros must reach the nearest channel,
# up to half a macro height away.
detailed_placement -max_displacement {40 45}
optimize_mirroring
check_placement -verbose
elapsed "detailed placement"

# Buffers from timing-driven placement and repair join the supplies.
global_connect

write_db $build_dir/3_place.odb

# ------------------------------------------------------------------------------
# Timing at SS
# ------------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt

puts "Setup at SS, placed, ideal clocks"
puts [format "  %-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set wns   ""
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
        set slack [get_property $path slack]
        if {$wns eq "" || $slack < $wns} {
            set wns $slack
        }
    }
    set tns   0.0
    set count 0
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr count
    }
    puts [format "  %-10s %10.1f %12.1f %10d" $name $wns $tns $count]
}
report_design_area
elapsed "timing report"

if {[ord::openroad_gui_compiled]} {
    gui::show "source [file dirname [info script]]/image.tcl" false
}
