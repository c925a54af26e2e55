#!/usr/bin/env python3
"""Damages one scan chain of a netlist in one of the ways that the shift test must catch."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+) +\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        instances[match.group(2)] = (match.group(1), pins, match.start(3), match.end(3))
    return instances


# Elements of a chain in shift order, from its scan input. From the clock tree on, a port buffer, hold buffers and
# inverter pairs of timing repair can stand between two elements, so a net is followed through buffers and
# inverters to the next element.
def chain(instances, number):
    load_of = {}
    buffers_of = {}
    for name, (cell, pins, _, _) in instances.items():
        if cell.startswith("SDFH") and "SI" in pins:
            load_of[pins["SI"]] = name
        elif cell.startswith("DLL") and name.startswith("scan_lockup_"):
            load_of[pins["D"]] = name
        elif re.match(r"(BUF|HB|INV)", cell) and "A" in pins and "Y" in pins:
            buffers_of.setdefault(pins["A"], []).append(pins["Y"])

    def next_element(net):
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop(0)
            if net in load_of:
                return load_of[net]
            if net not in seen:
                seen.add(net)
                pending.extend(buffers_of.get(net, []))
        return None

    order = []
    name = next_element(f"scan_in[{number}]")
    while name is not None and name not in order:
        order.append(name)
        pins = instances[name][1]
        name = next_element(pins.get("QN", pins.get("Q")))
    return order


def reconnect(text, instances, name, pin, net):
    _, pins, start, end = instances[name]
    body = text[start:end]
    changed = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", body, count=1)
    print(f"{name}: {pin} {pins[pin]} -> {net}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True, choices=["skip_flop", "bypass_lockup"])
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = read_instances(text)

    # Flop 1000 of chain 5 leaves the chain: the next flop takes its scan input.
    if args.case == "skip_flop":
        order = chain(instances, 5)
        if len(order) < 1002:
            sys.exit(f"chain 5 has only {len(order)} elements")
        skipped = order[1000]
        text = reconnect(text, instances, order[1001], "SI", instances[skipped][1]["SI"])

    # The first clk flop after a lockup latch takes the latch's input.
    if args.case == "bypass_lockup":
        latches = sorted(name for name in instances if name.startswith("scan_lockup_"))
        if not latches:
            sys.exit("no lockup latch in the netlist")
        latch = latches[0]
        number = int(latch.rsplit("_", 1)[1])
        order = chain(instances, number)
        after = order[order.index(latch) + 1]
        text = reconnect(text, instances, after, "SI", instances[latch][1]["D"])

    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
