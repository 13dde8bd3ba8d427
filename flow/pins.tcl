# ==============================================================================
# pins.tcl
# Pin regions by edge, from the placed macro columns
# ==============================================================================

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc macro_box {wrapper} {
    set inst [[ord::get_db_block] findInst $wrapper/u_ram]
    if {$inst eq "NULL"} {
        error "no SRAM under $wrapper"
    }
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# The north pins lie over the columns that hold their logic. Scale indices
# come from the centre channel and spread over columns C and D. Symbols go
# to the east channel and spread over columns E and F.
lassign [macro_box u_weight_bank1] column_c_left column_c_right
lassign [macro_box u_weight_bank3] column_d_left column_d_right
lassign [macro_box u_slice_plane1] column_e_left column_e_right
lassign [macro_box u_slice_plane3] column_f_left column_f_right

set_io_pin_constraint -region left:*  -pin_names [ports_matching {xb_clk xb_in* hp_* wl_*}]
set_io_pin_constraint -region right:* -pin_names [ports_matching {xb_out* lat_*}]
set_io_pin_constraint -region top:$column_c_left-$column_d_right -pin_names [ports_matching {sci_*}]
set_io_pin_constraint -region top:$column_e_left-$column_f_right -pin_names [ports_matching {sym_*}]
set_io_pin_constraint -region bottom:$column_c_right-$column_d_left -pin_names [ports_matching {reg_* clk rst_n scan_*}]
