#!/usr/bin/env python3
# Deliberate test bug: one wire of a net that the metal-only change did not touch moved in its DEF

import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else 'build/eco/flow/9_final.def'
NET = 'clknet_leaf_5_reg_clk'

with open(DEF) as handle:
    text = handle.read()

# Shift the first routing point of the net by one Metal2 pitch
start = text.index('\n    - ' + NET + ' ')
end = text.index(';', start)
entry = text[start:end]
point = re.search(r'\( (\d+) (\d+) \)', entry)
if not point:
    sys.exit(f'no routing point of {NET} found in {DEF}')
moved = f'( {int(point.group(1)) + 480} {point.group(2)} )'
entry = entry[:point.start()] + moved + entry[point.end():]
print(f'moved the first wire point of {NET} by 0.48 um in {DEF}')
with open(DEF, 'w') as handle:
    handle.write(text[:start] + entry + text[end:])
