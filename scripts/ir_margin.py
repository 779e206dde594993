#!/usr/bin/env python3
# IR drop at 1.25 times peak

import argparse
import json
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent


def give_up(reason):
    print(f"ir_margin: {reason}")
    sys.exit(2)


def number(value, what):
    # sign-off writes a figure as a number, or as a table with its value
    if isinstance(value, dict):
        if "value" not in value:
            give_up(f"{what} has no value: {value!r}")
        value = value["value"]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        give_up(f"{what} is not a number: {value!r}")
    return float(value)


# Read one level's drop on each net and the power that sign-off used
def read_level(path):
    if not path.exists():
        give_up(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        give_up(f"{path} is not JSON: {error}")
    level = report.get("top")
    checks = report.get("checks", {})
    if not level:
        give_up(f"{path} names no top")
    for check in ("ir", "power"):
        if check not in checks:
            give_up(f"{path} has no '{check}' check; run signoff in full on {level}")
        # An open check ran and failed on items that signoff/pending lists
        if checks[check].get("status") not in ("pass", "fail", "open"):
            give_up(f"the '{check}' check of {level} did not run: {checks[check].get('status')}")
    power = checks["power"].get("figures", {}).get("power_mw")
    if power is None:
        give_up(f"the power check of {level} gives no power_mw")
    power = number(power, f"power_mw of {level}")
    if power <= 0:
        give_up(f"power_mw of {level} is {power}")

    # Take the drop of each net from its own figure, else from the check's items
    figures = checks["ir"].get("figures", {})
    drops = {}
    for key, value in figures.items():
        match = re.fullmatch(r"ir_drop_(.+)_pct", key)
        if match:
            drops[match.group(1)] = number(value, f"{key} of {level}")
    if not drops:
        for item in checks["ir"].get("items", []):
            match = re.search(r"(-?[0-9.]+)\s*%", item.get("text", ""))
            if not match:
                give_up(f"no drop in percent in ir item {item.get('name')!r} of {level}: {item.get('text')!r}")
            drops[item["name"].split("/")[-1]] = float(match.group(1))
    if not drops:
        give_up(f"the ir check of {level} gives no drop for any net")
    worst = figures.get("ir_drop_pct")
    if worst is None:
        give_up(f"the ir check of {level} gives no ir_drop_pct")
    worst = number(worst, f"ir_drop_pct of {level}")
    if abs(max(drops.values()) - worst) > 0.005:
        give_up(f"the worst net of {level} reads {max(drops.values()):.3f}%, but ir_drop_pct is {worst:.3f}%")
    return level, power, drops


# Read a level's share of the drop at peak from the specification's limits
def level_share(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    if not path.exists():
        give_up(f"missing {path}")
    limits = tomllib.loads(path.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        give_up(f"{path} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels at 1.25 times peak power")
    parser.add_argument("--top", type=pathlib.Path, default=ROOT / "build/signoff/kantele_acl/report.json")
    parser.add_argument("--slice", type=pathlib.Path, default=ROOT / "build/signoff/acl_slice/report.json")
    parser.add_argument("--peak-mw", action="append", default=[], metavar="LEVEL=MW",
                        help="peak power of a level, where its workload is not the peak")
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--slice-rails", default="VDD=VDD_SLICE,VSS=VSS",
                        help="the top's rail that each slice net joins")
    arguments = parser.parse_args()

    peaks = {}
    for entry in arguments.peak_mw:
        level, _, value = entry.partition("=")
        peaks[level] = float(value)
    joins = dict(pair.split("=") for pair in arguments.slice_rails.split(","))

    # Scale each net's drop to the factor times peak power
    print(f"IR drop at {arguments.factor:g} times peak power")
    rows = []
    rails = {}
    failed = False
    for path, role in ((arguments.top, "top"), (arguments.slice, "slice")):
        level, power, drops = read_level(path)
        print(f"  {level}: {path}, {power:.2f} mW used by sign-off")
        peak = peaks.get(level, power)
        scale = arguments.factor * peak / power
        bar = level_share(level) * arguments.factor
        for net, drop in sorted(drops.items()):
            rail = net
            if role == "slice":
                if net not in joins:
                    give_up(f"slice net {net} joins no rail of the top; name it in --slice-rails")
                rail = joins[net]
            scaled = drop * scale
            verdict = "ok" if scaled <= bar else "FAIL"
            failed |= scaled > bar
            rows.append((level, net, rail, drop, power, peak, scale, scaled, bar, verdict))
            rails.setdefault(rail, []).append((level, scaled))

    # Print each level's nets against its share
    header = ("level", "net", "rail", "drop %", "used mW", "peak mW", "scale", "scaled %", "share %", "")
    print("{:<12} {:<10} {:<10} {:>7} {:>9} {:>9} {:>6} {:>9} {:>8} {}".format(*header))
    for row in rows:
        print("{:<12} {:<10} {:<10} {:>7.3f} {:>9.2f} {:>9.2f} {:>6.3f} {:>9.3f} {:>8.3f} {}".format(*row))

    # Add the levels' drops on each rail, since they stack
    print("{:<10} {:>9} {:>8}  {}".format("rail", "scaled %", "limit %", "levels"))
    for rail, parts in sorted(rails.items()):
        total = sum(scaled for _, scaled in parts)
        verdict = "ok" if total <= arguments.limit_pct else "FAIL"
        failed |= total > arguments.limit_pct
        levels = " + ".join(f"{level} {scaled:.3f}" for level, scaled in parts)
        print(f"{rail:<10} {total:>9.3f} {arguments.limit_pct:>8.3f}  {levels} {verdict}")

    if failed:
        print("FAIL IR drop over its limit at 1.25 times peak")
        sys.exit(1)
    print("PASS IR drop within its limits at 1.25 times peak")


if __name__ == "__main__":
    main()
