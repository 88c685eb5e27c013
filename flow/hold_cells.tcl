# Hold cell breakdown

source flow/settings.tcl
source flow/modes.tcl
set out_file $::env(HOLD_REPORT)

# Read a routed database and its extraction
set ::clock_tree_built 1
read_db $::env(HOLD_DB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
read_modes
if {$::env(HOLD_SPEF) eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $::env(HOLD_SPEF)
}
reread_modes

# Find the delay cells
# Hold repair names its cells hold*, and it can also turn a port buffer into a delay cell.
set block [ord::get_db_block]
set delay_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match hold* [$inst getName]] || [string match HB* $master]} {
        lappend delay_cells $inst
    }
}
puts "hold_cells: [llength $delay_cells] delay cells"

# Name the kind of an endpoint or startpoint pin
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return "port"
    }
    set cell [get_property [get_property $pin instance] ref_name]
    set name [get_property [get_property $pin liberty_port] name]
    if {[string match fakeram* $cell]} {
        return "sram"
    }
    if {[string match SDF* $cell] || [string match DFF* $cell] || [string match *SYNC* $cell]} {
        return "flop.$name"
    }
    return "$cell.$name"
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return "none"
    }
    return [get_property $clock name]
}

# Take each cell's worst hold path over every scene
# The scene and the path's class are those of the least slack through the cell's output.
set out [open $out_file w]
puts $out "cell,master,scene,slack_ps,start,start_kind,end,end_kind,launch_clock,capture_clock"
set count 0
if {[info exists ::env(HOLD_LIMIT)]} {
    set delay_cells [lrange $delay_cells 0 [expr {$::env(HOLD_LIMIT) - 1}]]
}
foreach inst $delay_cells {
    set pin [get_pins [$inst getName]/Y]
    set worst ""
    set worst_slack 1e9
    set worst_scene ""
    foreach scene {slow fast shift_slow shift_fast} {
        set path [lindex [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 1] 0]
        if {$path eq ""} {
            continue
        }
        set slack [get_property $path slack]
        if {$slack < $worst_slack} {
            set worst $path
            set worst_slack $slack
            set worst_scene $scene
        }
    }
    if {$worst eq ""} {
        puts $out [format "%s,%s,none,,,,,,," [$inst getName] [[$inst getMaster] getName]]
        continue
    }
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    puts $out [format "%s,%s,%s,%.2f,%s,%s,%s,%s,%s,%s" [$inst getName] [[$inst getMaster] getName] \
        $worst_scene $worst_slack [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end] \
        [clock_name [get_property $worst startpoint_clock]] [clock_name [get_property $worst endpoint_clock]]]
    incr count
    if {$count % 500 == 0} {
        puts "hold_cells: $count cells traced"
    }
}
close $out
puts "hold_cells: wrote $out_file"
