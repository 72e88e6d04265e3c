#!/bin/sh
set -u

if [ $# -ne 3 ]; then
  echo "usage: prove_mutant.sh OUT_DIR ORIGINAL_LIST MUTATED_LIST"
  echo "  TOP, CLOCKS, RESET, HELD, THREADS and BUDGET_S set the job. HINTS names a hint file with"
  echo "  invariants, and HINTS_BACKWARD another one for the backward proof. CPUS is a CPU list for"
  echo "  taskset, and DIRECTIONS is 'forward backward' (the default) or one of them."
  exit 3
fi
out=$1
original=$2
mutated=$3
top=${TOP:-getxo_ete}
clocks=${CLOCKS:-clk, axil_clk}
reset=${RESET:-rst_n: 0, axil_rst_n: 0}
held=${HELD-scan_en: 0}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
threads=${THREADS:-4}
budget=${BUDGET_S:-1200}
hints=${HINTS:-}
hints_backward=${HINTS_BACKWARD:-$hints}
cpus=${CPUS:-}
directions=${DIRECTIONS:-forward backward}

fail() {
  echo "prove_mutant: FAIL: $1"
  exit 3
}

# INPUTS
for list in "$original" "$mutated"; do
  [ -s "$list" ] || fail "no file list $list"
  for file in $(cat "$list"); do
    [ -f "$file" ] || fail "$list names $file, which does not exist"
  done
done
if [ "$(cat $(cat "$original") | cksum)" = "$(cat $(cat "$mutated") | cksum)" ]; then
  fail "the mutated sources are the same as the original"
fi
for file in $hints $hints_backward; do
  [ -s "$file" ] || fail "no hint file $file"
done

# The checker starts more workers than its thread count, so a CPU list is the only firm limit.
pin=""
if [ -n "$cpus" ]; then
  pin="taskset -c $cpus"
fi

libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib* 2>/dev/null)
[ -n "$libs" ] || fail "no cell libraries under $platform"
[ -n "$SRAM_MACROS" ] || fail "SRAM_MACROS is not set"
for macro in $SRAM_MACROS; do
  libs="$libs $platform/lib/NLDM/$macro.lib"
done
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
lib_list=$(echo $libs | sed 's/ /, /g')

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down.
mkdir -p "$out" || fail "cannot make $out"
out=$(realpath "$out")
rm -rf "$out/in" "$out"/forward.* "$out"/backward.*
mkdir -p "$out/in"

# REFERENCES AND NETLISTS
# The checker takes only gates as the second design, so each side also goes through synthesis,
# and each side's reference is proved against the other side's netlist.
for side in original mutated; do
  if [ $side = original ]; then list=$original; else list=$mutated; fi
  $pin gatesyn ref --top "$top" $lib_args -o "$out/in/$side.ref.v" $(cat "$list") \
    > "$out/$side.ref.log" 2>&1 || fail "reference of the $side sources, see $side.ref.log"
  $pin gatesyn --top "$top" $lib_args --threads "$threads" --same-polarity --registers keep \
    --stages "$out/in/$side.stages" -o "$out/in/$side.net.v" $(cat "$list") \
    > "$out/$side.synth.log" 2>&1 || fail "synthesis of the $side sources, see $side.synth.log"
done

# HINTS
# Hints guide the search only. The checker proves every line that it uses, so a false invariant
# costs time but cannot make a pass. The hint file of each direction goes into the stages of the
# side whose netlist is proved, beside the stage netlists that it names.
if [ -n "$hints" ]; then
  python3 "$(dirname "$0")/expand_hints.py" "$hints" "$out/in/mutated.stages" \
    || fail "cannot write the hints of $hints into the mutated stages"
  python3 "$(dirname "$0")/expand_hints.py" "$hints_backward" "$out/in/original.stages" \
    || fail "cannot write the hints of $hints_backward into the original stages"
fi

# JOBS
# Mode reset found the original unequal to its own netlist at an SRAM data pin in its first
# step, where registers without a reset feed the macro. Two one-way replace proofs, one in each
# direction, show instead that each design can do what the other does after the reset.
write_job() {
  cat > "$out/$1.yaml" <<EOF
input_paths:
  - ['in/$2.ref.v', 'in/$2.ref.v.boxes']
  - ['in/$3.net.v', 'in/$2.ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$lib_list]
mode: replace
golden_x: free
unset_registers: chosen_after_reset
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {$held}
reset: {$reset}
reset_cycles: 8
hints: ['in/$3.stages']
threads: $threads
budget_wall_s: $budget
report_json: $1.json
log_file: $1.log
trace_vcd: $1.vcd
EOF
}

write_job forward original mutated
write_job backward mutated original

# PROOFS
# The outer limit catches a checker that overruns its own budget, which counts as no answer.
worst=0
for job in $directions; do
  [ -f "$out/$job.yaml" ] || fail "no direction $job"
  (cd "$out" && timeout $((budget + 300)) $pin eqcheck --config $job.yaml > $job.txt 2>&1)
  status=$?
  [ $status -eq 124 ] && status=2
  case $status in
    0) verdict="EQUIVALENT" ;;
    1) verdict="NOT EQUIVALENT" ;;
    2) verdict="NO ANSWER" ;;
    3|4) verdict="REFUSED" ;;
    *) verdict="COULD NOT RUN" ;;
  esac
  echo "prove_mutant: $job: $verdict (exit $status), see $out/$job.txt"
  if [ -n "$hints" ] && [ -f "$out/$job.json" ]; then
    python3 -c 'import json, sys; print("prove_mutant: " + sys.argv[2] + " hints: " + (str(json.load(open(sys.argv[1])).get("hints") or "none").splitlines() or ["none"])[0])' \
      "$out/$job.json" "$job" || echo "prove_mutant: $job hints: report not readable"
  fi
  if [ $status -eq 1 ]; then
    worst=1
    break
  elif [ $status -ne 0 ]; then
    worst=2
    break
  fi
done

case $worst in
  0) echo "prove_mutant: PASS: the mutant is equivalent to the original after reset" ;;
  1) echo "prove_mutant: FAIL: NOT EQUIVALENT, the mutant differs from the original" ;;
  *) echo "prove_mutant: FAIL: undecided, a proof gave no answer or did not run" ;;
esac
exit $worst
