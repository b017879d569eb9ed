#!/bin/bash
# Proof for mutant survivor 103 of the solver (runs/mutants.rst, "Proofs of the survivors").
#
# The mutant loads q_kind with n_kind at every edge of the solver's gated clock, where the
# solver loads it only with issue. The script copies rtl/solver.v, adds a shadow of the
# mutant's kind pipeline (q_kind, p0_kind, p1_kind) beside the real one, and proves by
# induction that the two agree wherever a kind is read: p1_kind is read only under
# p1_valid (p2_valid and the operation case), and in shift_code, whose value in S_SCALE does
# not depend on the kind. Every input of the solver is free except two:
#   covram_gnt equals covram_req, because the solver is port 0 of u_covram_arbiter, which
#     has fixed priority with port 0 highest;
#   scan_en is 0, as in functional operation.
# The gated clock becomes an enable (gate_on) of clk, which is what the latch-based gate
# gives. The supporting assertions are that each valid stage holds equal kinds in both
# pipelines, and that gate_on is high in every cycle that issues or has a stage valid.
# A bounded run without the grant assumption must find a counterexample, so that the proof
# is seen to depend on the priority of the arbiter.

set -euo pipefail
cd "$(dirname "$0")/.."
out=build/formal/survivor103
rm -rf $out && mkdir -p $out

# The argument needs every read of a kind; stop if the RTL has gained one
for pair in q_kind:3 p0_kind:3 p1_kind:5; do
    if [ "$(grep -o "\b${pair%:*}\b" rtl/solver.v | wc -l)" -ne "${pair#*:}" ]; then
        echo "solver.v: ${pair%:*} no longer appears ${pair#*:} times, so its reads must be looked at again"
        echo "SURVIVOR 103 PROOF FAIL"
        exit 1
    fi
done

# The grant assumption holds while the solver is port 0 of the fixed-priority arbiter
if ! grep -q "\.req({cov_covram_req, solver_covram_req})" rtl/beamformer.v \
        || ! grep -q "assign solver_covram_gnt = covram_gnt\[0\];" rtl/beamformer.v \
        || ! grep -q "fixed priority, port 0 highest" rtl/ram_arbiter.v; then
    echo "beamformer.v or ram_arbiter.v: the solver is no longer port 0 of a fixed-priority arbiter"
    echo "SURVIVOR 103 PROOF FAIL"
    exit 1
fi

for variant in prove free_grant; do
python3 - rtl/solver.v $out/solver_$variant.v $variant <<'PY'
import re, sys
source, target, variant = sys.argv[1:]
text = open(source).read()

def once(pattern, replacement, flags=0):
    global text
    text, count = re.subn(pattern, replacement, text, flags=flags)
    if count != 1:
        sys.exit(f"solver.v: '{pattern}' matched {count} times")

# the gated clock as an enable of clk
text, gated = re.subn(r"always @\(posedge gated_clk\) begin", "always @(posedge clk) if (gate_on) begin", text)
if gated == 0:
    sys.exit("solver.v: no block on gated_clk")

# grant from the fixed-priority arbiter
if variant == "prove":
    once(r"input  wire        covram_gnt,", "input  wire        covram_gnt_free,")
    once(r"\n(\s*)// clock gate for the datapath", r"\n\1wire covram_gnt = covram_req;\n\n\1// clock gate for the datapath")

checks = """
`ifdef FORMAL
    reg [2:0] mutant_q_kind;
    reg [2:0] mutant_p0_kind;
    reg [2:0] mutant_p1_kind;

    always @(posedge clk) if (gate_on) begin
        mutant_q_kind <= n_kind;
        mutant_p0_kind <= mutant_q_kind;
        mutant_p1_kind <= mutant_p0_kind;
    end

    wire [4:0] mutant_shift_code = (!scaling && mutant_p1_kind == K_RHS) ? fscale : escale;

    initial assume (!rst_n);

    always @(*) begin
        assume (!scan_en);
        assert (!q_valid || q_kind == mutant_q_kind);
        assert (!p0_valid || p0_kind == mutant_p0_kind);
        assert (!p1_valid || p1_kind == mutant_p1_kind);
        assert (!(p1_valid || scaling) || shift_code == mutant_shift_code);
        assert (!(issue || pipe_busy) || gate_on || !rst_n);
    end
`endif
"""
last = text.rindex("endmodule")
open(target, "w").write(text[:last] + checks + "\n" + text[last:])
PY
done
cp rtl/ihp/clock_gate.v $out/
echo "copies built: shadow of the mutant's kind pipeline added"

write_sby() {  # name mode depth file
    cat > $out/$1.sby <<SBY
[options]
mode $2
depth $3

[engines]
smtbmc yices

[script]
read_verilog -lib clock_gate.v
read_verilog -formal $4
prep -top solver
delete -output
opt_clean

[files]
$4
clock_gate.v
SBY
}
write_sby prove prove 8 solver_prove.v
write_sby free_grant bmc 20 solver_free_grant.v

cd $out
status=0
echo "proving that the mutant's kinds agree wherever a kind is read"
if timeout 600 sby -f prove.sby > prove.out 2>&1 && grep -q "DONE (PASS" prove.out; then
    echo "proof: kinds agree under p1_valid and in shift_code: PASS (induction, depth 8)"
else
    grep -m 3 -e "Assert failed" -e "DONE" prove.out || tail -5 prove.out
    echo "proof: FAIL or undecided (build/formal/survivor103/prove.out)"
    status=1
fi
if timeout 600 sby -f free_grant.sby > free_grant.out 2>&1; then
    tail -5 free_grant.out
    echo "bounded check with a free grant: no counterexample, so the proof is not seen to be live"
    status=1
elif grep -q "DONE (FAIL" free_grant.out; then
    echo "bounded check with a free grant: fails in step $(grep -o 'failed assertion .* step [0-9]*' free_grant.out | head -1 | grep -o '[0-9]*$' || echo '?'), as it must"
else
    tail -5 free_grant.out
    echo "bounded check did not finish (build/formal/survivor103/free_grant.out)"
    status=1
fi
if [ $status -eq 0 ]; then
    echo "SURVIVOR 103 PROOF PASS"
else
    echo "SURVIVOR 103 PROOF FAIL"
fi
exit $status
