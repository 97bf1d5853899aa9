#!/usr/bin/env python3
"""Proof that surviving mutant 108 changes no output of dmvr from an arbitrary power-up state through the reset.

The mutant keeps a template bank's full flag low for a block with no neighbor beats (the copy of
rtl/dmvr_template.sv that mutant_proof_template.py writes). Both tops are built at 32 lanes side by side
and flattened. Every register starts free, the same in both tops, except a phase monitor in the wrapper
that counts the first cycles up to settled, the cycle in which every unit reset has been taken. rst_n
is low in the first cycle and free after, so a later reset may come at any time. Each pair of SRAMs gives
one shared read value, and the two tops must drive the same enable, test enable and clock into each pair
of clock gates and the same pins into each SRAM, where the SRAM reads them (the chip
enable always, the write enable and address while enabled, the write data while writing). Undefined
values are free in every cycle.

The proof is a temporal induction on an invariant: the outputs are equal and every register pair is
equal, except the registers in DESIGNATED, each of which need only be equal where its condition does
not excuse it. Each register the invariant holds equal is read in the mutant top from the RTL top (a
speculative merge), and its next value must be the same in both. The conditions are those of the parts
of mutant_proof_template.py (the full and loaded flags of a block without beats, the search's walk
registers while no walk has started since the reset, the row stages while their valid bit is low) and
those of the units downstream, which take a row's payload only with its valid bit.

CLAIMS hold the invariants that the induction needs beside the pairs, each once settled: the phases of
the reset tree, the decode of the issue flags and a known state, the invariants of part wait (record flag,
bank, block and, in the template wait state, a valid oldest entry with beats), the template unit's
oldest bank on the queue's, no row or cost in flight between walks, a cost register that holds the last
row of a candidate, and no row behind the last row of a round. Clock gates pass an edge when the RTL
top's ENA or SE is high, as the kit's gate latches them, and both tops must drive equal gate pins.

Three self-tests must not close: the invariant with the walk registers held to plain equality once settled,
and the copy that sets the full flag at every block start, each of which runs the same induction and must
end in a counterexample, from the start or in the induction step; and the copy whose nbr_ready register
takes the inverse of its next value, whose base case alone must end in a counterexample from the start. A failure in the step shows only that
the proof does not close on that input; the third shows that the start constraints can be met and that
the base case compares the two tops from the first cycle. A time-out, an unread log or a run without a verdict fails.
"""

import argparse
import json
import re
import sys
import time
from pathlib import Path

import mutant_proof_lanes as lanes
import mutant_proof_template as parts

TAG = "mutant_proof_reset"
TOP = "dmvr"
COLUMNS = 32
TEMPLATE_INSTANCE = "  dmvr_template u_template ("
READY_HEAD = "    ready_q <= !port_reset && "
READY_TAIL = "&& (!busy_next || word_next == 2'd3);\n"
BASE_STEPS = 2
OUTPUTS = {"cmd_ready": 1, "ref_ready": 1, "nbr_ready": 1, "mv_valid": 1, "mv_data": 96, "scan_out": 16}
INPUTS = {"rst_n": 1, "cmd_valid": 1, "cmd_data": 64, "ref_valid": 1, "ref_data": 160, "nbr_valid": 1,
          "nbr_data": 160, "mv_ready": 1, "scan_en": 1, "scan_in": 16}

# Register of each designated pair, and the wrapper expression under which the pair may differ.
# G() and C() name a register or net of the RTL and the mutant top.
DESIGNATED = [
    # Template unit: the full and loaded flags of a block without beats (part pair), and before settled
    ("u_template.full_q", "!settled || full_excused"),
    ("u_template.loaded_q", "phase == 2'd2 || settled && G(u_template.loaded_q) && !C(u_template.loaded_q)"
                            " && oldest_no_beats"),
    # Search: the state parts in the cycle of the unit reset, pass3_active before settled
    ("u_search.state_q", "phase == 2'd2 && parted"),
    ("u_search.pass3_active_q", "phase == 2'd2 && parted"),
]

# Cost engine: the row operation down the stages, as the row stages of the search
for stage in ("op_d_q", "op_m_q", "op_t1_q", "op_t2_q", "op_c_q", "cost_op_q"):
    DESIGNATED.append((f"u_cost.{stage}", f"settled && !G(u_cost.{stage}.valid) && !C(u_cost.{stage}.valid)"
                       + (" && !G(u_cost.cost_valid_q)" if stage == "cost_op_q" else "")))

