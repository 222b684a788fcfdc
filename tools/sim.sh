#!/usr/bin/env bash
# Simulator hook

set -euo pipefail

mode=$1
top=$2
list=$3
shift 3

# Run in four states, one thread, fixed seed
options=(sim -f "$list" --top "$top" --seed 1 --threads 1 --timescale 1ns/1ps)

# Drop the cells' timing on a netlist
if [ "$mode" = gates ]; then
  options+=(-nospecify)
fi

exec "${SIM:-poppy}" "${options[@]}" "$@"
