#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_handoff.py : package against the level's signed-off products
# -----------------------------------------------------------------------------
import hashlib
import json
import re
import sys
from pathlib import Path

DESIGN = "dalkey_ddc"
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^ ([A-Za-z][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][\w$]*) +\([.)]")

failures = []


def result(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures.append(name)


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def instances(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and not PHYSICAL_MASTERS.match(match.group(1)):
                cells[match.group(2)] = match.group(1)
    return cells


def same_file(name, packaged, reference, expected):
    if not packaged.is_file():
        result(name, False, f"{packaged} is missing")
    elif expected is None:
        result(name, False, f"no reference hash for {reference}")
    else:
        found = digest(packaged)
        result(name, found == expected, f"{packaged.name} {found[:12]}, {reference} {expected[:12]}")


if len(sys.argv) != 5:
    sys.exit("usage: check_handoff.py PACKAGE SIGNOFF_REPORT LEVEL_BUILD_DIR SDC_DIR")
package, report_path, build_dir, sdc_dir = (Path(argument) for argument in sys.argv[1:])
final_dir = build_dir / "final"

# =============================================================================
# Sign-off report of the level
# =============================================================================

try:
    report = json.loads(report_path.read_text())
    level, verdict, inputs = report["name"], report["verdict"], report["inputs"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL report: cannot read {report_path}: {error}")
    print("FAIL check_handoff")
    sys.exit(1)
result("report", verdict == "PASS", f"{report_path}: level {level}, SIGNOFF {verdict}")

signed_odb = str(final_dir / f"{DESIGN}.odb")
signed_gds = str(final_dir / f"{DESIGN}.gds")
for path in (signed_odb, signed_gds):
    if path not in inputs:
        result("report_inputs", False, f"the sign-off report did not read {path}")
    else:
        same_file("signed_off", Path(path), report_path.name, inputs[path])

# =============================================================================
# Manifest
# =============================================================================

manifest = {}
manifest_path = package / "MANIFEST.txt"
if manifest_path.is_file():
    for line in manifest_path.read_text().splitlines():
        if not line.strip():
            break
        key, _, value = line.partition(" ")
        manifest[key] = value.strip()
result("manifest_level", manifest.get("level") == level, f"level {manifest.get('level', 'missing')}, report {level}")
result("manifest_run", bool(manifest.get("run")), f"run {manifest.get('run', 'missing')}")
database = manifest.get("database", "").split()
result("manifest_database",
       len(database) == 2 and database[1] == signed_odb and database[0] == inputs.get(signed_odb),
       f"database {' '.join(database) or 'missing'}")
result("manifest_signoff", manifest.get("signoff") == "SIGNOFF PASS", f"signoff {manifest.get('signoff', 'missing')}")

# =============================================================================
# Layout, parasitics and constraints
# =============================================================================

same_file("gds", package / "layout" / f"{DESIGN}.gds", signed_gds, inputs.get(signed_gds))
for suffix, folder in (("def", "layout"), ("spef", "parasitics")):
    reference = final_dir / f"{DESIGN}.{suffix}"
    same_file(suffix, package / folder / f"{DESIGN}.{suffix}", reference,
              digest(reference) if reference.is_file() else None)
for mode in ("func", "shift"):
    reference = str(sdc_dir / f"{mode}.sdc")
    same_file(f"{mode}_sdc", package / "constraints" / f"{mode}.sdc", reference, inputs.get(reference))

# The shift mode holds SE at the scan flops and the root gates, and leaves
# the scan_en port free
shift_sdc = package / "constraints" / "shift.sdc"
if shift_sdc.is_file():
    lines = [line.split("#")[0] for line in shift_sdc.read_text().splitlines()]
    cases = [line for line in lines if "set_case_analysis" in line]
    on_port = [line.strip() for line in cases if re.search(r"get_ports\s+\{?scan_en\}?\s*\]", line)]
    on_gates = [line for line in cases if re.search(r"set_case_analysis\s+0\b", line) and "ICG" in line]
    result("shift_scan_en", not on_port, f"case analysis on the scan_en port: {on_port or 'none'}")
    result("shift_gates", len(on_gates) == 1, f"{len(on_gates)} case analysis of 0 on the ICG SE pins")
else:
    result("shift_scan_en", False, f"{shift_sdc} is missing")

# =============================================================================
# Netlists
# =============================================================================

reference_netlist = final_dir / f"{DESIGN}.v"
if reference_netlist.is_file():
    reference_cells = instances(reference_netlist)
    for name in (f"{DESIGN}.v", f"{DESIGN}_physical.v"):
        netlist = package / "netlist" / name
        if not netlist.is_file():
            result(f"netlist {name}", False, f"{netlist} is missing")
            continue
        cells = instances(netlist)
        missing = sorted(set(reference_cells) - set(cells))
        extra = sorted(set(cells) - set(reference_cells))
        changed = sorted(cell for cell in set(cells) & set(reference_cells) if cells[cell] != reference_cells[cell])
        result(f"netlist {name}", bool(cells) and not (missing or extra or changed),
               f"{len(cells)} logic cells against {len(reference_cells)} in {reference_netlist}, "
               f"{len(missing)} missing {missing[:3]}, {len(extra)} extra {extra[:3]}, "
               f"{len(changed)} of another cell {changed[:3]}")
else:
    result("netlist", False, f"{reference_netlist} is missing")

# =============================================================================
# Sources of the views
# =============================================================================

# The views' stamp lists the database, parasitics and constraints that the
# LEF, netlists and Liberty views were written from
stamp = package / "views" / "sources.sha256"
sources = {}
if stamp.is_file():
    for line in stamp.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            sources[fields[1]] = fields[0]
expected = {signed_odb: inputs.get(signed_odb),
            str(sdc_dir / "func.sdc"): inputs.get(str(sdc_dir / "func.sdc")),
            str(sdc_dir / "shift.sdc"): inputs.get(str(sdc_dir / "shift.sdc"))}
spef = final_dir / f"{DESIGN}.spef"
expected[str(spef)] = digest(spef) if spef.is_file() else None
for path, hash in expected.items():
    result("view_sources", hash is not None and sources.get(path) == hash,
           f"{path}: views from {sources.get(path, 'none')[:12]}, level {(hash or 'none')[:12]}")

print(f"{'FAIL' if failures else 'PASS'} check_handoff")
sys.exit(1 if failures else 0)
