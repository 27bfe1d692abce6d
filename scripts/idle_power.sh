#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# idle_power.sh : idle against workload standard-cell power
# -----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
build_dir=${BUILD_DIR:-build/dalkey_ddc}
power_db=${POWER_DB:-$build_dir/final/dalkey_ddc.odb}
out_dir=${OUT_DIR:-build/own_sim/power}
limit_pct=${LIMIT_PCT:-15}
annotation_min_pct=95
window_limit_ns=${WINDOW_LIMIT_NS:-0}
jobs=${SIM_JOBS:-3}
time_limit=${TIME_LIMIT:-3600}
export CELL_MODELS=$out_dir/cells.v
mkdir -p "$out_dir"

fail() {
    echo "FAIL idle_ratio: $*"
    echo "FAIL idle_ratio"
    exit 1
}

# =============================================================================
# Inputs
# =============================================================================

for tool in openroad yosys verilator timeout awk; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -s "$power_db" ]] || fail "missing $power_db"
for corner in SS TT; do
    spef_variable=POWER_SPEF_$corner
    spef=${!spef_variable:-}
    [[ -z "$spef" || -s "$spef" ]] || fail "missing $spef"
done
echo "database $power_db"

NETLIST_DB=$power_db NETLIST=$out_dir/netlist.v timeout "$time_limit" \
    openroad -no_init -no_splash -exit scripts/sim_netlist.tcl > "$out_dir/netlist.log" 2>&1
[[ -s "$out_dir/netlist.v" ]] || fail "no netlist written (log $out_dir/netlist.log)"
timeout "$time_limit" yosys -q -l "$out_dir/cells.log" -c scripts/cell_models.tcl > /dev/null 2>&1 ||
    fail "cell models not written (log $out_dir/cells.log)"

# =============================================================================
# Build
# =============================================================================

# Verilator 5.046 stops with an internal error in V3Localize when it traces
# any signal of the testbench module, and its gate optimization takes part in
# that fault. Tracing is therefore limited to the lines that instantiate the
# design, and the gate optimization is off. The window module's real-valued
# bounds stay out too, by their lines alone: OpenROAD's read_vcd stops on a
# real value change ("stoll", run C17), and the whole file off traced nothing
# of the design (run C18).
bench=tb/dalkey_ddc_tb.sv
dut_lines=$(awk '/^ *dalkey_ddc +dut *\(/ {first = NR} first && /^ *\);/ {print first "-" NR; exit}' "$bench")
[[ -n "$dut_lines" ]] || fail "no instance dut of dalkey_ddc found in $bench"
real_lines=$(awk '/^ *real +/ {if (!first) first = NR; last = NR} END {if (first) print first "-" last}' tb/power_window_tb.sv)
[[ -n "$real_lines" ]] || fail "no real declarations found in tb/power_window_tb.sv"
{
    echo '`verilator_config'
    echo "tracing_off -file \"tb/dalkey_ddc_tb_pkg.sv\""
    echo "tracing_off -file \"$bench\" -lines 1-$((${dut_lines%-*} - 1))"
    echo "tracing_off -file \"$bench\" -lines $((${dut_lines#*-} + 1))-1000000"
    echo "tracing_off -file \"tb/power_window_tb.sv\" -lines $real_lines"
} > "$out_dir/trace.vlt"

