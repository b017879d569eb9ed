#!/bin/bash
# Proof for mutant survivor 97 of the beam port (runs/mutants.rst, "Proofs of the survivors").
#
# The mutant drops the reset of count in beam_output, so count keeps its clock and its
# next-state logic while rst_n is low. The script builds that mutant from a copy of
# rtl/beam_output.v and proves by induction that count is 0 in the first cycle after every
# reset of at least 16 clk cycles, the specification's minimum. The
# unit stands alone, with every input free except that while rst_n is low arrive is 0 and
# the gated clock does not run, because the beam unit resets pipe_valid and gate_enable with
# the same rst_n. The invariant, with r the number of cycles that rst_n has been low
# (saturating at 16), is
#   count + min(r, 15) <= 15, or count = 0.
# A bounded run that admits resets of 14 cycles must find a counterexample, so that the proof
# is seen to depend on
# length of the reset.

set -euo pipefail
cd "$(dirname "$0")/.."
out=build/formal/survivor97
rm -rf $out && mkdir -p $out

# The assumptions hold while the beam unit clears pipe_valid and gate_enable in reset
if ! grep -q "pipe_valid <= 10'd0;" rtl/beam_unit.v || ! grep -q "gate_enable <= 1'b0;" rtl/beam_unit.v \
        || ! grep -q "\.arrive(pipe_valid\[10\])" rtl/beam_unit.v; then
    echo "beam_unit.v: arrive or the gate enable is no longer cleared by the reset as assumed"
    echo "SURVIVOR 97 PROOF FAIL"
    exit 1
fi

# build the mutant: count in a register of its own with no reset
python3 - rtl/beam_output.v $out/beam_output_mutant.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
update = re.compile(r"\n[ \t]*if \(push && !take_skid\)\n[ \t]*count <= count \+ 4'd1;\n"
                    r"[ \t]*else if \(take_skid && !push\)\n[ \t]*count <= count - 4'd1;")
reset = re.compile(r"\n[ \t]*count <= 4'd0;")
if len(update.findall(text)) != 1 or len(reset.findall(text)) != 1:
    sys.exit("beam_output.v: the update or the reset of count was not found exactly once")
text = reset.sub("", update.sub("", text))
block = ("    always @(posedge clk) begin\n"
         "        if (push && !take_skid)\n"
         "            count <= count + 4'd1;\n"
         "        else if (take_skid && !push)\n"
         "            count <= count - 4'd1;\n"
         "    end\n\n")
text = text.replace("    // Port register data\n", block + "    // Port register data\n", 1)
open(sys.argv[2], "w").write(text)
PY
echo "mutant built: count has no reset"

# The gated clock becomes an enable of clk, so that it can be held off during a reset
sed -i 's/always @(posedge gclk) begin/always @(posedge clk) if (gclk) begin/' $out/beam_output_mutant.v
[ "$(grep -c 'always @(posedge clk) if (gclk) begin' $out/beam_output_mutant.v)" -eq 2 ]

# assertions and assumptions, added before endmodule, for each minimum reset length
for min_reset in 16 14; do
python3 - $out/beam_output_mutant.v $out/reset$min_reset.v "$min_reset" <<'PY'
import sys
path, target, min_reset = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(path).read()
checks = f"""
`ifdef FORMAL
    reg [4:0] reset_cycles = 5'd0;
    reg       rst_n_last = 1'b0;

    always @(posedge clk) begin
        rst_n_last <= rst_n;
        if (rst_n)
            reset_cycles <= 5'd0;
        else if (reset_cycles != 5'd16)
            reset_cycles <= reset_cycles + 5'd1;
    end

    wire [4:0] reset_counted = (reset_cycles > 5'd15) ? 5'd15 : reset_cycles;

    initial assume (!rst_n);

    always @(*) begin
        if (!rst_n) begin
            assume (!arrive);
            assume (!gclk);
        end
        if (rst_n && !rst_n_last)
            assume (reset_cycles >= 5'd{min_reset});

        assert (count == 4'd0 || {{1'b0, count}} + reset_counted <= 5'd15);
        if (rst_n && !rst_n_last)
            assert (count == 4'd0);
    end
`endif
"""
last = text.rindex("endmodule")
open(target, "w").write(text[:last] + checks + "\n" + text[last:])
PY
done

write_sby() {  # name mode depth file
    cat > $out/$1.sby <<SBY
[options]
mode $2
depth $3

[engines]
smtbmc yices

[script]
read_verilog -formal $4
prep -top beam_output

[files]
$4
SBY
}
write_sby prove prove 4 reset16.v
write_sby short bmc 20 reset14.v

cd $out
status=0
if sby -f prove.sby > prove.out 2>&1 && grep -q "DONE (PASS" prove.out; then
    echo "proof: count = 0 after every reset of at least 16 cycles: PASS (induction, depth 4)"
else
    grep -m 3 -e "Assert failed" -e "DONE" prove.out || tail -5 prove.out
    echo "proof: FAIL or undecided (build/formal/survivor97/prove.out)"
    status=1
fi
if sby -f short.sby > short.out 2>&1; then
    tail -5 short.out
    echo "bounded check with resets of 14 cycles: no counterexample, so the proof is not seen to be live"
    status=1
elif grep -q "DONE (FAIL" short.out; then
    echo "bounded check with resets of 14 cycles: fails in step $(grep -o 'failed assertion .* step [0-9]*' short.out | head -1 | grep -o '[0-9]*$' || echo '?'), as it must"
else
    tail -5 short.out
    echo "bounded check did not finish (build/formal/survivor97/short.out)"
    status=1
fi
if [ $status -eq 0 ]; then
    echo "SURVIVOR 97 PROOF PASS"
else
    echo "SURVIVOR 97 PROOF FAIL"
fi
exit $status
