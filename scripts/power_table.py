#!/usr/bin/env python3
# Hand-off power table of both levels

import argparse
import csv
import hashlib
import inspect
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import KIT_MODELS, PROJECT_MODELS, ROOT, STDCELL, is_flop, kit_ports

BUILD = os.path.join(ROOT, "build")
SLICE_RESULTS = os.path.join(BUILD, "acl_slice", "results", "asap7", "acl_slice", "base")
TOP_RESULTS = os.path.join(BUILD, "kantele_acl", "results", "asap7", "kantele_acl", "base")
WRAPPER = "power_table_tb"
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
MIN_ANNOTATED_PCT = 95.0
MIN_WINDOW_CYCLES = 300
STEADY_WINDOW_CYCLES = 1000
BUILD_TIMEOUT_S = 4 * 3600
SIM_TIMEOUT_S = 3 * 3600
STA_TIMEOUT_S = 2 * 3600

# Verilator cannot split the bench's test coroutine, the only C++ file above this size
LARGE_CPP_BYTES = 10 << 20

# SRAM power for IR in the specification's memory table (mW each)
SRAM_PLAN_MW = {"fakeram7_256x32": 1.5, "fakeram_256x64": 2.5, "fakeram_256x128": 4.0, "fakeregfile_64x64": 1.5}

# Workloads: the bench's run and the window whose activity counts
# A steady window is cut to its first cycles (STEADY_WINDOW_CYCLES by default), since the
# traffic repeats and the activity file's length sets OpenSTA's run time. The off period is
# taken whole.
WORKLOADS = {
    "peak": {"test": "workload", "window": "steady", "label": "peak", "capped": True},
    "typical": {"test": "short_packets", "window": "steady", "label": "typical", "capped": True},
    "off": {"test": "power", "window": "off", "label": "off period", "capped": False},
}

# Rows of the table: level, mode, workload and what is linked
ANALYSES = [
    ("kantele_acl", "func", "peak", "block"),
    ("kantele_acl", "func", "typical", "block"),
    ("kantele_acl", "func_off", "off", "top"),
    ("acl_slice", "func", "peak", "slice"),
    ("acl_slice", "func", "typical", "slice"),
]

SAY_LOCK = threading.Lock()
RUNNING = set()


def say(text):
    with SAY_LOCK:
        print(text, flush=True)


FAILED = threading.Event()


def fail(text):
    # Report only the first failure, since stopping the other steps makes them fail as well
    if not FAILED.is_set():
        FAILED.set()
        say("FAIL power-table: " + text)
    for process in list(RUNNING):
        process.kill()
    sys.exit(1)


def need(path, what):
    if not path or not os.path.exists(path):
        fail(f"missing {what}: {path}")
    return os.path.abspath(path)


def key_of(paths, *words):
    """Fingerprint input files and settings, so that a step whose inputs did not change is reused."""
    digest = hashlib.sha256()
    for path in paths:
        status = os.stat(path)
        digest.update(f"{os.path.abspath(path)} {status.st_size} {status.st_mtime_ns}\n".encode())
    for word in words:
        digest.update(f"{word}\n".encode())
    return digest.hexdigest()


def reusable(stamp, key, outputs):
    if not os.path.exists(stamp) or any(not os.path.exists(path) for path in outputs):
        return False
    return open(stamp).read().strip() == key


def run_logged(command, log, timeout, env=None, echo=None, cwd=None, prefix=""):
    """Run a command into a log, echo chosen lines, and stop it at the time-out."""
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=env, cwd=cwd, errors="replace")
        RUNNING.add(process)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if echo and echo(line):
                say(prefix + line.rstrip())
        process.wait()
        timer.cancel()
        RUNNING.discard(process)
    elapsed = time.time() - start
    if elapsed >= timeout:
        fail(f"{os.path.basename(command[0])} stopped at the time-out of {timeout} s, log {log}")
    return process.returncode, lines, elapsed


# Bench runs of the workloads
def bench_runs():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    slice_design = json.load(open(os.path.join(ROOT, "designs", "acl_slice.json")))
    period = design["clocks"][0]["period_ns"]
    runs = {}
    for name, workload in WORKLOADS.items():
        found = [entry for entry in design["bench"]["plusargs"]
                 if re.search(rf"\+test={workload['test']}(\s|$)", entry)]
        if len(found) != 1:
            fail(f"design.json has {len(found)} bench runs of test={workload['test']}, wanted one")
        runs[name] = found[0].split() + [f"+period_ns={period}"]
    instance = slice_design["bench"].get("instance", "")
    if not re.fullmatch(r"dut\.\w+", instance):
        fail(f"designs/acl_slice.json names the bench instance '{instance}', wanted dut.NAME")
    return runs, period, instance.split(".")[1]


