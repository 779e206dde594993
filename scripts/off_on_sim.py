#!/usr/bin/env python3
# Off-and-on four-state simulation of the block netlist

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import KIT_MODELS, PROJECT_MODELS, ROOT, STDCELL, fail, kit_ports, say

THREADS = 2
SIM_TIMEOUT_S = 7200
SLICE_OUTPUTS = ["vrd_valid", "vrd_priority", "vrd_rule", "rsp_valid", "rsp_data", "consumed", "ready",
                 "bist_done", "bist_fail", "scan_out"]

# Record kinds of the stimulus, as in off_on_sim.sv and off_on_model.sv
RECORD_END = 0
RECORD_TABLE = 1
RECORD_CLEAR = 2
RECORD_FIRST = 3
RECORD_WORD = 4
RECORD_PHASE = 5


def prefix_entries():
    """Read the prefix table size of a slice from the RTL package."""
    text = open(os.path.join(ROOT, "rtl", "acl_pkg.sv")).read()
    match = re.search(r"localparam\s+int\s+PREFIX_ENTRIES\s*=\s*(\d+)\s*;", text)
    if match is None:
        fail("off-on: no PREFIX_ENTRIES in rtl/acl_pkg.sv")
    return int(match.group(1))


def write_netlist(odb, netlist, build):
    """Write the Verilog of a database with openroad."""
    if not os.path.exists(odb):
        fail(f"off-on: no database {odb}")
    script = os.path.join(build, "write_" + os.path.basename(netlist) + ".tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
    say(f"netlist: writing {netlist} from {odb}")
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(THREADS), script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        say(result.stdout + result.stderr)
        fail(f"off-on: openroad could not write {netlist}")


def is_sequential(cell):
    return re.match(r"(SDF|DFF|DHL|DLL|ICG)", cell) is not None


def is_flop(cell):
    return re.match(r"(SDF|DFF|DHL|DLL)", cell) is not None


# Synthesis names a flop without reset $_DFF_P_ or $_DFFE_PP_ and the like
WITHOUT_RESET = re.compile(r"\$_DFFE?_[PN][PN]?_")


def sequential_module(cell, vt, ports, level):
    """Wrap a kit flop, latch or clock gate for one level.

    Top cells count their unknown outputs and report each one that turns
    unknown while the testbench watches. Slice cells drive unknown while the
    slices are off, and a toggle of the kit model's notifier leaves their
    stored state unknown for the power-up.

    Top flops without reset (level top_power_up) take a random value at the
    reset release if they are still unknown, and hold it until their next
    clock edge, after which the kit model runs on. A flop on the powered
    always-on rail holds 0 or 1, while the kit model keeps the unknown from
    time 0, and without this an unwritten entry that a register loads later
    counts as an unknown arriving in the top.
    """
    names = [p for _, group in ports[cell] for p in group]
    outputs = [p for kind, group in ports[cell] if kind == "output" for p in group]
    delay = "#0.02 " if is_flop(cell) else ""
    lines = [f"module {cell}_ASAP7_75t_{vt}_offon_{level} ({', '.join(names)});"]
    for kind, group in ports[cell]:
        lines.append(f"  {kind} {', '.join(group)};")
    lines.append(f"  wire {', '.join(p + '_cell' for p in outputs)};")
    connections = ", ".join(f".{p}({p + '_cell' if p in outputs else p})" for p in names)
    lines.append(f"  {cell}_ASAP7_75t_R u_cell ({connections});")
    if level == "top_power_up":
        lines += [f"  logic {', '.join(p + '_power_up' for p in outputs)};", "  bit holding = 1'b0;"]
        lines.append("  always @(off_on_sim_top.power_up) begin")
        for p in outputs:
            lines += [
                f"    if ({p}_cell === 1'bx) begin",
                f"      {p}_power_up = 1'($random(off_on_sim_top.power_up_seed) >> 16);",
                f"      holding = 1'b1;",
                f"    end",
            ]
        lines += ["    if (holding) off_on_sim_top.power_up_values++;", "  end"]
        clock = "CLK" if "CLK" in names else None
        if clock is None:
            fail(f"off-on: {cell} has no CLK pin for its power-up value")
        lines.append(f"  always @(posedge {clock}) holding = 1'b0;")
    for p in outputs:
        if level == "slice":
            lines.append(f"  assign {delay}{p} = off_on_sim_top.slices_off ? 1'bx : {p}_cell;")
        else:
            source = f"holding ? {p}_power_up : {p}_cell" if level == "top_power_up" else f"{p}_cell"
            lines += [
                f"  assign {delay}{p} = {source};",
                f"  bit {p}_unknown = 1'b1;",
                f"  initial off_on_sim_top.flops_unknown++;",
                f"  always @({p}) begin",
                f"    if ((^{p} === 1'bx) != {p}_unknown) begin",
                f"      {p}_unknown = !{p}_unknown;",
                f"      if ({p}_unknown) begin",
                f"        off_on_sim_top.flops_unknown++;",
                f"        if (off_on_sim_top.watch_state) begin",
                f"          off_on_sim_top.flops_turned_unknown++;",
                f"          if (off_on_sim_top.flops_turned_unknown <= 10)",
                f"            $display(\"%t: top cell %m output {p} turned unknown\", $realtime);",
                f"        end",
                f"      end else begin",
                f"        off_on_sim_top.flops_unknown--;",
                f"      end",
                f"    end",
                f"  end",
                f"  always @(off_on_sim_top.list_unknown) if ({p}_unknown) $display(\"UNKNOWN %m\");",
            ]
    if level == "slice":
        lines.append("  always @(posedge off_on_sim_top.slices_off) u_cell.notifier = (u_cell.notifier !== 1'b1);")
    lines.append("endmodule")
    lines.append("")
    return lines


def cell_shim(top_netlist, slice_netlist, build):
    """Write simulation copies of both netlists and the cells they need.

    LVT and SLVT masters are aliases of the kit's RVT models, which are the
    only behavioural models it ships. Flops get a 20 ps output delay, because
    the zero-delay models race where a clock passes more buffers than the
    data.
    """
    ports = kit_ports()
    master = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL)(\s+)(\\\S+|\w+)", re.M)
    combinational = set()
    sequential = set()
    copies = []
    top_flops = 0
    power_up_flops = 0
    for netlist, level in [(top_netlist, "top"), (slice_netlist, "slice")]:
        text = open(netlist).read()

        # Drop any stand-in for the slice or an SRAM, which the simulation takes from its own files
        stand_ins = r"acl_slice|fakeram\w*|fakeregfile\w*" if level == "top" else r"fakeram\w*|fakeregfile\w*"
        text, dropped = re.subn(rf"^module\s+({stand_ins})\b.*?^endmodule\s*$", "", text, flags=re.S | re.M)
        if dropped:
            say(f"netlist: {dropped} stand-in modules dropped from the {level} netlist")

        def variant(cell, instance, level=level):
            if level == "top" and is_flop(cell) and WITHOUT_RESET.search(instance):
                return "top_power_up"
            return level

        for _, cell, vt, _, instance in master.findall(text):
            if is_sequential(cell):
                sequential.add((cell, vt, variant(cell, instance)))
                if level == "top":
                    top_flops += 1
                    power_up_flops += variant(cell, instance) == "top_power_up"
            elif vt != "R":
                combinational.add((cell, vt))

        def rename(match):
            cell = match.group(2)
            suffix = f"_offon_{variant(cell, match.group(5))}" if is_sequential(cell) else ""
            return f"{match.group(1)}{cell}_ASAP7_75t_{match.group(3)}{suffix}{match.group(4)}{match.group(5)}"

        copy = os.path.join(build, f"offon_{level}_" + os.path.basename(netlist))
        with open(copy, "w") as handle:
            handle.write(master.sub(rename, text))
        copies.append(copy)

    lines = ["// Off-and-on simulation cells, written by scripts/off_on_sim.py", "`timescale 1ns/1ps", ""]
    for cell, vt in sorted(combinational):
        if cell not in ports:
            fail(f"off-on: no kit model for {cell}_ASAP7_75t_{vt}")
        names = [p for _, group in ports[cell] for p in group]
        lines.append(f"module {cell}_ASAP7_75t_{vt} ({', '.join(names)});")
        for kind, group in ports[cell]:
            lines.append(f"  {kind} {', '.join(group)};")
        lines.append(f"  {cell}_ASAP7_75t_R u_cell ({', '.join(f'.{p}({p})' for p in names)});")
        lines.append("endmodule")
        lines.append("")
    for cell, vt, level in sorted(sequential):
        if cell not in ports:
            fail(f"off-on: no kit model for {cell}_ASAP7_75t_{vt}")
        lines += sequential_module(cell, vt, ports, level)
    shim = os.path.join(build, "offon_cells.v")
    with open(shim, "w") as handle:
        handle.write("\n".join(lines))
    say(f"cells: {len(combinational)} LVT or SLVT aliases, {len(sequential)} sequential wrappers, "
        f"{top_flops} top flops, latches and clock gates watched, {power_up_flops} of them without reset")
    if power_up_flops == 0:
        fail("off-on: no top flop without reset found by its synthesis name")
    return copies + [shim], top_flops


