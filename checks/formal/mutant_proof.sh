#!/bin/sh
# Mutant proof of axi_read and its self-test, run from the repository root as mutant_proof.sh proof|selftest WORK_FOLDER

mode=$1
work=$2
here=$(dirname "$0")

case $mode in
  proof) verdict_name="MUTANT PROOF";;
  selftest) verdict_name="MUTANT PROOF SELFTEST";;
  *) echo "unknown mode '$mode'"; echo "MUTANT PROOF FAIL"; exit 1;;
esac

fail() {
  echo "$1"
  echo "$verdict_name FAIL"
  exit 1
}

# Tools
for tool in sby yosys yosys-smtbmc yices-smt2 python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work/mutants" || fail "cannot make $work"

# Mutants
case $mode in
  proof) bits="2";;
  selftest) bits="3 5";;
esac
for bit in $bits; do
  mutant=$work/mutants/axi_read_bit$bit.sv
  python3 -B "$here/mutate.py" --bit $bit --module axi_read_mutant rtl/axi_read.sv "$mutant" || fail "mutant of bit $bit not made"
  echo "mutant of bit $bit:"
  diff rtl/axi_read.sv "$mutant"
done
export MUTANTS=$work/mutants

# An sby task whose status must be the expected one. A FAIL also needs a trace, so that it comes from
# an assertion and not from a broken run.
run_sby() {
  config=$1
  task=$2
  expected=$3
  folder=$work/$(basename "$config" .sby)_$task
  start=$(date +%s)
  timeout 1200 sby -f -d "$folder" "$config" "$task" > "$folder.log" 2>&1
  status=$(cut -d' ' -f1 "$folder/status" 2>/dev/null)
  [ -n "$status" ] || status="no status"
  echo "$(basename "$config") $task: $status in $(( $(date +%s) - start )) s, log $folder.log"
  grep -E 'summary: +(failed assertion|counterexample trace)' "$folder.log" | sed 's/^.*summary: */  /'
  [ "$status" = "$expected" ] || fail "$(basename "$config") $task: expected $expected"
  if [ "$expected" = FAIL ]; then
    [ -f "$folder/engine_0/trace.vcd" ] || fail "$(basename "$config") $task: no counterexample trace"
  fi
}

if [ "$mode" = proof ]; then
  # Ports of axi_read under the bit 2 mutant, unbounded
  run_sby "$here/mutant_proof.sby" proof PASS

  # cache_ctrl ignores the beat read word while no beat read is valid
  run_sby "$here/beat_word.sby" proof PASS

  # Nothing but cache_ctrl and the fill buffer word read sees the word selects
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  models="tb/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  for model in $models; do
    [ -f "$model" ] || fail "model $model not found"
  done
  yosys -q -l "$work/word_readers.log" -p "read_verilog -sv -lib -DFUNCTIONAL $models; script $here/word_readers.ys" \
    > /dev/null 2>&1 || fail "word readers: check failed, log $work/word_readers.log"
  echo "word readers: only cache_ctrl and the fill buffer word read, log $work/word_readers.log"
else
  # Mutants that change ports, checked on the ports alone
  run_sby "$here/mutant_proof.sby" bit3 FAIL
  run_sby "$here/mutant_proof.sby" bit5 FAIL

  # cache_ctrl with a free beat read word in every cycle
  run_sby "$here/beat_word.sby" selftest FAIL
fi

echo "$verdict_name PASS"
