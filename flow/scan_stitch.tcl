# Scan chain stitch
#
# Source after the first global placement, ahead of repair_design and detailed_placement, which
# size and legalize the buffers added here. Chains 0 to 16 run on core_clk, 17 on rxa_clk, 18 on
# rxb_clk and 19 on ring_clk, each from scan_in[N] to scan_out[N]. The scan flops have only QN,
# so every stage inverts the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set chain_ranges {core_clk {0 16} rxa_clk {17 17} rxb_clk {18 18} ring_clk {19 19}}
set chain_limit 2000
set column_width 5.0
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set root_master [$db findMaster BUFx16f_ASAP7_75t_SL]

# Trace a clock net back to its port, through buffers, inverters and clock gates
proc scan_clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
            continue
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                break
            }
        }
    }
    return ""
}

# Order points {item x y} column by column, each column up or down in turn
proc scan_serpentine {points width direction} {
    set keyed {}
    foreach point $points {
        lassign $point item x y
        set column [expr {int(floor($x / $width))}]
        if {$direction < 0} {
            set column [expr {-$column}]
        }
        set height [expr {($column % 2) ? -$y : $y}]
        lappend keyed [list $column $height $point]
    }
    set result {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend result [lindex $entry 2]
    }
    return $result
}

# Return the net on an output pin, making one if it is open
proc scan_output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        return [scan_source_net $inst]
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Return a buffer instance placed at a point in microns
proc scan_buffer {master name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Group the scan flops by clock
foreach domain [dict keys $chain_ranges] {
    set flops($domain) {}
}
set falling_edge 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]]} {
        continue
    }
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_ranges $port]} {
        error "scan stitch: [$inst getName] is clocked from '$port', which has no chain"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[string match SDFL* [$master getName]]} {
        incr falling_edge
    }
    lappend flops($port) [list $inst $x $y]
}
if {$falling_edge} {
    error "scan stitch: $falling_edge falling-edge scan flops, which the chains do not order"
}

# Cut each clock's flops into chains
# The flops of a clock are cut into horizontal stripes of equal count, one a chain. Each chain
# runs east through the lower half of its stripe and back west through the upper half, so both
# of its ends lie at the west end of the stripe, nearest the scan pins.
set chains {}
foreach {domain range} $chain_ranges {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set total [llength $flops($domain)]
    if {$total > $count * $chain_limit} {
        error "scan stitch: $total flops on $domain need more than $count chains of $chain_limit"
    }
    set sorted [lsort -real -index 2 $flops($domain)]
    for {set index 0} {$index < $count} {incr index} {
        set start [expr {$index * $total / $count}]
        set end [expr {($index + 1) * $total / $count - 1}]
        set stripe [lrange $sorted $start $end]
        set middle [expr {[llength $stripe] / 2}]
        set outward [scan_serpentine [lrange $stripe 0 [expr {$middle - 1}]] $column_width 1]
        set inward [scan_serpentine [lrange $stripe $middle end] $column_width -1]
        lappend chains [expr {$first + $index}] $domain [concat $outward $inward]
    }
}

# Connect each chain from its scan_in port to its scan_out port
file mkdir [file join $::env(FLOW_DIR) place]
set report [open [file join $::env(FLOW_DIR) place scan_chains.tsv] w]
puts $report "chain\tclock\tflops\tfirst\tlast\tlength_um"
foreach {chain domain points} $chains {
    if {![llength $points]} {
        error "scan stitch: chain $chain on $domain has no flops"
    }

    # Buffer scan_in
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    lassign [lindex $points 0] first_flop x y
    set in_buffer [scan_buffer $buffer_master scan_in_buffer_$chain $x $y]
    [$in_buffer findITerm A] connect $in_net
    set link [odb::dbNet_create $block scan_in_chain_$chain]
    [$in_buffer findITerm Y] connect $link

    # Link the flops in order
    set length 0.0
    set previous {}
    foreach point $points {
        lassign $point inst x y
        connect_pin [$inst findITerm SI] $link
        set link [scan_output_net $inst QN scan_link_${chain}_[$inst getId]]
        if {[llength $previous]} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }

    # Drive scan_out
    # Synthesis ties the unused scan_out ports low through a buffer from a tie cell. That buffer
    # is moved onto the chain's last QN; a port driven by the tie cell itself gets a new buffer.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver "NULL"
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    set last_flop [lindex $points end 0]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set buffer_input [$driver findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $link
        $driver setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $driver setPlacementStatus PLACED
    } else {
        set tie_net $out_net
        if {$out_net ne "NULL"} {
            $out_port disconnect
        }
        set out_buffer [scan_buffer $buffer_master scan_out_buffer_$chain $x $y]
        [$out_buffer findITerm A] connect $link
        set out_net [odb::dbNet_create $block scan_out_chain_$chain]
        [$out_buffer findITerm Y] connect $out_net
        $out_port connect $out_net
    }

    # Remove the tie cell and buffers that now drive nothing
    set dead_net $tie_net
    while {$dead_net ne "NULL" && [llength [$dead_net getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$dead_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength $drivers] != 1 || \
                ![regexp {^(BUF|TIE)} [[[lindex $drivers 0] getMaster] getName]]} {
            break
        }
        set dead_cell [lindex $drivers 0]
        set input [$dead_cell findITerm A]
        set next_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $dead_cell
        odb::dbNet_destroy $dead_net
        set dead_net $next_net
    }

    puts $report [format "%d\t%s\t%d\t%s\t%s\t%.0f" $chain $domain [llength $points] \
        [[lindex $points 0 0] getName] [$last_flop getName] $length]
    puts [format "scan stitch: chain %d on %s, %d flops, %.0f um" $chain $domain [llength $points] $length]
}
close $report

