# Scan chain order by clock leaf
#
# Source once the clock trees are built, ahead of hold repair. Each chain keeps its flops, its
# ends and its ports, but takes the flops of one leaf net in a row, in the order in which the
# chain met the leaves, so that most scan hops run between flops on the same leaf.

set block [ord::get_db_block]
set db [ord::get_db]

# Walk back from a net through buffers to the flop or port that drives it
# Returns the driving scan flop (or "port" or ""), and the buffers passed, nearest first.
# Placement repair may have moved a scan input behind a pair of inverters that it shares with
# logic. Such a pair passes the flop's QN unchanged, so the walk goes through inverters too, and
# the new link takes QN straight.
proc reorder_trace {net} {
    set buffers {}
    set masters {}
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port $buffers]
                }
            }
            return [list "" $buffers]
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            if {[llength [lsearch -all -regexp $masters {^(INV|CKINV)}]] % 2} {
                error "scan reorder: an odd number of inverters lies behind [$net getName]"
            }
            return [list $driver $buffers]
        }
        lappend masters $master
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return [list "" $buffers]
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return [list "" $buffers]
}

# Find each flop's predecessor and the chain heads
set heads {}
set link_buffers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set si_net [[$inst findITerm SI] getNet]
    lassign [reorder_trace $si_net] source buffers
    set link_buffers [concat $link_buffers $buffers]
    if {$source eq "port"} {
        lappend heads $inst
        set head_net($inst) $si_net
    } elseif {$source ne ""} {
        set following($source) $inst
    } else {
        error "scan reorder: the scan input of [$inst getName] has no flop or port behind it"
    }
}

# Find each chain's tail and the input of the scan_out port's driver
# Only that input moves to the new tail. A buffer between it and the old tail may feed logic too
# (a TX flop's load buffer), and stays.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    lassign [reorder_trace [$bterm getNet]] last buffers
    if {$last eq "" || $last eq "port" || ![llength $buffers]} {
        error "scan reorder: [$bterm getName] is not driven from a flop through a buffer"
    }
    set tail_pin($last) [[lindex $buffers 0] findITerm A]
    set link_buffers [concat $link_buffers [lrange $buffers 1 end]]
}

# Reorder and relink each chain
set moved_hops 0
set same_leaf 0
foreach head $heads {
    set order [list $head]
    while {[info exists following([lindex $order end])]} {
        lappend order $following([lindex $order end])
    }
    set last [lindex $order end]
    if {![info exists tail_pin($last)]} {
        error "scan reorder: the chain from [$head getName] ends at [$last getName], which no scan_out takes"
    }

    set leaves {}
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![info exists leaf_flops($leaf)]} {
            lappend leaves $leaf
        }
        lappend leaf_flops($leaf) $inst
    }
    set reordered {}
    foreach leaf $leaves {
        set reordered [concat $reordered $leaf_flops($leaf)]
        unset leaf_flops($leaf)
    }

    connect_pin [[lindex $reordered 0] findITerm SI] $head_net($head)
    for {set index 1} {$index < [llength $reordered]} {incr index} {
        set previous [lindex $reordered [expr {$index - 1}]]
        set inst [lindex $reordered $index]
        connect_pin [$inst findITerm SI] [scan_source_net $previous]
        if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            incr same_leaf
        }
        incr moved_hops
    }
    connect_pin $tail_pin($last) [scan_source_net [lindex $reordered end]]
    puts "scan reorder: chain from [$head getName], [llength $reordered] flops on [llength $leaves] leaves"
}
puts "scan reorder: $same_leaf of $moved_hops hops within one leaf"

# Remove the link buffers that now drive nothing
set removed 0
foreach buffer $link_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
        set input [[$buffer findITerm A] getNet]
        set held [$input isDoNotTouch]
        $input setDoNotTouch 0
        odb::dbInst_destroy $buffer
        $input setDoNotTouch $held
        odb::dbNet_destroy $output
        incr removed
    }
}
puts "scan reorder: $removed link buffers removed"
