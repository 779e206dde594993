#!/usr/bin/env python3
# Scan chain description for the tester

import argparse
import csv
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import PROJECT_MODELS, ROOT, kit_ports, say

RESULTS = os.path.join(ROOT, "build", "{0}", "results", "asap7", "{0}", "base", "6_final.v")
SHIFT_LOGS = os.path.join(ROOT, "build", "netsim", "scan_shift_sim_{0}.log")
CHAIN_LIMIT = 1500
SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")

# Enable port of the AND gate that ends the chains of each level
GATE_ENABLE = {"acl_slice": "scan_en", "kantele_acl": "scan_mode"}


class Failure(Exception):
    pass


def package_value(name):
    """Read an integer parameter of the RTL package."""
    text = open(os.path.join(ROOT, "rtl", "acl_pkg.sv")).read()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise Failure(f"no {name} in rtl/acl_pkg.sv")
    return int(match.group(1))


def read_ranges(declarations):
    """Map each declared name to its bit range, or None for a scalar."""
    ranges = {}
    for kind, bounds, names in declarations:
        width = None
        if bounds:
            high, low = (int(value) for value in bounds.split(":"))
            width = (high, low)
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if name:
                ranges[name] = (kind, width)
    return ranges


def split_top_level(text):
    """Split a connection list at the commas outside escaped names and braces."""
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def connections(text):
    """Read the .PIN(expression) list of an instance."""
    pins = {}
    for part in split_top_level(text):
        match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", part.strip(), re.S)
        if match is None:
            raise Failure(f"cannot read the connection '{part[:80]}'")
        pins[match.group(1)] = match.group(2).strip()
    return pins


