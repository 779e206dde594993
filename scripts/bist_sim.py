#!/usr/bin/env python3
# Memory BIST simulation of the block netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import KIT_MODELS, PROJECT_MODELS, ROOT, STDCELL, cell_shim, say

TOP_NETLIST = os.path.join(ROOT, "build", "kantele_acl", "results", "asap7", "kantele_acl", "base", "6_final.v")
SLICE_NETLIST = os.path.join(ROOT, "build", "acl_slice", "results", "asap7", "acl_slice", "base", "6_final.v")
RUN_TIMEOUT_S = 3600
TDR_FAIL_BITS = 19
SLICES = 4

# SRAMs in the order of the data register's fail bits (doc/interface.rst)
SLICE_SRAMS = [("u_field_a", "fakeram7_256x32"), ("u_field_b", "fakeram7_256x32"),
               ("u_combine", "fakeram7_256x32"), ("u_combination", "fakeram_256x64")]
TOP_SRAMS = [("u_action/u_low", "fakeram_256x128"), ("u_action/u_high", "fakeram_256x128"),
             ("u_reorder/u_array", "fakeregfile_64x64")]

# Every slice SRAM reports fail when the slices are not On at the start
SLICE_SRAM_COUNT = SLICES * len(SLICE_SRAMS)
SLICE_OFF_MASK = (1 << SLICE_SRAM_COUNT) - 1

# Instances of each kind in the specification's memory table
KIND_COUNTS = {"fakeram7_256x32": 12, "fakeram_256x64": 4, "fakeram_256x128": 2, "fakeregfile_64x64": 1}

# Port names that the access counters and the planted fault use
# Icarus 13 can give $isunknown of a concatenation as true while every bit is
# known, so the unknown tests compare each bit.
MODEL_HOOKS = {
    "fakeram": {"write_clock": "clk", "read_clock": "clk", "write": "ce_in && we_in",
                "read": "ce_in && !we_in", "unknown": "ce_in === 1'bx || (ce_in === 1'b1 && we_in === 1'bx)"},
    "fakeregfile": {"write_clock": "wclk", "read_clock": "rclk", "write": "wen_in", "read": "ren_in",
                    "unknown": "wen_in === 1'bx || ren_in === 1'bx"},
}

# Runs: name, slices On, planted fault (SRAM, word, bit, value) or None
RUNS = [
    ("on", True, None),
    ("stuck_256x32", True, (5, 0x5A, 17, 1)),
    ("stuck_256x64", True, (11, 0xC3, 40, 0)),
    ("stuck_256x128", True, (16, 0x81, 100, 1)),
    ("stuck_64x64", True, (18, 0x2D, 7, 0)),
    ("off", False, None),
]


def fail(text):
    say("FAIL bist-sim: " + text)
    sys.exit(1)


def depth_of(kind):
    return int(re.search(r"_(\d+)x(\d+)$", kind).group(1))


def width_of(kind):
    return int(re.search(r"_(\d+)x(\d+)$", kind).group(2))


