# Functional ECO of a release

source flow/settings.tcl
source flow/hooks.tcl
source flow/modes.tcl

# The release: its folder and plan, the prefix of its new names, and the units that it changes
# The base release's database is read from FLOW_DIR. ECO_HOST names the cells beside which new
# cells start, and for new registers the clock leaf and the scan chain that they join. With several
# patterns, each new register goes with the first pattern that its name matches, and each group
# gets a leaf and a chain of its own.
set eco_dir $::env(ECO_DIR)
set prefix $::env(ECO_PREFIX)
set host_patterns $::env(ECO_HOST)
proc plain {name} {
    # a name as the RTL writes it, without the escapes that the database keeps on bus brackets
    return [string map {\\ ""} $name]
}
proc host_match {name} {
    foreach pattern $::host_patterns {
        if {[string match $pattern [plain $name]]} {
            return 1
        }
    }
    return 0
}
proc host_group {name} {
    if {[llength $::host_patterns] == 1} {
        return 0
    }
    set index 0
    foreach pattern $::host_patterns {
        if {[string match $pattern [plain $name]]} {
            return $index
        }
        incr index
    }
    error "$::prefix: new register $name matches no pattern of ECO_HOST"
}
set avoid_leaves [expr {[info exists ::env(ECO_AVOID_LEAVES)] ? $::env(ECO_AVOID_LEAVES) : {}}]
set report_pins [expr {[info exists ::env(ECO_REPORT_PINS)] ? $::env(ECO_REPORT_PINS) : {}}]
set report_from [expr {[info exists ::env(ECO_REPORT_FROM)] ? $::env(ECO_REPORT_FROM) : {}}]
set out_dir $eco_dir/eco
file mkdir $out_dir

# Read the released layout
set ::clock_tree_built 1
read_stage final
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Remove the fillers, which the final stage places again
remove_fillers

# Record every release cell with its place
set release_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lappend release_cells $name
    set release_place($name) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "$prefix: [llength $release_cells] release cells"

# Extract the released wires and report
# The same extracted parasitics serve every corner and mode, as the kit has one set of rules. The
# release's own ECO stage reports alike, and its script stays as release 1.0 built it. The pins of
# ECO_REPORT_PINS get their setup slack at SS listed, one a line, with the worst paths to them from
# the registers of ECO_REPORT_FROM.
define_process_corner -ext_model_index 0 X
proc extract_and_report {name} {
    global platform out_dir prefix report_pins report_from
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/$name.spef
    read_spef $out_dir/$name.spef
    reread_modes
    set report [open $out_dir/$name.rpt w]
    puts $report "setup_wns_ps [sta::worst_slack -max]"
    puts $report "setup_tns_ps [sta::total_negative_slack -max]"
    puts $report "hold_wns_ps [sta::worst_slack -min]"
    puts $report "hold_tns_ps [sta::total_negative_slack -min]"
    foreach scene {slow fast shift_slow shift_fast} {
        puts $report "hold_wns_${scene}_ps [sta::worst_slack -min -scene $scene]"
        puts $report "setup_wns_${scene}_ps [sta::worst_slack -max -scene $scene]"
    }
    close $report
    report_checks -corner slow -path_delay max -group_path_count 10 -format end > $out_dir/${name}_setup.rpt
    report_checks -scenes {fast shift_slow shift_fast} -path_delay min -group_path_count 10 -format end \
        > $out_dir/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${name}_electrical.rpt
    if {[llength $report_pins]} {
        set pins_report [open $out_dir/${name}_pins.rpt w]
        set lines {}
        foreach pin [get_pins $report_pins] {
            lappend lines [format "%-64s %8.1f" [get_full_name $pin] [get_property $pin slack_max]]
        }
        puts $pins_report [join [lsort $lines] "\n"]
        close $pins_report
        report_checks -corner slow -path_delay max -to [get_pins $report_pins] -group_path_count 4 \
            -fields {fanout cap slew} -digits 1 > $out_dir/${name}_pins_paths.rpt
        if {[llength $report_from]} {
            report_checks -corner slow -path_delay max -from [get_cells $report_from] -to [get_pins $report_pins] \
                -group_path_count 2 -fields {fanout cap slew} -digits 1 > $out_dir/${name}_from_paths.rpt
        }
    }
    puts "$prefix: $name: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
extract_and_report before

# Fix every release cell
# Legalizing the new cells then never pushes a release cell aside, and repair can only add and
# size new cells.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}

global_route -start_incremental

# Record where each release scan flop's scan input comes from
# The source is the first net behind the scan input that no buffer or inverter drives. A patch that
# moves a buffer or inverter with the tree behind it, onto a net of new logic, can take a scan input
# with it, since the functions that the plan compares ignore the scan inputs. With
# ECO_KEEP_SCAN_INPUTS set, such a scan input is put back on its source after the patch.
proc scan_input_source {iterm} {
    return [net_source [$iterm getNet]]
}
proc net_source {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        set next ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
                set next [[[$driver getInst] findITerm A] getNet]
            }
        }
        if {$next eq ""} {
            return [$net getName]
        }
        set net $next
    }
    error "$::prefix: no source found behind net [$net getName]"
}
set scan_sources {}
if {[info exists ::env(ECO_KEEP_SCAN_INPUTS)]} {
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si ne "NULL" && $si ne ""} {
            dict set scan_sources [$inst getName] [scan_input_source $si]
        }
    }
}

