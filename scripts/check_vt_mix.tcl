# ==============================================================================
# check_vt_mix.tcl
# Share of SLVT cells among the standard cells
# ==============================================================================

set limit_pct 28.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
    set limit_pct $::env(SLVT_LIMIT_PCT)
}

proc fail {message} {
    puts "VT MIX FAIL: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(DESIGN)]} {
        fail "no database given (-db FILE or DESIGN=FILE)"
    }
    if {![file exists $::env(DESIGN)]} {
        fail "$::env(DESIGN) not found"
    }
    read_db $::env(DESIGN)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "the database holds no block"
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic and are left out, so the share is
# that of the logic cells alone.
set count {LVT 0 RVT 0 SLVT 0}
set skipped 0
set unknown {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
        continue
    }
    set has_signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set has_signal 1
            break
        }
    }
    if {!$has_signal} {
        incr skipped
        continue
    }
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_SL$} { dict incr count SLVT }
        {_ASAP7_75t_L$}  { dict incr count LVT }
        {_ASAP7_75t_R$}  { dict incr count RVT }
        default          { lappend unknown [$master getName] }
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set total [expr {[dict get $count LVT] + [dict get $count RVT] + [dict get $count SLVT]}]
foreach vt {LVT RVT SLVT} {
    set number [dict get $count $vt]
    puts [format "%-5s %8d  %5.1f%%" $vt $number [expr {$total ? 100.0 * $number / $total : 0.0}]]
}
puts [format "%-5s %8d  (taps, fillers and decaps left out: %d)" total $total $skipped]

if {[llength $unknown]} {
    fail "[llength $unknown] cells of no known Vt, such as [lindex [lsort -unique $unknown] 0]"
}
if {$total == 0} {
    fail "no standard cells to count"
}

set share [expr {100.0 * [dict get $count SLVT] / $total}]
set summary [format "SLVT %d of %d cells, %.1f%% (limit %.1f%%)" [dict get $count SLVT] $total $share $limit_pct]
if {$share > $limit_pct} {
    fail $summary
}
puts "VT MIX PASS: $summary"
