#!/usr/bin/env python3
"""Split the sign-off's power report by instance into the parts of the chip's power budget."""

import argparse
import re
import sys
import tomllib
from collections import Counter

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_PORTS = ("clk", "hclk")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
VT = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PRIMITIVE_STORE = re.compile(r"u_shell_table\.(primitives|g_primitive)\[")
SHELL_RING = re.compile(r"u_shell_table\.shells\[")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"power_split: {message}")


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "INV", "CKINV"))


def is_physical(cell):
    return cell.startswith(("FILLER", "TAPCELL", "DECAP"))


def read_def(path):
    cells, ports, nets, clock_nets = {}, {}, {}, set()
    section, ended, net, header, port = None, set(), None, False, None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    number = 0
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                word = line.split(" ", 1)[0]
                if word in ("COMPONENTS", "PINS", "NETS"):
                    section = word
                continue
            if line.startswith("END "):
                if line.split()[1] != section:
                    fail(f"{path}:{number}: {line.strip()} inside {section}")
                ended.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                words = line.split()
                if words and words[0] == "-":
                    if len(words) < 3:
                        fail(f"{path}:{number}: cannot read the component")
                    cells[words[1].replace("\\", "")] = words[2]
            elif section == "PINS":
                words = line.split()
                if words and words[0] == "-":
                    port = words[1].replace("\\", "")
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]
            else:
                if line.startswith("    - "):
                    words = line.split(None, 2)
                    net = words[1].replace("\\", "")
                    nets[net] = []
                    header = True
                    text = words[2] if len(words) > 2 else ""
                else:
                    text = line
                if header:
                    for stop in (" + ", ";"):
                        if stop in text:
                            text = text[:text.index(stop)]
                            header = False
                    if CONNECTION.sub("", text).strip():
                        fail(f"{path}:{number}: cannot read the connections of net {net}")
                    nets[net] += [(name.replace("\\", ""), pin) for name, pin in CONNECTION.findall(text)]
                if "USE CLOCK" in line:
                    clock_nets.add(net)

    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in ended:
            fail(f"{path}:{number}: the file ends without a whole {name} section")
    return cells, ports, nets, clock_nets