# Data of each stage, read only under the row operation of the stage after it: the aligned rows and the
# template lanes by stage D, the lane differences and means by stage M, the absolute values by stage T1
# and the partial sums by stage T2 of a cost row of their half; the groups and edge pairs by stage M and
# the row sums by stage T1 of a mean sweep row
DESIGNATED += [
    ("lanes0", "!G(u_cost.op_d_q.valid)"),
    ("lanes1", "!G(u_cost.op_d_q.valid)"),
    ("u_template.lanes_q", "!(G(u_cost.op_d_q.valid) && G(u_cost.op_d_q.template_mode))"),
]
for half in range(2):
    DESIGNATED += [
        (f"u_cost.lane_mean_q[{half}]", f"!uses_m[{half}]"),
        (f"u_cost.g_half[{half}].difference_q", f"!uses_m[{half}]"),
        (f"u_cost.g_half[{half}].lane_used_q", f"!uses_m[{half}]"),
        (f"u_cost.g_half[{half}].absolute_q", f"!uses_t1[{half}]"),
        (f"u_cost.g_half[{half}].partial_q", f"!uses_t2[{half}]")]
for row in range(2):
    DESIGNATED += [(f"u_cost.group_q[{row}]", "!sums_m"), (f"u_cost.edge_pair_q[{row}]", "!sums_m"),
                   (f"u_cost.row_sum_q[{row}]", "!sums_t1")]
DESIGNATED += [("u_cost.template_group_q", "!sums_m"), ("u_cost.template_row_sum_q", "!sums_t1")]

# Macro addresses, read only while the macro is enabled
DESIGNATED += [("u_window.address_q", "window_address_excused"), ("u_template.address_q", "!G(u_template.enable_q)")]

# Claims of the phases, which the induction step needs: the pin register in phase 1, the unit resets in
# phase 2, and every designated pair equal in phase 0
CLAIMS = ["phase != 2'd1 || gold.reset_q",
          "phase != 2'd2 || gold.command_reset_q && gold.loader_reset_q && gold.template_reset_q"
          " && gold.search_reset_q && gold.vector_out_reset_q",
          "phase != 2'd0 || gold_designated == copy_designated",
          "!settled || gold.u_search.issue_q == (gold.u_search.state_q == 4'd3 || gold.u_search.state_q == 4'd5)"
          " && gold.u_search.issue_sum_q == (gold.u_search.state_q == 4'd3)",
          "!settled || gold.u_search.state_q <= 4'd9",
          # The invariants of part wait: the search's record flag, bank and block follow the queue, and in
          # the template wait state the oldest entry is valid and holds a block with beats
          "!settled || recording && aligned && held && template && legal_pending && beats",
          "!settled || !between || !gold.u_search.issue_q",
          "!settled || !between || !gold.u_cost.cost_valid_q",
          "!settled || !between || !gold.u_search.op_a_q.valid && !gold.u_search.op_r_q.valid"
          " && !gold.u_search.op_s_q.valid",
          "!settled || !between || !gold.u_cost.op_d_q.valid && !gold.u_cost.op_m_q.valid"
          " && !gold.u_cost.op_t1_q.valid && !gold.u_cost.op_t2_q.valid && !gold.u_cost.op_c_q.valid",
          "!settled || gold.u_template.oldest_q == gold.u_command.done_pointer_q"]

# Template loads: the load flag and counter may differ in the cycle of the unit reset, the counter
# after it only while no load runs, and each stage of the load pipe only while its valid bit is low
DESIGNATED += [("u_template.loading_q", "phase == 2'd2"),
               ("u_template.load_index_q", "phase == 2'd2 || settled && !G(u_template.loading_q)")]
DESIGNATED += [(f"u_template.load_pipe_q[{k}]", f"settled && !G(u_template.load_valid_q[{k}])") for k in range(3)]

# Row stages from issue to the cost register, and the claim that no row follows the last row of a round:
# while that row is at a stage, every stage before it is empty and the search waits without issuing
STAGES = ["u_search.op_a_q", "u_search.op_r_q", "u_search.op_s_q", "u_cost.op_d_q", "u_cost.op_m_q",
          "u_cost.op_t1_q", "u_cost.op_t2_q", "u_cost.op_c_q", "u_cost.cost_op_q"]
