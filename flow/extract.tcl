# ==============================================================================
# extract.tcl
# Parasitics of a routed database, in a session of their own
# ==============================================================================

# Extraction drops the router's patches from the database in memory, so a
# session that writes a database reads its parasitics from this SPEF.
#
# EXTRACT_INPUT   routed database
# EXTRACT_SPEF    SPEF written

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rc.tcl

foreach name {EXTRACT_INPUT EXTRACT_SPEF} {
    if {![info exists ::env($name)]} {
        error "extract.tcl: $name is not set"
    }
}

read_db $::env(EXTRACT_INPUT)
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
    error "extract.tcl: no parasitics written to $::env(EXTRACT_SPEF)"
}
