#!/usr/bin/env python3
# Four-state reset simulation of a netlist or the RTL

import argparse
import json
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import (KIT_MODELS, PROJECT_MODELS, ROOT, STDCELL, cell_shim, check_tools,
                            compile_and_run, fail, latest_odb, say, write_netlist)

DESIGN_FILES = {
    "acl_slice": os.path.join(ROOT, "designs", "acl_slice.json"),
    "kantele_acl": os.path.join(ROOT, "design.json"),
}

# Icarus 13 rejects a part select after a variable index of a packed array,
# so the RTL is compiled from copies that shift the word instead. Each
# rewrite must match its stated count, since a changed source could
# otherwise slip past it.
ICARUS_REWRITES = {
    "rtl/slice_buffer.sv": [
        (r"entry\[b\]\[r\]\[HIGH:LOW\]", "(HIGH - LOW + 1)'(entry[b][r] >> LOW)", 1),
    ],
}


def icarus_copies(sources, build):
    """Replace each source that Icarus cannot read with a rewritten copy."""
    folder = os.path.join(build, "rtl_icarus")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for source in sources:
        rewrites = ICARUS_REWRITES.get(os.path.relpath(source, ROOT))
        if rewrites is None:
            copies.append(source)
            continue
        text = open(source).read()
        for pattern, replacement, expected in rewrites:
            text, found = re.subn(pattern, lambda match: replacement, text)
            if found != expected:
                fail(f"four-state: {os.path.relpath(source, ROOT)} has {found} of pattern {pattern}, "
                     f"expected {expected}")
        copy = os.path.join(folder, os.path.basename(source))
        with open(copy, "w") as handle:
            handle.write(text)
        say(f"rtl: {os.path.relpath(source, ROOT)} compiled from {copy}, {len(rewrites)} rewrites")
        copies.append(copy)
    return copies


def simulate(level, view, sources, build):
    """Run one view of a level and return whether it passed."""
    top = "four_state_sim_top" if level == "kantele_acl" else "four_state_sim_slice"
    sources = sources + [os.path.join(ROOT, "scripts", "four_state_sim.sv")]
    sources += [os.path.join(STDCELL, name) for name in KIT_MODELS]
    sources += [os.path.join(ROOT, "models", name) for name in PROJECT_MODELS]
    log = os.path.join(build, f"{top}_{view}.log")
    say(f"{view}: simulating {level}")
    code, lines = compile_and_run(top, sources, build, log)

    # End on exactly one verdict line
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    if len(verdicts) != 1:
        say(f"FAIL four-state: the {view} simulation of {level} gave no result")
        return False
    say(f"{view}: {verdicts[0]}")
    return code == 0 and verdicts[0].startswith("PASS")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--level", choices=["acl_slice", "kantele_acl"], default="acl_slice")
    views = parser.add_mutually_exclusive_group()
    views.add_argument("--rtl", action="store_true", help="simulate the RTL only")
    views.add_argument("--netlist-only", action="store_true", help="simulate the netlist only")
    parser.add_argument("--odb", help="database to write the netlist from (default: the level's latest)")
    parser.add_argument("--netlist", help="netlist to simulate instead of writing one")
    parser.add_argument("--slice-odb", help="slice database for the top (default: the slice's latest)")
    parser.add_argument("--slice-netlist", help="slice netlist for the top instead of writing one")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "netsim"))
    parser.add_argument("--threads", type=int, default=4, help="openroad threads for writing netlists")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    check_tools()
    start = time.time()
    results = []

    # Simulate the RTL of the level
    if not args.netlist_only:
        files = json.load(open(DESIGN_FILES[args.level]))["files"]
        sources = [os.path.join(ROOT, name) for name in files]
        say(f"rtl: {len(sources)} files of {os.path.relpath(DESIGN_FILES[args.level], ROOT)}")
        sources = icarus_copies(sources, args.build)
        results.append(("rtl", simulate(args.level, "rtl", sources, args.build)))

    # Get the netlists and simulate them with the kit's cells
    if not args.rtl:
        netlists = []
        if args.netlist:
            netlists.append(os.path.abspath(args.netlist))
        else:
            odb = args.odb or latest_odb(args.level)
            if odb is None:
                fail(f"four-state: no database for {args.level}")
            netlists.append(os.path.join(args.build, args.level + "_reset.v"))
            write_netlist(odb, netlists[-1], args.build, args.threads)
        if args.level == "kantele_acl":
            if args.slice_netlist:
                netlists.append(os.path.abspath(args.slice_netlist))
            else:
                odb = args.slice_odb or latest_odb("acl_slice")
                if odb is None:
                    fail("four-state: no slice database for the top")
                netlists.append(os.path.join(args.build, "acl_slice_for_top_reset.v"))
                write_netlist(odb, netlists[-1], args.build, args.threads)
        for netlist in netlists:
            if not os.path.exists(netlist):
                fail(f"four-state: no netlist {netlist}")
            say(f"netlist: {netlist}")
        sources = [os.path.join(ROOT, "rtl", "acl_pkg.sv")] + cell_shim(netlists, args.build, "reset_" + args.level)
        results.append(("netlist", simulate(args.level, "netlist", sources, args.build)))
    say(f"total: {time.time() - start:.1f} s")

    # Pass only when every view passed
    failed = [view for view, passed in results if not passed]
    if failed:
        say(f"FAIL four-state: {args.level} failed on the {' and the '.join(failed)}")
        sys.exit(1)
    say(f"PASS four-state: {args.level} on the {' and the '.join(view for view, _ in results)}")


if __name__ == "__main__":
    main()