CLAIMS.append("!settled || !gold.u_cost.cost_valid_q || gold.u_cost.cost_op_q.valid && !gold.u_cost.cost_op_q.sum"
              " && gold.u_cost.cost_op_q.last")
for index, stage in enumerate(STAGES):
    CLAIMS.append(f"!settled || !(gold.{stage}.valid && gold.{stage}.round_last) || gold.u_search.state_q == 4'd6"
                  " && !gold.u_search.issue_q" + "".join(f" && !gold.{before}.valid" for before in STAGES[:index]))

# Walk registers of the search, written at the start of a walk (part read-reset)
WALK = ["center_x_q[0]", "center_x_q[1]", "center_y_q[0]", "center_y_q[1]", "moves_q[0]", "moves_q[1]", "final_round_q",
        "remaining_q[0]", "remaining_q[1]", "template_mode_q", "merge_q", "mean_q", "width_q", "rows_q", "has_top_q", "has_left_q",
        "row_base_q", "column_base_q", "template_base_q", "template_column_q", "cap_q", "mean_shift_q"]
DESIGNATED += [(f"u_search.{name}", "settled && quiet") for name in WALK]

# Direction of each walk's last move, read only in the cycle after it is written, when rotate_q is set
DESIGNATED += [(f"u_search.move_direction_q[{w}]", f"settled && !G(u_search.rotate_q[{w}])") for w in range(2)]

# Row stages: may differ while their valid bit is low in both tops
for stage in ("u_search.op_a_q", "u_search.op_r_q", "u_search.op_s_q"):
    DESIGNATED.append((stage, f"settled && !G({stage}.valid) && !C({stage}.valid)"))


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else "\\" + net


def log(message):
    print(f"{TAG}: {message}", flush=True)


class ProofError(Exception):
    pass


def expand(expression):
    """Replace G(x) and C(x) by the hierarchical names in the two tops."""
    expression = re.sub(r"\bG\(([\w.\[\]]+)\)", r"gold.\1", expression)
    return re.sub(r"\bC\(([\w.\[\]]+)\)", r"copy.\1", expression)


def copies(template, top, search):
    """The mutant and the self-test copies of the template unit, each with a top that uses it."""
    mutant, early = parts.template_copies(template)
    if top.count(TEMPLATE_INSTANCE) != 1 or top.count(f"module {TOP}\n") != 1:
        raise ProofError(f"{TOP}.sv: the module or the instance of dmvr_template is not found once")
    if any(template.count(text) != 1 for text in (READY_HEAD, READY_TAIL, "module dmvr_template\n")):
        raise ProofError("dmvr_template.sv: the next value of ready_q is not found once")
    ready = template.replace("module dmvr_template\n", "module dmvr_template_mutant\n", 1)
    ready = ready.replace(READY_HEAD, "    ready_q <= !(!port_reset && ", 1).replace(READY_TAIL, READY_TAIL[:-2] + ");\n", 1)
    result = {}
    for name, text in (("mutant", mutant), ("early", early), ("ready", ready)):
        result[f"dmvr_template_{name}.sv"] = text.replace("module dmvr_template_mutant\n",
                                                          f"module dmvr_template_{name}\n", 1)
        result[f"{TOP}_{name}.sv"] = top.replace(f"module {TOP}\n", f"module {TOP}_{name}\n", 1).replace(
            TEMPLATE_INSTANCE, f"  dmvr_template_{name} u_template (", 1)
    return result


def widths(rtl, out, timeout):
    """Width of every named net of the flattened RTL top, for the wrapper's designated vectors."""
    script = out / "widths.ys"
    log_file = out / "widths.log"
    netlist = out / "widths.json"
    files = " ".join(str(rtl / source) for source in lanes.SOURCES)
    script.write_text(f"read_verilog -sv {out / 'boxes.v'}\n"
                      f"read_slang -j 1 --ignore-assertions --top {TOP} {files}\n"
                      f"hierarchy -top {TOP}\nproc\nflatten\nmemory_collect\nmemory_map\nwrite_json {netlist}\n")
    netlist.unlink(missing_ok=True)
    code = lanes.yosys(script, log_file, timeout)
    if code != 0 or not netlist.exists():
        raise ProofError(f"the widths of the top could not be read (exit {code}), log in {log_file}")
    nets = json.loads(netlist.read_text())["modules"][TOP]["netnames"]
    return {name: len(net["bits"]) for name, net in nets.items()}


