# Incremental route of an ECO

source flow/load.tcl
source flow/corners.tcl
source flow/eco_common.tcl
source flow/$level/cts.tcl
source flow/$level/route.tcl
read_physical_views
load_corners $out_dir/eco_edit.odb
set ::clock_tree_built 1
set_wire_model
set_routing_layers -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Pins of a net that its wires leave unjoined
# Each wire shape, via and pin shape is a node, and nodes that touch on a shared layer are joined, as are
# the shapes of one pin. A via counts on its bottom and top layers. A scan flop's SE pin has an M2 strip,
# and the router may run a net from one such pin through the strip of the next.
proc group_of {parents_name node} {
    upvar $parents_name parents
    while {$parents($node) != $node} {
        set parents($node) $parents($parents($node))
        set node $parents($node)
    }
    return $node
}

proc open_pins {net} {
    set nodes {}
    foreach shape [wire_shapes $net] {
        lappend nodes [concat wire $shape]
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        lappend pins $name
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                switch [$inst getOrient] {
                    R0 {set rect [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
                    MX {set rect [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
                    MY {set rect [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
                    R180 {
                        set rect [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] \
                            [expr {$y + $height - $y0}]]
                    }
                    default {error "FLOW FAIL: eco_route: $name has orientation [$inst getOrient]"}
                }
                lappend nodes [concat [list $name [list [$layer getName]]] $rect]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins PIN/[$bterm getName]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend nodes [list PIN/[$bterm getName] [list [[$box getTechLayer] getName]] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $pins] < 2} {
        return {}
    }

    # Join the shapes of each pin, then touching nodes
    set count [llength $nodes]
    set firsts [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set parents($i) $i
        set owner [lindex $nodes $i 0]
        if {$owner eq "wire"} {
            continue
        }
        if {[dict exists $firsts $owner]} {
            set parents($i) [dict get $firsts $owner]
        } else {
            dict set firsts $owner $i
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $nodes $i] -> layers ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $nodes $j] -> other_layers bx0 by0 bx1 by1
            if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} {
                continue
            }
            foreach layer $layers {
                if {$layer in $other_layers} {
                    set parents([group_of parents $i]) [group_of parents $j]
                    break
                }
            }
        }
    }

    # Find the largest group that a pin reaches
    set reached [dict create]
    set sizes [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set owner [lindex $nodes $i 0]
        if {$owner ne "wire"} {
            set group [group_of parents $i]
            if {![dict exists $reached $owner] || $group ni [dict get $reached $owner]} {
                dict lappend reached $owner $group
                dict incr sizes $group
            }
        }
    }
    set body [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
    set open {}
    foreach pin $pins {
        if {![dict exists $reached $pin] || $body ni [dict get $reached $pin]} {
            lappend open $pin
        }
    }
    return $open
}

# Count the attempt
# A router stop on a pin without access point (DRT-1231) names a net to rip up as well, and the stage then
# starts again in a new process, since the router can't be run twice in one session after such a stop.
set attempt_limit 4
set attempt 1
if {[info exists ::env(ECO_ROUTE_ATTEMPT)]} {
    set attempt $::env(ECO_ROUTE_ATTEMPT)
} else {
    file delete -force $out_dir/eco_route_named.txt
}
puts "eco_route: attempt $attempt of at most $attempt_limit"

# Read the touched nets, and the nets that the router named in earlier attempts
proc read_names {file} {
    set names {}
    if {![file exists $file]} {
        return $names
    }
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set name [string trim $line]
        if {$name ne "" && $name ni $names} {
            lappend names $name
        }
    }
    close $handle
    return $names
}
if {![file exists $out_dir/eco_nets.txt]} {
    error "FLOW FAIL: eco_route: no list of touched nets $out_dir/eco_nets.txt"
}
set touched [read_names $out_dir/eco_nets.txt]
set new_cells [read_names $out_dir/eco_cells.txt]
set micron [$block getDbUnitsPerMicron]
foreach name $new_cells {
    if {[$block findInst $name] eq "NULL"} {
        error "FLOW FAIL: eco_route: new cell $name is not in $out_dir/eco_edit.odb"
    }
}
set named [read_names $out_dir/eco_route_named.txt]
set nets {}
foreach name [concat $touched $named] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "FLOW FAIL: eco_route: net $name is not in $out_dir/eco_edit.odb"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        error "FLOW FAIL: eco_route: $name is a supply net"
    }
    if {$net ni $nets} {
        lappend nets $net
    }
}
if {![llength $nets]} {
    error "FLOW FAIL: eco_route: $out_dir/eco_nets.txt names no net"
}
puts "eco_route: [llength $new_cells] new cells, [llength $touched] touched nets, [llength $named] more named by the router"

