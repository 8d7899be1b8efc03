#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : metal-only patch onto the spare cells of the routed layout
# ==============================================================================
# eco_patch.py [--endpoints LIST] OUT_DIR BASE_SYNTH ECO_SYNTH FINAL_NETLIST FINAL_DEF CHAINS LEAVES LIBERTY...
#
# LIST names the endpoints that the change may alter, one instance and pin a
# line, and the register and port bits that a share of the patterns draws
# equal ("equal REGISTER[N] PORT[N]"). Every listed endpoint is rebuilt, and
# the search must find no changed endpoint off the list.
#
# Writes OUT_DIR/patch.tcl (odb edits for the ECO stage), OUT_DIR/patch.txt
# (the record), OUT_DIR/taken_spares.tsv, OUT_DIR/hold_budget.tsv and
# OUT_DIR/scan_chains.tsv (the chains with the taken flops).

import hashlib
import itertools
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (Library, Netlist, Simulation, SmtCones, cell_kind, cone_leaves,  # noqa: E402
                         exhaustive_patterns, python_function, same_function)

# Rare decodes (one register address among 4,096) differ in about one
# pattern in 2^16, so detection takes 2^20 patterns in four rounds.
ROUND_WIDTH = 1 << 18
ROUNDS = 4

# A net is matched to an existing one only where both take each value in
# this many patterns at least, so that two rare functions never meet as
# constants. Equal patterns only propose a match: it is taken where the two
# cones are equal for every value of their leaves, up to this many leaves.
MATCH_SPREAD = 64
MATCH_LEAVES = 24

# Spare groups
SPARE_PREFIX = "spare_"
SPARE_KINDS = ("NAND2", "NOR2", "INV", "BUF", "AO21", "OA21", "XOR2", "AO22", "SDFH")

# A clock leaf for a taken flop is judged by its arrival against the flop's
# reference register at both corners. Each um of new clock wire counts as
# 0.3 ps and each um between the flop and its logic as 0.1 ps.
LEAF_RADIUS = 25.0
LEAF_WIRE_PS = 0.3
LOGIC_RADIUS = 60.0
LOGIC_WIRE_PS = 0.1

# Spare buffers kept for hold on the paths that the change creates: the new
# crossing into core_clk and every new scan link.
CROSSING_BUFFERS = 4
LINK_BUFFERS = 2

arguments = sys.argv[1:]
listed = None
equal_pairs = []
if arguments[:1] == ["--endpoints"]:
    listed = []
    with open(arguments[1]) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[0] == "equal" and len(fields) == 3 and fields[1].endswith("[N]") and fields[2].endswith("[N]"):
                equal_pairs.append((fields[1][:-3], fields[2][:-3]))
            elif len(fields) == 2 and fields[0] != "equal":
                listed.append((fields[0], fields[1]))
            else:
                sys.exit("eco_patch: unparsed endpoint line: %s" % line.strip())
    if not listed:
        sys.exit("eco_patch: %s names no endpoint" % arguments[1])
    arguments = arguments[2:]
out_dir, base_path, eco_path, final_path, def_path, chains_path, leaves_path = arguments[:7]
library = Library(arguments[7:])
base = Netlist(base_path, library)
eco = Netlist(eco_path, library)
final = Netlist(final_path, library)
os.makedirs(out_dir, exist_ok=True)
record = []


def note(text):
    record.append(text)
    print("eco_patch: " + text)


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


# ------------------------------------------------------------------------------
# Placement of the released layout
# ------------------------------------------------------------------------------

locations = {}
with open(def_path) as handle:
    text = handle.read()
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.M):
    locations[name.replace("\\", "")] = (int(x) / 1000.0, int(y) / 1000.0)
del text, section


def location(name):
    if name not in locations:
        sys.exit("eco_patch: no placement for %s" % name)
    return locations[name]


# ------------------------------------------------------------------------------
# Spare cells of the layout
# ------------------------------------------------------------------------------

spares = {}
for name, (master, pins) in final.instances.items():
    if not name.startswith(SPARE_PREFIX):
        continue
    kind = cell_kind(master)
    if kind.startswith("TIE"):
        continue
    if kind not in SPARE_KINDS:
        sys.exit("eco_patch: spare %s has master %s" % (name, master))
    outputs = [net for pin, net in pins.items() if library.is_output(master, pin)]
    if outputs and final.loads.get(outputs[0]):
        sys.exit("eco_patch: spare %s already drives %s" % (name, outputs[0]))
    group = re.match(r"^%s(\d+_\d+|extra_\d+|[a-z]+(?:_[a-z]+)*?)_(?:nand2_\d+|nor2_\d+|inv|buf|ao21|oa21|xor2|ao22|flop)$"
                     % SPARE_PREFIX, name)
    if not group:
        sys.exit("eco_patch: spare %s names no group" % name)
    tie = [net for pin, net in pins.items() if not library.is_output(master, pin)]
    spares[name] = {"master": master, "kind": kind, "group": group.group(1), "tie": tie[0],
                    "taken": None}
if not spares:
    sys.exit("eco_patch: the layout has no spare cells")
note("spares in the layout: %d in %d groups" % (len(spares), len({spare["group"] for spare in spares.values()})))


def take_spare(kinds, near, use):
    """The nearest free spare of one of the kinds, marked as taken."""
    free = [name for name, spare in spares.items() if spare["kind"] in kinds and spare["taken"] is None]
    if not free:
        sys.exit("eco_patch: no free spare of %s left for %s" % ("/".join(kinds), use))
    name = min(free, key=lambda item: (distance(location(item), near), item))
    spares[name]["taken"] = use
    spares[name]["distance"] = distance(location(name), near)
    return name


# ------------------------------------------------------------------------------
# Revision tie pairs
# ------------------------------------------------------------------------------
# Each revision bit has a TIEHI and a TIELO partner. Where the patched RTL
# takes the other one, the two tie outputs swap nets, so that the bit's loads
# keep their net and the released tie is left open beside it.

tie_swaps = []
pattern = re.compile(r"^(.*\.g_bit\[(\d+)\])\.u_(high|low)$")
for name, (master, pins) in sorted(eco.instances.items()):
    match = pattern.match(name)
    if not match or not eco.loads.get(list(pins.values())[0]):
        continue
    stem, bit, side = match.group(1), int(match.group(2)), match.group(3)
    high, low = stem + ".u_high", stem + ".u_low"
    if high not in final.instances or low not in final.instances:
        sys.exit("eco_patch: revision bit %d has no tie pair in the layout" % bit)
    high_net = final.instances[high][1].get("H")
    low_net = final.instances[low][1].get("L")
    if high_net is None or low_net is None:
        sys.exit("eco_patch: a tie of revision bit %d has no net" % bit)
    driving = high if final.loads.get(high_net) else low
    wanted = high if side == "high" else low
    if driving == wanted:
        continue
    tie_swaps.append((bit, driving, wanted))
    final.instances[high][1]["H"] = low_net
    final.instances[low][1]["L"] = high_net
    final.driver[low_net] = (high, "H")
    final.driver[high_net] = (low, "L")
