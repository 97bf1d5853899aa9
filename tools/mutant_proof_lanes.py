#!/usr/bin/env python3
"""Proof that surviving mutant 21 of the 16-lane build changes no output of the block.

The sign-off netlist changes the constant of one adder: ``position + 6'd1`` in ``stepped`` becomes
``position + 6'd0`` where walk 0 forms ``op.shift[1]`` of a merged row from ``column_center + 16``;
walk 1 (``op.shift[3]``) and every other call site keep theirs. The mutant is written here as a copy
of rtl/dmvr_search.sv with that call site alone changed, and a copy of rtl/dmvr.sv that uses it.

Both tops are built at 16 lanes side by side and flattened. Each pair of SRAMs gives one shared read
value and each pair of clock gates one shared free enable, and the inputs of both must be equal in
every cycle; undefined values are free in every cycle. The proof is a temporal induction on an
invariant: the outputs are equal and every register pair is equal, except shift[1] of the row
operations down the pipeline, lanes 17-33 of the aligned L0 row, the L0 edge pair at offset +1 and
the L0 row sum at offset +1, which need only be equal on a mean sweep row at their stage. Each
register the invariant holds equal is read in the mutant top from the RTL top (a speculative merge),
and its next value must be the same in both.

Two further runs must not close: the mutant held to plain equality everywhere, which must fail at
u_search.op_a_q alone and so shows that the change is in the model, and as a self-test a copy with
the constant changed at every call site of stepped, which moves the rows and columns of every
candidate one step up.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

UNIT = "dmvr_search"
TOP = "dmvr"
COLUMNS = 16
SITE = "op.shift[2 * r + 1] = stepped(column_center + 6'd16, step_x(column_direction), mirror);"
UPPER = "upper = position + 6'd1;"
INSTANCE = "  dmvr_search #("
SOURCES = ["dmvr_pkg.sv", "dmvr_clock_gate.sv", "dmvr_window_ram.sv", "dmvr_template_ram.sv", "dmvr_command.sv",
           "dmvr_loader.sv", "dmvr_window.sv", "dmvr_cost.sv", "dmvr_error_surface.sv", "dmvr_search.sv",
           "dmvr_template.sv", "dmvr_vector_out.sv", "dmvr.sv"]
OUTPUTS = {"cmd_ready": 1, "ref_ready": 1, "nbr_ready": 1, "mv_valid": 1, "mv_data": 96, "scan_out": 16}
MACROS = {"fakeram7_64x256": ("rd_out", ["ce_in", "we_in", "addr_in", "wd_in"]),
          "fakeram7_128x64": ("rd_out", ["ce_in", "we_in", "addr_in", "wd_in"])}
GATE = "ICGx2_ASAP7_75t_L"
COMBINATIONAL = {"$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$and", "$or", "$xor", "$xnor", "$not", "$neg", "$pos",
                 "$logic_and", "$logic_or", "$logic_not", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
                 "$add", "$sub", "$mul", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$reduce_and",
                 "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool"}

# Row operations down the pipeline, whose shift[1] the mutant changes
OPERATIONS = ["u_search.op_a_q", "u_search.op_r_q", "u_search.op_s_q", "u_cost.op_d_q", "u_cost.op_m_q",
              "u_cost.op_t1_q", "u_cost.op_t2_q", "u_cost.op_c_q", "u_cost.cost_op_q"]

# Registers behind shift[1], each with its width and the row operation of its stage
FOLLOWERS = [("u_window.lanes_q[0][1]", 17 * 10, "u_cost.op_d_q"), ("u_cost.edge_pair_q[0][2]", 11, "u_cost.op_m_q"),
             ("u_cost.row_sum_q[0][2]", 16, "u_cost.op_t1_q")]

BOXES = """(* blackbox *)
module fakeram7_64x256 (input clk, input ce_in, input we_in, input [5:0] addr_in, input [255:0] wd_in,
                        output [255:0] rd_out);
endmodule
(* blackbox *)
module fakeram7_128x64 (input clk, input ce_in, input we_in, input [6:0] addr_in, input [63:0] wd_in,
                        output [63:0] rd_out);