# Record every cell's place and every other net's wires
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    return [list [$wire length] [$wire count]]
}

proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

array set places {}
foreach inst [$block getInsts] {
    set places([$inst getName]) [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
array set prints {}
foreach net [$block getNets] {
    if {$net ni $nets && [$net getSigType] ni {POWER GROUND}} {
        set prints([$net getName]) [wire_print $net]
    }
}

# Sample the untouched nets of the cells on touched nets, shape by shape
set sample {}
foreach net $nets {
    foreach iterm [$net getITerms] {
        foreach other [[$iterm getInst] getITerms] {
            set neighbour [$other getNet]
            if {$neighbour ne "NULL" && $neighbour ni $nets && $neighbour ni $sample
                    && [$neighbour getSigType] ni {POWER GROUND}} {
                lappend sample $neighbour
            }
        }
    }
}
set sample [lrange $sample 0 199]
array set sample_shapes {}
array set sample_guides {}
foreach net $sample {
    set sample_shapes([$net getName]) [lsort [wire_shapes $net]]
    set sample_guides([$net getName]) [llength [$net getGuides]]
}
puts "eco_route: [array size prints] untouched nets recorded, [llength $sample] of them sampled shape by shape"

# Route the touched nets globally, keeping every other net's guides
# The edit was made in another session, and the global router routes a net again only when its pins have
# moved since the incremental route began. One pin of each net is therefore taken off in a first
# incremental pass and put back in a second. The router destroys the wires of each net that it routes.
set pin_counts {}
foreach net $nets {
    lappend pin_counts [llength [$net getITerms]]
}
set held {}
global_route -start_incremental
foreach net $nets {
    set iterm [lindex [$net getITerms] end]
    if {$iterm ne ""} {
        $iterm disconnect
        lappend held $iterm $net
    }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion_eco_route_1.rpt -allow_congestion
global_route -start_incremental
foreach {iterm net} $held {
    $iterm connect $net
}
global_route -end_incremental -congestion_report_file $out_dir/congestion_eco_route.rpt -allow_congestion -verbose

if {$pin_counts ne [lmap net $nets {llength [$net getITerms]}]} {
    error "FLOW FAIL: eco_route: a touched net lost a pin in the global route"
}

# Rip up what the global router left
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_route: [llength $nets] nets ripped up"

# Check the guides
set unguided {}
foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
set guides_changed 0
foreach net $sample {
    if {$sample_guides([$net getName]) != [llength [$net getGuides]]} {
        incr guides_changed
    }
}
if {[llength $unguided]} {
    error "FLOW FAIL: eco_route: no global route for [join $unguided {, }]"
}
puts "eco_route: every ripped net has guides, $guides_changed of [llength $sample] sampled nets changed theirs"

# Route the ripped nets with the first route's settings
set started [clock seconds]
set route_log $out_dir/eco_route_drt_$attempt.log
set failed [catch {
    tee -file $route_log [list detailed_route -output_drc $out_dir/eco_route_drc.rpt -drc_report_iter_step 1 \
        -droute_end_iter $route_iterations -verbose 1]
} message]
puts "eco_route: detailed route took [expr {([clock seconds] - $started) / 60}] min"
set handle [open $route_log]
set route_text [read $handle]
close $handle

# Start again with the nets of the pins that the router found without access point
if {$failed} {
    set more {}
    foreach {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_text] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"
                || [$iterm getNet] eq "NULL"} {
            error "FLOW FAIL: eco_route: DRT-1231 on $pin, which is not in the database"
        }
        set net [$iterm getNet]
        lassign [$inst getLocation] x y
        set near {}
        foreach name $new_cells {
            lassign [[$block findInst $name] getLocation] new_x new_y
            if {abs($new_x - $x) < 2 * $micron && abs($new_y - $y) < 2 * $micron} {
                lappend near $name
            }
        }
        puts "eco_route: DRT-1231 on $pin, net [$net getName] [expr {$net in $nets ? {ripped} : {not ripped}}],\
            [llength $near] new cells within 2 um"
        if {$net ni $nets && [$net getName] ni $more} {
            lappend more [$net getName]
        }
    }
    if {![llength $more]} {
        error "FLOW FAIL: eco_route: detailed route stopped ($message) with no net to rip up"
    }
    if {$attempt >= $attempt_limit} {
        error "FLOW FAIL: eco_route: DRT-1231 still after $attempt attempts, on [join $more {, }]"
    }
    set handle [open $out_dir/eco_route_named.txt a]
    puts $handle [join $more \n]
    close $handle
    puts "eco_route: attempt $attempt stopped, starting again with [llength $more] more nets"
    set ::env(ECO_ROUTE_ATTEMPT) [expr {$attempt + 1}]
    exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
    exit
}

# Count the router's markers and open nets
set markers [count_markers $out_dir/eco_route_drc.rpt 1]
puts "eco_route: $markers DRC markers"
set breaks [regexp -all -line {checkConnectivity|not visited} $route_text]
set open_nets 0
foreach net $nets {
    set pins [open_pins $net]
    if {[llength $pins]} {
        incr open_nets
        puts "eco_route: [$net getName] leaves [join $pins {, }] open"
    }
}
puts "eco_route: $open_nets of [llength $nets] ripped nets open, $breaks breaks reported by the router"

# Check antennas
set antenna_violations [check_antennas -report_file $out_dir/eco_route_antenna.rpt]
puts "eco_route: $antenna_violations antenna violations"

# Check that every cell stayed and compare the other nets' wires
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists places($name)]
            || $places($name) ne [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
        incr moved
        puts "eco_route: $name moved"
    }
}
set rewired {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists prints($name)] && $prints($name) ne [wire_print $net]} {
        lappend rewired $name
    }
}
set sample_changed 0
foreach net $sample {
    if {$sample_shapes([$net getName]) ne [lsort [wire_shapes $net]]} {
        incr sample_changed
    }
}
set handle [open $out_dir/eco_route_rewired.txt w]
puts $handle [join $rewired \n]
close $handle
puts "eco_route: $moved cells moved, [llength $rewired] untouched nets rewired by the router\
    (see $out_dir/eco_route_rewired.txt), $sample_changed of [llength $sample] sampled nets changed shape"

if {$moved || $markers || $open_nets || $breaks || $antenna_violations} {
    write_db $out_dir/eco_route_failed.odb
    error "FLOW FAIL: eco_route: $moved cells moved, $markers markers, $open_nets open nets, $breaks breaks,\
        $antenna_violations antenna violations"
}

# Write the database before extraction, which drops the router's patches
write_db $out_dir/eco_hold.odb
puts "eco_route: wrote $out_dir/eco_hold.odb"
puts "eco_route: [expr {[llength $nets] + [llength $rewired]}] nets rerouted"

extract_corners $out_dir/eco_route.spef
read_constraints_on_spef $out_dir/eco_route.spef
report_corners eco_route
puts "eco_route: [sta::max_slew_violation_count] pins over their slew limit"
