"""Next state of a unit's registers in the final netlist against the RTL.

    check_next_state.py RTL_JSON NETLIST LIBERTY UNIT REPORT

RTL_JSON is the RTL read to single-bit gates and flip-flops (the yosys
script next_state_rtl.ys writes it), NETLIST the final netlist and LIBERTY
the cell library whose functions it uses. For every register of instance
UNIT in the netlist, the next state is compared with the RTL's from matching
states: every register, top input and macro output that either next state
reads is one variable, shared by both, and every assignment of those
variables is evaluated: at once, bit-parallel, for up to ENUMERATE_AT_MOST
variables, and otherwise by a SAT solver (z3 on DIMACS) on the miter of the
two next states, whose answer is a proof or a counterexample. A register
behind clock gates loads only when all
of them are open (GATE or SCE), and keeps its value otherwise. The scan
enable and test mode are held at 0, as in functional mode.

The RTL read this way stores an unpacked array (logic [W-1:0] x [N], element
0 first) as one vector with element 0 in its top bits, so the vector's bit
(N-1-e)*W + b is element e, bit b. The netlist names that register x[e][b]
(x[e] for one bit), as the RTL does. The unit's arrays are taken from its
RTL source, named by the UNIT_SOURCE environment variable. For the arrays
that VECTOR_ORDER names (space-separated, or "all"), the check pairs
register x[e][b] with the vector's bit e*W + b instead, which is how a
reader that takes the vector's bit numbers for element numbers pairs them.

A register of one design alone, a variable that cannot be paired, a cell
without a function or a solver that gives no answer ends the check as
failed. REPORT lists every register compared.
"""
import json
import os
import re
import subprocess
import sys
import tempfile

ENUMERATE_AT_MOST = 20


def fail(message):
    print(f"next state check: FAIL: {message}")
    sys.exit(1)


rtl_json, netlist_path, liberty_path, unit, report_path = sys.argv[1:6]
unit_source = os.environ.get("UNIT_SOURCE")
vector_order = os.environ.get("VECTOR_ORDER", "").split()
if not unit_source:
    fail("UNIT_SOURCE names no RTL file of the unit")

# ---------------------------------------------------------------- arrays
arrays = {}
typedef_widths = {}
source = open(unit_source).read()
for match in re.finditer(r"typedef\s+enum\s+logic\s*\[(\d+):0\]\s*\{[^}]*\}\s*(\w+)\s*;", source):
    typedef_widths[match.group(2)] = int(match.group(1)) + 1
for match in re.finditer(r"^\s*(logic|\w+_t)\s*(\[(\d+):0\])?\s*(\w+)\s*\[(\d+)\]\s*;", source, re.M):
    kind, packed, msb, name, count = match.groups()
    if kind == "logic":
        width = int(msb) + 1 if packed else 1
    elif kind in typedef_widths and not packed:
        width = typedef_widths[kind]
    else:
        fail(f"array {name}: type {kind} is not read by this check")
    arrays[f"{unit}.{name}"] = (int(count), width)

# ---------------------------------------------------------------- Liberty
liberty = open(liberty_path).read()
functions = {}
for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', liberty):
    depth, index = 1, match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(liberty[index], 0)
        index += 1
    body = liberty[match.end():index]
    pins = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))
    for number, pin in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(body)
        function = re.search(r'\bfunction\s*:\s*"([^"]+)"', body[pin.end():end])
        if function:
            functions.setdefault(match.group(1), {})[pin.group(1)] = function.group(1)


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\)\s*\(", ") & (", text)


# ---------------------------------------------------------------- netlist
text = open(netlist_path).read()
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}


def net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")][::-1]
    return [expression]


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


net_driver = {}
instances = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
    pins = {}
    for pin, expression in pin_pattern.findall(body):
        pins[pin] = [plain(net) for net in net_list(expression)]
    instances[name] = (cell, pins)
    for pin, nets in pins.items():
        if pin in OUTPUT_PINS:
            for bit, net in enumerate(nets):
                net_driver[net] = (name, pin, bit)


def register_name(instance):
    return instance.split("$")[0]