class Module:
    """One module of a flat netlist: ports, buses, instances and assigns."""

    def __init__(self, name, text):
        match = re.search(rf"^module\s+{re.escape(name)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if match is None:
            raise Failure(f"no module {name}")
        self.name = name
        body = re.sub(r"//[^\n]*", "", match.group(2))
        self.ports = read_ranges(re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s*)?([^;]+);", body, re.M))
        self.buses = {name: width for name, (_, width) in self.ports.items() if width}
        for _, width, names in re.findall(r"^\s*(wire)\s+(?:\[(\d+:\d+)\]\s*)?([^;]+);", body, re.M):
            if width:
                for wire in names.split(","):
                    self.buses[wire.strip().lstrip("\\").strip()] = tuple(int(v) for v in width.split(":"))
        self.assigns = {}
        self.instances = []
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire)\b", statement):
                continue
            assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if assign:
                for left, right in zip(self.bits(assign.group(1)), self.bits(assign.group(2))):
                    self.assigns[left] = right
                continue
            instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if instance is None:
                raise Failure(f"{name}: cannot read the statement '{statement[:80]}'")
            self.instances.append((instance.group(1), instance.group(2).lstrip("\\"), connections(instance.group(3))))

    def bits(self, expression):
        """Expand an expression into net names, most significant bit first."""
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_top_level(expression[1:-1]):
                result += self.bits(part)
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        select = re.fullmatch(r"(\w+)\s*\[(\d+)(?::(\d+))?\]", expression)
        if select:
            high = int(select.group(2))
            low = int(select.group(3)) if select.group(3) else high
            step = -1 if high >= low else 1
            return [f"{select.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if expression in self.buses:
            high, low = self.buses[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]


def header_ports(text, name):
    """Directions and ranges of a module's ports, ANSI or not."""
    match = re.search(rf"^module\s+{re.escape(name)}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        return None
    ansi = re.findall(r"(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[(\d+:\d+)\]\s*)?(\w+)", match.group(1))
    if ansi:
        return read_ranges(ansi)
    return read_ranges(re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s*)?([^;]+);", match.group(2), re.M))


class Level:
    """Drivers of every net of one level, with its flops and sub-blocks."""

    def __init__(self, module, masters, block_masters=()):
        self.module = module
        self.drivers = {}
        self.inputs = {}
        self.cells = {}
        self.flops = []
        self.others = []
        self.blocks = {}
        for master, name, pins in module.instances:
            if not pins:
                continue
            base = re.sub(r"_ASAP7_75t_\w+$", "", master)
            ports = masters.get(master) or masters.get(base)
            if ports is None:
                raise Failure(f"{module.name}: no port list for master {master} of {name}")
            pin_nets = {}
            for pin, expression in pins.items():
                if pin not in ports:
                    raise Failure(f"{module.name}: {name} connects pin {pin}, which {master} does not have")
                kind, width = ports[pin]
                nets = module.bits(expression)
                if width is None:
                    names = [pin]
                else:
                    step = -1 if width[0] >= width[1] else 1
                    names = [f"{pin}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                if len(nets) != len(names):
                    raise Failure(f"{module.name}: {name}.{pin} has {len(nets)} nets for {len(names)} bits")
                for bit, net in zip(names, nets):
                    pin_nets[bit] = net
                    if kind == "output" and not net.startswith("const:"):
                        if net in self.drivers:
                            raise Failure(f"{module.name}: net {net} has two drivers")
                        self.drivers[net] = (name, bit)
                    elif kind == "input":
                        self.inputs[(name, bit)] = net
            self.cells[name] = {"master": master, "base": base, "pins": pin_nets}
            if SCAN_FLOP.match(base):
                self.flops.append(name)
            elif SEQUENTIAL.match(base) and not base.startswith("ICG"):
                self.others.append((name, master))
            if master in block_masters:
                self.blocks.setdefault(master, []).append(name)
        self.port_bits = {"input": set(), "output": set()}
        for port, (kind, width) in module.ports.items():
            if kind in self.port_bits:
                self.port_bits[kind].update(module.bits(port) if width else [port])

    def source(self, net):
        """Follow a net back through buffers and inverters to what drives it."""
        inversions = 0
        path = []
        for _ in range(10000):
            if net.startswith("const:"):
                return {"kind": "constant", "value": net[6:], "inversions": inversions, "path": path}
            if net in self.port_bits["input"]:
                return {"kind": "port", "port": net, "inversions": inversions, "path": path}
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if net not in self.drivers:
                return {"kind": "undriven", "net": net, "inversions": inversions, "path": path}
            name, pin = self.drivers[net]
            cell = self.cells[name]
            base = cell["base"]
            if BUFFER.match(base) or INVERTER.match(base):
                path.append(name)
                inversions ^= 1 if INVERTER.match(base) else 0
                net = cell["pins"]["A"]
                continue
            if SCAN_FLOP.match(base) and pin == "QN":
                return {"kind": "flop", "name": name, "inversions": inversions, "path": path}
            if AND_GATE.match(base):
                return {"kind": "gate", "name": name, "inversions": inversions, "path": path}
            if cell["master"] in self.blocks:
                return {"kind": "block", "name": name, "pin": pin, "inversions": inversions, "path": path}
            return {"kind": "cell", "name": name, "master": cell["master"], "pin": pin, "inversions": inversions,
                    "path": path}
        raise Failure(f"{self.module.name}: a loop of buffers at net {net}")


def describe(found):
    if found["kind"] == "port":
        return f"port {found['port']}"
    if found["kind"] in ("flop", "gate"):
        return f"{found['kind']} {found['name']}"
    if found["kind"] == "block":
        return f"{found['name']} pin {found['pin']}"
    if found["kind"] == "cell":
        return f"{found['master']} {found['name']} pin {found['pin']}"
    if found["kind"] == "constant":
        return f"constant {found['value']}"
    return f"undriven net {found['net']}"


def trace_level(level, name, chains, segments, broken=()):
    """Link the flops and sub-block chains of one level from scan_in to scan_out.

    segments maps (block instance, chain index) to the chain of that block:
    its flop list, its polarity and its gates. broken lists the sub-block
    chains that did not close. Returns the chains in port order and a list
    of problems.
    """
    problems = []
    feeds_broken = {}
    for instance, chain in broken:
        net = level.inputs.get((instance, f"scan_in[{chain}]"))
        found = level.source(net) if net else {"kind": "none"}
        if found["kind"] == "port":
            feeds_broken[found["port"]] = f"{instance} chain {chain}"
    previous = {}
    nodes = [("flop", flop) for flop in level.flops] + [("segment", key) for key in segments]

    # Find what feeds the scan input of each flop and each sub-block chain
    for node in nodes:
        if node[0] == "flop":
            net = level.cells[node[1]]["pins"].get("SI")
            label = node[1]
        else:
            instance, chain = node[1]
            net = level.inputs.get((instance, f"scan_in[{chain}]"))
            label = f"{instance} scan_in[{chain}]"
        if net is None:
            problems.append(f"{label}: scan input not connected")
            continue
        found = level.source(net)
        if found["kind"] == "flop":
            key = ("flop", found["name"])
        elif found["kind"] == "block" and found["pin"].startswith("scan_out["):
            key = ("segment", (found["name"], int(found["pin"][9:-1])))
        elif found["kind"] == "port" and found["port"].startswith("scan_in["):
            key = ("port", found["port"])
        else:
            problems.append(f"{label}: scan input comes from {describe(found)}")
            continue
        previous[node] = (key, found)

    following = {}
    for node, (key, _) in previous.items():
        if key in following:
            problems.append(f"{describe_node(key)} feeds two scan inputs: {describe_node(following[key])} and "
                            f"{describe_node(node)}")
        following[key] = node

    # Walk each chain from its scan input port to its scan output port
    results = []
    visited = set()
    for chain in range(chains):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        stages = []
        node = following.get(("port", port_in))
        if node is None and port_in in feeds_broken:
            problems.append(f"chain {chain}: runs through {feeds_broken[port_in]}, which does not close")
            results.append(None)
            continue
        if node is None:
            problems.append(f"chain {chain}: {port_in} reaches no flop")
            results.append(None)
            continue
        while node is not None and node not in visited and len(stages) < 100000:
            visited.add(node)
            stages.append((node, previous[node][1]))
            node = following.get(node)
        if node is not None:
            problems.append(f"chain {chain}: loops back to {describe_node(node)}")

        # Follow the scan output back through the gates that end the chain
        if port_out not in level.port_bits["output"]:
            problems.append(f"chain {chain}: no port {port_out}")
            results.append(None)
            continue
        found = level.source(port_out)
        gates = []
        tail_path = list(found["path"])
        tail_inversions = found["inversions"]
        while found["kind"] == "gate":
            gate = level.cells[found["name"]]
            sides = {pin: level.source(gate["pins"][pin]) for pin in ("A", "B")}
            enables = [pin for pin, side in sides.items()
                       if side["kind"] == "port" and side["port"] == GATE_ENABLE[name] and side["inversions"] == 0]
            if len(enables) != 1:
                problems.append(f"chain {chain}: gate {found['name']} before {port_out} is not enabled by "
                                f"{GATE_ENABLE[name]} ({', '.join(describe(side) for side in sides.values())})")
                break
            gates.append(f"{found['name']} ({gate['master']}, {GATE_ENABLE[name]})")
            found = sides["B" if enables[0] == "A" else "A"]
            tail_path += found["path"]
            tail_inversions ^= found["inversions"]
        last = stages[-1][0]
        if found["kind"] == "flop":
            end = ("flop", found["name"])
        elif found["kind"] == "block" and found["pin"].startswith("scan_out["):
            end = ("segment", (found["name"], int(found["pin"][9:-1])))
        else:
            problems.append(f"chain {chain}: {port_out} comes from {describe(found)}, not from a chain")
            results.append(None)
            continue
        if end != last:
            problems.append(f"chain {chain} does not close: it ends at {describe_node(last)}, and {port_out} "
                            f"comes from {describe_node(end)}")
            results.append(None)
            continue

        # Give each flop its inversion from the scan input and to the scan output
        flops = []
        parity = 0
        buffers = 0
        chain_gates = []
        slices = []
        for node, found in stages:
            parity ^= found["inversions"]
            buffers += len(found["path"])
            if node[0] == "flop":
                flops.append({"instance": node[1], "master": level.cells[node[1]]["master"], "load": parity})
                parity ^= 1
            else:
                segment = segments[node[1]]
                slices.append(f"{node[1][0]} chain {node[1][1]}")
                for flop in segment["flops"]:
                    flops.append({"instance": f"{node[1][0]}/{flop['instance']}", "master": flop["master"],
                                  "load": parity ^ flop["load"]})
                parity ^= segment["polarity"]
                buffers += segment["buffers"]
                chain_gates += [f"{node[1][0]}/{gate}" for gate in segment["gates"]]
        parity ^= tail_inversions
        buffers += len(tail_path)
        for flop in flops:
            flop["unload"] = flop["load"] ^ parity
        results.append({"chain": chain, "scan_in": port_in, "scan_out": port_out, "flops": flops,
                        "polarity": parity, "gates": chain_gates + gates, "buffers": buffers, "slices": slices})

    # Every scan flop and every sub-block chain must be on a chain
    missing = [node for node in nodes if node not in visited]
    if missing:
        shown = ", ".join(describe_node(node) for node in missing[:5])
        problems.append(f"{len(missing)} on no chain: {shown}{' ...' if len(missing) > 5 else ''}")
    return results, problems


def describe_node(node):
    if node[0] == "flop":
        return f"flop {node[1]}"
    if node[0] == "segment":
        return f"{node[1][0]} chain {node[1][1]}"
    return f"port {node[1]}"


def shift_figures(path):
    """Read the chain lengths and polarities that the scan shift simulation printed."""
    if not os.path.exists(path):
        raise Failure(f"no scan shift simulation log {path} (make scan-sim writes it)")
    text = open(path).read()
    chains = {int(number): (int(length), polarity == "inverting")
              for number, length, polarity in re.findall(r"^chain (\d+): length (\d+), (inverting|non-inverting),",
                                                         text, re.M)}
    verdict = re.search(r"^PASS scan shift: (\d+) chains, longest (\d+) flops", text, re.M)
    if verdict is None:
        raise Failure(f"{path} has no PASS line of the scan shift simulation")
    if len(chains) != int(verdict.group(1)):
        raise Failure(f"{path} lists {len(chains)} chains, its PASS line {verdict.group(1)}")
    return chains, int(verdict.group(2))


def write_level(name, results, folder):
    """Write one CSV row per flop, from scan input to scan output."""
    path = os.path.join(folder, f"{name}.csv")
    with open(path, "w", newline="") as handle:
        handle.write(f"# Scan chains of {name}, written by scripts/scan_chains.py\n")
        handle.write("# load 1: the flop holds the inverse of the bit shifted in at scan_in\n")
        handle.write("# unload 1: scan_out gives the inverse of the value the flop holds\n")
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "position", "instance", "master", "load", "unload"])
        for chain in results:
            for position, flop in enumerate(chain["flops"], 1):
                writer.writerow([chain["chain"], chain["scan_in"], chain["scan_out"], position, flop["instance"],
                                 flop["master"], flop["load"], flop["unload"]])
    return path


def summary_lines(name, netlist, results, others):
    lines = [f"{name}: {netlist}", ""]
    lines.append(f"{'chain':>5}  {'scan in':12} {'scan out':12} {'length':>6}  {'polarity':13} {'buffers':>7}  "
                 f"first flop / last flop / scan-out gates")
    for chain in results:
        flops = chain["flops"]
        through = f" (through {', '.join(chain['slices'])})" if chain["slices"] else ""
        lines.append(f"{chain['chain']:5d}  {chain['scan_in']:12} {chain['scan_out']:12} {len(flops):6d}  "
                     f"{'inverting' if chain['polarity'] else 'non-inverting':13} {chain['buffers']:7d}  "
                     f"{flops[0]['instance']}{through}")
        lines.append(f"{'':59}{flops[-1]['instance']}")
        for gate in chain["gates"]:
            lines.append(f"{'':59}{gate}")
    lines.append("")
    flops = sum(len(chain["flops"]) for chain in results)
    lines.append(f"{name}: {len(results)} chains, {flops} scan flops, longest "
                 f"{max(len(chain['flops']) for chain in results)}")
    if others:
        lines.append(f"{name}: {len(others)} flops without a scan input, on no chain: " +
                     ", ".join(f"{instance} ({master})" for instance, master in others))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Describe the scan chains of both levels for the tester.")
    parser.add_argument("--slice-netlist", default=RESULTS.format("acl_slice"))
    parser.add_argument("--netlist", default=RESULTS.format("kantele_acl"), help="top netlist")
    parser.add_argument("--slice-log", default=SHIFT_LOGS.format("slice"),
                        help="scan shift simulation log of the slice")
    parser.add_argument("--top-log", default=SHIFT_LOGS.format("top"), help="scan shift simulation log of the block")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "chains"))
    args = parser.parse_args()
    start = time.time()
    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)
    problems = []
    summary = []
    try:
        top_chains = package_value("TOP_CHAINS")
        slice_chains = package_value("SLICE_CHAINS")
        slices = package_value("SLICES")

        # Port lists of the kit's cells and the SRAM models
        masters = {}
        for cell, declarations in kit_ports().items():
            masters[cell] = {pin: (kind, None) for kind, group in declarations for pin in group}
        for model in PROJECT_MODELS:
            path = os.path.join(ROOT, "models", model)
            name = os.path.splitext(model)[0]
            ports = header_ports(open(path).read(), name) if os.path.exists(path) else None
            if ports is None:
                raise Failure(f"no ports of {name} in {path}")
            masters[name] = ports

        # Slice chains
        texts = {}
        for level_name, path in [("acl_slice", args.slice_netlist), ("kantele_acl", args.netlist)]:
            if not os.path.exists(path):
                raise Failure(f"no netlist {path}")
            texts[level_name] = open(path).read()
            say(f"netlist: {level_name} {os.path.abspath(path)}")
        slice_level = Level(Module("acl_slice", texts["acl_slice"]), masters)
        say(f"acl_slice: {len(slice_level.flops)} scan flops, {len(slice_level.cells)} instances")
        slice_results, found = trace_level(slice_level, "acl_slice", slice_chains, {})
        problems += [f"acl_slice: {text}" for text in found]

        # Block chains, with the slice chains inside each slice instance
        masters["acl_slice"] = {port: value for port, value in slice_level.module.ports.items()}
        top_level = Level(Module("kantele_acl", texts["kantele_acl"]), masters, {"acl_slice"})
        instances = sorted(top_level.blocks.get("acl_slice", []))
        say(f"kantele_acl: {len(top_level.flops)} scan flops, {len(instances)} slices "
            f"({' '.join(instances)})")
        if len(instances) != slices:
            problems.append(f"kantele_acl: {len(instances)} slice instances, the package has {slices}")
        segments = {}
        broken = []
        for instance in instances:
            for number, chain in enumerate(slice_results):
                if chain is None:
                    broken.append((instance, number))
                else:
                    segments[(instance, number)] = {"flops": chain["flops"], "polarity": chain["polarity"],
                                                    "gates": chain["gates"], "buffers": chain["buffers"]}
        top_results, found = trace_level(top_level, "kantele_acl", top_chains + slices * slice_chains, segments,
                                         broken)
        problems += [f"kantele_acl: {text}" for text in found]

        # Slice chains reach the ports that the interface assigns to them
        for chain in top_results:
            if chain is None:
                continue
            number = chain["chain"]
            wanted = [] if number < top_chains else [
                f"u_slice{(number - top_chains) // slice_chains} chain {(number - top_chains) % slice_chains}"]
            if chain["slices"] != wanted:
                problems.append(f"kantele_acl: chain {number} runs through {chain['slices'] or 'no slice'}, "
                                f"expected {wanted or 'no slice'}")

        # Write the descriptions of the levels that closed
        for level_name, level, results in [("acl_slice", slice_level, slice_results),
                                           ("kantele_acl", top_level, top_results)]:
            if results and all(results):
                path = write_level(level_name, results, folder)
                say(f"{level_name}: wrote {path}")
                summary += summary_lines(level_name, os.path.abspath(
                    args.slice_netlist if level_name == "acl_slice" else args.netlist), results, level.others)
                for chain in results:
                    if len(chain["flops"]) > CHAIN_LIMIT:
                        problems.append(f"{level_name}: chain {chain['chain']} has {len(chain['flops'])} flops, "
                                        f"over {CHAIN_LIMIT}")
            else:
                say(f"{level_name}: no description written, chains did not close")

        # Cross-check with the scan shift simulation of each level
        for level_name, results, log in [("acl_slice", slice_results, args.slice_log),
                                          ("kantele_acl", top_results, args.top_log)]:
            simulated, longest = shift_figures(log)
            traced = {chain["chain"]: (len(chain["flops"]), bool(chain["polarity"])) for chain in results if chain}
            differ = [f"chain {number}: traced {traced.get(number)}, simulated {simulated.get(number)}"
                      for number in sorted(set(traced) | set(simulated)) if traced.get(number) != simulated.get(number)]
            line = (f"cross-check {level_name}: {len(simulated)} chains simulated, longest {longest}; "
                    f"{len(traced)} traced, longest {max((v[0] for v in traced.values()), default=0)}")
            say(line)
            summary.append(line + f" ({os.path.abspath(log)})")
            if differ:
                problems.append(f"{level_name}: traced and simulated chains disagree: " + "; ".join(differ[:6]))
            if traced and longest != max(v[0] for v in traced.values()):
                problems.append(f"{level_name}: longest chain traced {max(v[0] for v in traced.values())}, "
                                f"simulated {longest}")
    except Failure as error:
        problems.append(str(error))

    # Write the summary and end on one verdict line
    for problem in problems:
        say(f"FAIL {problem}")
    verdict = (f"FAIL scan chains: {len(problems)} problems" if problems else
               "PASS scan chains: every chain closes, every scan flop is on one, and the lengths match the scan "
               "shift simulation")
    summary += [""] + [f"FAIL {problem}" for problem in problems] + [verdict]
    path = os.path.join(folder, "summary.txt")
    with open(path, "w") as handle:
        handle.write("Scan chains, written by scripts/scan_chains.py\n\n" + "\n".join(summary) + "\n")
    say(f"summary: {path}")
    say(f"total: {time.time() - start:.1f} s")
    say(verdict)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
