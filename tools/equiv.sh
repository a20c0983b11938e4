#!/usr/bin/env bash
# Equivalence of a synthesized or placed netlist with its RTL, by gatesyn ref and eqcheck
# [EQ_SYNTH=DIR EQ_NETLIST=FILE EQ_WORK=DIR] tools/equiv.sh TOP "CLOCKS" "BLACKBOXES" "RESETS"
set -euo pipefail

top=$1
clocks=$2
blackboxes=$3
resets=$4

# The netlist, its stages and the copy of the sources that synthesis read
# EQ_NETLIST names a later netlist of the same synthesis, such as the placed one, and EQ_WORK
# its own working folder.
synth=${EQ_SYNTH:-build/synth/$top}
netlist=${EQ_NETLIST:-$synth/synth.v}
stages=$synth/stages
mapfile -t sources < "$synth/src/files.txt"
work=${EQ_WORK:-build/eq/$top}

nldm=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
budget=${EQ_BUDGET_S:-3600}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/pass"
mkdir -p "$work/in"

# Libraries in the order synthesis reads them
libs=()
for vt in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
libs+=("$nldm/fakeram_256x64.lib")

# Write the reference without the scan outputs, which the stitched chains rewire
echo "equiv: writing the reference of $top"
box_options=()
for box in $blackboxes; do
  box_options+=(--blackbox "$box")
done
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" --ignore-assertions \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}"

# Let an x of the RTL match any value only where the reference has one
# Reads past the end of an array and x constants give x in simulation and any value in the netlist.
golden_x=free
x_findings=$(grep -E "^(x|undriven|full_case|parallel_case) " "$work/in/findings.txt" || true)
if [[ -n "$x_findings" ]]; then
  golden_x=dont_care
  echo "equiv: the RTL leaves values open, so its x may take any value:"
  echo "$x_findings" | sed 's/^/  /'
fi

# Take the scan outputs off a copy of the netlist
echo "equiv: copying the netlist and its stages"
python3 "$(dirname "$0")/drop_ports.py" scan_out < "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Write the job
# Every reset is active low and held for its specified minimum of 8 clk cycles.
quoted() {
  local out="" item
  for item in "$@"; do
    out+="${out:+, }'$item'"
  done
  echo "[$out]"
}
read -r -a clock_list <<< "$clocks"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clock_list[@]}")"
  if (( ${#clock_list[@]} > 1 )); then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "reset: {$(for reset in $resets; do printf '%s: 0, ' "$reset"; done | sed 's/, $//')}"
  echo "reset_cycles: 8"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Only exit 0 is a proof
echo "equiv: proving $netlist against the RTL of $top (budget ${budget} s)"
status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?
if (( status != 0 )); then
  echo "equiv: FAIL, eqcheck ended with $status (1 differs, 2 no answer, 3 to 5 refused or not run); see $work/eqcheck.log"
  exit 1
fi
touch "$work/pass"
echo "equiv: PASS, $top is equivalent to its RTL"