netlist_registers = {}
for name, (cell, pins) in instances.items():
    if re.match(r"sg13g2_s?dfrbpq?_\d", cell):
        netlist_registers[register_name(name)] = name

# ---------------------------------------------------------------- RTL
design = json.load(open(rtl_json))
module = design["modules"][design.get("top", "mvm")] if "top" in design else design["modules"]["mvm"]
netnames = module["netnames"]
cells = module["cells"]
bit_driver = {}
for name, cell in cells.items():
    for pin, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for index, bit in enumerate(cell["connections"][pin]):
                bit_driver[bit] = (name, pin, index)
top_inputs = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            top_inputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"


def rtl_bit(register):
    """The RTL's bit of a netlist register name, or None."""
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", register)
    base, indices = match.group(1), [int(i) for i in re.findall(r"\[(\d+)\]", match.group(2))]
    if base in arrays:
        count, width = arrays[base]
        if width == 1 and len(indices) == 1:
            element, bit = indices[0], 0
        elif width > 1 and len(indices) == 2:
            element, bit = indices
        else:
            return None
        if "all" in vector_order or base.split(".")[-1] in vector_order:
            position = element * width + bit
        else:
            position = (count - 1 - element) * width + bit
    elif len(indices) <= 1:
        position = indices[0] if indices else 0
    else:
        return None
    net = netnames.get(base)
    if net is None:
        return None
    offset = net.get("offset", 0)
    index = position if base in arrays else position - offset
    if net.get("upto"):
        index = len(net["bits"]) - 1 - index
    if not 0 <= index < len(net["bits"]):
        return None
    return net["bits"][index]


register_of_bit = {}
for register in netlist_registers:
    bit = rtl_bit(register)
    if bit is not None:
        register_of_bit[bit] = register

# ---------------------------------------------------------------- cones
GATES = ("$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_")
HELD = {"scan_en": 0, "test_mode": 0}
# Flip-flops of the RTL's reading; an asynchronous reset comes as an
# asynchronous load ($_ALDFF_), whose D is the next state all the same
FLIP_FLOPS = ("$_DFF", "$_ALDFF", "$_SDFF", "$_DLATCH")


class Cone:
    """Variables and a bit-parallel evaluator of one side's next state."""

    def __init__(self):
        self.variables = set()


def netlist_leaf(net):
    """The variable name of a netlist net that is a leaf, or None."""
    if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
        return None
    if net not in net_driver:
        return ("input", net)
    name, pin, bit = net_driver[net]
    cell, pins = instances[name]
    if re.match(r"sg13g2_s?dfrbpq?_\d", cell):
        return ("register", register_name(name))
    if cell.startswith("RM_"):
        return ("macro", f"{name}/{pin}[{bit}]")
    if cell.startswith("sg13g2_slgcp"):
        fail(f"data path through the clock gate {name}")
    return None


