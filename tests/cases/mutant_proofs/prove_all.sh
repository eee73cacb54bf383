#!/bin/bash
# Each miter compares a module with a survivor's mutation against the frozen
# module from a start of zeros, for any sequence of its free inputs. The
# survivor miters must be proved and the miters with a fault that does reach
# an output must fail, or the script exits non-zero.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/mutant_proofs}
mkdir -p "$work"
cd "$root"

status=0
prove() {
  local name=$1 expect=$2 label=$3 got
  shift 3
  yosys -q -p "read_slang --top $name $*; proc; flatten; opt; memory; opt; setundef -undriven -zero; async2sync; \
    dffunmap; formalff -clk2ff; techmap; opt -fast; aigmap; setundef -init -zero; opt_clean -purge; \
    write_aiger -zinit $work/$label.aig" > "$work/$label.yosys.log" 2>&1
  if [ $? -ne 0 ]; then
    got="not built"
  else
    timeout 600 yosys-abc -c "read_aiger $work/$label.aig; &get; &lcorr; &scl; &put; pdr" > "$work/$label.abc.log" 2>&1
    if grep -q "Property proved" "$work/$label.abc.log"; then
      got=proved
    elif grep -q "was asserted in frame" "$work/$label.abc.log"; then
      got="failed, $(grep -o 'asserted in frame [0-9]*' "$work/$label.abc.log")"
    else
      got=undecided
    fi
  fi
  if [ "${got%%,*}" = "$expect" ]; then
    echo "$label: $got, as expected"
  else
    echo "$label: $got, expected $expect"
    status=1
  fi
}

cases=tests/cases/mutant_proofs
copies=$work/copies
python3 $cases/write_copies.py rtl "$copies" || { echo "MUTANT_PROOFS FAIL copies not written"; exit 1; }
idft="rtl/aulrx_pkg.sv rtl/idft_radix3.sv rtl/idft_radix5.sv $cases/clock_gate_stub.sv"

for set in survivors faults; do
  if [ $set = survivors ]; then expect=proved; else expect=failed; fi

  # SEED 2, SURVIVOR 93
  prove miter93 $expect 93_$set $copies/originals/rot_orig.sv $copies/$set/rot_mut.sv $cases/miter93.sv

  # SEED 2, SURVIVOR 94
  prove miter94 $expect 94_$set $copies/originals/r2_orig.sv $copies/$set/r2_mut.sv $cases/miter94.sv

  # SEED 3, SURVIVOR 21
  prove miter21 $expect 21_$set $idft $copies/$set/idft_radix5_mut.sv $cases/miter21.sv

  # RELEASE 1.2, SEED 3, SURVIVOR 30
  prove miter30 $expect 30_$set $copies/originals/walker_orig.sv $copies/$set/walker_mut.sv $cases/miter30.sv
done

if [ $status -eq 0 ]; then echo "MUTANT_PROOFS PASS"; else echo "MUTANT_PROOFS FAIL"; fi
exit $status
