# ==============================================================================
# setup.tcl
# Libraries, parasitics and cell lists for every stage
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(BUILD_DIR)

set_thread_count 8
source $platform_dir/liberty_suppressions.tcl

set stage_start [clock seconds]
proc elapsed {step} {
    puts [format "Elapsed %-26s %6d s" $step [expr {[clock seconds] - $::stage_start}]]
}

# ------------------------------------------------------------------------------
# Liberty, slow corner
# ------------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib

# ------------------------------------------------------------------------------
# Parasitics, once the design is loaded
# ------------------------------------------------------------------------------

proc set_parasitics {} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

    # The platform leaves the power layers without resistance, which stops the
    # grid analysis. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# ------------------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the platform bars the weak xp cells.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

set tap_master     TAPCELL_ASAP7_75t_L
set sram_master    fakeram7_256x256
