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
set misses {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $end endpoint]]
    if {[string first / $pin] >= 0} {
        lappend misses $pin [get_full_name [get_cells -of_objects [get_pins $pin]]]
    }
}
puts "eco_hold: [expr {[llength $misses] / 2}] endpoints under 0 ps"

# Give each capturing register the flavour with the most hold slack
# A pin's slack property reads in the Liberty's unit (ps), the worst-slack commands in seconds.
# The ECO's swaps already slowed the launching registers, and a launching register in the slowest flavour
# can't go further. The capturing register's hold time differs by flavour (on top-base-make-4, a scan link
# into an L flop missed by 0.012 ps and met by 0.33 ps with an R flop). A swap is kept only where the
# endpoint gains, neither the worst nor the total hold slack falls, and setup stays over its floor. Every
# flavour has the same footprint and pins, so no wire changes.
set setup_floor [expr {min($setup_margin * 1e-12, $setup)}]
set swapped 0
foreach {pin cell} $misses {
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> stem]} {
        puts "eco_hold: $pin is on $master, which has no other flavour"
        continue
    }
    set before [get_property [get_pins $pin] slack_min]
    set worst [sta::worst_slack_cmd min]
    set total [sta::total_negative_slack_cmd min]
    set best $master
    set best_slack $before
    foreach flavour {R L SL} {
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
    if {$best ne $master} {
        incr swapped
    }
    puts [format "eco_hold: %s %.3f ps to %.3f ps, %s to %s" $pin $before $best_slack $master $best]
}
puts "eco_hold: $swapped capturing registers swapped"
report_corners eco_hold

write_db $out_dir/eco_hold.odb
puts "eco_hold: wrote $out_dir/eco_hold.odb"
