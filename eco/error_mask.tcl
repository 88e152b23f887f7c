# Error mask ECO on a routed top

source flow/load.tcl
source flow/corners.tcl
source flow/$level/cts.tcl
source flow/$level/route.tcl
read_physical_views
load_corners $out_dir/start.odb
set ::clock_tree_built 1
set_wire_model
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Register names of the mask flops, as synthesis of the patched RTL gives them
set mask_flop_format {u_regs.error_mask\[%d\]$_SDFF_PN1_}
set vt L
set hold_target 10.0
set hold_delay_cell HB2xp67_ASAP7_75t_L
set max_hold_cells 3

# Find a register by the name that synthesis gave it
proc register {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp "^${pattern}\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco_mask: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco_mask: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco_mask: [$inst getName] has no output"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Driver of a net, looking through buffers
proc logic_driver {net} {
    while 1 {
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [lindex [input_nets $driver] 0]
    }
}

# Add a cell of the ECO and connect its pins
set added {}
set touched {}
proc add_cell {name cell pins} {
    global block db vt added touched
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "eco_mask: no cell ${cell}_ASAP7_75t_$vt"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_mask: $cell has no pin $pin"
        }
        $iterm connect $net
        lappend touched $net
    }
    lappend added $inst
    return $inst
}

# Add a cell that drives a net of its own
proc add_gate {name cell pins} {
    global block touched
    set net [odb::dbNet_create $block eco_mask_net_$name]
    add_cell eco_mask_$name $cell [concat $pins Y $net]
    return $net
}

# Move an existing pin to another net
proc rewire {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
    puts "eco_mask: [$inst getName]/$pin moved to [$net getName]"
}

# Inputs of the register block
# Every flop has only an inverted output, so the decode works on the QN nets.
foreach name {reg_request reg_write} {
    set ${name}_n [pin_net [register "${name}\\\$_\\w+"] QN]
}
for {set bit 0} {$bit < 16} {incr bit} {
    set address_n($bit) [pin_net [register "reg_addr\\\\\\\[$bit\\\\\\\]\\\$_\\w+"] QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
    set wdata_n($bit) [pin_net [register "reg_wdata\\\\\\\[$bit\\\\\\\]\\\$_\\w+"] QN]
}
set write_wait_n [pin_net [register "u_regs.write_wait\\\$_\\w+"] QN]
set read_wait_n [pin_net [register "u_regs.read_wait\\\$_\\w+"] QN]
set cfg_valid_n [pin_net [register "u_regs.cfg_valid\\\$_\\w+"] QN]
set table_done_n [pin_net [register "table_done\\\$_\\w+"] QN]

# ERROR's next state and the reset as the register block applies it
# Each ERROR flop loads NOR2(reset, NOT next), and status_error loads NOR2(reset, AND4 of the four NOT next).
set reset_candidates {}
for {set bit 0} {$bit < 4} {incr bit} {
    set error_flop($bit) [register "u_regs.error_bits\\\\\\\[$bit\\\\\\\]\\\$_\\w+"]
    set gate [logic_driver [pin_net $error_flop($bit) D]]
    if {![string match "NOR2*" [[$gate getMaster] getName]]} {
        error "eco_mask: ERROR bit $bit is loaded by [[$gate getMaster] getName], not a NOR2"
    }
    set error_next($bit) [output_net $gate]
    set gate_inputs($bit) [input_nets $gate]
    lappend reset_candidates {*}[lmap net $gate_inputs($bit) {$net getName}]
}
set reset_name {}
foreach name [lsort -unique $reset_candidates] {
    if {[llength [lsearch -all $reset_candidates $name]] == 4} {
        lappend reset_name $name
    }
}
if {[llength $reset_name] != 1} {
    error "eco_mask: the ERROR bits share [llength $reset_name] reset nets"
}
set reset [$block findNet $reset_name]
for {set bit 0} {$bit < 4} {incr bit} {
    foreach net $gate_inputs($bit) {
        if {$net ne $reset} {
            set error_next_n($bit) $net
        }
    }
}

# The AND4 that feeds status_error takes the four NOT next nets
set status_flop [register "status_error\\\$_\\w+"]
set status_and {}
foreach iterm [$error_next_n(0) getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match "AND4*" [[$inst getMaster] getName]]} {
        continue
    }
    set nets [input_nets $inst]
    if {[llength [lmap bit {0 1 2 3} {expr {$error_next_n($bit) in $nets ? 1 : [continue]}}]] == 4} {
        lappend status_and $inst
    }
}
if {[llength $status_and] != 1} {
    error "eco_mask: [llength $status_and] AND4 cells take the four NOT next nets"
}
set status_gate [logic_driver [pin_net $status_flop D]]
if {[output_net $status_and] ni [input_nets $status_gate]} {
    error "eco_mask: the AND4 of the ERROR bits does not feed status_error"
}
puts "eco_mask: reset [$reset getName], status AND4 [$status_and getName]"

