#!/usr/bin/env python3
# Scan shift simulation of a netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_MODELS = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
PROJECT_MODELS = [
    "fakeram7_256x32.v",
    "fakeram_256x64.v",
    "fakeram_256x128.v",
    "fakeregfile_64x64.v",
]
RESULTS = {
    "acl_slice": os.path.join(ROOT, "build", "acl_slice", "results", "asap7", "acl_slice", "base"),
    "kantele_acl": os.path.join(ROOT, "build", "kantele_acl", "results", "asap7", "kantele_acl", "base"),
}


def say(text):
    print(text, flush=True)


def fail(text):
    say("FAIL " + text)
    sys.exit(1)


def latest_odb(design):
    for stage in ["6_final", "5_route", "4_cts", "3_place"]:
        path = os.path.join(RESULTS[design], stage + ".odb")
        if os.path.exists(path):
            return path
    return None


def write_netlist(odb, netlist, build, threads):
    """Write the Verilog of a database with openroad."""
    if not os.path.exists(odb):
        fail(f"no database {odb}")
    script = os.path.join(build, "write_" + os.path.basename(netlist) + ".tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
    say(f"netlist: writing {netlist} from {odb}")
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        say(result.stdout + result.stderr)
        fail(f"openroad could not write {netlist}")


def check_tools():
    """Stop when a tool or the kit's models are missing."""
    for tool in ["iverilog", "vvp", "openroad"]:
        if shutil.which(tool) is None:
            fail(f"no {tool} on the path")
    for name in KIT_MODELS:
        if not os.path.exists(os.path.join(STDCELL, name)):
            fail(f"no kit model {os.path.join(STDCELL, name)}")


def kit_ports():
    """Read the port lists of the kit's RVT models."""
    ports = {}
    for name in KIT_MODELS:
        text = open(os.path.join(STDCELL, name)).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)^endmodule",
                                 text, re.S | re.M):
            declarations = re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(4), re.M)
            ports[match.group(1)] = [(kind, [p.strip() for p in names.split(",")])
                                     for kind, names in declarations]
    return ports


def cell_shim(netlists, build, tag):
    """Write simulation copies of the netlists and the cells they need.

    The kit ships behavioural models for RVT only, and the function of a cell
    does not depend on its threshold voltage, so every LVT or SLVT master is
    an alias of its RVT model. Every flop gets its own module with a 20 ps
    output delay, because the zero-delay models race when a clock passes
    more buffers than the data: a 20-buffer clock path already lets a flop
    take its neighbour's new value.
    """
    ports = kit_ports()
    master = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL)(\s)", re.M)
    used = set()
    copies = []
    for netlist in netlists:
        text = open(netlist).read()
        used |= {(cell, vt) for _, cell, vt, _ in master.findall(text)}
        # Number the copies, since both levels' final netlists are 6_final.v
        copy = os.path.join(build, f"{tag}_{len(copies)}_{os.path.basename(netlist)}")
        with open(copy, "w") as handle:
            handle.write(master.sub(lambda m: f"{m.group(1)}{m.group(2)}_ASAP7_75t_{m.group(3)}"
                                    f"{'_netsim' if is_flop(m.group(2)) else ''}{m.group(4)}",
                                    text))
        copies.append(copy)

    lines = ["// Simulation cells, written by scripts/scan_shift_sim.py", "`timescale 1ns/1ps", ""]
    for cell, vt in sorted(used):
        if not needs_module(cell, vt):
            continue
        if cell not in ports:
            fail(f"no kit model for {cell}_ASAP7_75t_{vt}")
        flop = is_flop(cell)
        names = [p for _, group in ports[cell] for p in group]
        lines.append(f"module {cell}_ASAP7_75t_{vt}{'_netsim' if flop else ''} ({', '.join(names)});")
        for kind, group in ports[cell]:
            lines.append(f"  {kind} {', '.join(group)};")
        if names:
            outputs = [p for kind, group in ports[cell] if kind == "output" for p in group]
            inner = {p: (p + "_cell" if flop and p in outputs else p) for p in names}
            if flop:
                lines.append(f"  wire {', '.join(inner[p] for p in outputs)};")
            connections = ", ".join(f".{p}({inner[p]})" for p in names)
            lines.append(f"  {cell}_ASAP7_75t_R u_cell ({connections});")
            if flop:
                for p in outputs:
                    lines.append(f"  assign #0.02 {p} = {inner[p]};")
        lines.append("endmodule")
        lines.append("")
    shim = os.path.join(build, tag + "_cells.v")
    with open(shim, "w") as handle:
        handle.write("\n".join(lines))
    aliases = len([1 for cell, vt in used if vt != "R"])
    flops = len([1 for cell, vt in used if is_flop(cell)])
    say(f"cells: {aliases} LVT or SLVT masters aliased, {flops} flop masters delayed by 20 ps")
    return copies + [shim]


