# Terrapin-LAR slack by path group

# Time recovery and removal, as sign-off does
set sta_recovery_removal_checks_enabled 1

# Group the paths of each interface's ports
# A port group takes its paths out of the clock groups, so a clock's figure covers its own
# registers and the lanes that it times directly.
set port_groups {
    engine_in from {eng_ready[*]}
    engine_out to {eng_valid[*] eng_key[*] eng_profile[*] eng_tag[*]}
    result_in from {res_valid[*] res_data[*] res_tag[*]}
    result_out to {res_ready[*]}
    ring_in from {ring_in_valid ring_in_data[*]}
    ring_out to {ring_out_valid ring_out_data[*]}
    scan_in from {scan_in[*]}
    scan_out to {scan_out[*]}
    rx_in from {rxa_data[*] rxa_ctl[*] rxa_valid rxb_data[*] rxb_ctl[*] rxb_valid}
    tx_out to {txa_data[*] txa_ctl[*] txa_valid txb_data[*] txb_ctl[*] txb_valid}
}
foreach {name direction ports} $port_groups {
    group_path -name $name -$direction [get_ports $ports]
}

# Return the worst setup and hold slack of every path group
proc group_slacks {} {
    set found {}
    foreach {side delay} {setup max hold min} {
        with_output_to_variable text [list report_checks -path_delay $delay -format slack_only -digits 4]
        foreach line [split $text \n] {
            if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)$} [string trim $line] -> group slack] && $group ne "Group"} {
                dict set found [list $side [string map {{ } _} $group]] $slack
            }
        }
    }
    return $found
}
