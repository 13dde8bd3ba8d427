# ==============================================================================
# floorplan.tcl
# Outline, macro columns, rows, taps, pins and power grid
# ==============================================================================

source [file dirname [info script]]/setup.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef

read_verilog $::env(NETLIST)
link_design dimapur_ctx

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# scan_replace crashes on ASAP7, and odb cannot swap masters whose pin counts
# differ, so each flop is rebuilt on its scan twin under the same name. SE
# joins scan_en now. SI stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_count  0

foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr scan_count
}
puts "Scan flops: $scan_count replaced"

# ------------------------------------------------------------------------------
# Cell area by channel
# ------------------------------------------------------------------------------

# Share of each unit's cells that belongs in each logic channel, from the
# data flow. Bank 4 and 5 read registers and the hyperprior serializer sit in
# the west channel, and the crossing bus has one stage at each edge.
set channel_share {
    ctx_hyper_load     {west 1.0}
    ctx_weight_load    {west 1.0}
    ctx_xbus_pipe      {west 0.5 east 0.5}
    ctx_weight_fetch   {west 0.3 centre 0.7}
    ctx_operand_fetch  {west 0.3 east 0.7}
    ctx_mac_array      {centre 1.0}
    ctx_requant        {centre 1.0}
    ctx_pass_sequencer {centre 1.0}
    ctx_regs           {centre 1.0}
    ctx_reg_bridge     {centre 1.0}
    ctx_latent_update  {east 1.0}
    ctx_lrp            {east 1.0}
}

set netlist_file [open $::env(NETLIST)]
set netlist      [read $netlist_file]
close $netlist_file

set top_start  [string first "\nmodule dimapur_ctx(" $netlist]
set top_end    [string first "\nendmodule" $netlist $top_start]
set top_module [string range $netlist $top_start $top_end]

set unit_of {}
foreach {line type name} [regexp -all -inline -line {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $top_module] {
    if {[regexp {^(ctx_[a-z_]+)} $type -> unit]} {
        dict set unit_of $name $unit
    }
}

set channel_area {west 0.0 centre 0.0 east 0.0}
set other_area   0.0
set cell_area    0.0
set sram_insts   {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend sram_insts $inst
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]

    set parent [lindex [split [$inst getName] /] 0]
    if {[dict exists $unit_of $parent] && [dict exists $channel_share [dict get $unit_of $parent]]} {
        dict for {channel share} [dict get $channel_share [dict get $unit_of $parent]] {
            dict set channel_area $channel [expr {[dict get $channel_area $channel] + $share * $area}]
        }
    } else {
        set other_area [expr {$other_area + $area}]
    }
}

# Top-level glue and the wrappers are spread in proportion.
set assigned [expr {$cell_area - $other_area}]
foreach channel {west centre east} {
    set area [dict get $channel_area $channel]
    if {$assigned > 0} {
        dict set channel_fraction $channel [expr {$area / $assigned}]
    } else {
        dict set channel_fraction $channel [expr {1.0 / 3}]
    }
}

puts [format "Cell area:   %9.1f um2 in %d cells, %.1f um2 unassigned" \
    $cell_area [expr {[llength [$block getInsts]] - [llength $sram_insts]}] $other_area]
foreach channel {west centre east} {
    puts [format "  %-7s %9.1f um2  %5.1f%%" $channel [dict get $channel_area $channel] \
        [expr {100 * [dict get $channel_fraction $channel]}]]
}

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------

# West to east. Each column lists its south macro first. A column that faces
# east has its pins on its east edge.
set columns {
    A east {u_hyper_buf0   u_hyper_buf1}
    B west {u_weight_bank4 u_weight_bank5}
    C east {u_weight_bank0 u_weight_bank1}
    D west {u_weight_bank2 u_weight_bank3}
    E east {u_slice_plane0 u_slice_plane1}
    F west {u_slice_plane2 u_slice_plane3}
}
set layout {A west B C centre D E east F}

# The south macro is mirrored about x so that both read-data groups face the
# mid-height channel.
set orientation {
    east {R180 MY}
    west {MX   R0}
}

set sram_by_wrapper {}
foreach inst $sram_insts {
    dict set sram_by_wrapper [lindex [split [$inst getName] /] 0] $inst
}
foreach {column face wrappers} $columns {
    foreach wrapper $wrappers {
        if {![dict exists $sram_by_wrapper $wrapper]} {
            error "no $sram_master under $wrapper"
        }
    }
}
if {[llength $sram_insts] != 12} {
    error "expected 12 instances of $sram_master, found [llength $sram_insts]"
}

