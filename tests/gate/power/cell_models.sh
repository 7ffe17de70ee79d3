#!/bin/sh
# usage: cell_models.sh OUTPUT LIBERTY... [-- MODELS...]
# Functional models of the standard cells from their Liberty, less the modules that the given model files
# already define. The kit's integrated clock gate has a state table, which read_liberty leaves out, so it
# must come from the model files.
set -e
output=$1
shift
libraries=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  libraries="$libraries $1"
  shift
done
[ "$1" = "--" ] && shift
[ -n "$libraries" ] || { echo "cell_models: no Liberty file given"; exit 2; }

defined=""
for models in "$@"; do
  defined="$defined $(sed -n 's/^\s*module\s\+\([A-Za-z0-9_]\+\).*/\1/p' "$models")"
done

script=""
for library in $libraries; do
  test -r "$library" || { echo "cell_models: cannot read $library"; exit 2; }
  script="$script read_liberty -ignore_miss_func $library;"
done
defined=$(echo $defined)
[ -n "$defined" ] && script="$script delete $defined;"

mkdir -p "$(dirname "$output")"
yosys -p "$script write_verilog -noattr $output.tmp" > "$output.log" 2>&1 || { tail "$output.log"; exit 1; }
mv "$output.tmp" "$output"
echo "cell_models: $(grep -c '^module' "$output") cell models in $output"
