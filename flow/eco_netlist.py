# ==============================================================================
# eco_netlist.py : gate netlists and cell functions for the ECO patch
# ==============================================================================

import ast
import gzip
import re
import shutil
import subprocess

# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
TRANSPARENT = ("BUF", "HB1", "HB2", "HB3", "HB4")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def cell_kind(master):
    """Cell master without drive strength and threshold flavour."""
    name = re.sub(r"_ASAP7_75t_\w+$", "", master)
    match = re.match(r"^(.*?)x(p?\d+)[a-z]*$", name)
    return match.group(1) if match else name


class Library:
    """Pin directions and output functions of the kit's cells."""

    def __init__(self, liberty_files):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        for path in liberty_files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            master = cell_match.group(1)
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            outputs, inputs = [], []
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                rest = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    outputs.append(pin)
                    function = re.search(r"function\s*:\s*\"([^\"]+)\"", rest.split("timing")[0])
                    if function:
                        self.functions[(master, pin)] = function.group(1)
                else:
                    inputs.append(pin)
            self.outputs[master] = outputs
            self.inputs[master] = inputs

    def is_output(self, master, pin):
        if master in self.outputs:
            return pin in self.outputs[master]
        # Macros: data outputs only
        return pin.startswith("rd_out")


# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------

class Netlist:
    """One flat module: instances, their pins and the nets they drive."""

    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                    bits = [name]
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        step = -1 if high >= low else 1
                        bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError("unparsed statement: %s" % statement[:120])
            master, name, connections = instance.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit for bit in re.split(r"\s*,\s*", net.strip("{} \n")) if bit]
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = normal_net(bit)
                elif net:
                    pins[pin] = normal_net(net)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def kind(self, name):
        return cell_kind(self.instances[name][0])

    def is_register(self, name):
        return self.kind(name).startswith(("DFF", "SDF"))


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


# ------------------------------------------------------------------------------
# Structural signatures
# ------------------------------------------------------------------------------

# Pins that may be swapped: pins of one letter group are alike.
def pin_group(kind, pin):
    if kind.startswith(("AND", "NAND", "OR", "NOR", "XOR", "XNOR", "MAJ")):
        return "A"
    return re.sub(r"\d+$", "", pin)


class Signatures:
    """Each net's cone as a number, equal for equal structure.

    Leaves are ports, register and macro outputs and constants. Buffers and
    delay cells are looked through, and swappable pins are sorted, so that
    the sizing, buffering and pin swaps of the layout flow do not count.
    """

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def key(self, item):
        return self.table.setdefault(item, len(self.table))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self._leaf(current)
            if leaf is not None:
                self.memo[current] = self.key(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = [(input_pin, input_net) for input_pin, input_net in sorted(pins.items())
                      if not self.netlist.library.is_output(master, input_pin)]
            missing = [input_net for _, input_net in inputs if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            kind = cell_kind(master)
            if kind.startswith(TRANSPARENT):
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                groups = {}
                for input_pin, input_net in inputs:
                    groups.setdefault(pin_group(kind, input_pin), []).append(self.memo[input_net])
                item = (kind, pin, tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items())))
                self.memo[current] = self.key(item)
            stack.pop()
        return self.memo[net]

    def _leaf(self, net):
        if net in ("1'b0", "1'h0"):
            return ("constant", 0)
        if net in ("1'b1", "1'h1"):
            return ("constant", 1)
        if net not in self.netlist.driver:
            if net in self.netlist.inputs:
                return ("port", net)
            return ("undriven", net)
        name, pin = self.netlist.driver[net]
        kind = self.netlist.kind(name)
        if kind.startswith("TIELO"):
            return ("constant", 0)
        if kind.startswith("TIEHI"):
            return ("constant", 1)
        if kind.startswith(SEQUENTIAL) or self.netlist.master(name) not in self.netlist.library.outputs:
            return ("cell", name, pin)
        return None


# ------------------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------------------

def python_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, expression, "eval")


