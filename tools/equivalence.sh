#!/bin/bash
# proves a layout's netlist equal to the sources, in functional mode: top, sources, netlist, build folder
set -euo pipefail
top=$1
sources=$2
netlist=$3
work=$(realpath -m "$4/equivalence")
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

rm -rf "$work"
mkdir -p "$work/in"
libs=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
libs+=(${MACRO_LIBS:-})

# the reference without the scan outputs, which only the layout drives
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in ${BLACKBOXES:-}; do
  box_args+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" $sources > "$work/reference.log" 2>&1
cp -r "$(dirname "$netlist")/stages" "$work/in/stages"

# a copy of the netlist whose scan outputs are inner wires
python3 - "$netlist" "$work/in/netlist.v" "$top" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r'module\s+' + re.escape(sys.argv[3]) + r'\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in head.group(1).split(',') if p.strip() != 'scan_out']
text = text[:head.start(1)] + ',\n    '.join(ports) + text[head.end(1):]
text = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PYTHON

quoted=$(printf "'%s', " "${libs[@]}")
clocks=$(printf "'%s', " ${CLOCKS:-core_clk})
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0}
control_rule: ${CONTROL_RULE:-on}
hints: ['in/stages']
budget_wall_s: ${BUDGET_WALL_S:-1200}
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
tail -3 run.log
touch "$work/../equivalence.pass"