# Decode 0x0007
set high [add_gate decode_high AND4x1 [list A $address_n(15) B $address_n(14) C $address_n(13) D $address_n(12)]]
set middle [add_gate decode_middle AND4x1 [list A $address_n(11) B $address_n(10) C $address_n(9) D $address_n(8)]]
set low [add_gate decode_low AND4x1 [list A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(4)]]
set ones [add_gate decode_ones NOR3x1 [list A $address_n(2) B $address_n(1) C $address_n(0)]]
set is_mask [add_gate decode AND5x1 [list A $high B $middle C $low D $ones E $address_n(3)]]

# Request kinds for the mask register
set request [add_gate request INVx1 [list A $reg_request_n]]
set write [add_gate write INVx1 [list A $reg_write_n]]
set mask_write [add_gate mask_write AND3x1 [list A $request B $write C $is_mask]]
set mask_write_n [add_gate mask_write_n NAND3xp33 [list A $request B $write C $is_mask]]
set mask_request_n [add_gate mask_request_n NAND2xp5 [list A $request B $is_mask]]

# A read answers the mask unless a table answer ends in the same cycle
set table_answer [add_gate table_answer OAI22xp33 [list A1 $write_wait_n A2 $table_done_n B1 $read_wait_n B2 $cfg_valid_n]]
set read_request [add_gate read_request NOR4xp25 [list A $reset B $reg_request_n C $write D $table_answer]]
set mask_read_n [add_gate mask_read_n NAND2xp5 [list A $read_request B $is_mask]]

# Mask flops, their next state and the masked status
# The mask's next state is 1 in reset, else the write data on a mask write, else the mask.
for {set bit 0} {$bit < 4} {incr bit} {
    set flop_name [format $mask_flop_format $bit]
    set mask_n($bit) [odb::dbNet_create $block eco_mask_net_mask_n_$bit]
    set mask_flop($bit) [add_cell $flop_name SDFHx1 [list QN $mask_n($bit)]]
    set held [add_gate select_$bit AOI22xp33 [list A1 $mask_write A2 $wdata_n($bit) B1 $mask_write_n B2 $mask_n($bit)]]
    set mask_next($bit) [add_gate next_$bit OR2x2 [list A $held B $reset]]
    [$mask_flop($bit) findITerm D] connect $mask_next($bit)
    lappend touched $mask_next($bit)
    set masked_n [add_gate masked_n_$bit NAND2xp5 [list A $error_next($bit) B $mask_next($bit)]]
    foreach iterm [$status_and getITerms] {
        if {[$iterm getNet] eq $error_next_n($bit) && [$iterm isInputSignal]} {
            rewire $status_and [[$iterm getMTerm] getName] $masked_n
            break
        }
    }
}

