#!/usr/bin/env bash
set -eu
database=$1
image=$2
width=$3
height=$4
shift 4

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

echo "read_db $database" > "$scratch/write_def.tcl"
echo "write_def $scratch/layout.def" >> "$scratch/write_def.tcl"
openroad -exit -no_init "$scratch/write_def.tcl" > "$scratch/write_def.log" 2>&1 || { tail "$scratch/write_def.log"; exit 1; }

"${PYTHON_EXE:-python3}" "$(dirname "$0")/layout_picture.py" "$scratch/layout.def" "$image" "$width" "$height" "$@"
test -s "$image"
