#!/bin/bash
set -e

fail() {
  echo "decap_capacitance: $*" >&2
  exit 1
}

[ -n "$1" ] || fail "usage: $0 SCRATCH_DIR [CELL...]"
scratch=$1
work=$(realpath -m "$scratch")
shift
cells=${*:-sg13g2_decap_4 sg13g2_decap_8}

# scratch folder outside the checkout, by real and by given path
repo=$(realpath "$(dirname "$0")/..")
for path in "$work" "$(realpath -m -s "$scratch")"; do
  case $path/ in "$repo"/*) fail "scratch folder $scratch is inside the repository" ;; esac
done

command -v ngspice >/dev/null || fail "ngspice not found"
kit=$PDK_ROOT/ihp-sg13g2
models=$kit/libs.tech/ngspice/models/cornerMOSlv.lib
netlist=$kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
for file in "$models" "$netlist" "$kit/libs.tech/ngspice/.spiceinit"; do
  [ -f "$file" ] || fail "missing $file (PDK_ROOT=$PDK_ROOT)"
done

mkdir -p "$work"
cp "$kit/libs.tech/ngspice/.spiceinit" "$work/"
: >"$work/leakage.txt"

# corner, model section, supply, temperature
while read -r corner section supply temperature; do
  if ! grep -qiE "^\.lib[[:space:]]+$section[[:space:]]*\$" "$models"; then
    [ "$corner" != typ ] || fail "no $section section in $models"
    echo "decap_capacitance: no $section section, $corner corner skipped" >&2
    continue
  fi

  # one supply per cell, 1 V ac on top of the dc bias
  deck=$work/$corner.cir
  {
    echo "decap capacitance $corner $supply V $temperature C"
    echo ".lib $models $section"
    echo ".include $netlist"
    echo ".temp $temperature"
    index=0
    for cell in $cells; do
      index=$((index + 1))
      echo "v$index vdd$index 0 dc $supply ac 1"
      echo "x$index vdd$index 0 $cell"
    done
    echo ".control"
    echo "op"
    index=0
    for cell in $cells; do
      index=$((index + 1))
      echo "let leakage = -i(v$index)"
      echo "echo leakage $cell \$&leakage"
    done
    echo "ac lin 1 1meg 1meg"
    index=0
    for cell in $cells; do
      index=$((index + 1))
      echo "let capacitance = -imag(i(v$index)) / (2 * pi * 1e6)"
      echo "echo capacitance $cell \$&capacitance"
    done
    echo ".endc"
    echo ".end"
  } >"$deck"

  log=$work/$corner.log
  (cd "$work" && PDK=ihp-sg13g2 ngspice -b "$deck" </dev/null >"$log" 2>&1) || {
    grep -i -m5 error "$log" >&2 || tail -5 "$log" >&2
    fail "ngspice failed on $deck"
  }

  number='^[-+]?[0-9.]+([eE][-+]?[0-9]+)?$'
  for cell in $cells; do
    capacitance=$(awk -v cell="$cell" '$1 == "capacitance" && $2 == cell { print $3 }' "$log")
    leakage=$(awk -v cell="$cell" '$1 == "leakage" && $2 == cell { print $3 }' "$log")
    [[ $capacitance =~ $number && $leakage =~ $number ]] || fail "no result for $cell at $corner in $log"
    awk -v cell="$cell" -v corner="$corner" -v farad="$capacitance" \
      'BEGIN { printf "%s %s %.2f\n", cell, corner, farad * 1e15 }'
    # standby current in pA and power in pW
    awk -v cell="$cell" -v corner="$corner" -v ampere="$leakage" -v volt="$supply" \
      'BEGIN { printf "%s %s %.1f %.1f\n", cell, corner, ampere * 1e12, ampere * volt * 1e12 }' >>"$work/leakage.txt"
  done
done <<END
typ mos_tt 1.20 25
slow mos_ss 1.08 125
fast mos_ff 1.32 -40
END
