source flow/open.tcl
source flow/pins.tcl

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# PLAN TARGETS
set plan {
    tributary {utilization 0.54 floor 0.40 chains 8 top_layer M5 supply_layer M5 slvt 0.25 blocks {}}
    deskew {utilization 0.54 floor 0.0 chains 8 top_layer M7 supply_layer M9 slvt 0.25 blocks {tributary}}
}
set target [dict get $plan $design]

# SETTINGS
verdict [expr {abs($target_utilization - [dict get $target utilization]) < 1e-6}] \
    "the floorplan sizes the core for [dict get $target utilization] utilization (settings: $target_utilization)"
verdict [expr {$scan_chains == [dict get $target chains]}] "[dict get $target chains] scan chains (settings: $scan_chains)"
verdict [expr {[lindex [split $signal_layers -] end] eq [dict get $target top_layer]}] \
    "signal routing ends on [dict get $target top_layer] (settings: $signal_layers)"
verdict [expr {[lindex [split $clock_layers -] end] eq [dict get $target top_layer]}] \
    "clock routing ends on [dict get $target top_layer] (settings: $clock_layers)"

# UTILIZATION
# At the top the partitions' own area is left out, and the top's cells, taps and SRAMs are counted over the rest.
# There the 2.2:1 outline and the north strip leave far more room than the top's cells need, so only the ceiling
# applies.
set block_area 0.0
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] in [dict get $target blocks]} {
        set block_area [expr {$block_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ne "CORE_WELLTAP"} {
            incr cells
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $block_area}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization <= [dict get $target utilization] + 1e-3 && $utilization >= [dict get $target floor]}] \
    [format "utilization %.1f%% of the core, from %.0f%% up to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * [dict get $target floor]}] [expr {100 * [dict get $target utilization]}]]
verdict [expr {$slvt <= [dict get $target slvt] * $cells}] \
    [format "SLVT %.1f%% of %d cells, at most %.0f%%" [expr {100.0 * $slvt / $cells}] $cells [expr {100 * [dict get $target slvt]}]]

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
verdict [expr {$unplaced == 0}] "every instance is placed ($unplaced are not)"

# KEEP-OUTS
# No standard cell inside the halo of a macro.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
            [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
            incr intruders
        }
    }
    verdict [expr {$intruders == 0}] "no cell within $macro_halo um of [$macro getName] ($intruders)"
}

# PINS
# Each pin's side, its layer and its place along the edge.
proc pin_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc pin_side {name} {
    global die
    set pin [pin_of $name]
    if {![llength $pin]} {
        return none
    }
    lassign $pin x0 y0 x1 y1
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y0 <= [$die yMin]} { return south }
    if {$y1 >= [$die yMax]} { return north }
    return inside
}

proc pin_centre {name} {
    lassign [pin_of $name] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc check_sides {rules} {
    set seen {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side [pin_side $name]
        set layer [lindex [pin_of $name] 4]
        set expected ""
        foreach {pattern wanted layers} $rules {
            if {[string match $pattern $name]} {
                set expected $wanted
                break
            }
        }
        set key "$pattern $expected"
        if {$expected eq ""} {
            verdict 0 "$name has no side in the plan"
            continue
        }
        if {$side ne $expected || $layer ni $layers} {
            dict lappend seen $key "$name ($side, $layer)"
        } elseif {![dict exists $seen $key]} {
            dict set seen $key {}
        }
    }
    dict for {key wrong} $seen {
        lassign $key pattern expected
        verdict [expr {![llength $wrong]}] "$pattern on the $expected edge [expr {[llength $wrong] ? "except [lrange $wrong 0 4]" : ""}]"
    }
}

# Pins in order along an edge: by x on south and north, by y on west and east.
proc edge_order {side} {
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[pin_side $name] ne $side} continue
        lassign [pin_centre $name] x y
        lappend pins [list $name [expr {$side in {south north} ? $x : $y}]]
    }
    return [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
}

# TRACING
# Nets are followed through buffers and inverters, which repair and port buffering add.
proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[regexp {^(BUF|INV|HB)} [$master getName]] && ![$master isBlock]}]
}

proc next_pins {net} {
    set found {}
    set queue [list $net]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $visited [$current getName]]} continue
        dict set visited [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            }
        }
    }
    return $found
}

proc source_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return ""
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return ""
        }
        set net $input
    }
}

proc loads_through_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc driver_through_buffers {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

source flow/check_floorplan_$design.tcl

# SCAN CHAINS
# Each chain is traced from scan_in[c] through buffers to SI pins, from flop to flop, and out at scan_out[c].

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set plain 0
set gates {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        incr plain
    } elseif {[string match ICG* $name]} {
        lappend gates $inst
    }
}
verdict [expr {$plain == 0}] "every flop is a scan flop ($plain are not)"

set on_chain {}
set lengths {}
set chain_ports [lsort -dictionary $chain_inputs]
foreach input $chain_ports {
    regexp {\[(\d+)\]$} $input -> index
    set output [string map {scan_in scan_out} $input]
    set net [[$block findBTerm $input] getNet]
    set length 0
    set ended ""
    while {$net ne "NULL"} {
        set next [next_pins $net]
        set found [lsearch -all -inline -index 0 $next flop]
        if {[llength $found] > 1} {
            set ended "a branch"
            break
        }
        if {![llength $found]} {
            set ended [expr {[lsearch -exact $next [list port $output]] >= 0 ? $output : "an open end"}]
            break
        }
        set flop [lindex $found 0]
        set inst [lindex $flop 1]
        if {[dict exists $on_chain [$inst getName]]} {
            set ended "a loop"
            break
        }
        dict set on_chain [$inst getName] $input
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    verdict [expr {$ended eq $output}] "chain $input ends at $output after $length flops (ends at $ended)"
}
verdict [expr {[llength $chain_ports] == [dict get $target chains]}] "[llength $chain_ports] chains of this level"
verdict [expr {[dict size $on_chain] == [llength $flops]}] "[dict size $on_chain] of [llength $flops] scan flops are on a chain"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 1}] "chain lengths within one flop of each other ($lengths)"
}

set enabled 0
foreach inst $flops {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [source_port $net] eq "scan_en"} {
        incr enabled
    }
}
verdict [expr {$enabled == [llength $flops]}] "scan_en reaches the SE pin of $enabled of [llength $flops] scan flops"
set gated 0
foreach gate $gates {
    set net [[$gate findITerm SE] getNet]
    if {$net ne "NULL" && [source_port $net] eq "scan_en"} {
        incr gated
    }
}
verdict [expr {$gated == [llength $gates]}] "scan_en reaches the SE pin of $gated of [llength $gates] clock gates"

# VERDICT
if {$failures} {
    utl::error FLW 50 "$failures floorplan and scan targets missed"
}
puts "floorplan and scan targets met"
