#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : functional patch from the resynthesized netlist
# ==============================================================================
# eco_patch.py OUT_DIR BASE_SYNTH ECO_SYNTH FINAL_NETLIST FINAL_DEF CHAINS LIBERTY...
#
# Writes OUT_DIR/patch.tcl (odb edits for the ECO stage), OUT_DIR/patch.txt
# (the patch as a record) and OUT_DIR/scan_chains.tsv (the chains with the
# new flops).

import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Library, Netlist, Simulation, cell_kind, same_function  # noqa: E402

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

out_dir, base_path, eco_path, final_path, def_path, chains_path = sys.argv[1:7]
library = Library(sys.argv[7:])
base = Netlist(base_path, library)
eco = Netlist(eco_path, library)
final = Netlist(final_path, library)
os.makedirs(out_dir, exist_ok=True)
record = []


def note(text):
    record.append(text)
    print("eco_patch: " + text)


# ------------------------------------------------------------------------------
# Endpoints whose function changed
# ------------------------------------------------------------------------------

def sinks(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        kind = cell_kind(master)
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


def leaf_values(round_index):
    def value(leaf):
        if leaf[0] == "constant":
            return -1 if leaf[1] else 0
        if leaf[0] == "undriven":
            return 0
        seed = hashlib.sha256(repr((round_index,) + tuple(leaf)).encode()).digest()
        return random.Random(int.from_bytes(seed[:8], "little")).getrandbits(ROUND_WIDTH)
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

changed = sorted(changed)
for key in changed:
    note("changed endpoint %s/%s%s" % (key[0], key[1], "" if key in base_sinks else " (new)"))
for key in changed:
    if key[0] == "port" or not eco.is_register(key[0]):
        sys.exit("eco_patch: only register inputs may change, not %s/%s" % key)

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


def location(name):
    if name not in locations:
        sys.exit("eco_patch: no placement for %s" % name)
    return locations[name]


# ------------------------------------------------------------------------------
# Existing nets of the layout, by function
# ------------------------------------------------------------------------------

values = leaf_values(0)
final_run = Simulation(final, values, ROUND_WIDTH)
eco_run = Simulation(eco, values, ROUND_WIDTH)
mask = (1 << ROUND_WIDTH) - 1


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
for net in list(final.driver) + sorted(final.inputs):
    if net in final.inputs or net in final.outputs or net in clock_nets:
        continue
    name, pin = final.driver[net]
    kind = final.kind(name)
    if kind.startswith(("ICG", "TIE")) or final.master(name) not in library.outputs:
        continue
    value = final_run.of(net)
    if informative(value):
        existing.setdefault(digest(value), []).append(net)


def driver_location(net):
    return location(final.driver[net][0])


# ------------------------------------------------------------------------------
# Patch: the changed registers' cones, built from existing nets where possible
# ------------------------------------------------------------------------------

new_cells = {}      # name -> (master, {pin: net}, location hint)
new_nets = set()
reused = {}
refused = []
mapped = {}
worklist = []


def register_output_pin(master):
    return "QN"


def scan_master(master):
    match = re.match(r"^DFFHQNx([1-3])_ASAP7_75t_(\w+)$", master)
    if not match:
        sys.exit("eco_patch: register cell %s has no scan twin" % master)
    return "SDFHx%s_ASAP7_75t_%s" % match.groups()


def new_net_name(eco_net):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", eco_net).strip("_")


def build(eco_net, near):
    """A net of the layout that carries the function of eco_net."""
    if eco_net in mapped:
        return mapped[eco_net]
    if eco_net in ("1'b0", "1'h0", "1'b1", "1'h1"):
        sys.exit("eco_patch: constant %s in a changed cone" % eco_net)

    driver = eco.driver.get(eco_net)
    if driver and eco.is_register(driver[0]):
        name = driver[0]
        if name in final.instances:
            result = final.instances[name][1][register_output_pin(final.master(name))]
        else:
            result = new_net_name(eco_net)
            new_nets.add(result)
            worklist.append(name)
        mapped[eco_net] = result
        return result

    value = eco_run.of(eco_net)
    candidates = existing.get(digest(value), []) if informative(value) else []
    for candidate in sorted(candidates, key=lambda net: distance(driver_location(net), near)):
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
        sys.exit("eco_patch: %s is driven by %s, which the patch cannot copy" % (eco_net, master))
    result = new_net_name(eco_net)
    new_nets.add(result)
    mapped[eco_net] = result
    cell_name = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
    connections = {pin: result}
    for input_pin, input_net in sorted(pins.items()):
        if not library.is_output(master, input_pin):
            connections[input_pin] = build(input_net, near)
    new_cells[cell_name] = (master, connections, near)
    return result


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Clock and scan of a new register come from the nearest existing register
# that the resynthesized netlist clocks from the same net, so that it joins
# an ungated branch of the right tree and a chain of the right domain.
eco_clock = {name: pins.get("CLK") for name, (master, pins) in eco.instances.items() if eco.is_register(name)}


def reference_register(name, near):
    clock = eco_clock[name]
    choices = [other for other, net in eco_clock.items()
               if net == clock and other != name and other in final.instances]
    if not choices:
        sys.exit("eco_patch: no register of the layout shares the clock of %s" % name)
    return min(choices, key=lambda other: distance(location(other), near))


rewired = []
for name, pin in changed:
    if name in final.instances:
        near = location(name)
        rewired.append((name, pin, final.instances[name][1][pin], build(eco_sinks[(name, pin)], near)))
    elif name not in worklist:
        worklist.append(name)

new_registers = []
while worklist:
    name = worklist.pop(0)
    if any(name == entry[0] for entry in new_registers):
        continue
    master, pins = eco.instances[name]
    # The new register sits by the existing logic that it feeds and reads.
    neighbours = []
    for other_pin, net in pins.items():
        for load, _ in eco.loads.get(net, []):
            if load in final.instances:
                neighbours.append(location(load))
        source = eco.driver.get(net)
        if source and source[0] in final.instances:
            neighbours.append(location(source[0]))
    data_driver = eco.driver.get(pins["D"])
    if data_driver and data_driver[0] in final.instances:
        neighbours.append(location(data_driver[0]))
    for load, _ in eco.loads.get(pins["QN"], []):
        if load in final.instances:
            neighbours.append(location(load))
    if not neighbours:
        neighbours = [location(reference_register(name, (0.0, 0.0)))]
    near = (sum(point[0] for point in neighbours) / len(neighbours),
            sum(point[1] for point in neighbours) / len(neighbours))
    reference = reference_register(name, near)
    output = mapped.get(pins["QN"])
    if output is None:
        output = new_net_name(pins["QN"])
        new_nets.add(output)
        mapped[pins["QN"]] = output
    new_registers.append((name, scan_master(master), reference, output, near))
    data = build(pins["D"], near)
    new_cells[name] = (scan_master(master), {"D": data, "QN": output}, near)

# ------------------------------------------------------------------------------
# Released logic that no longer drives anything
# ------------------------------------------------------------------------------

loads = {net: list(entries) for net, entries in final.loads.items()}
for name, pin, old_net, new_net in rewired:
    loads[old_net] = [entry for entry in loads.get(old_net, []) if entry != (name, pin)]

removed = []
queue = [old_net for _, _, old_net, _ in rewired]
while queue:
    net = queue.pop()
    if loads.get(net) or net in final.outputs or net in reused.values() or net not in final.driver:
        continue
    name, _ = final.driver[net]
    master, pins = final.instances[name]
    kind = cell_kind(master)
    if name in removed or kind.startswith(("DFF", "SDF", "ICG", "TIE")) or master not in library.outputs:
        continue
    outputs = [pin_net for pin, pin_net in pins.items() if library.is_output(master, pin)]
    if any(loads.get(output) for output in outputs):
        continue
    removed.append(name)
    for pin, input_net in pins.items():
        if not library.is_output(master, pin):
            loads[input_net] = [entry for entry in loads.get(input_net, []) if entry[0] != name]
            queue.append(input_net)

# ------------------------------------------------------------------------------
# Released cells that the patch frees are used again
# ------------------------------------------------------------------------------
# A new gate takes a freed cell of the same master where there is one, the
# nearest to its place, so that the patch replaces cells instead of adding
# some and removing others. The freed cell keeps its place and is rewired.

recycled = {}
for name, (master, connections, near) in sorted(new_cells.items()):
    if master.startswith("SDF"):
        continue
    choices = [old for old in removed if final.master(old) == master and old not in recycled.values()]
    if choices:
        recycled[name] = min(choices, key=lambda old: distance(location(old), near))
removed = [name for name in removed if name not in recycled.values()]

# ------------------------------------------------------------------------------
# Scan chains with the new registers
# ------------------------------------------------------------------------------

chains = []
with open(chains_path) as handle:
    header = handle.readline()
    for line in handle:
        chain, domain, position, instance = line.rstrip("\n").split("\t")
        chains.append([int(chain), domain, int(position), instance.replace("\\", "")])

scan_links = []
for name, master, reference, output, near in new_registers:
    entries = [entry for entry in chains if entry[3] == reference]
    if len(entries) != 1:
        sys.exit("eco_patch: %s is on %d chains" % (reference, len(entries)))
    chain, domain, position, _ = entries[0]
    following = [entry for entry in chains if entry[0] == chain and entry[2] == position + 1]
    for entry in chains:
        if entry[0] == chain and entry[2] > position:
            entry[2] += 1
    chains.append([chain, domain, position + 1, name])
    scan_links.append((name, reference, following[0][3] if following else None))

with open(os.path.join(out_dir, "scan_chains.tsv"), "w") as handle:
    handle.write(header)
    for chain, domain, position, instance in sorted(chains, key=lambda entry: (entry[0], entry[2])):
        handle.write("%d\t%s\t%d\t%s\n" % (chain, domain, position, re.sub(r"([\[\]])", r"\\\1", instance)))

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------


def tcl_word(text):
    return "{" + text + "}"


with open(os.path.join(out_dir, "patch.tcl"), "w") as handle:
    handle.write("# generated by flow/eco_patch.py from the resynthesized netlist; do not edit\n")
    for net in sorted(new_nets):
        handle.write("eco_net %s\n" % tcl_word(net))
    for name, (master, connections, near) in sorted(new_cells.items()):
        if name in recycled:
            handle.write("eco_reuse %s\n" % tcl_word(recycled[name]))
            name = recycled[name]
        else:
            handle.write("eco_cell %s %s %.3f %.3f\n" % (tcl_word(name), master, near[0], near[1]))
        for pin, net in sorted(connections.items()):
            handle.write("eco_connect %s %s %s\n" % (tcl_word(name), pin, tcl_word(net)))
    for name, master, reference, output, near in new_registers:
        handle.write("eco_clock_like %s %s\n" % (tcl_word(name), tcl_word(reference)))
    for name, reference, following in scan_links:
        handle.write("eco_scan_after %s %s %s\n" % (tcl_word(name), tcl_word(reference),
                                                    tcl_word(following or "")))
    for name, pin, old_net, new_net in rewired:
        handle.write("eco_connect %s %s %s\n" % (tcl_word(name), pin, tcl_word(new_net)))
    for name in removed:
        handle.write("eco_remove %s\n" % tcl_word(name))

note("registers rewired: %d, new registers: %d, cells added: %d, freed cells used again: %d, "
     "cells removed: %d, nets reused: %d"
     % (len(rewired), len(new_registers), len(new_cells) - len(recycled), len(recycled), len(removed),
        len(reused)))
for name, master, reference, output, near in new_registers:
    note("new register %s (%s), clock and scan chain beside %s" % (name, master, reference))
for name, (master, connections, near) in sorted(new_cells.items()):
    wiring = " ".join("%s=%s" % item for item in sorted(connections.items()))
    if name in recycled:
        note("used again %s %s for %s: %s" % (master, recycled[name], name, wiring))
    else:
        note("added %s %s: %s" % (master, name, wiring))
for name, pin, old_net, new_net in rewired:
    note("rewired %s/%s from %s to %s" % (name, pin, old_net, new_net))
for name in removed:
    note("removed %s %s" % (final.master(name), name))
for eco_net, net in sorted(reused.items()):
    note("reused %s for %s" % (net, eco_net))
for eco_net, net in refused:
    note("refused %s for %s: equal patterns, but not equal for every leaf value" % (net, eco_net))
with open(os.path.join(out_dir, "patch.txt"), "w") as handle:
    handle.write("# generated by flow/eco_patch.py; the functional patch of the ECO\n")
    handle.write("\n".join(record) + "\n")