# Apply the functional patch
# Each line makes a new cell, connects a new cell's input, moves a release cell's input to another
# net, or moves every load of a release pin's net, but the new cells', to another net. A net is
# named by a release net, a release cell's pin, a port or a new cell's pin.
set new_cells {}
set new_flops {}
set touched_nets {}
set net_count 0
proc patch_net {words} {
    global block
    lassign $words kind first second
    switch $kind {
        net {
            set net [$block findNet $first]
        }
        pin {
            set net [[[$block findInst $first] findITerm $second] getNet]
        }
        port {
            set net [[$block findBTerm $first] getNet]
        }
        new {
            set net [[[$block findInst $first] findITerm $second] getNet]
        }
        default {
            error "$::prefix: cannot read the net $words"
        }
    }
    if {$net eq "NULL" || $net eq ""} {
        error "$::prefix: no net for $words"
    }
    return $net
}

set patch [open $eco_dir/patch/patch.txt]
set lines [split [read $patch] "\n"]
close $patch
foreach line $lines {
    if {[lindex $line 0] ne "cell"} {
        continue
    }
    lassign $line - name master_name
    # Escape the bus brackets of register names, as the release's own names are stored, so that the
    # DEF and the router read them as one name
    set name [string map {[ \\[ ] \\]} $name]

    # Make registers scan flops of the same threshold, as the scan step does
    if {[regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
        set master_name SDFHx1_ASAP7_75t_$vt
        lappend new_flops $name
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "$prefix: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $name
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $block ${prefix}_net_[incr net_count]]
            $iterm connect $net
        }
    }
}
foreach line $lines {
    switch [lindex $line 0] {
        connect {
            set iterm [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]]
            connect_pin $iterm [patch_net [lrange $line 3 end]]
        }
        rewire {
            set iterm [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]]
            lappend touched_nets [[$iterm getNet] getName]
            connect_pin $iterm [patch_net [lrange $line 3 end]]
        }
        move {
            set net [patch_net [list pin [lindex $line 1] [lindex $line 2]]]
            set target [patch_net [lrange $line 3 end]]
            lappend touched_nets [$net getName]
            set moved 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [lsearch -exact $new_cells [[$iterm getInst] getName]] < 0} {
                    connect_pin $iterm $target
                    incr moved
                }
            }
            if {$moved == 0 || [llength [$net getBTerms]]} {
                error "$prefix: the net of [lindex $line 1]/[lindex $line 2] has no load to move, or drives a port"
            }
        }
    }
}
puts "$prefix: [llength $new_cells] cells added, [llength $new_flops] of them registers"