endmodule
(* blackbox *)
module ICGx2_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
"""


class ProofError(Exception):
    pass


def copies(search, top):
    """The mutant as the sign-off netlist has it and the bad copy, each with a top that uses it."""
    start = search.find("  function automatic logic [5:0] stepped(")
    end = search.find("endfunction\n", start)
    if start < 0 or end < 0 or search.count(SITE) != 1 or search[start:end].count(UPPER) != 1:
        raise ProofError(f"{UNIT}.sv: the function stepped, its upper neighbor or the merged call site "
                         "is not found once")
    if top.count(INSTANCE) != 1 or top.count(f"module {TOP}\n") != 1:
        raise ProofError(f"{TOP}.sv: the module or the instance of {UNIT} is not found once")
    end += len("endfunction\n")

    # Change walk 0 of the merged call site alone, as in the netlist
    function = search[start:end].replace("stepped(", "stepped_mutant(", 1).replace(UPPER, "upper = position + 6'd0;")
    mutant = search.replace(f"module {UNIT}", f"module {UNIT}_mutant", 1)
    mutant = mutant.replace(search[start:end], search[start:end] + "\n" + function, 1)
    mutant = mutant.replace(SITE, "op.shift[2 * r + 1] = r == 0 ? stepped_mutant(column_center + 6'd16, "
                            "step_x(column_direction), mirror)\n"
                            "                                       : stepped(column_center + 6'd16, "
                            "step_x(column_direction), mirror);", 1)

    # Change every call site for the self-test
    bad = search.replace(f"module {UNIT}", f"module {UNIT}_bad", 1).replace(UPPER, "upper = position + 6'd0;", 1)

    result = {}
    for name, text in (("mutant", mutant), ("bad", bad)):
        result[f"{UNIT}_{name}.sv"] = text
        result[f"{TOP}_{name}.sv"] = top.replace(f"module {TOP}\n", f"module {TOP}_{name}\n", 1).replace(
            INSTANCE, f"  {UNIT}_{name} #(", 1)
    return result


def pair(name):
    """Both tops at 16 lanes on shared inputs, with the invariant's conditional terms."""
    ports = ",\n".join(f"    .{port}(copy_{port})" if port in OUTPUTS else f"    .{port}({port})"
                       for port in ["clk", "rst_n", "cmd_valid", "cmd_ready", "cmd_data", "ref_valid", "ref_ready",
                                    "ref_data", "nbr_valid", "nbr_ready", "nbr_data", "mv_valid", "mv_ready",
                                    "mv_data", "scan_en", "scan_in", "scan_out"])
    wires = "".join(f"  logic [{width - 1}:0] {side}{port};\n" for side in ("", "copy_")
                    for port, width in OUTPUTS.items())
    # Read the sum bits of both tops, or one top's copy of an unread register is dropped and the pairs split
    holds = [f"!(gold.{register}.sum || copy.{register}.sum) || gold.{register}.shift[1] == copy.{register}.shift[1]"
             for register in OPERATIONS]
    holds += [f"!(gold.{operation}.sum || copy.{operation}.sum) || gold.{register} == copy.{register}"
              for register, _, operation in FOLLOWERS]
    designated = [f"{register}.shift[1]" for register in OPERATIONS] + [register for register, _, _ in FOLLOWERS]
    width = 6 * len(OPERATIONS) + sum(bits for _, bits, _ in FOLLOWERS)
    outputs = sum(OUTPUTS.values())
    return f"""// Pair of 16-lane tops for the proof of survivor 21

module dmvr_pair
  import dmvr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  input  logic         ref_valid,
  input  logic [159:0] ref_data,
  input  logic         nbr_valid,
  input  logic [159:0] nbr_data,
  input  logic         mv_ready,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [{outputs - 1}:0] gold_outputs,
  output logic [{outputs - 1}:0] copy_outputs,
  output logic [{len(holds) - 1}:0]  holds,
  output logic [{width - 1}:0] gold_designated,
  output logic [{width - 1}:0] copy_designated
);

{wires}
  {TOP} #(.COLUMNS({COLUMNS})) gold (
{ports.replace("copy_", "")}
  );

  {TOP}_{name} #(.COLUMNS({COLUMNS})) copy (
{ports}
  );

  assign gold_outputs = {{{", ".join(OUTPUTS)}}};
  assign copy_outputs = {{{", ".join("copy_" + port for port in OUTPUTS)}}};
  assign holds = {{{", ".join(f"{chr(10)}    {hold}" for hold in holds)}}};
  assign gold_designated = {{{", ".join("gold." + register for register in designated)}}};
  assign copy_designated = {{{", ".join("copy." + register for register in designated)}}};

endmodule
"""