def is_flop(cell):
    return re.match(r"(SDF|DFF|DHL|DLL)", cell) is not None


def needs_module(cell, vt):
    return vt != "R" or is_flop(cell)


def compile_and_run(top, sources, build, log, plusargs=()):
    """Compile with Icarus and run, echoing the simulation as it goes."""
    binary = os.path.splitext(log)[0] + ".vvp"
    command = ["iverilog", "-g2012", "-o", binary, "-s", top] + sources
    say("compile: " + " ".join(os.path.relpath(s, ROOT) if s.startswith(ROOT) else s for s in command[:6]))
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        say("\n".join((result.stdout + result.stderr).splitlines()[:40]))
        fail(f"iverilog could not compile {top}")
    say(f"compile: {time.time() - start:.1f} s")
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(["vvp", "-n", binary] + list(plusargs), stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip())
            if not line.startswith(("PASS", "FAIL", "VCD")):
                say(line.rstrip())
        process.wait()
    say(f"simulation: {time.time() - start:.1f} s, log {log}")
    return process.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=["acl_slice", "kantele_acl"], default="acl_slice")
    parser.add_argument("--odb", help="database to write the netlist from (default: the level's latest)")
    parser.add_argument("--netlist", help="netlist to simulate instead of writing one")
    parser.add_argument("--slice-odb", help="slice database for the top (default: the slice's latest)")
    parser.add_argument("--slice-netlist", help="slice netlist for the top instead of writing one")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "netsim"))
    parser.add_argument("--threads", type=int, default=4, help="openroad threads for writing netlists")
    parser.add_argument("--reset-pulse", type=int, metavar="CYCLE",
                        help="pulse core_rst_n at this shift cycle, a bad input on which the run must fail")
    args = parser.parse_args()
    if args.reset_pulse is not None and args.level != "kantele_acl":
        parser.error("--reset-pulse needs --level kantele_acl, since the slice has no reset port of the block")
    os.makedirs(args.build, exist_ok=True)
    check_tools()
    start = time.time()

    # Get the netlists
    netlists = []
    if args.netlist:
        netlists.append(os.path.abspath(args.netlist))
    else:
        odb = args.odb or latest_odb(args.level)
        if odb is None:
            fail(f"no database for {args.level} under {RESULTS[args.level]}")
        netlists.append(os.path.join(args.build, args.level + "_scan.v"))
        write_netlist(odb, netlists[-1], args.build, args.threads)
    if args.level == "kantele_acl":
        if args.slice_netlist:
            netlists.append(os.path.abspath(args.slice_netlist))
        else:
            odb = args.slice_odb or latest_odb("acl_slice")
            if odb is None:
                fail("no slice database for the top")
            netlists.append(os.path.join(args.build, "acl_slice_for_top.v"))
            write_netlist(odb, netlists[-1], args.build, args.threads)
    for netlist in netlists:
        if not os.path.exists(netlist):
            fail(f"no netlist {netlist}")
        flops = len(re.findall(r"^\s*SDFH\w+\s", open(netlist).read(), re.M))
        say(f"netlist: {netlist}, {flops} scan flops")

    # Simulate
    sources = [os.path.join(ROOT, "rtl", "acl_pkg.sv"), os.path.join(ROOT, "scripts", "scan_shift_sim.sv")]
    sources += cell_shim(netlists, args.build, "scan_" + args.level)
    sources += [os.path.join(STDCELL, name) for name in KIT_MODELS]
    sources += [os.path.join(ROOT, "models", name) for name in PROJECT_MODELS]
    top = "scan_shift_sim_top" if args.level == "kantele_acl" else "scan_shift_sim_slice"
    plusargs = []
    log = os.path.join(args.build, top + ".log")
    if args.reset_pulse is not None:
        plusargs.append(f"+reset_pulse={args.reset_pulse}")
        log = os.path.join(args.build, top + "_reset_pulse.log")
        say(f"reset pulse: core_rst_n low at shift cycle {args.reset_pulse}, so this run must fail")
    code, lines = compile_and_run(top, sources, args.build, log, plusargs)
    say(f"total: {time.time() - start:.1f} s")

    # End on exactly one verdict line
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    if len(verdicts) != 1:
        fail("scan shift: the simulation gave no result")
    say(verdicts[0])
    if code != 0 or not verdicts[0].startswith("PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
