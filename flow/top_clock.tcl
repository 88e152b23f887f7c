# Top clock trunk, trees and repair at both corners

source flow/load.tcl
source flow/corners.tcl
source flow/$level/cts.tcl
source flow/output_ports.tcl
source flow/eco_common.tcl
read_physical_views
load_corners $out_dir/placed.odb
read_constraints
set_wire_model
set_routing_layers -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_rc_layer
set_cell_exclusions

# Buffer the scan enable and test_mode
# Case analysis holds both in every mode, so placement repair left their loads on the ports' drivers.
# The hold is lifted for this repair alone.
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
estimate_parasitics -placement
repair_design
set_case_analysis 0 $held

# Read the slice's insertion delay
# The slow view gives the earliest and latest clock paths from core_clk to the slice's flops, and the
# middle of the two is taken, as the top's own sinks are balanced to their mean. A view of the placed slice
# has no tree, and its paths are those of one unbuffered net. A value in the settings takes precedence.
set handle [open build/vdec_slice/$revision/abstract/vdec_slice_slow.lib]
set liberty [read $handle]
close $handle
set paths {}
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;[^"]*?values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $liberty -> value]} {
        error "top_clock: no ${kind}_clock_tree_path in the slice's slow Liberty view"
    }
    dict set paths $kind $value
}
if {[info exists slice_insertion_ps]} {
    set slice_insertion $slice_insertion_ps
    puts "top_clock: slice insertion $slice_insertion ps from the settings"
} elseif {[dict get $paths min] > 0} {
    set slice_insertion [expr {([dict get $paths min] + [dict get $paths max]) / 2.0}]
} else {
    error "top_clock: the slice's view has no clock tree, write it from the routed slice"
}
puts [format "top_clock: slice clock tree paths %.1f and %.1f ps, balanced at %.1f ps" \
    [dict get $paths min] [dict get $paths max] $slice_insertion]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]

# Take every sink off the port net
set slice_pins {}
set gate_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend slice_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend flop_pins $iterm
    }
}
foreach iterm [concat $slice_pins $gate_pins $flop_pins] {
    $iterm disconnect
}
puts "top_clock: [llength $slice_pins] slice pins, [llength $gate_pins] clock gates and [llength $flop_pins] flops taken off core_clk"

# Place a clock buffer at x, y in um on the input net, and return its output net
proc add_buffer {name master_name x y input} {
    global block micron
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    # Name the net apart from its buffer, since a SPEF reader takes a node of a net named like an
    # instance for a pin of that instance.
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Run a buffered wire from x0, y0 to x1, y1 in um, first along x and then along y
# Buffers stand at most repeater_spacing apart, the last one at the end, which takes the name. One buffer
# driving 110 um of trunk and two 135 um branches gave 100 to 122 ps of input slew at TT.
# The first buffer of a longer path stands within tap_reach of the tap. A strip tap with ten paths of
# 45 um first segments read 73 to 77 ps of input slew at SS on its loads once routed (top-base-make-2).
proc add_path {name master x0 y0 x1 y1 input} {
    global repeater_spacing tap_reach
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set stops {}
    if {$length > $tap_reach} {
        lappend stops $tap_reach
        set rest [expr {$length - $tap_reach}]
        set count [expr {int(ceil($rest / $repeater_spacing - 1e-6))}]
        for {set i 1} {$i <= $count} {incr i} {
            lappend stops [expr {$tap_reach + $rest * $i / $count}]
        }
    } else {
        lappend stops $length
    }
    set count [llength $stops]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set along [lindex $stops [expr {$i - 1}]]
        if {$along <= abs($dx)} {
            set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
        }
        set label [expr {$i == $count ? $name : "${name}_repeater$i"}]
        set net [add_buffer $label $master $x $y $net]
    }
    return $net
}

# Build the trunk down the central column channel
set north [add_buffer clk_trunk_root $trunk_buffer $trunk_x $root_y $clock_net]
set middle [add_path clk_trunk_middle $trunk_buffer $trunk_x $root_y $trunk_x $middle_y $north]
set strip [add_path clk_trunk_strip $trunk_buffer $trunk_x $middle_y $trunk_x $strip_y $middle]
set far_branches {}
set near_branches {}
foreach x $branch_x side {west east} {
    lappend far_branches [add_path clk_far_$side $trunk_buffer $trunk_x $middle_y $x $middle_y $middle]
    lappend near_branches [add_path clk_near_$side $trunk_buffer $trunk_x $strip_y $x $strip_y $strip]
}

