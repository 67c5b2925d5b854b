#!/usr/bin/env bash
set -u

database=${1:-${DB:-build/sre/3_place.odb}}
chain_report=${2:-${CHAIN_REPORT:-build/sre/reports/scan_chains.txt}}
work=${WORK:-build/checks/scan_shift}
threads=${THREADS:-4}
script_dir=$(dirname "$0")
kit_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"
[ -f "$chain_report" ] || fail "no chain report $chain_report"

# NETLIST
# NETLIST names a netlist to simulate in place of the database's own, such as
# a copy with a fault put in by hand.
if [ -n "${NETLIST:-}" ]; then
  netlist=$NETLIST
  [ -f "$netlist" ] || fail "no netlist $netlist"
else
  [ -f "$database" ] || fail "no database $database"
  netlist=$work/sre_scan.v
  rm -f "$netlist"
  DB=$database NETLIST=$netlist openroad -exit -no_init -threads 1 "$script_dir/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist (see $work/write_netlist.log)"
  [ -s "$netlist" ] || fail "openroad wrote no netlist (see $work/write_netlist.log)"
fi
echo "netlist $netlist, chains from $chain_report"

# CELL MODELS
# Yosys turns the Liberty functions into Verilog. It leaves out the clock
# gates, whose behaviour is a state table, so those get a latch model here.
models=$work/cells.v
read_commands=""
for vt in LVT SLVT RVT SRAM; do
  for file in "$kit_lib"/asap7sc7p5t_{SEQ,INVBUF,AO,OA,SIMPLE}_${vt}_TT_nldm_*.lib*; do
    [ -f "$file" ] || fail "no Liberty file $file"
    plain=$work/lib/$(basename "$file" .gz)
    mkdir -p "$work/lib"
    case $file in
      *.gz) zcat "$file" > "$plain" ;;
      *) cp "$file" "$plain" ;;
    esac
    read_commands+="read_liberty -ignore_miss_func $plain; "
  done
done
yosys -q -p "$read_commands write_verilog -noattr $models" > "$work/models.log" 2>&1 \
  || fail "yosys could not model the cells (see $work/models.log)"

gates=$work/clock_gates.v
: > "$gates"
for cell in $(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
  sed "s/CELL_NAME/$cell/" "$script_dir/clock_gate_model.v" >> "$gates"
done

# EXPECTED CHAINS
plusargs=()
chains=0
chained_flops=0
while read -r chain length inverting first last; do
  case $chain in
    \#*|"") continue ;;
  esac
  [[ $chain =~ ^[0-9]+$ && $length =~ ^[0-9]+$ && $inverting =~ ^(yes|no)$ ]] \
    || fail "cannot read the line '$chain $length $inverting' of $chain_report"
  plusargs+=("+length$chain=$length" "+inverting$chain=$([ "$inverting" = yes ] && echo 1 || echo 0)")
  chains=$((chains + 1))
  chained_flops=$((chained_flops + length))
done < "$chain_report"
[ "$chains" -eq 16 ] || fail "$chain_report lists $chains chains, not 16"
scan_flops=$(grep -cE '^ *SDFH[A-Za-z0-9_]* ' "$netlist")
[ "$scan_flops" -eq "$chained_flops" ] \
  || fail "the netlist has $scan_flops scan flops and the chains hold $chained_flops"
echo "$scan_flops scan flops in the netlist, as many as the chains of the report hold"

# BUILD AND RUN
# Icarus is the default because its flops start unknown, so a chain that is
# not flushed shows. SIMULATOR=verilator builds in about a minute on four
# threads and runs in seconds, but it has two states only.
simulator=${SIMULATOR:-icarus}
case $simulator in
  icarus)
    iverilog -g2012 -s sre_scan_tb -o "$work/sre_scan_tb.vvp" \
      "$script_dir/sre_scan_tb.sv" "$netlist" rtl/macros/*.sv -l "$models" -l "$gates" \
      > "$work/build.log" 2>&1 || fail "iverilog could not build the testbench (see $work/build.log)"
    vvp -n "$work/sre_scan_tb.vvp" "${plusargs[@]}" +seed=1 > "$work/run.log" 2>&1
    status=$?
    ;;
  verilator)
    rm -rf "$work/obj"
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module sre_scan_tb -Mdir "$work/obj" -o sre_scan_tb \
      "$script_dir/sre_scan_tb.sv" "$netlist" rtl/macros/*.sv -v "$models" -v "$gates" \
      > "$work/build.log" 2>&1 || fail "verilator could not build the testbench (see $work/build.log)"
    "$work/obj/sre_scan_tb" "${plusargs[@]}" +seed=1 > "$work/run.log" 2>&1
    status=$?
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac

grep -E "^(chain|SCAN SHIFT|[0-9]+ scan_out)" "$work/run.log"
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$work/run.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation ended without a verdict (status $status, see $work/run.log)"
[ $status -eq 0 ] || fail "the simulation exited with status $status"
case $verdict in
  "SCAN SHIFT PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
