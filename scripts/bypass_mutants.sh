#!/usr/bin/env bash
# Mutation run on the bypass logic

set -u
work=${BYPASS_MUTANT_WORK:-build/bypass_mutants}
runs=(test=stripes test=write test=cut test=stalls,seed=1 test=reset,seed=1)
verdict=FAIL
trap 'echo "BYPASS MUTANTS $verdict"' EXIT

fail() {
  echo "bypass mutants: $*"
  exit 1
}

# Apply one mutant to a copy of the RTL, or list the mutants with no name given
# Each mutant replaces text that must occur exactly once in its file.
mutate() {
  python3 - "$@" <<'EOF'
import sys

MUTANTS = {
    "address_decode": ("bkr_parser.sv", "ADDR_BYPASS = 10'h007;", "ADDR_BYPASS = 10'h006;"),
    "known_set": ("bkr_parser.sv", "if (address == ADDR_BYPASS) begin\n      known = 1'b1;",
                  "if (address == ADDR_BYPASS) begin\n      known = 1'b0;"),
    "shadow_enable": ("bkr_parser.sv", "end else if (write & (address == ADDR_BYPASS)) begin",
                      "end else if (address == ADDR_BYPASS) begin"),
    "shadow_data": ("bkr_parser.sv", "shadow_bypass <= data[0];", "shadow_bypass <= data[1];"),
    "active_load": ("bkr_evaluator.sv", "    bypass <= shadow_bypass;\n  end\n",
                    "  end\n\n  always_ff @(posedge clk) begin\n    bypass <= shadow_bypass;\n  end\n"),
    "late_copy_shadow": ("bkr_evaluator.sv", "bypass_late <= bypass;", "bypass_late <= shadow_bypass;"),
    "result_active": ("bkr_evaluator.sv", "result_bypass <= bypass_late;", "result_bypass <= bypass;"),
    "fifo_bit_stuck": ("bkr_sequencer.sv", "entry <= {result_bypass, result_marker,", "entry <= {1'b0, result_marker,"),
    "fifo_newest_entry": ("bkr_sequencer.sv", "{head.bypass, head.depth, head.color} : 43'd0;",
                          "{entries[write_pointer - 2'd1].bypass, head.depth, head.color} : 43'd0;"),
    "delay_ungated": ("bkr_sequencer.sv", "{head.bypass, head.depth, head.color} : 43'd0;",
                      "{head.bypass, head.depth, head.color} : {head.bypass, 42'd0};"),
    "compositor_bit": ("bkr_compositor.sv", "(total_q == 14'd0) | sharp_early[42];",
                       "(total_q == 14'd0) | sharp_early[41];"),
}

if len(sys.argv) == 1:
    print(" ".join(MUTANTS))
    sys.exit(0)
name, folder = sys.argv[1:3]
file_name, old, new = MUTANTS[name]
path = f"{folder}/{file_name}"
text = open(path).read()
if text.count(old) != 1:
    print(f"bypass mutants: {name}: the text to replace occurs {text.count(old)} times in {path}")
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
print(f"bypass mutants: {name}: {file_name}: {old.strip()!r} -> {new.strip()!r}")
EOF
}

# Run the bench on one copy, run by run, and stop at the first failure
# Prints the failing run, or nothing when every run passes. A run that stopped before the bench
# started, on a source that does not build, counts as broken and not as a kill.
first_failure() {
  local folder=$1
  local log=$2
  for run in "${runs[@]}"; do
    if ! make -s bypass-bench BYPASS_RTL_DIR="$folder" BYPASS_WORK="$log" BYPASS_RUNS="$run" > "$log.$run.out" 2>&1; then
      if ! grep -q "^\[0\.0 ns\] test " "$log/rtl/$run.log"; then
        echo "broken:$run"
      else
        echo "$run"
      fi
      return
    fi
  done
}

copy_rtl() {
  local folder=$1
  rm -rf "$folder"
  mkdir -p "$(dirname "$folder")" || fail "cannot make $folder"
  cp -r rtl "$folder" || fail "cannot copy rtl to $folder"
}

# Take the mutants named on the command line, or all of them
names=$(mutate) || fail "cannot list the mutants"
[ $# -eq 0 ] || names="$*"
mkdir -p "$work" || fail "cannot make $work"

# Check that the unchanged copy passes every run
echo "bypass mutants: unchanged RTL, runs ${runs[*]}"
copy_rtl "$work/unchanged/rtl"
failure=$(first_failure "$work/unchanged/rtl" "$work/unchanged/log")
[ -z "$failure" ] || fail "the unchanged RTL fails $failure, see $work/unchanged/log.$failure.out"
echo "bypass mutants: unchanged RTL passes every run"

# Require each mutant to fail a run
survivors=()
count=0
for name in $names; do
  count=$((count + 1))
  copy_rtl "$work/$name/rtl"
  mutate "$name" "$work/$name/rtl" || fail "cannot apply $name"
  start=$(date +%s)
  failure=$(first_failure "$work/$name/rtl" "$work/$name/log")
  case $failure in
    broken:*) fail "$name does not build, see $work/$name/log/rtl/${failure#broken:}.log" ;;
  esac
  if [ -n "$failure" ]; then
    echo "bypass mutants: $name killed by $failure in $(($(date +%s) - start)) s"
    grep -m 1 -h -E "BENCH FAIL|[Aa]ssert" "$work/$name/log/rtl/$failure.log" | cut -c 1-160
  else
    echo "bypass mutants: $name SURVIVED every run in $(($(date +%s) - start)) s"
    survivors+=("$name")
  fi
done

echo "bypass mutants: $((count - ${#survivors[@]})) of $count killed"
[ ${#survivors[@]} -eq 0 ] || fail "survivors: ${survivors[*]}"
verdict=PASS