def pair(name, states, designated, sizes):
    """Both tops on shared inputs, the phase monitor and the invariant's conditional terms."""
    names = list(INPUTS) + ["clk"]
    pins = ["clk", "rst_n", "cmd_valid", "cmd_ready", "cmd_data", "ref_valid", "ref_ready", "ref_data", "nbr_valid",
            "nbr_ready", "nbr_data", "mv_valid", "mv_ready", "mv_data", "scan_en", "scan_in", "scan_out"]
    wires = "".join(f"  logic [{width - 1}:0] {side}{port};\n" for side in ("gold_", "copy_")
                    for port, width in OUTPUTS.items())
    inputs = "".join(f"  input  logic [{width - 1}:0] {port},\n" for port, width in INPUTS.items())
    connect = lambda side: ",\n".join(f"    .{p}({side}{p})" if p in OUTPUTS else
                                      f"    .{p}({'pin' if p == 'rst_n' else p})" for p in pins)
    state = lambda side, code: f"{side}.u_search.state_q == 4'd{states[code]}"
    holds = [f"({expand(condition)}) || gold.{register} == copy.{register}" for register, condition in designated]
    holds_count = len(holds) + len(CLAIMS)
    missing = [register for register, _ in designated if register not in sizes]
    if missing:
        raise ProofError(f"designated registers not found in the top: {missing}")
    total = sum(sizes[register] for register, _ in designated)
    gold = ", ".join(f"gold.{register}" for register, _ in designated)
    copy = ", ".join(f"copy.{register}" for register, _ in designated)
    quiet = (" || ".join(state("gold", code) for code in ("STATE_IDLE", "STATE_PASS", "STATE_TEMPLATE_WAIT",
                                                            "STATE_RECORD"))
             + " ) && gold.u_search.active_q == 2'd0 && gold.u_search.rotate_q == 2'd0 && !gold.u_search.issue_q"
             " && !gold.u_search.op_a_q.valid && !gold.u_search.op_r_q.valid && !gold.u_search.op_s_q.valid"
             + "".join(f" && !gold.u_cost.{stage}.valid" for stage in ("op_d_q", "op_m_q", "op_t1_q", "op_t2_q",
                                                                      "op_c_q")))
    between = " || ".join(state("gold", code) for code in ("STATE_IDLE", "STATE_PASS", "STATE_TEMPLATE_WAIT",
                                                                         "STATE_FIT_START", "STATE_FIT_WAIT", "STATE_RECORD"))
    parted = " && ".join(f"({state(side, 'STATE_PASS')} || {state(side, 'STATE_TEMPLATE_WAIT')})"
                         for side in ("gold", "copy"))
    return f"""// Pair of 32-lane tops for the proof of survivor 108 through the reset ({name})

module dmvr_pair
  import dmvr_pkg::*;
(
  input  logic clk,
{inputs}  output logic [{sum(OUTPUTS.values()) - 1}:0] gold_outputs,
  output logic [{sum(OUTPUTS.values()) - 1}:0] copy_outputs,
  output logic [{holds_count - 1}:0] holds,
  output logic start,
  output logic [{total - 1}:0] gold_designated,
  output logic [{total - 1}:0] copy_designated
);

  // Count the cycles up to settled: the pin is low in phase 0, reset_q is high in phase 1, the unit
  // resets in phase 2, and from phase 3 every register with a reset has taken it
  logic [1:0] phase = 2'd0;
  always_ff @(posedge clk)
    if (phase != 2'd3) phase <= phase + 2'd1;
  wire settled = phase == 2'd3;
  wire pin = phase != 2'd0 && rst_n;

{wires}
  {TOP} #(.COLUMNS({COLUMNS})) gold (
{connect("gold_")}
  );

  {TOP}_{name} #(.COLUMNS({COLUMNS})) copy (
{connect("copy_")}
  );

  // Queue entries of the RTL top
  wire [1:0] no_beats;
  proof_descriptor u_entries (.entries(gold.entries), .no_beats(no_beats), .has_template(), .height_3());
  wire oldest = gold.u_command.done_pointer_q;
  wire oldest_no_beats = gold.entry_valid[oldest] && no_beats[oldest];
  wire full_excused = (gold.u_template.full_q[0] == copy.u_template.full_q[0]
                       || gold.u_template.full_q[0] && !copy.u_template.full_q[0] && gold.entry_valid[0] && no_beats[0])
                      && (gold.u_template.full_q[1] == copy.u_template.full_q[1]
                       || gold.u_template.full_q[1] && !copy.u_template.full_q[1] && gold.entry_valid[1] && no_beats[1]);

  // Cost rows of each lane half and mean sweep rows at the stages of the cost engine
  wire [1:0] uses_m, uses_t1, uses_t2;
  for (genvar h = 0; h < 2; h++) begin : g_uses
    assign uses_m[h] = gold.u_cost.op_m_q.valid && !gold.u_cost.op_m_q.sum && gold.u_cost.op_m_q.half_active[h];
    assign uses_t1[h] = gold.u_cost.op_t1_q.valid && !gold.u_cost.op_t1_q.sum && gold.u_cost.op_t1_q.half_active[h];
    assign uses_t2[h] = gold.u_cost.op_t2_q.valid && !gold.u_cost.op_t2_q.sum && gold.u_cost.op_t2_q.half_active[h];
  end
  wire sums_m = gold.u_cost.op_m_q.valid && gold.u_cost.op_m_q.sum;
  wire sums_t1 = gold.u_cost.op_t1_q.valid && gold.u_cost.op_t1_q.sum;

  // Window macro addresses equal where the macro is enabled
  wire [7:0] address_same;
  for (genvar m = 0; m < 8; m++) begin : g_address
    assign address_same[m] = !gold.u_window.enable_q[m]
                             || gold.u_window.address_q[m] == copy.u_window.address_q[m];
  end
  wire window_address_excused = &address_same;

  // Invariants of part wait
  wire [1:0] has_template, height_3, block_template;
  proof_descriptor u_wait_entries (.entries(gold.entries), .no_beats(), .has_template(has_template),
                                   .height_3(height_3));
  proof_descriptor u_block (.entries({{gold.u_search.block_q, gold.u_search.block_q}}), .no_beats(),
                            .has_template(block_template), .height_3());
  wire waiting = {state("gold", "STATE_TEMPLATE_WAIT")};
  wire recording = gold.u_search.record_valid_q == ({state("gold", "STATE_RECORD")});
  wire aligned = gold.u_search.bank_q == oldest;
  wire held = {state("gold", "STATE_IDLE")} || gold.entry_valid[gold.u_search.bank_q]
              && (gold.u_search.bank_q ? gold.entries[1] : gold.entries[0]) == gold.u_search.block_q;
  wire template = !waiting || block_template[0];
  wire legal_pending = (!gold.u_command.pending_valid_q || !gold.u_command.pending_legal_q
                        || gold.u_command.pending_height_q != 2'd3)
                       && (!gold.entry_valid[0] || !height_3[0]) && (!gold.entry_valid[1] || !height_3[1]);
  wire beats = !waiting || gold.entry_valid[oldest] && !no_beats[oldest];

  // Between walks: no row issued or in flight and no cost arriving
  wire between = {between};

  // No walk since the reset, and the states parted in the cycle of the unit reset
  wire quiet = ({quiet};
  wire parted = {parted};

  assign gold_outputs = {{{", ".join("gold_" + port for port in OUTPUTS)}}};
  assign copy_outputs = {{{", ".join("copy_" + port for port in OUTPUTS)}}};
  assign holds = {{{", ".join(f"{chr(10)}    {hold}" for hold in holds + CLAIMS)}}};
  assign gold_designated = {{{gold}}};
  assign copy_designated = {{{copy}}};
  assign start = gold_designated == copy_designated && phase == 2'd0;

endmodule
"""


