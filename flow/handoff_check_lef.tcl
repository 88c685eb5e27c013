# Terrapin-LAR abstract check

set top $::env(TOP)
set failures 0

proc fail {message} {
    global failures
    puts "handoff: LEF: $message"
    incr failures
}

# Read the abstract back on the kit's technology
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "handoff: LEF: no macro $top in $::env(HANDOFF_LEF)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts "handoff: LEF: $top is [$master getType], $width by $height um"
if {[$master getType] ne "BLOCK"} {
    fail "class is [$master getType], not BLOCK"
}

# Count pins by layer
set signal_pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {![llength $layers]} {
        fail "pin $name has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        puts "handoff: LEF: supply pin $name on $layers"
        if {"M9" ni $layers} {
            fail "supply pin $name has no M9 shape"
        }
        set supply($name) 1
        continue
    }
    incr signal_pins
    foreach layer $layers {
        if {$layer ni {M2 M3 M4 M5 M6 M7}} {
            fail "signal pin $name has a shape on $layer"
        }
    }
}
puts "handoff: LEF: $signal_pins signal pins"
foreach name {VDD VSS} {
    if {![info exists supply($name)]} {
        fail "no supply pin $name"
    }
}

# Return the area of the union of boxes {xmin ymin xmax ymax}
# Columns are cut at every box edge, and each column sums its merged spans.
proc union_area {boxes} {
    set edges {}
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set boxes [lsort -integer -index 0 $boxes]
    set count [llength $boxes]
    set next 0
    set active {}
    set area 0
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        while {$next < $count && [lindex $boxes $next 0] <= $x0} {
            lappend active [lindex $boxes $next]
            incr next
        }
        set active [lmap box $active {expr {[lindex $box 2] > $x0 ? $box : [continue]}}]
        set covered 0
        set top {}
        foreach span [lsort -integer -index 0 [lmap box $active {lrange $box 1 3}]] {
            lassign $span y0 - y1
            if {$top eq "" || $y0 >= $top} {
                incr covered [expr {$y1 - $y0}]
                set top $y1
            } elseif {$y1 > $top} {
                incr covered [expr {$y1 - $top}]
                set top $y1
            }
        }
        incr area [expr {wide($covered) * ($x1 - $x0)}]
    }
    return $area
}

# Return the parts of a box inside the L: the south-east arm and the northern half
proc clip_to_l {box} {
    global width height half_x half_y
    lassign $box x0 y0 x1 y1
    set parts {}
    foreach {left bottom right upper} [list $half_x 0 $width $half_y 0 $half_y $width $height] {
        set clipped [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $upper)}]]
        if {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3]} {
            lappend parts $clipped
        }
    }
    return $parts
}

# Return whether two boxes share an area
proc overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Collect the obstructions and fail any in the notch
# The outline is a square without its southwest quarter, so the notch must stay open on every
# layer for the PCS macros and the wires to the lane pins.
set width [$master getWidth]
set height [$master getHeight]
set half_x [expr {$width / 2}]
set half_y [expr {$height / 2}]
set tech [[ord::get_db] getTech]
set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach layer $routing_layers {
    set obstructions($layer) {}
    set openings($layer) {}
}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[overlap $shape [list 0 0 $half_x $half_y]]} {
        fail "an obstruction on $layer lies in the notch, at [lmap value $shape {expr {$value / double($dbu)}}]"
    }
    lappend obstructions($layer) $shape
}

# Open each pin, and a channel from the notch edge to each lane pin
# The clearance is one minimum width of the layer, which is also its minimum spacing in the kit.
set lane_pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set lane [regexp {^(rx|tx)[ab]_} $name]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $routing_layers} {
                continue
            }
            set space [[$box getTechLayer] getWidth]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            lappend openings($layer) [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
            if {!$lane} {
                continue
            }
            if {$x1 <= $half_x && $y0 >= $half_y && $y0 <= $half_y + $dbu} {
                set approach [list [expr {$x0 - $space}] $half_y [expr {$x1 + $space}] $y1]
            } elseif {$y1 <= $half_y && $x0 >= $half_x && $x0 <= $half_x + $dbu} {
                set approach [list $half_x [expr {$y0 - $space}] $x1 [expr {$y1 + $space}]]
            } else {
                fail "lane pin $name is not on a notch edge"
                continue
            }
            incr lane_pins
            lappend openings($layer) $approach
            foreach shape $obstructions($layer) {
                if {[overlap $shape $approach]} {
                    fail "the approach to lane pin $name is blocked on $layer"
                    break
                }
            }
        }
    }
}
puts "handoff: LEF: $lane_pins lane pin shapes on the notch edges"
if {$lane_pins != 278} {
    fail "expected 278 lane pin shapes on the notch edges, found $lane_pins"
}

# Check that every layer covers the L, apart from the pins and lane channels
set l_area [expr {wide($width) * $height - wide($half_x) * $half_y}]
foreach layer $routing_layers {
    set parts {}
    foreach shape [concat $obstructions($layer) $openings($layer)] {
        lappend parts {*}[clip_to_l $shape]
    }
    set open_area [expr {$l_area - [union_area $parts]}]
    puts [format "handoff: LEF: %s has %d obstructions and %d openings, %.4f um2 of the L open beyond them" \
        $layer [llength $obstructions($layer)] [llength $openings($layer)] [expr {$open_area / double($dbu) / $dbu}]]
    if {$open_area > 0} {
        fail "the L is not covered on $layer"
    }
}

if {$failures} {
    error "handoff: LEF: $failures failures"
}
puts "handoff: LEF passed"
