# Timing, slew and hold ECO on the routed database

source flow/load.tcl
source flow/corners.tcl
source flow/ports.tcl
source flow/eco_common.tcl
source flow/$level/cts.tcl
source flow/$level/route.tcl
source flow/$level/eco.tcl
read_physical_views
load_corners $out_dir/route.odb
set ::clock_tree_built 1
set_wire_model
set_routing_layers -clock [join $clock_layers -]
set_cell_exclusions
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time the routed layout from extracted parasitics
extract_corners $out_dir/route.spef
read_constraints_on_spef $out_dir/route.spef
report_corners eco_start
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

# Find inputs that meet logic directly
set block [ord::get_db_block]
set unbuffered [unbuffered_inputs]

# Find tree buffers whose input slew is over the ECO's clock limit at SS
# The limit is set at SS, where slews read about 9% above the typical corner that the clock check uses.
set far_buffers {}
foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
        continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set slew [get_property [get_pins [$inst getName]/A] slew_max]
    if {$slew > $eco_clock_slew} {
        lappend far_buffers [$inst getName]
        puts [format "eco: tree buffer %s input slew %.1f ps at SS" [$inst getName] $slew]
    }
}
# Find register sinks whose clock slew is over the same limit
# On the slice, three flops 11 um from the rest of their leaf's cluster read 68 ps at TT (slice-base-eco-5).
# RAMs and slices keep their clock wires: a buffer in front of the history RAM's clock pins (under the limit
# at TT) made its clock late, and hold into the RAM fell to -21 ps (slice-base-eco-7).
set far_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set pin [iterm_pin $iterm]
        if {[get_property $pin slew_max] > $eco_clock_slew} {
            lappend pins [list $iterm $pin]
        }
    }
    if {[llength $pins]} {
        dict set far_sinks [$net getName] $pins
        puts "eco: [llength $pins] sinks of [$net getName] over $eco_clock_slew ps at SS"
    }
}

set slew_pins [sta::max_slew_violation_count]
puts "eco: $slew_pins pins over their slew limit, [llength $unbuffered] inputs unbuffered,\
    [llength $far_buffers] tree buffers and [dict size $far_sinks] clock nets over $eco_clock_slew ps"

# Count the markers that detailed routing left
# A routed database with markers is routed again, even with nothing else to mend.
set route_markers [count_markers $out_dir/route_drc.rpt]
puts "eco: $route_markers markers left by detailed routing"

set clean [expr {$setup >= 0 && $hold >= $eco_hold_trigger && ![llength $unbuffered] && !$slew_pins && ![llength $far_buffers] \
    && ![dict size $far_sinks] && !$route_markers}]
if {$clean || !$eco_reroute} {
    if {$clean} {
        puts [format "eco: setup %.1f ps and hold %.1f ps need no change" $setup $hold]
    } else {
        puts [format "eco: setup %.1f ps and hold %.1f ps left to the swaps, slew and markers to the mending stage" \
            $setup $hold]
        foreach port $unbuffered {
            puts "eco: input [$port getName] left unbuffered"
        }
        foreach name $far_buffers {
            puts "eco: tree buffer $name left on its branch"
        }
    }

    # Hand the routed database and its markers to the mending stage
    file delete -force $out_dir/eco_drc.rpt
    if {[file exists $out_dir/route_drc.rpt]} {
        file copy $out_dir/route_drc.rpt $out_dir/eco_drc.rpt
    }
    file copy -force $out_dir/route.odb $out_dir/eco_routed.odb
    file copy -force $out_dir/route.spef $out_dir/eco_routed.spef
    close [open $out_dir/eco_split.txt w]
    puts "eco: copied the routed database to $out_dir/eco_routed.odb"
    exit
}