# Read data and status of the answer
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [register "reg_rdata\\\\\\\[$bit\\\\\\\]\\\$_\\w+"]
    set answer [add_gate answer_$bit NOR2xp33 [list A $mask_read_n B $mask_n($bit)]]
    set data [add_gate data_$bit OR2x2 [list A [pin_net $flop D] B $answer]]
    rewire $flop D $data
}
for {set bit 0} {$bit < 2} {incr bit} {
    set flop [register "reg_status\\\\\\\[$bit\\\\\\\]\\\$_\\w+"]
    set status [add_gate status_$bit AND2x2 [list A [pin_net $flop D] B $mask_request_n]]
    rewire $flop D $status
}
puts "eco_mask: [llength $added] cells added"

# Place the new cells next to the register block
# Each cell starts at the middle of the existing cells on its nets, and the legalizer then takes it to the
# nearest free sites while every existing cell stays locked.
# Nets with more pins than this, such as scan enable, do not pull a cell towards them.
set wide_net 24
proc place_near_neighbours {cells} {
    global block wide_net
    foreach inst $cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $wide_net} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
        }
    }
}

proc legalize_new_cells {} {
    global block added
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

array set start_location {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && $inst ni $added} {
        set start_location([$inst getName]) [$inst getLocation]
    }
}
remove_fillers
place_near_neighbours $added
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        place_near_neighbours [list $inst]
    }
}
legalize_new_cells

proc centre {cells} {
    set xs {}
    set ys {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc distance {inst point} {
    lassign [$inst getLocation] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

set flops [lmap bit {0 1 2 3} {set mask_flop($bit)}]
set flop_centre [centre $flops]

# Clock the mask flops from the nearest leaf of core_clk with room for them
# A leaf behind a clock gate is never taken, and a leaf is full at the tree's cluster size.
proc clock_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            return [$master getName]
        }
        set net [lindex [input_nets [$driver getInst]] 0]
    }
}

set best_leaf {}
set best_distance {}
foreach net [$block getNets] {
    if {![string match "clknet_leaf_*" [$net getName]]} {
        continue
    }
    set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$sinks + 4 > $cluster_size || [clock_root $net] ne "core_clk"} {
        continue
    }
    set leaf_distance [distance [[$net getFirstOutput] getInst] $flop_centre]
    if {$best_leaf eq "" || $leaf_distance < $best_distance} {
        set best_leaf $net
        set best_distance $leaf_distance
        set best_sinks $sinks
    }
}
if {$best_leaf eq ""} {
    error "eco_mask: no leaf of core_clk has room for 4 flops"
}
foreach flop $flops {
    [$flop findITerm CLK] connect $best_leaf
}
lappend touched $best_leaf
puts [format "eco_mask: mask flops on %s, %d sinks before, driver %.1f um away" [$best_leaf getName] $best_sinks \
    [expr {double($best_distance) / $micron}]]

# Stitch the mask flops into the nearest core_clk chain
# Chain 4 is shifted on ring_clk, so it is never taken. The flops go in after the nearest chain flop that has
# a successor, and the successor takes the last mask flop's output.
proc read_chains {path} {
    set chains {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[string match "chain *" $line]} {
            lappend chains [list $line {}]
        } elseif {[string trim $line] ne ""} {
            lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
        }
    }
    close $handle
    return $chains
}

set chains [read_chains $out_dir/start_scan_chains.txt]
set best {}
foreach chain $chains {
    lassign $chain header names
    if {![regexp {^chain ([0-3]) clock core_clk } $header]} {
        continue
    }
    for {set index 0} {$index < [llength $names] - 1} {incr index} {
        set inst [$block findInst [lindex $names $index]]
        if {$inst eq "NULL"} {
            continue
        }
        set flop_distance [distance $inst $flop_centre]
        if {$best eq "" || $flop_distance < [lindex $best 0]} {
            set best [list $flop_distance $chain $index]
        }
    }
}
if {$best eq ""} {
    error "eco_mask: no core_clk chain found in $out_dir/start_scan_chains.txt"
}
lassign $best chain_distance chain index
lassign $chain header names
set before [$block findInst [lindex $names $index]]
set after [$block findInst [lindex $names [expr {$index + 1}]]]
set scan_net [pin_net $after SI]
set enable [pin_net $before SE]
foreach flop $flops {
    [$flop findITerm SI] connect $scan_net
    [$flop findITerm SE] connect $enable
    lappend touched $scan_net
    set scan_net [pin_net $flop QN]
}
lappend touched $enable
rewire $after SI $scan_net
puts [format "eco_mask: mask flops in %s after %s, %.1f um away" [lrange $header 0 1] [$before getName] \
    [expr {double($chain_distance) / $micron}]]

