#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# switch_time.sh : Icarus run of the context switch time check
# -----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
out_dir=${OUT_DIR:-build/own_sim/switch_time}
time_limit=${TIME_LIMIT:-600}
mkdir -p "$out_dir"

fail() {
    echo "FAIL switch_time: $*"
    echo "FAIL switch_time"
    exit 1
}

# =============================================================================
# Tools and sources
# =============================================================================

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
iverilog -V 2>&1 | head -n 1

if [[ -z "${RTL_FILES:-}" ]]; then
    RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
        fail "cannot read the source list of design.json"
fi
sources=($RTL_FILES tb/models/*.sv tb/dalkey_ddc_tb_pkg.sv tb/switch_time_tb.sv)
for source in "${sources[@]}"; do
    [[ -f "$source" ]] || fail "missing source $source"
done

# =============================================================================
# Compile
# =============================================================================

# Icarus reports every constant select inside always_* with a "sorry" line.
# These only widen the sensitivity list, so they are kept out of the summary.
rm -f "$out_dir/switch_time.vvp" "$out_dir/run.log"
timeout "$time_limit" iverilog -g2012 -o "$out_dir/switch_time.vvp" -s switch_time_tb "${sources[@]}" \
    > "$out_dir/compile.log" 2>&1
status=$?
if [[ $status -ne 0 || ! -s "$out_dir/switch_time.vvp" ]]; then
    grep -v "sorry: constant selects" "$out_dir/compile.log" | head -n 12
    [[ $status -eq 124 ]] && fail "compile timed out after $time_limit s"
    fail "the RTL does not compile in Icarus Verilog (status $status, log $out_dir/compile.log)"
fi

# =============================================================================
# Run
# =============================================================================

timeout "$time_limit" vvp -n "$out_dir/switch_time.vvp" > "$out_dir/run.log" 2>&1
status=$?
errors=$(grep -c "^ERROR" "$out_dir/run.log")
grep -m 10 "^ERROR" "$out_dir/run.log"
[[ $errors -gt 10 ]] && echo "... $((errors - 10)) more errors in $out_dir/run.log"
grep -E "^SCENARIO|^SWITCH TIME|SWITCH_TIME_MAX" "$out_dir/run.log"
[[ $status -eq 124 ]] && fail "simulation timed out after $time_limit s (log $out_dir/run.log)"
[[ $status -ne 0 ]] && fail "simulation ended with status $status (log $out_dir/run.log)"

scenarios=$(grep -c "^SCENARIO " "$out_dir/run.log")
[[ $scenarios -eq 4 ]] || fail "$scenarios of 4 scenario lines in $out_dir/run.log"
verdict=$(grep -E "^SWITCH TIME (PASS|FAIL)" "$out_dir/run.log" | tail -n 1)
if [[ "$verdict" != "SWITCH TIME PASS" ]]; then
    fail "${verdict:-no verdict from the testbench}"
fi
echo "PASS switch_time"