def yosys(script, log, timeout):
    """Run one Yosys script; the exit code, or None on a time-out."""
    environment = dict(os.environ, YOSYS_MAX_THREADS="1")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode


def build(rtl, out, name, timeout):
    """Elaborate and flatten the pair into a JSON netlist."""
    script = out / f"{name}_build.ys"
    log = out / f"{name}_build.log"
    netlist = out / f"{name}_pair.json"
    files = " ".join(str(rtl / source) for source in SOURCES)
    script.write_text(
        f"read_verilog -sv {out / 'boxes.v'}\n"
        f"read_slang -j 1 --ignore-assertions --top dmvr_pair {files} {out / f'{UNIT}_{name}.sv'} "
        f"{out / f'{TOP}_{name}.sv'} {out / f'{name}_pair.sv'}\n"
        "hierarchy -top dmvr_pair\n"
        "proc\n"
        "flatten\n"
        "chformal -remove\n"
        "delete t:$print t:$scopeinfo\n"
        "memory_collect\n"
        "memory_map\n"
        "opt_expr -keepdc\n"
        "opt_clean\n"
        "dffunmap\n"
        "opt_clean\n"
        f"write_json {netlist}\n")
    netlist.unlink(missing_ok=True)
    code = yosys(script, log, timeout)
    if code is None:
        raise ProofError(f"{name}: the build gave no answer within {timeout} s, log in {log}")
    if code != 0 or not netlist.exists():
        raise ProofError(f"{name}: the build failed (exit {code}), log in {log}")


