# Clock tree and repair at both corners

source flow/load.tcl
source flow/corners.tcl
source flow/$level/cts.tcl
read_physical_views
load_corners $out_dir/placed.odb
read_constraints
set_wire_model
set_routing_layers -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_rc_layer
set_cell_exclusions

# Buffer the scan enable
# Case analysis holds scan_en in every mode, so placement repair left its 2,420 loads on the port's
# driver. The hold is lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# Take the RAM clock pins off the clock net
# The tree builder would give the RAMs a macro tree of their own, which clocks them well before the
# flops and costs hundreds of hold buffers. They are hung on the register tree after it is built.
set ram_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ram_clocks $iterm
    }
}
foreach iterm $ram_clocks {
    $iterm disconnect
}
puts "cts: [llength $ram_clocks] RAM clock pins taken off [$clock_net getName]"

# Build the tree
clock_tree_synthesis -buf_list $clock_buffer -root_buf $tree_buffer -tree_buf $tree_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -repair_clock_nets

# Move each flop off a branch net onto a leaf net
# The tree builder left a flop of the prefetch window on a branch net that also drives leaf buffers, one
# buffer ahead of its neighbours: extract.window.prefetch[11] arrived 14 ps before every other flop at SS once
# the tree was balanced by flavour (slice-base-make-8's ECO database). Such a flop moves to the nearest leaf net
# below its branch, reached through buffers only, so that it stays behind the same clock gate.
proc is_tree_buffer {iterm} {
    return [expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"}]
}
proc is_flop_clock {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master] \
        && ![[[$iterm getInst] getMaster] isBlock]}]
}
set moved_flops 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set stray {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[is_tree_buffer $iterm]} {
            lappend buffers [$iterm getInst]
        } elseif {[is_flop_clock $iterm]} {
            lappend stray $iterm
        }
    }
    if {![llength $stray] || ![llength $buffers]} {
        continue
    }
    # Leaf nets below the branch: nets that drive flops and no buffer
    set leaves {}
    set pending [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
    while {[llength $pending]} {
        set pending [lassign $pending below]
        if {$below eq "NULL"} {
            continue
        }
        set children {}
        set flops 0
        foreach iterm [$below getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[is_tree_buffer $iterm]} {
                lappend children [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[is_flop_clock $iterm]} {
                incr flops
            }
        }
        if {[llength $children]} {
            lappend pending {*}$children
        } elseif {$flops} {
            lappend leaves $below
        }
    }
    if {![llength $leaves]} {
        puts "cts: [llength $stray] flops on [$net getName] have no leaf net below and stay"
        continue
    }
    foreach iterm $stray {
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        foreach leaf $leaves {
            lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $leaf
                set nearest_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect $nearest
        incr moved_flops
        puts [format "cts: %s moved from %s to %s" [[$iterm getInst] getName] [$net getName] [$nearest getName]]
    }
}
puts "cts: $moved_flops flops moved off branch nets"

# Collect the leaf nets of the ungated tree
set leaf_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        } elseif {[string match SDFH* $master]} {
            set has_flops 1
        }
    }
    if {$has_flops} {
        lappend leaf_nets $net
    }
}
puts "cts: [llength $leaf_nets] leaf nets under [$clock_net getName]"

# Give each RAM a tree buffer of its own
# The buffer hangs on the net above the leaf buffer nearest the RAM, so the RAM sits at the same depth
# as the flops. A RAM clock pin loads 25 fF, and hung on a leaf it slowed that leaf's edges to 140 ps.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set rams {}
foreach iterm $ram_clocks {
    dict lappend rams [[$iterm getInst] getName] $iterm
}
set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
dict for {name pins} $rams {
    lassign [pin_centre [lindex $pins 0]] x y
    set nearest ""
    set nearest_distance 0
    foreach net $leaf_nets {
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                lassign [pin_centre $candidate] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest [$candidate getInst]
                    set nearest_distance $distance
                }
            }
        }
    }
    set parent [[$nearest findITerm A] getNet]
    set label [regsub -all {\W+} $name _]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_ram_$label]
    set net [odb::dbNet_create $block clknet_ram_$label]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }

    # Put the buffer halfway between the leaf buffer and the RAM's pins
    # Beside the leaf buffer, the wire to the history RAM slowed its clock edge to 87 ps at TT, and beside
    # the RAM, the wire above slowed the neighbouring leaf buffers' inputs.
    lassign [$nearest getLocation] bx by
    $buffer setLocation [expr {($bx + $x) / 2}] [expr {($by + $y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s under %s" $name [$buffer getName] [$parent getName]]
}

# Time ports against the built tree
set ::clock_tree_built 1
set_wire_model
read_constraints_on_estimate -placement
report_clock_skew
report_clock_latency
report_corners tree

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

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
puts "cts: wrote $out_dir/cts.odb"
