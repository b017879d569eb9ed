#!/bin/sh
# Hand-off constraints against the timing model alone
#
# scripts/check_handoff_sdc.sh VIEW_DIR CELL_LIB_DIR WORK_DIR

view_dir=$1
cell_dir=$2
work=$3
mkdir -p "$work" || exit 1
checked=0
failed=0
for sdc in "$view_dir"/beamformer_*.sdc; do
    if [ ! -f "$sdc" ]; then
        break
    fi
    name=$(basename "$sdc" .sdc)
    corner=${name#beamformer_*_}
    log=$work/$name.log

    # Read the file in the timer and keep every line it prints
    HANDOFF_SDC=$sdc MODEL_LIBERTY=$view_dir/$name.lib MODEL_CELLS=$cell_dir/sg13g2_stdcell_$corner.lib \
        MODEL_TOP=$work/$name.top.v sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > "$log" 2>&1
    status=$?
    checked=$((checked + 1))

    # Any warning or error, a lost pass line or a failed run fails the file
    if [ $status -ne 0 ] || grep -q -E "^(Warning|Error)" "$log" || ! grep -q "^HANDOFF SDC READ $name.sdc" "$log"; then
        grep -E "^(Warning|Error)|$name.sdc" "$log" | head -20
        echo "HANDOFF SDC FAIL $name.sdc (log in $log)"
        failed=$((failed + 1))
    else
        grep "^HANDOFF SDC READ" "$log"
    fi
done
if [ $checked -eq 0 ]; then
    echo "HANDOFF SDC FAIL: no hand-off constraints in $view_dir"
    exit 1
fi
if [ $failed -ne 0 ]; then
    echo "HANDOFF SDC FAIL: $failed of $checked files"
    exit 1
fi
echo "HANDOFF SDC PASS: $checked files"
