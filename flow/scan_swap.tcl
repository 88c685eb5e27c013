# Scan flop swap
#
# Source after the floorplan and before the first global placement. Every flop except those of
# the sync_bit and reset_sync wrappers becomes the kit's scan flop of the same edge, drive and
# threshold, with SE on scan_en and SI open until flow/scan_stitch.tcl connects it.

set block [ord::get_db_block]
set db [ord::get_db]

# Find scan enable
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Pick the flops to swap
# The first and second stages of the synchronizers and reset synchronizers stay plain flops, and
# the reset synchronizers' flops have an asynchronous set that no scan flop has.
set swap_list {}
set kept_synchronizers 0
set kept_other {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master_name]} {
        continue
    }
    if {[regexp {(sync|reset)_stage[12]_reg} [$inst getName]]} {
        incr kept_synchronizers
        continue
    }
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
        lappend swap_list [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
    } elseif {![string match SDF* $master_name]} {
        lappend kept_other "[$inst getName] ($master_name)"
    }
}
if {[llength $kept_other]} {
    puts "scan swap: [llength $kept_other] flops have no scan twin:"
    foreach name [lrange $kept_other 0 19] {
        puts "  $name"
    }
    error "scan swap: every flop outside the synchronizers must have a scan twin"
}

# Replace each flop
# The masters differ in their pins, so the instance is made anew under the same name, in the
# same place, on the same nets.
foreach entry $swap_list {
    lassign $entry inst scan_master_name
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} {
        error "scan swap: $scan_master_name is not in the libraries"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_inst setOrient $orientation
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
}
puts "scan swap: [llength $swap_list] flops swapped, $kept_synchronizers synchronizer flops kept"
