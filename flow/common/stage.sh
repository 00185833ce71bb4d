#!/bin/sh
# Flow stage runner

# Take the log name, the outputs and the inputs, then the command after --
usage="usage: stage.sh NAME OUTPUT... -- INPUT... -- COMMAND..."
name=$1
shift
outputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do outputs="$outputs $1"; shift; done
[ $# -gt 0 ] || { echo "$usage" >&2; exit 2; }
shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do inputs="$inputs $1"; shift; done
[ $# -gt 1 ] || { echo "$usage" >&2; exit 2; }
shift

# Hash the inputs' content and the command, and skip the stage if both are unchanged
for input in $inputs; do
  [ -f "$input" ] || { echo "$name: input $input is missing" >&2; exit 1; }
done
stamp=$name.stamp
sum=$({ sha256sum $inputs; echo "$*"; } | sha256sum | cut -d' ' -f1)
fresh=1
for output in $outputs; do [ -f "$output" ] || fresh=0; done
if [ $fresh = 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi

# Run the stage, keeping its log
rm -f "$stamp"
mkdir -p "$(dirname "$name")"
echo "$name: running"
if ! "$@" > "$name.log" 2>&1; then
  tail -n 25 "$name.log"
  echo "$name: failed, see $name.log" >&2
  exit 1
fi
grep -h '^floorplan:\|^figures:\|^congestion:\|^layout checks:\|^scan ' "$name.log" || true
echo "$sum" > "$stamp"
