#!/bin/bash
# Deliberate test bug: a ring macro turned in the routed DEF

set -eu
def=${1:-build/flow/9_final.def}

# Turn u_ring1 from its planned MX (FS in DEF) to R0 (N), in place
echo "turning u_ring1 from FS to N in $def"
sed -i -E 's/^( +- u_ring1\.u_macro [A-Za-z0-9_]+ \+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)) FS ;/\1 N ;/' "$def"
if ! grep -qE '^ +- u_ring1\.u_macro [A-Za-z0-9_]+ \+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \) N ;' "$def"; then
    echo "u_ring1 macro with orientation FS not found in $def"
    exit 1
fi
