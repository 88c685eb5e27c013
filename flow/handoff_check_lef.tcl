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

# Check the obstructions, the notch of the L included
# The outline is a square without its southwest quarter, and a LEF macro is a rectangle, so the
# notch must be covered on every routing layer. The writer splits each layer's obstruction into
# slices that do not overlap, so the covered area is the sum of their overlaps with the notch.
set notch_x [expr {[$master getWidth] / 2}]
set notch_y [expr {[$master getHeight] / 2}]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    incr obstructions($layer)
    set overlap_x [expr {min([$box xMax], $notch_x) - max([$box xMin], 0)}]
    set overlap_y [expr {min([$box yMax], $notch_y) - max([$box yMin], 0)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
        incr notch_covered($layer) [expr {wide($overlap_x) * $overlap_y}]
    }
}
set notch_area [expr {wide($notch_x) * $notch_y}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![info exists obstructions($layer)]} {
        fail "no obstruction on $layer"
        continue
    }
    set covered [expr {[info exists notch_covered($layer)] ? $notch_covered($layer) : 0}]
    set share [format %.1f [expr {100.0 * $covered / $notch_area}]]
    puts "handoff: LEF: $layer has $obstructions($layer) obstructions, $share% of the notch covered"
    if {$covered < $notch_area} {
        fail "the notch is open on $layer"
    }
}

if {$failures} {
    error "handoff: LEF: $failures failures"
}
puts "handoff: LEF passed"
