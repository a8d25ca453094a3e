#!/bin/sh
# Netlist with every clock gate held open
set -eu

netlist=$1
bad=$2
mkdir -p "$(dirname "$bad")"

# Tie the enable of every clock gate high, so that no register stops in idle
sed -E "s/\.ENA\([^)]*\)/.ENA(1'b1)/g" "$netlist" > "$bad"
tied=$(grep -c "\.ENA(1'b1)" "$bad" || true)
echo "idle power bad case: $tied clock gate enables tied high in $bad"
if [ "$tied" -eq 0 ]; then
  echo "idle power bad case: no clock gates found" >&2
  exit 1
fi
