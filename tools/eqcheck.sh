#!/bin/bash
set -euo pipefail

work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in/lib"

# reference and netlist without the scan outputs, which the RTL ties low
"$GATESYN" ref --top "$TOP" $(for lib in $LIBS; do echo --lib $lib; done) \
    $(for port in $REMOVED_PORTS; do echo --remove-port $port; done) --threads 4 \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES \
    > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log" >&2; exit 1; }

if [ -n "$REMOVED_PORTS" ]; then
    python3 tools/strip_ports.py --top "$TOP" $(for port in $REMOVED_PORTS; do echo --port $port; done) \
        "$NETLIST" "$work/in/net.v"
else
    cp "$NETLIST" "$work/in/net.v"
fi

cp -rL "$STAGES" "$work/in/stages"
for lib in $LIBS; do
    cp -L "$lib" "$work/in/lib/"
done
libraries=$(for lib in $LIBS; do printf "'in/lib/%s', " "$(basename "$lib")"; done)

# where the findings name values that the RTL leaves open, an x of the reference may take any value
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "reference findings leave values open, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" | head -n 20
fi

# several clocks need control_rule off, so glitches and crossings are left to sign-off
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(printf '%s, ' $CLOCKS | sed 's/, $//')]
control_rule: off
constants: {$(printf '%s, ' $HELD | sed 's/=/: /g; s/, $//')}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
"$EQCHECK" --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence not proved (exit $status), see $work/run.log" >&2
    exit 1
fi