array set masters {}
foreach inst [$block getInsts] {
    set masters([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers

# Keep the global route of every net that the ECO leaves alone
global_route -start_incremental

# Buffer every input that meets logic directly
buffer_inputs $unbuffered $port_buffer eco

# Repair slew with a margin
# The margin covers the change of the wires when the block is routed again.
repair_design -slew_margin $eco_slew_margin
puts "eco: [sta::max_slew_violation_count] pins over their slew limit after repair"

# Buffer each net that is still over its slew limit on the estimated wires
set micron [$block getDbUnitsPerMicron]
set buffered [llength [buffer_slow_nets $slew_buffer eco_slew]]
puts "eco: $buffered nets buffered, [sta::max_slew_violation_count] pins over their slew limit"

# Feed each far tree buffer from a new buffer at the level above
# A buffer on the long branch alone would add its delay to registers that are already among the latest,
# so the new buffer is fed from the level above and placed halfway.
# A clock gate above the branch has an x1 output, and nine new buffers on it read 202 ps of slew at TT
# (release-1.4, revision B's slice), so the far buffers of such a branch share one new buffer, placed
# halfway to their centroid.
set branch_far [dict create]
foreach name $far_buffers {
    dict lappend branch_far [[[[$block findInst $name] findITerm A] getNet] getName] $name
}
set gate_splits [dict create]
set split_buffers {}
foreach name $far_buffers {
    set far [$block findInst $name]
    set input [$far findITerm A]
    set branch [$input getNet]
    if {[$branch getFirstOutput] eq "NULL"} {
        puts "eco: $name hangs on the clock port and is left as it is"
        continue
    }
    set upper [[[[$branch getFirstOutput] getInst] findITerm A] getNet]
    if {[$upper getFirstOutput] eq "NULL"} {
        puts "eco: $name hangs on the clock port and is left as it is"
        continue
    }
    set source [[$upper getFirstOutput] getInst]
    set gated [expr {![string match BUF* [[$source getMaster] getName]]}]
    if {$gated && [dict exists $gate_splits [$branch getName]]} {
        $input disconnect
        $input connect [dict get $gate_splits [$branch getName]]
        lappend split_buffers $name
        puts "eco: $name fed through the split buffer of its branch"
        continue
    }
    lassign [$far getLocation] far_x far_y
    if {$gated} {
        set sum_x 0
        set sum_y 0
        set group [dict get $branch_far [$branch getName]]
        foreach member $group {
            lassign [[$block findInst $member] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set far_x [expr {$sum_x / [llength $group]}]
        set far_y [expr {$sum_y / [llength $group]}]
    }
    lassign [$source getLocation] source_x source_y
    set split [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] eco_split_$name]
    $split setLocation [expr {($far_x + $source_x) / 2}] [expr {($far_y + $source_y) / 2}]
    $split setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block eco_split_net_$name]
    $split_net setSigType CLOCK
    [$split findITerm A] connect $upper
    [$split findITerm Y] connect $split_net
    $input disconnect
    $input connect $split_net
    if {$gated} {
        dict set gate_splits [$branch getName] $split_net
    }
    lappend split_buffers $name
    puts "eco: $name fed from [$source getName] through eco_split_$name"
}
set handle [open $out_dir/eco_split.txt w]
puts $handle [join $split_buffers \n]
close $handle

# Feed each group of far sinks from a buffer of its own, placed among them
set sink_buffers 0
dict for {net_name sinks} $far_sinks {
    set x 0
    set y 0
    set loads {}
    foreach sink $sinks {
        lassign $sink iterm pin
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        lappend loads $pin
    }
    set count [llength $sinks]
    incr sink_buffers
    insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list [expr {double($x) / $count / $micron}] \
        [expr {double($y) / $count / $micron}]] -buffer_name eco_sink_$sink_buffers -net_name eco_sink_net_$sink_buffers
    # insert_buffer appends a number to the net name, so the new net is found from a sink
    [[lindex $sinks 0 0] getNet] setSigType CLOCK
    puts "eco: $count far sinks of $net_name fed through eco_sink_$sink_buffers"
}

# Repair setup on the extracted parasitics, where a level asks for it
if {[info exists eco_setup_margin]} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10
    puts [format "eco: setup WNS %.1f ps after repair" [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# Buffer every endpoint under the hold margin
# Each endpoint gets a buffer in front of it, a round at a time. The resizer's own hold repair legalized
# the whole block after every buffer on a routed database and had placed 9 in 10 minutes.
set inserted 0
for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $eco_hold_margin]
    if {![llength $ends]} {
        break
    }
    puts [format "eco: round %d, %d endpoints under %.1f ps, worst %.1f ps" $round [llength $ends] $eco_hold_margin \
        [get_property [lindex $ends 0] slack]]
    foreach pin [lmap end $ends {get_property $end endpoint}] {
        incr inserted
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
            -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    }
}
puts "eco: $inserted hold buffers inserted"

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists masters($name)] && $masters($name) eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets globally, keeping every other net's guides
# A fresh global route of the whole slice moved its clock wires, and hold at FF fell from +8 ps before the
# reroute to -17 ps after it (slice-base-make-4). Overflow left here goes to the detailed router, whose markers
# and sign-off's routing check judge the result.
global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt -allow_congestion -verbose

# Rip up every signal and clock wire and route them again on the guides
# Routing only the changed nets left the detailed router with 223,642 markers after its first pass on the
# slice, and stopped it on an untouched net's pin (DRT-1231).
puts "eco: [rip_up_signal_nets] nets ripped up"

# Fill and route again
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set markers [count_markers $out_dir/eco_drc.rpt 1]
puts "eco: $markers DRC markers"

set antenna_violations [check_antennas -report_file $out_dir/eco_antenna.rpt]
if {$antenna_violations} {
    error "FLOW FAIL: $antenna_violations nets break antenna rules, see $out_dir/eco_antenna.rpt"
}

# Write the database before extraction, which drops the router's patches
write_db $out_dir/eco_routed.odb
puts "eco: wrote $out_dir/eco_routed.odb"

extract_corners $out_dir/eco_routed.spef
report_corners eco
puts "eco: [sta::max_slew_violation_count] pins over their slew limit"
