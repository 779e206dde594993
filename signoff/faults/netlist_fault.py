#!/usr/bin/env python3
# Plant a connection fault in a netlist

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Change one pin connection of one instance in a Verilog netlist.")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name without the escape; a flop's $_... suffix may be left out")
    parser.add_argument("pin")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--tie", choices=["0", "1"], help="tie the pin to a constant")
    change.add_argument("--swap", nargs=2, type=int, metavar=("FIRST", "SECOND"),
                        help="swap two bits of a bus connection, counted from the last element")
    args = parser.parse_args()

    # Find the instance statement exactly once
    text = open(args.netlist).read()
    name = re.escape(args.instance)
    pattern = re.compile(rf"^(\s*\w+\s+(?:\\{name}(?:\$_\w+)? |{name})\s*\()(.*?)(\);)", re.S | re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"netlist_fault: {len(found)} instances named {args.instance} in {args.netlist}")
    statement = found[0]
    body = statement.group(2)
    pin = re.search(rf"\.{re.escape(args.pin)}\s*\((\{{.*?\}}|[^()]*?)\)", body, re.S)
    if pin is None:
        sys.exit(f"netlist_fault: {args.instance} has no pin {args.pin}")

    # Replace the connection
    if args.tie is not None:
        replacement = f"1'b{args.tie}"
    else:
        if not pin.group(1).startswith("{"):
            sys.exit(f"netlist_fault: {args.instance}.{args.pin} is not a bus connection")
        bits = [bit.strip() for bit in pin.group(1)[1:-1].split(",")]
        first, second = (len(bits) - 1 - index for index in args.swap)
        if min(first, second) < 0:
            sys.exit(f"netlist_fault: {args.instance}.{args.pin} has {len(bits)} bits")
        bits[first], bits[second] = bits[second], bits[first]
        replacement = "{" + " , ".join(bits) + " }"
    body = body[:pin.start(1)] + replacement + body[pin.end(1):]
    text = text[:statement.start(2)] + body + text[statement.end(2):]

    # Write a new file, so that a linked netlist is never written through
    os.remove(args.netlist)
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"netlist_fault: {args.netlist}: {args.instance}.{args.pin} was {pin.group(1).strip()}, now {replacement}")


if __name__ == "__main__":
    main()
