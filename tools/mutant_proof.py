#!/usr/bin/env python3
"""Proof that surviving mutant 5 (u_fit_y.fit_q inverted) changes no output of the error-surface fit.

The mutation inverts the register's output wherever it is read, and that includes its own hold path:
the register loads in phase 0 of a fit and keeps its value otherwise. The mutant is written here as a
copy of rtl/dmvr_error_surface.sv in which the register loads its value in phase 0, takes its own
inverse in every other cycle, and is read inverted. Yosys builds a miter of the unit and this copy,
and a temporal induction from a start of zeros must prove that no output ever differs.

As a self-test, a second copy inverts only the read (the register holds its value as in the RTL).
That changes the fraction of every fitted axis, and its proof must fail.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

UNIT = "dmvr_error_surface"
LOAD = re.compile(r"^\s*fit_q <= (.*?);\n", re.MULTILINE)
READ = "if (!fit_q) begin"
ANCHOR = "  // Form the denominator"


def copies(source):
    """The mutant as the sign-off netlist has it, and the bad copy for the self-test."""
    load = LOAD.search(source)
    if not load or source.count(READ) != 1 or source.count(ANCHOR) != 1:
        raise ValueError(f"{UNIT}.sv: the load, the read or the anchor of fit_q is not found once")
    mutant = source.replace(f"module {UNIT}", f"module {UNIT}_mutant", 1)
    mutant = mutant.replace(load.group(0), "", 1)
    mutant = mutant.replace(ANCHOR, "  always_ff @(posedge clk) begin\n"
                            f"    fit_q <= phase_q[0] ? ({load.group(1)}) : !fit_q;\n"
                            "  end\n\n" + ANCHOR, 1)
    mutant = mutant.replace(READ, "if (fit_q) begin", 1)
    bad = source.replace(f"module {UNIT}", f"module {UNIT}_bad", 1).replace(READ, "if (fit_q) begin", 1)
    return mutant, bad


def prove(out, package, unit, copy, name, timeout):
    """Run the miter proof of the unit against one copy; True when the induction proves it."""
    script = out / f"{name}.ys"
    log = out / f"{name}.log"
    script.write_text(
        f"read_slang {package} {unit} {copy}\n"
        "proc\n"
        "opt_clean\n"
        f"miter -equiv -flatten -make_outputs -ignore_gold_x {UNIT} {UNIT}_{name} miter\n"
        "hierarchy -top miter\n"
        "flatten\n"
        "opt\n"
        "sat -verify -tempinduct -prove trigger 0 -set-init-zero -seq 1 -maxsteps 24 miter\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"mutant_proof: {name}: no answer within {timeout} s, log in {log}")
        return None
    text = log.read_text() if log.exists() else ""
    proven = result.returncode == 0 and "Induction step proven: SUCCESS!" in text
    failed = result.returncode != 0 and "proof did fail" in text
    if not proven and not failed:
        print(f"mutant_proof: {name}: exit {result.returncode} with no verdict, log in {log}")
        return None
    steps = re.findall(r"Base case for induction length (\d+) proven", text)
    print(f"mutant_proof: {name}: {'proved' if proven else 'counterexample found'}"
          + (f" (induction length {steps[-1]})" if proven and steps else "") + f", log in {log}")
    return proven


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--out", required=True, help="folder for the copies, scripts and logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    args = parser.parse_args()
    rtl = Path(args.rtl).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    unit = rtl / f"{UNIT}.sv"
    try:
        mutant, bad = copies(unit.read_text())
    except (OSError, ValueError) as error:
        print(f"mutant_proof: FAIL  {error}")
        return 1
    (out / "mutant.sv").write_text(mutant)
    (out / "bad.sv").write_text(bad)
    package = rtl / "dmvr_pkg.sv"
    proved = prove(out, package, unit, out / "mutant.sv", "mutant", args.timeout)
    self_test = prove(out, package, unit, out / "bad.sv", "bad", args.timeout)
    ok = proved is True and self_test is False
    print(f"mutant_proof: self-test, read inverted alone: {'caught' if self_test is False else 'MISSED'}")
    print(f"mutant_proof: {'PASS' if ok else 'FAIL'}  survivor 5 changes no output of {UNIT}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