# Put back on their sources the scan inputs that the patch moved
# The scan input then reads its source net directly, which can drop a buffer or an inverter from
# the chain; the chains already invert, and the scan check follows them through the netlist.
set kept_inputs 0
dict for {name source} $scan_sources {
    set si [[$block findInst $name] findITerm SI]
    if {[scan_input_source $si] ne $source} {
        lappend touched_nets [[$si getNet] getName] $source
        connect_pin $si [$block findNet $source]
        puts "$prefix: $name/SI put back on $source"
        incr kept_inputs
    }
}
if {[info exists ::env(ECO_KEEP_SCAN_INPUTS)]} {
    puts "$prefix: $kept_inputs scan inputs put back on their sources"
}

# With ECO_FLOP_FANOUT, a new register that drives more loads takes the strongest scan flop
# Repair sizes new gates but leaves the flops as the patch gives them, and an x1 flop's output
# is slow into a dozen loads.
if {[info exists ::env(ECO_FLOP_FANOUT)]} {
    foreach name $new_flops {
        set inst [$block findInst $name]
        set loads [expr {[llength [[[$inst findITerm QN] getNet] getITerms]] - 1}]
        if {$loads > $::env(ECO_FLOP_FANOUT)} {
            set strong [string map {SDFHx1 SDFHx4} [[$inst getMaster] getName]]
            $inst swapMaster [$db findMaster $strong]
            puts "$prefix: $name drives $loads loads, so it is $strong"
        }
    }
}

# Remove the gates left dead
# A release gate whose outputs drive nothing is removed, and so in turn are the gates that only
# it read.
proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}
proc dead {inst} {
    if {[regexp {^(SDF|DFF|ICG|TAPCELL|fakeram)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}
set removed {}
set work {}
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend work [driver_name $net]
    }
}
while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set inst [$block findInst $name]
    if {$name eq "" || $inst eq "NULL" || [lsearch -exact $new_cells $name] >= 0 || ![dead $inst]} {
        continue
    }
    # The release before may have left its cells and nets marked for its own repair
    set inputs {}
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        $net setDoNotTouch 0
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        } else {
            lappend inputs $net
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        } else {
            lappend work [driver_name $net]
        }
    }
}
puts "$prefix: [llength $removed] dead release cells removed"

# Hang the new registers on a core_clk leaf
# Their clock pins load the leaf and delay its other sinks by up to about 11 ps, so the leaf is the
# one beside the host cells whose sinks arrive earliest, among those whose latest sink then still
# arrives before the tree's latest. The tree's skew then does not grow. The leaves of
# ECO_AVOID_LEAVES, which earlier releases loaded, are left out. With ECO_LEAF_BY=place the leaves
# are chosen once the new cells are placed, below.
set leaf_by [expr {[info exists ::env(ECO_LEAF_BY)] ? $::env(ECO_LEAF_BY) : "host"}]
if {[llength $new_flops] && $leaf_by eq "host"} {
    set leaf_table [open $out_dir/clock_leaf.rpt w]
    set group_index 0
    foreach host_pattern $host_patterns {
        set group_flops {}
        foreach name $new_flops {
            if {[host_group $name] == $group_index} {
                lappend group_flops $name
            }
        }
        incr group_index
        if {![llength $group_flops]} {
            continue
        }
        set leaf_delay 12.0
        set candidates {}
        set tree_latest 0.0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*core_clk* [$net getName]]} {
                continue
            }
            set sinks 0
            set config 0
            set latest 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr sinks
                set inst [$iterm getInst]
                set pin_name [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]
                set arrival [get_property [get_pins $pin_name] arrival_max_rise]
                set latest [expr {max($latest, $arrival)}]
                if {[string match $host_pattern [plain [$inst getName]]]} {
                    incr config
                }
            }
            set tree_latest [expr {max($tree_latest, $latest)}]
            if {$config && [lsearch -exact $avoid_leaves [$net getName]] < 0} {
                lappend candidates [list [$net getName] $sinks $config $latest]
            }
        }
        if {[llength $host_patterns] > 1} {
            puts $leaf_table "host $host_pattern"
        }
        puts $leaf_table [format "%-44s %6s %8s %12s" leaf sinks config latest_ps]
        set chosen ""
        foreach candidate [lsort -real -index 3 $candidates] {
            lassign $candidate name sinks config latest
            puts $leaf_table [format "%-44s %6d %8d %12.1f" $name $sinks $config $latest]
            if {$chosen eq "" && $latest + $leaf_delay <= $tree_latest} {
                set chosen $name
            }
        }
        puts $leaf_table [format "latest core_clk sink at SS: %.1f ps; chosen: %s" $tree_latest $chosen]
        if {$chosen eq ""} {
            error "$prefix: no core_clk leaf beside $host_pattern arrives early enough"
        }
        set leaf_net [$block findNet $chosen]
        foreach name $group_flops {
            connect_pin [[$block findInst $name] findITerm CLK] $leaf_net
        }
        puts "$prefix: new registers on $chosen"
    }
    close $leaf_table
} elseif {![llength $new_flops]} {
    puts "$prefix: no new registers, so no clock leaf is loaded"
}

