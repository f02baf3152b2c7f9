#!/bin/bash
# the registers whose next state differs between a netlist and changed sources, by proof: top, sources,
# netlist, list to write; a proof that finds no difference, or leaves a point undecided, stops it
set -euo pipefail
top=$1
sources=$2
netlist=$3
list=$4
work=$(dirname "$list")/difference

mkdir -p "$work"
status=0
"$(dirname "$0")/equivalence.sh" "$top" "$sources" "$netlist" "$work" > "$work.log" 2>&1 || status=$?
report="$work/equivalence/report.json"
if [ $status -eq 0 ]; then
  echo "difference: the proof finds the netlist equal to the changed sources, so the change is empty"
  exit 1
fi
python3 - "$report" "$list" "$work/equivalence/in/reference.v" <<'PYTHON'
import json, re, sys
report = json.load(open(sys.argv[1]))
reference = open(sys.argv[3]).read()
if report["verdict"] != "NOT-EQUIVALENT":
    sys.exit(f"difference: the proof ended {report['verdict']}: {report.get('why', '')}")
diagnosis = report.get("diagnosis") or {}
def count(key):
    value = diagnosis.get(key)
    if value is None:
        sys.exit(f"difference: the proof's report has no {key}")
    return len(value) if isinstance(value, list) else value
# registers of the sources alone are new state, named by the reference's output net; any other register
# without a partner stops it
new = []
for item in diagnosis.get("unmatched") or []:
    if item.get("design") != "golden" or item.get("cause") != "no partner":
        sys.exit(f"difference: a register without a partner that the change cannot add: {item}")
    cell = re.escape(item["register"].split("[")[0])
    found = re.search(r"\)\s*" + cell + r"\s*\((?:(?!\);).)*?\.Q\(\\?([^ )]+)\s*\)", reference, re.S)
    if not found:
        sys.exit(f"difference: no output net of the new register {item['register']} in the reference")
    new.append(found.group(1))
if count("undecided") or count("open"):
    sys.exit(f"difference: points left undecided or open: {diagnosis}")
points = []
for item in diagnosis.get("failing", []):
    name, _, kind = item["candidate"].rpartition(":")
    if kind != "data":
        sys.exit(f"difference: a point that is not a register's next state: {item['candidate']}")
    points.append(name)
if not points or len(points) != diagnosis.get("failing_found"):
    sys.exit(f"difference: {len(points)} points listed of {diagnosis.get('failing_found')} found")
lines = sorted(points) + [f"new {name}" for name in sorted(new)]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print(f"difference: {len(points)} registers differ: " + ", ".join(sorted(points)))
if new:
    print(f"difference: {len(new)} new registers: " + ", ".join(sorted(new)))
    for note in diagnosis.get("notes") or []:
        print(f"difference: {note}, to be proved on the edited netlist")
PYTHON
