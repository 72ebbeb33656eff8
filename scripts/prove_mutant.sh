#!/bin/sh
# usage: scripts/prove_mutant.sh HARNESS.f CHANGE.patch
# exit 0 when the change leaves every output of the harness as it was, 1 at a difference, 2 with no answer
set -e

list=$1
change=$2
top=$(basename "$list" .f)
name=$(basename "$change" .patch)
work=build/mutants/$name
limit=${PROOF_SECONDS:-1200}

rm -rf "$work"
mkdir -p "$work/changed"
files=$(grep -v '^#' "$list")
for file in $files; do
  mkdir -p "$work/changed/$(dirname "$file")"
  cp "$file" "$work/changed/$file"
done
patch -s -d "$work/changed" -p1 <"$change" || exit 2

read_design() {
  echo "read_verilog -sv tests/mutants/sg13g2_slgcp_1.v"
  echo "read_slang -D SYNTHESIS --top $top --single-unit --ignore-timing --ignore-assertions $*"
  echo "hierarchy -top $top"
  echo "proc"
  echo "flatten"
  echo "opt_clean"
}

{ read_design $files; echo "write_rtlil $work/original.il"; } >"$work/original.ys"
{ read_design $(for file in $files; do echo "$work/changed/$file"; done); echo "write_rtlil $work/changed.il"; } \
  >"$work/changed.ys"

run_yosys() {
  yosys -q -l "$work/$1.log" "$work/$1.ys" >/dev/null 2>&1 || { tail -5 "$work/$1.log"; exit 2; }
}

run_yosys original
run_yosys changed
python3 scripts/clock_gates_to_enables.py "$work/original.il" "$work/original_enables.il" || exit 2
python3 scripts/clock_gates_to_enables.py "$work/changed.il" "$work/changed_enables.il" || exit 2

# both copies in one miter, every flip-flop starting at zero, the reset state of the units
cat >"$work/miter.ys" <<END
read_rtlil $work/original_enables.il
rename $top original
design -stash original
read_rtlil $work/changed_enables.il
rename $top changed
design -stash changed
design -copy-from original -as original original
design -copy-from changed -as changed changed
miter -equiv -flatten original changed miter
hierarchy -top miter
memory -nomap
memory_map
opt_clean
async2sync
techmap
opt -fast
dffunmap
setundef -zero -init
aigmap
write_aiger -zinit $work/miter.aig
END
run_yosys miter

# registers equal in both copies are merged first, so that the search sees only what the change touches
set +e
yosys-abc -c "read_aiger $work/miter.aig; strash; scorr -C 100000; print_stats; pdr -T $limit" >"$work/proof.log" 2>&1
set -e
if grep -q "Property proved" "$work/proof.log"; then
  echo "PASS  $name: proved equal to the rtl in $top"
  exit 0
elif grep -q "was asserted in frame" "$work/proof.log"; then
  echo "FAIL  $name: differs from the rtl in $top, $(grep -o 'asserted in frame [0-9]*' "$work/proof.log")"
  exit 1
fi
echo "FAIL  $name: no answer within $limit s ($work/proof.log)"
exit 2
