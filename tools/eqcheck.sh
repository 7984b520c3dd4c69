#!/bin/bash
# Equivalence of a netlist with the RTL
# Usage: tools/eqcheck.sh JOB NETLIST [STAGES] [REMOVED_OUTPUTS]
# REF_NETLIST takes a netlist as the reference in place of the RTL, REF_ROOT reads the reference RTL from another tree, such as an earlier release, HELD_INPUTS
# lists the inputs held at 0, and RESET_INPUTS the active-low resets that start the proof, where
# UNSET_REGISTERS says how registers without a reset start. A unit is proved alone with
# REF_TOP naming the reference's top, PARAMS its parameters and CLOCKS its clocks.
set -euo pipefail

job=$1
netlist=$2
stages=${3:-}
removed=${4:-}

# Work in the real folder, with the inputs one folder below, since eqcheck refuses links
work=$(realpath -m "$EQ_DIR")/$job
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: $job, $netlist against the RTL in $work"

# Write the reference, without the outputs that only the netlist drives
remove_words=()
for port in $removed; do
  remove_words+=(--remove-port "$port")
done
ref_root=${REF_ROOT:-.}
echo "eqcheck: reference RTL from $ref_root"
ref_top=${REF_TOP:-$TOP}
parameter_words=()
for parameter in ${PARAMS-MAC_LANES=$MAC_LANES}; do
  parameter_words+=(-G "$parameter")
done
(cd "$ref_root" && gatesyn ref --top "$ref_top" "${parameter_words[@]}" --unit-per-file --threads "$THREADS" \
  --lib "$SLOW_LIB" --lib "$SRAM_SLOW_LIB" "${remove_words[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES)

# A netlist as the reference, with the macro boxes of the RTL's reference
if [ -n "${REF_NETLIST:-}" ]; then
  echo "eqcheck: reference netlist $REF_NETLIST"
  cp "$REF_NETLIST" "$work/in/ref.v"
fi

# Copy the netlist, turning removed outputs into plain wires
python3 - "$netlist" "$work/in/net.v" $removed <<'END'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header_end = text.index(";") + 1
header, body = text[:header_end], text[header_end:]
for port in ports:
    header = re.sub(r"\b%s\b\s*,\s*|,\s*\b%s\b(?=\s*\))" % (port, port), "", header)
    body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+%s\s*;" % port, r"\1wire\2 %s;" % port, body, flags=re.M)
open(target, "w").write(header + body)
END

# Copy the stages of the same synthesis run as hints
hints=""
if [ -n "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# Hold the scan inputs, and start from the resets where they are given
# Quote each name, since a held bit of a bus holds brackets.
set -f
held=$(printf "'%s': 0, " ${HELD_INPUTS:-scan_en})
set +f
mode="mode: replace"
if [ -n "${RESET_INPUTS:-}" ]; then
  resets=$(printf '%s: 0, ' $RESET_INPUTS)
  mode=$(printf 'mode: reset\nreset: {%s}\nreset_cycles: 4' "${resets%, }")
  if [ -n "${UNSET_REGISTERS:-}" ]; then
    mode=$(printf '%s\nunset_registers: %s' "$mode" "$UNSET_REGISTERS")
  fi
fi

# Write the job with every clock, where the glitch rule must be off and sign-off checks the crossings
clocks=$(printf "'%s', " ${CLOCKS:-clk cfg_clk})
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$ref_top'
verilog_design2_top: '$TOP'
liberty_files: ['$SLOW_LIB', '$SRAM_SLOW_LIB']
$mode
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
control_rule: off
constants: {${held%, }}
$hints
threads: $THREADS
budget_wall_s: ${BUDGET_SECONDS:-3600}
report_json: report.json
log_file: eqcheck.log
EOF

# Prove, and pass only on exit 0
cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
tail -n 20 eqcheck.out

# List the points that differ and the registers without a partner
if [ -s report.json ]; then
  python3 - report.json > points.txt <<'END'
import json
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
print(f"verdict {report.get('verdict')}")
for point in diagnosis.get("failing") or []:
    print(f"differs {point.get('candidate') or point.get('golden')}")
for difference in (report.get("comparison") or {}).get("differences") or []:
    print(f"differs at an output {difference.get('candidate') or difference.get('golden')}")
for register in diagnosis.get("unmatched") or []:
    print(f"no partner in the {register.get('design')} {register.get('register')}")
END
  echo "eqcheck: points in $work/points.txt"
fi
echo "eqcheck: $job exit $status"
exit $status