class Netlist:
    """The flattened pair, rewritten into the speculatively merged miter."""

    def __init__(self, design):
        modules = design["modules"]
        if "dmvr_pair" not in modules:
            raise ProofError("the netlist has no module dmvr_pair")
        self.module = modules["dmvr_pair"]
        self.cells = self.module["cells"]
        self.next_bit = 1 + max(bit for net in self.module["netnames"].values() for bit in net["bits"]
                                if isinstance(bit, int))
        self.names = {}
        for name, net in self.module["netnames"].items():
            if not net["hide_name"]:
                for index, bit in enumerate(net["bits"]):
                    if isinstance(bit, int):
                        self.names.setdefault(bit, []).append((name, index))
        self.added = 0

    def fresh(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def port(self, name, direction, bits):
        self.module["ports"][name] = {"direction": direction, "bits": bits}
        self.module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def cell(self, kind, parameters, connections, directions):
        self.added += 1
        self.cells[f"$proof${self.added}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "port_directions": directions, "connections": connections}

    def differs(self, gold, copy):
        """One bit that is set when the two vectors differ."""
        if not gold:
            return ["0"]
        flag = self.fresh(1)
        self.cell("$ne", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(gold), "B_WIDTH": len(copy), "Y_WIDTH": 1},
                  {"A": gold, "B": copy, "Y": flag}, {"A": "input", "B": "input", "Y": "output"})
        return flag

    def reduce(self, kind, bits):
        flag = self.fresh(1)
        self.cell(kind, {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": 1}, {"A": bits, "Y": flag},
                  {"A": "input", "Y": "output"})
        return flag

    def side(self, bit):
        """Which top a register bit belongs to, and its name and index there."""
        for name, index in sorted(self.names.get(bit, [])):
            for prefix in ("gold.", "copy."):
                if name.startswith(prefix):
                    return prefix[:-1], name[len(prefix):], index
        return None

    def check_types(self):
        for name, cell in self.cells.items():
            if cell["type"] not in COMBINATIONAL | {"$dff", GATE} | set(MACROS):
                raise ProofError(f"cell {name} of type {cell['type']} is not modelled by the proof")

    def cut_gates(self):
        """Give each pair of clock gates one free enable; the gate inputs become a pair of ports."""
        gates = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] == GATE:
                prefix, _, rest = name.partition(".")
                gates.setdefault(rest, {})[prefix] = cell
                del self.cells[name]
        flops = [cell for cell in self.cells.values() if cell["type"] == "$dff"]
        pairs = ([], [])
        for index, (rest, sides) in enumerate(sorted(gates.items())):
            if set(sides) != {"gold", "copy"}:
                raise ProofError(f"clock gate {rest} is not found in both tops")
            enable = self.fresh(1)
            self.port(f"gate_{index}", "input", enable)
            for side, cell in sides.items():
                clock = cell["connections"]["GCLK"]
                driven = [flop for flop in flops if flop["connections"]["CLK"] == clock]
                if not driven:
                    raise ProofError(f"clock gate {side}.{rest} drives no register")
                for flop in driven:
                    width = len(flop["connections"]["D"])
                    held = self.fresh(width)
                    self.cell("$mux", {"WIDTH": width},
                              {"A": flop["connections"]["Q"], "B": flop["connections"]["D"], "S": enable, "Y": held},
                              {"A": "input", "B": "input", "S": "input", "Y": "output"})
                    flop["connections"]["D"] = held
                    flop["connections"]["CLK"] = cell["connections"]["CLK"]
            for port in ("ENA", "SE", "CLK"):
                pairs[0].extend(sides["gold"]["connections"][port])
                pairs[1].extend(sides["copy"]["connections"][port])

        # Check that no gated clock is left in use
        clocks = {cell["connections"]["GCLK"][0] for sides in gates.values() for cell in sides.values()}
        for cell in self.cells.values():
            if any(bit in clocks for bits in cell["connections"].values() for bit in bits):
                raise ProofError("a gated clock reaches logic other than a register clock")
        self.port("gold_gates", "output", pairs[0])
        self.port("copy_gates", "output", pairs[1])
        return len(gates)

    def cut_macros(self):
        """Give each pair of SRAMs one shared read value; the macro inputs become a pair of ports."""
        macros = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] in MACROS:
                prefix, _, rest = name.partition(".")
                macros.setdefault(rest, {})[prefix] = cell
                del self.cells[name]
        alias = {}
        pairs = ([], [])
        for index, (rest, sides) in enumerate(sorted(macros.items())):
            if set(sides) != {"gold", "copy"}:
                raise ProofError(f"SRAM {rest} is not found in both tops")
            output, inputs = MACROS[sides["gold"]["type"]]
            read = self.fresh(len(sides["gold"]["connections"][output]))
            self.port(f"read_{index}", "input", read)
            for cell in sides.values():
                alias.update(zip(cell["connections"][output], read))
            for port in inputs + ["clk"]:
                pairs[0].extend(sides["gold"]["connections"][port])
                pairs[1].extend(sides["copy"]["connections"][port])
        self.rename(alias)
        self.port("gold_macros", "output", pairs[0])
        self.port("copy_macros", "output", pairs[1])
        return len(macros)

    def rename(self, alias, keep=()):
        for cell in self.cells.values():
            for port, bits in cell["connections"].items():
                if (id(cell), port) not in keep:
                    cell["connections"][port] = [alias.get(bit, bit) for bit in bits]
        for net in list(self.module["ports"].values()) + list(self.module["netnames"].values()):
            net["bits"] = [alias.get(bit, bit) for bit in net["bits"]]

    def merge(self, designated):
        """Read each shared register of the copy from the RTL top; return the register pairs."""
        flops = {"gold": {}, "copy": {}}
        for cell in self.cells.values():
            if cell["type"] != "$dff":
                continue
            for position, bit in enumerate(cell["connections"]["Q"]):
                where = self.side(bit)
                if where is None:
                    raise ProofError(f"register bit {bit} carries no name of either top")
                side, name, index = where
                flops[side][(name, index)] = (cell, position, bit)
        return self.merge_flops(flops, designated)

    def merge_flops(self, flops, designated):
        """Merge the paired register bits of both tops, given by side and by name and index."""
        if flops["gold"].keys() != flops["copy"].keys():
            missing = sorted(flops["gold"].keys() ^ flops["copy"].keys())[:4]
            raise ProofError(f"the register bits of the two tops do not pair up, for example {missing}")
        excluded = set(designated[0]) | set(designated[1])
        outputs = {bit for side in flops.values() for _, _, bit in side.values()}
        for bit in excluded - outputs:
            raise ProofError(f"a designated bit ({self.names.get(bit, bit)}) is not a register output")
        alias = {}
        keep = set()
        registers = {}
        for key, (gold_cell, gold_position, gold_bit) in flops["gold"].items():
            copy_cell, copy_position, copy_bit = flops["copy"][key]
            if (gold_bit in excluded) != (copy_bit in excluded):
                raise ProofError(f"register {key[0]} bit {key[1]} is designated in one top alone")
            if gold_bit in excluded:
                continue
            alias[copy_bit] = gold_bit
            keep.add((id(copy_cell), "Q"))
            entry = registers.setdefault(key[0], ([], []))
            entry[0].append(("D", gold_cell, gold_position))
            entry[1].append(("D", copy_cell, copy_position))

        # Rewire the copy's shared register outputs to loose bits before the merge
        for cell in self.cells.values():
            if cell["type"] == "$dff" and (id(cell), "Q") in keep:
                cell["connections"]["Q"] = [bit if bit in excluded else self.fresh(1)[0]
                                            for bit in cell["connections"]["Q"]]
        self.rename(alias, keep)
        result = {}
        for name, (gold, copy) in registers.items():
            result[name] = ([cell["connections"]["D"][position] for _, cell, position in gold],
                            [cell["connections"]["D"][position] for _, cell, position in copy])
        return result, len(excluded) // 2

    def finish(self, registers, clock):
        """Replace the pair's outputs by the miter's failure flags."""
        ports = self.module["ports"]
        outputs, macros, gates = ((ports[f"gold_{name}"]["bits"], ports[f"copy_{name}"]["bits"])
                                  for name in ("outputs", "macros", "gates"))
        holds = ports["holds"]["bits"]
        for name in ("outputs", "designated", "macros", "gates"):
            del ports[f"gold_{name}"], ports[f"copy_{name}"]
        del ports["holds"]
        for cell in self.cells.values():
            if cell["type"] == "$dff" and cell["connections"]["CLK"] != clock:
                raise ProofError("a register is clocked by neither the clock nor a clock gate")
        state = [self.differs(*registers[name])[0] for name in sorted(registers)]
        flags = {"outputs": self.differs(*outputs), "state": state, "macros": self.differs(*macros),
                 "gates": self.differs(*gates), "conditions": [self.reduce("$logic_not", self.reduce("$reduce_and",
                                                                                                    holds))[0]]}
        for name, bits in flags.items():
            self.port(f"failure_{name}", "output", bits)
        self.port("failure", "output", self.reduce("$reduce_or", [bit for bits in flags.values() for bit in bits]))
        return sorted(registers)


