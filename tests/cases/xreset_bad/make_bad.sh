#!/bin/sh
# RTL copy with one reset removed
set -eu

out_dir=$1
shift
mkdir -p "$out_dir"
for file in "$@"; do
  cp "$file" "$out_dir/"
done

# Drop the first assignment of bvalid_q, which is its reset, so that s_axil_bvalid_o is unknown after reset
echo "xreset bad case: removing the reset of bvalid_q in ufr_axil.sv"
target=$out_dir/ufr_axil.sv
before=$(grep -c "bvalid_q *<= 1'b0;" "$target")
sed -i "0,/bvalid_q *<= 1'b0;/{/bvalid_q *<= 1'b0;/d}" "$target"
after=$(grep -c "bvalid_q *<= 1'b0;" "$target" || true)

# Stop if the edit did not land, so that the case never turns into a good copy
if [ "$before" -ne $((after + 1)) ]; then
  echo "xreset bad case: the reset line was not found" >&2
  exit 1
fi

# List the files for the simulator
for file in "$@"; do
  echo "$out_dir/$(basename "$file")"
done > "$out_dir/files.f"
