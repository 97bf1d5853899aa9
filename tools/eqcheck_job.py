#!/usr/bin/env python3
# Equivalence job writer

import argparse
import os
import re
import shutil
import sys

# Findings of the reference that leave values open in the RTL
OPEN_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def strip_port(text, top, port):
    """Turn an output port of the top module into a plain wire."""
    match = re.search(r"\bmodule\s+\\?%s\b.*?\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"eqcheck job: module {top} not found in the netlist")
    body = match.group(0)
    header_end = body.index(";")
    header = body[:header_end]
    names = r"\\?%s\b" % re.escape(port)
    if not re.search(names, header):
        sys.exit(f"eqcheck job: port {port} not found on {top}")

    # Drop the port from the header, with its direction if it is declared there
    header = re.sub(r",\s*(output\s+(wire\s+)?(\[[^\]]*\]\s*)?)?%s" % names, "", header)
    header = re.sub(r"\(\s*(output\s+(wire\s+)?(\[[^\]]*\]\s*)?)?%s\s*,?" % names, "(", header)
    body = header + body[header_end:]

    # Declare it as a wire in the body, or add a wire where the header declared it
    body, count = re.subn(r"\boutput(\s+wire)?(\s*\[[^\]]*\])?\s+%s\s*;" % names,
                          lambda m: "wire%s %s;" % (m.group(2) or "", port), body)
    if count == 0:
        width = re.search(r"output\s+(?:wire\s+)?(\[[^\]]*\])\s*%s" % names, match.group(0))
        declaration = "\n  wire %s %s;" % (width.group(1) if width else "", port)
        semicolon = body.index(";")
        body = body[:semicolon + 1] + declaration + body[semicolon + 1:]
    return text[:match.start()] + body + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Write an equivalence job of a netlist against the RTL reference.")
    parser.add_argument("--job", required=True, help="job folder; the reference lies in its folder in/")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis")
    parser.add_argument("--top", default="dmvr")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="input held at a value")
    parser.add_argument("--remove-port", action="append", default=["scan_out"])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free",
                        help="dont_care lets the netlist take any value where the RTL holds x")
    args = parser.parse_args()

    job = os.path.realpath(args.job)
    inputs = os.path.join(job, "in")
    reference = os.path.join(inputs, "ref.v")
    for needed in (reference, reference + ".boxes", args.netlist, args.stages):
        if not os.path.exists(needed):
            sys.exit(f"eqcheck job: {needed} is missing")

    # Copy the netlist without the ports that the reference lacks
    print(f"eqcheck job: netlist {args.netlist}")
    with open(args.netlist) as source:
        text = source.read()
    for port in args.remove_port:
        text = strip_port(text, args.top, port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)

    # Copy the stages, since the checker refuses paths through links
    stages = os.path.join(inputs, "stages")
    if os.path.exists(stages):
        shutil.rmtree(stages)
    shutil.copytree(os.path.realpath(args.stages), stages)

    # Show the values that the RTL leaves open, which the netlist must match whatever they hold
    findings = reference + ".findings"
    if os.path.exists(findings):
        with open(findings) as source:
            open_places = [line.strip() for line in source if line.split()[:1] and line.split()[0] in OPEN_KINDS]
        if open_places:
            print(f"eqcheck job: the reference leaves {len(open_places)} values open, golden_x is {args.golden_x}:")
            for line in open_places[:20]:
                print(f"  {line}")

    # Write the job
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    constants = ", ".join("%s: %s" % tuple(hold.split("=")) for hold in args.hold)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: ['{args.clock}']",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
    ]
    with open(os.path.join(job, "job.yaml"), "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"eqcheck job: wrote {os.path.join(job, 'job.yaml')}")


if __name__ == "__main__":
    main()
