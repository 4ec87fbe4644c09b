#!/usr/bin/env python3
"""Map and mask latencies, counted as register stages in the netlists of the three levels.

A stage is a flop whose D input the data reaches through logic alone. The memory read is
stage 0, so a register's count is the number of clk edges from the edge that reads the memory.
Each register takes the smallest count over all paths from the memory's read data."""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

MAP_LATENCY = 4
MASK_LATENCY = 5
SLICES = 4

token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|[(){},.;=]")


def lef_directions(paths):
    """Pin directions of every LEF macro: {macro: {pin: INPUT|OUTPUT|INOUT}}."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
                directions[macro] = {}
            elif len(fields) >= 2 and fields[0] == "PIN" and macro:
                pin = fields[1]
            elif len(fields) >= 2 and fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1]
    return directions


class Netlist:
    """One flat module: instances with their pin nets, and the widths of its vectors."""

    def __init__(self, path, module, directions):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.DOTALL)
        start = re.search(rf"^\s*module\s+{module}\b", text, re.MULTILINE)
        if not start:
            raise ValueError(f"{path} has no module {module}")
        end = text.find("endmodule", start.end())
        tokens = token.findall(text[start.end():end])
        self.path = path
        self.module = module
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        statements = []
        current = []
        for item in tokens:
            if item == ";":
                statements.append(current)
                current = []
            else:
                current.append(item)
        for statement in statements[1:]:
            self.statement(statement, directions)

    @staticmethod
    def name(item):
        return item[1:] if item.startswith("\\") else item

    def statement(self, items, directions):
        head = items[0]
        if head in ("input", "output", "wire", "inout"):
            width, rest = 1, items[1:]
            if rest and rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            for item in rest:
                if item != ",":
                    self.widths[self.name(item)] = width
                    if head != "wire":
                        self.ports[self.name(item)] = head
            return
        if head == "assign":
            target, position = self.net(items, 1)
            source, _ = self.net(items, position + 1)
            self.assigns.append((source, target))
            return
        master, instance = head, self.name(items[1])
        if master not in directions:
            raise ValueError(f"{self.path}: no LEF view of {master} ({instance})")
        pins = {}
        position = 3
        while position < len(items) and items[position] == ".":
            pin = items[position + 1]
            nets, position = self.connection(items, position + 3)
            position += 2
            if len(nets) == 1 and pin in directions[master]:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        self.instances[instance] = (master, pins)

    def net(self, items, position):
        """One bit: a scalar, a bit select or a constant, and the position after it."""
        item = items[position]
        if "'" in item:
            return None, position + 1
        name = self.name(item)
        if position + 1 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
            return f"{name}[{items[position + 2]}]", position + 4
        return name, position + 1

    def connection(self, items, position):
        """The bits of one pin connection, most significant first, and the position of its ')'."""
        if items[position] == ")":
            return [], position
        if items[position] == "{":
            bits = []
            position += 1
            while items[position] != "}":
                if items[position] == ",":
                    position += 1
                    continue
                part, position = self.connection(items, position)
                bits += part
            return bits, position + 1
        net, after = self.net(items, position)
        if net is not None and "[" not in net and self.widths.get(net, 1) > 1:
            return [f"{net}[{bit}]" for bit in reversed(range(self.widths[net]))], after
        return [net], after


def sequential(master):
    return master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL"))


def stage_counts(netlist, directions, sources):
    """Smallest stage count of every register, output port and partition pin that the source
    nets reach; sources map a net to the count at which its data is there. A register whose
    clock gate's enable the data reaches counts as reached, since the data decides its load.
    Also returns the registers that the sources reach through logic alone."""
    loads = defaultdict(list)
    for instance, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is not None and directions[master].get(pin) == "INPUT":
                loads[net].append((instance, pin))
    for source, target in netlist.assigns:
        if source is not None:
            loads[source].append(("=", target))

    def outputs(instance):
        master, pins = netlist.instances[instance]
        return [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT" and net is not None]

    def gated(gate):
        """Registers clocked by a clock gate, through clock buffers and inverters."""
        found = []
        nets = outputs(gate)
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, ()):
                if instance == "=":
                    nets.append(pin)
                    continue
                master = netlist.instances[instance][0]
                if sequential(master) and not master.startswith("ICG") and pin == "CLK":
                    found.append(instance)
                elif master.startswith(("BUF", "INV", "HB", "CKINV")):
                    nets += outputs(instance)
        return found

    flops = {}
    ends = {}
    first = set()
    reached_nets = {}
    frontier = defaultdict(set)
    for net, count in sources.items():
        frontier[count].add((net, True))
    while frontier:
        count = min(frontier)
        nets = list(frontier.pop(count))
        next_flops = []
        while nets:
            net, direct = nets.pop()
            if (net, direct) in reached_nets and reached_nets[net, direct] <= count:
                continue
            reached_nets[net, direct] = count
            if netlist.ports.get(net.split("[")[0]) == "output":
                ends.setdefault(net, count)
            for instance, pin in loads.get(net, ()):
                if instance == "=":
                    nets.append((pin, direct))
                    continue
                master, pins = netlist.instances[instance]
                if directions[master].get("CLASS") == "BLOCK":
                    ends.setdefault(f"{instance}/{pin}", count)
                elif master.startswith("ICG"):
                    if pin == "ENA":
                        reached = [flop for flop in gated(instance) if flop not in flops]
                        for flop in reached:
                            flops[flop] = count + 1
                        next_flops += reached
                elif sequential(master):
                    if pin == "D":
                        if direct:
                            first.add(instance)
                        if instance not in flops:
                            flops[instance] = count + 1
                            next_flops.append(instance)
                else:
                    nets += [(out, direct) for out in outputs(instance)]
        for instance in next_flops:
            frontier[count + 1].update((out, False) for out in outputs(instance))
    return flops, ends, first


def group(name):
    """Register group of an instance name: indices and the cell suffix taken away."""
    return re.sub(r"\[\d+\]", "[]", name.split("$")[0])


def summary(flops, pattern):
    groups = defaultdict(set)
    for name, count in flops.items():
        if re.search(pattern, name):
            groups[group(name)].add(count)
    return ", ".join(f"{name} {'/'.join(map(str, sorted(counts)))}" for name, counts in sorted(groups.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="netlist of tsf_slice")
    parser.add_argument("--aligner", required=True, help="netlist of tsf_aligner")
    parser.add_argument("--top", required=True, help="netlist of parula_tsf")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the cells, macros and partitions")
    args = parser.parse_args()

    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failures += 0 if ok else 1

    print(f"latency by register stages in {args.aligner}, {args.top} and {args.slice}")
    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    missing = [path for path in (args.slice, args.aligner, args.top) + tuple(lefs) if not os.path.isfile(path)]
    if missing or not lefs:
        print(f"FAIL latency: missing {missing or 'LEF files'}")
        return 1
    directions = lef_directions(lefs)
    for path in lefs:
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:2] == ["CLASS", "BLOCK"]:
                directions[macro]["CLASS"] = "BLOCK"
    try:
        aligner = Netlist(args.aligner, "tsf_aligner", directions)
        top = Netlist(args.top, "parula_tsf", directions)
        slice_ = Netlist(args.slice, "tsf_slice", directions)
    except ValueError as error:
        print(f"FAIL latency: {error}")
        return 1

    # Map path: aligner memories to the aligner's map_bits ports
    memories = {name: pins for name, (master, pins) in aligner.instances.items() if master == "fakeregfile_64x64"}
    sources = {net: 0 for pins in memories.values() for pin, net in pins.items()
               if pin.startswith("rdata_out[") and net is not None}
    verdict("map/sources", len(memories) == SLICES and len(sources) == 64 * SLICES,
            f"{len(memories)} map memories, {len(sources)} read data bits")
    flops, ends, _ = stage_counts(aligner, directions, sources)
    map_ports = {net: count for net, count in ends.items() if net.startswith("map_bits[")}
    print(f"  aligner registers: {summary(flops, r'u_maps|g_memory')}")

    # through the top's repeaters to each slice's pins
    aligner_pins = top.instances.get("u_aligner", (None, {}))[1]
    sources = {}
    for port, count in map_ports.items():
        net = aligner_pins.get(port)
        if net is not None:
            sources[net] = min(count, sources.get(net, count))
    flops, ends, _ = stage_counts(top, directions, sources)
    print(f"  top registers: {summary(flops, r'u_repeater')}")

    # into each slice's staging registers, the first registers that the map pins reach
    counts_by_slice = {}
    for index in range(SLICES):
        instance = f"u_slice{index}"
        pin_counts = {pin.split("/", 1)[1]: count for pin, count in ends.items()
                      if pin.startswith(instance + "/map_bits[")}
        slice_flops, _, entries = stage_counts(slice_, directions, pin_counts)
        counts = defaultdict(int)
        for name in entries:
            counts[slice_flops[name]] += 1
        others = sorted({group(name) for name in entries if not group(name).startswith("u_history.staging")})
        counts_by_slice[instance] = dict(counts)
        detail = ", ".join(f"{number} at {count}" for count, number in sorted(counts.items()))
        verdict(f"map/{instance}", bool(entries) and not others and set(counts) == {MAP_LATENCY},
                f"{len(pin_counts)} map pins reached from the memories, first registers by stage count: {detail}"
                f"{'; registers other than staging: ' + ' '.join(others[:3]) if others else ''}; "
                f"the specification's latency is {MAP_LATENCY}")
    verdict("map/equal", len(counts_by_slice) == SLICES and len({tuple(counts) for counts in counts_by_slice.values()}) == 1,
            "stage counts " + ", ".join(f"{name} {'/'.join(map(str, sorted(counts)))}" for name, counts in counts_by_slice.items()))

    # Mask path: the mask memory's read data to every unit's best registers
    memories = {name: pins for name, (master, pins) in slice_.instances.items() if master == "fakeram_256x128"}
    sources = {net: 0 for pins in memories.values() for pin, net in pins.items()
               if pin.startswith("rd_out[") and net is not None}
    verdict("mask/sources", len(memories) == 1 and len(sources) == 128,
            f"{len(memories)} mask memory, {len(sources)} read data bits")
    flops, _, _ = stage_counts(slice_, directions, sources)
    print(f"  slice registers: {summary(flops, r'mask_port|u_row|u_unit')}")
    best = [name for name, (master, pins) in slice_.instances.items()
            if sequential(master) and re.search(r"u_unit\.best_", group(name))]
    counts = defaultdict(int)
    for name in best:
        counts[flops.get(name, "never")] += 1
    detail = ", ".join(f"{number} at {count}" for count, number in sorted(counts.items(), key=str))
    verdict("mask/best", bool(best) and dict(counts) == {MASK_LATENCY: len(best)},
            f"{len(best)} best registers by stage count: {detail}; the specification's latency is {MASK_LATENCY}")

    print(f"{'FAILED' if failures else 'PASSED'} latency with {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