set sram       [$db findMaster $sram_master]
set sram_w     [expr {[$sram getWidth]  / double($dbu)}]
set sram_h     [expr {[$sram getHeight] / double($dbu)}]
set sram_area  [expr {12 * $sram_w * $sram_h}]
set pin_box    [[$sram findMTerm {rd_out[0]}] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

foreach lib [$db getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set row_h      [expr {[$site getHeight] / double($dbu)}]
set site_w     [expr {[$site getWidth]  / double($dbu)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Synthesized cells with scan flops and taps fill this share of the core
# area outside the macros.
set utilization 0.51
set aspect      1.5
set margin      1.08
set halo        0.5

# The die may not exceed this area. Above it the outline stays at this size
# and the starting utilization is stated as it comes.
set die_max     55000.0

# The mid-height gap is whatever the rows leave between a column's macros.
# It holds the read registers and queues of the columns beside it.
set gap_min     5.4

# A channel must hold a VDD and a VSS strap of the 10.8 um M9 pitch.
set channel_min 12.0

# Frozen when the outline was reopened for the 1.5:1 aspect, from the base
# revision's sizing, so that the LRP revision keeps the outline, macro places,
# pins and grid. Rows, and sites of the core and of the west and centre
# channels; the east channel takes the rest. The channel widths follow the
# LRP revision's cells by channel, the tighter of the two.
# On 700 rows the 21.0 um gap held 66.4% (base) and 70.0% (LRP) of its row
# area once the tree and its hold buffers were in, and 2,023 of the 2,104
# overflows of a short global route lay in it. Eight rows more (45 M4
# tracks, so the north pins stay on the grid) make it 23.16 um, and one site
# less of the centre channel keeps the die under 55,000 um2.
set frozen_rows          708
set frozen_sites         5228
set frozen_channel_sites {west 222 centre 986}

# The first pass measures the taps of a provisional outline, and the second
# sizes the outline with them.
set tap_area 0.0

foreach pass {1 2} {
    set core_target [expr {$sram_area + ($cell_area + $tap_area) / $utilization}]
    set core_h      [expr {sqrt($core_target / $aspect)}]
    set core_h      [expr {max($core_h, 2 * $sram_h + $gap_min)}]
    set rows        [expr {int(ceil($core_h / $row_h))}]

    # Rows are added until the north macros' pins sit on M4 tracks. At this
    # margin the mirrored south macros' pins already do.
    if {$pass == 2} {
        set margin_dbu [expr {round($margin * $dbu)}]
        while {1} {
            set north_pin [expr {$margin_dbu + $rows * round($row_h * $dbu) - [$sram getHeight] + $pin_offset}]
            if {($north_pin - $track_origin) % $track_step == 0} break
            incr rows
        }
    }
    set core_h [expr {$rows * $row_h}]
    set core_w [expr {$core_target / $core_h}]
    set die_rule [expr {($core_w + 2 * $margin) * ($core_h + 2 * $margin)}]
    if {$die_rule > $die_max} {
        set core_w [expr {$die_max / ($core_h + 2 * $margin) - 2 * $margin}]
    }

    # Channel widths on the site grid, in proportion to their cells
    set channel_total [expr {$core_w - 6 * $sram_w}]
    set narrow        {}
    set wide_fraction 0.0
    foreach channel {west centre east} {
        if {[dict get $channel_fraction $channel] * $channel_total < $channel_min} {
            lappend narrow $channel
        } else {
            set wide_fraction [expr {$wide_fraction + [dict get $channel_fraction $channel]}]
        }
    }
    set wide_total [expr {$channel_total - [llength $narrow] * $channel_min}]
    foreach channel {west centre east} {
        if {$channel in $narrow} {
            set width $channel_min
        } else {
            set width [expr {[dict get $channel_fraction $channel] / $wide_fraction * $wide_total}]
        }
        dict set channel_width $channel [expr {$site_w * round($width / $site_w)}]
    }

    # The core ends on the site grid, with the remainder in the east channel.
    set core_raw [expr {6 * $sram_w + [tcl::mathop::+ {*}[dict values $channel_width]]}]
    set core_w   [expr {$site_w * ceil($core_raw / $site_w - 1e-6)}]
    dict set channel_width east [expr {[dict get $channel_width east] + $core_w - $core_raw}]

    # The frozen outline replaces the sizing above once the taps are counted.
    if {$pass == 2} {
        set rule_core [list $core_w $core_h]
        set core_h    [expr {$frozen_rows * $row_h}]
        set core_w    [expr {$site_w * $frozen_sites}]
        foreach channel {west centre} {
            dict set channel_width $channel [expr {$site_w * [dict get $frozen_channel_sites $channel]}]
        }
        dict set channel_width east [expr {$core_w - 6 * $sram_w - [dict get $channel_width west] \
                                               - [dict get $channel_width centre]}]
    }

    set x $margin
    foreach place $layout {
        if {[dict exists $channel_width $place]} {
            set width [dict get $channel_width $place]
            dict set channel_x $place $x
            set x [expr {$x + $width}]
        } else {
            dict set column_x $place $x
            set x [expr {$x + $sram_w}]
        }
    }
    set die_w  [expr {$core_w + 2 * $margin}]
    set die_h  [expr {$core_h + 2 * $margin}]

    initialize_floorplan -site asap7sc7p5t \
        -die_area  [list 0 0 $die_w $die_h] \
        -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
    source $platform_dir/openRoad/make_tracks.tcl

    lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_step

    # Macros
    foreach inst $sram_insts {
        $inst setPlacementStatus NONE
    }
    set core_top [expr {$margin + $core_h}]
    foreach {column face wrappers} $columns {
        lassign [dict get $orientation $face] south_orient north_orient
        lassign $wrappers south north
        set x [dict get $column_x $column]
        place_macro -macro_name [[dict get $sram_by_wrapper $south] getName] \
            -location [list $x $margin] -orientation $south_orient
        place_macro -macro_name [[dict get $sram_by_wrapper $north] getName] \
            -location [list $x [expr {$core_top - $sram_h}]] -orientation $north_orient
    }

    # Rows, halos and taps
    tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $halo -halo_width_y $halo

    set tap_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master} {
            lappend tap_insts $inst
        }
    }
    set tap_master_db [$db findMaster $tap_master]
    set tap_area [expr {[llength $tap_insts] * [$tap_master_db getWidth] * [$tap_master_db getHeight] / double($dbu * $dbu)}]

    if {$pass == 1} {
        foreach inst $tap_insts {
            odb::dbInst_destroy $inst
        }
    }
}

# Every macro must sit exactly where it was asked, flush with its core edge
foreach {column face wrappers} $columns {
    lassign $wrappers south north
    set south_box [[dict get $sram_by_wrapper $south] getBBox]
    set north_box [[dict get $sram_by_wrapper $north] getBBox]
    if {[$south_box yMin] != round($margin * $dbu) || [$north_box yMax] != round($core_top * $dbu)} {
        error "column $column is not flush with the core edges"
    }
    foreach wrapper $wrappers {
        [dict get $sram_by_wrapper $wrapper] setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Taps beside the macros
# ------------------------------------------------------------------------------

# Every row segment must end in tap cells. tapcell skips short segments, so
# any segment without a tap gets its endcaps here.
set taps_by_row {}
foreach inst $tap_insts {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
}

set tap_w [$tap_master_db getWidth]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                incr found
            }
        }
    }
    if {$found >= 2} continue

    foreach x [list [$box xMin] [expr {[$box xMax] - $tap_w}]] {
        set tap [odb::dbInst_create $block $tap_master_db TAP_ROW_END_$added]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "Row ends given taps here: $added"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set tap_count 0
set tap_area  0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr tap_count
    }
}
set tap_area  [expr {$tap_count * [$tap_master_db getWidth] * [$tap_master_db getHeight] / double($dbu * $dbu)}]
set core_area [expr {$core_w * $core_h}]
set free_area [expr {$core_area - $sram_area}]