sources=("$out_dir/trace.vlt" tb/dalkey_ddc_tb_pkg.sv "$bench" tb/power_window_tb.sv
         "$out_dir/netlist.v" "$CELL_MODELS" tb/models/*.sv)
build_command=(verilator --binary --timing --trace --trace-underscore -fno-gate -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
    --x-assign unique --x-initial unique --top-module power_window_tb --build-jobs "$jobs"
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$out_dir/obj" -o power_window "${sources[@]}")

# The build takes tens of minutes, so it is skipped when its inputs are unchanged
stamp=$({ echo "${build_command[*]}"; cat "${sources[@]}"; } | sha256sum | cut -c1-16)
start=$SECONDS
if [[ -x "$out_dir/obj/power_window" && "$(cat "$out_dir/obj/stamp" 2>/dev/null)" == "$stamp" ]]; then
    echo "build unchanged, kept"
else
    rm -rf "$out_dir/obj"
    timeout "$time_limit" "${build_command[@]}" > "$out_dir/build.log" 2>&1
    status=$?
    [[ $status -eq 124 ]] && fail "Verilator build timed out after $time_limit s"
    [[ $status -ne 0 || ! -x "$out_dir/obj/power_window" ]] &&
        { grep -E "%Error" "$out_dir/build.log" | head -n 10; fail "Verilator build failed (log $out_dir/build.log)"; }
    echo "$stamp" > "$out_dir/obj/stamp"
fi
echo "build $((SECONDS - start)) s"

# =============================================================================
# Testbench runs on the netlist
# =============================================================================

# Every flop starts with QN high. The testbench takes a stream beat that is
# offered in the first cycles of the power-up reset, so a random start can fail
# it before the design has been reset.
simulate() {
    local name=$1
    shift
    timeout "$time_limit" "$out_dir/obj/power_window" +test="$name" "$@" \
        +verilator+rand+reset+1 > "$out_dir/$name${window:+_window}.log" 2>&1
    echo $? > "$out_dir/$name${window:+_window}.status"
}

figure() {
    awk -v key="$2" '$1 == "FIGURE" && $2 == key {print $3}' "$out_dir/$1.log" | tail -n 1
}

# whole runs, for the verdict and the window of each
start=$SECONDS
window=""
simulate idle &
simulate workload &
wait
for run in idle workload; do
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out_dir/$run.log" | head -n 1)
    echo "run $run on the netlist: ${verdict:-no verdict} (status $(cat "$out_dir/$run.status"))"
done
echo "whole runs $((SECONDS - start)) s"

declare -A from to
for run in idle workload; do
    from[$run]=$(figure $run ${run}_start_ns)
    to[$run]=$(figure $run ${run}_end_ns)
    [[ -n "${from[$run]}" && -n "${to[$run]}" ]] || fail "run $run printed no window (log $out_dir/$run.log)"
    if awk -v a="${from[$run]}" -v b="${to[$run]}" -v m="$window_limit_ns" 'BEGIN {exit !(m > 0 && b - a > m)}'; then
        to[$run]=$(awk -v a="${from[$run]}" -v m="$window_limit_ns" 'BEGIN {printf "%.1f", a + m}')
    fi
    echo "window $run ${from[$run]} to ${to[$run]} ns"
done

# the same runs again, stopped at the end of their window
start=$SECONDS
window=1
for run in idle workload; do
    simulate $run +window_from_ns="${from[$run]}" +window_to_ns="${to[$run]}" +vcd="$out_dir/$run.vcd" &
done
wait
for run in idle workload; do
    grep -q "^WINDOW " "$out_dir/${run}_window.log" && [[ -s "$out_dir/$run.vcd" ]] ||
        fail "no activity dumped for $run (log $out_dir/${run}_window.log)"
    [[ "$(figure ${run}_window ${run}_start_ns)" == "${from[$run]}" ]] ||
        fail "the $run window moved between the two runs (logs $out_dir/$run*.log)"
    echo "activity $run: $(du -h "$out_dir/$run.vcd" | cut -f1)"
done
echo "window runs $((SECONDS - start)) s"

# =============================================================================
# Power per corner
# =============================================================================

start=$SECONDS
for corner in SS TT; do
    spef_variable=POWER_SPEF_$corner
    for run in idle workload; do
        POWER_CORNER=$corner POWER_DB=$power_db POWER_SPEF=${!spef_variable:-} \
            ACTIVITY_VCD=$out_dir/$run.vcd VCD_SCOPE=power_window_tb/bench/dut \
            POWER_REPORT=$out_dir/power_${corner}_$run.rpt timeout "$time_limit" \
            openroad -no_init -no_splash -exit scripts/idle_power.tcl > "$out_dir/power_${corner}_$run.log" 2>&1 &
    done
    wait
done
echo "power $((SECONDS - start)) s"

value() {
    awk -v key="$2" '$1 == "POWER" {for (i = 2; i < NF; i++) if ($i == key) print $(i + 1)}' \
        "$out_dir/power_$1.log"
}

# Share of the design's pins that take their activity from the simulation
annotated() {
    awk '$1 == "vcd" {vcd = $2} $1 == "unannotated" {missing = $2}
         END {if (vcd + missing > 0) printf "%.1f", 100 * vcd / (vcd + missing)}' "$out_dir/power_$1.annotation"
}

failures=0
printf "%-6s %10s %14s %14s %8s %9s\n" corner "idle (mW)" "idle leakage" "workload (mW)" ratio limit
for corner in SS TT; do
    idle=$(value ${corner}_idle cells_mw)
    load=$(value ${corner}_workload cells_mw)
    leakage=$(value ${corner}_idle leakage_mw)
    if [[ -z "$idle" || -z "$load" ]]; then
        grep -E "^(FAIL|\[ERROR|Error)" "$out_dir/power_${corner}_idle.log" "$out_dir/power_${corner}_workload.log"
        fail "no power figure at $corner (logs $out_dir/power_${corner}_*.log)"
    fi
    ratio=$(awk -v i="$idle" -v l="$load" 'BEGIN {printf "%.2f", 100 * i / l}')
    judged=$([[ $corner == SS ]] && echo "$limit_pct%" || echo reported)
    printf "%-6s %10s %14s %14s %7s%% %9s\n" "$corner" "$idle" "$leakage" "$load" "$ratio" "$judged"
    if [[ $corner == SS ]] && awk -v r="$ratio" -v m="$limit_pct" 'BEGIN {exit !(r > m)}'; then
        echo "FAIL idle_ratio: idle power is $ratio% of the workload's at SS, above $limit_pct%"
        failures=$((failures + 1))
    fi
done
for run in idle workload; do
    share=$(annotated SS_$run)
    echo "pins annotated from the $run run: ${share:-none}%"
    if ! awk -v s="${share:-0}" -v m="$annotation_min_pct" 'BEGIN {exit !(s >= m)}'; then
        echo "FAIL idle_ratio: the $run activity covers ${share:-0}% of the pins, below $annotation_min_pct%"
        failures=$((failures + 1))
    fi
done
echo "parasitics: $(awk '$1 == "POWER" {sub(/.* parasitics /, ""); print}' "$out_dir/power_SS_idle.log")"

# The activity is trusted only from runs that pass on the netlist
for run in idle workload; do
    if ! grep -q "^BENCH PASS" "$out_dir/$run.log"; then
        echo "FAIL idle_ratio: run $run does not pass on the netlist (log $out_dir/$run.log)"
        failures=$((failures + 1))
    fi
done

[[ $failures -eq 0 ]] || { echo "FAIL idle_ratio"; exit 1; }
echo "PASS idle_ratio"
