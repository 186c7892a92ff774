#!/bin/sh
# ============================================================================
# stage.sh : run a flow stage only when its inputs' content changed
# ============================================================================

# Usage: stage.sh NAME OUTPUT "INPUTS" COMMAND...
# INPUTS are files or folders. The digest covers their content and the
# command line, so a fresh checkout with new file dates keeps a stage whose
# inputs are unchanged, and a changed input reruns it.

name=$1
output=$2
inputs=$3
shift 3

stamps=build/stamps
stamp=$stamps/$name.sha256

digest=$(
  {
    for input in $inputs; do
      if [ -e "$input" ]; then
        find "$input" -type f | LC_ALL=C sort | xargs sha256sum
      else
        echo "missing $input"
      fi
    done
    echo "$*"
  } | sha256sum | cut -d ' ' -f 1
)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $name: inputs unchanged, keeping $output"
  exit 0
fi

rm -f "$stamp"
echo "stage $name: running"
"$@" || exit 1

if [ ! -f "$output" ]; then
  echo "stage $name: $output was not written"
  exit 1
fi

mkdir -p "$stamps"
echo "$digest" > "$stamp"
