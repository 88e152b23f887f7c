# Cell flavour swaps on the rerouted database

source flow/load.tcl
source flow/corners.tcl
source flow/$level/cts.tcl
source flow/$level/eco.tcl
read_physical_views
load_corners $out_dir/eco_routed.odb
set ::clock_tree_built 1

# Time the layout from the ECO's own extraction
# The SPEF is read rather than extracted again, since extraction drops the router's patches and this
# database is written back.
read_constraints_on_spef $out_dir/eco_routed.spef
report_corners eco_swap_start
set block [ord::get_db_block]

# Speed up each split tree branch
# Its registers arrived about 30 ps after their scan neighbours at FF, and a shift path missed hold by
# 10 ps. Both buffers of the branch take the fastest flavour, which has the same footprint and pins.
set handle [open $out_dir/eco_split.txt]
set far_buffers [split [string trim [read $handle]] \n]
close $handle
foreach name $far_buffers {
    foreach inst [list [$block findInst eco_split_$name] [$block findInst $name]] {
        # Far buffers that share a clock gate's split buffer have none of their own
        if {$inst eq "NULL"} {
            continue
        }
        set master [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
        puts "eco_swap: [$inst getName] $master to [[$inst getMaster] getName]"
    }
}

# Balance the register tree by flavour
# The tree builder balances the gated window branches coarsely against the free ones, and the split branches
# overshoot at the fastest flavour (slice-base-make-8: flops from 169.4 to 225.2 ps at SS, the window's high
# gate group 22.5 ps after the mean). Every tree cell below the trunk moves its own flops only, so each one in
# turn takes the next faster flavour when its flops arrive late on average and the next slower one when they
# arrive early, and keeps it when the flops' distance outside a window around the median shrinks. A swap is
# refused when it takes the clock slew on the nets into or out of the cell over the limit, or higher where it
# was over already, or a RAM clock further than its limit from the flops' mean. The flavours share footprint
# and pins, so no wire changes.
proc tree_cells {port} {
    set block [ord::get_db_block]
    set parent [dict create]
    set flops {}
    set rams {}
    set pending [list [[$block findBTerm $port] getNet] ""]
    while {[llength $pending]} {
        set pending [lassign $pending net driver]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            if {[$master isBlock]} {
                lappend rams "$name/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                dict set parent $name $driver
                lappend pending [[$inst findITerm Y] getNet] $name
            } elseif {[string match ICG* [$master getName]]} {
                dict set parent $name $driver
                lappend pending [[$inst findITerm GCLK] getNet] $name
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops [list "$name/CLK" $driver]
            }
        }
    }
    return [list $parent $flops $rams]
}

