#!/usr/bin/env python3
# Deliberate test bug: one flop left out of its scan chain

import sys

NETLIST = sys.argv[1] if len(sys.argv) > 1 else 'build/flow/9_final.v'
SKIPPED = '\\u_regs.u_filling1_sync.stage1$_DFF_P_ '


def pin(cell, name):
    """Net on one pin of a cell's text."""
    start = cell.index('.' + name + '(') + len(name) + 2
    return cell[start:cell.index(')', start)]


text = open(NETLIST).read()

# Find the flop and the nets on its scan input and output
start = text.find(' ' + SKIPPED + ' (')
if start < 0:
    sys.exit(f'flop {SKIPPED.strip()} not found in {NETLIST}')
end = text.index(');', start)
scan_input = pin(text[start:end], 'SCD')
output = pin(text[start:end], 'Q')
print(f'skipping {SKIPPED.strip()}: scan input {scan_input.strip()}, output {output.strip()}')

# Connect the next cell of the chain to the flop's own scan input, so the chain is one flop short
link = '.SCD(' + output + ')'
if text.count(link) != 1:
    sys.exit(f'expected one scan input on {output.strip()}, found {text.count(link)}')
text = text.replace(link, '.SCD(' + scan_input + ')')
open(NETLIST, 'w').write(text)
