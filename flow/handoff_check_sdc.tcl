# Terrapin-LAR plain SDC check

set top $::env(TOP)
set tolerance $::env(HANDOFF_SDC_TOLERANCE)
set failures 0

proc fail {message} {
    global failures
    puts "handoff: SDC: $message"
    incr failures
}

# Read the corner's Liberty, the netlist and its parasitics
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
read_spef $::env(HANDOFF_SPEF)

# Read the constraints and keep what the reader prints
set sdc $::env(HANDOFF_SDC)
if {[catch {with_output_to_variable messages [list read_sdc $sdc]} error]} {
    error "handoff: SDC: $sdc: $error"
}
puts -nonewline $messages
foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
        fail "the reader warned: $line"
    }
}
puts "handoff: SDC: read $sdc"

# Compare each group's worst slack with the session that wrote the file
source flow/handoff_slack.tcl
set slacks [group_slacks]
set reference [open $::env(HANDOFF_SDC_FIGURES)]
set expected {}
foreach line [split [string trim [read $reference]] \n] {
    lassign $line side group value
    dict set expected [list $side $group] $value
}
close $reference
if {![dict size $expected]} {
    fail "no figures in $::env(HANDOFF_SDC_FIGURES)"
}
dict for {key value} $slacks {
    if {![dict exists $expected $key]} {
        fail "[join $key] is new in this session, at $value ps"
    }
}
dict for {key written} $expected {
    lassign $key side group
    if {![dict exists $slacks $key]} {
        fail "no $side slack for $group, which the writing session had"
        continue
    }
    set value [dict get $slacks $key]
    set difference [expr {$value - $written}]
    puts [format "handoff: SDC: %-5s %-12s %10.2f ps, written with %10.2f ps, %+7.2f ps" $side $group $value $written $difference]
    if {abs($difference) > $tolerance} {
        fail [format "%s slack of %s differs by %+.2f ps, more than %.2f ps" $side $group $difference $tolerance]
    }
}

if {$failures} {
    error "handoff: SDC: $failures failures in $sdc"
}
puts [format "handoff: SDC: %s passed, %d figures within %.2f ps" $sdc [dict size $expected] $tolerance]