def build(rtl, out, name, copy, timeout):
    """Elaborate and flatten the pair of run name, with the copy's template unit, into a JSON netlist."""
    script = out / f"{name}_build.ys"
    log_file = out / f"{name}_build.log"
    netlist = out / f"{name}_pair.json"
    files = " ".join(str(rtl / source) for source in lanes.SOURCES)
    script.write_text(
        f"read_verilog -sv {out / 'boxes.v'}\n"
        f"read_slang -j 1 --ignore-assertions --top dmvr_pair {files} {out / 'descriptor.sv'} "
        f"{out / f'dmvr_template_{copy}.sv'} {out / f'{TOP}_{copy}.sv'} {out / f'{name}_pair.sv'}\n"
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
    code = lanes.yosys(script, log_file, timeout)
    if code is None:
        raise ProofError(f"{name}: the build gave no answer within {timeout} s, log in {log_file}")
    if code != 0 or not netlist.exists():
        raise ProofError(f"{name}: the build failed (exit {code}), log in {log_file}")


class Netlist(lanes.Netlist):
    """The merged miter, with the wrapper's own registers kept and the SRAM pins compared where read."""

    def cut_gates(self):
        """Cut each pair of clock gates as the lanes proof does, but enable both with the RTL top's own
        ENA or SE, as the gate's latch passes an edge: its registers load exactly when the gate opens."""
        count = lanes.Netlist.cut_gates(self)
        gates = sorted(name for name in self.module["ports"] if re.fullmatch(r"gate_\d+", name))
        if len(gates) != count:
            raise ProofError("the cut clock gates and their enables do not match")
        pins = self.module["ports"]["gold_gates"]["bits"]
        if len(pins) != 3 * count:
            raise ProofError("the clock gate pins are not ENA, SE and CLK of each gate")
        alias = {}
        for index in range(count):
            enable = self.module["ports"][f"gate_{index}"]["bits"]
            opened = self.both("$or", [pins[3 * index]], [pins[3 * index + 1]])
            alias[enable[0]] = opened[0]
            del self.module["ports"][f"gate_{index}"]
            del self.module["netnames"][f"gate_{index}"]
        self.rename(alias)
        return count

    def cut_macros(self):
        macros = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] in lanes.MACROS:
                prefix, _, rest = name.partition(".")
                macros.setdefault(rest, {})[prefix] = cell
                del self.cells[name]
        alias = {}
        flags = []
        for index, (rest, sides) in enumerate(sorted(macros.items())):
            if set(sides) != {"gold", "copy"}:
                raise ProofError(f"SRAM {rest} is not found in both tops")
            output, _ = lanes.MACROS[sides["gold"]["type"]]
            read = self.fresh(len(sides["gold"]["connections"][output]))
            self.port(f"read_{index}", "input", read)
            for cell in sides.values():
                alias.update(zip(cell["connections"][output], read))
            pins = {port: (sides["gold"]["connections"][port], sides["copy"]["connections"][port])
                    for port in ("clk", "ce_in", "we_in", "addr_in", "wd_in")}
            enable, write = pins["ce_in"][0], pins["we_in"][0]
            # Differ in the clock or the enable, or while enabled in the write enable or the address,
            # or while writing in the data
            read_pins = self.differs(pins["we_in"][0] + pins["addr_in"][0], pins["we_in"][1] + pins["addr_in"][1])
            data = self.both("$and", write, self.differs(*pins["wd_in"]))
            used = self.both("$and", enable, self.both("$or", read_pins, data))
            flags += self.both("$or", self.both("$or", self.differs(*pins["clk"]), self.differs(*pins["ce_in"])),
                               used)
        self.rename(alias)
        self.port("failure_macro_pins", "output", flags)
        return len(macros)

    def both(self, kind, a, b):
        flag = self.fresh(1)
        self.cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                  {"A": a, "B": b, "Y": flag}, {"A": "input", "B": "input", "Y": "output"})
        return flag

    def side(self, bit):
        for name, index in sorted(self.names.get(bit, [])):
            for prefix in ("gold.", "copy."):
                if name.startswith(prefix):
                    return prefix[:-1], name[len(prefix):], index
        for name, index in sorted(self.names.get(bit, [])):
            if name == "phase":
                return "wrapper", name, index
        return None

    def merge(self, designated):
        flops = {"gold": {}, "copy": {}, "wrapper": {}}
        for cell in self.cells.values():
            if cell["type"] != "$dff":
                continue
            for position, bit in enumerate(cell["connections"]["Q"]):
                where = self.side(bit)
                if where is None:
                    raise ProofError(f"register bit {bit} carries no name of either top")
                flops[where[0]][(where[1], where[2])] = (cell, position, bit)
        if len(flops["wrapper"]) != 2:
            raise ProofError("the phase monitor is not the wrapper's one register of two bits")
        del flops["wrapper"]
        return lanes.Netlist.merge_flops(self, flops, designated)

    def finish(self, registers, clock):
        ports = self.module["ports"]
        outputs, gates = ((ports[f"gold_{name}"]["bits"], ports[f"copy_{name}"]["bits"])
                          for name in ("outputs", "gates"))
        holds = ports["holds"]["bits"]
        for name in ("outputs", "designated", "gates"):
            del ports[f"gold_{name}"], ports[f"copy_{name}"]
        del ports["holds"]
        for cell in self.cells.values():
            if cell["type"] == "$dff" and cell["connections"]["CLK"] != clock and \
                    not any(name == "phase" for name, _ in self.names.get(cell["connections"]["Q"][0], [])):
                raise ProofError("a register is clocked by neither the clock nor a clock gate")
        state = [self.differs(*registers[name])[0] for name in sorted(registers)]
        macro_pins = ports.pop("failure_macro_pins")["bits"]
        del self.module["netnames"]["failure_macro_pins"]
        flags = {"outputs": self.differs(*outputs), "state": state, "macros": macro_pins,
                 "gates": self.differs(*gates),
                 "conditions": [self.reduce("$logic_not", [bit])[0] for bit in holds]}
        for name, bits in flags.items():
            self.port(f"failure_{name}", "output", bits)
        self.port("failure", "output", self.reduce("$reduce_or", [bit for bits in flags.values() for bit in bits]))
        return sorted(registers)


