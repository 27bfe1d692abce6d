#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# agc_mutant_equiv.sh : sequential equivalence of agc against one mutation
# -----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
survivor='s/partial_valid <= in_valid || quadrature_pending;/partial_valid <= !in_valid || quadrature_pending;/'
mutation=$survivor
if [[ "${1:-}" == "--mutation" ]]; then
    mutation=${2:?--mutation needs a sed expression}
    shift 2
fi
out_dir=${1:-${OUT_DIR:-build/dalkey_ddc/checks/agc_equiv}}
time_limit=${TIME_LIMIT:-1800}
max_steps=${MAX_STEPS:-8}
trace_steps=${TRACE_STEPS:-12}
mkdir -p "$out_dir/mutant"
out_dir=$(cd "$out_dir" && pwd)
root=$(pwd)

fail() {
    echo "FAIL agc_mutant_equiv: $*"
    echo "FAIL agc_mutant_equiv"
    exit 1
}

# =============================================================================
# Tools and sources
# =============================================================================

for tool in yosys sed diff timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
yosys -V
yosys -q -p "help read_slang" >/dev/null 2>&1 || fail "yosys has no read_slang"
for source in rtl/ddc_pkg.sv rtl/agc.sv; do
    [[ -f "$source" ]] || fail "missing source $source"
done

# =============================================================================
# Mutant
# =============================================================================

sed -e "$mutation" rtl/agc.sv > "$out_dir/mutant/agc.sv" || fail "sed rejected the mutation"
removed=$(diff rtl/agc.sv "$out_dir/mutant/agc.sv" | grep -c '^<')
added=$(diff rtl/agc.sv "$out_dir/mutant/agc.sv" | grep -c '^>')
[[ $removed -eq 1 && $added -eq 1 ]] ||
    fail "the mutation must change exactly one line of rtl/agc.sv ($removed removed, $added added)"
diff rtl/agc.sv "$out_dir/mutant/agc.sv" | sed -n '1,4p'

# =============================================================================
# Equivalence model
# =============================================================================

# The valid bits of the gain multiply and square stages are left unmatched,
# because the survivor changes them in cycles whose quadrature flag is low.
# Every other register and every output port is compared bit by bit.
printf '%s\n' partial_valid scaled_valid result_valid square_partial_valid square_valid \
    > "$out_dir/unmatched.txt"

# Each compare point becomes an assertion, and both copies read the original's
# value there. That is exact while every point agrees, so a proof that every
# point always agrees covers the ports.
cat > "$out_dir/equiv_assert.v" <<'EOF'
module \$equiv (input A, input B, output Y);
  assign Y = A;
  always @* assert (A == B);
endmodule
EOF

cat > "$out_dir/model.ys" <<EOF
read_slang $root/rtl/ddc_pkg.sv $root/rtl/agc.sv --top agc
proc
opt_clean
rename agc gold
design -stash gold

read_slang $root/rtl/ddc_pkg.sv $out_dir/mutant/agc.sv --top agc
proc
opt_clean
rename agc gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $out_dir/unmatched.txt gold gate equiv
hierarchy -top equiv
select -assert-count 4 o:*
select -assert-count 4 t:\$equiv %co1 o:* %i
design -save merged

read_verilog -formal $out_dir/equiv_assert.v
design -stash equiv_assert
design -load merged
techmap -autoproc -map %equiv_assert
chformal -lower
opt_clean
select -assert-none t:\$equiv
tee -o $out_dir/points.txt select -count t:\$assert
select -write $out_dir/registers.txt t:\$dff %x:+[Q] t:\$dff %d
write_rtlil $out_dir/merged.il
EOF

timeout "$time_limit" yosys -q -l "$out_dir/model.log" "$out_dir/model.ys" >/dev/null 2>&1
status=$?
[[ $status -eq 124 ]] && fail "model build timed out after $time_limit s"
[[ $status -ne 0 ]] && { grep -m 3 ERROR "$out_dir/model.log"; fail "model build failed (log $out_dir/model.log)"; }
[[ -s "$out_dir/registers.txt" ]] || fail "no register list in $out_dir/registers.txt"
echo "compared points: $(grep -o '^[0-9]*' "$out_dir/points.txt")"

# =============================================================================
# Proof
# =============================================================================

