# ==============================================================================
# power_grid.tcl
# Rails, M9 straps, and M5 and M8 straps over the SRAMs
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The M9 straps are the block's supply pins. A pitch of 10.8 um puts a strap
# of each net across every logic channel, whose rails end at the macros.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 4.6 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}

# Rail stacks stay two cuts wide so that they take few M3, M5 and M7 tracks.
# The cut pitch keeps the V6 to V8 cuts apart as the rule deck wants.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# M5 straps join the SRAM's M4 supply stripes and meet the M8 straps, which
# cross the M9 straps. The M5 to M8 stacks stand only under the M8 straps and
# stay two cuts tall, which keeps the M6 tracks over the macros free for the
# east-west buses.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 3.88 -pitch 8.0  -offset 2.0
add_pdn_stripe -grid sram -layer M8 -width 0.8  -spacing 4.6  -pitch 10.8 -offset 2.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen
