#!/usr/bin/env python3
"""Scan shift simulation of one level: writes the testbench from the netlist and the chain
lists, then judges the simulator's log chain by chain."""
import argparse
import json
import os
import re
import sys

MAX_CHAIN_LENGTH = 400
PATTERN_BITS = 128
MARGIN_SHIFTS = 64
SHIFT_PERIOD_NS = 10
CLOCKS = ("clk", "axi_clk")

port_line = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)


def module_ports(netlist, module):
    """Ports of one module of a netlist, as {name: (direction, width)}, in their order."""
    text = open(netlist).read()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.MULTILINE)
    if not start:
        raise ValueError(f"{netlist} has no module {module}")
    header_end = text.find(";", start.end())
    names = [name.strip() for name in text[start.end():header_end].rstrip(")").split(",")]
    body_end = text.find("endmodule", header_end)
    ports = {}
    for kind, high, low, name in port_line.findall(text[header_end:body_end]):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[name] = (kind, width)
    missing = [name for name in names if name not in ports]
    if missing:
        raise ValueError(f"{netlist}: no direction for ports {missing[:5]}")
    return {name: ports[name] for name in names}


def scan_flops(netlist, module):
    """Scan flop instances inside one module of a netlist, as the count of flops for the chains
    and the count of spare flops, which stay off them."""
    text = open(netlist).read()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.MULTILINE)
    body = text[start.end():text.find("endmodule", start.end())]
    names = re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\S+)", body, re.MULTILINE)
    spares = sum(1 for name in names if name.lstrip("\\").startswith("spare_"))
    return len(names) - spares, spares


def read_chain_flops(path):
    """Flops of a chain list in shift order, keyed by scan_in bit, in the order of the list."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        match = re.fullmatch(r"(?:scan_in\[)?(\d+)\]?", fields[0]) if len(fields) == 2 else None
        if not match:
            raise ValueError(f"{path} line {number} is not 'CHAIN FLOP': {line.strip()}")
        chains.setdefault(int(match.group(1)), []).append(fields[1].replace("\\", ""))
    if not chains:
        raise ValueError(f"{path} lists no chain")
    return chains


def read_chains(path):
    """Chain lengths of a chain list, keyed by scan_in bit, in the order of the list."""
    return {chain: len(flops) for chain, flops in read_chain_flops(path).items()}


def cell_outputs(cells):
    """Output pins of each kit cell, by its name without the Vt suffix, from the RVT models of cells.f."""
    outputs = {}
    for path in open(os.path.join(cells, "cells.f")).read().split():
        if "_RVT_" not in os.path.basename(path):
            continue
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
            names = set()
            for declared in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.MULTILINE):
                names.update(name.strip() for name in declared.split(","))
            outputs[match.group(1)] = names
    if not outputs:
        raise ValueError(f"no cell models with outputs in {cells}/cells.f")
    return outputs


instance_statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
pin_connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
assign_statement = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.MULTILINE)


def plain(name):
    return name.replace("\\", "")


class Netlist:
    """Cells and nets of one module of a netlist, enough to follow clocks and scan links."""

    def __init__(self, path, module, outputs):
        text = open(path).read()
        start = re.search(rf"^module\s+{module}\s*\(", text, re.MULTILINE)
        if not start:
            raise ValueError(f"{path} has no module {module}")
        body_start = text.find(";", start.end()) + 1
        body = text[body_start:text.find("endmodule", body_start)]
        self.inputs = {name for name, (kind, width) in module_ports(path, module).items() if kind == "input"}
        self.cells = {}
        self.drivers = {}
        for cell, name, connections in instance_statement.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in pin_connection.findall(connections)}
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            self.cells[name] = (base, pins)
            for pin in outputs.get(base, ()):
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)
        for target, source in assign_statement.findall(body):
            self.drivers[plain(target)] = (None, plain(source))

    def source(self, net, through):
        """Driver of a net behind any buffers whose cell names start with one of through, and
        behind assignments: (instance, pin), or (None, port) for an input port."""
        for _ in range(1000):
            if net in self.inputs:
                return None, net
            if net not in self.drivers:
                return None, None
            name, pin = self.drivers[net]
            if name is None:
                net = pin
                continue
            base, pins = self.cells[name]
            follow = next((entry for entry in through if base.startswith(entry[0])), None)
            if follow is None or follow[1] not in pins:
                return name, pin
            net = pins[follow[1]]
        return None, None

    def clock_port(self, flop):
        """Clock port of a flop, traced from its clock pin through buffers and clock gates."""
        pins = self.cells[flop][1]
        if "CLK" not in pins:
            return None
        name, port = self.source(pins["CLK"], CLOCK_PATH)
        return port if name is None else None


CLOCK_PATH = (("BUF", "A"), ("HB", "A"), ("INV", "A"), ("ICG", "CLK"))
DATA_PATH = (("BUF", "A"), ("HB", "A"), ("INV", "A"))
LOCKUP_CELLS = ("DLL",)


def chain_clocks(netlist, chains, owner):
    """Clock of every listed flop and the scan link into each: a crossing between clocks must
    pass a lock-up latch on the launching flop's clock."""
    domains = {}
    unresolved = []
    crossings = []
    broken = []
    for chain, flops in sorted(chains.items()):
        previous = None
        for flop in flops:
            if flop not in netlist.cells:
                unresolved.append(f"{flop} is not in the netlist")
                previous = None
                continue
            domain = netlist.clock_port(flop)
            if domain is None:
                unresolved.append(f"the clock of {flop} reaches no port through buffers and clock gates")
            domains[domain] = domains.get(domain, 0) + 1
            if previous is not None:
                crossing = {"owner": owner, "chain": chain, "from": previous[0], "to": flop,
                            "from_clock": previous[1], "to_clock": domain, "latch": None, "problem": None}
                driver, _ = netlist.source(netlist.cells[flop][1].get("SI", ""), DATA_PATH)
                base = netlist.cells[driver][0] if driver else None
                if base and base.startswith(LOCKUP_CELLS):
                    latch_pins = netlist.cells[driver][1]
                    data, _ = netlist.source(latch_pins.get("D", ""), DATA_PATH)
                    latch_name, latch_clock = netlist.source(latch_pins.get("CLK", ""), CLOCK_PATH)
                    crossing["latch"] = f"{driver} ({base}) on {latch_clock}"
                    if data != previous[0]:
                        crossing["problem"] = f"lock-up latch {driver} takes no data from {previous[0]}"
                    elif latch_name is not None or latch_clock != previous[1]:
                        crossing["problem"] = (f"lock-up latch {driver} is clocked by {latch_clock or latch_name}, "
                                               f"not by the launching clock {previous[1]}")
                elif driver != previous[0]:
                    broken.append(f"chain {chain}: the scan input of {flop} comes from {driver or 'no cell'}, "
                                  f"not from {previous[0]}")
                    crossing = None
                elif previous[1] != domain:
                    crossing["problem"] = "no lock-up latch"
                if crossing and (previous[1] != domain or crossing["latch"]):
                    crossings.append(crossing)
            previous = (flop, domain)
    return {"domains": {str(key): value for key, value in domains.items()}, "unresolved": unresolved,
            "crossings": crossings, "broken": broken}


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    ports = module_ports(args.netlist, args.level)
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise ValueError(f"{args.netlist}: {args.level} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        raise ValueError(f"{args.netlist}: scan_in has {width} bits and scan_out {ports['scan_out'][1]}")

    # Expected chains: this level's list, then each partition's list in the block's pin order
    own = read_chains(args.chains)
    chains = []
    for chain, length in sorted(own.items()):
        chains.append({"bit": chain, "length": length, "owner": args.level, "local": chain})
    notes = []
    free_bits = [bit for bit in range(width) if bit not in own]
    for entry in args.partition:
        instance, level, netlist, chain_list = entry.split(",")
        lengths = read_chains(chain_list)
        for local in sorted(lengths):
            if not free_bits:
                raise ValueError(f"the scan bus has {width} bits, too few for {instance}'s chain {local}")
            chains.append({"bit": free_bits.pop(0), "length": lengths[local], "owner": instance, "local": local})
    for bit in free_bits:
        notes.append(f"scan_in[{bit}] is on no chain list and is not shifted")

    # Every scan flop of this level is on its list
    flops, spare_flops = scan_flops(args.netlist, args.level)
    listed = sum(own.values())

    # Clocks along this level's chains
    clocks = chain_clocks(Netlist(args.netlist, args.level, cell_outputs(args.cells)),
                          read_chain_flops(args.chains), args.level)

    # Testbench
    cycles = 2 * max(chain["length"] for chain in chains) + PATTERN_BITS + MARGIN_SHIFTS
    half = SHIFT_PERIOD_NS / 2
    lines = [
        f"// generated by scripts/scan_sim.py for {args.level} from {args.netlist}",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
    ]
    for name, (kind, bits) in ports.items():
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        lines.append(f"  {'logic' if kind == 'input' else 'wire'} {vector}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines += [
        f"  {args.level} dut (\n    {connections}\n  );",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PATTERN = {PATTERN_BITS};",
        f"  int bit_of [CHAINS] = '{{{', '.join(str(chain['bit']) for chain in chains)}}};",
        f"  int length_of [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        "  int first_known [CHAINS];",
        "  int matched [CHAINS];",
        "  int unknown [CHAINS];",
        "",
        "  function automatic logic pattern_bit(int chain, int index);",
        "    logic [31:0] hash;",
        "    hash = (chain + 1) * 32'h9e3779b1 ^ (index + 7) * 32'h85ebca77;",
        "    hash = hash ^ (hash >> 15);",
        "    hash = hash * 32'h2c1b3c6d;",
        "    hash = hash ^ (hash >> 12);",
        "    return hash[3];",
        "  endfunction",
        "",
        "  initial begin",
    ]
    for name, (kind, bits) in ports.items():
        if kind != "input":
            continue
        if name in CLOCKS:
            lines.append(f"    {name} = 1'b0;")
        elif name == "scan_en":
            lines.append("    scan_en = 1'b1;")
        elif name == "scan_in":
            lines.append("    scan_in = '0;")
        else:
            lines.append(f"    {name} = 'x;")
    clock_rise = " ".join(f"{name} = 1'b1;" for name in CLOCKS if name in ports)
    clock_fall = " ".join(f"{name} = 1'b0;" for name in CLOCKS if name in ports)
    if not clock_rise:
        raise ValueError(f"{args.level} has no clock port among {CLOCKS}")
    lines += [
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      first_known[c] = -1;",
        "      matched[c] = 0;",
        "      unknown[c] = 0;",
        "    end",
        "    for (int shift = 1; shift <= CYCLES; shift++) begin",
        "      for (int c = 0; c < CHAINS; c++) scan_in[bit_of[c]] = pattern_bit(c, shift - 1);",
        f"      #{half};",
        f"      {clock_rise}",
        f"      #{half};",
        f"      {clock_fall}",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        logic out;",
        "        int index;",
        "        out = scan_out[bit_of[c]];",
        "        if (first_known[c] < 0 && !$isunknown(out)) first_known[c] = shift;",
        "        index = shift - length_of[c];",
        "        if (index >= 0 && index < PATTERN) begin",
        "          if ($isunknown(out)) unknown[c]++;",
        "          else if (out === (pattern_bit(c, index) ^ length_of[c][0])) matched[c]++;",
        "        end",
        "      end",
        "    end",
        "    for (int c = 0; c < CHAINS; c++)",
        "      $display(\"SHIFT chain %0d bit %0d listed %0d first_known %0d matched %0d unknown %0d of %0d\",",
        "               c, bit_of[c], length_of[c], first_known[c], matched[c], unknown[c], PATTERN);",
        "    $display(\"SHIFT done %0d shifts\", CYCLES);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as out:
        out.write("\n".join(lines) + "\n")

    files = [args.netlist]
    for entry in args.partition:
        if entry.split(",")[2] not in files:
            files.append(entry.split(",")[2])
    files += args.model
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("-f " + os.path.join(args.cells, "cells.f") + "\n")
        out.write("\n".join(files + [os.path.join(args.out, "scan_shift_tb.sv")]) + "\n")

    plan = {"level": args.level, "netlist": args.netlist, "chains": chains, "notes": notes,
            "scan_flops": flops, "spare_flops": spare_flops, "listed_flops": listed, "width": width,
            "cycles": cycles, "clocks": clocks}
    with open(os.path.join(args.out, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    print(f"scan shift {args.level}: testbench for {len(chains)} chains of {args.netlist}, "
          f"{cycles} shifts at {SHIFT_PERIOD_NS} ns with scan_en high and the other inputs unknown")
    return 0


def judge(args):
    plan = json.load(open(os.path.join(args.out, "plan.json")))
    level = plan["level"]
    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failures += 0 if ok else 1

    print(f"scan shift {level}: netlist {plan['netlist']}, {plan['cycles']} shifts, "
          f"{PATTERN_BITS} pattern bits compared on each chain")
    verdict("flops", plan["scan_flops"] == plan["listed_flops"],
            f"{plan['listed_flops']} flops on the chain list, {plan['scan_flops']} scan flops of {level} in the netlist"
            f" and {plan.get('spare_flops', 0)} spare flops off the chains")

    # Clocks and lock-up latches
    clocks = plan["clocks"]
    counts = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks["domains"].items()))
    verdict("clocks", not clocks["unresolved"],
            f"{plan['listed_flops']} listed flops of {level}: {counts}"
            + (f"; {len(clocks['unresolved'])} unresolved, first: {clocks['unresolved'][0]}" if clocks["unresolved"] else ""))
    verdict("links", not clocks["broken"],
            "every listed flop takes its scan input from the flop before it, through buffers, inverters or a lock-up latch"
            if not clocks["broken"] else f"{len(clocks['broken'])} links broken, first: {clocks['broken'][0]}")
    for crossing in clocks["crossings"]:
        where = (f"{crossing['from']} ({crossing['from_clock']}) to {crossing['to']} ({crossing['to_clock']})")
        if crossing["problem"]:
            verdict(f"lockup/{crossing['owner']}/{crossing['chain']}", False, f"{where}: {crossing['problem']}")
        else:
            verdict(f"lockup/{crossing['owner']}/{crossing['chain']}", True, f"{where}: through {crossing['latch']}")
    between = [crossing for crossing in clocks["crossings"] if crossing["from_clock"] != crossing["to_clock"]]
    latched = [crossing for crossing in between if not crossing["problem"]]
    verdict("crossings", len(latched) == len(between),
            f"chain links of {level} between clocks: {len(between)}, through a lock-up latch: {len(latched)}")

    results = {}
    done = False
    if os.path.isfile(args.log):
        for line in open(args.log):
            match = re.match(r"SHIFT chain (\d+) bit (\d+) listed (\d+) first_known (-?\d+) "
                             r"matched (\d+) unknown (\d+) of (\d+)", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif line.startswith("SHIFT done"):
                done = True
    verdict("run", done, "the simulation ran to its end" if done else f"{args.log} has no end of run")

    longest = 0
    for index, chain in enumerate(plan["chains"]):
        name = f"chain/{chain['owner']}/{chain['local']}"
        where = f"scan_in[{chain['bit']}]"
        if index not in results:
            verdict(name, False, f"{where}: not run, no result in the log")
            continue
        bit, listed, first_known, matched, unknown, total = results[index]
        longest = max(longest, listed)
        polarity = "inverted" if listed % 2 else "true"
        arrival = f"after {first_known} shifts" if first_known > 0 else "never"
        longest = max(longest, first_known)
        ok = (first_known == listed and matched == total and unknown == 0 and listed <= MAX_CHAIN_LENGTH)
        verdict(name, ok, f"{where}: {listed} flops listed, first known output {arrival}, "
                          f"{matched} of {total} bits arrived ({polarity}), {unknown} unknown")
    verdict("length", longest <= MAX_CHAIN_LENGTH and longest > 0,
            f"longest chain {longest} flops, listed or measured, limit {MAX_CHAIN_LENGTH}")
    for note in plan["notes"]:
        verdict("cover", False, note)

    print(f"{'FAILED' if failures else 'PASSED'} scan shift {level}: {len(plan['chains'])} chains")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--cells", required=True, help="folder of cells.f from scripts/cell_models.py")
    setup.add_argument("--model", action="append", default=[], help="macro model")
    setup.add_argument("--partition", action="append", default=[],
                       help="INSTANCE,LEVEL,NETLIST,CHAIN_LIST of a partition whose chains run through this level")
    check = commands.add_parser("judge")
    check.add_argument("--out", required=True)
    check.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