proc arrivals {pins} {
    return [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Squared distance of the flops outside the window
proc window_cost {values low high} {
    set cost 0.0
    foreach value $values {
        if {$value > $high} {
            set cost [expr {$cost + ($value - $high) ** 2}]
        } elseif {$value < $low} {
            set cost [expr {$cost + ($low - $value) ** 2}]
        }
    }
    return $cost
}

proc worst_ram_offset {ram_pins flop_mean} {
    set worst 0.0
    foreach value [arrivals $ram_pins] {
        set worst [expr {max($worst, abs($value - $flop_mean))}]
    }
    return $worst
}

# Worst clock slew on the pins of the nets into and out of a tree cell
proc cell_slews {inst} {
    set slews {}
    foreach name {A CLK Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set worst 0.0
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        lappend slews $worst
    }
    return $slews
}

proc flavour_step {master direction} {
    set order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
    foreach suffix $order {
        if {[string match *$suffix $master]} {
            set index [expr {[lsearch $order $suffix] + $direction}]
            if {$index < 0 || $index >= [llength $order]} {
                return NULL
            }
            return [[ord::get_db] findMaster [string range $master 0 end-[string length $suffix]][lindex $order $index]]
        }
    }
    return NULL
}

if {[info exists clock_balance_skew]} {
    set block [ord::get_db_block]
    lassign [tree_cells core_clk] tree_parent tree_flops tree_rams
    set flop_pins [lmap flop $tree_flops {lindex $flop 0}]

    # Each tree cell's flops
    set below [dict create]
    foreach flop $tree_flops {
        lassign $flop pin cell
        while {$cell ne ""} {
            dict lappend below $cell $pin
            set cell [dict get $tree_parent $cell]
        }
    }
    set values [arrivals $flop_pins]
    set sorted [lsort -real $values]
    set centre [lindex $sorted [expr {[llength $sorted] / 2}]]
    set low [expr {$centre - $clock_balance_skew / 2.0}]
    set high [expr {$centre + $clock_balance_skew / 2.0}]
    set cost [window_cost $values $low $high]
    set ram_limit [expr {max($clock_balance_ram, [worst_ram_offset $tree_rams [mean $values]])}]
    puts [format "eco_swap: register tree %.1f to %.1f ps at SS, median %.1f ps, window cost %.0f" \
        [lindex $sorted 0] [lindex $sorted end] $centre $cost]

    # The trunk above a quarter of the flops stays as it is
    set cells {}
    dict for {cell pins} $below {
        if {[llength $pins] <= [llength $flop_pins] / 4} {
            lappend cells $cell
        }
    }
    set balanced 0
    for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
        set count $balanced
        # Cells furthest from the centre first
        set order [lsort -real -decreasing -index 0 [lmap cell $cells {
            list [expr {abs([mean [arrivals [dict get $below $cell]]] - $centre)}] $cell
        }]]
        foreach item $order {
            set cell [lindex $item 1]
            set pins [dict get $below $cell]
            set direction [expr {[mean [arrivals $pins]] > $centre ? 1 : -1}]
            set inst [$block findInst $cell]
            set master [$inst getMaster]
            set next [flavour_step [$master getName] $direction]
            if {$next eq "NULL"} {
                continue
            }
            set slews [cell_slews $inst]
            $inst swapMaster $next
            set slew_kept 1
            foreach before $slews after [cell_slews $inst] {
                if {$after > max($before, $clock_balance_slew)} {
                    set slew_kept 0
                }
            }
            set try_values [arrivals $flop_pins]
            set try_cost [window_cost $try_values $low $high]
            if {$try_cost < $cost - 1.0 && $slew_kept \
                    && [worst_ram_offset $tree_rams [mean $try_values]] <= $ram_limit} {
                set cost $try_cost
                set values $try_values
                incr balanced
                puts [format "eco_swap: %s %s to %s, window cost %.0f" $cell [$master getName] [$next getName] $cost]
            } else {
                $inst swapMaster $master
            }
        }
        set sorted [lsort -real $values]
        puts [format "eco_swap: pass %d, register tree %.1f to %.1f ps at SS, %d cells swapped" $pass \
            [lindex $sorted 0] [lindex $sorted end] [expr {$balanced - $count}]]
        if {$balanced == $count} {
            break
        }
    }
    puts [format "eco_swap: %d tree cells swapped, register tree %.1f to %.1f ps at SS" $balanced \
        [lindex $sorted 0] [lindex $sorted end]]
}

# Speed up the cells of the last setup misses
# The reroute after the ECO moves setup by tens of picoseconds on long nets (the top lost 73 ps on a merge
# path that the ECO had repaired on estimated wires). A cell of the fastest flavour has the same footprint
# and pins, so no wire changes. The swaps of a path that take hold under the ECO's hold margin, or under
# the worst hold slack where that is already less, are undone.
set faster {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_SL}
set hold_floor [expr {min($eco_hold_margin * 1e-12, [sta::worst_slack_cmd min])}]
set setup_target [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
set sped 0
for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_target]
    if {![llength $ends]} {
        break
    }
    puts [format "eco_swap: setup round %d, %d endpoints under %.1f ps, worst %.1f ps" $round [llength $ends] \
        $setup_target [get_property [lindex $ends 0] slack]]

    # Take the instances first, since timing again frees the paths
    set paths {}
    foreach end $ends {
        set insts {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
                lappend insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            }
        }
        lappend paths $insts
    }

    set count $sped
    foreach insts $paths {
        set changed {}
        foreach inst $insts {
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set master [[$inst getMaster] getName]
            foreach {from to} $faster {
                if {[string match *$from $master]} {
                    set fast_master [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
                    if {$fast_master ne "NULL"} {
                        $inst swapMaster $fast_master
                        lappend changed $inst $master
                    }
                    break
                }
            }
        }
        if {![llength $changed]} {
            continue
        }
        if {[sta::worst_slack_cmd min] < $hold_floor} {
            foreach {inst master} $changed {
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
            continue
        }
        incr sped [expr {[llength $changed] / 2}]
    }
    puts [format "eco_swap: %d cells swapped to the fastest flavour, setup WNS %.1f ps" [expr {$sped - $count}] \
        [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {$sped == $count} {
        break
    }
}
puts "eco_swap: $sped cells on setup paths swapped to the fastest flavour"

# Slow the launching registers of the last hold misses
# Routing again moves hold by up to 16 ps. A flop of the next slower flavour has the same footprint and
# pins, so it replaces the launching register without new wires. A swap that takes setup under its margin,
# or under the worst setup slack where that is already less, is undone.
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set setup_floor [expr {min($setup_margin * 1e-12, [sta::worst_slack_cmd max])}]
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $eco_hold_margin]
    if {![llength $ends]} {
        break
    }
    puts [format "eco_swap: round %d, %d endpoints under %.1f ps, worst %.1f ps" $round [llength $ends] \
        $eco_hold_margin [get_property [lindex $ends 0] slack]]
    set count $swapped
    set starts [lsort -unique [lmap end $ends {get_full_name [get_property $end startpoint]}]]
    foreach start $starts {
        if {[string first / $start] < 0} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $start]]]
        set master [[$inst getMaster] getName]
        set slow_master NULL
        foreach {from to} $slower {
            if {[string match *$from $master]} {
                set slow_master [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
                break
            }
        }
        if {$slow_master eq "NULL" || [$slow_master getName] eq $master} {
            continue
        }
        $inst swapMaster $slow_master
        if {[sta::worst_slack_cmd max] < $setup_floor} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            continue
        }
        incr swapped
        puts "eco_swap: [$inst getName] $master to [$slow_master getName]"
    }
    if {$swapped == $count} {
        break
    }
}
puts "eco_swap: $swapped registers swapped to a slower flavour"

