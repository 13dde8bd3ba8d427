# ==============================================================================
# rc.tcl
# Via resistance for extraction
# ==============================================================================

# The technology LEF gives no cut resistance, so extraction would take every
# via as a short. Each cut layer takes the platform's estimation value per
# cut (setRC.tcl, in ohms), V9 that of V8, which the platform leaves out.
# Called before extract_parasitics.
proc set_cut_resistance {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
            error "set_cut_resistance: no layer $layer"
        }
        $cut setResistance $ohms
    }
}
