#!/usr/bin/env bash
# Synthesis of one level with gatesyn
# [SYNTH_OUT=DIR] tools/synth.sh TOP SDC "BLACKBOXES" ASYNC_FLOPS SOURCES..
set -euo pipefail

top=$1
sdc=$2
blackboxes=$3
async_flops=$4
shift 4

out=${SYNTH_OUT:-build/synth/$top}
rm -rf "$out"
mkdir -p "$out/src"

# Take a copy of the sources, so that synthesis and the equivalence check read the same text
for source in "$@"; do
  name=$(basename "$source")
  if [[ -e "$out/src/$name" ]]; then
    echo "synth: two sources are named $name" >&2
    exit 1
  fi
  cp "$source" "$out/src/$name"
  echo "$out/src/$name" >> "$out/src/files.txt"
done

echo "synth: $top from $# sources, constraints $sdc"
status=0
gatesyn tools/synth.tcl "$top" "$out" "$sdc" "$blackboxes" "$async_flops" $(cat "$out/src/files.txt") \
  > "$out/log.txt" 2>&1 || status=$?
grep -E "^(ERROR|Warning)|FLOW-04[0-2]|PROOF-001|clock gates kept" "$out/log.txt" || true
if (( status != 0 )) || [[ ! -s "$out/synth.v" ]]; then
  echo "synth: FAIL, gatesyn ended with $status; see $out/log.txt"
  rm -f "$out/synth.v"
  exit 1
fi
echo "synth: wrote $out/synth.v"
