#!/bin/bash
# ====================================================================
# eqcheck.sh  prove a level's netlist equal to its RTL
# ====================================================================
# Usage: tools/eqcheck.sh LEVEL TOP NETLIST STAGES
# The sources, libraries, clocks and options come from tools/tools.mk.
set -euo pipefail

level=$1
top=$2
netlist=$3
stages=$4

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below. Each
# netlist gets its own folder, so that two proofs of a level can run.
work=$(realpath -m "$EQ_BUILD/$level/eqcheck_$(basename "$netlist" .v)")
rm -rf "$work"
mkdir -p "$work/in"

# --------------------------------------------------------------------
# Reference and netlist
# --------------------------------------------------------------------
ref_options=()
for setting in $EQ_PARAMS; do
    ref_options+=(-G "$setting")
done
for box in $EQ_BLACKBOXES; do
    ref_options+=(--blackbox "$box")
done
for lib in $EQ_LIBS; do
    ref_options+=(--lib "$lib")
done

cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Scan chains exist only in the layout netlist. Their outputs leave the
# comparison and scan_en is held at 0, as in functional mode.
constants=""
if [ -n "$EQ_SCAN_OUTPUTS" ]; then
    for port in $EQ_SCAN_OUTPUTS; do
        ref_options+=(--remove-port "$port")
        python3 - "$work/in/net.v" "$port" <<'PY'
import re, sys
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
head, body = text.split(";", 1)
head = re.sub(rf",\s*\\?{port}\b\s*", "", head)
head = re.sub(rf"\(\s*\\?{port}\b\s*,\s*", "(", head)
body = re.sub(rf"\boutput\s+(\[[^]]*\]\s*)?{port}\s*;", lambda m: f"wire {m[1] or ''}{port};", body, count=1)
open(path, "w").write(head + ";" + body)
PY
    done
    constants="constants: {scan_en: 0}"
fi

$EQ_REF --top "$top" "${ref_options[@]}" -o "$work/in/ref.v" \
    --findings "$work/ref_findings.txt" $EQ_FILES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# --------------------------------------------------------------------
# Job
# --------------------------------------------------------------------
clocks=$(printf "'%s', " $EQ_CLOCKS)
libs=$(printf "'%s', " $EQ_LIBS)
control=""
if [ "$(echo $EQ_CLOCKS | wc -w)" -gt 1 ]; then
    # Several clocks: crossings and glitches are left to sign-off.
    control="control_rule: off"
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL_S
report_json: report.json
log_file: eqcheck.log
$control
$constants
YAML

# --------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------
cd "$work"
status=0
$EQUIVALENCE --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