def memories(text):
    """List the SRAM instances of a netlist as (name, kind)."""
    found = re.findall(r"^\s*((?:fakeram\w*|fakeregfile)_\d+x\d+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    return [(name, kind) for kind, name in found]


def plain(name):
    return name.lstrip("\\")


def inventory(top_text, slice_text):
    """Name the 19 SRAMs in fail-bit order with their netlist paths."""
    slices = sorted(re.findall(r"^\s*acl_slice\s+(\S+)\s*\(", top_text, re.M))
    if slices != [f"u_slice{s}" for s in range(SLICES)]:
        fail(f"the top netlist holds slice instances {slices}, expected u_slice0 to u_slice3")
    slice_rams = memories(slice_text)
    top_rams = memories(top_text)

    srams = []
    for level, instances, found, wanted in [("slice", slices, slice_rams, SLICE_SRAMS),
                                             ("top", [None], top_rams, TOP_SRAMS)]:
        names = {plain(name): (name, kind) for name, kind in found}
        expected = {unit + "/u_ram" for unit, _ in wanted}
        extra = sorted(set(names) - expected)
        if extra:
            fail(f"the {level} netlist has SRAMs that the data register does not list: {' '.join(extra)}")
        for instance in instances:
            for unit, kind in wanted:
                key = unit + "/u_ram"
                if key not in names:
                    fail(f"no SRAM {key} in the {level} netlist")
                name, found_kind = names[key]
                if found_kind != kind:
                    fail(f"{key} is a {found_kind}, expected {kind}")
                path = f"dut.{instance}.{name} " if instance else f"dut.{name} "
                label = f"{instance}/{key}" if instance else key
                srams.append({"index": len(srams), "label": label, "kind": kind, "path": path})

    for kind, count in KIND_COUNTS.items():
        found = [sram for sram in srams if sram["kind"] == kind]
        if len(found) != count:
            fail(f"{len(found)} instances of {kind}, the specification lists {count}")
    if len(srams) != TDR_FAIL_BITS:
        fail(f"{len(srams)} SRAMs, the data register has {TDR_FAIL_BITS} fail bits")
    say(f"srams: {len(srams)} in the netlists, " + ", ".join(
        f"{KIND_COUNTS[kind]} x {kind}" for kind in KIND_COUNTS))
    for sram in srams:
        say(f"srams: {sram['index']:2d} {sram['label']:32s} {sram['kind']}")
    return slices, srams


def model_copies(build):
    """Copy the project's SRAM models with access counters and a stuck-at cell.

    The testbench sets stuck_on in one instance to plant the fault, and reads
    the counters. The stuck bit is written back on the falling edge after
    each write, so a read on the next rising edge returns it.
    """
    folder = os.path.join(build, "models")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for name in PROJECT_MODELS:
        source = os.path.join(ROOT, "models", name)
        if not os.path.exists(source):
            fail(f"no SRAM model {source}")
        text = open(source).read()
        hooks = MODEL_HOOKS["fakeregfile" if name.startswith("fakeregfile") else "fakeram"]
        if not re.search(r"^\s*reg\s+\[\d+:0\]\s+mem\s*\[", text, re.M) or text.count("endmodule") != 1:
            fail(f"{source} has no storage array mem in one module")
        for port in ["write_clock", "read_clock"]:
            if not re.search(rf"\binput\s+{hooks[port]}\b", text):
                fail(f"{source} has no clock input {hooks[port]}")
        added = f"""
  // Access counters and planted stuck-at cell, for scripts/bist_sim.sv
  integer writes = 0;
  integer reads = 0;
  integer unknown_controls = 0;
  reg     stuck_on = 1'b0;
  integer stuck_address = 0;
  integer stuck_bit = 0;
  reg     stuck_value = 1'b0;

  always @(posedge {hooks['write_clock']}) begin
    if ({hooks['unknown']}) begin
      unknown_controls = unknown_controls + 1;
    end else if ({hooks['write']}) begin
      writes = writes + 1;
    end
  end

  always @(posedge {hooks['read_clock']}) begin
    if (!({hooks['unknown']}) && ({hooks['read']})) begin
      reads = reads + 1;
    end
  end

  always @(negedge {hooks['write_clock']}) begin
    if (stuck_on) begin
      mem[stuck_address][stuck_bit] = stuck_value;
    end
  end

endmodule"""
        copy = os.path.join(folder, name)
        with open(copy, "w") as handle:
            handle.write(f"// Simulation copy of models/{name}, written by scripts/bist_sim.py\n`timescale 1ns/1ps\n")
            handle.write(text.replace("endmodule", added.lstrip("\n")))
        copies.append(copy)
    say(f"models: {len(copies)} SRAM models copied with counters and a stuck-at cell to {folder}")
    return copies


def write_paths(slices, srams, slice_text, build):
    """Write the testbench's functions that reach the SRAM models and slice ports."""
    header = re.search(r"^module acl_slice\s*\(.*?\);(.*?)^endmodule", slice_text, re.S | re.M)
    if header is None:
        fail("no module acl_slice in the slice netlist")
    outputs = re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", header.group(1), re.M)
    if not outputs:
        fail("the slice netlist declares no outputs")
    top_mask = sum(1 << sram["index"] for sram in srams if not sram["label"].startswith("u_slice"))

    lines = ["// SRAM paths of the BIST testbench, written by scripts/bist_sim.py", ""]
    lines.append(f"localparam int SRAMS = {len(srams)};")
    lines.append(f"localparam logic [SRAMS-1:0] TOP_SRAMS = {len(srams)}'h{top_mask:x};")
    lines.append("")

    def selector(name, body, result="int"):
        default = '""' if result == "string" else "-1"
        lines.append(f"function automatic {result} {name};")
        lines.append("  case (index)")
        for sram in srams:
            lines.append(f"    {sram['index']}: {body(sram)}")
        lines.append(f"    default: return {default};")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")

    selector("sram_name(int index)", lambda s: f"return \"{s['label']}\";", "string")
    selector("sram_depth(int index)", lambda s: f"return {depth_of(s['kind'])};")
    selector("sram_writes(int index)", lambda s: f"return {s['path']}.writes;")
    selector("sram_reads(int index)", lambda s: f"return {s['path']}.reads;")
    selector("sram_unknown_controls(int index)", lambda s: f"return {s['path']}.unknown_controls;")

    lines.append("task automatic plant_stuck(int index, int address, int bit_index, logic value);")
    lines.append("  case (index)")
    for sram in srams:
        path = sram["path"]
        lines.append(f"    {sram['index']}: begin")
        lines.append(f"      {path}.stuck_address = address;")
        lines.append(f"      {path}.stuck_bit = bit_index;")
        lines.append(f"      {path}.stuck_value = value;")
        lines.append(f"      {path}.stuck_on = 1'b1;")
        lines.append("    end")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")

    # Count the words that are not zero, leaving out the planted cell
    lines.append("function automatic int sram_words_left(int index, int stuck_address, int stuck_bit);")
    lines.append("  logic [127:0] word;")
    lines.append("  int count;")
    lines.append("  count = 0;")
    lines.append("  case (index)")
    for sram in srams:
        lines.append(f"    {sram['index']}: for (int i = 0; i < {depth_of(sram['kind'])}; i++) begin")
        lines.append(f"      word = {sram['path']}.mem[i];")
        lines.append("      if (i == stuck_address) word[stuck_bit] = 1'b0;")
        lines.append("      if (word !== '0) count++;")
        lines.append("    end")
    lines.append("  endcase")
    lines.append("  return count;")
    lines.append("endfunction")
    lines.append("")

    # Drive every slice output unknown while the rail is down
    lines.append("task automatic slices_unknown();")
    for instance in slices:
        for port in outputs:
            lines.append(f"  force dut.{instance}.{port} = 'x;")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic slices_released();")
    for instance in slices:
        for port in outputs:
            lines.append(f"  release dut.{instance}.{port};")
    lines.append("endtask")
    path = os.path.join(build, "bist_paths.svh")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"paths: {path}, {len(outputs)} outputs of each slice held unknown while the rail is down")