# Drive each slice pin from its own buffer on the nearer branch
# Slices 0 to 3 form the near row, fed from the strip, and 4 to 7 the far row, fed from the middle channel.
set centre [expr {[lindex $branch_x 0] / 2.0 + [lindex $branch_x 1] / 2.0}]
set slice_drivers {}
foreach iterm $slice_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {[$box yMin] / double($micron)}]
    set far [expr {$y > $middle_y}]
    set branches [expr {$far ? $far_branches : $near_branches}]
    set side [expr {$x > $centre}]
    set branch [lindex $branches $side]
    set label [regsub -all {\W+} [[$iterm getInst] getName] _]
    set net [add_path clk_$label $slice_buffer [lindex $branch_x $side] [expr {$far ? $middle_y : $strip_y}] \
        $x [expr {$far ? $far_pin_y : $near_pin_y}] $branch]
    $iterm connect $net
    lappend slice_drivers [odb::dbBlock_findInst $block clk_$label]
}

# Root the register trees on the trunk
# The free flops are split into bins along the strip, each with a root over its centroid, because one tree
# across the 545 um strip spread its flops over 140 ps. Flops in the channels above the strip form a second
# tier of bins on the middle channel's taps, and flops nearer the trunk's root than the middle channel a
# third on the root. With two tiers, a status flop 110 um above its bin's root was fed apart from the bin,
# 590 ps ahead of it.
set taps [dict create \
    0 [list [lindex $branch_x 0] [lindex $near_branches 0] $trunk_x $strip [lindex $branch_x 1] [lindex $near_branches 1]] \
    1 [list [lindex $branch_x 0] [lindex $far_branches 0] $trunk_x $middle [lindex $branch_x 1] [lindex $far_branches 1]] \
    2 [list $trunk_x $north]]
set tap_y [dict create 0 $strip_y 1 $middle_y 2 $root_y]
# Return the x and net of the tap nearest to x, from a list of x and net pairs
proc nearest_tap {taps x} {
    set nearest {}
    foreach {tap_x tap_net} $taps {
        if {![llength $nearest] || abs($tap_x - $x) < abs([lindex $nearest 0] - $x)} {
            set nearest [list $tap_x $tap_net]
        }
    }
    return $nearest
}

set bins {}
foreach iterm $flop_pins {
    lassign [[$iterm getInst] getLocation] x y
    set tier [expr {$y > $middle_y * $micron / 2}]
    if {$y > ($middle_y + $root_y) / 2 * $micron} {
        set tier 2
    }
    dict lappend bins [format "%d_%d" [expr {int($x / ($bin_width * $micron))}] $tier] $iterm
}

# Centroid of the pins' instances, in um
proc centroid_um {iterms} {
    global micron
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms] / $micron}] [expr {$sum_y / [llength $iterms] / $micron}]]
}
set bin_roots {}
dict for {key pins} $bins {
    lassign [centroid_um $pins] x y
    set tier [lindex [split $key _] 1]
    lassign [nearest_tap [dict get $taps $tier] $x] nearest_x tap
    set net [add_path clk_strip_bin$key $trunk_buffer $nearest_x [dict get $tap_y $tier] $x $y $tap]
    foreach iterm $pins {
        $iterm connect $net
    }
    lappend bin_roots [list $key [odb::dbBlock_findInst $block clk_strip_bin$key] $pins]
}
puts "top_clock: [llength $flop_pins] free flops in [llength $bin_roots] bins"

# Feed each clock gate from the nearest strip tap
# One root for all gates left up to 88 ps of slew at TT on the pads ahead of the gates.
foreach iterm $gate_pins {
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {double($x) / $micron}]
    set y [expr {double($y) / $micron}]
    lassign [nearest_tap [dict get $taps 0] $x] nearest_x tap
    set label [regsub -all {\W+} [[$iterm getInst] getName] _]
    $iterm connect [add_path clk_gate_$label $trunk_buffer $nearest_x $strip_y $x $y $tap]
}

