#!/bin/bash
# Proof for mutant survivor 101 of the covariance unit (runs/mutants.rst, "Proofs of the survivors").
#
# The mutant loads hold_seg with mul_seg - 1 and hold_pass with mul_pass in every cycle, where
# the unit loads them only when slot A or B of a segment's first snapshot leaves the
# multiplier. Both are read only in the address of WRITE_HOLD. The script copies
# rtl/covariance.v, adds the mutant's two registers beside the real ones, and proves by
# induction (depth 6) that they agree in every cycle with ram_op = WRITE_HOLD. The
# accumulators and multipliers are cut out, so their outputs are free, and every input of the
# unit is free (the grants of the ring, reference and covariance ports among them), except
# that scan_en is 0. The gated clocks become enables of clk. The supporting assertions are:
#   cur_n and nxt_n never pass 79;
#   outside PHASE_PASS, and in it before the first snapshot, no slot is issued, nothing is in
#     the op and mul stages and no hold waits;
#   once a pass has started, nxt_n and nxt_pass name the snapshot after cur_n, and
#     passes_written equals cur_pass, or cur_pass + 1 once that pass's write-out is over;
#   a write-out runs only at cur_n = 79;
#   while a hold waits, cur, op and mul all carry the held segment (hold_seg + 1) and pass.
# A bounded run (abc bmc3, 160 steps) of a copy whose hold_ok lets a segment start while a
# hold waits must find a counterexample. With LONG=1 a second one (260 steps, about 9
# minutes) of a copy without written_ok, with the address assertion alone, must find the
# mutant's hold address different from the unit's.

set -euo pipefail
cd "$(dirname "$0")/.."
out=build/formal/survivor101
rm -rf $out && mkdir -p $out
depth=6

# The argument needs every read of the two registers; stop if the RTL has gained one
for word in hold_seg hold_pass; do
    if [ "$(grep -o "\b$word\b" rtl/covariance.v | wc -l)" -ne 4 ]; then
        echo "covariance.v: $word no longer appears 4 times, so its reads must be looked at again"
        echo "SURVIVOR 101 PROOF FAIL"
        exit 1
    fi
done

for variant in prove open_hold no_written; do
python3 - rtl/covariance.v $out/covariance_$variant.v $variant <<'PY'
import re, sys
source, target, variant = sys.argv[1:]
text = open(source).read()

def once(pattern, replacement):
    global text
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f"covariance.v: '{pattern}' matched {count} times")

# each gated clock as an enable of clk
for clock, enable in (("main_clk", "busy"), ("hold0_clk", "hold_enable[0]"), ("hold1_clk", "hold_enable[1]"),
                      ("snap_clk", "ring_pend2"), ("tap_clk", "tap_pend2")):
    text, count = re.subn(r"always @\(posedge %s\) begin" % clock,
                          "always @(posedge clk) if (%s) begin" % enable, text)
    if count == 0:
        sys.exit(f"covariance.v: no block on {clock}")

if variant == "open_hold":
    once(r"wire hold_ok = [^;]*;", "wire hold_ok = 1'b1;")
if variant == "no_written":
    once(r"wire written_ok = [^;]*;", "wire written_ok = 1'b1;")
    text = "`define ADDRESS_ONLY\n" + text

