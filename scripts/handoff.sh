#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# handoff.sh : integration package from the signed-off database
# -----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
design=dalkey_ddc
level=${HANDOFF_LEVEL:?HANDOFF_LEVEL is not set}
build_dir=${BUILD_DIR:?BUILD_DIR is not set}
sdc_dir=${SDC_DIR:?SDC_DIR is not set}
signoff_report=${SIGNOFF_REPORT:?SIGNOFF_REPORT is not set}
run=${HANDOFF_RUN:?HANDOFF_RUN is not set}
final_dir=$build_dir/final
views_dir=$build_dir/views
checks_dir=$build_dir/checks
out_dir=$build_dir/handoff
staging=$out_dir.new

# A failed run leaves no package behind, so an old one is never taken for it
rm -rf "$out_dir" "$staging"

fail() {
    echo "FAIL handoff: $*"
    rm -rf "$staging"
    exit 1
}

need() {
    local file
    for file in "$@"; do
        [[ -s "$file" ]] || fail "missing $file"
    done
}

# A view or report older than its source was not made from it
fresh() {
    local source=$1 file
    shift
    for file in "$@"; do
        [[ "$file" -nt "$source" ]] || fail "$file is older than $source, so it was not made from it"
    done
}

# =============================================================================
# Inputs
# =============================================================================

for tool in git python3 sha256sum awk; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

corners=(SS TT FF)
libraries=()
for corner in "${corners[@]}"; do
    libraries+=("$views_dir/${design}_$corner.lib" "$views_dir/${design}_${corner}_shift.lib")
done
need "$final_dir/$design".{odb,gds,def,spef,v} "$views_dir/$design.lef" "$views_dir/$design.v" \
    "$views_dir/${design}_physical.v" "${libraries[@]}" "$sdc_dir/func.sdc" "$sdc_dir/shift.sdc" \
    "$views_dir/inputs.sha" "$signoff_report" "$checks_dir/own_checks.log"
echo "level $level, database $final_dir/$design.odb"

# The views' stamp holds the hash of the database that they were made from
database_hash=$(sha256sum "$final_dir/$design.odb" | cut -d' ' -f1)
grep -qxF "$database_hash  $final_dir/$design.odb" "$views_dir/inputs.sha" ||
    fail "the views in $views_dir were made from another database, run make views"
fresh "$views_dir/inputs.sha" "$views_dir/$design.lef" "$views_dir/$design.v" "$views_dir/${design}_physical.v" \
    "${libraries[@]}"

