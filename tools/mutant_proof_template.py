#!/usr/bin/env python3
"""Proof that surviving mutant 108 (u_template.full_q not set for a block without beats) changes no output of dmvr.

The mutant keeps a template bank's full flag low for a block with no neighbor beats; the write pointer
still moves on. Outside the template unit the flag is seen only through template_ready (the top leaves
template_full open), and the search controller reads that only in its template wait state. The proof has
three parts, each a temporal induction by Yosys from a start of zeros, with every input of the part free:

  pair  the template unit against the mutant copy, both fed by one command decoder: every output and
        register is equal, except that template_ready (and the full and loaded flags behind it) may
        differ while the oldest queue entry is valid and holds a block without beats
  wait  the search controller with the command decoder: in the template wait state the oldest queue
        entry is valid and holds a block with beats
  read  the search controller against a copy that reads template_ready only in the wait state

With --reset-scope, three more parts start from a free state instead, equal in the two copies of a pair, with a copy of the
top's reset tree, rst_n low in the first cycle and free after. A phase monitor, the one register with an
init value, counts to settled, the cycle in which the unit resets have been taken:

  pair-reset  before settled the pair is equal but for the full flags (and from phase 2 the loaded flag
              and the load counter), so nbr_ready, the lanes and the macro pins are equal and
              template_ready may differ; once settled the invariant of pair holds, with the load counter,
              load pipe and macro address compared where they are read
  wait-reset  once settled the invariants of wait hold; the pending first word has no reset, so its
              legal flag counts only while pending_valid_q is set
  read-reset  two search controllers, whose template_ready may differ before settled and outside the
              wait state after: once settled every register and output is equal, except the registers
              written at the start of a walk (and op_s with its valid bit low, mean_shift and the row
              addresses while not read), which differ only while no walk has started since the reset

The reset scope is not closed: read-reset-walk shows that the walk registers do part, and the cost engine,
the window and the template lanes under a second reset are not shown to ignore what they drive.

The gated registers of the template unit and its memory macro are cut: both copies read one free value
for each, and the pair proves that both copies drive the same data, enables and pins into them. The
links between the parts (which unit drives and reads which net, and the reset tree) are checked in
rtl/dmvr.sv. Seven self-tests must fail (four without --reset-scope): a copy that sets the full flag at every block start (from zeros
and from the reset), a search copy that reads template_ready in the pass state, the claim that the wait
state is never entered, the pair equal before the reset, the wait invariants while the unit reset is
high, and the walk registers equal once settled.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

TAG = "mutant_proof_template"
TEMPLATE = "dmvr_template"
SEARCH = "dmvr_search"
COMMAND = "dmvr_command"

ZERO_BEAT_BRANCH = ("        taken_q[write_pointer_q] <= 1'b1;\n"
                    "        if (block_beats == 5'd0) begin\n"
                    "          full_q[write_pointer_q] <= 1'b1;\n"
                    "          write_pointer_q <= !write_pointer_q;\n")
READY_PORT = "  input  logic                 template_ready,\n"
READY_ANCHOR = "  // Sequence the sweeps of each round."

# Cell interfaces of the clock gate and the template macro, kept as boxes and cut
BOXES = """\
module ICGx2_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule

module fakeram7_128x64 (input clk, input ce_in, input we_in, input [6:0] addr_in, input [63:0] wd_in,
                        output [63:0] rd_out);
endmodule
"""

# Predicates on the two queue entries that link the parts
DESCRIPTOR = """\
// Queue entry predicates

module proof_descriptor
  import dmvr_pkg::*;
