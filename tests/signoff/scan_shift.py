"""Scan shift testbench from the chain description"""
import argparse
import collections
import random
import re
import sys

# Instances of the testbench's device under test, by level
DUT_PORTS = {
    "vdec_slice": [
        "    .core_clk(core_clk), .core_rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),",
        "    .scan_in(scan_in), .scan_out(scan_out),",
        "    .bus_valid(1'b0), .bus_kind(2'b0), .bus_slice(3'b0), .bus_data(256'b0),",
        "    .credit_header(), .credit_body(), .out_avail(), .out_take(1'b0), .out_valid(), .out_data(),",
        "    .cfg_slice_id(3'b0), .cfg_rvalid(), .cfg_rdata());",
    ],
    "vdec_top": [
        "    .core_clk(core_clk), .core_rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),",
        "    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),",
        "    .status_busy(), .status_error(),",
        "    .desc_valid(1'b0), .desc_ready(), .desc_data(128'b0),",
        "    .m_axi_arvalid(), .m_axi_arready(1'b0), .m_axi_araddr(), .m_axi_arlen(),",
        "    .m_axi_rvalid(1'b0), .m_axi_rready(), .m_axi_rdata(256'b0), .m_axi_rresp(2'b0), .m_axi_rlast(1'b0),",
        "    .attr_valid(), .attr_ready(1'b0), .attr_data(), .attr_keep(), .attr_last(), .attr_stream(),",
        "    .ring_in_valid(1'b0), .ring_in_data(64'b0), .ring_out_valid(), .ring_out_data());",
    ],
}

# Cycles checked at the end of the shift, with every flop's place
PLACE_CYCLES = 16

# Shift clocks of each level
CLOCKS = {"vdec_slice": ["core_clk"], "vdec_top": ["core_clk", "ring_clk"]}

# Period and first rising edge (ns) of each clock in the bench
# The core clock rises on whole nanoseconds and the ring clock on half ones, so their edges never meet.
CLOCK_TIMES = {"core_clk": (10, 5), "ring_clk": (13, 2.5)}


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                fields = line.split()
                record = dict(zip(fields[0::2], fields[1::2]))
                if "clock" not in record:
                    sys.exit("scan_shift: chain %s of %s names no clock" % (record["chain"], path))
                chains.append({"index": int(record["chain"]), "clock": record["clock"], "input": record["in"],
                               "output": record["out"], "length": int(record["length"]),
                               "inversions": int(record["inversions"]), "flops": []})
            elif line.strip():
                if not chains:
                    sys.exit("scan_shift: %s lists a flop before its first chain" % path)
                chains[-1]["flops"].append(line.strip())
    if not chains:
        sys.exit("scan_shift: %s has no chain" % path)
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit("scan_shift: chain %d lists %d flops, its header says %d"
                     % (chain["index"], len(chain["flops"]), chain["length"]))
        if chain["inversions"] != chain["length"] % 2:
            sys.exit("scan_shift: chain %d has %d inversions, expected %d"
                     % (chain["index"], chain["inversions"], chain["length"] % 2))
    return chains


def bit_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match:
        sys.exit("scan_shift: chain end %s is not a bit of a bus port" % port)
    return match.group(1), int(match.group(2))


def plain(name):
    # The chain file keeps the netlist's escaped brackets; the netlist name has none.
    return name.replace("\\", "")


def escaped(name):
    return "\\" + plain(name) + " "


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_instances(netlist, cell_pattern):
    pattern = re.compile(r"\s*(%s)\s+\\?(\S+)\s*\(" % cell_pattern)
    names = []
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.append(match.group(2))
    return names


def check_complete(netlist, listed):
    # Compare the chain description with every scan flop of the netlist, so that none is left unchecked
    flops = set(read_instances(netlist, r"SDFH\w*"))
    counts = collections.Counter(plain(name) for name in listed)
    twice = sorted(name for name, count in counts.items() if count > 1)
    missing = sorted(flops - set(counts))
    unknown = sorted(set(counts) - flops)
    for label, group in (("on no chain", missing), ("not in the netlist", unknown), ("listed twice", twice)):
        if group:
            sys.exit("scan_shift: %d scan flops of %s %s, first %s" % (len(group), netlist, label, group[0]))
    print("scan_shift: %s has %d scan flops, all on the chains" % (netlist, len(flops)))