# Bring ring_clk down the west margin and along the strip to its flops
# Its pin stands on the north edge over slice 4, about 420 um from the ring flops. The tree builder alone fed
# them over 157 um and 134 um wires, with 71.3 and 112.9 ps of slew at TT (top-base-make-3).
set ring_port_net [[$block findBTerm ring_clk] getNet]
set ring_pins [$ring_port_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach iterm $ring_pins {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
}
set ring_x [expr {$sum_x / [llength $ring_pins] / $micron}]
set ring_y [expr {$sum_y / [llength $ring_pins] / $micron}]
set ring_west [add_path ring_clk_west $trunk_buffer $ring_path_x $root_y $ring_path_x $strip_y $ring_port_net]
set ring_root [add_path ring_clk_strip $trunk_buffer $ring_path_x $strip_y $ring_x $ring_y $ring_west]
foreach iterm $ring_pins {
    $iterm connect $ring_root
}
puts [format "top_clock: ring_clk path to %d flops around %.1f, %.1f um" [llength $ring_pins] $ring_x $ring_y]

# Build the register trees, the ring_clk tree among them
set tree_nets [list [$ring_root getName]]
foreach bin $bin_roots {
    lappend tree_nets [[[[lindex $bin 1] findITerm Y] getNet] getName]
}
foreach iterm $gate_pins {
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}

# Build a tree behind each clock gate on ring_clk
# A gate's net gets a tree only when it is listed. Unlisted, synthesis's gate of the ring node's request
# registers drove its 50 flops alone, and 51 pins broke the slew limit after routing (release-1.4).
foreach iterm $ring_pins {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $clock_buffer -root_buf $tree_buffer -tree_buf $tree_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -repair_clock_nets

# Split the crowded tree nets
# The tree builder put 14 leaf buffers on one tree buffer in bin 4 of both revisions, and 16 in revision B's
# bin 5. In release-1.4 the far leaves of the base top's bin 4 net read up to 71.9 ps of input slew at SS once
# routed (64.9 ps at TT, against the clock check's 60), where revision B's read 59.0, on 78 and 73 um of wire.
# The first route's estimate read them at 51 to 57 ps, under flow/clock_split.tcl's bar, and that stage
# splits only nets that keep near loads. Every net of 12 leaf buffers or fewer read at most 60 ps at TT.
# Each tree net with more buffer loads than max_tree_fanout gives its farther half, by distance from its
# driver, to a new tree buffer on the net above (flow/eco_common.tcl), before the groups are balanced.
set crowded [dict create]
foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list [$iterm getInst] [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        }
    }
    if {[llength $loads] > $max_tree_fanout} {
        set far [lmap load [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]] {
            lindex $load 0
        }]
        dict set crowded [$net getName] $far
        puts "top_clock: [$net getName] drives [llength $loads] tree buffers"
    }
}
set crowded_count [split_far_groups $crowded crowded_split]
puts "top_clock: $crowded_count crowded tree nets split"

# Split a clock net's loads in two halves along the longer side of their box
# The loads beyond the median go to a new buffer of the driver's cell on the driver's input net, so that they
# keep their depth, and each buffer stands at the centroid of its half. Returns the span in um, half the
# perimeter of the loads' box, or 0 where the net is within the span given and is left as it is.
proc split_in_halves {net loads max_span name} {
    global block micron
    set driver [[$net getFirstOutput] getInst]
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron)}]
    set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    if {$dx + $dy <= $max_span} {
        return 0
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set keyed [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]
    set ordered [lmap pair [lsort -integer -index 1 $keyed] {lindex $pair 0}]
    set half [expr {[llength $ordered] / 2}]
    set near [lrange $ordered 0 [expr {$half - 1}]]
    set far [lrange $ordered $half end]
    lassign [centroid_um $far] far_x far_y
    set far_net [add_buffer $name [[$driver getMaster] getName] $far_x $far_y [[$driver findITerm A] getNet]]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
    }
    lassign [centroid_um $near] near_x near_y
    $driver setLocation [expr {round($near_x * $micron)}] [expr {round($near_y * $micron)}]
    puts [format "top_clock: %s spans %.1f um, %d of its %d loads moved to %s" [$net getName] [expr {$dx + $dy}] \
        [llength $far] [llength $loads] $name]
    return [expr {$dx + $dy}]
}