# Both copies start from one common state, otherwise arbitrary, and no reset
# is assumed. Each register of the mutant is tied to its original at step 1.
initial=()
while read -r name; do
    name=${name#equiv/}
    [[ "$name" == *_gold ]] || continue
    base=${name%_gold}
    grep -qxF "equiv/${base}_gate" "$out_dir/registers.txt" || fail "register $base has no mutant counterpart"
    initial+=(-set-init "${base}_gold" "${base}_gate")
done < "$out_dir/registers.txt"
[[ ${#initial[@]} -gt 0 ]] || fail "no register pairs found"
echo "register pairs: $(( ${#initial[@]} / 3 ))"

cat > "$out_dir/proof.ys" <<EOF
read_rtlil $out_dir/merged.il
hierarchy -top equiv
sat -verify -prove-asserts -tempinduct -maxsteps $max_steps -timeout 600 ${initial[*]} equiv
EOF

start=$(date +%s)
timeout "$time_limit" yosys -q -l "$out_dir/proof.log" "$out_dir/proof.ys" >/dev/null 2>&1
status=$?
echo "proof time: $(( $(date +%s) - start )) s"
grep -E "^(Base case|Induction step|ERROR)" "$out_dir/proof.log" | head -n 20

if [[ $status -eq 0 ]] && grep -q "Induction step proven: SUCCESS!" "$out_dir/proof.log"; then
    echo "PASS agc_mutant_equiv: every port and the saved context word match for every input sequence"
    exit 0
fi
[[ $status -eq 124 ]] && fail "proof timed out after $time_limit s"
grep -q "model found for base case: FAIL" "$out_dir/proof.log" ||
    fail "proof undecided (log $out_dir/proof.log)"
grep -E "^\[base case [0-9]+\]" "$out_dir/proof.log" | tail -n 1 | sed 's/ Solving.*//; s/$/ has a differing compare point/'

# =============================================================================
# Shortest difference at the ports
# =============================================================================

# A failed compare point can be internal, so the ports are searched again on
# separate copies from the all-zero state with reset in the first cycle.
cat > "$out_dir/trace.ys" <<EOF
read_slang $root/rtl/ddc_pkg.sv $root/rtl/agc.sv --top agc
proc
opt_clean
rename agc gold
design -stash gold

read_slang $root/rtl/ddc_pkg.sv $out_dir/mutant/agc.sv --top agc
proc
opt_clean
rename agc gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -tempinduct -tempinduct-baseonly -prove trigger 0 -maxsteps $trace_steps -timeout 300 -set-init-zero -set-at 1 in_reset 1 -show-inputs -show-outputs miter
EOF

timeout "$time_limit" yosys -q -l "$out_dir/trace.log" "$out_dir/trace.ys" >/dev/null 2>&1
if grep -q "model found for base case: FAIL" "$out_dir/trace.log"; then
    grep -E "^\[base case [0-9]+\]" "$out_dir/trace.log" | tail -n 1 | sed 's/ Solving.*//; s/$/ shows the first port difference/'
    awk '
        $1 ~ /^[0-9]+$/ { value[$1, substr($2, 2)] = $NF; if ($1 > last) last = $1 }
        $1 ~ /^[0-9]+$/ && $2 ~ /^\\gold_/ { port[substr($2, 7)] = 1 }
        END {
            for (name in port)
                if (value[last, "gold_" name] != value[last, "gate_" name])
                    differing = differing " " name
            printf "%-6s %-6s %-9s %-7s %-13s %s\n", "step", "reset", "in_valid", "in_net", "context_load", "differing ports"
            for (step = 1; step <= last; step++)
                printf "%-6s %-6s %-9s %-7s %-13s %s\n", step, value[step, "in_reset"], value[step, "in_in_valid"], value[step, "in_in_net"],
                    value[step, "in_context_load"], step == last ? differing : ""
            split(differing, names, " ")
            for (i in names)
                printf "step %d %s: original %s, mutant %s\n", last, names[i],
                    value[last, "gold_" names[i]], value[last, "gate_" names[i]]
        }' "$out_dir/trace.log"
    fail "not equivalent, the ports differ (trace in $out_dir/trace.log)"
fi
fail "a compare point differs, and no port difference was found within $trace_steps steps (log $out_dir/proof.log)"