def miter(design, out, name, strict=False):
    """Write the merged miter; the list of register names in the order of failure_state. A strict
    miter holds the registers behind shift[1] to plain equality too."""
    netlist = Netlist(design)
    netlist.check_types()
    ports = netlist.module["ports"]
    for port in ("clk", "gold_outputs", "copy_outputs", "holds", "gold_designated", "copy_designated"):
        if port not in ports:
            raise ProofError(f"the pair has no port {port}")
    clock = ports["clk"]["bits"]
    holds = len(ports["holds"]["bits"])
    gate_count = netlist.cut_gates()
    macro_count = netlist.cut_macros()
    designated = ([], []) if strict else (ports["gold_designated"]["bits"], ports["copy_designated"]["bits"])
    registers, designated = netlist.merge(designated)
    names = netlist.finish(registers, clock)
    (out / f"{name}_miter.json").write_text(json.dumps(design))
    (out / f"{name}_registers.txt").write_text("".join(f"{index} {register}\n" for index, register in enumerate(names)))
    print(f"mutant_proof_lanes: {name}: {len(names)} register pairs merged, {designated} register bits under "
          f"conditions, {macro_count} SRAM pairs and {gate_count} clock gate pairs cut, {holds} conditions", flush=True)
    return names


def prove(out, name, names, steps, timeout):
    """Run the induction on the merged miter; True when proved, False when not closed, and the
    registers whose pairs differ in the last counterexample."""
    script = out / f"{name}_prove.ys"
    log = out / f"{name}_prove.log"
    flags = ",".join(f"failure_{flag}" for flag in ("outputs", "state", "macros", "gates", "conditions"))
    script.write_text(
        f"read_json {out / f'{name}_miter.json'}\n"
        "hierarchy -top dmvr_pair\n"
        "opt -fast -noff -keepdc\n"
        "opt_merge\n"
        "opt_clean\n"
        "setundef -anyseq\n"
        "check -assert\n"
        "tee -o " + str(out / f"{name}_miter_stat.txt") + " stat\n"
        f"sat -tempinduct -prove failure 0 -set-init-zero -maxsteps {steps} -show {flags} -verify\n")
    print(f"mutant_proof_lanes: {name}: induction running, up to length {steps}", flush=True)
    began = time.monotonic()
    code = yosys(script, log, timeout)
    seconds = time.monotonic() - began
    if code is None:
        raise ProofError(f"{name}: the induction gave no answer within {timeout} s, log in {log}")
    text = log.read_text() if log.exists() else ""
    proven = code == 0 and "Induction step proven: SUCCESS!" in text
    failed = code != 0 and "proof did fail" in text
    if not proven and not failed:
        raise ProofError(f"{name}: the induction ended with exit {code} and no verdict, log in {log}")
    if proven:
        lengths = re.findall(r"Trying induction with length (\d+)", text)
        if not lengths:
            raise ProofError(f"{name}: the induction length is not in {log}")
        print(f"mutant_proof_lanes: {name}: proved, induction length {lengths[-1]}, {seconds:.0f} s, log in {log}")
        return True, []
    base = "model found for base case" in text
    print(f"mutant_proof_lanes: {name}: not closed ("
          f"{'counterexample from the start state' if base else f'induction step fails up to length {steps}'}), "
          f"{seconds:.0f} s, log in {log}")
    flags, registers = failing(text, names)
    for flag in flags:
        print(f"mutant_proof_lanes: {name}:   {flag} set" + (f": {', '.join(registers[:6])}" if flag == "failure_state"
                                                          else "") + (" and more" if len(registers) > 6 else ""))
    return False, registers