def memories(text):
    """List the SRAM instances of a netlist with their depth."""
    found = []
    for model, name in re.findall(r"^\s*((?:fakeram\w*|fakeregfile)_\d+x\d+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        depth = int(re.search(r"_(\d+)x\d+$", model).group(1))
        found.append((name, depth))
    return found


def write_paths(top_netlist, slice_netlist, build, top_flops):
    """Write the testbench's tasks that reach into the netlist hierarchy."""
    top_text = open(top_netlist).read()
    slice_text = open(slice_netlist).read()
    slices = re.findall(r"^\s*acl_slice\s+(\S+)\s*\(", top_text, re.M)
    slice_memories = memories(slice_text)
    top_memories = memories(top_text)
    header = re.search(r"^module acl_slice\s*\(.*?\);(.*?)^endmodule", slice_text, re.S | re.M)
    if not slices or not slice_memories or not top_memories or header is None:
        fail(f"off-on: found {len(slices)} slices, {len(slice_memories)} slice SRAMs, "
             f"{len(top_memories)} top SRAMs")
    declared = re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", header.group(1), re.M)
    missing = [name for name in SLICE_OUTPUTS if name not in declared]
    if missing:
        fail(f"off-on: slice netlist lacks outputs {' '.join(missing)}")
    say(f"paths: {len(slices)} slices, {len(slice_memories)} SRAMs and {len(declared)} outputs each, "
        f"{len(top_memories)} top SRAMs")

    lines = ["// Netlist paths of the off-and-on testbench, written by scripts/off_on_sim.py", ""]
    lines.append(f"localparam int TOP_FLOPS = {top_flops};")
    lines.append("")
    lines.append("task automatic corrupt_slices();")
    for instance in slices:
        for name, depth in slice_memories:
            lines.append(f"  for (int i = 0; i < {depth}; i++) dut.{instance}.{name} .mem[i] = 'x;")
            lines.append(f"  force dut.{instance}.{name} .rd_out = 'x;")
        for port in declared:
            lines.append(f"  force dut.{instance}.{port} = 'x;")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic restore_slices();")
    for instance in slices:
        for name, _ in slice_memories:
            lines.append(f"  release dut.{instance}.{name} .rd_out;")
        for port in declared:
            lines.append(f"  release dut.{instance}.{port};")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic int top_sram_unknown();")
    lines.append("  int count;")
    lines.append("  count = 0;")
    for name, depth in top_memories:
        lines.append(f"  for (int i = 0; i < {depth}; i++) if (^dut.{name} .mem[i] === 1'bx) count++;")
    lines.append("  return count;")
    lines.append("endfunction")
    with open(os.path.join(build, "off_on_paths.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def record(kind, flag=0, index=0, data=0):
    return f"{kind:01x}{flag:01x}{index:04x}{data:032x}"


def rule_set(rng):
    """A small rule set: four prefixes, three byte pairs, a few results."""
    writes = []
    prefixes = []
    for number, index in enumerate(rng.sample(range(prefix_entries()), 4)):
        length = rng.choice([16, 24, 32, 40, 48])
        value = prefixes[-1][0] if number % 2 else rng.getrandbits(48)
        prefixes.append((value, length))
        entry = value | (length << 48) | ((1 + number % 3) << 54) | (1 << 58)
        writes.append((0, index, entry))

    bytes_a = rng.sample(range(256), 3)
    bytes_b = rng.sample(range(256), 3)
    for code, chosen in [(1, bytes_a), (2, bytes_b)]:
        for value in chosen:
            writes.append((code, value, sum(rng.randrange(4) << (4 * c) for c in range(8))))
    for index in rng.sample([a * 16 + b for a in range(4) for b in range(4)], 6):
        writes.append((3, index, sum(rng.randrange(4) << (4 * c) for c in range(8))))

    rules = [0] + rng.sample(range(1, 512), 3)
    for index in rng.sample([c * 16 + f for c in range(4) for f in range(4)], 8):
        results = 0
        for tag in range(4):
            results |= ((rng.randrange(128) << 9) | rng.choice(rules)) << (16 * tag)
        writes.append((4, index, results))
    for rule in rules:
        writes.append((5, rule, rng.getrandbits(128)))
    return writes, prefixes, bytes_a, bytes_b


def element(rng, prefixes, bytes_a, bytes_b):
    word = rng.getrandbits(128)
    if rng.random() < 0.8:
        value, length = rng.choice(prefixes)
        mask = ((1 << length) - 1) << (48 - length)
        locator = (value & mask) | ((word >> 80) & ~mask & ((1 << 48) - 1))
        word = (word & ~(((1 << 48) - 1) << 80)) | (locator << 80)
    if rng.random() < 0.85:
        word = (word & ~(0xFF << 72)) | (rng.choice(bytes_a) << 72)
    if rng.random() < 0.85:
        word = (word & ~(0xFF << 64)) | (rng.choice(bytes_b) << 64)
    return word


def packets(rng, count, gaps, tables, longest=4):
    lines = []
    for _ in range(count):
        length = rng.randint(0, longest)
        segments_left = rng.randrange(length) if length else 0
        if rng.random() < 0.1:
            segments_left = length + 1
        first = element(rng, *tables)
        first = (first & ~0xFFFF) | (length << 8) | segments_left
        lines.append(record(RECORD_FIRST, 0, rng.randint(*gaps), first))
        for _ in range(length):
            lines.append(record(RECORD_WORD, 0, 0, element(rng, *tables)))
    return lines


def write_stimulus(path, seed):
    """Write the phases that off_on_sim.sv runs through in order."""
    rng = random.Random(seed)
    first_writes, *first_tables = rule_set(rng)
    second_writes, *second_tables = rule_set(rng)
    lines = [record(RECORD_PHASE, 0, 0)]
    lines += [record(RECORD_TABLE, code, index, data) for code, index, data in first_writes]
    lines.append(record(RECORD_PHASE, 0, 1))
    lines += packets(rng, 48, (0, 2), first_tables, 8)
    lines.append(record(RECORD_PHASE, 1, 2))
    lines += packets(rng, 12, (0, 6), first_tables)
    lines.append(record(RECORD_PHASE, 1, 3))
    lines += packets(rng, 12, (0, 30), first_tables)
    lines.append(record(RECORD_PHASE, 1, 4))
    lines += packets(rng, 16, (20, 40), first_tables)
    lines.append(record(RECORD_PHASE, 0, 5))
    lines.append(record(RECORD_CLEAR))
    lines += [record(RECORD_TABLE, code, index, data) for code, index, data in second_writes]
    lines.append(record(RECORD_PHASE, 0, 6))
    lines += packets(rng, 32, (0, 2), second_tables, 8)
    lines.append(record(RECORD_PHASE, 0, 7))
    lines += packets(rng, 36, (0, 2), second_tables, 3)
    lines.append(record(RECORD_END))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"stimulus: seed {seed}, {len(first_writes)} and {len(second_writes)} table writes, "
        f"{sum(1 for line in lines if line[0] == str(RECORD_FIRST))} packets in {len(lines)} records")
    return len(lines)


def expected_verdicts(stimulus, expected, rail_fail, build):
    """Run the reference model on the stimulus with Verilator."""
    model_dir = os.path.join(build, "model")
    sources = [os.path.join(ROOT, "rtl", "acl_pkg.sv"), os.path.join(ROOT, "tb", "acl_model.sv"),
               os.path.join(ROOT, "scripts", "off_on_model.sv")]
    command = ["verilator", "--binary", "-j", str(THREADS), "-Wno-fatal", "--top-module", "off_on_model",
               "--Mdir", model_dir, "-o", "off_on_model"] + sources
    say("model: building tb/acl_model.sv with Verilator")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        say("\n".join((result.stdout + result.stderr).splitlines()[-30:]))
        fail("off-on: the reference model did not build")
    result = subprocess.run([os.path.join(model_dir, "off_on_model"), f"+stimulus={stimulus}"],
                            capture_output=True, text=True, timeout=600)
    verdicts = re.findall(r"^EXPECT (\d+) ([0-9a-f]{40}) ([0-9a-f]{40})$", result.stdout, re.M)
    if result.returncode != 0 or "MODEL DONE" not in result.stdout or "MODEL ERROR" in result.stdout:
        say(result.stdout + result.stderr)
        fail("off-on: the reference model did not run")
    with open(expected, "w") as handle:
        handle.write("\n".join(verdict for _, verdict, _ in verdicts) + "\n")
    with open(rail_fail, "w") as handle:
        handle.write("\n".join(verdict for _, _, verdict in verdicts) + "\n")
    bypass = sum(1 for _, verdict, _ in verdicts if (int(verdict, 16) >> (128 + 24)) & 1)
    say(f"model: {len(verdicts)} expected verdicts, {bypass} of them bypass")
    return len(verdicts)


def main():
    parser = argparse.ArgumentParser(description="Power the slices off and on in a four-state netlist simulation.")
    parser.add_argument("--netlist", default=os.environ.get("OFF_ON_NETLIST"),
                        help="top netlist (default: $OFF_ON_NETLIST, else written from --odb)")
    parser.add_argument("--slice-netlist", default=os.environ.get("OFF_ON_SLICE_NETLIST"),
                        help="slice netlist (default: $OFF_ON_SLICE_NETLIST, else written from --slice-odb)")
    parser.add_argument("--odb", default=os.environ.get("OFF_ON_ODB"), help="top database to write the netlist from")
    parser.add_argument("--slice-odb", default=os.environ.get("OFF_ON_SLICE_ODB"),
                        help="slice database to write the netlist from")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--dump", metavar="FROM:TO", help="write the top's nets from FROM to TO ns to offon.vcd")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "netsim_offon"))
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    start = time.time()

    # Check the tools and the kit's models
    for tool in ["iverilog", "vvp", "verilator"] + ([] if args.netlist and args.slice_netlist else ["openroad"]):
        if shutil.which(tool) is None:
            fail(f"off-on: no {tool} on the path")
    for name in KIT_MODELS:
        if not os.path.exists(os.path.join(STDCELL, name)):
            fail(f"off-on: no kit model {os.path.join(STDCELL, name)}")

    # Get the two netlists
    netlists = []
    for given, odb, name in [(args.netlist, args.odb, "kantele_acl"), (args.slice_netlist, args.slice_odb, "acl_slice")]:
        if given:
            netlist = os.path.abspath(given)
        elif odb:
            netlist = os.path.join(build, name + ".v")
            write_netlist(os.path.abspath(odb), netlist, build)
        else:
            fail(f"off-on: give a netlist or a database for {name}")
        if not os.path.exists(netlist):
            fail(f"off-on: no netlist {netlist}")
        say(f"netlist: {name} {netlist}")
        netlists.append(netlist)

    # Write the stimulus and the model's verdicts
    stimulus = os.path.join(build, "stimulus.hex")
    expected = os.path.join(build, "expected.hex")
    rail_fail = os.path.join(build, "rail_fail.hex")
    records = write_stimulus(stimulus, args.seed)
    verdicts = expected_verdicts(stimulus, expected, rail_fail, build)

    # Compile the netlists with the kit's cells and the project's SRAM models
    sources, top_flops = cell_shim(netlists[0], netlists[1], build)
    write_paths(netlists[0], netlists[1], build, top_flops)
    sources = [os.path.join(ROOT, "rtl", "acl_pkg.sv"), os.path.join(ROOT, "scripts", "off_on_sim.sv")] + sources
    sources += [os.path.join(STDCELL, name) for name in KIT_MODELS]
    sources += [os.path.join(ROOT, "models", name) for name in PROJECT_MODELS]
    roots = ["-s", "off_on_sim_top"]

    # Dump a window of the top's nets for tracing an unknown
    if args.dump:
        match = re.fullmatch(r"(\d+(?:\.\d+)?):(\d+(?:\.\d+)?)", args.dump)
        if match is None or float(match.group(2)) <= float(match.group(1)):
            fail(f"off-on: --dump {args.dump}: give FROM:TO in ns")
        dump = os.path.join(build, "offon_dump.v")
        with open(dump, "w") as handle:
            handle.write("`timescale 1ns/1ps\nmodule off_on_dump;\n  initial begin\n"
                         f"    #{match.group(1)};\n    $dumpfile(\"{os.path.join(build, 'offon.vcd')}\");\n"
                         "    $dumpvars(1, off_on_sim_top.dut);\n"
                         f"    #{float(match.group(2)) - float(match.group(1))};\n    $dumpoff;\n    $dumpflush;\n"
                         "  end\nendmodule\n")
        sources.append(dump)
        roots += ["-s", "off_on_dump"]
        say(f"dump: top nets from {match.group(1)} to {match.group(2)} ns into {os.path.join(build, 'offon.vcd')}")

    binary = os.path.join(build, "off_on_sim.vvp")
    say("compile: iverilog off_on_sim_top")
    compile_start = time.time()
    result = subprocess.run(["iverilog", "-g2012", "-I", build, "-o", binary] + roots + sources,
                            capture_output=True, text=True)
    if result.returncode != 0:
        say("\n".join((result.stdout + result.stderr).splitlines()[:40]))
        fail("off-on: iverilog could not compile the testbench")
    say(f"compile: {time.time() - compile_start:.1f} s")

    # Run and echo the simulation as it goes
    log = os.path.join(build, "off_on_sim.log")
    lines = []
    unknown = []
    sim_start = time.time()
    with open(log, "w") as handle:
        command = ["vvp", "-n", binary, f"+stimulus={stimulus}", f"+records={records}", f"+expected={expected}",
                   f"+rail_fail={rail_fail}", f"+verdicts={verdicts}", f"+seed={args.seed}"]
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(SIM_TIMEOUT_S, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip())
            if line.startswith("UNKNOWN "):
                unknown.append(line.split()[1])
            elif not line.startswith(("PASS", "FAIL")):
                say(line.rstrip())
        process.wait()
        timer.cancel()
    if time.time() - sim_start >= SIM_TIMEOUT_S:
        fail(f"off-on: simulation stopped after {SIM_TIMEOUT_S} s")
    say(f"simulation: {time.time() - sim_start:.1f} s, log {log}")

    # Sum up the top flops that no write had reached when the watch began
    groups = {}
    for path in unknown:
        group = re.sub(r"[\[$].*", "", path.split(".dut.", 1)[-1].split("/")[0])
        groups[group] = groups.get(group, 0) + 1
    if unknown:
        say(f"unknown since reset when the watch began: {len(unknown)} outputs, " + ", ".join(
            f"{group} {count}" for group, count in sorted(groups.items(), key=lambda item: -item[1])))
    say(f"total: {time.time() - start:.1f} s")

    # End on exactly one verdict line
    results = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    if len(results) != 1:
        fail("off-on: the simulation gave no result")
    say(results[0])
    if process.returncode != 0 or not results[0].startswith("PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