def expected_mask(slices_on, fault):
    mask = 0 if slices_on else SLICE_OFF_MASK
    if fault is not None and (slices_on or fault[0] >= SLICE_SRAM_COUNT):
        mask |= 1 << fault[0]
    return mask


def run_one(name, slices_on, fault, mask, binary, build, lock):
    """Run one case of the compiled testbench and judge its log."""
    log = os.path.join(build, f"bist_{name}.log")
    command = ["vvp", "-n", binary, f"+slices_on={int(slices_on)}", f"+expect_fail={mask:05x}"]
    if fault is not None:
        command += [f"+stuck_sram={fault[0]}", f"+stuck_address={fault[1]}", f"+stuck_bit={fault[2]}",
                    f"+stuck_value={fault[3]}"]
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=build)
        timer = threading.Timer(RUN_TIMEOUT_S, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip())
            with lock:
                say(f"[{name}] {line.rstrip()}")
        process.wait()
        timer.cancel()
    seconds = time.time() - start

    # Judge the run on its own lines, not on the bench's verdict alone
    problems = []
    if seconds >= RUN_TIMEOUT_S:
        problems.append(f"stopped after {RUN_TIMEOUT_S} s")
    verdicts = [line for line in lines if line.startswith(("PASS bist", "FAIL bist"))]
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} verdict lines")
    elif not verdicts[0].startswith("PASS"):
        problems.append(verdicts[0])
    for needed in ["resets released", "TDR before the start", "BIST start: Update-DR", "BIST phase: busy seen",
                   "BIST phase: done seen", "fail bits read:"]:
        if not any(needed in line for line in lines):
            problems.append(f"no line '{needed}'")
    read = [re.search(r"fail bits read: ([0-9a-fA-FxXzZ]{5})", line) for line in lines]
    read = [match.group(1) for match in read if match]
    if read and read[-1].lower() != f"{mask:05x}":
        problems.append(f"read {read[-1]}, expected {mask:05x}")
    if process.returncode != 0:
        problems.append(f"vvp exit code {process.returncode}")
    cycles = [re.search(r"done seen (\d+) core cycles", line) for line in lines]
    cycles = [match.group(1) for match in cycles if match]
    return {"name": name, "slices_on": slices_on, "fault": fault, "mask": mask, "read": read[-1] if read else "none",
            "cycles": cycles[-1] if cycles else "none", "seconds": seconds, "problems": problems, "log": log}


