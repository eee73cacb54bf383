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
  local name=$1 expect=$2 got
  shift 2
  yosys -q -p "read_slang --top $name $*; proc; flatten; opt; memory; opt; setundef -undriven -zero; async2sync; \
    dffunmap; formalff -clk2ff; techmap; opt -fast; aigmap; setundef -init -zero; opt_clean -purge; \
    write_aiger -zinit $work/$name.aig" > "$work/$name.yosys.log" 2>&1
  if [ $? -ne 0 ]; then
    got="not built"
  else
    timeout 600 yosys-abc -c "read_aiger $work/$name.aig; &get; &lcorr; &scl; &put; pdr" > "$work/$name.abc.log" 2>&1
    if grep -q "Property proved" "$work/$name.abc.log"; then
      got=proved
    elif grep -q "was asserted in frame" "$work/$name.abc.log"; then
      got="failed, $(grep -o 'asserted in frame [0-9]*' "$work/$name.abc.log")"
    else
      got=undecided
    fi
  fi
  if [ "${got%%,*}" = "$expect" ]; then
    echo "$name: $got, as expected"
  else
    echo "$name: $got, expected $expect"
    status=1
  fi
}

cases=tests/cases/mutant_proofs
copies=$work/copies
python3 $cases/write_copies.py rtl "$copies" || { echo "MUTANT_PROOFS FAIL copies not written"; exit 1; }
idft="rtl/aulrx_pkg.sv rtl/idft_radix3.sv rtl/idft_radix5.sv $cases/clock_gate_stub.sv"

# SEED 2, SURVIVOR 93
prove miter93 proved $copies/rot_orig.sv $copies/rot_mut.sv $cases/miter93.sv
prove miter93bad failed $copies/rot_orig.sv $copies/rot_bad.sv $cases/miter93bad.sv

# SEED 2, SURVIVOR 94
prove miter94 proved $copies/r2_orig.sv $copies/r2_mut.sv $cases/miter94.sv
prove miter94bad failed $copies/r2_orig.sv $copies/r2_bad.sv $cases/miter94bad.sv

# SEED 3, SURVIVOR 21
prove miter21s proved $idft $copies/idft_radix5_m21.sv $cases/miter21s.sv
prove miter21sbad failed $idft $copies/idft_radix5_bad.sv $cases/miter21sbad.sv

if [ $status -eq 0 ]; then echo "MUTANT_PROOFS PASS"; else echo "MUTANT_PROOFS FAIL"; fi
exit $status