# Simulation sources
def simulation_cells(netlists, sim):
    """Write copies of the netlists in which every cell is a wrapper of the kit's model.

    OpenSTA reads activity by cell pin, so each cell needs a scope of its own
    whose ports are traced, while the kit's models stay untraced. The kit
    ships RVT models only, and a cell's function does not depend on its
    threshold voltage, so every flavour wraps the RVT model. Flops drive
    their outputs 20 ps after the clock, as in the project's other netlist
    simulations, because the zero-delay models race where a clock passes
    more buffers than the data.
    """
    ports = kit_ports()
    master = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL)(\s)", re.M)
    used = set()
    copies = []
    for netlist, level in zip(netlists, ["kantele_acl", "acl_slice"]):
        text = open(netlist).read()
        used |= {(cell, flavour) for _, cell, flavour, _ in master.findall(text)}
        copy = os.path.join(sim, f"{level}_power.v")
        with open(copy, "w") as handle:
            handle.write(master.sub(lambda m: f"{m.group(1)}{m.group(2)}_ASAP7_75t_{m.group(3)}_power{m.group(4)}",
                                    text))
        copies.append(copy)

    lines = ["// Traced cell wrappers, written by scripts/power_table.py", "`timescale 1ns/1ps", ""]
    flops = 0
    for cell, flavour in sorted(used):
        if cell not in ports:
            fail(f"no kit model for {cell}_ASAP7_75t_{flavour}")
        names = [p for _, group in ports[cell] for p in group]
        outputs = [p for kind, group in ports[cell] if kind == "output" for p in group]
        delayed = is_flop(cell)
        flops += delayed
        inner = {p: (p + "_cell" if delayed and p in outputs else p) for p in names}
        lines.append(f"module {cell}_ASAP7_75t_{flavour}_power ({', '.join(names)});")
        for kind, group in ports[cell]:
            lines.append(f"  {kind} {', '.join(group)};")
        if delayed:
            lines.append("  /*verilator tracing_off*/")
            lines.append(f"  wire {', '.join(inner[p] for p in outputs)};")
            lines.append("  /*verilator tracing_on*/")
        lines.append(f"  {cell}_ASAP7_75t_R u_cell ({', '.join(f'.{p}({inner[p]})' for p in names)});")
        if delayed:
            lines += [f"  assign #0.02 {p} = {inner[p]};" for p in outputs]
        lines.append("endmodule")
        lines.append("")
    cells = os.path.join(sim, "cells_power.v")
    with open(cells, "w") as handle:
        handle.write("\n".join(lines))
    say(f"sim: {len(used)} cell masters wrapped, {flops} of them flops delayed by 20 ps")
    return copies, cells