class Simulation:
    """Each net's value over WIDTH random patterns, as one integer.

    Leaves take the values of leaf_value(leaf), where a leaf is
    ("port", name), ("cell", instance, pin) or ("constant", value), so that
    two netlists that share leaves see the same patterns.
    """

    def __init__(self, netlist, leaf_value, width):
        self.netlist = netlist
        self.leaf_value = leaf_value
        self.mask = (1 << width) - 1
        self.values = {}
        self.compiled = {}
        self.leaves = Signatures(netlist, {})

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaves._leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf) & self.mask
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if not self.netlist.library.is_output(master, input_pin)}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = python_function(self.netlist.library.functions[key])
            scope = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            self.values[current] = eval(self.compiled[key], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


# ------------------------------------------------------------------------------
# Exhaustive comparison of two small cones
# ------------------------------------------------------------------------------

def cone_leaves(netlist, net):
    """The leaves of a net's fan-in cone."""
    signatures = Signatures(netlist, {})
    seen = set()
    leaves = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = signatures._leaf(current)
        if leaf is not None:
            leaves.add(leaf)
            continue
        name, _ = netlist.driver[current]
        master, pins = netlist.instances[name]
        for pin, input_net in pins.items():
            if not netlist.library.is_output(master, pin):
                stack.append(input_net)
    return leaves


def exhaustive_patterns(leaves):
    """Every value of the leaves, one bit a pattern: leaf i toggles every 2^i."""
    width = 1 << len(leaves)
    patterns = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        value = ((1 << block) - 1) << block
        size = 2 * block
        while size < width:
            value |= value << size
            size *= 2
        patterns[leaf] = value & ((1 << width) - 1)
    return patterns


def same_function(first, first_net, second, second_net, most_leaves):
    """True only if both nets are equal for every value of their leaves.

    Cones with more than most_leaves leaves together go to the SMT solver.
    """
    leaves = sorted(cone_leaves(first, first_net) | cone_leaves(second, second_net))
    leaves = [leaf for leaf in leaves if leaf[0] != "constant"]
    if len(leaves) > most_leaves:
        return smt_same_function(first, first_net, second, second_net)
    width = 1 << len(leaves)
    patterns = exhaustive_patterns(leaves)

    def value(leaf):
        if leaf[0] == "constant":
            return -1 if leaf[1] else 0
        return patterns[leaf]

    return Simulation(first, value, width).of(first_net) == Simulation(second, value, width).of(second_net)


# ------------------------------------------------------------------------------
# Comparison of wide cones by the SMT solver
# ------------------------------------------------------------------------------
# Cones beyond exhaustive simulation (a 13-bit address compare has 26
# leaves) are compared by z3 on SMT-LIB text. Only "unsat" of the cones'
# difference counts as equal: any other answer, a time-out or a missing
# solver counts as different, so a match is never taken unproven.

SMT_SECONDS = 60


def _smt_name(item):
    text = "|%s|" % "/".join(str(part) for part in item)
    return text.replace("\\", "")


def _smt_function(expression, inputs):
    """SMT text of a Liberty function, with its pins bound to SMT terms."""
    tree = ast.parse(expression.replace("!", "~").replace("*", "&").replace("+", "|"), mode="eval").body

    def walk(node):
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return "(%s %s %s)" % (operator, walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return "(not %s)" % walk(node.operand)
        if isinstance(node, ast.Name):
            return inputs[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        raise ValueError(expression)
    return walk(tree)


class SmtCones:
    """Definitions of netlist cones and leaf variables for one query."""

    def __init__(self):
        self.lines = []
        self.declared = set()
        self.defined = {}

    def leaf(self, item):
        name = _smt_name(("leaf",) + tuple(item))
        if name not in self.declared:
            self.declared.add(name)
            self.lines.append("(declare-const %s Bool)" % name)
        return name

    def net(self, netlist, net):
        signatures = Signatures(netlist, {})
        stack = [net]
        while stack:
            current = stack[-1]
            key = (id(netlist), current)
            if key in self.defined:
                stack.pop()
                continue
            leaf = signatures._leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.defined[key] = "true" if leaf[1] else "false"
                else:
                    self.defined[key] = self.leaf(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if not netlist.library.is_output(master, input_pin)}
            missing = [input_net for input_net in inputs.values() if (id(netlist), input_net) not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            symbol = _smt_name(("net", len(self.defined), current))
            term = _smt_function(netlist.library.functions[(master, pin)],
                                 {input_pin: self.defined[(id(netlist), input_net)]
                                  for input_pin, input_net in inputs.items()})
            self.lines.append("(define-fun %s () Bool %s)" % (symbol, term))
            self.defined[key] = symbol
            stack.pop()
        return self.defined[(id(netlist), net)]

    def equal(self, first, second):
        """True only where the solver proves the two terms equal."""
        solver = shutil.which("z3")
        if solver is None:
            return False
        text = "\n".join(self.lines + ["(assert (xor %s %s))" % (first, second), "(check-sat)", ""])
        try:
            result = subprocess.run([solver, "-in", "-T:%d" % SMT_SECONDS], input=text, capture_output=True,
                                    text=True, timeout=SMT_SECONDS + 10)
        except subprocess.TimeoutExpired:
            return False
        return result.stdout.strip() == "unsat"


def smt_same_function(first, first_net, second, second_net):
    cones = SmtCones()
    return cones.equal(cones.net(first, first_net), cones.net(second, second_net))