# Slow the data path cells of the hold misses that start at an input port
# A port path has no launching register to slow. Its input delay counts from the register that the
# constraints pick nearest the clock's mean arrival, and that pick depends on the corners in the session:
# sign-off times hold at FF alone, this stage at SS and FF together. On revision B's top in release-1.1 the
# two picks stood 4.0 ps apart at FF, and the AXI read data paths read +1.7 ps here and -2.3 ps at sign-off.
# The fast-only pick is read by flow/eco_reference.tcl, and a port path's target here is the hold margin
# plus the amount by which this session's pick arrives later at FF, plus the level's allowance for the flat
# view, whose pick counts the slices' flops too. Each cell on the path takes the next slower flavour in turn,
# from the endpoint back, and keeps it where setup stays over its floor.
if {[info exists eco_port_hold] && $eco_port_hold} {
    set reference_file $out_dir/eco_reference.txt
    if {![file exists $reference_file]} {
        error "FLOW FAIL: no $reference_file from flow/eco_reference.tcl"
    }
    set handle [open $reference_file]
    set fast_references [string trim [read $handle]]
    close $handle
    set offset 0.0
    foreach {clock fast_pin} $fast_references {
        set here [array names ::clock_arrival::chosen $clock,*]
        if {[llength $here] != 1} {
            error "FLOW FAIL: this session picked [llength $here] reference registers for $clock"
        }
        set here_pin [lindex [split [lindex $here 0] ,] 1]
        set late [expr {[get_property [get_pins $here_pin] arrival_min_rise] \
            - [get_property [get_pins $fast_pin] arrival_min_rise]}]
        puts [format "eco_swap: %s reference %s here, %s at FF alone, %+.1f ps at FF" $clock $here_pin $fast_pin $late]
        set offset [expr {max($offset, $late)}]
    }
    set port_target [expr {$eco_hold_margin + $offset + $eco_port_hold_allowance}]
    set port_slowed 0
    for {set round 1} {$round <= 6} {incr round} {
        set ends {}
        foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max $port_target] {
            if {[get_property [get_property $end startpoint] is_port]} {
                lappend ends $end
            }
        }
        if {![llength $ends]} {
            break
        }
        puts [format "eco_swap: port round %d, %d port endpoints under %.1f ps, worst %.1f ps" $round [llength $ends] \
            $port_target [get_property [lindex $ends 0] slack]]
        # Name the pins first, since a swap frees the timing objects
        set paths {}
        foreach end $ends {
            set endpoint [get_full_name [get_property $end endpoint]]
            set insts {}
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                set insts [linsert $insts 0 [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
            }
            lappend paths $endpoint $insts
        }
        set count $port_slowed
        foreach {endpoint insts} $paths {
            foreach inst $insts {
                if {[get_property [get_pins $endpoint] slack_min] >= $port_target} {
                    break
                }
                set master [[$inst getMaster] getName]
                set slow_master [flavour_step $master -1]
                if {[[$inst getMaster] getType] ne "CORE" || $slow_master eq "NULL"} {
                    continue
                }
                $inst swapMaster $slow_master
                if {[sta::worst_slack_cmd max] < $setup_floor} {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                    continue
                }
                incr port_slowed
                puts "eco_swap: [$inst getName] $master to [$slow_master getName] for $endpoint"
            }
        }
        if {$port_slowed == $count} {
            break
        }
    }
    puts [format "eco_swap: %d cells on port hold paths swapped to a slower flavour, target %.1f ps" $port_slowed \
        $port_target]
}
report_corners eco_swap

write_db $out_dir/eco.odb
puts "eco_swap: wrote $out_dir/eco.odb"