# Integration times the scan ports from these views at shift speed too, so a
# view that leaves one of them without an arc is not handed over
for library in "${libraries[@]}"; do
    untimed=$(awk '/^ *pin\("/ {match($0, /"[^"]*"/); pin = substr($0, RSTART + 1, RLENGTH - 2); arcs[pin] += 0}
                   /timing\(\)/ && pin != "" {arcs[pin]++}
                   END {for (pin in arcs) if (pin ~ /^scan_(in|out)\[/ && arcs[pin] == 0) print pin}' "$library" |
              sort -V | xargs)
    [[ -z "$untimed" ]] || fail "$library has no timing arc on $untimed"
done

mkdir -p "$staging"/{layout,netlist,parasitics,views,constraints,reports/sessions,reports/power,reports/scan}

# =============================================================================
# Sign-off summary
# =============================================================================

# The report lists the hash of every file that sign-off read, so a database,
# constraint or source changed since then stops the package here
python3 - "$signoff_report" "$staging/reports/signoff_summary.txt" "$level" <<'EOF' || fail "$signoff_report rejected"
import hashlib
import json
import os
import sys

path, summary, level = sys.argv[1:4]
try:
    report = json.load(open(path))
    verdict, checks, inputs = report["verdict"], report["checks"], report["inputs"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL handoff: cannot read {path}: {error}")
if not checks or not inputs:
    sys.exit(f"FAIL handoff: {path} lists no checks or no inputs")
if report.get("name") != level:
    sys.exit(f"FAIL handoff: {path} is the report of level {report.get('name')}, not {level}")

changed = []
for name, digest in sorted(inputs.items()):
    if not os.path.isfile(name):
        changed.append(f"{name} (missing)")
        continue
    hash = hashlib.sha256()
    with open(name, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash.update(block)
    if hash.hexdigest() != digest:
        changed.append(name)
if changed:
    print("FAIL handoff: changed since sign-off: " + ", ".join(changed))
    sys.exit(1)

with open(summary, "w") as out:
    out.write(f"sign-off report  {path}\n")
    out.write(f"level            {report.get('name', '?')}\n")
    out.write(f"verdict          SIGNOFF {verdict}\n")
    out.write(f"release          {'yes' if report.get('release') else 'no'}\n")
    out.write(f"not run          {', '.join(report.get('not_run') or []) or 'none'}\n")
    out.write(f"inputs           {len(inputs)} files, every hash equal to the present file\n\n")
    out.write(f"{'check':<14} {'status':<8} note\n")
    for name, check in checks.items():
        status = check.get("status", "missing")
        notes = check.get("notes") or []
        note = notes[0] if status != "pass" and notes else ""
        if len(note) > 100:
            note = note[:97] + "..."
        out.write(f"{name:<14} {status:<8} {note}\n")
        for item in check.get("items") or []:
            if item.get("status") not in ("pass", "n/a"):
                out.write(f"{'':<14} {item.get('status', '?'):<8} {item.get('name', '?')}: {item.get('text', '')}\n")
print(f"sign-off SIGNOFF {verdict}, {len(checks)} checks")
EOF

# =============================================================================
# Layout, netlists and parasitics
# =============================================================================

cp "$final_dir/$design.gds" "$final_dir/$design.def" "$staging/layout/"
cp "$views_dir/$design.v" "$views_dir/${design}_physical.v" "$staging/netlist/"
cp "$final_dir/$design.spef" "$staging/parasitics/"
cp "$views_dir/$design.lef" "${libraries[@]}" "$staging/views/"
cp "$views_dir/inputs.sha" "$staging/views/sources.sha256"

# =============================================================================
# Constraints
# =============================================================================

# Every file that an SDC sources goes with it, and in turn what that sources
queue=("$sdc_dir/func.sdc" "$sdc_dir/shift.sdc")
sources=()
while [[ ${#queue[@]} -gt 0 ]]; do
    file=${queue[0]}
    queue=("${queue[@]:1}")
    [[ " ${sources[*]} " == *" $file "* ]] && continue
    need "$file"
    sources+=("$file")
    while read -r sourced; do
        queue+=("$sourced")
    done < <(awk '$1 == "source" {print $2}' "$file")
done
cp "${sources[@]}" "$staging/constraints/"
echo "constraints ${sources[*]}"

# Global variables that the constraints read. A variable that is not
# described below stops the package, so that the note stays complete.
declare -A described=(
    [clock_tree_built]="1 after clock tree synthesis: every clock is propagated, and at_mean_arrival gives each port delay the -reference_pin of the register nearest the clock's mean arrival. 0 or unset: ideal clocks and port delays against the clock alone, for use before the tree only."
)
variables=$(grep -ohP '(?<![\w:])(?<!namespace eval )::[A-Za-z_]\w*(?![\w:])' "${sources[@]}" | sed 's/^:://' | sort -u)
[[ -n "$variables" ]] || fail "no global variable found in ${sources[*]}"
{
    echo "Constraints of the two modes of level $level as its sign-off read them: func.sdc (functional)"
    echo "and shift.sdc (scan shift at 100 MHz). They source ${sources[*]:2} by the path given"
    echo "there, and a copy of each sourced file is in this folder."
    echo
    echo "Tcl variables to set before read_sdc:"
    echo
    for variable in $variables; do
        [[ -n "${described[$variable]:-}" ]] || fail "::$variable is read by the constraints but not described"
        echo "::$variable"
        echo "${described[$variable]}" | fold -s -w 76 | sed 's/ *$//; s/^/    /'
        echo
    done
    echo "The routed netlist is timed with ::clock_tree_built 1. The mean clock arrival is measured when"
    echo "the SDC is read, so the corner's Liberty, the netlist and the SPEF must be loaded first, one"
    echo "corner and mode a session. Sign-off and the Liberty views read them in that order. Times are"
    echo "in ps and capacitances in fF, the units of the ASAP7 Liberty files."
} > "$staging/constraints/variables.txt"

# =============================================================================
# Acceptance reports
# =============================================================================

# own_checks.log holds each own check's output after make's echo of its
# command line, in the order of the level's own checks in the Makefile
reports=(scan_shift four_state_reset clock_tree lane_timing idle_power vt_mix floorplan reset_sync switch_time)
declare -A scripts=(
    [scan_shift]=scan_shift.sh          [four_state_reset]=four_state_reset.sh
    [clock_tree]=check_clock_tree.tcl   [lane_timing]=check_lane_timing.tcl
    [idle_power]=idle_power.sh          [vt_mix]=check_vt_mix.tcl
    [floorplan]=check_floorplan.tcl     [reset_sync]=check_reset_sync.tcl
    [switch_time]=switch_time.sh
)
declare -A verdicts=(
    [scan_shift]='^(PASS|FAIL) scan_shift$'
    [four_state_reset]='^(PASS|FAIL) four_state_reset$'
    [clock_tree]='^(PASS|FAIL) check_clock_tree\b'
    [lane_timing]='^(PASS|FAIL) check_lane_timing\b'
    [idle_power]='^(PASS|FAIL) idle_ratio$'
    [vt_mix]='^(PASS|FAIL) check_vt_mix$'
    [floorplan]='^[0-9]+ passed, [0-9]+ failed$'
    [reset_sync]='^(PASS|FAIL) check_reset_sync$'
    [switch_time]='^(PASS|FAIL) switch_time$'
)
# Lines that each report must hold, as patterns for the start of a line
declare -A rows=(
    [scan_shift]='SCAN SHIFT (PASS|FAIL)'
    [four_state_reset]='FOUR STATE (PASS|FAIL)'
    [clock_tree]='core_clk insertion;core_clk skew;fclk_a insertion;fclk_a spread;fclk_b insertion;fclk_b spread'
    [lane_timing]='lane_a rise setup;lane_a rise hold;lane_a fall setup;lane_a fall hold;lane_b rise setup;lane_b rise hold;lane_b fall setup;lane_b fall hold'
    [idle_power]='SS ;TT ;pins annotated from the idle run;pins annotated from the workload run'
    [vt_mix]='SLVT:'
    [floorplan]='(PASS|FAIL) utilization;(PASS|FAIL) pin_sides;(PASS|FAIL) scan_flops;(PASS|FAIL) chain_links'
    [reset_sync]='reset_sync instances:;asynchronous stages:;violations:'
    [switch_time]='SCENARIO full_slice;SCENARIO core_reset;SWITCH TIME (PASS|FAIL)'
)
failing='^FAIL| [1-9][0-9]* failed$'

fresh "$final_dir/$design.odb" "$checks_dir/own_checks.log"
awk -v dir="$staging/reports" '
    function open_section(line) {
        match(line, /scripts\/[a-z_]+\.(sh|tcl)/)
        name = substr(line, RSTART + 8, RLENGTH - 8)
        if (name in seen) {print "twice " name; exit 1}
        seen[name] = 1
        out = dir "/" name ".section"
    }
    /^make\[[0-9]+\]: (Entering|Leaving) directory/ {next}
    pending {pending = 0; open_section($0); next}
    /^([A-Z_]+=("[^"]*"|[^ ]*) +)*((timeout [0-9]+ +)?(openroad|yosys) [^ ]*( -[a-z_]+)* +)?scripts\/[a-z_]+\.(sh|tcl)( |$)/ {open_section($0); next}
    /^([A-Z_]+=[^ ]* +)+\\$/ {pending = 1; next}
    out != "" {print > out}
' "$checks_dir/own_checks.log" || fail "own_checks.log holds one check twice"

failed_checks=()
for report in "${reports[@]}"; do
    section=$staging/reports/${scripts[$report]}.section
    [[ -s "$section" ]] || fail "no output of scripts/${scripts[$report]} in $checks_dir/own_checks.log"
    mv "$section" "$staging/reports/$report.log"
    verdict=$(grep -E "${verdicts[$report]}" "$staging/reports/$report.log" | tail -n 1)
    [[ -n "$verdict" ]] || fail "the $report report in $checks_dir/own_checks.log ends without its verdict"
    IFS=';' read -ra needed <<< "${rows[$report]}"
    for row in "${needed[@]}"; do
        grep -qE "^$row" "$staging/reports/$report.log" ||
            fail "the $report report in $checks_dir/own_checks.log has no line \"$row\""
    done
    [[ "$verdict" =~ $failing ]] && failed_checks+=("$report")
    printf "%-18s %s\n" "$report" "$verdict" >> "$staging/reports/own_checks_summary.txt"
done

# A check added to OWN_CHECKS later is packaged too, unjudged here
for section in "$staging"/reports/*.section; do
    [[ -e "$section" ]] || continue
    report=$(basename "$section" .section)
    report=${report%.*}
    mv "$section" "$staging/reports/$report.log"
    printf "%-18s %s\n" "$report" "$(grep -E '^(PASS|FAIL)' "$staging/reports/$report.log" | tail -n 1)" \
        >> "$staging/reports/own_checks_summary.txt"
done

# Session logs of the timing checks, one per corner and mode
sessions=()
for corner in "${corners[@]}"; do
    sessions+=("$checks_dir/lane_timing_${corner}_func.log")
    for mode in func shift; do
        sessions+=("$checks_dir/clock_tree_${corner}_$mode.log")
    done
done
need "${sessions[@]}"
fresh "$final_dir/$design.odb" "${sessions[@]}"
cp "${sessions[@]}" "$staging/reports/sessions/"

# Power of both activity runs at SS and TT, and the runs that gave the activity
power=("$checks_dir/power/idle.log" "$checks_dir/power/workload.log"
       "$checks_dir/power/idle_window.log" "$checks_dir/power/workload_window.log")
for corner in SS TT; do
    for run_name in idle workload; do
        power+=("$checks_dir/power/power_${corner}_$run_name".{rpt,log,annotation})
    done
done
need "${power[@]}"
fresh "$final_dir/$design.odb" "${power[@]}"
cp "${power[@]}" "$staging/reports/power/"

scan=("$checks_dir/scan/chain_table.txt" "$checks_dir/scan/chains.log" "$checks_dir/scan/run.log")
need "${scan[@]}"
fresh "$final_dir/$design.odb" "${scan[@]}"
cp "${scan[@]}" "$staging/reports/scan/"

# =============================================================================
# Manifest
# =============================================================================

commit=$(git rev-parse HEAD 2>/dev/null) || fail "not a git checkout"
changes=$(git status --porcelain | wc -l)
tree=$([[ $changes -eq 0 ]] && echo clean || echo "dirty ($changes paths with uncommitted changes)")
manifest=$staging/MANIFEST.txt
{
    printf "%-10s %s\n" design "$design" level "$level" run "$run" date "$(date -u +%Y-%m-%dT%H:%M:%SZ)" \
        host "$(hostname)" \
        commit "$commit" tree "$tree" database "$database_hash  $final_dir/$design.odb" \
        signoff "$(awk '$1 == "verdict" {print $2, $3}' "$staging/reports/signoff_summary.txt")"
    echo
    printf "%-64s %12s  %s\n" sha256 bytes file
    (cd "$staging" && find . -type f ! -name MANIFEST.txt -printf '%P\n' | sort | while read -r file; do
        printf "%-64s %12d  %s\n" "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
    done)
} > "$manifest" || fail "manifest not written"
files=$(($(wc -l < "$manifest") - 11))

# The package must hold the level's signed-off layout, netlists, parasitics
# and constraints, and views written from them
python3 scripts/check_handoff.py "$staging" "$signoff_report" "$build_dir" "$sdc_dir" ||
    fail "the package does not hold what level $level signed off"

mv "$staging" "$out_dir" || fail "cannot move $staging to $out_dir"
echo "run $run, commit ${commit:0:12}, tree $tree"
cat "$out_dir/reports/own_checks_summary.txt"
if [[ ${#failed_checks[@]} -gt 0 ]]; then
    echo "note: own checks failing in this package: ${failed_checks[*]}"
fi
echo "wrote $out_dir: $files files, $(du -sh "$out_dir" | cut -f1)"
