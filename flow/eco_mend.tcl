# Mend what the ECO's reroute left: nets over their slew limit on the extracted wires, and router markers
# The ECO repairs slew on estimated wires, and its whole reroute can leave markers. On slice-base-make-7 it
# left two pins at 338 and 335 ps at SS against the limit of 320, and one short of a signal net to VSS. This
# stage buffers those nets on the ECO's own extraction, moves the cells of the marked nets a little, legalizes
# the new and moved cells only, and routes the changed and marked nets again with every other wire kept.

source flow/load.tcl
source flow/corners.tcl
source flow/ports.tcl
source flow/eco_common.tcl
source flow/$level/cts.tcl
source flow/$level/route.tcl
source flow/$level/eco.tcl
read_physical_views
load_corners $out_dir/eco_routed.odb
set ::clock_tree_built 1
set_wire_model
set_routing_layers -clock [join $clock_layers -]
set_cell_exclusions
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time the layout from the ECO's extraction
# The SPEF is read rather than extracted again, since extraction drops the router's patches.
read_constraints_on_spef $out_dir/eco_routed.spef
report_corners eco_mend_start
set block [ord::get_db_block]
set slew_pins [sta::max_slew_violation_count]
set marked [marker_nets $out_dir/eco_drc.rpt]
puts "eco_mend: $slew_pins pins over their slew limit, [llength $marked] nets in router markers"

# Speed up the drivers of the slew pins, where the level asks for it
# A driver of the fastest flavour has the same footprint and pins, so no wire changes. On the first routes of
# top-b-make-3 and top-base-make-4 this cleared 10 of 13 and 8 of 9 pins, each a BUFx2 driving one load.
set sped 0
if {$slew_pins && $eco_slew_swap} {
    set drivers {}
    foreach net_name [slow_nets] {
        set driver [[$block findNet $net_name] getFirstOutput]
        if {$driver ne "NULL"} {
            lappend drivers [[$driver getInst] getName]
        }
    }
    foreach name [lsort -unique $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> stem]} {
            $inst swapMaster [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
            incr sped
            puts "eco_mend: $name $master to [[$inst getMaster] getName]"
        }
    }
    set slew_pins [sta::max_slew_violation_count]
    puts [format "eco_mend: %d drivers swapped, %d pins over their slew limit, hold WNS %.1f ps" $sped $slew_pins \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
if {!$slew_pins && ![llength $marked]} {
    if {$sped} {
        write_db $out_dir/eco_routed.odb
        puts "eco_mend: wrote $out_dir/eco_routed.odb with no wire changed"
    } else {
        puts "eco_mend: nothing to mend, $out_dir/eco_routed.odb left as it is"
    }
    exit
}
file copy -force $out_dir/eco_routed.odb $out_dir/eco_unmended.odb
file copy -force $out_dir/eco_routed.spef $out_dir/eco_unmended.spef

array set masters {}
foreach inst [$block getInsts] {
    set masters([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# A buffer beside the driver of each net over its limit, on the extracted wires
set changed [buffer_slow_nets $slew_buffer eco_mend_slew]
puts "eco_mend: [llength $changed] nets buffered"

# Move the cells of each marked net half a micron east, so that the router meets their pins afresh
# Routing the marked net of slice-base-make-7 again in place left the same short, a few nanometres into
# a VSS via stack beside its load, through 17 iterations.
set micron [$block getDbUnitsPerMicron]
set nudged {}
foreach name $marked {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" || $inst in $nudged} {
            continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $micron / 2}] $y
        lappend nudged $inst
        puts "eco_mend: [$inst getName] moved from [expr {double($x) / $micron}] um"
    }
}

# Legalize the new and moved cells only
set locked {}
set added $nudged
foreach inst [$block getInsts] {
    if {$inst in $nudged} {
        continue
    }
    if {![info exists masters([$inst getName])]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Rip up the wires of every net that meets a new or moved cell, and of every net in a marker
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $changed} {
            lappend changed [$net getName]
        }
    }
}
foreach name $marked {
    if {$name ni $changed} {
        lappend changed $name
    }
}
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_mend: [llength $changed] nets ripped up: [join $changed {, }]"

# Rip up every net of a level that its ECO did not route again
# On the tops' first routes, routing only the changed nets stopped on an untouched flop's pin with no access
# point (DRT-1231, top-base-norr-1 and top-b-norr-1), so such a layout is routed again in whole.
if {!$eco_reroute} {
    puts "eco_mend: [rip_up_signal_nets] more nets ripped up, since the ECO did not route again"
}
global_route -end_incremental -congestion_report_file $out_dir/congestion_mend.rpt -allow_congestion -verbose

# Fill and route the ripped nets
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
detailed_route -output_drc $out_dir/eco_mend_drc.rpt -droute_end_iter $route_iterations -verbose 1
set markers [count_markers $out_dir/eco_mend_drc.rpt 1]
puts "eco_mend: $markers DRC markers"
set antenna_violations [check_antennas -report_file $out_dir/eco_mend_antenna.rpt]
if {$antenna_violations} {
    error "FLOW FAIL: $antenna_violations nets break antenna rules, see $out_dir/eco_mend_antenna.rpt"
}

# Write the database before extraction, which drops the router's patches
write_db $out_dir/eco_routed.odb
puts "eco_mend: wrote $out_dir/eco_routed.odb"
extract_corners $out_dir/eco_routed.spef
report_corners eco_mend
puts "eco_mend: [sta::max_slew_violation_count] pins over their slew limit"
