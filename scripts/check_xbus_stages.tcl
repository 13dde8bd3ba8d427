# ==============================================================================
# check_xbus_stages.tcl
# Exactly two xb_clk register stages on the crossing bus
# ==============================================================================

set bus_width  528
set clock_port xb_clk

proc fail {message} {
    puts "XBUS STAGES FAIL: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(DESIGN)]} {
        fail "no design given (-db FILE or DESIGN=FILE)"
    }
    set design $::env(DESIGN)
    if {![file exists $design]} {
        fail "$design not found"
    }
    if {[file extension $design] eq ".odb"} {
        read_db $design
    } else {
        set platform_dir $::env(FLOW_HOME)/platforms/asap7
        suppress_message ORD 2011
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach vt {L R SL} {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        read_lef $platform_dir/lef/fakeram7_256x256.lef
        read_verilog $design
        link_design dimapur_ctx
    }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in the design"
}

# ------------------------------------------------------------------------------
# Netlist walking
# ------------------------------------------------------------------------------

proc is_sequential {master} {
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Driver of a net, as {port NAME} or {pin ITERM}
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Port that a clock pin is fed from, through buffers, inverters and gates
proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} {
        return $clock_source_of($net)
    }
    set source ""
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
        set source $driver
    } elseif {$kind eq "pin"} {
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
            set source [clock_source [$clock_pin getNet]]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            set input [lindex [signal_inputs $inst] 0]
            if {[$input getNet] ne "NULL"} {
                set source [clock_source [$input getNet]]
            }
        }
    }
    set clock_source_of($net) $source
    return $source
}

# ------------------------------------------------------------------------------
# Trace every bit back from xb_out
# ------------------------------------------------------------------------------

# Each bit must come from its own xb_in bit through two flip-flops on
# xb_clk, with only buffers and inverters in between and an even number of
# inversions. Scan inputs are not followed, since the path is judged with
# scan_en low.
set failures {}
set stage_flops {}

for {set bit 0} {$bit < $bus_width} {incr bit} {
    set out_port [$block findBTerm "xb_out\[$bit\]"]
    set in_port  [$block findBTerm "xb_in\[$bit\]"]
    if {$out_port eq "NULL" || $in_port eq "NULL"} {
        lappend failures "bit $bit: port missing"
        continue
    }

    set net        [$out_port getNet]
    set flops      {}
    set inversions 0
    set problem    ""
    set source     ""

    while {$problem eq "" && $source eq ""} {
        if {$net eq "NULL"} {
            set problem "unconnected net"
            break
        }
        lassign [net_driver $net] kind driver
        if {$kind eq ""} {
            set problem "undriven net [$net getName]"
        } elseif {$kind eq "port"} {
            set source $driver
        } else {
            set inst   [$driver getInst]
            set master [$inst getMaster]
            set cell   [$master getName]
            if {[is_sequential $master]} {
                set data_pin [$inst findITerm D]
                if {[$master isBlock] || $data_pin eq "NULL" || ![string match *DF* $cell]} {
                    set problem "[$inst getName] ($cell) is not a flip-flop"
                    break
                }
                set clock_pin [$inst findITerm CLK]
                set clock [expr {[$clock_pin getNet] eq "NULL" ? "" : [clock_source [$clock_pin getNet]]}]
                if {$clock ne $clock_port} {
                    set problem "[$inst getName] is clocked from '$clock', not $clock_port"
                    break
                }
                lappend flops [$inst getName]
                if {[[$driver getMTerm] getName] eq "QN"} {
                    incr inversions
                }
                set net [$data_pin getNet]
            } else {
                set inputs [signal_inputs $inst]
                if {[llength $inputs] != 1} {
                    set problem "[$inst getName] ($cell) has [llength $inputs] inputs"
                    break
                }
                if {[regexp {^(CK)?INV} $cell]} {
                    incr inversions
                } elseif {![regexp {^(BUF|HB)} $cell]} {
                    set problem "[$inst getName] ($cell) is neither a buffer nor an inverter"
                    break
                }
                set net [[lindex $inputs 0] getNet]
            }
        }
    }

    if {$problem eq ""} {
        if {$source ne "xb_in\[$bit\]"} {
            set problem "comes from $source"
        } elseif {[llength $flops] != 2} {
            set problem "[llength $flops] register stages ([join [lreverse $flops] {, }])"
        } elseif {$inversions % 2} {
            set problem "inverted ([join [lreverse $flops] {, }])"
        }
    }
    if {$problem ne ""} {
        lappend failures "bit $bit: $problem"
    } else {
        lappend stage_flops {*}$flops
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach failure [lrange $failures 0 19] {
    puts "  $failure"
}
if {[llength $failures] > 20} {
    puts "  ... [expr {[llength $failures] - 20}] more"
}

set flop_count [llength [lsort -unique $stage_flops]]
if {[llength $failures]} {
    fail "[llength $failures] of $bus_width bits"
}
if {$flop_count != 2 * $bus_width} {
    fail "$flop_count distinct flip-flops for $bus_width bits"
}
puts "XBUS STAGES PASS: $bus_width bits, each from its xb_in bit through 2 of $flop_count flip-flops on $clock_port"
