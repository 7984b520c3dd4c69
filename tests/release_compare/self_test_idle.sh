#!/bin/bash
# Idle self-test proof of the top
# Usage: tests/release_compare/self_test_idle.sh ROOT OUT_DIR SECONDS, with MAC_LANES and RTL_FILES set
# Exit 0 proved, 1 a run breaks the claim, 2 no answer within SECONDS, 5 the proof could not run.
set -euo pipefail

root=$(realpath "$1")
out=$(realpath -m "$2")
seconds=$3
here=$(realpath "$(dirname "$0")")
rm -rf "$out"
mkdir -p "$out"
echo "self-test-idle: RTL of $root, proof in $out, at most $seconds s"

# Cut out the units that neither decode requests nor run the self-test
# Every cell of these files is replaced by free values in every step, so the signals that
# they drive into control may take any value, and the claim covers any behaviour of them.
cut_files="sjm_ingress sjm_fit_lane sjm_capture sjm_phase sjm_cordic sjm_spectrum sjm_mac_lane sjm_sram_256x32"
cut_selection="c:*"
for name in $cut_files; do
  cut_selection+=" a:src=*/$name.sv:*"
done
for name in $cut_files; do
  cut_selection+=" %u"
done
cut_selection="${cut_selection% %u} %i"

files=""
for file in $RTL_FILES; do
  files+=" $root/$file"
done

# Write the job for SymbiYosys: abc's pdr on a model in which both clocks are free inputs
cat > "$out/idle.sby" <<EOF
[options]
mode prove
multiclock on
timeout $seconds

[engines]
abc pdr

[script]
read_verilog -lib $here/sram_256x32_box.v
read_verilog -formal -lib $here/sjm_reset_rule.v
read_slang --top sjm_self_test_idle_check -G MAC_LANES=$MAC_LANES $here/../../tb/models/sg13g2_slgcp_1.v $files $here/sjm_self_test_idle_check.sv
read_verilog -formal -overwrite $here/sjm_reset_rule.v
hierarchy -top sjm_self_test_idle_check
flatten
cutpoint $cut_selection
prep -top sjm_self_test_idle_check
tee -o $out/model_stat.txt stat
EOF

# Prove, with abc's temporary files in a short folder
cd "$out"
status=0
begin=$(date +%s)
TMPDIR=/tmp timeout $((seconds + 300)) sby -f idle.sby > sby.log 2>&1 || status=$?
echo "self-test-idle: $(grep -c . sby.log) lines of log, $(( $(date +%s) - begin )) s"

if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' sby.log; then
  echo "self-test-idle: PASS, the self-test stays idle in every run from reset"
  exit 0
fi
if grep -q 'DONE (FAIL, rc=2)' sby.log; then
  grep -m1 'failed assertion' sby.log || true
  echo "self-test-idle: FAIL, a run from reset leaves the self-test's idle values (trace in $out/idle/engine_0)"
  exit 1
fi
if grep -q 'DONE (TIMEOUT' sby.log || [ $status -eq 124 ]; then
  echo "self-test-idle: UNDECIDED within $seconds s"
  exit 2
fi
tail -n 5 sby.log
echo "self-test-idle: the proof did not run (exit $status)"
exit 5
