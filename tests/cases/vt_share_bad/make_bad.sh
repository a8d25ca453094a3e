#!/bin/sh
# Netlist with every flop in SLVT
set -eu

netlist=$1
bad=$2
mkdir -p "$(dirname "$bad")"

# Swap the flavour of every flip-flop and scan flop, about a third of the cells
sed -E 's/^(\s*(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_)(L|R) /\1SL /' "$netlist" > "$bad"
swapped=$(grep -cE '^\s*(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_SL ' "$bad" || true)
echo "vt share bad case: $swapped flops in SLVT in $bad"
if [ "$swapped" -eq 0 ]; then
  echo "vt share bad case: no flops found" >&2
  exit 1
fi