puts [format "Rule:        core %.3f x %.3f um at %.0f%% (the frozen outline is used)" \
    {*}$rule_core [expr {100 * $utilization}]]
puts [format "Die:         %.3f x %.3f um, %.1f um2" $die_w $die_h [expr {$die_w * $die_h}]]
puts [format "Core:        %.3f x %.3f um, %.1f um2, aspect %.2f" $core_w $core_h $core_area [expr {$core_w / $core_h}]]
puts [format "Gap:         %.3f um at mid height" [expr {$core_h - 2 * $sram_h}]]
puts [format "Macros:      %.1f um2" $sram_area]
puts [format "Free area:   %.1f um2" $free_area]
puts [format "Taps:        %d cells, %.1f um2" $tap_count $tap_area]
puts [format "Utilization: %.2f%% of the free area (cells with scan and taps)" \
    [expr {100 * ($cell_area + $tap_area) / $free_area}]]
foreach place $layout {
    if {[dict exists $channel_width $place]} {
        puts [format "  %-7s channel  x %8.3f  width %7.3f um" $place [dict get $channel_x $place] [dict get $channel_width $place]]
    } else {
        puts [format "  column %-7s  x %8.3f" $place [dict get $column_x $place]]
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# West and east wires cross columns A and F on M6, the free layer over the
# macros. North and south pins are on M5.
source [file dirname [info script]]/pins.tcl
place_frozen_pins

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source [file dirname [info script]]/power_grid.tcl

write_db $build_dir/2_floorplan.odb