def add_slices(top_chains, slice_file, top_netlist):
    """Extend each top chain that starts at a slice's scan_out back through that slice and every earlier one"""
    inner_chains = read_chains(slice_file)
    by_output = {bit_of(chain["output"])[1]: chain for chain in inner_chains}
    if len(by_output) != len(inner_chains):
        sys.exit("scan_shift: two chains of %s end at one port" % slice_file)
    instances = sorted(read_instances(top_netlist, "vdec_slice"), key=natural_key)
    if not instances:
        sys.exit("scan_shift: %s has no vdec_slice instance" % top_netlist)

    # Follow the RTL's order backwards, slice k's scan_in from slice k-1's scan_out on the same bit and the
    # first slice's scan_in from the top's port
    used = []
    through = []
    for chain in top_chains:
        match = re.fullmatch(r"slice(\d+)/scan_out\[(\d+)\]", chain["input"])
        if not match:
            continue
        through.append(str(chain["index"]))
        bit = int(match.group(2))
        places = []
        for number in range(int(match.group(1)), -1, -1):
            if bit not in by_output:
                sys.exit("scan_shift: %s has no chain to scan_out[%d]" % (slice_file, bit))
            inner = by_output[bit]
            if inner["clock"] != chain["clock"]:
                sys.exit("scan_shift: chain %d on %s runs through slice chain %d on %s"
                         % (chain["index"], chain["clock"], inner["index"], inner["clock"]))
            places = [(escaped(instances[number]) + "." + escaped(flop),
                       "%s/%s" % (instances[number], plain(flop))) for flop in inner["flops"]] + places
            used.append((number, bit))
            bit = bit_of(inner["input"])[1]
        chain["places"] = places + chain["places"]
        chain["input"] = "scan_in[%d]" % bit
        chain["length"] = len(chain["places"])
        chain["inversions"] = chain["length"] % 2
    if sorted(used) != sorted((number, bit) for number in range(len(instances)) for bit in by_output):
        sys.exit("scan_shift: the top chains do not pass exactly once through every slice chain")
    print("scan_shift: %d slices on chains %s" % (len(instances), ", ".join(through)))
    return inner_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-chains")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if bool(arguments.slice_netlist) != bool(arguments.slice_chains):
        parser.error("the slice netlist and the slice chains go together")

    # Read the chains, and for the top, the slices inside them
    chains = read_chains(arguments.chains)
    check_complete(arguments.netlist, [flop for chain in chains for flop in chain["flops"]])
    for chain in chains:
        chain["places"] = [(escaped(flop), plain(flop)) for flop in chain["flops"]]
    level = "vdec_slice"
    if arguments.slice_chains:
        level = "vdec_top"
        inner_chains = add_slices(chains, arguments.slice_chains, arguments.netlist)
        check_complete(arguments.slice_netlist, [flop for chain in inner_chains for flop in chain["flops"]])
    ports = max(bit_of(chain[end])[1] for chain in chains for end in ("input", "output")) + 1
    for chain in chains:
        if chain["clock"] not in CLOCKS[level]:
            sys.exit("scan_shift: chain %d is on %s, which is no clock of %s"
                     % (chain["index"], chain["clock"], level))

    # Shift each clock's chains for the longest one's length plus the checked cycles. Every flop is compared
    # with the bit that it must hold in each of the last cycles, and each output from the first bit that has
    # passed its whole chain on, so a cut, a swap, a missing or an extra stage fails without a second pass.
    domains = []
    for clock in CLOCKS[level]:
        members = [chain for chain in chains if chain["clock"] == clock]
        cycles = max([chain["length"] for chain in members], default=0) + PLACE_CYCLES
        domains.append((clock, members, cycles))
    cycles_of = {clock: cycles for clock, _, cycles in domains}
    rng = random.Random(arguments.seed)
    lines = []
    emit = lines.append

    emit("`timescale 1ns/1ps")
    emit("module scan_shift_tb;")
    for clock, _, _ in domains:
        emit("  reg %s = 0;" % clock)
        emit("  reg %s_done = 0;" % clock)
        emit("  integer %s_cycle;" % clock)
    emit("  reg [%d:0] scan_in = 0;" % (ports - 1))
    emit("  wire [%d:0] scan_out;" % (ports - 1))
    emit("  integer errors = 0;")
    for chain in chains:
        width = cycles_of[chain["clock"]]
        emit("  reg [%d:0] pattern_%d = %d'h%x;" % (width - 1, chain["index"], width, rng.getrandbits(width)))
    emit("  %s dut (" % level)
    lines.extend(DUT_PORTS[level])
    emit("")

    # Run the clocks at different periods, with no two edges at the same time
    # A flop on the other clock then takes one bit too many or too few in some cycle of its chain.
    for clock, _, _ in domains:
        period, first_rise = CLOCK_TIMES[clock]
        emit("  initial begin")
        emit("    #%s %s = 1;" % (first_rise, clock))
        emit("    forever #%s %s = !%s;" % (period / 2, clock, clock))
        emit("  end")
    emit("")

    for clock, members, cycles in domains:
        # Check each flop against its place in the chain description, after a given cycle of its clock
        emit("  task check_places_%s(input integer last);" % clock)
        emit("    begin")
        for chain in members:
            for place, (path, name) in enumerate(chain["places"]):
                emit("      if (dut.%s.QN !== !(pattern_%d[last - %d] ^ 1'b%d)) begin errors = errors + 1; "
                     "if (errors <= 10) $display(\"FAIL chain %d place %d after cycle %%0d: %s\", last); end"
                     % (path, chain["index"], place, place % 2, chain["index"], place, name))
        emit("    end")
        emit("  endtask")
        emit("")

        # Shift a random pattern through the clock's chains on its own edges, compare each output once the
        # chain is full, and check every flop's place in the last cycles, so two swapped flops cannot match
        emit("  initial begin")
        emit("    for (%s_cycle = 0; %s_cycle < %d; %s_cycle = %s_cycle + 1) begin"
             % (clock, clock, cycles, clock, clock))
        for chain in members:
            emit("      scan_in[%d] = pattern_%d[%s_cycle];" % (bit_of(chain["input"])[1], chain["index"], clock))
        emit("      @(posedge %s);" % clock)
        emit("      #1;")
        for chain in members:
            _, bit = bit_of(chain["output"])
            length = chain["length"]
            emit("      if (%s_cycle >= %d && scan_out[%d] !== (pattern_%d[%s_cycle - %d] ^ 1'b%d)) begin"
                 % (clock, length - 1, bit, chain["index"], clock, length - 1, chain["inversions"]))
            emit("        errors = errors + 1;")
            emit("        if (errors <= 10) $display(\"FAIL chain %d: scan_out at cycle %%0d is %%b\", %s_cycle, "
                 "scan_out[%d]);" % (chain["index"], clock, bit))
            emit("      end")
        emit("      if (%s_cycle >= %d) check_places_%s(%s_cycle);" % (clock, cycles - PLACE_CYCLES, clock, clock))
        emit("      if (%s_cycle %% 1000 == 999) begin" % clock)
        emit("        $display(\"scan_shift: %s cycle %%0d of %d, %%0d mismatches\", %s_cycle + 1, errors);"
             % (clock, cycles, clock))
        emit("        $fflush;")
        emit("      end")
        emit("    end")
        emit("    %s_done = 1;" % clock)
        emit("  end")
        emit("")

    # Finish once every clock's chains are through
    shifted = " and ".join("%d cycles of %s" % (cycles, clock) for clock, _, cycles in domains)
    emit("  initial begin")
    emit("    wait (%s);" % " && ".join("%s_done" % clock for clock, _, _ in domains))
    emit("    $display(\"scan_shift: %s shifted, every flop's place checked in the last %d\");"
         % (shifted, PLACE_CYCLES))
    emit("    if (errors) begin")
    emit("      $display(\"scan_shift: FAIL, %0d mismatches\", errors);")
    emit("      $fatal(1);")
    emit("    end")
    summary = ", ".join("chain %d %d flops" % (chain["index"], chain["length"]) for chain in chains)
    emit("    $display(\"scan_shift: PASS, %s\");" % summary)
    emit("    $finish;")
    emit("  end")
    emit("endmodule")

    with open(arguments.bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("scan_shift: wrote %s, %s, %d chains, %s" % (arguments.bench, level, len(chains), shifted))


if __name__ == "__main__":
    main()