def build_simulation(top_netlist, slice_netlist, build, threads, timeout):
    """Build the bench on both netlists with Verilator, tracing the cells' pins in the wrapper's window."""
    for tool in ["verilator", "make"]:
        if shutil.which(tool) is None:
            fail(f"no {tool} on the path")
    sim = os.path.join(build, "sim")
    os.makedirs(sim, exist_ok=True)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = [need(os.path.join(ROOT, name), "bench file") for name in design["bench"]["files"]]
    kit = [need(os.path.join(STDCELL, name), "kit model") for name in KIT_MODELS]
    models = [need(os.path.join(ROOT, "models", name), "SRAM model") for name in PROJECT_MODELS]
    package = need(os.path.join(ROOT, "rtl", "acl_pkg.sv"), "RTL package")
    wrapper = need(os.path.join(ROOT, "scripts", "power_table.sv"), "window wrapper")
    main = need(os.path.join(ROOT, "scripts", "power_table.cpp"), "simulation main")
    obj = os.path.join(sim, "obj")
    binary = os.path.join(obj, "power_sim")
    config = os.path.join(sim, "trace.vlt")
    copies = [os.path.join(sim, f"{level}_power.v") for level in ("kantele_acl", "acl_slice")]
    cells = os.path.join(sim, "cells_power.v")
    sources = [package] + copies + [cells] + kit + models + bench + [wrapper]
    command = ["verilator", "--cc", "--exe", main, "--timing", "--trace", "--trace-underscore",
               "--timescale", "1ns/1ps", "--output-split-cfuncs", "20000",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-ZERODLY",
               "--top-module", WRAPPER, "--Mdir", obj, "-o", "power_sim", config] + sources
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout

    # Verilate once for the same netlists, sources and command
    # The verilated model has a stamp of its own, so that a compile that stopped resumes
    # where it ended instead of verilating again.
    verilated = os.path.join(sim, "verilate.key")
    verilate_key = key_of([top_netlist, slice_netlist, package, wrapper, main] + kit + models + bench, version,
                          inspect.getsource(simulation_cells), *command)
    if reusable(verilated, verilate_key, [os.path.join(obj, f"V{WRAPPER}.mk")]):
        say(f"sim: reusing the verilated model in {obj}, from the same netlists, sources and command")
    else:
        for path in (verilated, os.path.join(sim, "build.key")):
            if os.path.exists(path):
                os.remove(path)
        if os.path.isdir(obj):
            shutil.rmtree(obj)
        simulation_cells([top_netlist, slice_netlist], sim)

        # Leave the kit's models untraced
        # A file whose tracing is off also stops tracing in every instance that it declares, so
        # the bench, which declares the dut, stays traced.
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            for path in kit:
                handle.write(f'tracing_off -file "{path}"\n')

        say(f"sim: verilating the bench on both netlists, log {sim}/verilate.log")
        code, _, elapsed = run_logged(command, os.path.join(sim, "verilate.log"), timeout,
                                      echo=lambda line: line.startswith(("%Error", "- Verilator:")))
        if code != 0:
            fail(f"Verilator could not read the netlists and the bench, log {sim}/verilate.log")
        say(f"sim: verilated in {elapsed / 60:.1f} min")
        with open(verilated, "w") as handle:
            handle.write(verilate_key + "\n")

    # Compile in one pass, the large files without optimization
    # GCC takes about an hour to optimize the bench's test coroutine at -O1, and the bench's
    # code sets no pace. The large files also skip the precompiled headers, which are built at
    # the flags of the other files. Their flags are private, so that the headers that they
    # depend on keep the common flags.
    large = sorted(name for name in os.listdir(obj)
                   if name.endswith(".cpp") and os.path.getsize(os.path.join(obj, name)) > LARGE_CPP_BYTES)
    makefile = os.path.join(obj, "power_table.mk")
    lines = ["# Written by scripts/power_table.py", f"include V{WRAPPER}.mk",
             "OPT_FAST = -O1", "OPT_SLOW = -O0", "OPT_GLOBAL = -O1"]
    for name in large:
        target = name[:-4] + ".o"
        lines += [f"{target}: private OPT_FAST = -O0", f"{target}: private OPT_SLOW = -O0",
                  f"{target}: private VK_PCH_I_FAST =", f"{target}: private VK_PCH_I_SLOW ="]
    text = "\n".join(lines) + "\n"
    if not os.path.exists(makefile) or open(makefile).read() != text:
        with open(makefile, "w") as handle:
            handle.write(text)
    stamp = os.path.join(sim, "build.key")
    key = key_of([makefile], verilate_key, version)
    if reusable(stamp, key, [binary]):
        say(f"sim: reusing {binary}, built from the same verilated model")
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    sizes = ", ".join(f"{name} ({os.path.getsize(os.path.join(obj, name)) >> 20} MB)" for name in large)
    say(f"sim: compiling with {threads} jobs at -O1, {sizes or 'no large file'} at -O0")
    log = os.path.join(sim, "compile.log")
    code, _, elapsed = run_logged(["make", "-C", obj, "-f", "power_table.mk", "-j", str(threads), "power_sim"],
                                  log, timeout)
    if code != 0 or not os.path.exists(binary):
        fail(f"the simulation did not compile, log {log}")
    say(f"sim: compiled in {elapsed / 60:.1f} min")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return binary


def simulate(name, binary, plusargs, window, cycle_limit, build, timeout):
    """Run one workload and return its windowed activity and the counts of the window."""
    run_dir = os.path.join(build, "sim", name)
    os.makedirs(run_dir, exist_ok=True)
    vcd = os.path.join(build, f"{name}.vcd")
    log = os.path.join(run_dir, "bench.log")
    stamp = os.path.join(run_dir, "run.key")
    key = key_of([binary], *plusargs, window, cycle_limit)
    if reusable(stamp, key, [vcd, log]):
        say(f"[{name}] reusing {vcd}, from the same simulation and plusargs")
        lines = open(log).read().splitlines()
    else:
        for path in (stamp, vcd):
            if os.path.exists(path):
                os.remove(path)
        command = [binary] + plusargs + [f"+power_window={window}", f"+power_cycles={cycle_limit}",
                                         f"+power_vcd={vcd}"]
        limit = f", at most {cycle_limit} cycles" if cycle_limit else ""
        say(f"[{name}] simulating {' '.join(plusargs)} on the netlists, window {window}{limit}")
        code, lines, elapsed = run_logged(command, log, timeout, cwd=ROOT, prefix=f"[{name}] ",
                                          echo=lambda line: line.startswith(("POWER", "BENCH", "FIGURE", "[")))
        say(f"[{name}] simulation ended after {elapsed / 60:.1f} min with code {code}")
        if code != 0:
            fail(f"[{name}] the simulation ended with code {code}, log {log}")

    # Judge the run and its window
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"[{name}] the bench did not pass on the netlists, log {log}")
    marks = [line.split() for line in lines if line.startswith("POWER WINDOW ")]
    counts = [line.split() for line in lines if line.startswith("POWER RATES ")]
    if len(marks) != 1 or len(counts) != 1:
        fail(f"[{name}] the simulation printed {len(marks)} window and {len(counts)} count lines, wanted one each")
    start, end = int(marks[0][2]), int(marks[0][3])
    cycles, words, verdicts = int(counts[0][3]), int(counts[0][5]), int(counts[0][7])
    if end <= start or not os.path.exists(vcd):
        fail(f"[{name}] no activity window was seen ({start} to {end} ps), log {log}")
    if cycles < MIN_WINDOW_CYCLES:
        fail(f"[{name}] the window holds {cycles} cycles, fewer than {MIN_WINDOW_CYCLES}")
    if cycle_limit and cycles != cycle_limit:
        fail(f"[{name}] the window holds {cycles} cycles, wanted {cycle_limit}: the bench's window is shorter")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    figures = {match.group(1): int(match.group(2))
               for match in (re.match(r"^FIGURE (\w+) (-?\d+)$", line) for line in lines) if match}
    return {"vcd": vcd, "start_ps": start, "end_ps": end, "cycles": cycles, "figures": figures, "log": log,
            "elements_per_cycle": words / cycles, "verdicts_per_cycle": verdicts / cycles}


