#!/bin/sh
# ============================================================================
# run.sh - sequential equivalence of the result port before and after the
# boundary registers
# ============================================================================
#
# usage: scripts/merge_equivalence/run.sh OUT_DIR [JOBS]
#
# Proves tm_merge of the current RTL equivalent to the version of commit
# b2266ed (the last before the port registers) from reset on, by a property-
# directed reachability run (SymbiYosys, abc pdr) for each bit of the result.
# Each clock gate is replaced by its enable (ungate.py). Two bad copies of
# the new version must fail: one with the two output slots swapped, and one
# with bit 37 of the result inverted, which must fail at bit 37 and pass at
# bit 36. Any run that does not end in the expected verdict fails the check.

set -eu

OLD_COMMIT=b2266ed
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
OUT=${1:?usage: run.sh OUT_DIR [JOBS]}
JOBS=${2:-4}
WIDTH=64

command -v sby >/dev/null || { echo "FAIL: sby is not installed"; exit 1; }
mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)
rm -rf "$OUT"/*

git -C "$ROOT" show "$OLD_COMMIT:rtl/tm_merge.sv" > "$OUT/merge_old_src.sv" || {
  echo "FAIL: the old version (commit $OLD_COMMIT) is not in this checkout's history"; exit 1; }
python3 "$HERE/ungate.py" "$OUT/merge_old_src.sv" "$OUT/merge_old.sv" tm_merge_old
python3 "$HERE/ungate.py" "$ROOT/rtl/tm_merge.sv" "$OUT/merge_new.sv"
grep -q "localparam int RESULT_W = $WIDTH;" "$ROOT/rtl/tm_pkg.sv" || {
  echo "FAIL: RESULT_W is not $WIDTH in tm_pkg.sv"; exit 1; }

# Bad copies, each checked to differ from the good one
sed 's/assign result_data = read_slot_q ? slot_q\[1\] : slot_q\[0\];/assign result_data = read_slot_q ? slot_q[0] : slot_q[1];/' \
  "$OUT/merge_new.sv" > "$OUT/bad_slots.sv"
sed "s/assign result_data = read_slot_q ? slot_q\[1\] : slot_q\[0\];/assign result_data = (read_slot_q ? slot_q[1] : slot_q[0]) ^ (RESULT_W'(1) << 37);/" \
  "$OUT/merge_new.sv" > "$OUT/bad_bit.sv"
for bad in bad_slots bad_bit; do
  if cmp -s "$OUT/merge_new.sv" "$OUT/$bad.sv"; then
    echo "FAIL: the bad copy $bad could not be made"; exit 1
  fi
done

# One configuration a run: name, new version, bit, expected verdict
write_run() {
  cat > "$OUT/$1.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang tm_pkg.sv merge_old.sv $2 proof_top.sv --top proof_top -G BIT=$3
prep -top proof_top

[files]
$ROOT/rtl/tm_pkg.sv
$OUT/merge_old.sv
$OUT/$2
$HERE/proof_top.sv
SBY
  echo "$1 $4" >> "$OUT/expected.txt"
}

bit=0
while [ $bit -lt $WIDTH ]; do
  write_run "bit$bit" merge_new.sv $bit PASS
  bit=$((bit + 1))
done
write_run bad_slots_bit5 bad_slots.sv 5 FAIL
write_run bad_bit_bit37 bad_bit.sv 37 FAIL
write_run bad_bit_bit36 bad_bit.sv 36 PASS

cut -d' ' -f1 "$OUT/expected.txt" | xargs -P "$JOBS" -I{} sh -c \
  'cd "$1" && timeout 1800 sby -f {}.sby > {}.log 2>&1; true' _ "$OUT"

status=0
passed=0
while read -r name expected; do
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$OUT/$name.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    echo "FAIL $name: no verdict (see $name.log)"
    status=1
  elif [ "$verdict" != "$expected" ]; then
    echo "FAIL $name: $verdict, expected $expected"
    status=1
  else
    passed=$((passed + 1))
  fi
done < "$OUT/expected.txt"
total=$(wc -l < "$OUT/expected.txt")
echo "merge equivalence: $passed of $total runs as expected ($WIDTH bits, 3 bad-copy runs)"
exit $status