# Return the clock net's loads if each is a pin that the pattern takes, else an empty list
# A net qualifies only when a buffer with a connected input drives it.
proc pure_loads {net pattern} {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        return {}
    }
    set input [[$driver getInst] findITerm A]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
        return {}
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp $pattern "[$master getName]/[[$iterm getMTerm] getName]"]} {
            return {}
        }
        lappend loads $iterm
    }
    if {[llength $loads] < 2} {
        return {}
    }
    return $loads
}

# Split the wide leaf nets
# The tree builder's last cluster of a tree can take the sinks left over by the others: leaf 12 of the
# dealer's data clock spread its 20 flops over 85 um (half the perimeter of their box) on both tops in
# release-1.6, and bus_data[69] read 71.3 ps of clock-pin slew at TT on the base top (59.6 on revision B),
# where no other leaf read over 47.4. A leaf net whose flops span more than max_leaf_span is split in halves.
set wide_count 0
foreach net [$block getNets] {
    set loads [pure_loads $net {^(?!(BUF|INV|ICG))[^/]*/CLK$}]
    if {[llength $loads] && [split_in_halves $net $loads $max_leaf_span clk_wide_[expr {$wide_count + 1}]] > 0} {
        incr wide_count
    }
}
puts "top_clock: $wide_count wide leaf nets split"

# Split the wide tree nets
# A net of the tree builder's buffers can span as far as a leaf: in release-1.7 the BUFx16f driver of
# clknet_1_0_0_u_dealer.data_clk fed eight leaf buffers over 88.7 um with itself, and two of them read 62.8
# and 62.7 ps of input slew at TT on the base top, where the first route before the global route read them
# under its bar. A net of tree_span_loads or more buffer loads whose loads span more than max_tree_span is
# split in halves, where the tree builder or this stage placed both its driver and the driver of the net
# above. A net of fewer loads is left whole, since a half of one load would only move its wire to the net
# above. A tree's first net is left whole, since the new buffer and the moved driver would lengthen the
# clock gate's or the bin root's output net: in the first build with this split, the root net of the merge's
# gated clock was split and the first route read 266.6 ps of input slew at SS on both of its buffers. Nets
# that the trunk and the bin paths drive are left as they are too: a new buffer beside a bin root would
# bypass the bin's pad point. The split is repeated on the new halves and on the nets above.
proc tree_buffer_net {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [regexp {^(clkbuf_|crowded_split_|clk_span_)} [[$driver getInst] getName]] &&
        [string match BUF* [[[$driver getInst] getMaster] getName]]}]
}
set span_count 0
for {set pass 1} {$pass <= $tree_span_passes} {incr pass} {
    set split_in_pass 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer_net $net]} {
            continue
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        if {$upper eq "NULL" || ![tree_buffer_net $upper]} {
            continue
        }
        set loads [pure_loads $net {^(BUF|INV)[^/]*/A$}]
        if {[llength $loads] >= $tree_span_loads && [split_in_halves $net $loads $max_tree_span clk_span_[expr {$span_count + 1}]] > 0} {
            incr span_count
            incr split_in_pass
        }
    }
    if {!$split_in_pass} {
        break
    }
}
if {$split_in_pass} {
    error "top_clock: pass $tree_span_passes, the last, still split tree nets wider than $max_tree_span um"
}
puts "top_clock: $span_count wide tree nets split"

# Time against the built tree
set ::clock_tree_built 1
set_wire_model
read_constraints_on_estimate -placement

