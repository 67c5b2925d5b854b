#!/usr/bin/env bash
set -u

work=${WORK:-build/checks/reset_sim}
rtl_root=${RTL_ROOT:-.}
script_dir=$(dirname "$0")

fail() {
  echo "RESET SIM FAIL: $*"
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"

# SOURCES
# RTL_ROOT is the checkout to judge, which may be a copy with a fault put in by
# hand. Its own design.json names the RTL files, so the list and the files
# always come from the same tree.
design=$rtl_root/design.json
[ -f "$design" ] || fail "no $design"
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
[ -n "$rtl_files" ] || fail "$design names no RTL files"
sources=()
for file in $rtl_files; do
  [ -f "$rtl_root/$file" ] || fail "no RTL file $rtl_root/$file"
  sources+=("$rtl_root/$file")
done
for file in "$rtl_root"/rtl/macros/*.sv; do
  [ -f "$file" ] || fail "no macro models in $rtl_root/rtl/macros"
  sources+=("$file")
done

# The RTL instantiates the kit's clock gate, which has no Verilog model in the kit.
sed "s/CELL_NAME/ICGx1_ASAP7_75t_R/" "$script_dir/../scan_shift/clock_gate_model.v" > "$work/clock_gate.v" \
  || fail "cannot write the clock gate model"

# BUILD AND RUN
iverilog -g2012 -s sre_reset_tb -o "$work/sre_reset_tb.vvp" \
  "$script_dir/sre_reset_tb.sv" "${sources[@]}" "$work/clock_gate.v" > "$work/build.log" 2>&1 \
  || fail "iverilog could not build the testbench (see $work/build.log)"

vvp -n "$work/sre_reset_tb.vvp" > "$work/run.log" 2>&1
status=$?
grep -v -E '\$finish called' "$work/run.log"
verdict=$(grep -E '^RESET SIM (PASS|FAIL)' "$work/run.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation ended without a verdict (status $status, see $work/run.log)"
[ $status -eq 0 ] || fail "the simulation exited with status $status"
case $verdict in
  "RESET SIM PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
