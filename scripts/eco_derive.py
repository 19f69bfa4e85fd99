#!/usr/bin/env python3
"""Logic derivation of a metal-only change to the identification value of the test port.

usage: eco_derive.py [--merged NET] NETLIST BASE_PKG REVISED_PKG TAP_PORT TAP_CONTROLLER EDITS REPORT LIBERTY...

NETLIST is the routed top's netlist of the base (the flow's final.v), BASE_PKG and REVISED_PKG the
package of the base and of the revision, TAP_PORT and TAP_CONTROLLER the test port's RTL, from which
the instruction code and the controller's state code are read. The Liberty files give each cell's
function.

The identification value is folded into the capture logic of the test port's shared data shift
register. For every bit whose value differs between the two packages the script reads the register
data_shift[i] in the netlist, takes the input cone of its D pin back to registers and ports, and
computes the truth table of every net of the cone over the cone's leaves. The term 'Capture-DR with
IDCODE selected' (T) is computed over the same leaves from the controller's state register and the
instruction register, as the RTL defines it. The script checks that each changed bit's D function
gives the base value whenever T holds, so that the cone is read as the RTL intends, and derives the
revised function: D' = D and not T where the bit falls to 0, D or T where it rises to 1.

It then searches, bit by bit, for the smallest change that gives D':
  1. one input pin of a gate in the bit's own cone (a gate whose output reaches no other register)
     moved to a constant, which the nearest spare group's tie cell provides: no cell used;
  2. one spare gate of the groups' kinds (NAND2, NOR2, AO21, OA21, XOR2) whose inputs are nets of
     the netlist carrying D, not D, T or not T, and whose output drives the register's D pin.
Every candidate is judged by its truth table over all leaf values, not by its form. A change that
neither can make stops the script with the reason: the term may exist only inside merged gates, so
that it must first be built from spares of more than one group, which this script does not do.

--merged NET takes NET out of the search, as if synthesis had merged it into its loads: the bad input
of the case in which the term exists only inside merged gates (make revision-b-derive-fails).

EDITS is written as lines that the ECO stage reads (flow/revision_b/eco.tcl), each after a comment
that says what it does; REPORT gives the derivation with the tables' figures. Exit 0 only when every
changed bit has an edit.
"""
import gzip
import itertools
import re
import sys


def fail(message):
    print(f"eco_derive: FAIL: {message}")
    sys.exit(1)


