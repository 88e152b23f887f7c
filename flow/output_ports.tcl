# Output port buffers
#
# Sign-off's electrical group wants a buffer or an inverter between each port that switches and its logic.
# Synthesis leaves every output of both levels on an inverter or a buffer but one: the top's m_axi_rready,
# whose reset gating ends in an AND gate, so both tops of release-1.4 failed electrical on it. The top's
# clock tree stage (flow/top_clock.tcl) gives each such output a buffer of its own at the port, ahead of its
# timing repair, and marks it dont_touch, since the later stages' timing repair takes buffers out (it took
# the input buffers out, which flow/ports.tcl puts back). The slice's flow does not call this: all 297 of
# its outputs leave on an inverter or a buffer in release-1.4, and its sign-off reads the same rule.

# The signal outputs whose driving cell is neither a buffer, an inverter nor a tie cell
proc unbuffered_outputs {} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getIoType] ne "OUTPUT"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "output_ports: output [$port getName] has no driving cell"
        }
        if {![regexp {^(BUF|INV|TIE)} [[[$driver getInst] getMaster] getName]]} {
            lappend found $port
        }
    }
    return $found
}

# Put one buffer between each such output and its net: the driver and any other loads keep a new net, and
# the buffer, placed at the port within the core, drives the port's own net
proc buffer_outputs {ports buffer prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} {
        error "output_ports: no cell $buffer"
    }
    set core [$block getCoreArea]
    set buffers {}
    foreach port $ports {
        set label [regsub -all {\W+} [$port getName] _]
        set port_net [$port getNet]
        set logic_net [odb::dbNet_create $block ${prefix}_port_net_$label]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $logic_net
        }
        set inst [odb::dbInst_create $block $master ${prefix}_port_$label]
        [$inst findITerm A] connect $logic_net
        [$inst findITerm Y] connect $port_net
        set box [$port getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts "output_ports: buffered output [$port getName] with $buffer at ($x, $y)"
        lappend buffers $inst
    }
    # Supplies first: global_connect passes over a dont_touch instance.
    global_connect
    foreach inst $buffers {
        set_dont_touch [get_cells [$inst getName]]
    }
    return [llength $ports]
}
