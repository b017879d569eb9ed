#!/usr/bin/env python3
# Deliberate test bug: one gate of the beam output swapped in the routed netlist

import re
import sys

NETLIST = sys.argv[1] if len(sys.argv) > 1 else 'build/flow/9_final.v'
FLOP = re.compile(r' (\\u_beam\.u_output\.beam_i\[3\]\$_DFF\w*)  ?\(')

# Cell swaps that keep the pins, and the output pin to rename where they do not
SWAPS = {
    'sg13g2_inv_1': ('sg13g2_buf_1', 'Y', 'X'),
    'sg13g2_buf_1': ('sg13g2_inv_1', 'X', 'Y'),
    'sg13g2_nand2_1': ('sg13g2_nor2_1', 'Y', 'Y'),
    'sg13g2_nor2_1': ('sg13g2_nand2_1', 'Y', 'Y'),
    'sg13g2_nand3_1': ('sg13g2_nor3_1', 'Y', 'Y'),
    'sg13g2_nor3_1': ('sg13g2_nand3_1', 'Y', 'Y'),
    'sg13g2_a21oi_1': ('sg13g2_o21ai_1', 'Y', 'Y'),
    'sg13g2_o21ai_1': ('sg13g2_a21oi_1', 'Y', 'Y'),
    'sg13g2_xor2_1': ('sg13g2_xnor2_1', 'X', 'Y'),
    'sg13g2_xnor2_1': ('sg13g2_xor2_1', 'Y', 'X'),
}

text = open(NETLIST).read()

# Find the net on the flop's data input
found = FLOP.search(text)
if not found:
    sys.exit(f'flop u_beam.u_output.beam_i[3] not found in {NETLIST}')
start = found.start()
end = text.index(');', start)
data = re.search(r'\.D\(([^)]*)\)', text[start:end]).group(1)

# Find the cell that drives it and swap its kind
output = re.search(r'\.[XY]\(' + re.escape(data) + r'\)', text)
if not output:
    sys.exit(f'no driver of {data.strip()} found')
cell_start = text.rindex('\n', 0, text.rindex(' (', 0, output.start())) + 1
cell_end = text.index(');', output.start())
cell = text[cell_start:cell_end]
kind, name = cell.split()[0], cell.split()[1]
if kind not in SWAPS:
    sys.exit(f'{name} driving {data.strip()} is a {kind}, which has no swap here')
new_kind, old_pin, new_pin = SWAPS[kind]
cell = cell.replace(kind, new_kind, 1).replace('.' + old_pin + '(' + data + ')', '.' + new_pin + '(' + data + ')')
text = text[:cell_start] + cell + text[cell_end:]
print(f'{name} driving {data.strip()}: {kind} swapped for {new_kind}')
open(NETLIST, 'w').write(text)