# Rewrite the chain list with the mask flops in place
set handle [open $out_dir/scan_chains.txt w]
foreach other $chains {
    lassign $other other_header other_names
    if {$other_header eq $header} {
        set other_names [linsert $other_names [expr {$index + 1}] {*}[lmap flop $flops {$flop getName}]]
        regsub {length \d+} $other_header "length [llength $other_names]" other_header
    }
    puts $handle $other_header
    foreach name $other_names {
        puts $handle "  $name"
    }
}
close $handle

# Pad the new and changed paths under the hold target
# Timing is estimated on placement here, and the route stage reads the extraction.
read_constraints
estimate_parasitics -placement
set ends {}
foreach flop $flops {
    lappend ends [$flop getName]/D [$flop getName]/SI
}
lappend ends [$after getName]/SI [$status_flop getName]/D
for {set bit 0} {$bit < 4} {incr bit} {
    lappend ends [[register "reg_rdata\\\\\\\[$bit\\\\\\\]\\\$_\\w+"] getName]/D
}
for {set bit 0} {$bit < 2} {incr bit} {
    lappend ends [[register "reg_status\\\\\\\[$bit\\\\\\\]\\\$_\\w+"] getName]/D
}
# Take each pin by itself, since a list of names would escape their brackets again
set end_pins {}
array set end_names {}
foreach name $ends {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "eco_mask: endpoint $name not found"
    }
    lappend end_pins $pin
    set end_names([get_full_name $pin]) $name
}
set padded 0
for {set round 1} {$round <= $max_hold_cells} {incr round} {
    set paths [find_timing_paths -path_delay min -to $end_pins -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $hold_target]
    if {![llength $paths]} {
        break
    }
    foreach path $paths {
        set pin $end_names([get_full_name [get_property $path endpoint]])
        puts [format "eco_mask: hold %.1f ps at %s, delay cell added" [get_property $path slack] $pin]
        incr padded
        insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_property $path endpoint] \
            -buffer_name eco_mask_hold_$padded -net_name eco_mask_hold_net_$padded
        # insert_buffer appends a number to the name, so the cell is found from its load
        set load [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
        set inst [[[$load getNet] getFirstOutput] getInst]
        lappend added $inst
        lappend touched [output_net $inst] [lindex [input_nets $inst] 0]
        place_near_neighbours [list $inst]
    }
    legalize_new_cells
    estimate_parasitics -placement
}
puts "eco_mask: $padded hold delay cells added"
report_checks -path_delay min -to $end_pins -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 \
    > $out_dir/eco_mask.hold.txt
report_checks -path_delay max -to $end_pins -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 \
    > $out_dir/eco_mask.setup.txt

# Check that no existing cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_location($name)] && [$inst getLocation] ne $start_location($name)} {
        puts "eco_mask: [$inst getName] moved"
        incr moved
    }
}
if {$moved} {
    error "eco_mask: $moved existing cells moved"
}

# Fill, supplies and the nets for the route stage
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
}
set names [lsort -unique [lmap net $touched {expr {[$net getSigType] in {POWER GROUND} ? [continue] : [$net getName]}}]]
set handle [open $out_dir/eco_nets.txt w]
puts $handle [join $names "\n"]
close $handle
set handle [open $out_dir/eco_cells.txt w]
puts $handle [join [lmap inst $added {$inst getName}] "\n"]
close $handle
puts "eco_mask: [llength $added] cells added, 0 moved, [llength $names] nets to route"
write_db $out_dir/eco_edit.odb
puts "eco_mask: wrote $out_dir/eco_edit.odb"