# Build the scan enable tree
# Every SE pin, clock gates included, hangs on a leaf buffer of up to 32 loads near it, and the
# leaves on upper levels of up to 16, so that no net spans the die with thousands of loads. The
# upper levels and the root, at the centre of the top level, are strong SLVT buffers.
set scan_enable [[$block findBTerm scan_en] getNet]
set root_net $scan_enable
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set root_net [[$inst findITerm Y] getNet]
    }
}

# Find every SE pin that scan_en reaches
# Timing-driven placement may already have buffered the scan_en net. Its buffers and inverter
# pairs are walked through, and removed below once the tree takes their loads.
set points {}
set old_cells {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
        continue
    }
    set net [$enable getNet]
    set inverted 0
    set reached 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {$net eq $scan_enable || $net eq $root_net} {
            set reached 1
            break
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            break
        }
        if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        lappend old_cells $driver
        set net [[$driver findITerm A] getNet]
    }
    if {!$reached || $inverted} {
        error "scan stitch: [$inst getName]/SE is not driven by scan_en through buffers"
    }
    set box [$inst getBBox]
    lappend points [list $enable [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "scan stitch: scan_en reaches [llength $points] SE pins"
set level 0
set group_size 32
set width 10.0
set master $buffer_master
while {[llength $points] > 16} {
    incr level
    set ordered [scan_serpentine $points $width 1]
    set points {}
    for {set start 0} {$start < [llength $ordered]} {incr start $group_size} {
        set group [lrange $ordered $start [expr {$start + $group_size - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach point $group {
            set sum_x [expr {$sum_x + [lindex $point 1]}]
            set sum_y [expr {$sum_y + [lindex $point 2]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set index [llength $points]
        set buffer [scan_buffer $master scan_en_buffer_${level}_$index $x $y]
        set net [odb::dbNet_create $block scan_en_tree_${level}_$index]
        [$buffer findITerm Y] connect $net
        foreach point $group {
            connect_pin [lindex $point 0] $net
        }
        lappend points [list [$buffer findITerm A] $x $y]
    }
    puts "scan stitch: scan_en tree level $level, [llength $points] buffers"
    set group_size 16
    set width [expr {$width * 4}]
    set master $trunk_master
}
set sum_x 0.0
set sum_y 0.0
foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
}
set root [scan_buffer $root_master scan_en_root [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
set net [odb::dbNet_create $block scan_en_tree_root]
[$root findITerm A] connect $root_net
[$root findITerm Y] connect $net
foreach point $points {
    [lindex $point 0] connect $net
}
puts "scan stitch: scan_en tree root drives [llength $points] buffers"

# Remove the old scan_en buffers, which now drive nothing
set removed 1
set old_cells [lsort -unique $old_cells]
while {$removed} {
    set removed 0
    set kept {}
    foreach cell $old_cells {
        set output [[$cell findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            odb::dbInst_destroy $cell
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
        } else {
            lappend kept $cell
        }
    }
    set old_cells $kept
}
if {[llength $old_cells]} {
    puts "scan stitch: [llength $old_cells] old scan_en cells still drive other loads"
}