def vcd_scope(path):
    """Find the bench's dut in the header of an activity file."""
    stack = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["$scope"]:
                stack.append(fields[2])
                if stack[-2:] == ["u_bench", "dut"]:
                    return "/".join(stack)
            elif fields[:1] == ["$upscope"]:
                stack.pop()
            elif fields[:1] == ["$enddefinitions"]:
                break
    fail(f"no u_bench/dut scope in the header of {path}")


# Power analysis in OpenSTA
def sections(lines):
    found = {}
    name = None
    for line in lines:
        match = re.match(r"^== (begin|end) (\w+)$", line)
        if match and match.group(1) == "begin":
            name = match.group(2)
            found[name] = []
        elif match:
            name = None
        elif name:
            found[name].append(line)
    return {key: "\n".join(value) for key, value in found.items()}


def parse_power(text, where):
    groups = {}
    for line in text.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            try:
                groups[match.group(1)] = [float(match.group(i)) * 1e3 for i in range(2, 6)]
            except ValueError:
                fail(f"unparsed power line in {where}: {line}")
    missing = [group for group in ["Sequential", "Combinational", "Clock", "Macro", "Total"] if group not in groups]
    if missing:
        fail(f"the power report in {where} has no {', '.join(missing)} line")
    return groups


def parse_instances(text, names, where):
    found = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 5:
            fields[4] = fields[4].replace("\\", "")
        if len(fields) == 5 and fields[4] in names:
            try:
                found[fields[4]] = [float(value) * 1e3 for value in fields[:4]]
            except ValueError:
                fail(f"unparsed instance line in {where}: {line}")
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"the instance report in {where} has no line for {', '.join(missing[:5])}")
    return found


def parse_annotation(text, where):
    """Read the pins annotated from the activity file and those left to a default.

    OpenSTA leaves out a source that annotated no pin, so a missing vcd line counts as none,
    while the report must still count the pins left to a default.
    """
    counts = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip():
            fail(f"unparsed line in the annotation report of {where}: {line}")
    if "unannotated" not in counts and "vcd" not in counts:
        fail(f"no vcd or unannotated pin count in the annotation report of {where}: {text[:300]!r}")
    counts.setdefault("vcd", 0)
    counts.setdefault("unannotated", 0)
    return counts


def plan_mw(masters):
    """SRAM power for IR of the given macros, from the specification's memory table."""
    return sum(SRAM_PLAN_MW[master] for master in masters)