for bit, old, new in tie_swaps:
    note("revision bit %d moves from %s to %s" % (bit, old, new))

# ------------------------------------------------------------------------------
# Endpoints whose function changed
# ------------------------------------------------------------------------------


def sinks(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        kind = cell_kind(master)
        if name.startswith(SPARE_PREFIX):
            continue
        if kind.startswith(("DFF", "SDF")):
            found[(name, "D")] = pins["D"]
        elif kind.startswith("ICG"):
            found[(name, "ENA")] = pins["ENA"]
        elif master not in library.outputs:
            for pin, net in pins.items():
                if not library.is_output(master, pin) and pin != "clk":
                    found[(name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


# A register bit of an "equal" pair takes its port bit's value, through
# QN, in half of the patterns, so that a rare match (a gathered table address
# against the write address, 13 bits) is drawn often.
def equal_partner(leaf):
    if leaf[0] != "cell" or leaf[2] != "QN":
        return None
    for register, port in equal_pairs:
        match = re.match(r"^%s\[(\d+)\]" % re.escape(register), leaf[1])
        if match:
            return ("port", "%s[%s]" % (port, match.group(1)))
    return None


def leaf_values(round_index):
    def drawn(leaf):
        seed = hashlib.sha256(repr((round_index,) + tuple(leaf)).encode()).digest()
        return random.Random(int.from_bytes(seed[:8], "little")).getrandbits(ROUND_WIDTH)

    share = drawn(("share",))

    def value(leaf):
        if leaf[0] == "constant":
            return -1 if leaf[1] else 0
        if leaf[0] == "undriven":
            return 0
        partner = equal_partner(leaf)
        if partner:
            return (drawn(leaf) & ~share) | (~drawn(partner) & share)
        return drawn(leaf)
    return value


base_sinks = sinks(base)
eco_sinks = sinks(eco)
removed_sinks = sorted(key for key in base_sinks if key not in eco_sinks)
if removed_sinks:
    sys.exit("eco_patch: endpoints of the released netlist are gone: %s" % removed_sinks[:10])

changed = set(key for key in eco_sinks if key not in base_sinks)
for round_index in range(ROUNDS):
    base_run = Simulation(base, leaf_values(round_index), ROUND_WIDTH)
    eco_run = Simulation(eco, leaf_values(round_index), ROUND_WIDTH)
    for key, net in eco_sinks.items():
        if key in changed:
            continue
        if eco_run.of(net) != base_run.of(base_sinks[key]):
            changed.add(key)
    del base_run, eco_run

# The record is held to the named list: each listed endpoint exists and is
# rebuilt, and the search finds none off the list.
if listed is not None:
    unknown = [key for key in listed if key not in eco_sinks]
    if unknown:
        sys.exit("eco_patch: listed endpoints that the new netlist does not have: %s" % unknown)
    outside = sorted(key for key in changed if key not in listed)
    if outside:
        sys.exit("eco_patch: changed endpoints off the list: %s" %
                 ", ".join("%s/%s" % key for key in outside))
    note("endpoints: %d listed, %d of them found changed by the search, %d on the list alone"
         % (len(listed), len(changed), len(set(listed) - changed)))
    for key in sorted(set(listed) - changed):
        note("listed endpoint %s/%s not seen changed by the search, rebuilt from the list" % key)
    changed |= set(listed)

changed = sorted(changed)
for key in changed:
    note("changed endpoint %s/%s%s" % (key[0], key[1], "" if key in base_sinks else " (new)"))
for key in changed:
    if key[0] == "port" or not eco.is_register(key[0]):
        sys.exit("eco_patch: only register inputs may change, not %s/%s" % key)

# An endpoint that the tie swaps already give its new function keeps its
# cone. Its cone is too wide to compare for every leaf value, so this rests
# on the random patterns, and sign-off's equivalence check is the proof.
kept = []
for round_index in range(ROUNDS):
    final_run = Simulation(final, leaf_values(round_index), ROUND_WIDTH)
    eco_run = Simulation(eco, leaf_values(round_index), ROUND_WIDTH)
    for key in changed:
        if key[0] in final.instances and (round_index == 0 or key in kept):
            same = eco_run.of(eco_sinks[key]) == final_run.of(final.instances[key[0]][1][key[1]])
            if same and key not in kept:
                kept.append(key)
            elif not same and key in kept:
                kept.remove(key)
    del final_run, eco_run
for key in kept:
    note("endpoint %s/%s takes its new function from the revision ties" % key)
changed = [key for key in changed if key not in kept]

# ------------------------------------------------------------------------------
# Existing nets of the layout, by function
# ------------------------------------------------------------------------------

values = leaf_values(0)
final_run = Simulation(final, values, ROUND_WIDTH)
eco_run = Simulation(eco, values, ROUND_WIDTH)


def informative(value):
    ones = bin(value).count("1")
    return MATCH_SPREAD <= ones <= ROUND_WIDTH - MATCH_SPREAD


def digest(value):
    return hashlib.sha256(value.to_bytes(ROUND_WIDTH // 8, "little")).digest()


# Port nets and clock nets are never reused: each input pin drives one
# repeater, and clock nets carry no logic.
clock_nets = set()
for name, (master, pins) in final.instances.items():
    for pin, net in pins.items():
        if pin in ("CLK", "clk", "GCLK"):
            clock_nets.add(net)

existing = {}
usable = []
for net in list(final.driver) + sorted(final.inputs):
    if net in final.inputs or net in final.outputs or net in clock_nets:
        continue
    name, pin = final.driver[net]
    kind = final.kind(name)
    if name.startswith(SPARE_PREFIX) or kind.startswith(("ICG", "TIE")) or final.master(name) not in library.outputs:
        continue
    value = final_run.of(net)
    usable.append(net)
    if informative(value):
        existing.setdefault(digest(value), []).append(net)


def driver_location(net):
    return location(final.driver[net][0])


# ------------------------------------------------------------------------------
# The changed registers' cones, from existing nets where possible
# ------------------------------------------------------------------------------
# A cone that no existing net carries is kept as the resynthesized gates for
# now, and mapped onto the spare masters below.

copied = {}         # eco net -> (master, {input pin: eco net}, output pin)
mapped = {}         # eco net -> layout net, or ("copied", eco net)
reused = {}
refused = []
new_registers = []


def build(eco_net, near):
    """A layout net, or a copied gate, that carries the function of eco_net."""
    if eco_net in mapped:
        return mapped[eco_net]
    if eco_net in ("1'b0", "1'h0", "1'b1", "1'h1"):
        sys.exit("eco_patch: constant %s in a changed cone" % eco_net)

    driver = eco.driver.get(eco_net)
    if driver and eco.is_register(driver[0]):
        name = driver[0]
        if name in final.instances:
            result = final.instances[name][1]["QN"]
        else:
            result = ("register", name)
            if name not in new_registers:
                new_registers.append(name)
        mapped[eco_net] = result
        return result

    if driver and cell_kind(eco.master(driver[0])).startswith("TIE") and driver[0] in final.instances:
        master, pins = final.instances[driver[0]]
        if cell_kind(master) != cell_kind(eco.master(driver[0])) or driver[1] not in pins:
            sys.exit("eco_patch: tie %s differs in the layout" % driver[0])
        mapped[eco_net] = pins[driver[1]]
        return mapped[eco_net]

    value = eco_run.of(eco_net)
    candidates = existing.get(digest(value), []) if informative(value) else []
    for candidate in sorted(candidates, key=lambda net: (distance(driver_location(net), near), net)):
        if same_function(eco, eco_net, final, candidate, MATCH_LEAVES):
            reused[eco_net] = candidate
            mapped[eco_net] = candidate
            return candidate
        refused.append((eco_net, candidate))

    if driver is None:
        sys.exit("eco_patch: %s has no driver and no match in the layout" % eco_net)
    name, pin = driver
    master, pins = eco.instances[name]
    if cell_kind(master).startswith(("TIE", "ICG")) or master not in library.outputs:
        sys.exit("eco_patch: %s is driven by %s, which no spare can stand for" % (eco_net, master))
    mapped[eco_net] = ("copied", eco_net)
    inputs = {}
    for input_pin, input_net in sorted(pins.items()):
        if not library.is_output(master, input_pin):
            inputs[input_pin] = build(input_net, near)
    copied[eco_net] = (master, inputs, pin)
    return mapped[eco_net]


def smt_of(expression, terms):
    kind = expression[0]
    if kind in ("net", "register", "copied", "gate"):
        return terms[expression]
    if kind == "const":
        return "true" if expression[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_of(expression[1], terms)
    return "(%s %s)" % (kind, " ".join(smt_of(term, terms) for term in expression[1:]))


def leaves_of(expression, found):
    if expression[0] in ("net", "register", "copied"):
        found.add(expression)
    elif expression[0] != "const":
        for term in expression[1:]:
            leaves_of(term, found)
    return found


# ------------------------------------------------------------------------------
# Endpoints that keep their released function while a new register is 0
# ------------------------------------------------------------------------------
# Where the new function with the new register at 0 equals the released
# net D, the endpoint becomes one gate on D, the register and one existing
# net X: the new register at 1 selects X (a multiplexer, AO22), D and X (an
# OA21 on the register's QN) or D or X (an AO21). Each form is taken only
# where the solver proves it equal to the new cone.
# Rare nets count here too (a table commit is about one pattern in 10,000),
# since the solver decides every form.
mask = (1 << ROUND_WIDTH) - 1
pool = {}
for net in usable:
    value = final_run.of(net) & mask
    if value and value != mask:
        pool[net] = value
forms = {}


def forced(register, level):
    def value(leaf):
        if leaf == ("cell", register, "QN"):
            return -1 if level else 0
        return values(leaf)
    return value


def proven(eco_net, expression):
    cones = SmtCones()
    want = cones.net(eco, eco_net)
    terms = {}
    for item in leaves_of(expression, set()):
        if item[0] == "net":
            terms[item] = cones.net(final, item[1])
        else:
            terms[item] = cones.leaf(("cell", item[1], "QN"))
    return cones.equal(smt_of(expression, terms), want)


def one_gate_form(name, pin):
    eco_net = eco_sinks[(name, pin)]
    released = final.instances[name][1][pin]
    registers = [leaf[1] for leaf in cone_leaves(eco, eco_net)
                 if leaf[0] == "cell" and leaf[1] not in final.instances and eco.is_register(leaf[1])]
    if len(registers) != 1:
        return None
    register = registers[0]
    low = Simulation(eco, forced(register, 1), ROUND_WIDTH).of(eco_net) & mask
    high = Simulation(eco, forced(register, 0), ROUND_WIDTH).of(eco_net) & mask
    d_value = final_run.of(released) & mask
    if low != d_value:
        note("endpoint %s/%s differs from its released net with %s at 0" % (name, pin, register))
        return None
    lock_n = ("register", register)
    d_term = ("net", released)
    tried = []
    near = location(name)

    def nearest(nets):
        return sorted(nets, key=lambda net: (distance(driver_location(net), near), net))

    # The set to clear (and-forms) or to set (or-forms) is covered by one
    # existing net, or by two.
    def covers(needed, allowed):
        valid = [net for net, value in pool.items() if net != released and value & ~allowed & mask == 0]
        whole = nearest(net for net in valid if pool[net] & needed == needed)
        pairs = []
        if not whole and needed:
            ranked = sorted(valid, key=lambda net: -(pool[net] & needed).bit_count())[:20]
            for first in ranked:
                rest = needed & ~pool[first]
                for second in nearest(net for net in valid if pool[net] & rest == rest)[:3]:
                    pairs.append((first, second))
        return whole, pairs

    if high & ~d_value == 0:
        for net, value in pool.items():
            if value & d_value == high and net != released:
                tried.append((0, net, ("and", d_term, ("or", lock_n, ("net", net)))))
        whole, pairs = covers(d_value & ~high, ~high & mask)
        for net in whole:
            tried.append((2, net, ("and", d_term, ("or", lock_n, ("not", ("net", net))))))
        for first, second in pairs:
            tried.append((3, first, ("and", d_term, ("or", lock_n, ("not", ("or", ("net", first), ("net", second)))))))
    for net in existing.get(digest(high), []) if informative(high) else []:
        tried.append((1, net, ("or", ("and", lock_n, d_term), ("and", ("not", lock_n), ("net", net)))))
    if d_value & ~high == 0:
        whole, pairs = covers(high & ~d_value, (high | d_value) & mask)
        for net in whole:
            tried.append((2, net, ("or", d_term, ("and", ("not", lock_n), ("net", net)))))
        for first, second in pairs:
            tried.append((3, first, ("or", d_term, ("and", ("not", lock_n), ("or", ("net", first), ("net", second))))))
    tried.sort(key=lambda item: (item[0], distance(driver_location(item[1]), near), item[1]))
    for order, net, form in tried[:40]:
        if proven(eco_net, form):
            return form
    note("endpoint %s/%s: no one-gate form proven among %d candidates (patterns: released %d, new %d, "
         "new only %d, released only %d)" % (name, pin, len(tried), d_value.bit_count(), high.bit_count(),
                                             (high & ~d_value).bit_count(), (d_value & ~high).bit_count()))
    return None


rewired = []
for name, pin in changed:
    if name in final.instances and not name.startswith(SPARE_PREFIX):
        form = one_gate_form(name, pin)
        if form:
            root = "one_gate_%s" % re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
            forms[root] = form
            rewired.append((name, pin, ("copied", root)))
            note("endpoint %s/%s as one gate on its released net: %s" % (name, pin, form))
            continue
    if name in final.instances:
        result = build(eco_sinks[(name, pin)], location(name))
        if result != final.instances[name][1][pin]:
            rewired.append((name, pin, result))
        else:
            note("endpoint %s/%s keeps its net %s" % (name, pin, result))
    elif name not in new_registers:
        new_registers.append(name)

registers_done = set()
while len(registers_done) < len(new_registers):
    name = [item for item in new_registers if item not in registers_done][0]
    registers_done.add(name)
    build(eco.instances[name][1]["D"], (0.0, 0.0))

# ------------------------------------------------------------------------------
# Logic of the copied gates as expressions
# ------------------------------------------------------------------------------
# Expressions are tuples: ("net", layout net), ("register", eco name),
# ("not", e), ("and", e, ...), ("or", e, ...), ("xor", e, e), ("const", v).


def parse_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(text)
        elif token == "!":
            value = ("not", primary())
        elif token in ("0", "1"):
            value = ("const", int(token))
        elif re.match(r"^[A-Za-z_]\w*$", token):
            value = inputs[token]
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def both():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def parity():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        value = terms[0]
        for term in terms[1:]:
            value = ("xor", value, term)
        return value

    def either():
        terms = [parity()]
        while peek() in ("+", "|"):
            take()
            terms.append(parity())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    value = either()
    if position[0] != len(tokens):
        raise ValueError(text)
    return value


def simplify(expression):
    kind = expression[0]
    if kind in ("net", "register", "copied", "const"):
        return expression
    if kind == "not":
        inner = simplify(expression[1])
        if inner[0] == "not":
            return inner[1]
        if inner[0] == "const":
            return ("const", 1 - inner[1])
        return ("not", inner)
    terms = [simplify(term) for term in expression[1:]]
    if kind == "xor":
        return ("xor", terms[0], terms[1])
    flat = []
    for term in terms:
        flat.extend(term[1:] if term[0] == kind else [term])
    identity = 1 if kind == "and" else 0
    flat = [term for term in flat if term != ("const", identity)]
    if ("const", 1 - identity) in flat:
        return ("const", 1 - identity)
    unique = []
    for term in flat:
        if term not in unique:
            unique.append(term)
    if not unique:
        return ("const", identity)
    return unique[0] if len(unique) == 1 else (kind,) + tuple(unique)


# Nets of the copied gates that more than one gate or endpoint reads stay
# nets of their own; the others are folded into their reader's expression.
readers = {}
for eco_net, (master, inputs, pin) in copied.items():
    for source in inputs.values():
        if isinstance(source, tuple) and source[0] == "copied":
            readers[source[1]] = readers.get(source[1], 0) + 1
roots = []
for name, pin, result in rewired:
    if isinstance(result, tuple) and result[0] == "copied":
        roots.append(result[1])
for name in new_registers:
    result = mapped[eco.instances[name][1]["D"]]
    if isinstance(result, tuple) and result[0] == "copied":
        roots.append(result[1])
roots += [net for net, count in readers.items() if count > 1]
roots = sorted(set(roots) & set(forms)) + sorted(set(roots) - set(forms), key=lambda net: sorted(copied).index(net))


def leaf(source):
    if isinstance(source, tuple):
        if source[0] == "copied":
            return ("copied", source[1])
        return source
    return ("net", source)


FUNCTIONS = {
    "NAND2": lambda p: ~(p["A"] & p["B"]), "NOR2": lambda p: ~(p["A"] | p["B"]),
    "INV": lambda p: ~p["A"], "XOR2": lambda p: p["A"] ^ p["B"],
    "AO21": lambda p: (p["A1"] & p["A2"]) | p["B"], "OA21": lambda p: (p["A1"] | p["A2"]) & p["B"],
    "AO22": lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]),
    "AND2": lambda p: p["A"] & p["B"], "OR2": lambda p: p["A"] | p["B"],
}


def evaluate(expression, scope):
    kind = expression[0]
    if kind in ("net", "register", "copied"):
        return scope[expression]
    if kind == "const":
        return -1 if expression[1] else 0
    if kind == "not":
        return ~evaluate(expression[1], scope)
    parts = [evaluate(term, scope) for term in expression[1:]]
    if kind == "xor":
        return parts[0] ^ parts[1]
    value = parts[0]
    for part in parts[1:]:
        value = value & part if kind == "and" else value | part
    return value





# The kit's Liberty functions are sums of products, so a gate's factored
# form is taken from its family name (AO332 is three ANDs into an OR) and
# checked against its Liberty function for every input value.
def factored(master, pin, bound):
    kind = cell_kind(master)
    pins = sorted(library.inputs[master])
    if kind in ("INV", "BUF") or kind.startswith("HB"):
        return ("not", bound[pins[0]]) if kind == "INV" else bound[pins[0]]
    match = re.match(r"^(N?AND|N?OR|XN?OR)(\d)$", kind)
    if match and int(match.group(2)) == len(pins):
        family = match.group(1)
        terms = tuple(bound[name] for name in pins)
        if family.startswith("X"):
            value = ("xor",) + terms
            return ("not", value) if family == "XNOR" else value
        value = ("and" if "AND" in family else "or",) + terms
        return ("not", value) if family.startswith("N") else value
    match = re.match(r"^(AO|OA)(I?)(\d+)$", kind)
    if not match:
        sys.exit("eco_patch: no factored form for %s" % master)
    match = (match.group(1), match.group(3), match.group(2))
    groups = {}
    for name in pins:
        groups.setdefault(name[0], []).append(bound[name])
    sizes = [len(groups[letter]) for letter in sorted(groups)]
    if sizes != [int(digit) for digit in match[1]]:
        sys.exit("eco_patch: pins of %s do not follow its name" % master)
    inner, outer = ("and", "or") if match[0] == "AO" else ("or", "and")
    value = (outer,) + tuple((inner,) + tuple(groups[letter]) if len(groups[letter]) > 1 else groups[letter][0]
                            for letter in sorted(groups))
    return ("not", value) if match[2] else value


checked_masters = set()


def check_factored(master, pin):
    if (master, pin) in checked_masters:
        return
    pins = sorted(library.inputs[master])
    width = 1 << len(pins)
    scope = exhaustive_patterns(pins)
    expected = eval(python_function(library.functions[(master, pin)]), {}, dict(scope)) & ((1 << width) - 1)
    got = evaluate(factored(master, pin, {name: ("net", name) for name in pins}),
                   {("net", name): value for name, value in scope.items()}) & ((1 << width) - 1)
    if expected != got:
        sys.exit("eco_patch: the factored form of %s differs from its function" % master)
    checked_masters.add((master, pin))


def expression_of(eco_net, top=True):
    if not top and eco_net in roots:
        return ("copied", eco_net)
    master, inputs, pin = copied[eco_net]
    check_factored(master, pin)
    bound = {}
    for input_pin, source in inputs.items():
        item = leaf(source)
        bound[input_pin] = expression_of(item[1], False) if item[0] == "copied" else item
    return simplify(factored(master, pin, bound))


# ------------------------------------------------------------------------------
# Mapping onto the spare masters
# ------------------------------------------------------------------------------
# A tree cover on each root's expression. AND2 and OR2 have no spare of their
# own: AND2 is an AO21 with B left on the tie (or an OA21 with A1 and A2
# joined), OR2 an AO21 with A1 and A2 joined.

gates = []          # (kind, {pin: source}, output, root)


# A gate of one master on the same inputs is made once, whichever root
# asks for it (the new register's inverted output serves several).
covered = {}


def new_gate(kind, pins, root):
    key = (kind, tuple(sorted(pins.items())))
    if key in covered:
        return covered[key]
    output = ("gate", len(gates))
    gates.append((kind, pins, output, root))
    covered[key] = output
    return output


def cover(expression, root):
    kind = expression[0]
    if kind in ("net", "register", "copied"):
        return expression
    if kind == "const":
        sys.exit("eco_patch: constant in the cone of %s" % root)
    if kind == "not":
        inner = expression[1]
        if inner[0] == "and" and len(inner) == 3:
            return new_gate("NAND2", {"A": cover(inner[1], root), "B": cover(inner[2], root)}, root)
        if inner[0] == "or" and len(inner) == 3:
            return new_gate("NOR2", {"A": cover(inner[1], root), "B": cover(inner[2], root)}, root)
        if inner[0] in ("and", "or") and len(inner) > 3:
            return cover(("not", (inner[0], inner[1], (inner[0],) + inner[2:])), root)
        return new_gate("INV", {"A": cover(inner, root)}, root)
    if kind == "xor":
        return new_gate("XOR2", {"A": cover(expression[1], root), "B": cover(expression[2], root)}, root)
    terms = list(expression[1:])
    if len(terms) > 2:
        return cover((kind, terms[0], (kind,) + tuple(terms[1:])), root)
    first, second = terms
    if kind == "and":
        if first[0] == "not" and second[0] == "not":
            return new_gate("NOR2", {"A": cover(first[1], root), "B": cover(second[1], root)}, root)
        for one, other in ((first, second), (second, first)):
            if one[0] == "or" and len(one) == 3:
                return new_gate("OA21", {"A1": cover(one[1], root), "A2": cover(one[2], root),
                                         "B": cover(other, root)}, root)
        return new_gate("AND2", {"A": cover(first, root), "B": cover(second, root)}, root)
    if first[0] == "not" and second[0] == "not":
        return new_gate("NAND2", {"A": cover(first[1], root), "B": cover(second[1], root)}, root)
    if first[0] == "and" and second[0] == "and" and len(first) == 3 and len(second) == 3:
        return new_gate("AO22", {"A1": cover(first[1], root), "A2": cover(first[2], root),
                                 "B1": cover(second[1], root), "B2": cover(second[2], root)}, root)
    for one, other in ((first, second), (second, first)):
        if one[0] == "and" and len(one) == 3:
            return new_gate("AO21", {"A1": cover(one[1], root), "A2": cover(one[2], root),
                                     "B": cover(other, root)}, root)
    return new_gate("OR2", {"A": cover(first, root), "B": cover(second, root)}, root)


# ------------------------------------------------------------------------------
# Existing nets inside the new expressions
# ------------------------------------------------------------------------------
# A change mostly adds a term to a released function, so every group of two
# or more terms of an AND or OR is looked for among the layout's nets, in
# either polarity, the largest groups first. A match is taken only where it
# holds for every value of the leaves of both cones.

def exhaustive_equal(expression, candidate, inverted):
    nets = [item[1] for item in leaves_of(expression, set())]
    leaves = set(cone_leaves(final, candidate))
    for net in nets:
        leaves |= cone_leaves(final, net)
    leaves = sorted(item for item in leaves if item[0] != "constant")
    if len(leaves) > MATCH_LEAVES:
        cones = SmtCones()
        terms = {("net", net): cones.net(final, net) for net in nets}
        want = cones.net(final, candidate)
        return cones.equal(smt_of(expression, terms), "(not %s)" % want if inverted else want)
    width = 1 << len(leaves)
    patterns = exhaustive_patterns(leaves)

    def value(item):
        if item[0] == "constant":
            return -1 if item[1] else 0
        return patterns[item]

    run = Simulation(final, value, width)
    mask = (1 << width) - 1
    got = evaluate(expression, {("net", net): run.of(net) for net in nets}) & mask
    want = run.of(candidate) & mask
    return got == (want ^ mask if inverted else want)


def existing_net(expression):
    if any(item[0] != "net" for item in leaves_of(expression, set())):
        return None
    value = evaluate(expression, {item: final_run.of(item[1]) for item in leaves_of(expression, set())})
    value &= (1 << ROUND_WIDTH) - 1
    if not informative(value):
        return None
    for inverted in (False, True):
        key = digest(value ^ ((1 << ROUND_WIDTH) - 1) if inverted else value)
        for candidate in sorted(existing.get(key, [])):
            if exhaustive_equal(expression, candidate, inverted):
                return ("not", ("net", candidate)) if inverted else ("net", candidate)
    return None


def with_existing(expression):
    kind = expression[0]
    if kind in ("net", "register", "copied", "const"):
        return expression
    if kind in ("not", "xor"):
        return (kind,) + tuple(with_existing(term) for term in expression[1:])
    terms = [with_existing(term) for term in expression[1:]]
    whole = existing_net((kind,) + tuple(terms))
    if whole:
        return whole
    for size in range(len(terms) - 1, 1, -1):
        for group in itertools.combinations(range(len(terms)), size):
            found = existing_net((kind,) + tuple(terms[index] for index in group))
            if found:
                rest = [term for index, term in enumerate(terms) if index not in group]
                return simplify((kind, found) + tuple(rest))
    return (kind,) + tuple(terms)


matched = dict(forms)
for root in roots:
    if root in forms:
        continue
    matched[root] = simplify(with_existing(expression_of(root)))
    note("cone of %s: %s" % (root, matched[root]))

root_outputs = {}
for root in roots:
    root_outputs[root] = cover(matched[root], root)
    if root_outputs[root][0] != "gate":
        sys.exit("eco_patch: the cone of %s maps onto no gate" % root)

# Each root's gates are checked against the copied gates for every value of
# its leaves.
SMT_GATES = {
    "NAND2": "(not (and {A} {B}))", "NOR2": "(not (or {A} {B}))", "INV": "(not {A})", "XOR2": "(xor {A} {B})",
    "AO21": "(or (and {A1} {A2}) {B})", "OA21": "(and (or {A1} {A2}) {B})",
    "AO22": "(or (and {A1} {A2}) (and {B1} {B2}))", "AND2": "(and {A} {B})", "OR2": "(or {A} {B})",
}

for root in roots:
    reference = matched[root]
    inputs = sorted(leaves_of(reference, set()))
    if len(inputs) > MATCH_LEAVES:
        cones = SmtCones()
        terms = {item: cones.leaf(item) for item in inputs}
        for kind, pins, output, gate_root in gates:
            if all(source in terms for source in pins.values()):
                terms[output] = "|gate/%d|" % output[1]
                cones.lines.append("(define-fun %s () Bool %s)" % (terms[output], SMT_GATES[kind].format(
                    **{pin: smt_of(source, terms) for pin, source in pins.items()})))
        if not cones.equal(smt_of(reference, terms), terms[root_outputs[root]]):
            sys.exit("eco_patch: the spare gates of %s differ from its cone (SMT)" % root)
        continue
    width = 1 << len(inputs)
    mask = (1 << width) - 1
    scope = exhaustive_patterns(inputs)
    for kind, pins, output, gate_root in gates:
        if all(source in scope for source in pins.values()):
            scope[output] = FUNCTIONS[kind]({pin: scope[source] for pin, source in pins.items()}) & mask
    if (evaluate(reference, scope) & mask) != scope[root_outputs[root]]:
        sys.exit("eco_patch: the spare gates of %s differ from its cone" % root)
note("cones: %d copied gates of the resynthesized netlist, %d spare gates, every root equal for "
     "every value of its leaves" % (len(copied), len(gates)))

# ------------------------------------------------------------------------------
# Spare flops for the new registers
# ------------------------------------------------------------------------------

eco_clock = {name: pins.get("CLK") for name, (master, pins) in eco.instances.items() if eco.is_register(name)}
leaf_rows = []
with open(leaves_path) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        if len(row) != len(header):
            sys.exit("eco_patch: unparsed leaf line: %s" % line.strip())
        leaf_rows.append(row)
scene_columns = [column for column in header if column.startswith("arrival_")]
if len(scene_columns) < 2 or not leaf_rows:
    sys.exit("eco_patch: %s gives no leaves at two corners" % leaves_path)
leaf_of_net = {row["net"]: row for row in leaf_rows}


def neighbours_of(name):
    """Places of the layout logic that a new register reads and feeds."""
    points = []
    source = mapped.get(eco.instances[name][1]["D"])
    if isinstance(source, tuple) and source[0] == "copied":
        inputs = leaves_of(matched[source[1]], set())
    elif isinstance(source, tuple):
        inputs = {source}
    else:
        inputs = {("net", source)}
    for item in inputs:
        if item[0] == "net" and item[1] in final.driver:
            points.append(driver_location(item[1]))
    for endpoint, pin, result in rewired:
        if isinstance(result, tuple) and result[0] == "copied" and \
                ("register", name) in leaves_of(matched[result[1]], set()):
            points.append(location(endpoint))
    for root in roots:
        if ("register", name) in leaves_of(matched[root], set()):
            for item in leaves_of(matched[root], set()):
                if item[0] == "net" and item[1] in final.driver:
                    points.append(driver_location(item[1]))
    if not points:
        sys.exit("eco_patch: %s reads and feeds no logic of the layout" % name)
    return points


def source_clocks(name, limit=400):
    """Clock nets of the registers in a register's data cone, or None if wide."""
    found = set()
    seen = set()
    stack = [eco.instances[name][1]["D"]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > limit:
            return None
        driver = eco.driver.get(net)
        if driver is None:
            found.add(("port", net))
            continue
        if eco.is_register(driver[0]):
            found.add(eco_clock[driver[0]])
            continue
        master, pins = eco.instances[driver[0]]
        for pin, input_net in pins.items():
            if not library.is_output(master, pin):
                stack.append(input_net)
    return frozenset(item if isinstance(item, str) else "port" for item in found)


def reference_register(name, near):
    """The nearest register of the layout that the new netlist clocks alike
    and feeds from the same clocks, so that a new crossing register is
    matched with the crossing registers already there."""
    clock = eco_clock[name]
    sources = source_clocks(name)
    choices = [other for other, net in eco_clock.items()
               if net == clock and other != name and other in final.instances
               and final.instances[other][1].get("CLK") in leaf_of_net]
    alike = [other for other in choices if source_clocks(other) == sources]
    if not alike:
        sys.exit("eco_patch: no register of the layout is clocked and fed like %s" % name)
    return min(alike, key=lambda other: (distance(location(other), near), other))


chains = []
with open(chains_path) as handle:
    chain_header = handle.readline()
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit("eco_patch: unparsed chain line: %s" % line.strip())
        chains.append([int(fields[0]), fields[1], int(fields[2]), fields[3].replace("\\", "")])
on_chain = {entry[3]: entry for entry in chains}
# A neighbour must have a successor on its chain, so that the taken flop
# sits between two registers and the chain keeps its scan_out.
chain_ends = {}
for entry in chains:
    if entry[2] > chain_ends.get(entry[0], (-1, None))[0]:
        chain_ends[entry[0]] = (entry[2], entry[3])
last_on_chain = {name for position, name in chain_ends.values()}
clocked = {}
for other, (other_master, pins) in final.instances.items():
    if other in on_chain and other not in last_on_chain and pins.get("CLK"):
        clocked.setdefault(pins["CLK"], []).append(other)

flops = []
for name in new_registers:
    master = eco.master(name)
    if not cell_kind(master).startswith("DFFHQN"):
        sys.exit("eco_patch: register %s is a %s, which no spare flop stands for" % (name, master))
    points = neighbours_of(name)
    near = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    reference = reference_register(name, near)
    reference_row = leaf_of_net[final.instances[reference][1]["CLK"]]

    # The leaf first: an ungated leaf of the reference's tree whose arrival
    # at both corners is nearest to the reference register's, then the free
    # spare flop for it, counting the new clock and data wire.
    choices = []
    free = [spare for spare, item in spares.items() if item["kind"] == "SDFH" and item["taken"] is None]
    for row in leaf_rows:
        if row["clock"] != reference_row["clock"] or row["gated"] != "0":
            continue
        sinks_here = clocked.get(row["net"], [])
        if not sinks_here:
            continue
        offset = sum(abs(float(row[column]) - float(reference_row[column])) for column in scene_columns)
        for spare in free:
            here = location(spare)
            if distance(here, near) > LOGIC_RADIUS:
                continue
            nearest = min(sinks_here, key=lambda other: (distance(location(other), here), other))
            wire = distance(location(nearest), here)
            if wire > LEAF_RADIUS:
                continue
            score = offset + LEAF_WIRE_PS * wire + LOGIC_WIRE_PS * distance(here, near)
            choices.append((score, row["net"], spare, nearest, wire, offset))
    if not choices:
        sys.exit("eco_patch: no ungated leaf of %s within %.0f um of a free spare flop near %s"
                 % (reference_row["clock"], LEAF_RADIUS, name))
    score, leaf_net, spare, neighbour, wire, offset = min(choices)
    spares[spare]["taken"] = name
    spares[spare]["distance"] = distance(location(spare), near)
    flops.append({"name": name, "spare": spare, "near": near, "reference": reference, "leaf": leaf_net,
                  "neighbour": neighbour, "wire": wire, "row": leaf_of_net[leaf_net],
                  "reference_row": reference_row})

# Scan: the flop follows the neighbour on its leaf, and takes that
# neighbour's scan enable net. The link into the flop is the net that fed
# the neighbour's successor, hold buffers included.
scan_links = []
for flop in flops:
    chain, domain, position, _ = on_chain[flop["neighbour"]]
    following = [entry for entry in chains if entry[0] == chain and entry[2] == position + 1]
    for entry in chains:
        if entry[0] == chain and entry[2] > position:
            entry[2] += 1
    entry = [chain, domain, position + 1, flop["spare"]]
    chains.append(entry)
    on_chain[flop["spare"]] = entry
    flop["chain"] = chain
    flop["following"] = following[0][3] if following else None
    scan_links.append(flop)

# ------------------------------------------------------------------------------
# Spare gates, each the nearest free one of its master
# ------------------------------------------------------------------------------

REALIZATIONS = {
    "NAND2": (("NAND2", {"A": "A", "B": "B"}),),
    "NOR2": (("NOR2", {"A": "A", "B": "B"}),),
    "XOR2": (("XOR2", {"A": "A", "B": "B"}),),
    "AO21": (("AO21", {"A1": "A1", "A2": "A2", "B": "B"}),),
    "OA21": (("OA21", {"A1": "A1", "A2": "A2", "B": "B"}),),
    "AO22": (("AO22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}),),
    "INV": (("INV", {"A": "A"}), ("NAND2", {"A": "A", "B": "A"}), ("NOR2", {"A": "A", "B": "A"})),
    "AND2": (("AO21", {"A1": "A", "A2": "B"}), ("OA21", {"A1": "A", "A2": "A", "B": "B"}),
             ("AO22", {"A1": "A", "A2": "B"})),
    "OR2": (("AO21", {"A1": "A", "A2": "A", "B": "B"}), ("AO22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})),
}

flop_of = {flop["name"]: flop for flop in flops}


def source_net(source):
    if source[0] == "net":
        return source[1]
    if source[0] == "register":
        return "eco_%s_qn" % flop_of[source[1]]["spare"]
    if source[0] == "copied":
        return gate_net[root_outputs[source[1]]]
    return gate_net[source]


def source_point(source, fallback):
    if source[0] == "net" and source[1] in final.driver:
        return driver_location(source[1])
    if source[0] == "register":
        return location(flop_of[source[1]]["spare"])
    return fallback


# Where each root's value is read: its rewired endpoints or its register.
root_readers = {root: [] for root in roots}
for name, pin, result in rewired:
    if isinstance(result, tuple) and result[0] == "copied" and result[1] in root_readers:
        root_readers[result[1]].append(location(name))
for flop in flops:
    result = mapped[eco.instances[flop["name"]][1]["D"]]
    if isinstance(result, tuple) and result[0] == "copied" and result[1] in root_readers:
        root_readers[result[1]].append(location(flop["spare"]))

gate_net = {}
gate_cell = {}
connections = []    # (instance, pin, net)
for index, (kind, pins, output, root) in enumerate(gates):
    gate_net[output] = "eco_%s_n%d" % (re.sub(r"[^A-Za-z0-9]+", "_", root).strip("_"), index)
for index, (kind, pins, output, root) in enumerate(gates):
    points = [source_point(source, None) for source in pins.values()]
    points = [point for point in points if point] + root_readers.get(root, [])
    if not points:
        points = [location(flop["spare"]) for flop in flops]
    near = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    best = None
    for master_kind, pin_map in REALIZATIONS[kind]:
        free = [name for name, spare in spares.items() if spare["kind"] == master_kind and spare["taken"] is None]
        for name in free:
            key = (distance(location(name), near), REALIZATIONS[kind].index((master_kind, pin_map)), name)
            if best is None or key < best[0]:
                best = (key, name, pin_map)
    if best is None:
        sys.exit("eco_patch: no free spare for a %s of %s" % (kind, root))
    _, name, pin_map = best
    spares[name]["taken"] = "%s gate of %s" % (kind, root)
    spares[name]["distance"] = best[0][0]
    gate_cell[output] = name
    for spare_pin, logical_pin in sorted(pin_map.items()):
        connections.append((name, spare_pin, ("source", pins[logical_pin])))
    master = spares[name]["master"]
    output_pin = [pin for pin in library.outputs[master]][0]
    connections.append((name, output_pin, ("net", gate_net[output])))

for flop in flops:
    d_source = mapped[eco.instances[flop["name"]][1]["D"]]
    d_source = ("copied", d_source[1]) if isinstance(d_source, tuple) and d_source[0] == "copied" else \
        (d_source if isinstance(d_source, tuple) else ("net", d_source))
    connections.append((flop["spare"], "D", ("source", d_source)))
    connections.append((flop["spare"], "QN", ("net", "eco_%s_qn" % flop["spare"])))

# ------------------------------------------------------------------------------
# Spare buffers for hold, budgeted before any is taken
# ------------------------------------------------------------------------------
# The layout stage may put them in front of the new crossing register's data
# input and of every new scan link. None is taken for logic.

budget = []
crossing_flops = [flop for flop in flops if flop["reference_row"]["clock"] == "core_clk"]
for flop in crossing_flops:
    for count in range(CROSSING_BUFFERS):
        name = take_spare(("BUF",), location(flop["spare"]), "hold budget of %s/D" % flop["spare"])
        budget.append((name, flop["spare"], "D"))
for flop in scan_links:
    targets = [(flop["spare"], "SI")]
    if flop["following"]:
        targets.append((flop["following"], "SI"))
    for instance, pin in targets:
        for count in range(LINK_BUFFERS):
            name = take_spare(("BUF",), location(instance), "hold budget of %s/%s" % (instance, pin))
            budget.append((name, instance, pin))
for name, instance, pin in budget:
    spares[name]["taken"] = None
    spares[name]["budget"] = "%s/%s" % (instance, pin)

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------


def tcl_word(text):
    return "{" + text + "}"


def resolved(target):
    kind, value = target
    if kind == "net":
        return value
    return source_net(value)


with open(os.path.join(out_dir, "patch.tcl"), "w") as handle:
    handle.write("# generated by flow/eco_patch.py from the resynthesized netlist; do not edit\n")
    for bit, old, new in tie_swaps:
        handle.write("eco_tie_swap %s %s\n" % (tcl_word(old), tcl_word(new)))
    taken = sorted(name for name, spare in spares.items() if spare["taken"])
    for name in taken:
        handle.write("eco_take %s\n" % tcl_word(name))
    nets = sorted({resolved(target) for _, _, target in connections} - set(final.driver) - set(final.loads))
    for net in nets:
        handle.write("eco_net %s\n" % tcl_word(net))
    for name, pin, target in connections:
        handle.write("eco_connect %s %s %s\n" % (tcl_word(name), pin, tcl_word(resolved(target))))
    for flop in flops:
        handle.write("eco_clock %s %s\n" % (tcl_word(flop["spare"]), tcl_word(flop["leaf"])))
        handle.write("eco_scan_after %s %s %s\n" % (tcl_word(flop["spare"]), tcl_word(flop["neighbour"]),
                                                    tcl_word(flop["following"] or "")))
    for name, pin, result in rewired:
        source = ("copied", result[1]) if isinstance(result, tuple) else ("net", result)
        handle.write("eco_connect %s %s %s\n" % (tcl_word(name), pin, tcl_word(source_net(source))))
    handle.write("eco_done\n")

with open(os.path.join(out_dir, "taken_spares.tsv"), "w") as handle:
    handle.write("# generated by flow/eco_patch.py; spare cells taken into use by the patch\n")
    handle.write("instance\tmaster\tgroup\tdistance_um\tuse\n")
    for name in sorted(name for name, spare in spares.items() if spare["taken"]):
        spare = spares[name]
        handle.write("%s\t%s\t%s\t%.1f\t%s\n" % (name, spare["master"], spare["group"], spare["distance"],
                                                 spare["taken"]))

with open(os.path.join(out_dir, "hold_budget.tsv"), "w") as handle:
    handle.write("# generated by flow/eco_patch.py; spare buffers kept for hold on the new paths\n")
    handle.write("buffer\tgroup\tinstance\tpin\tdistance_um\n")
    for name, instance, pin in budget:
        point = location(instance) if instance in locations else location(name)
        handle.write("%s\t%s\t%s\t%s\t%.1f\n" % (name, spares[name]["group"], instance, pin,
                                                 distance(location(name), point)))

with open(os.path.join(out_dir, "scan_chains.tsv"), "w") as handle:
    handle.write(chain_header)
    for chain, domain, position, instance in sorted(chains, key=lambda entry: (entry[0], entry[2])):
        handle.write("%d\t%s\t%d\t%s\n" % (chain, domain, position, re.sub(r"([\[\]])", r"\\\1", instance)))

note("endpoints rewired: %d, revision bits moved: %d, spare gates: %d, spare flops: %d, nets reused: %d"
     % (len(rewired), len(tie_swaps), len(gates), len(flops), len(reused)))
for flop in flops:
    row, reference_row = flop["row"], flop["reference_row"]
    arrivals = ", ".join("%s %.1f ps (reference %.1f)" % (column[8:], float(row[column]), float(reference_row[column]))
                         for column in scene_columns)
    note("register %s on %s (%s), clock leaf %s (%s sinks, %.1f um of new wire), arrival %s; "
         "clock like %s; chain %d after %s, before %s"
         % (flop["name"], flop["spare"], spares[flop["spare"]]["master"], flop["leaf"], row["sinks"],
            flop["wire"], arrivals, flop["reference"], flop["chain"], flop["neighbour"],
            flop["following"] or "the chain's end"))
for output, name in sorted(gate_cell.items(), key=lambda item: item[0][1]):
    kind = gates[output[1]][0]
    note("gate %s of %s on %s (%s, group %s, %.1f um)" % (kind, gates[output[1]][3], name, spares[name]["master"],
                                                        spares[name]["group"], spares[name]["distance"]))
for name, pin, result in rewired:
    source = ("copied", result[1]) if isinstance(result, tuple) else ("net", result)
    note("rewired %s/%s from %s to %s" % (name, pin, final.instances[name][1][pin], source_net(source)))
for name, instance, pin in budget:
    note("hold budget %s (group %s) for %s/%s" % (name, spares[name]["group"], instance, pin))
for eco_net, net in sorted(reused.items()):
    note("reused %s for %s" % (net, eco_net))
for eco_net, net in refused:
    note("refused %s for %s: equal patterns, but not equal for every leaf value" % (net, eco_net))
left = {}
for name, spare in spares.items():
    if not spare["taken"]:
        left[spare["kind"]] = left.get(spare["kind"], 0) + 1
note("spares left: %s" % ", ".join("%s %d" % item for item in sorted(left.items())))
with open(os.path.join(out_dir, "patch.txt"), "w") as handle:
    handle.write("# generated by flow/eco_patch.py; the metal-only patch of the ECO\n")
    handle.write("\n".join(record) + "\n")