# Place the new cells beside the cells that they connect to
# Each new cell starts at the mean place of the cells on its signal nets, or of the host cells where
# it has none, and legalizing moves only new cells. With ECO_PLACE_BY release, a new cell that
# touches release cells takes their mean place alone, so that a gate put into a release net sits on
# that net and not between it and the other new cells.
set place_by [expr {[info exists ::env(ECO_PLACE_BY)] ? $::env(ECO_PLACE_BY) : "all"}]
set config_x 0
set config_y 0
set config_count 0
foreach inst [$block getInsts] {
    if {[host_match [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr config_x $x
        incr config_y $y
        incr config_count
    }
}
set config_place [list [expr {$config_x / $config_count}] [expr {$config_y / $config_count}]]
foreach name $new_cells {
    set place($name) $config_place
}
for {set round 0} {$round < 4} {incr round} {
    foreach name $new_cells {
        set inst [$block findInst $name]
        set sum_x 0
        set sum_y 0
        set count 0
        set release_x 0
        set release_y 0
        set release_count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[info exists place($other_name)]} {
                    lassign $place($other_name) x y
                } else {
                    lassign [$other_inst getLocation] x y
                    incr release_x $x
                    incr release_y $y
                    incr release_count
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$place_by in {release wire} && $release_count} {
            set place($name) [list [expr {$release_x / $release_count}] [expr {$release_y / $release_count}]]
        } elseif {$count} {
            set place($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach name $new_cells {
    set inst [$block findInst $name]
    $inst setLocation {*}$place($name)
    $inst setPlacementStatus PLACED
}
# With ECO_PLACE_BY=wire the new cells then go where their wires are shortest, by the placer's
# wire model alone, with every release cell held in place: the mean places above leave a chain of
# new gates whose ends lie far apart strung out between them.
if {$place_by eq "wire"} {
    set held_status {}
    foreach name $release_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![$inst isFixed]} {
            lappend held_status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus FIRM
        }
    }
    global_placement -skip_nesterov_place
    foreach {inst status} $held_status {
        $inst setPlacementStatus $status
    }
}
detailed_placement
set moved {}
foreach name $release_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $release_place($name)} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "$prefix: [llength $moved] release cells moved or changed, such as [lrange $moved 0 4]"
}
puts "$prefix: new cells placed, no release cell moved"

# With ECO_LEAF_BY=place, hang each group of new registers on a core_clk leaf whose buffer is near
# the group's mean place, among those whose latest sink then still arrives before the tree's
# latest. A leaf chosen by its host cells alone can lie far from where the registers go, and
# the long wire then delays their clock.
if {[llength $new_flops] && $leaf_by eq "place"} {
    set leaf_table [open $out_dir/clock_leaf.rpt w]
    set leaf_delay 12.0
    set leaf_reach [expr {[info exists ::env(ECO_LEAF_REACH)] ? $::env(ECO_LEAF_REACH) : 20.0}]
    # ECO_LEAF_EARLIEST (ps at SS) leaves out leaves whose latest sink arrives before it. New registers
    # that drive or take a port must be clocked within 5% of the period of the port registers' mean
    # arrival, and the leaves that arrive earliest serve the port registers that the tree clocks early.
    set leaf_earliest [expr {[info exists ::env(ECO_LEAF_EARLIEST)] ? $::env(ECO_LEAF_EARLIEST) : 0.0}]
    set leaves {}
    set tree_latest 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*core_clk* [$net getName]]} {
            continue
        }
        set sinks 0
        set latest 0.0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            incr sinks
            set inst [$iterm getInst]
            set pin_name [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]
            set latest [expr {max($latest, [get_property [get_pins $pin_name] arrival_max_rise])}]
        }
        set tree_latest [expr {max($tree_latest, $latest)}]
        if {$driver ne "" && [lsearch -exact $avoid_leaves [$net getName]] < 0} {
            lassign [$driver getLocation] x y
            lappend leaves [list [$net getName] $sinks $latest $x $y]
        }
    }
    set used_leaves {}
    set group_index 0
    foreach host_pattern $host_patterns {
        set group_flops {}
        foreach name $new_flops {
            if {[host_group $name] == $group_index} {
                lappend group_flops $name
            }
        }
        incr group_index
        if {![llength $group_flops]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach name $group_flops {
            lassign [[$block findInst $name] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $group_flops]}]
        set centre_y [expr {$sum_y / [llength $group_flops]}]
        set candidates {}
        foreach leaf $leaves {
            lassign $leaf name sinks latest x y
            lappend candidates [list $name $sinks $latest [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / 1000.0}]]
        }
        if {[llength $host_patterns] > 1} {
            puts $leaf_table "host $host_pattern"
        }
        puts $leaf_table [format "%-44s %6s %12s %12s" leaf sinks latest_ps distance_um]
        # Of the leaves within ECO_LEAF_REACH (um, default 20) of the nearest, take the one whose sinks
        # arrive earliest, since the new registers launch more late paths than they end
        set chosen ""
        set chosen_latest 1e30
        set shown 0
        set nearest ""
        foreach candidate [lsort -real -index 3 $candidates] {
            lassign $candidate name sinks latest distance
            if {$nearest eq ""} {
                set nearest $distance
            }
            if {$shown < 24} {
                puts $leaf_table [format "%-44s %6d %12.1f %12.1f" $name $sinks $latest $distance]
                incr shown
            }
            if {$distance <= $nearest + $leaf_reach && $latest < $chosen_latest && $latest + $leaf_delay <= $tree_latest
                    && $latest >= $leaf_earliest && [lsearch -exact $used_leaves $name] < 0} {
                set chosen $name
                set chosen_latest $latest
            }
        }
        puts $leaf_table [format "latest core_clk sink at SS: %.1f ps; chosen: %s" $tree_latest $chosen]
        if {$chosen eq ""} {
            error "$prefix: no core_clk leaf near the new registers of $host_pattern arrives early enough"
        }
        lappend used_leaves $chosen
        set leaf_net [$block findNet $chosen]
        foreach name $group_flops {
            connect_pin [[$block findInst $name] findITerm CLK] $leaf_net
        }
        puts "$prefix: new registers on $chosen"
    }
    close $leaf_table
}

