#!/usr/bin/env bash
# Scan shift run on a laid-out level

set -u
level=${1:-}
# SCAN_TOP_DIR names another layout folder of the top under build/pnr, such as a metal-only change
top_dir=${SCAN_TOP_DIR:-bkr_top}
work=build/scanshift${SCAN_TOP_DIR:+_$SCAN_TOP_DIR}
verdict=FAIL
trap 'echo "SCAN $verdict"' EXIT

fail() {
  echo "scan shift: $*"
  exit 1
}

case $level in
  bkr_layer) ports=0-3 ;;
  bkr_top) ports=0-19 ;;
  *) fail "give the level, bkr_layer or bkr_top" ;;
esac

# Take the simulator's command line up to its file list option from the make include
[ -n "${SCAN_SIMULATOR:-}" ] || fail "SCAN_SIMULATOR is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p $work || fail "cannot make $work"

# Write the netlists from the final layouts, or from the placed ones with SCAN_LAYOUT=placed
export FLOW_DIR=$PWD/flow
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export SCAN_PLAIN_CELLS="TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL"
case ${SCAN_LAYOUT:-final} in
  final) stage=final ;;
  placed) stage=6_detail_place ;;
  *) fail "SCAN_LAYOUT must be final or placed" ;;
esac
write_netlist() {
  local name=$1
  local folder=$name
  [ "$name" = bkr_top ] && folder=$top_dir
  local def=build/pnr/$folder/$stage.def
  [ -f "$def" ] || fail "no layout $def"
  echo "scan shift: writing $work/$name.v from $def"
  SCAN_DEF=$def SCAN_NETLIST=$work/$name.v openroad -threads 4 -no_splash -exit \
    scripts/scan_netlist.tcl > $work/$name.netlist.log 2>&1 || fail "netlist of $name: see $work/$name.netlist.log"
  grep -q "^wrote $work/$name.v" $work/$name.netlist.log || fail "netlist of $name not written"
}
write_netlist bkr_layer
partition=()
if [ "$level" = bkr_top ]; then
  [ -f build/views/bkr_layer.lef ] || fail "no partition view build/views/bkr_layer.lef"
  ADDITIONAL_LEFS=$PWD/build/views/bkr_layer.lef write_netlist bkr_top
  partition=(--partition-netlist $work/bkr_layer.v)
fi

# Trace the chains and prepare the cell models
# SCAN_CUT=CHAIN:INDEX cuts the scan input of one flop in a copy, to see the check fail.
cut=${SCAN_CUT:-}
out=$work/$level${cut:+_cut}
rm -rf "$out"
cut_option=()
[ -n "$cut" ] && cut_option=(--cut "$cut")
python3 scripts/scan_chains.py --netlist $work/$level.v "${partition[@]}" --ports $ports \
  --out "$out" "${cut_option[@]}" || fail "chain tracing failed"

# Shift
echo "scan shift: running the simulator, log in $out/sim.log"
timeout 600 $SCAN_SIMULATOR "$out/sources.f" > "$out/sim.log" 2>&1
status=$?
grep -E "^(chain|[0-9]+ of|SCAN FAIL)" "$out/sim.log"
[ $status -eq 0 ] || fail "simulator exit status $status"
[ "$(tail -n 1 "$out/sim.log")" = "SCAN PASS" ] || fail "the run did not end with SCAN PASS"
verdict=PASS
