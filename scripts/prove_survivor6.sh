#!/bin/bash
# Proof for mutant survivor 6 of the correlator (runs/mutants.rst, "Survivors that remain").
#
# The mutant holds bit 5 of issue_sample at 0 in the comparison 'issue_sample == 7'd79' that
# makes final_sample. The script copies rtl/correlator.v into the build folder, adds two
# assertions before its endmodule, and proves them by induction with the outputs of every
# instance inside the correlator left free (each is cut out), which admits more behaviour than
# the design has. The run starts in reset, as every run of the block does:
#   1. issue_sample never exceeds 79;
#   2. final_sample equals the mutated comparison, {issue_sample[6], 0, issue_sample[4:0]} == 79.
# A second, bounded run asserts issue_sample <= 2, which must fail, so that the first
# assertion is seen to constrain a counter that moves. The script passes only when the proof
# passes and the bounded run finds its counterexample.

set -euo pipefail
cd "$(dirname "$0")/.."
OUT=build/formal/survivor6
rm -rf $OUT && mkdir -p $OUT

# The correlator with the assertions; LIVE selects the bounded check
awk '
    { lines[NR] = $0 }
    /^endmodule/ { last = NR }
    END {
        for (i = 1; i < last; i++) print lines[i]
        print "`ifdef FORMAL"
        print "    initial assume (!rst_n);"
        print "    always @(*) begin"
        print "`ifdef LIVE"
        print "        assert (issue_sample <= 7\x27d2);"
        print "`else"
        print "        assert (issue_sample <= 7\x27d79);"
        print "        assert (final_sample == (issue_pass == 2\x27d3"
        print "                && {issue_sample[6], 1\x27b0, issue_sample[4:0]} == 7\x27d79));"
        print "`endif"
        print "    end"
        print "`endif"
        for (i = last; i <= NR; i++) print lines[i]
    }' rtl/correlator.v > $OUT/correlator_assert.v

# BAD_WRAP=N moves the counter's wrap from 79 to N in the copy, to see the proof fail
if [ -n "${BAD_WRAP:-}" ]; then
    sed -i "s/if (issue_sample == 7'd79) begin/if (issue_sample == 7'd$BAD_WRAP) begin/" $OUT/correlator_assert.v
    grep -q "issue_sample == 7'd$BAD_WRAP) begin" $OUT/correlator_assert.v
    echo "copy changed: the sample counter wraps at $BAD_WRAP"
fi

# Every instance inside the correlator becomes a black box, cut out with free outputs
libs=""
for file in rtl/correlator_delay.v rtl/correlator_energy.v rtl/correlator_mac.v \
            rtl/correlator_metrics.v rtl/correlator_slot.v rtl/ihp/clock_gate.v; do
    cp $file $OUT/
    libs="$libs $(basename $file)"
done

write_sby() {  # name mode depth defines
    cat > $OUT/$1.sby <<SBY
[options]
mode $2
depth $3

[engines]
smtbmc yices

[script]
read_verilog -lib$(for l in $libs; do printf ' %s' $l; done)
read_verilog -formal $4 correlator_assert.v
hierarchy -top correlator
cutpoint -blackbox
prep -top correlator

[files]
correlator_assert.v
$(for l in $libs; do echo $l; done)
SBY
}
write_sby prove prove 4 ""
write_sby live bmc 40 "-DLIVE"

cd $OUT
status=0
if sby -f prove.sby > prove.out 2>&1 && grep -q "DONE (PASS" prove.out; then
    echo "proof: issue_sample <= 79 and final_sample equal to the mutant's: PASS"
else
    tail -20 prove.out
    echo "proof: FAIL or undecided (build/formal/survivor6/prove.out)"
    status=1
fi
if sby -f live.sby > live.out 2>&1; then
    tail -20 live.out
    echo "bounded check of issue_sample <= 2: no counterexample, so the proof is not seen to be live"
    status=1
elif grep -q "DONE (FAIL" live.out; then
    echo "bounded check of issue_sample <= 2: fails in step $(grep -o 'failed assertion .* step [0-9]*' live.out | head -1 | grep -o '[0-9]*$' || echo '?'), as it must"
else
    tail -20 live.out
    echo "bounded check did not finish (build/formal/survivor6/live.out)"
    status=1
fi
if [ $status -eq 0 ]; then
    echo "SURVIVOR 6 PROOF PASS"
else
    echo "SURVIVOR 6 PROOF FAIL"
fi
exit $status