def miter(design, out, name):
    netlist = Netlist(design)
    netlist.check_types()
    ports = netlist.module["ports"]
    for port in ("clk", "gold_outputs", "copy_outputs", "holds", "gold_designated", "copy_designated", "start"):
        if port not in ports:
            raise ProofError(f"the pair has no port {port}")
    clock = ports["clk"]["bits"]
    gate_count = netlist.cut_gates()
    macro_count = netlist.cut_macros()
    designated = (ports["gold_designated"]["bits"], ports["copy_designated"]["bits"])
    registers, count = netlist.merge(designated)
    names = netlist.finish(registers, clock)
    (out / f"{name}_miter.json").write_text(json.dumps(design))
    (out / f"{name}_registers.txt").write_text("".join(f"{index} {register}\n" for index, register in enumerate(names)))
    log(f"{name}: {len(names)} register pairs merged, {count} register bits under conditions, {macro_count} SRAM "
        f"pairs and {gate_count} clock gate pairs cut")
    return names


def prove(out, name, names, conditions, steps, timeout, base_only=False, show=()):
    """Induction from the free start; True when proved, False with the failing flags when not."""
    script = out / f"{name}_prove.ys"
    log_file = out / f"{name}_prove.log"
    flags = ",".join(f"failure_{flag}" for flag in ("outputs", "state", "macros", "gates", "conditions"))
    mode = "-tempinduct -tempinduct-baseonly" if base_only else "-tempinduct"
    shown = ",".join([flags, "phase"] + [escape(net) for net in show])
    script.write_text(
        f"read_json {out / f'{name}_miter.json'}\n"
        "hierarchy -top dmvr_pair\n"
        "opt -fast -noff -keepdc\n"
        "opt_merge\n"
        "opt_clean\n"
        "setundef -anyseq\n"
        "check -assert\n"
        f"sat {mode} -prove failure 0 -set-at 1 start 1 -maxsteps {steps} -show {shown} -verify\n")
    log(f"{name}: induction running, up to length {steps}")
    began = time.monotonic()
    code = lanes.yosys(script, log_file, timeout)
    seconds = time.monotonic() - began
    if code is None:
        raise ProofError(f"{name}: no answer within {timeout} s, log in {log_file}")
    text = log_file.read_text() if log_file.exists() else ""
    inits = re.findall(r"Import set-constraint from init attribute: (.*) = ", text)
    if not inits or any("phase" not in init for init in inits) or "Import set-constraint for this timestep" not in text:
        raise ProofError(f"{name}: the base case did not take the monitor's init value and the start, log in {log_file}")
    proven = code == 0 and "Induction step proven: SUCCESS!" in text and not base_only
    failed = code != 0 and "proof did fail" in text
    if not proven and not failed:
        raise ProofError(f"{name}: exit {code} with no verdict after {seconds:.0f} s, log in {log_file}")
    if proven:
        lengths = re.findall(r"Trying induction with length (\d+)", text)
        log(f"{name}: proved, induction length {lengths[-1] if lengths else '?'}, {seconds:.0f} s, log in {log_file}")
        return True, [], False
    base = "model found for base case" in text
    log(f"{name}: not closed ({'counterexample from the start' if base else f'induction step fails up to length {steps}'}),"
        f" {seconds:.0f} s, log in {log_file}")
    values = {}
    for match in re.finditer(r"^\s*\d+\s+\\(failure_\w+|phase)\s+\S+\s+\S+\s+([01]+)\s*$", text, re.MULTILINE):
        values[match.group(1)] = match.group(2)
    if "failure_state" not in values or len(values["failure_state"]) != len(names):
        raise ProofError(f"{name}: the counterexample's failure flags could not be read")
    state = values["failure_state"]
    registers = [names[len(state) - 1 - index] for index, bit in enumerate(state) if bit == "1"]
    held = values.get("failure_conditions", "")
    failed_conditions = [conditions[index] for index, bit in enumerate(held) if bit == "1"]
    for flag, bits in sorted(values.items()):
        if flag != "phase" and "1" in bits:
            detail = {"failure_state": registers, "failure_conditions": failed_conditions}.get(flag, [])
            log(f"{name}:   {flag} set" + (f": {', '.join(detail[:8])}" if detail else "")
                + (" and more" if len(detail) > 8 else ""))
    log(f"{name}:   phase {values.get('phase', '?')}")
    return False, registers + failed_conditions, base


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--out", required=True, help="folder for the copies, scripts and logs")
    parser.add_argument("--steps", type=int, default=1, help="longest induction to try")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each Yosys run")
    parser.add_argument("--show", default="", help="more nets to show in a counterexample, with commas")
    parser.add_argument("--only", default="mutant,strict,early,ready", help="runs to make (all four are needed for a pass)")
    args = parser.parse_args()
    rtl = Path(args.rtl).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    results = {}
    try:
        search = (rtl / "dmvr_search.sv").read_text()
        states = parts.state_codes(search)
        assumed = {"STATE_SUM": 3, "STATE_SAD": 5, "STATE_WAIT": 6, "STATE_RECORD": 9}
        if any(states.get(name) != code for name, code in assumed.items()) or len(states) != 10:
            raise ProofError("dmvr_search.sv: the state codes differ from those that the claims name")
        parts.check_top((rtl / f"{TOP}.sv").read_text())
        files = copies((rtl / "dmvr_template.sv").read_text(), (rtl / f"{TOP}.sv").read_text(), search)
        for name, text in files.items():
            (out / name).write_text(text)
        (out / "boxes.v").write_text(lanes.BOXES)
        (out / "descriptor.sv").write_text(parts.DESCRIPTOR)
        conditions = [f"{register}" for register, _ in DESIGNATED] + CLAIMS
        sizes = widths(rtl, out, args.timeout)
        runs = [run for run in ("mutant", "strict", "early", "ready") if run in args.only.split(",")]
        walk = {f"u_search.{name}" for name in WALK}
        for run in runs:
            copy = run if run in ("early", "ready") else "mutant"
            designated = [(register, "!settled" if run == "strict" and register in walk else condition)
                          for register, condition in DESIGNATED]
            (out / f"{run}_pair.sv").write_text(pair(copy, states, designated, sizes))
            began = time.monotonic()
            build(rtl, out, run, copy, args.timeout)
            log(f"{run}: pair built in {time.monotonic() - began:.0f} s")
            names = miter(json.loads((out / f"{run}_pair.json").read_text()), out, run)
            base_only = run == "ready"
            results[run] = prove(out, run, names, conditions, BASE_STEPS if base_only else args.steps, args.timeout,
                                 base_only=base_only, show=[net for net in args.show.split(",") if net])
    except (OSError, ValueError, KeyError, ProofError, lanes.ProofError, parts.ProofError) as error:
        log(f"FAIL  {error}")
        return 1
    seconds = time.monotonic() - started
    proved = results.get("mutant", (False,))[0]
    ok = proved
    for run, text in (("strict", "walk registers equal once settled"),
                      ("early", "full flag set at every block start"),
                      ("ready", "nbr_ready register inverted, base case alone")):
        if run in results:
            refuted = not results[run][0] and (results[run][2] or run != "ready")
            where = "from the start" if results[run][2] else "in the induction step"
            log(f"self-test, {text}: {f'refuted {where}, as it must be' if refuted else 'NOT REFUTED'}")
            ok = ok and refuted
        else:
            log(f"self-test, {text}: not run")
            ok = False
    log(f"{'PASS' if ok else 'FAIL'}  survivor 108 changes no output of dmvr from a free start through the reset"
        + ("" if ok else " is not shown") + f" ({seconds:.0f} s)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