checks = """
`ifdef FORMAL
    reg [1:0] mutant_hold_seg;
    reg [1:0] mutant_hold_pass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mutant_hold_seg <= 2'd0;
            mutant_hold_pass <= 2'd0;
        end else begin
            mutant_hold_seg <= mul_seg - 2'd1;
            mutant_hold_pass <= mul_pass;
        end
    end

    wire waiting = hold_valid != 2'b00;
    wire [1:0] held_seg = hold_seg + 2'd1;
    wire started = !(nxt_n == 7'd0 && nxt_pass == 2'd0 && issue_remaining);
    wire [2:0] pass_count = {1'b0, cur_pass};

    initial assume (!rst_n);

    always @(*) begin
        assume (!scan_en);
        if (rst_n) begin
            assert (ram_op != WRITE_HOLD || (hold_seg == mutant_hold_seg && hold_pass == mutant_hold_pass));
`ifndef ADDRESS_ONLY
            assert (cur_n <= 7'd79 && nxt_n <= 7'd79);
            if (phase != PHASE_PASS)
                assert (slot == SLOT_WAIT && !op_r && !mul_r && !waiting);
            if (wo_active)
                assert (phase == PHASE_PASS && cur_n == 7'd79);
            if (phase == PHASE_PASS && !started)
                assert (passes_written == 3'd0 && slot == SLOT_WAIT && !wo_active && !op_r && !mul_r && !waiting);
            if (phase == PHASE_PASS && started) begin
                if (cur_n == 7'd79)
                    assert (nxt_n == 7'd0 && nxt_pass == cur_pass + 2'd1 && issue_remaining == (cur_pass != 2'd3));
                else
                    assert (nxt_n == cur_n + 7'd1 && nxt_pass == cur_pass && issue_remaining);
                assert (passes_written == pass_count
                        || (passes_written == pass_count + 3'd1 && cur_n == 7'd79 && !wo_active));
            end
            if (waiting) begin
                assert (mul_seg == held_seg && mul_pass == hold_pass);
                assert (op_seg == held_seg && op_pass == hold_pass);
                assert (cur_seg == held_seg && cur_pass == hold_pass);
                assert (phase == PHASE_PASS && started);
                assert (passes_written == {1'b0, cur_pass});
            end
`endif
        end
    end
`endif
"""
last = text.rindex("endmodule")
open(target, "w").write(text[:last] + checks + "\n" + text[last:])
PY
done
cp rtl/ihp/clock_gate.v rtl/covariance_accumulator.v rtl/covariance_cmul.v $out/
echo "copies built: the mutant's hold_seg and hold_pass added"

write_sby() {  # name mode depth file engine
    cat > $out/$1.sby <<SBY
[options]
mode $2
depth $3

[engines]
$5

[script]
read_verilog -lib clock_gate.v covariance_accumulator.v covariance_cmul.v
read_verilog -formal $4
prep -top covariance
delete -output
opt_clean

[files]
$4
clock_gate.v
covariance_accumulator.v
covariance_cmul.v
SBY
}
write_sby prove prove "$depth" covariance_prove.v "smtbmc yices"
write_sby open_hold bmc 160 covariance_open_hold.v "abc bmc3"
write_sby no_written bmc 260 covariance_no_written.v "abc bmc3"

cd $out
status=0
echo "proving that the mutant's hold address agrees at every hold write"
if timeout 900 sby -f prove.sby > prove.out 2>&1 && grep -q "DONE (PASS" prove.out; then
    echo "proof: hold address equal at every WRITE_HOLD: PASS (induction, depth $depth)"
else
    grep -m 3 -e "Assert failed" -e "DONE" prove.out || tail -5 prove.out
    echo "proof: FAIL or undecided (build/formal/survivor101/prove.out)"
    status=1
fi
if timeout 900 sby -f open_hold.sby > open_hold.out 2>&1; then
    tail -5 open_hold.out
    echo "bounded check with hold_ok always 1: no counterexample, so the proof is not seen to be live"
    status=1
elif grep -q "DONE (FAIL" open_hold.out; then
    echo "bounded check with hold_ok always 1: fails in step $(grep -o 'failed assertion .* step [0-9]*' open_hold.out | head -1 | grep -o '[0-9]*$' || echo '?'), as it must"
else
    tail -5 open_hold.out
    echo "bounded check did not finish (build/formal/survivor101/open_hold.out)"
    status=1
fi
if [ -n "${LONG:-}" ]; then
    if timeout 1800 sby -f no_written.sby > no_written.out 2>&1; then
        tail -5 no_written.out
        echo "bounded check with written_ok always 1: no difference found in the hold address"
        status=1
    elif grep -q "DONE (FAIL" no_written.out; then
        echo "bounded check with written_ok always 1: the hold address differs in step $(grep -o 'failed assertion .* step [0-9]*' no_written.out | head -1 | grep -o '[0-9]*$' || echo '?'), as it must"
    else
        tail -5 no_written.out
        echo "bounded check did not finish (build/formal/survivor101/no_written.out)"
        status=1
    fi
fi
if [ $status -eq 0 ]; then
    echo "SURVIVOR 101 PROOF PASS"
else
    echo "SURVIVOR 101 PROOF FAIL"
fi
exit $status
