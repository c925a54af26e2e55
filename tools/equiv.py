#!/usr/bin/env python3
"""Inputs and job file of an eqcheck run: the RTL against a netlist of the layout."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(source, target, top, ports):
    """Copies a flat netlist, with the given outputs turned into plain wires."""
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("no module %s in %s" % (top, source))
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        if port not in names:
            sys.exit("%s has no port %s" % (source, port))
        declaration = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port)
        text, count = re.subn(declaration, r"\1wire\g<2>%s;" % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit("%s declares %s as no output" % (source, port))

    with open(target, "w") as handle:
        handle.write(text)


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--golden-x", choices=("auto", "free", "dont_care"), default="auto")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs that lie in its own folder, so it runs in the
    # resolved folder with everything it reads one level below.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    outputs = os.path.join(work, "out")
    for folder in (inputs, outputs):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
    libraries = [os.path.realpath(library) for library in args.lib]

    # Reference
    reference = [args.synth, "ref", "--top", args.top, "-o", "in/ref.v", "--findings", "in/ref.findings"]
    for library in libraries:
        reference += ["--lib", library]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    reference += [os.path.realpath(source) for source in args.rtl]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.call(reference, cwd=work, stdout=log, stderr=subprocess.STDOUT):
            sys.exit("the reference could not be written, see %s/ref.log" % work)

    # An x of the RTL (a read past the end of an array, say) may take any value in the netlist. Under free the
    # netlist must agree whatever the x holds, which is only sound where every x of the reference is unreachable.
    golden_x = args.golden_x
    if golden_x == "auto":
        with open(os.path.join(inputs, "ref.findings")) as handle:
            kinds = {line.split()[0] for line in handle if line.strip()}
        golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    # Netlist and stages
    strip_ports(args.netlist, os.path.join(inputs, "net.v"), args.top, args.remove_port)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(libraries),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
        "hints: ['in/stages']",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: out/report.json",
        "log_file: out/equiv.log",
    ]
    # With several clocks the control rule is off, so glitches on clocks and clears and the crossings between
    # domains are not checked here.
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if constants:
        job.append("constants: {%s}" % constants)
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
