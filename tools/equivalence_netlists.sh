#!/bin/bash
# proves a layout's netlist equal to a synthesized netlist register by register, in functional mode: top,
# synthesized netlist, layout netlist, register map, build folder. Each line of the map names a spare flop of
# the layout and the register of the synthesized netlist that it holds; the layout's other spare flops feed
# only scan inputs, so they leave the proof's copy with their outputs tied, and scan outputs are inner wires
set -euo pipefail
top=$1
golden=$2
netlist=$3
map=$4
work=$(realpath -m "$5/equivalence_netlists")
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

python3 - "$top" "$golden" "$netlist" "$map" "$work/in" <<'PYTHON'
import re, sys
top, golden, netlist, map_file, out = sys.argv[1:]

def without_scan_outputs(text):
    head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
    ports = [p.strip() for p in head.group(1).split(',') if p.strip() != 'scan_out']
    text = text[:head.start(1)] + ',\n    '.join(ports) + text[head.end(1):]
    return re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)

golden_text = open(golden).read()
registers = {}
for line in open(map_file):
    if line.strip():
        spare, register = line.split()
        found = re.findall(r'\n\s*\w+\s+(\\' + re.escape(register) + r'\$\S*)\s*\(', golden_text)
        if len(found) != 1:
            sys.exit(f"equivalence: register {register} is {len(found)} cells of the synthesized netlist, not one")
        registers[spare] = found[0]
if not registers:
    sys.exit("equivalence: an empty register map")

text = open(netlist).read()
tied = []
def spare_flop(match):
    name = match.group(2)
    if name in registers:
        return match.group(1) + ' ' + registers[name] + ' ('
    return match.group(0)
text, renamed = re.subn(r'(SDFHx\d_ASAP7_75t_\w+)\s+(spare_\w+_flop_\d+)\s*\(', spare_flop, text)
for spare in registers:
    if spare + ' (' in text or not any(registers[spare] + ' (' in line for line in text.splitlines()):
        sys.exit(f"equivalence: spare flop {spare} not found in the layout's netlist")
def unused(match):
    tied.append(re.search(r'\.QN\(([^)]*)\)', match.group(0)).group(1).strip())
    return ''
text = re.sub(r'SDFHx\d_ASAP7_75t_\w+\s+spare_\w+_flop_\d+\s*\([^;]*?\);', unused, text)
text = text.replace('endmodule', ''.join(f"  assign {net} = 1'b1;\n" for net in tied) + 'endmodule', 1)
open(f'{out}/golden.v', 'w').write(without_scan_outputs(golden_text))
open(f'{out}/netlist.v', 'w').write(without_scan_outputs(text))
print(f"equivalence: {len(registers)} spare flops named as their registers, {len(tied)} unused spare flops tied off")
PYTHON

quoted=$(printf "'%s', " "${libs[@]}")
clocks=$(printf "'%s', " ${CLOCKS:-core_clk})
cat > "$work/job.yaml" <<YAML
input_paths: ['in/golden.v', 'in/netlist.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
registers: paired
clock: [${clocks%, }]
constants: {scan_en: 0}
control_rule: ${CONTROL_RULE:-on}
budget_wall_s: ${BUDGET_WALL_S:-1200}
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
tail -3 run.log
touch "$work/../equivalence_netlists.pass"