def failing(text, names):
    """The flags set in the last step of the last counterexample, and the registers of failure_state."""
    values = {}
    for match in re.finditer(r"^\s*\d+\s+\\(failure_\w+)\s+\S+\s+\S+\s+([01]+)\s*$", text, re.MULTILINE):
        values[match.group(1)] = match.group(2)
    if "failure_state" not in values or len(values["failure_state"]) != len(names):
        raise ProofError("the counterexample's failure flags could not be read")
    flags = [flag for flag, bits in sorted(values.items()) if "1" in bits]
    state = values["failure_state"]
    registers = [names[len(state) - 1 - index] for index, bit in enumerate(state) if bit == "1"]
    if not flags:
        raise ProofError("the counterexample sets no failure flag")
    return flags, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--out", required=True, help="folder for the copies, scripts and logs")
    parser.add_argument("--steps", type=int, default=1, help="longest induction to try")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each Yosys run")
    args = parser.parse_args()
    rtl = Path(args.rtl).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    results = {}
    try:
        # Write the copies
        files = copies((rtl / f"{UNIT}.sv").read_text(), (rtl / f"{TOP}.sv").read_text())
        for name, text in files.items():
            (out / name).write_text(text)
        (out / "boxes.v").write_text(BOXES)
        print(f"mutant_proof_lanes: copies written to {out}", flush=True)

        # Prove the mutant, hold it to plain equality, then run the self-test
        for name, copy, strict in (("mutant", "mutant", False), ("strict", "mutant", True), ("bad", "bad", False)):
            netlist = out / f"{copy}_pair.json"
            if not strict:
                (out / f"{copy}_pair.sv").write_text(pair(copy))
                began = time.monotonic()
                build(rtl, out, copy, args.timeout)
                print(f"mutant_proof_lanes: {copy}: pair built in {time.monotonic() - began:.0f} s", flush=True)
            names = miter(json.loads(netlist.read_text()), out, name, strict)
            results[name] = prove(out, name, names, args.steps, args.timeout)
    except (OSError, ValueError, KeyError, ProofError) as error:
        print(f"mutant_proof_lanes: FAIL  {error}")
        return 1

    # Judge the three runs
    proved = results["mutant"][0]
    live = not results["strict"][0] and results["strict"][1] == ["u_search.op_a_q"]
    caught = not results["bad"][0]
    print(f"mutant_proof_lanes: mutant held to plain equality: "
          f"{'fails at u_search.op_a_q alone, as it must' if live else 'UNEXPECTED RESULT'}")
    print(f"mutant_proof_lanes: self-test, constant changed at every call site: {'caught' if caught else 'MISSED'}")
    ok = proved and live and caught
    print(f"mutant_proof_lanes: {'PASS' if ok else 'FAIL'}  survivor 21 changes no output of {TOP} at {COLUMNS} lanes"
          + ("" if ok else " is not proved"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