# Stitch the new registers into the scan chain of the host register nearest to them
# They go in by place between that register and its successor, on the enable of the scan flop
# nearest to each.
proc scan_successor {net} {
    # the SI pin that a scan output reaches, past hop delay cells and buffers
    for {set hops 0} {$hops < 16} {incr hops} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(HB|BUF)} [$master getName]] && [llength [$net getITerms]] == 2} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}
# Where the base carries an earlier ECO's marks, every scan output net is marked, so the chain is
# followed from the register's own output, or through the buffer that feeds the next scan input.
proc chain_source {inst} {
    if {![info exists ::env(ECO_BASE_HELD)]} {
        return [scan_source_net $inst]
    }
    set net [[$inst findITerm QN] getNet]
    if {[scan_successor $net] ne ""} {
        return $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered [[[$iterm getInst] findITerm Y] getNet]
            if {[scan_successor $buffered] ne ""} {
                return $buffered
            }
        }
    }
    return $net
}
# With ECO_CHAIN_LIMIT, a group goes only into a chain that then still holds at most that many flops
# Each chain is followed from its scan output back to its scan input, through the scan flops.
set chain_of {}
set chain_length {}
if {[llength $new_flops] && [info exists ::env(ECO_CHAIN_LIMIT)]} {
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set count 0
        set net [net_source [$bterm getNet]]
        while {1} {
            set flop ""
            foreach iterm [[$block findNet $net] getITerms] {
                if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                    set flop [$iterm getInst]
                }
            }
            if {$flop eq ""} {
                break
            }
            dict set chain_of [$flop getName] $index
            incr count
            if {$count > 100000} {
                error "$prefix: scan chain $index does not end"
            }
            set net [scan_input_source [$flop findITerm SI]]
        }
        if {![string match scan_in* $net]} {
            error "$prefix: scan chain $index ends at net $net, not at a scan input"
        }
        dict set chain_length $index $count
    }
    puts "$prefix: scan chains of [join [lsort -integer [dict values $chain_length]] {, }] flops"
}
if {[llength $new_flops]} {
    set chain [open $out_dir/scan_chain.rpt w]
    set group_index 0
    foreach host_pattern $host_patterns {
        set group_flops {}
        foreach name $new_flops {
            if {[host_group $name] == $group_index} {
                lappend group_flops $name
            }
        }
        incr group_index
        if {![llength $group_flops]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach name $group_flops {
            lassign [[$block findInst $name] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $group_flops]}]
        set centre_y [expr {$sum_y / [llength $group_flops]}]
        set host ""
        set best 1e30
        foreach inst [$block getInsts] {
            if {![string match $host_pattern [plain [$inst getName]]] || ![string match SDF* [[$inst getMaster] getName]]
                    || [lsearch -exact $new_flops [$inst getName]] >= 0} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {[dict size $chain_length] && [dict get $chain_length [dict get $chain_of [$inst getName]]]
                    + [llength $group_flops] > $::env(ECO_CHAIN_LIMIT)} {
                continue
            }
            if {$distance < $best && [scan_successor [chain_source $inst]] ne ""} {
                set best $distance
                set host $inst
            }
        }
        if {$host eq ""} {
            error "$prefix: no host register with a scan successor"
        }
        if {[dict size $chain_length]} {
            dict incr chain_length [dict get $chain_of [$host getName]] [llength $group_flops]
        }
        set successor [scan_successor [chain_source $host]]
        set chain_net [$successor getNet]
        set order {}
        set left $group_flops
        lassign [$host getLocation] last_x last_y
        while {[llength $left]} {
            set best 1e30
            foreach name $left {
                lassign [[$block findInst $name] getLocation] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$distance < $best} {
                    set best $distance
                    set next $name
                }
            }
            lappend order $next
            set left [lsearch -all -inline -not -exact $left $next]
            lassign [[$block findInst $next] getLocation] last_x last_y
        }
        set scan_in $chain_net
        foreach name $order {
            set inst [$block findInst $name]
            connect_pin [$inst findITerm SI] $scan_in
            set scan_in [[$inst findITerm QN] getNet]
        }
        connect_pin $successor $scan_in
        puts "$prefix: [llength $order] registers stitched after [$host getName], before [[$successor getInst] getName]"
        foreach name $group_flops {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            set best 1e30
            set enable ""
            foreach other [$block getInsts] {
                if {![string match SDF* [[$other getMaster] getName]] || [lsearch -exact $new_flops [$other getName]] >= 0} {
                    continue
                }
                lassign [$other getLocation] other_x other_y
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$distance < $best} {
                    set best $distance
                    set enable [[$other findITerm SE] getNet]
                }
            }
            connect_pin [$inst findITerm SE] $enable
        }
        if {[llength $host_patterns] > 1} {
            puts $chain "group $host_pattern"
        }
        puts $chain "host [$host getName]"
        puts $chain "successor [[$successor getInst] getName]"
        foreach name $order {
            puts $chain "new $name"
        }
    }
    close $chain
} else {
    puts "$prefix: no new registers, so no scan chain changes"
}