(
  input  descriptor_t [1:0] entries,
  output logic [1:0]        no_beats,
  output logic [1:0]        has_template,
  output logic [1:0]        height_3
);

  // Count the beats as the template unit does
  for (genvar b = 0; b < 2; b++) begin : g_entry
    logic [3:0] top_beats;
    logic [3:0] left_beats;

    assign has_template[b] = entries[b].settings.pass_enable[2]
                             && (entries[b].top_available || entries[b].left_available);
    assign top_beats = has_template[b] && entries[b].top_available
                       ? (entries[b].width_code == 2'd2 ? 4'd8 : 4'd4) : 4'd0;
    assign left_beats = has_template[b] && entries[b].left_available ? 4'd2 << entries[b].height_code : 4'd0;
    assign no_beats[b] = {1'b0, top_beats} + {1'b0, left_beats} == 5'd0;
    assign height_3[b] = entries[b].height_code == 2'd3;
  end

endmodule
"""


class ProofError(Exception):
    pass


def log(message):
    print(f"{TAG}: {message}", flush=True)


# Copies

def template_copies(source):
    """The mutant as the sign-off command has it, and the self-test copy that sets the flag early."""
    if source.count(ZERO_BEAT_BRANCH) != 1 or source.count(f"module {TEMPLATE}\n") != 1:
        raise ProofError(f"{TEMPLATE}.sv: the zero-beat branch of line 121 is not found once")
    mutant = source.replace(f"module {TEMPLATE}\n", f"module {TEMPLATE}_mutant\n", 1)
    without_set = ZERO_BEAT_BRANCH.replace("          full_q[write_pointer_q] <= 1'b1;\n", "")
    mutant = mutant.replace(ZERO_BEAT_BRANCH, without_set, 1)
    early = source.replace(f"module {TEMPLATE}\n", f"module {TEMPLATE}_mutant\n", 1)
    early = early.replace(ZERO_BEAT_BRANCH,
                          "        taken_q[write_pointer_q] <= 1'b1;\n"
                          "        full_q[write_pointer_q] <= 1'b1;\n"
                          "        if (block_beats == 5'd0) begin\n"
                          "          write_pointer_q <= !write_pointer_q;\n", 1)
    return mutant, early


def search_copy(source, state):
    """A copy of the search controller that sees template_ready only in the given state."""
    if source.count(READY_PORT) != 1 or source.count(READY_ANCHOR) != 1 or source.count(f"module {SEARCH}\n") != 1:
        raise ProofError(f"{SEARCH}.sv: the template_ready port or the sequencer is not found once")
    head, body = source.split(READY_PORT)
    head = head.replace(f"module {SEARCH}\n", f"module {SEARCH}_masked\n", 1)
    if not re.search(r"\btemplate_ready\b", body):
        raise ProofError(f"{SEARCH}.sv: template_ready is never read")
    body = re.sub(r"\btemplate_ready\b", "template_ready_seen", body)
    body = body.replace(READY_ANCHOR, "  logic template_ready_seen;\n\n"
                        f"  assign template_ready_seen = state_q == {state} && template_ready;\n\n" + READY_ANCHOR, 1)
    return head + READY_PORT + body


def state_codes(source):
    """Codes of the search controller's states, in the order of its enum."""
    match = re.search(r"typedef enum logic \[3:0\] \{(.*?)\} state_t;", source, re.DOTALL)
    if not match:
        raise ProofError(f"{SEARCH}.sv: the state enum is not found")
    names = [name.strip() for name in match.group(1).split(",")]
    if any("=" in name for name in names):
        raise ProofError(f"{SEARCH}.sv: the state enum has explicit codes")
    return {name: code for code, name in enumerate(names)}


# Structure of the top

def instances(text):
    """Instance name to its port connections, and the text outside the instances."""
    pattern = re.compile(r"^  (dmvr_\w+)\s*(#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);\n", re.MULTILINE | re.DOTALL)
    found = {}
    for match in pattern.finditer(text):
        pins = (match.group(2) or "") + match.group(4)
        found[match.group(3)] = {port: value.strip() for port, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
    return found, pattern.sub("", text)


def check_top(text):
    """The nets and resets of rtl/dmvr.sv that the parts rely on."""
    units, rest = instances(text)
    problems = []

    # Check every reader of the template unit's outputs
    readers = {
        "template_full": {("u_template", "template_full")},
        "template_ready": {("u_template", "template_ready"), ("u_search", "template_ready")},
        "template_lanes": {("u_template", "lanes"), ("u_cost", "template_lanes")},
        "nbr_ready": {("u_template", "nbr_ready")},
    }
    for net, expected in readers.items():
        connected = {(unit, port) for unit, ports in units.items() for port, value in ports.items()
                     if re.search(rf"\b{net}\b", value)}
        if connected != expected or len(re.findall(rf"\b{net}\b", rest)) != 1:
            problems.append(f"{net} is connected to {sorted(connected)}")

    # Check the links between the command decoder, the search and the template unit
    links = [("u_template", "entries", "u_command", "entries"), ("u_search", "entries", "u_command", "entries"),
             ("u_template", "entry_valid", "u_command", "entry_valid"),
             ("u_search", "entry_valid", "u_command", "entry_valid"),
             ("u_template", "block_done", "u_search", "block_done"),
             ("u_command", "block_done", "u_search", "block_done"),
             ("u_template", "port_reset", "u_command", "port_reset")]
    for unit, port, other, other_port in links:
        if units.get(unit, {}).get(port) is None or units[unit][port] != units.get(other, {}).get(other_port):
            problems.append(f"{unit}.{port} is not the net of {other}.{other_port}")

    # Check that the three unit resets are copies of one register
    for unit, net in (("u_command", "command_reset_q"), ("u_template", "template_reset_q"),
                      ("u_search", "search_reset_q")):
        loads = re.findall(rf"^\s+{net} <= reset_q;$", rest, re.MULTILINE)
        if units.get(unit, {}).get("reset") != net or len(loads) != 1 or len(re.findall(rf"\b{net}\b", rest)) != 2:
            problems.append(f"{unit}.reset is not {net}, loaded from reset_q alone")

    # Check the pin register and the port reset that the reset parts copy
    if (len(re.findall(r"^\s+reset_q <= !rst_n;$", rest, re.MULTILINE)) != 1
            or len(re.findall(r"\breset_q\s*<=", rest)) != 1
            or len(re.findall(r"^  assign port_reset = !rst_n;$", rest, re.MULTILINE)) != 1
            or len(re.findall(r"\bport_reset\s*(<=|=)", rest)) != 1):
        problems.append("reset_q or port_reset is not the inverted pin alone")

    # Read the lane count of the search
    columns = re.search(r"^  parameter int COLUMNS = (\d+)$", text, re.MULTILINE)
    if not columns or units.get("u_search", {}).get("COLUMNS") != "COLUMNS":
        problems.append("the COLUMNS default or its pass to u_search is not found")
    if problems:
        raise ProofError("rtl/dmvr.sv: " + "; ".join(problems))
    return int(columns.group(1))


# Yosys runs

def yosys(out, name, commands, timeout):
    """Run one Yosys script; the log text, or ProofError on a time-out or a failed run."""
    script = out / f"{name}.ys"
    log_file = out / f"{name}.log"
    script.write_text("\n".join(commands) + "\n")
    log_file.unlink(missing_ok=True)
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log_file), str(script)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ProofError(f"{name}: no answer within {timeout} s, log in {log_file}")
    except FileNotFoundError:
        raise ProofError("yosys is not found")
    text = log_file.read_text() if log_file.exists() else ""
    return result.returncode, text, log_file


def prepare(out, name, sources, tops, exposes, timeout, parameters=()):
    """Read the units, cut and expose them, and return the ports of every module."""
    # Keep read registers out of the memories, so that every register has a public name and is compared
    reads = [f"read_verilog -lib {out / 'boxes.v'}",
             "read_slang -j 1 --ignore-assertions " + " ".join(f"-G {p}" for p in parameters) + " "
             + " ".join(f"--top {top}" for top in tops) + " " + " ".join(str(s) for s in sources),
             "proc",
             "memory -nordff",
             "setattr -mod -unset top",
             "flatten",
             "opt_clean"]
    writes = ["opt_clean", f"write_json {out / name}.json", f"write_rtlil {out / name}.il"]
    code, text, log_file = yosys(out, name, reads + exposes + writes, timeout)
    if code != 0 or not (out / f"{name}.json").exists():
        raise ProofError(f"{name}: Yosys failed (exit {code}), log in {log_file}")
    return json.loads((out / f"{name}.json").read_text())["modules"]


def uncovered(module):
    """Register bits of a module that no output port shows."""
    shown = {bit for port in module["ports"].values() if port["direction"] == "output" for bit in port["bits"]}
    bits = [bit for cell in module["cells"].values() if cell["type"] == "$dff" for bit in cell["connections"]["Q"]]
    others = [cell["type"] for cell in module["cells"].values()
              if re.search(r"dff|latch|mem", cell["type"]) and cell["type"] != "$dff"]
    return len([bit for bit in bits if bit not in shown]) + len(others)


def prove(out, name, rtlil, wrapper, top, steps, timeout, base_only=False, scope="zero"):
    """Temporal induction of ok; True when proved, False on a counterexample, ProofError otherwise.

    Scope zero starts every register at zero. Scope reset leaves every register free but the phase
    monitor, which starts from its init value, and holds the wrapper's start output high in step 1."""
    (out / f"{name}.v").write_text(wrapper)
    mode = "-tempinduct -tempinduct-baseonly" if base_only else "-tempinduct"
    start = {"zero": "-set-init-zero", "reset": "-set-at 1 start 1"}[scope]
    started = time.monotonic()
    code, text, log_file = yosys(out, name, [
        f"read_rtlil {rtlil}",
        f"read_verilog {out / name}.v",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "opt -fast",
        # Drop the x defaults that proc leaves on branches a later assignment overrides
        "opt_expr -mux_undef",
        "opt_clean",
        f"sat {mode} -prove ok 1 {start} -maxsteps {steps} -verify {top}"], timeout)
    seconds = time.monotonic() - started
    lengths = re.findall(r"Base case for induction length (\d+) proven", text)

    # Check that the base case took the monitor's init value and the start constraint, and nothing else
    if scope == "reset":
        inits = re.findall(r"Import set-constraint from init attribute: (.*) = ", text)
        started_right = "Import set-constraint for this timestep" in text
        if not inits or any("phase" not in init for init in inits) or not started_right:
            raise ProofError(f"{name}: the base case did not take the monitor's init value and the start, "
                             f"log in {log_file}")
    if code == 0 and "Induction step proven: SUCCESS!" in text and not base_only:
        log(f"{name}: proved, induction length {lengths[-1] if lengths else '?'}, {seconds:.0f} s, log in {log_file}")
        return True
    if code != 0 and "model found for base case: FAIL!" in text and "proof did fail" in text:
        log(f"{name}: counterexample at step {len(lengths) + 1}, {seconds:.0f} s, log in {log_file}")
        return False
    raise ProofError(f"{name}: exit {code} with no verdict after {seconds:.0f} s, log in {log_file}")


# Wrappers

def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def width(bits):
    return f"[{bits - 1}:0] " if bits > 1 else ""


def port_list(modules, name):
    return [(port, info["direction"], len(info["bits"])) for port, info in modules[name]["ports"].items()]


def port_bits(modules, name, port):
    if port not in modules[name]["ports"]:
        raise ProofError(f"{name} has no port {port} after the cuts")
    return len(modules[name]["ports"][port]["bits"])


def pair_wrapper(modules, gold, copy, top, extra_inputs, driven, exempt, body, checks, groups=None,
                 outputs=("ok",), copy_nets=None):
    """A wrapper that feeds gold and copy the same inputs and compares their outputs.

    Outputs in a group are compared into same_<group> instead of same; copy_nets feeds the copy's
    input ports from other nets of the wrapper."""
    ports = port_list(modules, gold)
    if ports != port_list(modules, copy):
        raise ProofError(f"{gold} and {copy} have different ports after the cuts")
    groups = groups or {}
    copy_nets = copy_nets or {}
    grouped = {port: group for group, members in groups.items() for port in members}
    missing = (set(grouped) | set(copy_nets)) - {port for port, direction, bits in ports}
    if missing:
        raise ProofError(f"{gold} has no ports {sorted(missing)} after the cuts")
    inputs = [f"  input {width(bits)}{port}" for port, bits in extra_inputs]
    wires, gold_pins, copy_pins, same = [], [], [], []
    group_terms = {group: [] for group in groups}
    for port, direction, bits in ports:
        if direction == "input":
            if port not in driven:
                inputs.append(f"  input {width(bits)}{escape(port)}")
            gold_pins.append(f".{escape(port)}({escape(port)})")
            copy_pins.append(f".{escape(port)}({copy_nets.get(port, escape(port))})")
            continue
        gold_net, copy_net = escape(f"gold.{port}"), escape(f"copy.{port}")
        wires += [f"  wire {width(bits)}{gold_net};", f"  wire {width(bits)}{copy_net};"]
        gold_pins.append(f".{escape(port)}({gold_net})")
        copy_pins.append(f".{escape(port)}({copy_net})")
        if port in grouped:
            group_terms[grouped[port]].append(f"{gold_net} == {copy_net}")
        elif port not in exempt:
            same.append(f"{gold_net} == {copy_net}")
    lines = [f"module {top} (", ",\n".join(inputs + [f"  output {name}" for name in outputs]), ");"]
    lines += wires + body
    lines.append(f"  {gold} u_gold ({', '.join(gold_pins)});")
    lines.append(f"  {copy} u_copy ({', '.join(copy_pins)});")
    lines.append("  wire same = " + " &&\n    ".join(same) + ";")
    for group, terms in group_terms.items():
        if not terms:
            raise ProofError(f"{top}: group {group} is empty")
        lines.append(f"  wire same_{group} = " + " &&\n    ".join(terms) + ";")
    lines += checks
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def pair_template(modules):
    """Part pair: the template unit and its copy behind one command decoder."""
    command_inputs = [(p, b) for p, d, b in port_list(modules, COMMAND)
                      if d == "input" and p in ("cmd_valid", "cmd_data")]
    gold = lambda port: escape(f"gold.{port}")
    copy = lambda port: escape(f"copy.{port}")
    decoder = [
        f"  wire {width(port_bits(modules, COMMAND, 'entries'))}entries;",
        "  wire [1:0] entry_valid;",
        "  wire oldest;",
        "  wire [1:0] no_beats;",
        f"  {COMMAND} u_command (.clk(clk), .reset(reset), .port_reset(port_reset), .cmd_valid(cmd_valid), "
        ".cmd_ready(), .cmd_data(cmd_data), .entries(entries), .entry_valid(entry_valid), .block_done(block_done), "
        ".done_pointer_q(oldest));",
        "  proof_descriptor u_entries (.entries(entries), .no_beats(no_beats), .has_template(), .height_3());"]
    checks = [
        "  wire oldest_no_beats = entry_valid[oldest] && no_beats[oldest];",
        f"  wire full_0 = {gold('full_q')}[0] == {copy('full_q')}[0]"
        f" || {gold('full_q')}[0] && !{copy('full_q')}[0] && entry_valid[0] && no_beats[0];",
        f"  wire full_1 = {gold('full_q')}[1] == {copy('full_q')}[1]"
        f" || {gold('full_q')}[1] && !{copy('full_q')}[1] && entry_valid[1] && no_beats[1];",
        f"  wire loaded = {gold('loaded_q')} == {copy('loaded_q')}"
        f" || {gold('loaded_q')} && !{copy('loaded_q')} && oldest_no_beats;",
        f"  wire aligned = {gold('oldest_q')} == oldest;",
        f"  wire ready = {gold('template_ready')} == {copy('template_ready')} || oldest_no_beats;",
        "  assign ok = same && full_0 && full_1 && loaded && aligned && ready;"]
    exempt = {"full_q", "loaded_q", "template_ready", "template_full"}
    return pair_wrapper(modules, TEMPLATE, f"{TEMPLATE}_mutant", "proof_pair", command_inputs,
                        {"entries", "entry_valid"}, exempt, decoder, checks)


def reset_tree(units):
    """Wrapper lines of the phase monitor and of the top's reset registers, with the pin low in the first cycle.

    Phase counts the cycles from the first up to 3 and stays there: the pin is low in phase 0, reset_q
    is high in phase 1, the unit resets are high in phase 2, and from phase 3 (settled) every register
    with a reset has taken its reset value. Every other register starts free."""
    lines = ["  // Count the cycles up to settled",
             "  reg [1:0] phase = 2'd0;",
             "  always @(posedge clk)",
             "    if (phase != 2'd3) phase <= phase + 2'd1;",
             "  wire settled = phase == 2'd3;",
             "",
             "  // Hold the pin low in the first cycle, free after",
             "  wire pin = phase != 2'd0 && rst_n;",
             "  wire port_reset = !pin;",
             "",
             "  // Copy the reset tree of the top",
             "  reg reset_q;",
             "  always @(posedge clk) reset_q <= !pin;"]
    for unit in units:
        lines += [f"  reg {unit}_reset_q;", f"  always @(posedge clk) {unit}_reset_q <= reset_q;"]
    return lines + [""]


def pair_template_reset(modules, claim):
    """Part pair-reset: the template unit and its copy from one free state through the reset.

    Until the unit reset has been taken, the full flags, the loaded flag, the load counter and the
    search's pass3_active may differ; after it, the invariant of part pair holds with the load counter,
    the load pipe and the macro address compared only where they are read. The copy sees another
    read_row while read_enable is low, and another op_s payload while its valid bit is low, as part
    read-reset allows, but not while the unit is in reset: the lanes register loads then, and a payload
    that differs under a second reset is the open case of the lanes."""
    command_inputs = [(p, b) for p, d, b in port_list(modules, COMMAND)
                      if d == "input" and p in ("cmd_valid", "cmd_data")]
    gold = lambda port: escape(f"gold.{port}")
    copy = lambda port: escape(f"copy.{port}")
    if port_bits(modules, TEMPLATE, "load_pipe_q[0]") < 15 or port_bits(modules, TEMPLATE, "load_valid_q") != 3:
        raise ProofError("pair-reset: the load pipe is not three stages of five bits")
    valid = port_bits(modules, TEMPLATE, "op_s") - 1
    row = port_bits(modules, TEMPLATE, "read_row")
    body = reset_tree(("command", "template")) + [
        "  // Let the copy see another pass3_active until settled, and another row where part read-reset allows",
        "  wire reset = template_reset_q;",
        "  wire copy_pass3_active = settled ? pass3_active : pass3_active_copy;",
        f"  wire [{valid}:0] copy_op_s = {{op_s[{valid}], op_s[{valid}] || reset ? op_s[{valid - 1}:0] : op_s_copy}};",
        f"  wire [{row - 1}:0] copy_read_row = read_enable ? read_row : read_row_copy;",
        "",
        f"  wire {width(port_bits(modules, COMMAND, 'entries'))}entries;",
        "  wire [1:0] entry_valid;",
        "  wire oldest;",
        "  wire [1:0] no_beats;",
        f"  {COMMAND} u_command (.clk(clk), .reset(command_reset_q), .port_reset(port_reset), .cmd_valid(cmd_valid), "
        ".cmd_ready(), .cmd_data(cmd_data), .entries(entries), .entry_valid(entry_valid), .block_done(block_done), "
        ".done_pointer_q(oldest));",
        "  proof_descriptor u_entries (.entries(entries), .no_beats(no_beats), .has_template(), .height_3());"]
    pipe = " && ".join(f"(!{gold('load_valid_q')}[{k}] || {gold('load_pipe_q[0]')}[{5 * k + 4}:{5 * k}]"
                       f" == {copy('load_pipe_q[0]')}[{5 * k + 4}:{5 * k}])" for k in range(3))
    checks = [
        "  // Invariant of part pair",
        "  wire oldest_no_beats = entry_valid[oldest] && no_beats[oldest];",
        f"  wire full_0 = {gold('full_q')}[0] == {copy('full_q')}[0]"
        f" || {gold('full_q')}[0] && !{copy('full_q')}[0] && entry_valid[0] && no_beats[0];",
        f"  wire full_1 = {gold('full_q')}[1] == {copy('full_q')}[1]"
        f" || {gold('full_q')}[1] && !{copy('full_q')}[1] && entry_valid[1] && no_beats[1];",
        f"  wire loaded = {gold('loaded_q')} == {copy('loaded_q')}"
        f" || {gold('loaded_q')} && !{copy('loaded_q')} && oldest_no_beats;",
        f"  wire aligned = {gold('oldest_q')} == oldest;",
        f"  wire ready = {gold('template_ready')} == {copy('template_ready')} || oldest_no_beats;",
        "",
        "  // Registers read only while loading or enabled",
        f"  wire loading = {gold('loading_q')} == {copy('loading_q')}"
        f" && (!{gold('loading_q')} || {gold('load_index_q')} == {copy('load_index_q')});",
        f"  wire pipe = {pipe};",
        f"  wire port = !{gold('enable_q')} || same_port;",
        f"  wire lanes = !{gold('u_lanes_gate.u_icg.ENA')} || same_lanes;",
        "",
        "  // Claims of each phase",
        "  wire phase_0 = same && lanes && same_flags && same_load && same_pipe && same_port;",
        "  wire phase_1 = same && lanes && same_load && same_pipe && same_port"
        f" && {gold('loaded_q')} == {copy('loaded_q')} && reset_q && {gold('port_reset_q')};",
        "  wire phase_2 = same && lanes && same_pipe && same_port && template_reset_q && command_reset_q;",
        "  wire phase_3 = same && lanes && full_0 && full_1 && loaded && aligned && ready && loading && pipe && port"
        " && template_reset_q == command_reset_q;",
        "  wire plain = phase == 2'd0 || same && lanes && same_flags && same_load && same_pipe && same_port;",
        "  assign start = phase_0;",
        f"  assign ok = {claim};"]
    groups = {"flags": {"full_q", "loaded_q", "template_ready", "template_full"},
              "load": {"loading_q", "load_index_q"}, "pipe": {"load_pipe_q[0]"},
              "port": {"address_q", "u_ram.u_macro.addr_in"}, "lanes": {"lanes_q.d", "lanes.d"}}
    return pair_wrapper(modules, TEMPLATE, f"{TEMPLATE}_mutant", "proof_pair_reset",
                        command_inputs + [("rst_n", 1), ("pass3_active_copy", 1), ("op_s_copy", valid),
                                          ("read_row_copy", row)],
                        {"entries", "entry_valid", "reset", "port_reset"}, set(), body, checks, groups,
                        ("start", "ok"), {"pass3_active": "copy_pass3_active", "op_s": "copy_op_s",
                                          "read_row": "copy_read_row"})


PAIR_RESET_CLAIM = ("(phase != 2'd0 || phase_0) && (phase != 2'd1 || phase_1) && (phase != 2'd2 || phase_2)"
                    " && (!settled || phase_3)")


def wait_search(modules, states, goal, scope="zero"):
    """Part wait: the search controller and the command decoder, with the wait-state invariants.

    In scope reset each unit takes its reset from a copy of the top's reset tree, and the goal is
    claimed once settled; phases 1 and 2 claim only the reset registers."""
    inputs = {}
    for unit, skip in ((SEARCH, {"entries", "entry_valid"}), (COMMAND, {"block_done"})):
        for port, direction, bits in port_list(modules, unit):
            if direction == "input" and port not in skip:
                inputs[port] = bits
    nets = {SEARCH: {}, COMMAND: {}}
    body = []
    if scope == "reset":
        for port in ("reset", "port_reset"):
            inputs.pop(port, None)
        inputs["rst_n"] = 1
        nets = {SEARCH: {"reset": "search_reset_q"}, COMMAND: {"reset": "command_reset_q"}}
        body = reset_tree(("command", "search"))
    search_pins = [f".{p}({nets[SEARCH].get(p, p)})" for p, d, b in port_list(modules, SEARCH)
                   if d == "input" and (p in inputs or p in nets[SEARCH] or p == "port_reset")]
    command_pins = [f".{p}({nets[COMMAND].get(p, p)})" for p, d, b in port_list(modules, COMMAND)
                    if d == "input" and (p in inputs or p in nets[COMMAND] or p == "port_reset")]
    idle, waiting, record = states["STATE_IDLE"], states["STATE_TEMPLATE_WAIT"], states["STATE_RECORD"]
    entry = port_bits(modules, SEARCH, "block_q")
    state = port_bits(modules, SEARCH, "state_q")
    if port_bits(modules, COMMAND, "entries") != 2 * entry:
        raise ProofError("wait: the queue entries and the search's block differ in width")
    ports = [f"  input {width(b)}{p}" for p, b in inputs.items()] + ["  output start", "  output ok"]
    lines = ["module proof_wait (", ",\n".join(ports), ");"] + body + [
             f"  wire [{2 * entry - 1}:0] entries;",
             "  wire [1:0] entry_valid;",
             "  wire block_done;",
             "  wire oldest;",
             "  wire pending_valid;",
             "  wire pending_legal;",
             "  wire [1:0] pending_height;",
             f"  wire [{state - 1}:0] state;",
             "  wire record_valid;",
             "  wire bank;",
             f"  wire [{entry - 1}:0] block;",
             "  wire [1:0] no_beats, has_template, height_3, block_template;",
             f"  {COMMAND} u_command ({', '.join(command_pins)}, .cmd_ready(), .entries(entries), "
             ".entry_valid(entry_valid), .block_done(block_done), .done_pointer_q(oldest), "
             ".pending_valid_q(pending_valid), .pending_legal_q(pending_legal), .pending_height_q(pending_height));",
             f"  {SEARCH} u_search ({', '.join(search_pins)}, .entries(entries), .entry_valid(entry_valid), "
             ".block_done(block_done), .state_q(state), .bank_q(bank), .block_q(block), "
             ".record_valid_q(record_valid));",
             "  proof_descriptor u_entries (.entries(entries), .no_beats(no_beats), .has_template(has_template), "
             ".height_3(height_3));",
             "  proof_descriptor u_block (.entries({block, block}), .no_beats(), .has_template(block_template), "
             ".height_3());",
             f"  wire [{entry - 1}:0] bank_entry = bank ? entries[{2 * entry - 1}:{entry}] : entries[{entry - 1}:0];",
             f"  wire waiting = state == {state}'d{waiting};",
             f"  wire known = state <= {state}'d{len(states) - 1};",
             f"  wire recording = record_valid == (state == {state}'d{record});",
             "  wire aligned = bank == oldest;",
             f"  wire held = state == {state}'d{idle} || entry_valid[bank] && bank_entry == block;",
             "  wire template = !waiting || block_template[0];",
             "  wire legal = (!pending_legal || pending_height != 2'd3) && (!entry_valid[0] || !height_3[0])"
             " && (!entry_valid[1] || !height_3[1]);",
             "  wire legal_pending = (!pending_valid || !pending_legal || pending_height != 2'd3)"
             " && (!entry_valid[0] || !height_3[0]) && (!entry_valid[1] || !height_3[1]);",
             "  wire beats = !waiting || entry_valid[oldest] && !no_beats[oldest];",
             "  assign start = 1'b1;",
             f"  assign ok = {goal};",
             "endmodule"]
    return "\n".join(lines) + "\n"


# Parts

def run_pair(out, rtl, copy, name, timeout):
    """Prepare and prove part pair against one copy of the template unit."""
    sources = [rtl / "dmvr_pkg.sv", rtl / "dmvr_clock_gate.sv", rtl / "dmvr_template_ram.sv", rtl / "dmvr_command.sv",
               rtl / "dmvr_template.sv", copy, out / "descriptor.sv"]
    # Cut the registers behind clock gates: sat clocks every register in every step, so it would load them
    # in cycles the gate holds them. Both copies read one free value for each, and must drive the same data
    # and clock into it and the same pins into every gate and the macro.
    exposes = []
    for unit in (TEMPLATE, f"{TEMPLATE}_mutant"):
        exposes += [f"expose -evert-dff {unit}/t:$dff {unit}/w:clk %co:+[CLK] %d",
                    f"expose -evert {unit}/t:ICGx2_ASAP7_75t_L {unit}/t:fakeram7_128x64 %u"]
    exposes += [f"expose -dff {TEMPLATE} {TEMPLATE}_mutant", f"expose {COMMAND}/w:done_pointer_q"]
    modules = prepare(out, f"{name}-cut", sources, [TEMPLATE, f"{TEMPLATE}_mutant", COMMAND, "proof_descriptor"],
                      exposes, timeout)
    for unit in (TEMPLATE, f"{TEMPLATE}_mutant"):
        if uncovered(modules[unit]):
            raise ProofError(f"{name}: {unit} keeps registers that are neither cut nor compared")
    cut = sorted(p[:-2] for p, d, b in port_list(modules, TEMPLATE) if d == "input" and p.endswith(".q"))
    boxes = sorted({p.rsplit(".", 1)[0] for p, d, b in port_list(modules, TEMPLATE) if p.startswith(("u_", "g_top"))
                    and p.rsplit(".", 1)[1] in ("GCLK", "rd_out")})
    if not cut or "u_ram.u_macro" not in boxes:
        raise ProofError(f"{name}: the gated registers or the macro were not cut")
    log(f"{name}: {len(cut)} gated registers and {len(boxes)} cells cut")
    return modules, f"{out / name}-cut.il"


def prepare_wait(out, rtl, columns, timeout):
    """Cut of part wait: the search controller and the command decoder with their state shown."""
    sources = [rtl / "dmvr_pkg.sv", rtl / "dmvr_error_surface.sv", rtl / f"{SEARCH}.sv", rtl / f"{COMMAND}.sv",
               out / "descriptor.sv"]
    exposes = [f"expose {SEARCH}/w:state_q {SEARCH}/w:record_valid_q {SEARCH}/w:bank_q {SEARCH}/w:block_q",
               f"expose {COMMAND}/w:done_pointer_q {COMMAND}/w:pending_valid_q {COMMAND}/w:pending_legal_q "
               f"{COMMAND}/w:pending_height_q"]
    modules = prepare(out, "wait-cut", sources, [SEARCH, COMMAND, "proof_descriptor"], exposes, timeout,
                      [f"COLUMNS={columns}"])
    return modules, f"{out / 'wait'}-cut.il"


# The settled goal of part wait-reset. The pending first word keeps no reset, so its legal flag counts
# only while pending_valid_q, which has one.
WAIT_RESET_GOAL = "known && recording && aligned && held && template && legal_pending && beats"
WAIT_RESET_CLAIM = ("(phase != 2'd1 || reset_q) && (phase != 2'd2 || command_reset_q && search_reset_q)"
                    " && (!settled || command_reset_q == search_reset_q && {goal})")


def prepare_read(out, rtl, copy, name, columns, timeout):
    """Cut of part read: the search controller and one copy, with every register shown."""
    sources = [rtl / "dmvr_pkg.sv", rtl / "dmvr_error_surface.sv", rtl / f"{SEARCH}.sv", copy]
    modules = prepare(out, f"{name}-cut", sources, [SEARCH, f"{SEARCH}_masked"],
                      [f"expose -dff {SEARCH} {SEARCH}_masked"], timeout, [f"COLUMNS={columns}"])
    for unit in (SEARCH, f"{SEARCH}_masked"):
        if uncovered(modules[unit]):
            raise ProofError(f"{name}: {unit} keeps registers that are not compared")
    return modules, f"{out / name}-cut.il"


def run_read(out, rtl, copy, name, columns, timeout, steps, base_only=False):
    """Prepare and prove part read against one copy of the search controller."""
    modules, rtlil = prepare_read(out, rtl, copy, name, columns, timeout)
    wrapper = pair_wrapper(modules, SEARCH, f"{SEARCH}_masked", "proof_read", [], set(), set(), [],
                           ["  assign ok = same;"])
    return prove(out, name, rtlil, wrapper, "proof_read", steps, timeout, base_only)


# Registers of the search written at the start of a walk and read only during one, with the outputs
# they drive outside it
WALK = ("center_x_q[0]", "center_x_q[1]", "center_y_q[0]", "center_y_q[1]", "moves_q[0]", "final_round_q",
        "remaining_q[0]", "template_mode_q", "merge_q", "mean_q", "width_q", "rows_q", "has_top_q", "has_left_q",
        "row_base_q", "column_base_q", "template_base_q", "template_column_q", "cap_q", "mean_shift_q",
        "mean_shift")
ROW_STAGES = ("op_a_q", "op_r_q", "op_s_q", "op_s")

# Direction of each walk's last move, read only in the cycle after it is written, when rotate_q is set;
# a start of a walk does not write it
TURN = "move_direction_q[0]"


def read_reset(modules, states, claim):
    """Part read-reset: two search controllers from one free state through the reset.

    The copy's template_ready is free until settled, and after that free outside the wait state; in it
    the copy sees the gold's, which parts pair-reset and wait-reset give. Once settled, every register
    is equal but the walk registers, which may differ only while no walk has started since the reset,
    and the row stages, which are equal whenever their row is valid."""
    gold = lambda port: escape(f"gold.{port}")
    copy = lambda port: escape(f"copy.{port}")
    valid = port_bits(modules, SEARCH, "op_s") - 1
    state = port_bits(modules, SEARCH, "state_q")
    wait = states["STATE_TEMPLATE_WAIT"]
    quiet_states = " || ".join(f"{gold('state_q')} == {state}'d{states[name]}"
                               for name in ("STATE_IDLE", "STATE_PASS", "STATE_TEMPLATE_WAIT", "STATE_RECORD"))
    body = reset_tree(("search",)) + [
        "  // Let the copy see another template_ready until settled, and after outside the wait state",
        "  wire reset = search_reset_q;",
        f"  wire waiting = {gold('state_q')} == {state}'d{wait};",
        "  wire copy_ready = phase == 2'd0 || settled && waiting ? template_ready : template_ready_copy;"]
    stages = " && ".join(f"{gold(port)}[{valid}] == {copy(port)}[{valid}] && (!{gold(port)}[{valid}]"
                         f" || {gold(port)} == {copy(port)})" for port in ROW_STAGES)
    checks = [
        "  // Rows equal where they are read",
        f"  wire stages = {stages};",
        f"  wire rows = (!{gold('read_enable')} || {gold('read_row0')} == {copy('read_row0')}"
        f" && {gold('read_row1')} == {copy('read_row1')}) && (!{gold('template_read_enable')}"
        f" || {gold('template_read_row')} == {copy('template_read_row')});",
        "",
        "  // Last moves equal where they are read",
        "  wire turns = " + " && ".join(f"(!{gold('rotate_q')}[{w}] || {gold(TURN)}[{3 * w + 2}:{3 * w}]"
                                        f" == {copy(TURN)}[{3 * w + 2}:{3 * w}])" for w in range(2)) + ";",
        "",
        "  // No walk since the reset",
        f"  wire quiet = ({quiet_states}) && {gold('active_q')} == 2'd0 && {gold('rotate_q')} == 2'd0"
        f" && !{gold('issue_q')} && !{gold('op_a_q')}[{valid}] && !{gold('op_r_q')}[{valid}]"
        f" && !{gold('op_s_q')}[{valid}];",
        "",
        "  // Claims of each phase",
        "  wire phase_0 = same && same_walk && same_turn && same_state && same_stages && same_rows;",
        "  wire phase_1 = phase_0 && reset_q;",
        "  wire parted = " + " && ".join(f"({side('state_q')} == {state}'d{states['STATE_PASS']}"
                                         f" || {side('state_q')} == {state}'d{wait})" for side in (gold, copy)) + ";",
        "  wire phase_2 = same && same_walk && same_turn && same_stages && same_rows && (same_state || parted)"
        " && search_reset_q;",
        "  wire phase_3 = same && same_state && stages && rows && turns && (same_walk || quiet);",
        "  assign start = phase_0;",
        f"  assign ok = {claim};"]
    if port_bits(modules, SEARCH, TURN) != 6 or port_bits(modules, SEARCH, "rotate_q") != 2:
        raise ProofError(f"read-reset: {TURN} is not two directions of three bits")
    groups = {"walk": set(WALK), "turn": {TURN}, "state": {"state_q", "pass3_active_q", "pass3_active"},
              "stages": set(ROW_STAGES), "rows": {"read_row0", "read_row1", "template_read_row"}}
    return pair_wrapper(modules, SEARCH, SEARCH, "proof_read_reset", [("rst_n", 1), ("template_ready_copy", 1)],
                        {"reset"}, set(), body, checks, groups, ("start", "ok"), {"template_ready": "copy_ready"})


READ_RESET_CLAIM = ("(phase != 2'd0 || phase_0) && (phase != 2'd1 || phase_1) && (phase != 2'd2 || phase_2)"
                    " && (!settled || phase_3)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--out", required=True, help="folder for the copies, scripts and logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each Yosys run")
    parser.add_argument("--reset-scope", action="store_true", help="also run the parts from a free start through the reset")
    args = parser.parse_args()
    rtl = Path(args.rtl).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        # Read the sources and check the top
        template = (rtl / f"{TEMPLATE}.sv").read_text()
        search = (rtl / f"{SEARCH}.sv").read_text()
        for unit in ("dmvr_pkg", "dmvr_clock_gate", "dmvr_template_ram", COMMAND, "dmvr_error_surface"):
            if not (rtl / f"{unit}.sv").is_file():
                raise ProofError(f"{rtl / unit}.sv is missing")
        columns = check_top((rtl / "dmvr.sv").read_text())
        states = state_codes(search)
        for state in ("STATE_IDLE", "STATE_PASS", "STATE_TEMPLATE_WAIT", "STATE_RECORD"):
            if state not in states:
                raise ProofError(f"{SEARCH}.sv: {state} is not in the state enum")
        log(f"rtl/dmvr.sv: template outputs, queue links and reset tree as the parts assume, COLUMNS {columns}")

        # Write the copies
        mutant, early = template_copies(template)
        (out / "mutant.sv").write_text(mutant)
        (out / "early.sv").write_text(early)
        (out / "masked.sv").write_text(search_copy(search, "STATE_TEMPLATE_WAIT"))
        (out / "masked_pass.sv").write_text(search_copy(search, "STATE_PASS"))
        (out / "boxes.v").write_text(BOXES)
        (out / "descriptor.sv").write_text(DESCRIPTOR)

        # Prove the three parts from a start at zero
        pair_modules, pair_rtlil = run_pair(out, rtl, out / "mutant.sv", "pair", args.timeout)
        pair = prove(out, "pair", pair_rtlil, pair_template(pair_modules), "proof_pair", 8, args.timeout)
        wait_modules, wait_rtlil = prepare_wait(out, rtl, columns, args.timeout)
        goal = "known && recording && aligned && held && template && legal && beats"
        wait = prove(out, "wait", wait_rtlil, wait_search(wait_modules, states, goal), "proof_wait", 8, args.timeout)
        read_modules, read_rtlil = prepare_read(out, rtl, out / "masked.sv", "read", columns, args.timeout)
        read = prove(out, "read", read_rtlil, pair_wrapper(read_modules, SEARCH, f"{SEARCH}_masked", "proof_read", [],
                                                           set(), set(), [], ["  assign ok = same;"]),
                     "proof_read", 4, args.timeout)

        # Prove the parts from a free start through the reset
        pair_reset = wait_reset = read_reset_proved = None
        if args.reset_scope:
            log("reset scope: every register free, the pin low in the first cycle, free after")
            pair_reset = prove(out, "pair-reset", pair_rtlil, pair_template_reset(pair_modules, PAIR_RESET_CLAIM),
                               "proof_pair_reset", 8, args.timeout, scope="reset")
            wait_claim = WAIT_RESET_CLAIM.format(goal=WAIT_RESET_GOAL)
            wait_reset = prove(out, "wait-reset", wait_rtlil, wait_search(wait_modules, states, wait_claim, "reset"),
                               "proof_wait", 8, args.timeout, scope="reset")
            read_reset_proved = prove(out, "read-reset", read_rtlil, read_reset(read_modules, states, READ_RESET_CLAIM),
                                      "proof_read_reset", 8, args.timeout, scope="reset")

        # Run the self-tests
        reach = prove(out, "wait-reach", wait_rtlil, wait_search(wait_modules, states, "!waiting"), "proof_wait", 16,
                      args.timeout, base_only=True)
        early_modules, early_rtlil = run_pair(out, rtl, out / "early.sv", "pair-early", args.timeout)
        early_caught = prove(out, "pair-early", early_rtlil, pair_template(early_modules), "proof_pair", 16,
                             args.timeout, base_only=True)
        pass_caught = run_read(out, rtl, out / "masked_pass.sv", "read-pass", columns, args.timeout, 8,
                               base_only=True)

        # Run the self-tests of the reset scope
        early_reset_caught = plain_caught = unsettled_caught = walk_caught = None
        if args.reset_scope:
            early_reset_caught = prove(out, "pair-reset-early", early_rtlil,
                                       pair_template_reset(early_modules, PAIR_RESET_CLAIM), "proof_pair_reset", 16,
                                       args.timeout, base_only=True, scope="reset")
            plain_caught = prove(out, "pair-reset-plain", pair_rtlil, pair_template_reset(pair_modules, "plain"),
                                 "proof_pair_reset", 8, args.timeout, base_only=True, scope="reset")
            unsettled_caught = prove(out, "wait-reset-unsettled", wait_rtlil,
                                     wait_search(wait_modules, states, wait_claim.replace("!settled ||", "!phase[1] ||"),
                                                 "reset"), "proof_wait", 8, args.timeout, base_only=True, scope="reset")
            walk_claim = "!settled || same_walk"
            walk_caught = prove(out, "read-reset-walk", read_rtlil, read_reset(read_modules, states, walk_claim),
                                "proof_read_reset", 8, args.timeout, base_only=True, scope="reset")
    except (OSError, ProofError) as error:
        log(f"FAIL  {error}")
        return 1

    # Judge
    log(f"self-test, full flag set at every block start: {'caught' if early_caught is False else 'MISSED'}")
    log(f"self-test, template_ready read in the pass state: {'caught' if pass_caught is False else 'MISSED'}")
    log(f"self-test, template wait state entered: {'yes' if reach is False else 'MISSED'}")
    ok = pair and wait and read and early_caught is False and pass_caught is False and reach is False
    if args.reset_scope:
        log(f"self-test, reset scope, full flag set at every block start: "
            f"{'caught' if early_reset_caught is False else 'MISSED'}")
        log(f"self-test, reset scope, the pair equal before the reset: "
            f"{'refuted' if plain_caught is False else 'MISSED'}")
        log(f"self-test, reset scope, wait invariants while the unit reset is high: "
            f"{'refuted' if unsettled_caught is False else 'MISSED'}")
        log(f"self-test, reset scope, walk registers equal once settled: "
            f"{'refuted' if walk_caught is False else 'MISSED'}")
        ok = (ok and pair_reset and wait_reset and read_reset_proved and early_reset_caught is False
              and plain_caught is False and unsettled_caught is False and walk_caught is False)
        log("reset scope NOT CLOSED: after the reset the search's walk registers, and with them op_s with its valid "
            "bit low, mean_shift and the row addresses while not read, can differ; the cost engine, the window and "
            "the template lanes under a second reset are not shown to ignore them")
    else:
        log("reset scope: not run (--reset-scope runs it)")
    seconds = time.monotonic() - started
    scope = "; parts pair-reset, wait-reset and read-reset hold from a free start through the reset" \
        if args.reset_scope else ""
    log(f"{'PASS' if ok else 'FAIL'}  survivor 108 changes no output of dmvr from a start at zero{scope} "
        f"({seconds:.0f} s)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