def analyse(row, files, run, scope, build, timeout):
    level, mode, workload, linked = row
    name = f"{level}_{mode}_{workload}"
    log = os.path.join(build, "sta", name + ".log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    env = dict(os.environ)
    env.update({"POWER_LEVEL": linked, "POWER_MODE": mode, "POWER_VCD": run["vcd"], "POWER_SCOPE": scope})
    env.update({"POWER_" + key.upper(): path for key, path in files.items()})
    command = ["sta", "-no_init", "-exit", "-threads", "1", os.path.join(ROOT, "scripts", "power_table.tcl")]
    say(f"[{name}] OpenSTA: {linked} in {mode}, activity {os.path.basename(run['vcd'])} under {scope}")
    code, lines, elapsed = run_logged(command, log, timeout, env=env, prefix=f"[{name}] ",
                                      echo=lambda line: line.startswith(("power_table:", "Linked", "Error")))
    if code != 0 or "power_table: done" not in lines:
        fail(f"[{name}] OpenSTA ended with code {code}, log {log}")
    parts = sections(lines)
    for needed in ["annotation", "power", "instances"]:
        if needed not in parts:
            fail(f"[{name}] no {needed} report in {log}")
    counts = parse_annotation(parts["annotation"], log)
    groups = parse_power(parts["power"], log)
    memories = {}
    for line in lines:
        match = re.match(r"^SRAM (\S+) (\w+)$", line)
        if match:
            memories[match.group(1)] = match.group(2)
    expected = {"block": 19, "top": 3, "slice": 4}[linked]
    if len(memories) != expected:
        fail(f"[{name}] {len(memories)} SRAMs linked, wanted {expected}, log {log}")
    instances = parse_instances(parts["instances"], list(memories) + ([] if linked == "slice" else SLICES), log)

    # Split the total into the level's cells, its SRAMs and, at the top, its slices
    total = groups["Total"][3]
    slices = {} if linked == "slice" else {slice_name: instances[slice_name][3] for slice_name in SLICES}
    top_srams = sum(instances[memory][3] for memory in memories if memory.split("/")[0] not in SLICES)
    all_srams = sum(instances[memory][3] for memory in memories)
    if linked == "top":
        counted = {"cells": total - sum(slices.values()) - top_srams, "srams": top_srams,
                   "total": total - sum(slices.values())}
    else:
        counted = {"cells": total - all_srams, "srams": all_srams, "total": total}
    pins = sum(counts.values())
    result = {
        "name": name, "level": level, "mode": mode, "workload": workload, "linked": linked, "groups": groups,
        "slices": slices, "top_srams": top_srams, "top_cells": total - sum(slices.values()) - top_srams,
        "plan": plan_mw(memories.values()), "pins": pins, "annotated": counts["vcd"], "seconds": elapsed,
        "annotated_pct": 100.0 * counts["vcd"] / pins if pins else 0.0, "log": log, **counted,
    }
    say(f"[{name}] {result['total']:.2f} mW ({result['cells']:.2f} cells, {result['srams']:.2f} SRAMs), "
        f"{result['annotated_pct']:.2f}% of {pins} pins annotated, {elapsed / 60:.1f} min")
    return result


# Sign-off's static drop
def collect_ir(report_path, level):
    """Read a level's drop at peak from its sign-off report, or say that it was not run."""
    absent = {"level": level, "source": report_path, "rails": [], "power_mw": None}
    if not report_path or not os.path.exists(report_path):
        return {**absent, "state": "not run"}
    try:
        report = json.load(open(report_path))
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON: {error}")
    if report.get("top") != level:
        fail(f"{report_path} is the report of '{report.get('top')}', wanted {level}")
    checks = report.get("checks", {})
    ir = checks.get("ir")
    if not isinstance(ir, dict) or ir.get("status") not in ("pass", "fail", "open"):
        return {**absent, "state": "not run" if not isinstance(ir, dict) else f"not run ({ir.get('status')})"}
    rails = []
    for item in ir.get("items", []):
        match = re.match(r"^drop/(\S+)$", item.get("name", ""))
        figure = re.match(r"^\s*(-?[0-9.]+)\s*% \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)", item.get("text", ""))
        if match is None or figure is None:
            fail(f"unparsed ir item in {report_path}: {item}")
        rails.append({"rail": match.group(1), "drop_pct": float(figure.group(1)), "limit_pct": float(figure.group(2)),
                      "drop_mv": float(figure.group(3)), "where": figure.group(4), "status": item.get("status")})
    if not rails:
        fail(f"the ir check in {report_path} has no drop/NET items")
    worst = ir.get("figures", {}).get("ir_drop_pct")
    if isinstance(worst, dict):
        worst = worst.get("value")
    if not isinstance(worst, (int, float)):
        fail(f"the ir check in {report_path} gives no ir_drop_pct figure")
    if abs(max(rail["drop_pct"] for rail in rails) - worst) > 0.005:
        fail(f"ir_drop_pct {worst} in {report_path} is not the worst of its items")
    power = checks.get("power", {}).get("figures", {}).get("power_mw")
    if isinstance(power, dict):
        power = power.get("value")
    run_text = next((item.get("text", "") for item in checks.get("power", {}).get("items", [])
                     if item.get("name") == "total"), "")
    return {"level": level, "state": ir["status"], "source": report_path, "rails": rails, "worst_pct": worst,
            "power_mw": power, "power_text": run_text}


def collect_margin(log_path):
    """Read the drops at 1.25 times peak from the IR margin report, or say that it was not run."""
    if not log_path or not os.path.exists(log_path):
        return {"state": "not run", "source": log_path, "nets": [], "rails": [], "factor": 1.25}
    nets = []
    rails = []
    verdict = None
    factor = None
    for line in open(log_path).read().splitlines():
        fields = line.split()
        if line.startswith("IR drop at "):
            match = re.match(r"^IR drop at ([0-9.]+) times peak power$", line)
            if match is None:
                fail(f"unparsed line in {log_path}: {line}")
            factor = float(match.group(1))
        elif re.match(r"^(PASS|FAIL) ", line):
            verdict = fields[0]
        elif len(fields) == 10 and fields[0] in ("kantele_acl", "acl_slice"):
            try:
                nets.append({"level": fields[0], "net": fields[1], "rail": fields[2], "drop_pct": float(fields[3]),
                             "used_mw": float(fields[4]), "peak_mw": float(fields[5]), "scaled_pct": float(fields[7]),
                             "share_pct": float(fields[8]), "verdict": fields[9]})
            except ValueError:
                fail(f"unparsed line in {log_path}: {line}")
        elif len(fields) >= 4 and fields[0] in ("VDD", "VDD_SLICE", "VSS") and re.fullmatch(r"[0-9.]+", fields[1]):
            rails.append({"rail": fields[0], "scaled_pct": float(fields[1]), "limit_pct": float(fields[2]),
                          "parts": " ".join(fields[3:-1]), "verdict": fields[-1]})
    if factor is None or verdict is None or not nets or not rails:
        fail(f"unparsed IR margin report {log_path}: no factor, verdict, net or rail lines")
    return {"state": verdict, "source": log_path, "nets": nets, "rails": rails, "factor": factor}


# Table writing
def shown(path):
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


def write_outputs(results, runs, irs, margin, out_dir, sources):
    csv_path = os.path.join(out_dir, "power_table.csv")
    rst_path = os.path.join(out_dir, "power_table.rst")
    records = []

    # Power of each level
    power_rows = []
    for result in results:
        run = runs[result["workload"]]
        test = WORKLOADS[result["workload"]]["test"]
        power_rows.append([f"``{result['level']}``", f"``{result['mode']}``",
                           f"{WORKLOADS[result['workload']]['label']} (``test={test}``)", f"{run['cycles']:,}",
                           f"{run['elements_per_cycle']:.2f}", f"{run['verdicts_per_cycle']:.2f}",
                           f"{result['cells']:.2f}", f"{result['srams']:.2f}", f"{result['total']:.2f}",
                           f"{result['plan']:.1f}", f"{result['annotated_pct']:.2f}% of {result['pins']:,}"])
        where = ["power", result["level"], result["mode"], result["workload"]]
        for quantity, value in [("test", test), ("window_cycles", run["cycles"]),
                                ("elements_per_cycle", f"{run['elements_per_cycle']:.3f}"),
                                ("verdicts_per_cycle", f"{run['verdicts_per_cycle']:.3f}"),
                                ("cells_mw", f"{result['cells']:.3f}"), ("sram_liberty_mw", f"{result['srams']:.3f}"),
                                ("total_mw", f"{result['total']:.3f}"), ("sram_plan_mw", f"{result['plan']:.1f}"),
                                ("pins", result["pins"]), ("annotated_pins", result["annotated"]),
                                ("annotated_pct", f"{result['annotated_pct']:.2f}")]:
            records.append(where + [quantity, value])

    # Parts of the block in func
    blocks = {result["workload"]: result for result in results if result["linked"] == "block"}
    part_rows = []
    for part in ["top cells", "top SRAMs"] + SLICES:
        values = []
        for workload in ("peak", "typical"):
            result = blocks.get(workload)
            if result is None:
                values.append("not run")
                continue
            if part in SLICES:
                value = result["slices"][part]
            else:
                value = result["top_cells"] if part == "top cells" else result["top_srams"]
            values.append(f"{value:.2f}")
            records.append(["part", "kantele_acl", "func", workload, part.replace(" ", "_") + "_mw", f"{value:.3f}"])
        part_rows.append([f"``{part}``" if part in SLICES else part] + values)

    # Static drop at peak from sign-off, and its scaling to 1.25 times peak
    scaled = {(net["level"], net["net"]): net for net in margin["nets"]}
    drop_rows = []
    for ir in irs:
        if not ir["rails"]:
            drop_rows.append([f"``{ir['level']}``", "every rail", ir["state"], "", "", margin["state"]])
            records.append(["ir_peak", ir["level"], "func", "peak", "drop_pct", ir["state"]])
        for rail in ir["rails"]:
            net = scaled.get((ir["level"], rail["rail"]))
            drop_rows.append([f"``{ir['level']}``", f"``{rail['rail']}``", f"{rail['drop_pct']:.2f}",
                              f"{rail['limit_pct']:.2f}", f"``{rail['where']}``",
                              f"{net['scaled_pct']:.2f}" if net else "not run"])
            records.append(["ir_peak", ir["level"], "func", "peak", f"{rail['rail']}_drop_pct",
                            f"{rail['drop_pct']:.4f}"])
            records.append(["ir_scaled", ir["level"], "func", f"{margin['factor']:g} x peak",
                            f"{rail['rail']}_drop_pct", f"{net['scaled_pct']:.4f}" if net else "not run"])
    rail_rows = []
    for rail in margin["rails"]:
        rail_rows.append([f"``{rail['rail']}``", f"{rail['scaled_pct']:.2f}", f"{rail['limit_pct']:.2f}",
                          "pass" if rail["verdict"] == "ok" else "fail"])
        records.append(["ir_rail", "both", "func", f"{margin['factor']:g} x peak", f"{rail['rail']}_drop_pct",
                        f"{rail['scaled_pct']:.4f}"])
    if not margin["rails"]:
        rail_rows.append(["every rail", margin["state"], "3.00", margin["state"]])
        records.append(["ir_rail", "both", "func", "1.25 x peak", "drop_pct", margin["state"]])

    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "level", "mode", "workload", "quantity", "value"])
        writer.writerows(records)

    # Write the tables and what their figures rest on
    lines = ["Power at TT from OpenSTA on the routed netlists and parasitics of both levels, with the",
             "activity of the bench on the same netlists over each workload's window. Figures through the",
             "SRAMs rest on their typical-only views and are estimates. Written by scripts/power_table.py",
             "(make power-table) from " + ", ".join(sources) + ".", ""]
    lines += rst_table("Power of each level at TT",
                       ["Level", "Mode", "Workload", "Window (cycles)", "Elements a cycle", "Verdicts a cycle",
                        "Cells (mW)", "SRAMs by Liberty (mW, estimate)", "Total (mW)", "SRAMs for IR, planned (mW)",
                        "Annotated pins"], power_rows)
    sums = [f"{result['level']} {WORKLOADS[result['workload']]['label']} {result['total'] + result['plan']:.2f} mW"
            for result in results if result["mode"] == "func"]
    lines += ["With the plan's SRAM figures added, the totals in func read " + ", ".join(sums) + ".", ""]
    if blocks:
        lines += rst_table("Parts of the block in func at TT (mW)", ["Part", "Peak", "Typical"], part_rows)
    lines += rst_table("Static drop at peak from sign-off, and scaled to 1.25 times peak",
                       ["Level", "Rail", "At peak (%)", "Level's share (%)", "Worst instance", "1.25 x peak (%)"],
                       drop_rows)
    lines += rst_table("Static drop of each rail at 1.25 times peak, both levels added",
                       ["Rail", "Drop (%)", "Limit (%)", "Result"], rail_rows)
    for ir in irs:
        if ir.get("power_mw") is not None:
            basis = ir["power_text"].split(" on the ", 1)[-1]
            lines.append(f"Sign-off's drop of ``{ir['level']}`` rests on its power check's {ir['power_mw']:.2f} mW "
                         f"({basis}).")
    for ir in irs:
        if not ir["rails"]:
            where = "ir check in " if ir["source"] and os.path.exists(ir["source"]) else ""
            lines.append(f"The drop of ``{ir['level']}`` is {ir['state']}: no {where}{shown(ir['source'])}.")
    if margin["state"] == "not run":
        lines.append(f"The drop at 1.25 times peak is not run: no {shown(margin['source'])}.")
    else:
        lines.append(f"The scaled drops are those of {shown(margin['source'])}.")
    with open(rst_path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    return rst_path, csv_path


def main():
    parser = argparse.ArgumentParser(description="Power of both levels on the peak and typical workloads at TT.")
    parser.add_argument("--top-netlist", default=os.path.join(TOP_RESULTS, "6_final.v"))
    parser.add_argument("--slice-netlist", default=os.path.join(SLICE_RESULTS, "6_final.v"))
    parser.add_argument("--top-spef", default=os.path.join(TOP_RESULTS, "6_final.spef"))
    parser.add_argument("--slice-spef", default=os.path.join(SLICE_RESULTS, "6_final.spef"))
    parser.add_argument("--slice-lib", default=os.path.join(SLICE_RESULTS, "acl_slice_typical.lib"),
                        help="typical view of the slice, for the top alone in func_off")
    parser.add_argument("--ir-top", default=os.path.join(BUILD, "signoff", "kantele_acl", "report.json"))
    parser.add_argument("--ir-slice", default=os.path.join(BUILD, "signoff", "acl_slice", "report.json"))
    parser.add_argument("--ir-margin", default=os.path.join(BUILD, "reports", "ir_margin.log"))
    parser.add_argument("--out", default=os.path.join(BUILD, "power"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--min-annotated", type=float, default=MIN_ANNOTATED_PCT,
                        help="lowest share of annotated pins, in percent, for every row")
    parser.add_argument("--levels", default="kantele_acl,acl_slice",
                        help="levels whose rows are analysed, kantele_acl and acl_slice by default")
    parser.add_argument("--window-cycles", type=int, default=STEADY_WINDOW_CYCLES,
                        help="cycles of the peak and typical windows, 0 for the bench's whole window")
    parser.add_argument("--scope", help="activity scope to read instead of the bench's dut, a bad input")
    parser.add_argument("--build-timeout", type=int, default=BUILD_TIMEOUT_S)
    parser.add_argument("--sim-timeout", type=int, default=SIM_TIMEOUT_S)
    parser.add_argument("--sta-timeout", type=int, default=STA_TIMEOUT_S)
    args = parser.parse_args()
    start = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for name in ("power_table.rst", "power_table.csv"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    # Pick the rows of the chosen levels and the workloads that they need
    levels = [level for level in args.levels.split(",") if level]
    unknown = [level for level in levels if level not in ("kantele_acl", "acl_slice")]
    if unknown or not levels:
        fail(f"unknown levels '{args.levels}', use kantele_acl, acl_slice or both")
    rows = [row for row in ANALYSES if row[0] in levels]
    workloads = [name for name in WORKLOADS if any(row[2] == name for row in rows)]
    say(f"rows: {len(rows)} of {', '.join(levels)}, workloads {', '.join(workloads)}")

    # Check the tool and the routed views, the top's netlist for the bench in every case
    if shutil.which("sta") is None:
        fail("no sta on the path")
    files = {
        "top_netlist": need(args.top_netlist, "top netlist"),
        "slice_netlist": need(args.slice_netlist, "slice netlist"),
        "slice_spef": need(args.slice_spef, "slice parasitics"),
    }
    if "kantele_acl" in levels:
        files["top_spef"] = need(args.top_spef, "top parasitics")
        files["slice_lib"] = need(args.slice_lib, "slice typical Liberty")
    for key, path in files.items():
        say(f"input: {key.replace('_', ' ')} {path}")
    plusargs, period, slice_instance = bench_runs()

    # Simulate each workload on the netlists, and analyse its rows in OpenSTA as soon as it ends
    binary = build_simulation(files["top_netlist"], files["slice_netlist"], out, args.threads, args.build_timeout)
    runs = {}
    analyses = []
    pool = ThreadPoolExecutor(max_workers=args.threads)
    try:
        simulations = {pool.submit(simulate, name, binary, plusargs[name], WORKLOADS[name]["window"],
                                   args.window_cycles if WORKLOADS[name]["capped"] else 0, out,
                                   args.sim_timeout): name for name in workloads}
        for job in as_completed(simulations):
            name = simulations[job]
            run = runs[name] = job.result()
            run["scope"] = args.scope or vcd_scope(run["vcd"])
            say(f"[{name}] window {run['start_ps'] / 1000:.1f} to {run['end_ps'] / 1000:.1f} ns, "
                f"{run['cycles']} cycles, {run['elements_per_cycle']:.2f} elements and "
                f"{run['verdicts_per_cycle']:.2f} verdicts a cycle, {os.path.getsize(run['vcd']) >> 20} MB "
                f"of activity under {run['scope']}")
            for row in rows:
                if row[2] == name:
                    scope = f"{run['scope']}/{slice_instance}" if row[3] == "slice" else run["scope"]
                    analyses.append((row, pool.submit(analyse, row, files, run, scope, out, args.sta_timeout)))
        done = {row: job.result() for row, job in analyses}
    except SystemExit:
        pool.shutdown(wait=True, cancel_futures=True)
        raise
    pool.shutdown()
    results = [done[row] for row in rows]

    # Check the annotated share of every row
    low = [result for result in results if result["annotated_pct"] < args.min_annotated]
    for result in low:
        say(f"[{result['name']}] {result['annotated_pct']:.2f}% of {result['pins']} pins annotated, "
            f"below {args.min_annotated:g}%")
    if low:
        fail(f"{len(low)} of {len(results)} rows have less than {args.min_annotated:g}% of their pins annotated")

    # Collect the static drop of the chosen levels
    reports = {"kantele_acl": args.ir_top, "acl_slice": args.ir_slice}
    irs = [collect_ir(reports[level], level) for level in ("kantele_acl", "acl_slice") if level in levels]
    margin = collect_margin(args.ir_margin)
    for ir in irs:
        drops = ", ".join(f"{rail['rail']} {rail['drop_pct']:.3f}%" for rail in ir["rails"])
        say(f"ir: {ir['level']} at peak {ir['state']}, {drops or ir['source']}")
    drops = ", ".join(f"{rail['rail']} {rail['scaled_pct']:.3f}%" for rail in margin["rails"])
    say(f"ir: 1.25 times peak {margin['state']}, {drops or margin['source']}")

    # Write the table
    sources = [shown(path) for path in files.values()]
    rst, table = write_outputs(results, runs, irs, margin, out, sources)
    say(f"table: {rst} and {table}")
    for result in results:
        say(f"  {result['level']:<12} {result['mode']:<9} {result['workload']:<8} {result['total']:8.2f} mW "
            f"(cells {result['cells']:.2f}, SRAMs {result['srams']:.2f}), {result['annotated_pct']:.2f}% annotated")
    say(f"total: {(time.time() - start) / 60:.1f} min")
    say(f"PASS power-table: {len(results)} rows, each with at least {args.min_annotated:g}% of its pins annotated")


if __name__ == "__main__":
    main()
