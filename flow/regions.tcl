# ==============================================================================
# regions.tcl
# Placement regions in the mid-height gap
# ==============================================================================

# Registers that belong beside a macro column are held in the gap between
# its two macros, on the side that faces its pins. The rest of each gap is
# left free for the cells that the centre channel cannot hold and for the
# repeaters of the wires that run east-west at mid height. The crossing bus
# and the mean queue stay out of the regions, since held in the gaps they
# drew some 1,300 wires into the 21 um band. The hyperprior serializer
# stands in the gap of column A, beside the read pins of the hyperprior
# buffer: in the gap of column B its 512 read wires crossed the west channel
# at mid height, and a two-iteration global route of the base revision gave
# 10,326 overflows there against 3,852 with it in column A (R13). The
# hyperprior write registers are left free: held in the same gap they filled
# its west end, where 683 of the 1,350 overflows of a two-iteration route
# of the placed base revision lay, against none and 804 in all without them
# (R14). The LRP fill register, a byte-wide shift register that loads the
# LRP output word 256 bits at once, stands with that word in the gap of F:
# held in the gap of E, its 256 load wires crossed the east channel at mid
# height, and a two-iteration global route of the LRP tree gave 3,946
# overflows against 2,731 with it in F, and the placed LRP revision's worst
# slack went from -308.7 to -163.6 ps (R15). The base revision's regions do
# not change, since its gap of F needs less than half the gap's width.
set gap_groups {
    A {{^u_operand_fetch/g_hyper_serial}}
    B {{^u_weight_load/(write_data|data_in)} {^u_weight_fetch/bank_wdata}}
    C {{^u_weight_fetch/g_bank_word\\\[[01]\\\]}}
    D {{^u_weight_fetch/g_bank_word\\\[[23]\\\]}}
    E {{^u_latent_update/g_lat}}
    F {{^u_latent_update/latent_word} {^u_lrp/corrected_word} {^u_lrp/fill_word}}
}

# Each column's south macro, the side of its gap that faces its pins, and
# the largest share of the gap's width that the region may take
set gap_columns {
    A u_hyper_buf0   east 1.0
    B u_weight_bank4 west 1.0
    C u_weight_bank0 east 0.5
    D u_weight_bank2 west 0.5
    E u_slice_plane0 east 1.0
    F u_slice_plane2 west 0.7
}

# Fill of each region's rows by its registers. Global placement counts the
# whole of each region as taken for every other cell, so a region wider than
# its registers need raised the LRP revision's top-level utilization from
# 60.8% to 63.0% (R12h), above the target density, and the placer then
# raised the target to 0.63 and filled the centre channel to it (R13).
# The regions fill to 70%, and the rest of the gap to about 55%, so the
# gap's fill falls as the regions widen. In the LRP revision the gap held
# 60.8% of its rows placed and 66.7% after the tree (R15b), over the 65%
# limit, so its regions fill to 60%: placed, the gap then held 57.3% and
# the centre channel 58.0% against 55.8% (R16, a probe at three threads).
# The base revision's gap held 62.0% after the tree (R14e), and its regions
# do not change.
set gap_fill     0.70
set gap_fill_lrp 0.60

set block       [ord::get_db_block]
set gap_members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set name [$inst getName]
    if {[string match u_lrp/* $name]} {
        set gap_fill $gap_fill_lrp
    }
    dict for {column patterns} $gap_groups {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                dict lappend gap_members $column $inst
                break
            }
        }
    }
}

foreach {column south side share} $gap_columns {
    set south_box [[$block findInst $south/u_ram] getBBox]
    set north_box [[$block findInst [string map {0 1 2 3 4 5} $south]/u_ram] getBBox]
    set halo      [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    set site      [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
    set bottom    [expr {[$south_box yMax] + $halo}]
    set top       [expr {[$north_box yMin] - $halo}]
    set members   [expr {[dict exists $gap_members $column] ? [dict get $gap_members $column] : {}}]

    # Width from the registers' area at the fill above, within the share
    set area 0
    foreach inst $members {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set gap_width [expr {[$south_box xMax] - [$south_box xMin]}]
    set width     [expr {min($share * $gap_width, $area / ($gap_fill * ($top - $bottom)))}]
    set width     [expr {$site * int(ceil($width / $site))}]
    if {$side eq "west"} {
        set west [$south_box xMin]
        set east [expr {$west + $width}]
    } else {
        set east [$south_box xMax]
        set west [expr {$east - $width}]
    }

    set region [odb::dbRegion_create $block gap_$column]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $bottom $east $top
    set group [odb::dbGroup_create $region gap_$column]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Gap region %s: %d registers, %.1f um2, %.2f um wide on the %s side" $column \
        [llength $members] [expr {$area / pow([$block getDbUnitsPerMicron], 2)}] [expr {$width / double([$block getDbUnitsPerMicron])}] $side]
}

# The regions hold the registers through global placement only. Repair and
# legalization may then use the gap rows too, for the repeaters of the wires
# that cross the columns at mid height.
proc release_gap_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[string match gap_* [$group getName]]} {
            odb::dbGroup_destroy $group
        }
    }
    foreach region [$block getRegions] {
        if {[string match gap_* [$region getName]]} {
            odb::dbRegion_destroy $region
        }
    }
    puts "Gap regions released: [llength [$block getRegions]] regions left"
}
