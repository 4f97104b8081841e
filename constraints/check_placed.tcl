set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# Boxes and rectangles alike; touching counts only where asked
proc overlap {a b {touching 0}} {
    if {$touching} {
        return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
    }
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# LIBRARIES AND DATABASE
if {[info exists ::env(CHECK_LIBS)]} {
    set libraries $::env(CHECK_LIBS)
} else {
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries [lsearch -all -inline -not [glob $library_dir/asap7sc7p5t_*VT_SS_nldm_*.lib*] *FAKE*]
    lappend libraries $library_dir/fakeram_256x128.lib $library_dir/fakeregfile_32x46.lib
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# CONSTRAINT NAMES
# Every object query in the SDC is wrapped, so a pattern that matches nothing is counted instead of
# passing with a warning. Each pattern of a list is tried on its own.
proc check_query {command arguments} {
    set patterns {}
    set options {}
    set whole 0
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -of_objects { set whole 1; lappend options $word [lindex $arguments [incr i]] }
            -filter - -hsc { lappend options $word [lindex $arguments [incr i]] }
            -quiet { return }
            default {
                if {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
        }
    }
    if {$whole} {
        if {![llength [::sta::${command}_unchecked {*}$arguments]]} {
            fail "$command $arguments matches nothing"
        }
        return
    }
    foreach pattern $patterns {
        if {![llength [::sta::${command}_unchecked -quiet {*}$options [list $pattern]]]} {
            fail "$command $pattern matches nothing"
        }
    }
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::sta::$command ::sta::${command}_unchecked
    proc ::sta::$command {args} [format {
        check_query %1$s $args
        return [::sta::%1$s_unchecked {*}$args]
    } $command]
    catch {rename ::$command ""}
    interp alias {} ::$command {} ::sta::$command
}

foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}

# UNCONSTRAINED ENDPOINTS
# OpenSTA stops the clock at a clock gate whose test enable is held high, which would leave every
# register behind it unclocked in shift. test_mode is held low for this check instead, so the gates pass
# the clock, and the set of clocked registers is the same.
set test_mode [::sta::get_ports_unchecked -quiet test_mode]
if {[llength $test_mode] && [sta::pin_sim_logic_value [sta::get_port_pin $test_mode]] eq "1"} {
    set_case_analysis 0 $test_mode
}
# An endpoint that only a set_max_delay bounds (an asynchronous input into its synchroniser) is
# constrained although check_setup lists it.
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    foreach name [lrange $problem 1 end] {
        if {[string first / $name] >= 0} {
            set endpoint [::sta::get_pins_unchecked -quiet $name]
        } else {
            set endpoint [::sta::get_ports_unchecked -quiet $name]
        }
        if {[llength $endpoint] && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
            continue
        }
        if {[string match *unconstrained* [lindex $problem 0]]} {
            fail "unconstrained endpoint $name"
        } else {
            fail "unclocked register $name"
        }
    }
}

# MACRO PLACEMENT
# A master shape in the placed macro's coordinates
proc placed_rect {shape orient origin_x origin_y} {
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    switch -- $orient {
        MX { lassign [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] x0 y0 x1 y1 }
        MY { lassign [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] x0 y0 x1 y1 }
        R180 { lassign [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] x0 y0 x1 y1 }
    }
    set rect [odb::Rect]
    $rect init [expr {$x0 + $origin_x}] [expr {$y0 + $origin_y}] [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]
    return $rect
}

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    if {[$macro getOrient] ni {R0 R180 MX MY}} {
        fail "macro $name has orientation [$macro getOrient]"
    }
    set overhang [expr {max([$die xMin] - [$box xMin], [$die yMin] - [$box yMin], [$box xMax] - [$die xMax], [$box yMax] - [$die yMax])}]
    if {$overhang > 0} {
        fail "macro $name reaches [ord::dbu_to_microns $overhang] um beyond the die"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $macro && [string compare $name [$other getName]] < 0 && [overlap $box [$other getBBox]]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[overlap $row_box $box]} {
            fail "macro $name sits on row [$row getName]"
            break
        }
    }
}

# SUPPLY CONNECTIONS
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
    }
}
if {![llength $supplies]} {
    fail "the design has no supply net"
}

foreach net $supplies {
    if {![llength [$net getSWires]]} {
        fail "supply net [$net getName] has no grid"
        continue
    }
    if {![llength [$net getBTerms]]} {
        fail "supply net [$net getName] has no pin"
    }
    if {[catch {check_power_grid -net [$net getName] -floorplanning}]} {
        fail "supply net [$net getName] is not in one piece"
    }
}

# The flow connects cells that placement adds by the stored rules only at the end, so the rules are
# applied here first. A supply pin that no rule reaches is still reported.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
        }
    }
}

# Each macro supply pin must be reached by a via of its net, since straps crossing a pin on another
# layer do not connect it.
foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getOrigin] origin_x origin_y
    set orient [$macro getOrient]
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_shapes {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [placed_rect $shape $orient $origin_x $origin_y]
                lappend pin_shapes [list [[$shape getTechLayer] getName] $rect]
            }
        }
        set reached 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set bottom [[$via getBottomLayer] getName]
                if {![overlap $sbox $box 1]} continue
                foreach pin_shape $pin_shapes {
                    lassign $pin_shape layer rect
                    if {$layer eq $bottom && [overlap $sbox $rect 1]} {
                        set reached 1
                        break
                    }
                }
                if {$reached} break
            }
            if {$reached} break
        }
        if {!$reached} {
            fail "[$macro getName]/[$mterm getName] reaches no via of [$net getName]"
        }
    }
}

# RESULT
puts "check_placed: $failures failures on $::env(CHECK_DB) with $::env(CHECK_SDC)"
if {$failures} {
    exit 1
}
