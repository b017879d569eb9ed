#!/usr/bin/env python3
# Deliberate test bug: one input of a spare gate taken off its tie net

import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else 'build/flow/9_final.def'

with open(DEF) as handle:
    text = handle.read()

# Find the first spare NAND input on a tie net
nets_start = text.index('\nNETS')
nets_end = text.index('\nEND NETS')
nets = text[nets_start:nets_end]
found = None
for entry in re.finditer(r'^\s*- spare_\d+_\d+_low\d+ [^;]*', nets, re.M):
    pin = re.search(r' \( (spare_\d+_\d+_nand) A \)', entry.group(0))
    if pin:
        found = re.compile(r' \( (' + pin.group(1) + r') A \)').search(nets, entry.start())
        break
if not found:
    sys.exit(f'no spare NAND input found in the nets of {DEF}')

# Take the pin off its net, so that it floats
nets = nets[:found.start()] + nets[found.end():]
print(f'took {found.group(1)}/A off its tie net')
with open(DEF, 'w') as handle:
    handle.write(text[:nets_start] + nets + text[nets_end:])
