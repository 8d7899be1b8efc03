#!/usr/bin/env python3
# ==============================================================================
# mutant.py : front end with a carry bit of the product stuck at 1
# ==============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--bit", type=int, default=0)
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()

# The sum of the carry-save adder, of which only group 0 of level 1 is
# changed, and only at its input c of the exclusive-or; the majority still
# reads the true c.
sum_line = "      assign out_rows[2*group]   = a ^ b ^ c;\n"
stuck_line = ("      assign out_rows[2*group]   = a ^ b ^ ((level == 1 && group == 0) ?\n"
              f"                                   (c | (PRODUCT_WIDTH'(1) << {arguments.bit})) : c);\n")
module_line = "module dcu_frontend (\n"

for line in (sum_line, module_line):
    if text.count(line) != 1:
        sys.exit(f"FAIL  {arguments.source}: expected one line {line.strip()!r}, "
                 f"found {text.count(line)}")

text = text.replace(module_line, "module dcu_frontend_mutant (\n")
text = text.replace(sum_line, stuck_line)

with open(arguments.output, "w") as handle:
    handle.write(text)
print(f"mutant: g_product_level[1].g_csa[0].c[{arguments.bit}] stuck at 1 in the sum, "
      f"written to {arguments.output}")
