#!/usr/bin/env bash
# Scan shift simulation of the layout netlist
#
# Usage: scripts/scan_shift.sh [NETLIST [CHAIN_REPORT]]
# BREAK_CHAIN=K cuts the scan input of chain K's last flop in a copy of the netlist, to see the test fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "${1:-$root/build/flow/9_final.v}")
chain_report=$(realpath "${2:-$root/build/flow/reports/scan_chains.txt}")
work=$root/build/scan_shift${BREAK_CHAIN:+_broken}
threads=${THREADS:-8}

# Take the kit's views from the flow's installation in FLOW_HOME
if [ -z "${FLOW_HOME:-}" ]; then
    echo "scan shift: FLOW_HOME is not set; set it to the flow's installation, which holds platforms/ihp-sg13g2" >&2
    exit 1
fi
platform=$FLOW_HOME/platforms/ihp-sg13g2
if [ ! -d "$platform/lib" ]; then
    echo "scan shift: FLOW_HOME=$FLOW_HOME has no platforms/ihp-sg13g2/lib" >&2
    exit 1
fi
mkdir -p "$work"
cd "$root"

# Cell models from the typical Liberty; the clock gate has no function there and comes with the testbench
echo "scan shift: cell models from Liberty"
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
sed -i '/^module sg13g2_slgcp_1(/,/^endmodule/d' "$work/cells.v"
srams=""
for size in 1024x64 512x64 256x64; do
    srams="$srams read_liberty -lib $platform/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib;"
done
yosys -q -p "$srams write_verilog -noattr -blackboxes $work/srams.v"

# Chain lengths from the stitching report: chain, flops, latches, last flop
plusargs=""
while read -r chain length latches last; do
    plusargs="$plusargs +length$chain=$length"
done < "$chain_report"
echo "scan shift: chains from $chain_report:$plusargs"

# Optionally cut one chain ahead of its last flop
if [ -n "${BREAK_CHAIN:-}" ]; then
    last=$(awk -v chain="$BREAK_CHAIN" '$1 == chain {print $4}' "$chain_report")
    echo "scan shift: cutting chain $BREAK_CHAIN at the scan input of $last"
    python3 - "$netlist" "$work/netlist.v" "$last" <<'EOF'
import sys
source, target, name = sys.argv[1:]
text = open(source).read()
head = " \\" + name.replace("\\", "") + " "
start = text.index(head)
end = text.index(");", start)
cell = text[start:end]
at = cell.index(".SCD(")
close = cell.index(")", at)
text = text[:start] + cell[:at] + ".SCD(1'b0" + cell[close:] + text[end:]
open(target, "w").write(text)
EOF
    netlist=$work/netlist.v
fi

# Build and run
echo "scan shift: building $netlist"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift \
    "$work/cells.v" "$work/srams.v" "$netlist" tb/scan_shift_tb.sv > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; exit 1; }
echo "scan shift: running"
"$work/obj/scan_shift" +verilator+rand+reset+2 $plusargs | tee "$work/run.log"
grep -q "^SCAN SHIFT PASS" "$work/run.log"
