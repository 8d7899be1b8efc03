#!/usr/bin/env python3
# ==============================================================================
# gate_mutant.py : 256x64 wrapper with its gate or chip enable stuck
# ==============================================================================

import argparse
import sys

FAULTS = {
    "ena-stuck-1": "u_gate.u_icg.ENA stuck at 1",
    "ena-stuck-0": "u_gate.u_icg.ENA stuck at 0",
    "ce-stuck-1":  "u_macro.ce_in stuck at 1",
}

parser = argparse.ArgumentParser()
parser.add_argument("gate_source")
parser.add_argument("wrapper_source")
parser.add_argument("output")
parser.add_argument("--fault", choices=sorted(FAULTS), default="ena-stuck-1")
arguments = parser.parse_args()


def edit(path, changes):
    with open(path) as handle:
        text = handle.read()
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"FAIL  {path}: expected one line {old.strip()!r}, found {text.count(old)}")
        text = text.replace(old, new)
    return text


# Renamed copies of the gate and the wrapper
gate_changes = [("module dcu_sram_clock_gate (\n", "module dcu_sram_clock_gate_mutant (\n")]
wrapper_changes = [("module dcu_sram_256x64 (\n", "module dcu_sram_256x64_mutant (\n"),
                   ("  dcu_sram_clock_gate u_gate (\n", "  dcu_sram_clock_gate_mutant u_gate (\n")]

# Stuck pin
if arguments.fault == "ena-stuck-1":
    gate_changes.append(("    .ENA  (enable),\n", "    .ENA  (1'b1),\n"))
elif arguments.fault == "ena-stuck-0":
    gate_changes.append(("    .ENA  (enable),\n", "    .ENA  (1'b0),\n"))
else:
    wrapper_changes.append(("    .ce_in   (enable),\n", "    .ce_in   (1'b1),\n"))

text = edit(arguments.gate_source, gate_changes) + "\n" + edit(arguments.wrapper_source, wrapper_changes)

with open(arguments.output, "w") as handle:
    handle.write(text)
print(f"mutant: {FAULTS[arguments.fault]}, written to {arguments.output}")