# Late arrival of the rising edge at a pin, in ps
proc arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set value [get_property [get_pins $name] arrival_max_rise]
    if {$value eq ""} {
        error "top_clock: no clock arrival at $name"
    }
    return $value
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach iterm $pins {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Collect the flops behind each gate
proc gated_flops {gate} {
    set flops {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        # The tree builder's dummy loads drive no net.
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set master [[[$load getInst] getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend pending [[[$load getInst] findITerm Y] getNet]
            } elseif {[[$load getMTerm] getName] eq "CLK"} {
                lappend flops $load
            }
        }
    }
    return $flops
}

# Put a delay buffer ahead of a clock input pin
proc pad_pin {iterm} {
    global block micron delay_buffer
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set label [regsub -all {\W+} [$inst getName] _]
    set count 0
    while {[odb::dbBlock_findInst $block clk_pad_${label}_$count] ne "NULL"} {
        incr count
    }
    lassign [$inst getLocation] x y
    $iterm disconnect
    set padded [add_buffer clk_pad_${label}_$count $delay_buffer [expr {double($x) / $micron}] \
        [expr {double($y) / $micron}] $net]
    $iterm connect $padded
    return clk_pad_${label}_$count
}

# List the groups: each bin of free flops, the flops of each gate, and each slice
# A group is padded at its root pin. A slice counts with its own insertion delay.
set groups {}
foreach bin $bin_roots {
    lassign $bin key root pins
    lappend groups [list bin$key [$root findITerm A] $pins 0.0]
}
foreach iterm $gate_pins {
    set gate [$iterm getInst]
    lappend groups [list [$gate getName] $iterm [gated_flops $gate] 0.0]
}
foreach iterm $slice_pins driver $slice_drivers {
    lappend groups [list [[$iterm getInst] getName] [$driver findITerm A] [list $iterm] $slice_insertion]
}
puts "top_clock: [llength $groups] groups, [tcl::mathop::+ {*}[lmap group $groups {llength [lindex $group 2]}]] sinks"

# Pad every group up to the latest
# Each round pads a group by the number of pads that it lacks, the first round where it lacks over half a
# pad and later rounds where it lacks over the tolerance. A chain of pads is faster per pad than the one
# that is measured, so a group far behind can take several rounds.
set step_delay 17.5
for {set step 0} {$step <= $balance_steps} {incr step} {
    set latencies {}
    foreach group $groups {
        lassign $group name root sinks offset
        lappend latencies [expr {[mean_arrival $sinks] + $offset}]
    }
    set latest [tcl::mathfunc::max {*}$latencies]
    puts [format "top_clock: balance round %d, latest group at %.1f ps, earliest at %.1f ps" $step $latest \
        [tcl::mathfunc::min {*}$latencies]]
    set padded {}
    foreach group $groups latency $latencies {
        set lack [expr {$latest - $latency}]
        set limit [expr {$step == 0 ? 0.5 : $balance_tolerance}]
        set count [expr {$lack > $limit * $step_delay ? max(1, round($lack / $step_delay)) : 0}]
        for {set i 0} {$i < $count} {incr i} {
            lappend padded [pad_pin [lindex $group 1]]
        }
    }
    if {[llength $padded] == 0} {
        break
    }
    estimate_parasitics -placement

    # Measure the delay of one pad
    set pad [odb::dbBlock_findInst $block [lindex $padded end]]
    set step_delay [expr {[arrival [$pad findITerm Y]] - [arrival [$pad findITerm A]]}]
    puts [format "top_clock: %d pads of %.1f ps" [llength $padded] $step_delay]
}
foreach group $groups latency $latencies {
    puts [format "top_clock: group %s at %.1f ps" [lindex $group 0] $latency]
}
if {[llength $padded]} {
    error "top_clock: groups still apart after $balance_steps balance rounds"
}

# Buffer the outputs that logic drives (flow/output_ports.tcl), ahead of the legalization and the repairs
# The parasitics are estimated again after the legalization: a repair straight after the edit stopped on an
# inconsistent parasitics state (EST-0104).
set buffered_outputs [buffer_outputs [unbuffered_outputs] $port_buffer cts]
puts "top_clock: $buffered_outputs outputs buffered"

# Legalize the trunk and tree buffers
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_corners tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_constrained

estimate_parasitics -placement
report_clock_skew
report_corners cts
tee -quiet -file $out_dir/cts.cells.txt {report_cell_usage -verbose}

write_db $out_dir/cts.odb
puts "top_clock: wrote $out_dir/cts.odb"
