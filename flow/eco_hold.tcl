# Last hold repair by register flavour

source flow/load.tcl
source flow/corners.tcl
source flow/$level/cts.tcl
read_physical_views
load_corners $out_dir/eco.odb
set ::clock_tree_built 1

# Time the swapped layout on the ECO's own extraction
# The flavour swaps before this stage changed no wire, so the rerouted database's SPEF still holds.
read_constraints_on_spef $out_dir/eco_routed.spef
set hold [sta::worst_slack_cmd min]
set setup [sta::worst_slack_cmd max]
puts [format "eco_hold: setup WNS %.3f ps, hold WNS %.3f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# Leave a layout that meets hold as it is
# The copy gets a time of its own, since make compares it with the stage's stamp.
if {$hold >= 0} {
    file copy -force $out_dir/eco.odb $out_dir/eco_hold.odb
    file mtime $out_dir/eco_hold.odb [clock seconds]
    puts "eco_hold: no hold miss, copied $out_dir/eco.odb to $out_dir/eco_hold.odb"
    exit
}

# Name every hold miss before any swap, since a swap frees the timing objects
# Each miss keeps its capturing register, its launching register and the capturing register's clock driver.
set misses {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $end endpoint]]
    set start [get_full_name [get_property $end startpoint]]
    if {[string first / $pin] < 0} {
        continue
    }
    set capture [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set launch ""
    if {[string first / $start] >= 0} {
        set launch [sta::sta_to_db_inst [get_cells -of_objects [get_pins $start]]]
    }
    set clock_driver ""
    set clock_net [[$capture findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [$clock_net getFirstOutput] ne "NULL"} {
        set clock_driver [[$clock_net getFirstOutput] getInst]
    }
    lappend misses [list $pin $capture $launch $clock_driver]
}
puts "eco_hold: [llength $misses] endpoints under 0 ps"

# Give a cell the flavour, among those listed, with the most hold slack at the pin
# A pin's slack property reads in the Liberty's unit (ps), the worst-slack commands in seconds. A swap is
# kept only where the endpoint gains, neither the worst nor the total hold slack falls, and setup stays over
# its floor. Every flavour has the same footprint and pins, so no wire changes.
proc best_flavour {pin inst flavours} {
    global setup_floor
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> stem]} {
        puts "eco_hold: $name is a $master, which has no other flavour"
        return 0
    }
    set before [get_property [get_pins $pin] slack_min]
    set worst [sta::worst_slack_cmd min]
    set total [sta::total_negative_slack_cmd min]
    set best $master
    set best_slack $before
    foreach flavour $flavours {
        set candidate [[ord::get_db] findMaster ${stem}_ASAP7_75t_$flavour]
        if {$candidate eq "NULL" || [$candidate getName] eq $master} {
            continue
        }
        $inst swapMaster $candidate
        set slack [get_property [get_pins $pin] slack_min]
        if {$slack > $best_slack && [sta::worst_slack_cmd min] >= $worst \
                && [sta::total_negative_slack_cmd min] >= $total && [sta::worst_slack_cmd max] >= $setup_floor} {
            set best [$candidate getName]
            set best_slack $slack
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "eco_hold: %s %.3f ps to %.3f ps, %s %s to %s" $pin $before $best_slack $name $master $best]
    return [expr {$best ne $master}]
}

# Swap the capturing register, then the launching register, then the capturing register's clock driver
# The ECO's swaps already slowed the launching registers, and a launching register in the slowest flavour
# can't go further. The capturing register's hold time differs by flavour (on top-base-make-4, a scan link
# into an L flop missed by 0.012 ps and met by 0.33 ps with an R flop). In release-1.6 a scan link on the
# base top missed by 0.4 ps from an R register into an L register, where neither register had a flavour
# that gained. A faster flavour of the capturing register's clock driver clocks it earlier, and the
# conditions above hold back a swap that costs the other registers on that driver. The clock driver
# takes no slower flavour, which would slow the edges at its pins.
set setup_floor [expr {min($setup_margin * 1e-12, $setup)}]
set swapped 0
foreach miss $misses {
    lassign $miss pin capture launch clock_driver
    set candidates [list $capture {R L SL}]
    if {$launch ne ""} {
        lappend candidates $launch {R L SL}
    }
    if {$clock_driver ne ""} {
        set driver_master [[$clock_driver getMaster] getName]
        set faster {R {L SL} L {SL} SL {}}
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $driver_master -> flavour] && [llength [dict get $faster $flavour]]} {
            lappend candidates $clock_driver [dict get $faster $flavour]
        }
    }
    foreach {inst flavours} $candidates {
        if {[get_property [get_pins $pin] slack_min] >= 0} {
            break
        }
        incr swapped [best_flavour $pin $inst $flavours]
    }
}
puts "eco_hold: $swapped cells swapped"
report_corners eco_hold

write_db $out_dir/eco_hold.odb
puts "eco_hold: wrote $out_dir/eco_hold.odb"