def read_idcode(path):
    text = open(path).read()
    found = re.findall(r"localparam\s+logic\s*\[31:0\]\s*IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
    if len(found) != 1:
        fail(f"{path}: expected one IDCODE localparam, found {len(found)}")
    return int(found[0].replace("_", ""), 16)


def read_code(path, name, width):
    text = open(path).read()
    found = re.findall(rf"\b{name}\s*=\s*{width}'([hb])([0-9A-Fa-f_]+)", text)
    if len(found) != 1:
        fail(f"{path}: expected one code for {name}, found {len(found)}")
    base, digits = found[0]
    return int(digits.replace("_", ""), 16 if base == "h" else 2)


def read_functions(paths):
    """cell -> (output pin, function text, input pins) for single-output combinational cells"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            if "ff (" in body or "latch (" in body or "statetable" in body:
                continue
            outputs = []
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        outputs.append((pin_name, function.group(1)))
                elif direction.group(1) == "input":
                    inputs.append(pin_name)
            if len(outputs) == 1:
                cells[name] = (outputs[0][0], outputs[0][1], inputs)
    return cells


def evaluate(function, values, mask):
    """a Liberty function over integers used as truth tables"""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values['{m.group(1)}']", expression)
    return eval(expression) & mask


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("\nmodule "):]
    instances = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|[\w$\[\]./]+)\s*\((.*?)\);", module, re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\")] = (cell, {k: v.lstrip("\\") for k, v in pins.items()})
    return instances


SEQUENTIAL_OUTPUTS = {"Q": False, "QN": True}


def main():
    arguments = sys.argv[1:]
    merged = set()
    while arguments and arguments[0] == "--merged":
        if len(arguments) < 2:
            fail("--merged needs a net")
        merged.add(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 8:
        fail(__doc__.splitlines()[2])
    netlist, base_pkg, revised_pkg, tap_port, tap_controller, edits_path, report_path = arguments[:7]
    libraries = arguments[7:]
    base, revised = read_idcode(base_pkg), read_idcode(revised_pkg)
    changed = [bit for bit in range(32) if (base ^ revised) >> bit & 1]
    report = [f"identification value: base 32'h{base:08X}, revision 32'h{revised:08X}",
              f"bits that change: {', '.join(f'{b} ({base >> b & 1} -> {revised >> b & 1})' for b in changed)}"]
    if not changed:
        fail("the two packages give the same identification value")
    idcode_instruction = read_code(tap_port, "INSTRUCTION_IDCODE", 4)
    capture_dr = read_code(tap_controller, "CAPTURE_DR", 4)
    report.append(f"term T = Capture-DR with IDCODE selected: controller state == 4'h{capture_dr:X} "
                  f"and instruction == 4'b{idcode_instruction:04b} (test port RTL)")

    functions = read_functions(libraries)
    instances = read_netlist(netlist)
    driver = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            is_output = (cell in functions and pin == functions[cell][0]) or pin in SEQUENTIAL_OUTPUTS
            if is_output:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def register(pattern):
        found = [n for n in instances if re.fullmatch(pattern, n)]
        if len(found) != 1:
            fail(f"expected one register matching {pattern}, found {found}")
        return found[0]

    def register_output(name):
        cell, pins = instances[name]
        for pin, inverted in SEQUENTIAL_OUTPUTS.items():
            if pins.get(pin):
                return pins[pin], inverted
        fail(f"{name}: no connected Q or QN")

    # the cones of the changed bits' D pins, cut at registers and ports
    targets = {bit: register(rf"u_tap/data_shift\[{bit}\]\$.*") for bit in changed}
    leaves = []
    cone_cells = {}
    for bit, name in targets.items():
        d_net = instances[name][1].get("D")
        if not d_net:
            fail(f"{name}: D is not connected")
        stack, seen = [d_net], set()
        cells = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None or instances[source[0]][0] not in functions or \
                    source[1] != functions[instances[source[0]][0]][0]:
                if net not in leaves:
                    leaves.append(net)
                continue
            cell_name = source[0]
            cells.add(cell_name)
            cell, pins = instances[cell_name]
            for pin in functions[cell][2]:
                if pins.get(pin):
                    stack.append(pins[pin])
        cone_cells[bit] = cells

    state = [register(rf"u_tap/u_controller/state\[{k}\]\$.*") for k in range(4)]
    instruction = [register(rf"u_tap/instruction\[{k}\]\$.*") for k in range(4)]
    for name in state + instruction:
        net, _ = register_output(name)
        if net not in leaves:
            leaves.append(net)
    if len(leaves) > 22:
        fail(f"{len(leaves)} leaves in the cones: too many for exhaustive tables")
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    table = {}
    for index, net in enumerate(leaves):
        pattern = 0
        block = 1 << index
        unit = ((1 << block) - 1) << block
        period = block * 2
        for start in range(0, size, period):
            pattern |= unit << start
        table[net] = pattern & mask
    constants = {"1'b0": 0, "1'b1": mask}

    def net_value(net, overrides=None):
        if overrides and net in overrides:
            return overrides[net]
        if net in constants:
            return constants[net]
        if net in table:
            return table[net]
        source = driver[net]
        cell, pins = instances[source[0]]
        values = {pin: net_value(pins[pin], overrides) if pins.get(pin) else 0 for pin in functions[cell][2]}
        return evaluate(functions[cell][1], values, mask)

    def bit_of(name):
        net, inverted = register_output(name)
        return (~table[net] & mask) if inverted else table[net]

    def equals(bits, code):
        result = mask
        for k, name in enumerate(bits):
            value = bit_of(name)
            result &= value if code >> k & 1 else ~value & mask
        return result

    term = equals(state, capture_dr) & equals(instruction, idcode_instruction)
    report.append(f"cone leaves: {len(leaves)} ({size} assignments, each net's table computed over all)")

    # every net of the cones, with its table
    nets = {}
    for bit in changed:
        for cell_name in cone_cells[bit]:
            cell, pins = instances[cell_name]
            out = pins.get(functions[cell][0])
            if out:
                nets[out] = net_value(out)
    for net in leaves:
        nets[net] = table[net]

    for net in merged:
        if net not in nets:
            fail(f"--merged {net}: no such net in the cones")
        report.append(f"net {net} left out of the search (--merged)")
    term_nets = sorted(n for n, t in nets.items() if t == term and n not in merged)
    term_n_nets = sorted(n for n, t in nets.items() if t == ~term & mask and n not in merged)
    report.append(f"nets carrying T: {term_nets or 'none'}; nets carrying not T: {term_n_nets or 'none'}")

    # cells whose output reaches only one changed register's D (through cells of that cone alone)
    def exclusive(bit):
        d_net = instances[targets[bit]][1]["D"]
        result = set()
        for cell_name in cone_cells[bit]:
            stack, ok, seen = [instances[cell_name][1][functions[instances[cell_name][0]][0]]], True, set()
            while stack and ok:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in loads.get(net, []):
                    if load == targets[bit] and pin == "D":
                        continue
                    if load in cone_cells[bit] and instances[load][0] in functions:
                        stack.append(instances[load][1][functions[instances[load][0]][0]])
                    else:
                        ok = False
            if ok and d_net in seen:
                result.add(cell_name)
        return result

    edits = ["# edits of revision B, written by scripts/eco_derive.py from the base's routed netlist;",
             "# read by flow/revision_b/eco.tcl. Kinds: rewire INSTANCE PIN tie0|tie1|NET; spare ID KIND",
             "# PIN NET ... OUT NET (a spare gate of a group, chosen by query); connect INSTANCE PIN NET."]
    spare_kinds = [("nand", "NAND2x1_ASAP7_75t_R", ["A", "B"]), ("nor", "NOR2x1_ASAP7_75t_R", ["A", "B"]),
                   ("ao21", "AO21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
                   ("oa21", "OA21x2_ASAP7_75t_R", ["A1", "A2", "B"]), ("xor", "XOR2x2_ASAP7_75t_R", ["A", "B"])]
    spare_count = 0
    for bit in changed:
        name = targets[bit]
        d_net = instances[name][1]["D"]
        old = nets[d_net]
        new_bit = revised >> bit & 1
        old_bit = base >> bit & 1
        forced = term if old_bit else 0
        if old & term != forced:
            fail(f"bit {bit}: D of {name} does not give the base value {old_bit} whenever T holds; "
                 "the cone is not read as the RTL intends")
        target = (old | term) if new_bit else (old & ~term & mask)
        report.append(f"bit {bit} ({old_bit} -> {new_bit}): register {name}, D net {d_net}, cone of "
                      f"{len(cone_cells[bit])} gates; revised D = D {'or T' if new_bit else 'and not T'}")
        found = None
        # 1. one pin of an exclusive gate moved to a constant or to a net carrying T or not T
        for cell_name in sorted(exclusive(bit)):
            cell, pins = instances[cell_name]
            for pin in functions[cell][2]:
                for choice, value in [("tie0", 0), ("tie1", mask)] + \
                        [(n, term) for n in term_nets] + [(n, ~term & mask) for n in term_n_nets]:
                    if pins.get(pin) == choice:
                        continue
                    values = {p: (value if p == pin else net_value(pins[p]) if pins.get(p) else 0)
                              for p in functions[cell][2]}
                    out_net = pins[functions[cell][0]]
                    result = net_value(d_net, {out_net: evaluate(functions[cell][1], values, mask)})
                    if result == target:
                        found = ("rewire", cell_name, cell, pin, pins.get(pin), choice)
                        break
                if found:
                    break
            if found:
                break
        if found:
            _, cell_name, cell, pin, old_net, choice = found
            tie = {"tie0": "the spare group's tie-low", "tie1": "the spare group's tie-high"}.get(choice, choice)
            report.append(f"  edit: {cell_name} ({cell}) pin {pin} from {old_net} to {tie}; no cell used "
                          f"(D' equals the revised function over all {size} assignments)")
            edits.append(f"# bit {bit} ({old_bit} -> {new_bit}): {cell_name} ({cell}) takes its input {pin} from "
                         f"{tie} in place of {old_net}, which removes the term from bit {bit}")
            edits.append(f"rewire {cell_name} {pin} {choice}")
            continue
        # 2. one spare gate over nets carrying D, not D, T or not T
        d_nets = sorted(n for n, t in nets.items() if t == old)
        d_n_nets = sorted(n for n, t in nets.items() if t == ~old & mask)
        candidates = [(n, old) for n in d_nets] + [(n, ~old & mask) for n in d_n_nets] + \
            [(n, term) for n in term_nets] + [(n, ~term & mask) for n in term_n_nets] + \
            [("tie0", 0), ("tie1", mask)]
        for kind, cell, pins in spare_kinds:
            function = functions[cell][1]
            for choice in itertools.product(candidates, repeat=len(pins)):
                used = [c[0] for c in choice if not c[0].startswith("tie")]
                if len(set(used)) < 2:
                    continue
                values = {pin: c[1] for pin, c in zip(pins, choice)}
                if evaluate(function, values, mask) == target:
                    found = (kind, cell, list(zip(pins, [c[0] for c in choice])))
                    break
            if found:
                break
        if not found:
            fail(f"bit {bit}: no rewire and no single spare gate gives the revised function; the term may "
                 "exist only inside merged gates and must be built from spares of more than one group")
        kind, cell, connections = found
        spare_count += 1
        out_net = f"eco_revb_data_shift_{bit}_d"
        report.append(f"  edit: a spare {kind} ({cell}) with " +
                      ", ".join(f"{p} = {n}" for p, n in connections) +
                      f" drives {name} D through a new net {out_net}; {d_net} keeps its driver and loses "
                      f"this load (D' equals the revised function over all {size} assignments)")
        edits.append(f"# bit {bit} ({old_bit} -> {new_bit}): a spare {kind} combines " +
                     " and ".join(f"{n} ({'D' if n in d_nets else 'not D' if n in d_n_nets else 'T' if n in term_nets else 'not T' if n in term_n_nets else 'constant'})"
                                  for _, n in connections) +
                     f" into D {'or T' if new_bit else 'and not T'}")
        edits.append(f"spare s{spare_count} {kind} " + " ".join(f"{p} {n}" for p, n in connections) +
                     f" {functions[cell][0]} {out_net}")
        edits.append(f"# bit {bit}: the register's D pin moves from {d_net} to the spare's output")
        edits.append(f"connect {name} D {out_net}")
    open(edits_path, "w").write("\n".join(edits) + "\n")
    open(report_path, "w").write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"eco_derive: PASS: {len(changed)} bits, edits in {edits_path}")


if __name__ == "__main__":
    main()