def netlist_support(net, found):
    stack, seen = [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = netlist_leaf(net)
        if leaf:
            found.add(leaf)
            continue
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            continue
        name, pin, bit = net_driver[net]
        cell, pins = instances[name]
        for other, nets in pins.items():
            if other not in OUTPUT_PINS:
                stack.extend(nets)


def netlist_value(net, values, memo, mask):
    if net in memo:
        return memo[net]
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return mask
    leaf = netlist_leaf(net)
    if leaf:
        if leaf[0] == "input" and leaf[1] in HELD:
            return mask if HELD[leaf[1]] else 0
        return values[leaf]
    name, pin, bit = net_driver[net]
    cell, pins = instances[name]
    function = functions.get(cell, {}).get(pin)
    if function is None:
        fail(f"cell {cell} ({name}) has no function on {pin}")
    if function.strip() in ("0", "1"):
        result = mask if function.strip() == "1" else 0
        memo[net] = result
        return result
    scope = {}
    for other in re.findall(r"\b[A-Za-z_]\w*\b", function):
        scope[other] = netlist_value(pins[other][0], values, memo, mask)
    result = eval(python_expression(function), {}, scope) & mask
    memo[net] = result
    return result


def netlist_enables(net):
    """Clock gate enables (GATE or SCE nets) between a clock pin and the port."""
    enables = []
    while net in net_driver:
        name, pin, bit = net_driver[net]
        cell, pins = instances[name]
        if cell.startswith("sg13g2_slgcp"):
            enables.append((pins["GATE"][0], pins["SCE"][0]))
            net = pins["CLK"][0]
        elif re.match(r"sg13g2_buf_\d+|sg13g2_dlygate", cell):
            net = pins["A"][0]
        else:
            fail(f"clock pin reached through {cell} {name}")
    return enables


def rtl_leaf(bit):
    if bit in ("0", "1", "x", "z"):
        return None
    if bit in top_inputs:
        return ("input", top_inputs[bit])
    if bit not in bit_driver:
        fail(f"RTL bit {bit} has no driver")
    name, pin, index = bit_driver[bit]
    kind = cells[name]["type"]
    if kind.startswith(FLIP_FLOPS):
        if bit not in register_of_bit:
            aliases = [n for n, v in netnames.items() if bit in v["bits"]][:3]
            fail(f"RTL register bit {aliases} has no netlist register")
        return ("register", register_of_bit[bit])
    if kind.startswith("RM_"):
        return ("macro", f"{name}/{pin}[{index}]")
    if kind.startswith("sg13g2_slgcp"):
        fail(f"RTL data path through the clock gate {name}")
    return None


def rtl_support(bit, found):
    stack, seen = [bit], set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        leaf = rtl_leaf(bit)
        if leaf:
            found.add(leaf)
            continue
        if bit in ("0", "1", "x", "z"):
            continue
        name, pin, index = bit_driver[bit]
        cell = cells[name]
        for other, direction in cell["port_directions"].items():
            if direction == "input":
                stack.extend(cell["connections"][other])


def rtl_value(bit, values, memo, mask):
    """Value and x of an RTL bit over all assignments: the value holds where x is 0."""
    if bit in memo:
        return memo[bit]
    if bit == "0":
        return 0, 0
    if bit == "1":
        return mask, 0
    if bit in ("x", "z"):
        return 0, mask
    leaf = rtl_leaf(bit)
    if leaf:
        if leaf[0] == "input" and leaf[1] in HELD:
            return (mask if HELD[leaf[1]] else 0), 0
        return values[leaf], 0
    name, pin, index = bit_driver[bit]
    cell = cells[name]
    kind, pins = cell["type"], cell["connections"]
    if kind == "$_MUX_":
        select, select_x = rtl_value(pins["S"][0], values, memo, mask)
        one, one_x = rtl_value(pins["B"][0], values, memo, mask)
        zero, zero_x = rtl_value(pins["A"][0], values, memo, mask)
        value = (select & one) | (~select & zero)
        unknown = (~select_x & ((select & one_x) | (~select & zero_x))) \
            | (select_x & (one_x | zero_x | (one ^ zero)))
    elif kind in ("$_NOT_", "$_BUF_"):
        value, unknown = rtl_value(pins["A"][0], values, memo, mask)
        if kind == "$_NOT_":
            value = ~value
    elif kind in GATES:
        a, a_x = rtl_value(pins["A"][0], values, memo, mask)
        b, b_x = rtl_value(pins["B"][0], values, memo, mask)
        inverted = kind in ("$_NAND_", "$_NOR_", "$_XNOR_")
        if kind in ("$_ANDNOT_", "$_ORNOT_"):
            b = ~b
        if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
            value = a & b
            unknown = (a_x | b_x) & ~((~a & ~a_x) | (~b & ~b_x))
        elif kind in ("$_OR_", "$_NOR_", "$_ORNOT_"):
            value = a | b
            unknown = (a_x | b_x) & ~((a & ~a_x) | (b & ~b_x))
        else:
            value = a ^ b
            unknown = a_x | b_x
        if inverted:
            value = ~value
    else:
        fail(f"RTL cell {name} of type {kind} is not read by this check")
    result = (value & mask, unknown & mask)
    memo[bit] = result
    return result


def rtl_enables(bit):
    enables = []
    while bit in bit_driver:
        name, pin, index = bit_driver[bit]
        cell = cells[name]
        if cell["type"].startswith("sg13g2_slgcp"):
            enables.append((cell["connections"]["GATE"][0], cell["connections"]["SCE"][0]))
            bit = cell["connections"]["CLK"][0]
        elif cell["type"] == "$_BUF_":
            bit = cell["connections"]["A"][0]
        else:
            fail(f"RTL clock pin reached through {cell['type']} {name}")
    return enables


def rtl_flop(register):
    bit = rtl_bit(register)
    if bit is None or bit not in bit_driver:
        return None
    name, pin, index = bit_driver[bit]
    cell = cells[name]
    if not cell["type"].startswith(FLIP_FLOPS) or cell["type"].startswith("$_DLATCH"):
        return None
    return cell


def patterns(count):
    size = 1 << count
    mask = (1 << size) - 1
    result = []
    for number in range(count):
        run = 1 << number
        block = ((1 << run) - 1) << run
        result.append(mask // ((1 << (2 * run)) - 1) * block)
    return result, mask


# ---------------------------------------------------------------- SAT
class Node:
    """A gate of the miter, built by the same operators as the bit-parallel values."""

    table = {}

    def __new__(cls, op, a=None, b=None):
        key = (op, id(a), id(b)) if op != "var" else (op, a)
        node = cls.table.get(key)
        if node is None:
            node = object.__new__(cls)
            node.op, node.a, node.b = op, a, b
            cls.table[key] = node
        return node

    @staticmethod
    def of(value):
        if isinstance(value, Node):
            return value
        return TRUE if value else FALSE

    def __invert__(self):
        if self is TRUE:
            return FALSE
        if self is FALSE:
            return TRUE
        if self.op == "not":
            return self.a
        return Node("not", self)

    def __and__(self, other):
        other = Node.of(other)
        if FALSE in (self, other):
            return FALSE
        if self is TRUE:
            return other
        if other is TRUE or other is self:
            return self
        return Node("and", self, other)

    def __or__(self, other):
        return ~(~self & ~Node.of(other))

    def __xor__(self, other):
        other = Node.of(other)
        if self is FALSE:
            return other
        if other is FALSE:
            return self
        if self is TRUE:
            return ~other
        if other is TRUE:
            return ~self
        if self is other:
            return FALSE
        return Node("xor", self, other)

    __rand__, __ror__, __rxor__ = __and__, __or__, __xor__


TRUE = object.__new__(Node)
TRUE.op = "true"
FALSE = object.__new__(Node)
FALSE.op = "false"


def solve(miter, variables):
    """None where the miter is never 1, else a model as {variable: 0 or 1}."""
    numbers, clauses = {}, []

    def literal(node):
        if node.op == "not":
            return -literal(node.a)
        if id(node) in numbers:
            return numbers[id(node)]
        number = len(numbers) + 1
        numbers[id(node)] = number
        if node.op == "true":
            clauses.append([number])
        elif node.op == "false":
            clauses.append([-number])
        elif node.op == "and":
            a, b = literal(node.a), literal(node.b)
            clauses.extend([[-number, a], [-number, b], [number, -a, -b]])
        elif node.op == "xor":
            a, b = literal(node.a), literal(node.b)
            clauses.extend([[-number, a, b], [-number, -a, -b], [number, -a, b], [number, a, -b]])
        return number

    root = literal(miter)
    clauses.append([root])
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as cnf:
        cnf.write(f"p cnf {len(numbers)} {len(clauses)}\n")
        for clause in clauses:
            cnf.write(" ".join(map(str, clause)) + " 0\n")
    try:
        answer = subprocess.run(["z3", "-dimacs", "-T:600", cnf.name], capture_output=True, text=True).stdout
    finally:
        os.unlink(cnf.name)
    if "s UNSATISFIABLE" in answer:
        return None
    if "s SATISFIABLE" not in answer:
        fail(f"the solver gave no answer: {answer.strip()[:200]}")
    true_literals = {int(word) for line in answer.splitlines() if line.startswith("v")
                     for word in line.split()[1:] if int(word) > 0}
    return {leaf: int(id(node) in numbers and numbers[id(node)] in true_literals)
            for leaf, node in variables.items()}


# ---------------------------------------------------------------- compare
unit_registers = sorted(register for register in netlist_registers if register.startswith(unit + "."))
if not unit_registers:
    fail(f"the netlist has no register of {unit}")
lines = []
failed = []
for register in unit_registers:
    cell_name, cell_pins = instances[netlist_registers[register]][0], instances[netlist_registers[register]][1]
    net_d = cell_pins["D"][0]
    net_q = cell_pins["Q"][0]
    net_gates = netlist_enables(cell_pins["CLK"][0])
    flop = rtl_flop(register)
    if flop is None:
        failed.append(register)
        lines.append(f"{register} no RTL register of this name")
        continue
    rtl_d = flop["connections"]["D"][0]
    rtl_gates = rtl_enables(flop["connections"]["C"][0])
    found = {("register", register)}
    netlist_support(net_d, found)
    for gate, scan in net_gates:
        netlist_support(gate, found)
        netlist_support(scan, found)
    rtl_support(rtl_d, found)
    for gate, scan in rtl_gates:
        rtl_support(gate, found)
        rtl_support(scan, found)
    found = sorted(leaf for leaf in found if not (leaf[0] == "input" and leaf[1] in HELD))
    enumerate_all = len(found) <= ENUMERATE_AT_MOST
    if enumerate_all:
        values_list, mask = patterns(len(found))
        values = dict(zip(found, values_list))
    else:
        mask = TRUE
        values = {leaf: Node("var", leaf) for leaf in found}
    own = values[("register", register)]
    memo = {}
    net_next = netlist_value(net_d, values, memo, mask)
    for gate, scan in net_gates:
        enable = netlist_value(gate, values, memo, mask) | netlist_value(scan, values, memo, mask)
        net_next = (enable & net_next) | (~enable & own & mask)
    # An x of the RTL matches either value; an x on a clock gate's enable is
    # not read, and fails
    memo = {}
    rtl_next, rtl_x = rtl_value(rtl_d, values, memo, mask)
    for gate, scan in rtl_gates:
        gate_value, gate_x = rtl_value(gate, values, memo, mask)
        scan_value, scan_x = rtl_value(scan, values, memo, mask)
        unknown_enable = gate_x | scan_x
        if (unknown_enable if enumerate_all else solve(Node.of(unknown_enable), values) is not None):
            fail(f"{register}: the RTL's clock gate enable reads an x")
        enable = gate_value | scan_value
        rtl_next = (enable & rtl_next) | (~enable & own & mask)
        rtl_x &= enable
    differ = (net_next ^ rtl_next) & ~rtl_x & mask
    if enumerate_all and differ:
        first = (differ & -differ).bit_length() - 1
        state = ", ".join(f"{leaf[1]}={(first >> number) & 1}" for number, leaf in enumerate(found))
        failed.append(register)
        lines.append(f"{register} differs: netlist {(net_next >> first) & 1}, RTL {(rtl_next >> first) & 1} at {state}")
    elif enumerate_all:
        lines.append(f"{register} equal over {1 << len(found)} states of {len(found)} variables, {len(net_gates)} clock gates")
    else:
        model = solve(Node.of(differ), values)
        if model is None:
            lines.append(f"{register} equal by proof over {len(found)} variables, {len(net_gates)} clock gates")
        else:
            state = ", ".join(f"{leaf[1]}={model[leaf]}" for leaf in found)
            failed.append(register)
            lines.append(f"{register} differs: solver's case {state}")

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"next state check: {len(unit_registers)} registers of {unit}, {len(unit_registers) - len(failed)} equal to the RTL, "
      f"{len(failed)} not; arrays read as the RTL names them: "
      + ", ".join(f"{name.split('.')[-1]} [{count}] of {width} bits" for name, (count, width) in sorted(arrays.items())))
for line in lines:
    if not line.split(" ", 1)[1].startswith("equal"):
        print("  " + line)
if failed:
    print("next state check: FAIL")
    sys.exit(1)
print("next state check: PASS")