def read_power(path, cells, def_path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}:1: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            instance, cell, *figures = (fields[i] for i in index)
            try:
                internal, switching, leakage, total = map(float, figures)
            except ValueError:
                fail(f"{path}:{number}: cannot read the figures of {instance}")
            if instance not in cells:
                fail(f"{path}:{number}: instance {instance} is not in {def_path}")
            if cells[instance] != cell:
                fail(f"{path}:{number}: {instance} is {cell} here and {cells[instance]} in {def_path}")
            power[instance] = (total, leakage, internal + switching + leakage)
    lacking = [name for name in cells if name not in power]
    if lacking:
        fail(f"{path}: no line for {len(lacking)} of the instances in {def_path}, such as {lacking[0]}")
    return power


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        fail(f"{path}: no [power.macro_mw] table")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--label", default="the sign-off run")
    parser.add_argument("--out")
    parser.add_argument("--tsv")
    options = parser.parse_args()

    memory_mw = read_limits(options.limits)
    cells, ports, nets, clock_nets = read_def(options.def_path)
    power = read_power(options.power, cells, options.def_path)
    net_of = {(name, pin): net for net, connections in nets.items() for name, pin in connections}

    # Memories and standard cells
    memories = [name for name, cell in cells.items() if cell in memory_mw]
    for name, cell in cells.items():
        if cell not in memory_mw and cell.rsplit("_", 1)[-1] not in VT:
            fail(f"{options.limits}: no figure under [power.macro_mw] for {cell} ({name})")
    standard = [name for name in cells if cells[name] not in memory_mw]
    part = {}

    # Clock trees
    # A buffer counts as clock tree only when registers hang below it. The memories' own clock buffers do not,
    # and stay with the logic.
    children, below = {}, {}

    def registers_below(net):
        children[net] = []
        registers = primitives = 0
        for name, pin in nets[net]:
            if name == "PIN":
                continue
            cell = cells[name]
            if pin == "CLK" and is_register(cell):
                registers += 1
                primitives += bool(PRIMITIVE_STORE.match(name))
            elif (is_buffer(cell) and pin == "A") or (is_gate(cell) and pin == "CLK"):
                output = net_of.get((name, "GCLK" if is_gate(cell) else "Y"))
                if output is not None:
                    children[net].append((name, output))
                    below[name] = registers_below(output)
                    registers += below[name][0]
                    primitives += below[name][1]
        return registers, primitives

    # A gate whose registers all belong to the primitive store starts one of its branches.
    def label(net, branch):
        for name, output in children[net]:
            registers, primitives = below[name]
            inside = branch or (is_gate(cells[name]) and registers == primitives > 0)
            if registers:
                part[name] = "clock.primitive" if inside else "clock.trees"
            label(output, inside)

    for port in CLOCK_PORTS:
        roots = [net for net, connections in nets.items() if ("PIN", port) in connections]
        if not roots:
            fail(f"{options.def_path}: no net on the clock port {port}")
        registers_below(roots[0])
        label(roots[0], False)
    if set(children) != clock_nets:
        odd = sorted(set(children) ^ clock_nets)
        fail(f"{options.def_path}: {len(odd)} nets differ between the trees from {' and '.join(CLOCK_PORTS)} "
             f"and the nets marked USE CLOCK, such as {odd[0]}")

    def driver(net):
        for name, pin in nets[net]:
            if name == "PIN":
                if ports.get(pin) == "INPUT":
                    return name, pin
            elif pin in OUTPUT_PINS and cells[name] not in memory_mw:
                return name, pin
        return None

    def net_at(name, pin):
        if (name, pin) not in net_of:
            fail(f"{options.def_path}: {name} has no net on {pin}")
        return net_of[(name, pin)]

    # Hold buffers, by where their run of hold buffers starts and ends
    holds = {name for name in standard if name.startswith("hold")}
    for name in holds:
        net = net_at(name, "A")
        while (source := driver(net)) and source[0] in holds:
            net = net_at(source[0], "A")
        ends = set()
        pending = [net_at(name, "Y")]
        while pending:
            for other, pin in nets[pending.pop()]:
                if other in holds:
                    if pin == "A":
                        pending.append(net_at(other, "Y"))
                elif other == "PIN":
                    ends.add("port")
                else:
                    ends.add("scan" if pin == "SI" and is_register(cells[other]) else "functional")
        if (source and source[0] == "PIN") or "port" in ends:
            part[name] = "hold.port"
        elif "scan" in ends:
            part[name] = "hold.scan"
        else:
            part[name] = "hold.functional"

    # Scan links, from a register's output through buffers and inverters to the next register's SI
    links = {}
    for name in standard:
        if not is_register(cells[name]) or (name, "SI") not in net_of:
            continue
        net = net_of[(name, "SI")]
        buffers = []
        while (source := driver(net)) and source[0] != "PIN" and is_buffer(cells[source[0]]):
            if source[0] in holds:
                buffers.append(source[0])
            net = net_at(source[0], "A")
        if source is None:
            fail(f"{options.def_path}: nothing drives the scan input of {name}")
        start = "port" if source[0] == "PIN" else "register" if is_register(cells[source[0]]) else "other"
        tally = links.setdefault((start, min(len(buffers), 3)), [0, 0, 0.0])
        tally[0] += 1
        tally[1] += len(buffers)
        tally[2] += sum(power[buffer][0] for buffer in buffers)

    # Registers, logic, fillers and taps
    for name in standard:
        cell = cells[name]
        if name in part:
            continue
        if is_register(cell):
            store = "primitive" if PRIMITIVE_STORE.match(name) else "shell" if SHELL_RING.match(name) else "other"
            part[name] = f"registers.{store}"
        elif is_physical(cell):
            part[name] = "physical"
        else:
            part[name] = "logic"

    cells_of, watts_of = Counter(), Counter()
    for name in standard:
        cells_of[part[name]] += 1
        watts_of[part[name]] += power[name][0]
        vt = "leakage." + VT[cells[name].rsplit("_", 1)[-1]]
        cells_of[vt] += 1
        watts_of[vt] += power[name][1]
    for group in ("registers", "clock", "hold"):
        keys = [key for key in list(cells_of) if key.startswith(group + ".")]
        cells_of[group] = sum(cells_of[key] for key in keys)
        watts_of[group] = sum(watts_of[key] for key in keys)

    # Rows against the standard cells' internal, switching and leakage power, within the report's rounding
    parts = ("registers", "clock", "logic", "hold", "physical")
    rows_cells = sum(cells_of[key] for key in parts)
    rows_w = sum(watts_of[key] for key in parts)
    total_w = sum(power[name][2] for name in standard)
    if rows_cells != len(standard) or abs(rows_w - total_w) > 1e-6:
        fail(f"{options.power}: the rows add up to {rows_cells} cells and {rows_w * 1e3:.4f} mW, the report's "
             f"{len(standard)} standard cells to {total_w * 1e3:.4f} mW of internal, switching and leakage power")
    cells_of["standard"] = len(standard)
    watts_of["standard"] = rows_w
    cells_of["leakage"] = len(standard)
    watts_of["leakage"] = sum(power[name][1] for name in standard)
    cells_of["memories"] = len(memories)
    watts_of["memories"] = sum(memory_mw[cells[name]] for name in memories) / 1e3
    cells_of["budget"] = len(standard) + len(memories)
    watts_of["budget"] = rows_w + watts_of["memories"]

    rows = [
        ("registers", "Registers", 1),
        ("registers.primitive", "of which the shell table's primitive store", 1),
        ("registers.shell", "of which the shell ring", 1),
        ("registers.other", "of which all other registers", 1),
        ("clock", "Clock tree (buffers and gates)", 1),
        ("clock.trees", f"of which the {' and '.join(CLOCK_PORTS)} trees", 1),
        ("clock.primitive", "of which the primitive store branches", 1),
        ("logic", "Logic", 1),
        ("hold", "Hold buffers", 1),
        ("hold.scan", "of which end at a scan input", 1),
        ("hold.functional", "of which end at a functional input", 1),
        ("hold.port", "of which start or end at a port", 1),
        ("physical", "Fillers and taps", 1),
        ("standard", "Standard cells", 1),
        ("leakage", "Leakage of the standard cells (inside the rows above)", 2),
    ]
    rows += [(f"leakage.{vt}", f"of which {vt}", 2) for vt in VT.values() if f"leakage.{vt}" in cells_of]
    rows += [
        ("memories", "Memories at the specification's figures", 1),
        ("budget", "Chip budget (standard cells and memories at the specification's figures)", 1),
    ]

    names = {0: "0", 1: "1", 2: "2", 3: "3 or more"}
    starts = {"register": "from a register", "port": "from an input port", "other": "from another cell"}
    scan_rows = []
    for start in ("register", "port", "other"):
        for buffers in range(4):
            if (start, buffers) in links:
                scan_rows.append((f"scan_links.{start}.{buffers}", f"{names[buffers]}, {starts[start]}",
                                  *links[(start, buffers)]))
        tallies = [tally for (kind, buffers), tally in links.items() if kind == start]
        if tallies:
            scan_rows.append((f"scan_links.{start}", f"all, {starts[start]}", *map(sum, zip(*tallies))))

    text = [f".. list-table:: Power of {options.label} by part", "   :header-rows: 1", "",
            "   * - Part", "     - Cells", "     - Power (mW)"]
    for key, title, digits in rows:
        text += [f"   * - {title}", f"     - {cells_of[key]:,}", f"     - {watts_of[key] * 1e3:.{digits}f}"]
    text += ["", f".. list-table:: Scan links of {options.label} by hold buffers on the link", "   :header-rows: 1", "",
             "   * - Hold buffers on the link", "     - Links", "     - Hold buffers", "     - Their power (mW)"]
    for key, title, count, buffers, watts in scan_rows:
        text += [f"   * - {title}", f"     - {count:,}", f"     - {buffers:,}", f"     - {watts * 1e3:.2f}"]
    text = "\n".join(text) + "\n"
    print(text, end="")
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)

    if options.tsv:
        with open(options.tsv, "w") as handle:
            handle.write("part\tcells\tmW\n")
            for key, title, digits in rows:
                handle.write(f"{key}\t{cells_of[key]}\t{watts_of[key] * 1e3:.4f}\n")
            for key, title, count, buffers, watts in scan_rows:
                handle.write(f"{key}\t{count}\t\n")
                handle.write(f"{key}.hold_buffers\t{buffers}\t{watts * 1e3:.4f}\n")


if __name__ == "__main__":
    main()