# Route the changed nets
# Their old wires no longer reach every pin, so every net of a new cell and every net that lost a
# pin is routed again whole.
set sorted_new_cells [lsort $new_cells]
set sorted_touched [lsort $touched_nets]
proc clear_changed_wires {} {
    global block release_place touched_nets
    array set nets {}
    foreach inst [$block getInsts] {
        if {[info exists release_place([$inst getName])] && [[$inst getMaster] getName] eq [lindex $release_place([$inst getName]) 3]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                set nets([$net getName]) $net
            }
        }
    }
    foreach name $touched_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            set nets($name) $net
        }
    }
    set cleared 0
    foreach name [array names nets] {
        set wire [$nets($name) getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "$::prefix: wires of $cleared changed nets cleared"
}
clear_changed_wires
global_connect
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
extract_and_report routed

# Repair the new cells only
# Every release cell and every net that the patch left alone is held, so repair can only size new
# cells and add buffers and delay cells on the nets that the patch made or moved. Hold keeps the
# release ECO's margin of 3 ps, which covers the difference measured against sign-off. Setup keeps
# 5 ps, because the new cells sit on paths that the release left with a few picoseconds to spare.
foreach name $release_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
set held_nets 0
foreach net [$block getNets] {
    set new 0
    foreach iterm [$net getITerms] {
        if {[lsearch -exact -sorted $sorted_new_cells [[$iterm getInst] getName]] >= 0} {
            set new 1
            break
        }
    }
    if {!$new && [lsearch -exact -sorted $sorted_touched [$net getName]] < 0} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
puts "$prefix: repair holds [llength $release_cells] release cells and $held_nets nets"

# Free the nets that the patch made or moved for repair, where the base carries an earlier ECO's marks
# With ECO_BASE_HELD set, the release before is itself an ECO that held every net for its repair,
# and the database keeps the marks, so a net that this patch moved would stay held.
if {[info exists ::env(ECO_BASE_HELD)]} {
    set freed 0
    foreach net [$block getNets] {
        if {![$net isDoNotTouch]} {
            continue
        }
        set new 0
        foreach iterm [$net getITerms] {
            if {[lsearch -exact -sorted $sorted_new_cells [[$iterm getInst] getName]] >= 0} {
                set new 1
                break
            }
        }
        if {$new || [lsearch -exact -sorted $sorted_touched [$net getName]] >= 0} {
            $net setDoNotTouch 0
            incr freed
        }
    }
    puts "$prefix: $freed nets that the patch made or moved freed for repair"
}
# Take the router's own repair settings for this release, where it has any
source_hook ${prefix}_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold 3
detailed_placement
clear_changed_wires
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
detailed_route -output_drc $out_dir/drc_repaired.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
extract_and_report after

# With ECO_REPAIR_ROUNDS above 1, repair again on the routed ECO's extracted wires
# Each round starts from the last one's routes, so it sees the delays that the router made.
set rounds [expr {[info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 1}]
for {set round 2} {$round <= $rounds} {incr round} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 5
    repair_hold 3
    detailed_placement
    clear_changed_wires
    global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
    detailed_route -output_drc $out_dir/drc_repaired.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    extract_and_report after
}
check_placement -verbose

# List what changed
set listing [open $out_dir/changes.txt w]
foreach name $removed {
    puts $listing "removed $name"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists release_place($name)]} {
        puts $listing "added $name [[$inst getMaster] getName]"
    } elseif {[[$inst getMaster] getName] ne [lindex $release_place($name) 3]} {
        puts $listing "resized $name [lindex $release_place($name) 3] [[$inst getMaster] getName]"
    }
}
close $listing

# Save
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
puts "$prefix: saved $out_dir/$top.odb"
