#!/bin/sh
# Copy the RTL top with the lane FIFOs and the arbiter taken out of the pipe
# gate's wake terms, so that a word reaches S0 while the pipe clock is
# stopped after an idle period. Usage: make_bad.sh RTL_TOP OUTPUT
set -eu
sed 's/= (|fifo_wake) | arb_wake | /= /' "$1" > "$2"
if cmp -s "$1" "$2"; then
  echo "make_bad: the wake terms were not found in $1" >&2
  exit 1
fi