def main():
    parser = argparse.ArgumentParser(description="Run the memory BIST through the TAP data register on the netlists.")
    parser.add_argument("--netlist", default=TOP_NETLIST, help="top netlist (default: the top's 6_final.v)")
    parser.add_argument("--slice-netlist", default=SLICE_NETLIST, help="slice netlist (default: the slice's 6_final.v)")
    parser.add_argument("--runs", default=",".join(run[0] for run in RUNS),
                        help="comma-separated runs out of " + ", ".join(run[0] for run in RUNS))
    parser.add_argument("--expect", action="append", default=[], metavar="RUN=MASK",
                        help="replace the expected fail mask of a run (hexadecimal, bit i for SRAM i)")
    parser.add_argument("--jobs", type=int, default=3, help="runs at a time")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "bist"))
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    start = time.time()

    # Check the tools, the kit's models and the netlists
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"no {tool} on the path")
    for name in KIT_MODELS:
        if not os.path.exists(os.path.join(STDCELL, name)):
            fail(f"no kit model {os.path.join(STDCELL, name)}")
    netlists = []
    for path, level in [(args.netlist, "top"), (args.slice_netlist, "slice")]:
        path = os.path.abspath(path)
        if not os.path.exists(path):
            fail(f"no {level} netlist {path}")
        say(f"netlist: {level} {path}")
        netlists.append(path)
    top_text = open(netlists[0]).read()
    slice_text = open(netlists[1]).read()
    stand_ins = re.findall(r"^module\s+(acl_slice|fakeram\w*|fakeregfile\w*)\b", top_text, re.M)
    if stand_ins:
        fail(f"the top netlist defines {' '.join(stand_ins)}, which the simulation takes from its own files")

    # Link the netlists under names of their own, since both are 6_final.v
    for index, level in enumerate(["kantele_acl", "acl_slice"]):
        link = os.path.join(build, level + ".v")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(netlists[index], link)
        netlists[index] = link

    # Choose the runs and their expected fail bits
    known = {run[0]: run for run in RUNS}
    chosen = [name for name in args.runs.split(",") if name]
    unknown = [name for name in chosen if name not in known]
    if unknown or not chosen:
        fail(f"unknown runs {' '.join(unknown)}; the runs are {' '.join(known)}")
    masks = {name: expected_mask(known[name][1], known[name][2]) for name in chosen}
    for item in args.expect:
        match = re.fullmatch(r"(\w+)=(?:0x)?([0-9a-fA-F]+)", item)
        if match is None or match.group(1) not in masks:
            fail(f"--expect {item}: give RUN=MASK for one of the chosen runs")
        masks[match.group(1)] = int(match.group(2), 16)
        say(f"expect: run {match.group(1)} given fail mask {masks[match.group(1)]:05x}")

    # Write the SRAM inventory, the model copies and the testbench paths
    slices, srams = inventory(top_text, slice_text)
    models = model_copies(build)
    write_paths(slices, srams, slice_text, build)

    # Compile once with the kit's cells, then run each case on the same image
    sources = [os.path.join(ROOT, "rtl", "acl_pkg.sv"), os.path.join(ROOT, "scripts", "bist_sim.sv")]
    sources += cell_shim(netlists, build, "bist")
    sources += [os.path.join(STDCELL, name) for name in KIT_MODELS]
    sources += models
    binary = os.path.join(build, "bist_sim.vvp")
    say("compile: iverilog bist_sim_top")
    compile_start = time.time()
    if os.path.exists(binary):
        os.remove(binary)
    result = subprocess.run(["iverilog", "-g2012", "-I", build, "-o", binary, "-s", "bist_sim_top"] + sources,
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(binary):
        say("\n".join((result.stdout + result.stderr).splitlines()[:40]))
        fail("iverilog could not compile the testbench")
    say(f"compile: {time.time() - compile_start:.1f} s")

    lock = threading.Lock()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_one, name, known[name][1], known[name][2], masks[name], binary, build, lock)
                   for name in chosen]
        results = [future.result() for future in futures]

    # Sum up every run
    say("")
    say(f"{'run':15s} {'slices':6s} {'planted fault':32s} {'expected':8s} {'read':6s} {'cycles':7s} {'time':>7s}  result")
    for item in results:
        fault = item["fault"]
        planted = "none" if fault is None else f"SRAM {fault[0]} word {fault[1]} bit {fault[2]} at {fault[3]}"
        verdict = "pass" if not item["problems"] else "FAIL " + "; ".join(item["problems"])
        say(f"{item['name']:15s} {'On' if item['slices_on'] else 'Off':6s} {planted:32s} {item['mask']:05x}    "
            f"{item['read']:6s} {item['cycles']:7s} {item['seconds']:6.0f}s  {verdict}")
    say(f"total: {time.time() - start:.1f} s")
    failed = [item["name"] for item in results if item["problems"]]
    if failed:
        say(f"FAIL bist-sim: {len(failed)} of {len(results)} runs failed: {' '.join(failed)}")
        sys.exit(1)
    say(f"PASS bist-sim: {len(results)} runs, every fail mask as expected")


if __name__ == "__main__":
    main()
