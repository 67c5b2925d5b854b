#!/usr/bin/env bash
set -u

database=${DB:-build/sre/3_place.odb}
chain_report=${CHAIN_REPORT:-build/sre/reports/scan_chains.txt}
final_database=${FINAL_DB:-build/sre/6_final.odb}
final_spef=${FINAL_SPEF:-build/sre/6_final.spef}
views=${VIEWS_DIR:-build/views}
work=build/checks/bad_inputs
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
openroad_edit=(openroad -exit -no_init -threads 1)
checks=("$@")
[ ${#checks[@]} -gt 0 ] || checks=(chain-ends scan reset vt-mix clock-tree floorplan constraints views model-correlation top-trial pins)

mkdir -p "$work" || exit 1
failures=0

# VERDICT
# A check must fail on its bad input, and its output must name the fault. A
# failure for some other reason, such as a crash, shows nothing.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "BAD INPUT FAIL: $name passed on its bad input (see $log)"
    failures=$((failures + 1))
  elif grep -qE "$pattern" "$log"; then
    echo "bad input $name: the check failed, as it must"
    grep -E "$pattern" "$log" | awk 'NR <= 3 { print "  " $0; next } { last = $0 } END { if (last != "") print "  " last }'
  else
    echo "BAD INPUT FAIL: $name failed with status $status, but not on the fault (see $log)"
    tail -5 "$log" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

not_made() {
  echo "BAD INPUT FAIL: $1: $2"
  failures=$((failures + 1))
}

need_database() {
  [ -f "$database" ] || { not_made "$1" "no database $database"; return 1; }
}

# CHAIN END MOVES
# The flow's chain trace (verify_chain) must fail when a chain is cut after
# its ends were moved.
bad_chain_ends() {
  need_database chain-ends || return
  expect_failure chain-ends "scan chain 13 broken" \
    env DB="$database" BREAK=1 "${openroad_edit[@]}" scripts/chain_end_moves.tcl
}

# SCAN SHIFT
# One flop in the middle of the netlist gets its SI tied low, which breaks
# the chain that it is on.
bad_scan() {
  local dir=$work/scan_shift
  need_database scan || return
  [ -f "$chain_report" ] || { not_made scan "no chain report $chain_report"; return; }
  mkdir -p "$dir"
  DB=$database NETLIST=$dir/sre_scan_good.v "${openroad_edit[@]}" scripts/scan_shift/write_netlist.tcl \
    > "$dir/write_netlist.log" 2>&1 || { not_made scan "no netlist from $database (see $dir/write_netlist.log)"; return; }
  python3 - "$dir/sre_scan_good.v" "$dir/sre_scan.v" <<'EOF' || { not_made scan "cannot break a chain in the netlist"; return; }
import re
import sys

text = open(sys.argv[1]).read()
flops = list(re.finditer(r"^ *SDFH\S* +(\S+) +\((.*?)\);", text, re.M | re.S))
if not flops:
    sys.exit("no scan flops in the netlist")
flop = flops[len(flops) // 2]
body = flop.group(2)
broken, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", body)
if count != 1:
    sys.exit(f"{flop.group(1)} has {count} SI connections")
start, end = flop.span(2)
open(sys.argv[2], "w").write(text[:start] + broken + text[end:])
print(f"SI of {flop.group(1)} tied low")
EOF
  expect_failure scan "^chain .*FAIL$|SCAN SHIFT FAIL: [1-9][0-9]* of" \
    env NETLIST="$dir/sre_scan.v" WORK="$dir/run" scripts/scan_shift/run.sh "$database" "$chain_report"
}

# RESET SIMULATION
# The copy's result register keeps res_valid through reset, so res_valid is
# unknown once the reset ends. The faulty module moves to a file that only the
# copy's design.json names, so the check must take its file list from the
# copy. A second copy has no design.json at all.
bad_reset() {
  local copy=$work/rtl_copy
  local bare=$work/rtl_copy_bare
  rm -rf "$copy" "$bare"
  mkdir -p "$copy" "$bare"
  cp -r rtl design.json "$copy"/ || { not_made reset "cannot copy the RTL"; return; }
  python3 - "$copy" <<'EOF' || { not_made reset "cannot remove the reset of valid"; return; }
import json
import os
import sys

root = sys.argv[1]
path = os.path.join(root, "rtl/sre_result.sv")
text = open(path).read()
reset = "    if (reset) begin\n      valid <= 1'b0;\n"
if text.count(reset) != 1:
    sys.exit(f"{path}: the reset of valid is not where it was")
os.remove(path)
open(os.path.join(root, "rtl/sre_result_no_reset.sv"), "w").write(text.replace(reset, "    if (reset) begin\n"))

design_path = os.path.join(root, "design.json")
design = json.load(open(design_path))
files = design["files"]
if files.count("rtl/sre_result.sv") != 1:
    sys.exit(f"{design_path} does not name rtl/sre_result.sv once")
files[files.index("rtl/sre_result.sv")] = "rtl/sre_result_no_reset.sv"
json.dump(design, open(design_path, "w"), indent=2)
EOF
  expect_failure reset "res_valid is X|RESET SIM FAIL: [0-9]+ of" \
    env RTL_ROOT="$copy" WORK="$work/reset_sim" scripts/reset_sim/run.sh

  cp -r rtl "$bare"/ || { not_made reset-design "cannot copy the RTL"; return; }
  expect_failure reset-design "RESET SIM FAIL: no \S*design.json" \
    env RTL_ROOT="$bare" WORK="$work/reset_sim_bare" scripts/reset_sim/run.sh
}

# VT MIX
# LVT cells are swapped to their SLVT twins until SLVT makes up 30% of the
# counted cells, five points over the cap. The placed database itself, judged
# as if the leakage ECO had run, must fail the RVT floor.
bad_vt_mix() {
  local bad=$work/vt_mix_slvt.odb
  need_database vt-mix || return
  rm -f "$bad"
  cat > "$work/swap_slvt.tcl" <<'EOF'
read_db $::env(DB)
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set goal [expr {int(ceil(0.30 * [llength $cells]))}]
foreach inst $cells {
  if {$slvt >= $goal} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr slvt
  }
}
puts "SLVT $slvt of [llength $cells] cells"
if {$slvt < $goal} {
  error "only $slvt SLVT cells, $goal wanted"
}
write_db $::env(BAD_DB)
EOF
  if DB=$database BAD_DB=$bad "${openroad_edit[@]}" "$work/swap_slvt.tcl" > "$work/swap_slvt.log" 2>&1 && [ -f "$bad" ]; then
    expect_failure vt-mix-slvt "VT MIX FAIL: SLVT .*\(not judged\)" \
      env -u LEAKAGE_ECO make --no-print-directory check-vt-mix DB="$bad"
  else
    not_made vt-mix-slvt "cannot swap cells to SLVT (see $work/swap_slvt.log)"
  fi
  expect_failure vt-mix-rvt "VT MIX FAIL: .*RVT [0-9.]+% \(at least" \
    env LEAKAGE_ECO=1 make --no-print-directory check-vt-mix DB="$database"
}

# CLOCK TREE
# The placed database has no tree yet.
bad_clock_tree() {
  need_database clock-tree || return
  expect_failure clock-tree "CLOCK TREE FAIL: .*tree is not built" \
    env -u IDEAL_CLOCKS make --no-print-directory check-clock-tree CTS_DB="$database"
}

# FLOORPLAN
# Two neighbours on the west edge trade places in one copy. In another, a
# capture memory is turned to R0 on the same footprint.
bad_floorplan() {
  local pins=$work/floorplan_pins.odb
  local orient=$work/floorplan_orient.odb
  need_database floorplan || return
  rm -f "$pins" "$orient"
  cat > "$work/swap_pins.tcl" <<'EOF'
read_db $::env(DB)
set block [ord::get_db_block]
set shapes {}
foreach name {s_valid s_first} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    error "no single pin $name"
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lappend shapes [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$pin getPlacementStatus]]
}
foreach shape $shapes other [lreverse $shapes] {
  lassign $shape bterm
  lassign $other - layer x0 y0 x1 y1 status
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus $status
  puts "[$bterm getName] moved to $y0 to $y1"
}
write_db $::env(BAD_DB)
EOF
  if DB=$database BAD_DB=$pins "${openroad_edit[@]}" "$work/swap_pins.tcl" > "$work/swap_pins.log" 2>&1 && [ -f "$pins" ]; then
    expect_failure floorplan-pins "FAIL +west pins in the listed order \([1-9]" \
      make --no-print-directory check-floorplan DB="$pins"
  else
    not_made floorplan-pins "cannot swap the pins (see $work/swap_pins.log)"
  fi

  cat > "$work/turn_macro.tcl" <<'EOF'
read_db $::env(DB)
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *capture_x* [$inst getName]]} {
    puts "[$inst getName] [$inst getOrient] turned to R0"
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr turned
  }
}
if {$turned != 1} {
  error "$turned capture memories match *capture_x*"
}
write_db $::env(BAD_DB)
EOF
  if DB=$database BAD_DB=$orient "${openroad_edit[@]}" "$work/turn_macro.tcl" > "$work/turn_macro.log" 2>&1 && [ -f "$orient" ]; then
    expect_failure floorplan-orient "FAIL +\S*capture_x\S* R180 .*\(R0 " \
      make --no-print-directory check-floorplan DB="$orient"
  else
    not_made floorplan-orient "cannot turn the macro (see $work/turn_macro.log)"
  fi
}

# CONSTRAINTS
# The check is given a copy of the functional SDC that names a port the design
# does not have, and then an SDC file that does not exist.
bad_constraints() {
  local sdc=$work/sre_func_bad.sdc
  need_database constraints || return
  cp constraints/sre_func.sdc "$sdc" || { not_made constraints "cannot copy the SDC"; return; }
  echo 'set_input_delay {*}$core_edge -max 400 [get_ports {s_valid s_strobe}]' >> "$sdc"
  expect_failure constraints "FAIL sdc: .*s_strobe" \
    env DB="$database" MODE=func SDC="$sdc" openroad -exit -no_init scripts/check_constraints.tcl
  expect_failure constraints-missing "FAIL sdc: cannot read" \
    env DB="$database" MODE=func SDC="$work/sre_func_missing.sdc" openroad -exit -no_init scripts/check_constraints.tcl
}

# HAND-OFF VIEWS
# Each case is a copy of the delivered views, linked file by file, with one
# file damaged: the fast functional model cut off halfway, the LEF without
# the pin s_first, the fast model replaced by the slow one under the fast
# one's name and voltage, as a writer with both corners loaded would have
# made it, the
# LEF's obstructions stopping 1.057 um short of the south and north edges and
# the clk pin a signal, as the abstract writer gives them, the slow model
# with its area line unterminated, as the model writer gives it, the slow
# model without its pin limits, supply pins and voltage map, as release 1.1
# delivered it, the fast model with the slow corner's VDD, and the typical
# model in ns with no load unit, its limits unchanged.
copy_views() {
  local name=$1 file
  rm -rf "$work/views_$name"
  mkdir -p "$work/views_$name"
  for file in "$(realpath "$views")"/*.*; do
    ln -s "$file" "$work/views_$name/"
  done
}

bad_views() {
  local good name
  [ -f "$views/sre.lef" ] || { not_made views "no views in $views (make views)"; return; }
  good=$(realpath "$views")
  for name in truncated lef corners obstruction area limits voltage units; do
    copy_views $name
  done

  local lib=$work/views_truncated/sre_func_FF_late.lib
  rm "$lib"
  head -c $(($(stat -c %s "$good/sre_func_FF_late.lib") / 2)) "$good/sre_func_FF_late.lib" > "$lib"
  expect_failure views-truncated "FAIL +sre_func_FF_late.lib reads" \
    make --no-print-directory check-views VIEWS_DIR="$work/views_truncated" VIEW_MODES=func

  local lef=$work/views_lef/sre.lef
  rm "$lef"
  awk '/^  PIN s_first$/ { skip = 1 } !skip { print } /^  END s_first$/ { skip = 0 }' "$good/sre.lef" > "$lef"
  if grep -q "PIN s_first" "$lef" || ! grep -q "PIN s_valid" "$lef"; then
    not_made views-lef "cannot remove the pin s_first from the LEF"
  else
    expect_failure views-lef "FAIL +every port has a LEF pin \(1 missing: s_first" \
      make --no-print-directory check-views VIEWS_DIR="$work/views_lef" VIEW_MODES=func
  fi

  lib=$work/views_corners/sre_func_FF_late.lib
  rm "$lib"
  sed 's/^library (sre_func_SS)/library (sre_func_FF)/; s/^  voltage_map (VDD, 0.63);$/  voltage_map (VDD, 0.77);/' \
    "$good/sre_func_SS_late.lib" > "$lib"
  expect_failure views-corners "FAIL +.*clock-to-output falls from corner to corner" \
    make --no-print-directory check-views VIEWS_DIR="$work/views_corners" VIEW_MODES=func

  lef=$work/views_obstruction/sre.lef
  rm "$lef"
  awk '/^  OBS$/ { obstruction = 1 } obstruction && /^ +RECT / { $0 = "     RECT  0 1.057 111.78 220.343 ;" }
    /^  PIN clk$/ { clock = 1 } clock && /USE CLOCK/ { sub(/CLOCK/, "SIGNAL"); clock = 0 } { print }' \
    "$good/sre.lef" > "$lef"
  expect_failure views-obstruction "FAIL +obstructions cover the whole outline on M1 to M9 \(9 layers|FAIL +clock pins are of use CLOCK \(clk SIGNAL" \
    make --no-print-directory check-views VIEWS_DIR="$work/views_obstruction" VIEW_MODES=func

  lib=$work/views_area/sre_func_SS_late.lib
  rm "$lib"
  sed -E 's/^( *area : [0-9.]+) ;$/\1 /' "$good/sre_func_SS_late.lib" > "$lib"
  expect_failure views-area "FAIL +sre_func_SS_late.lib ends every simple attribute with a semicolon \(1 do not" \
    make --no-print-directory check-views VIEWS_DIR="$work/views_area" VIEW_MODES=func

  lib=$work/views_limits/sre_func_SS_late.lib
  rm "$lib"
  awk '/^ *pg_pin *\(/ { skip = 1 } skip { if (/}/) skip = 0; next }
    !/^ *(voltage_map|max_transition|max_capacitance|related_power_pin|related_ground_pin)[ (:]/' \
    "$good/sre_func_SS_late.lib" > "$lib"
  if grep -qE "pg_pin|voltage_map|max_transition|max_capacitance|related_(power|ground)_pin" "$lib" \
      || ! grep -q "pin(\"s_valid\")" "$lib"; then
    not_made views-limits "cannot strip the limits and supplies from the slow model"
  else
    expect_failure views-limits "FAIL +sre_func_SS_late.lib: (voltage_map|supply pins|related_power_pin|max_transition|max_capacitance)" \
      make --no-print-directory check-views VIEWS_DIR="$work/views_limits" VIEW_MODES=func
  fi

  lib=$work/views_voltage/sre_func_FF_late.lib
  rm "$lib"
  sed 's/^  voltage_map (VDD, 0.77);$/  voltage_map (VDD, 0.63);/' "$good/sre_func_FF_late.lib" > "$lib"
  if ! grep -q "^  voltage_map (VDD, 0.63);$" "$lib"; then
    not_made views-voltage "cannot give the fast model the slow corner's VDD"
  else
    expect_failure views-voltage "FAIL +sre_func_FF_late.lib: voltage_map VDD 0.63,.*kit FF 0.77" \
      make --no-print-directory check-views VIEWS_DIR="$work/views_voltage" VIEW_MODES=func
  fi

  lib=$work/views_units/sre_func_TT_late.lib
  rm "$lib"
  sed -E 's/^( *time_unit *: *)"1ps";$/\1"1ns";/; /^ *capacitive_load_unit *\(/d' "$good/sre_func_TT_late.lib" > "$lib"
  if ! grep -qE '^ *time_unit *: *"1ns";$' "$lib" || grep -q "capacitive_load_unit" "$lib"; then
    not_made views-units "cannot change the units of the typical model"
  else
    expect_failure views-units "FAIL +sre_func_TT_late.lib( states its time and load units|: max_transition .* [1-9][0-9]* outside)" \
      make --no-print-directory check-views VIEWS_DIR="$work/views_units" VIEW_MODES=func
  fi
}

# MODEL CORRELATION
# The slow functional model is replaced by the writer's nominal model, one
# file as release 1.0 delivered it, which leaves out the block's derates and
# uncertainty and gives one clock-to-output for both analyses. Then one
# setup arc is taken out of the good comparison.
bad_model_correlation() {
  local nominal=${NOMINAL_MODEL:-build/sre/views_models/sre_func_SS.lib}
  local arcs=${CORRELATION_DIR:-build/checks/sre/model_correlation}
  [ -f "$views/sre.lef" ] || { not_made model-correlation "no views in $views (make views)"; return; }
  [ -f "$nominal" ] || { not_made model-correlation "no nominal model $nominal (make views)"; return; }
  copy_views nominal
  rm "$work/views_nominal/sre_func_SS_late.lib" "$work/views_nominal/sre_func_SS_early.lib"
  cp "$nominal" "$work/views_nominal/sre_func_SS.lib"
  expect_failure model-correlation "s_data\[[0-9]+\] setup .* ps optimistic|MODEL CORRELATION FAIL" \
    make --no-print-directory check-model-correlation VIEWS_DIR="$work/views_nominal" VIEW_MODES=func \
      VIEW_CORNERS=SS CORRELATION_DIR="$work/correlation_nominal"

  [ -f "$arcs/model_func_SS.arcs" ] || { not_made model-correlation-arc "no arcs in $arcs (make views)"; return; }
  rm -rf "$work/correlation_arc"
  mkdir -p "$work/correlation_arc"
  cp "$arcs/flat_func_SS.arcs" "$work/correlation_arc/"
  grep -v '^s_data\[7\] clk setup rise ' "$arcs/model_func_SS.arcs" > "$work/correlation_arc/model_func_SS.arcs"
  expect_failure model-correlation-arc "s_data\[7\] clk setup rise has no arc in the model" \
    python3 scripts/model_correlation.py "$views" "$work/correlation_arc" func SS
}

# TOP TRIAL
# The routed trial top loses the wiring of the net on s_first, and a wire
# of the net on s_valid is moved 20 um into the block's outline.
bad_top_trial() {
  local top=build/sre_top
  [ -f "$top/sre_top.def" ] || { not_made top-trial "no routed trial top in $top (make top-trial)"; return; }
  python3 - "$top/sre_top.def" "$work/sre_top_bad.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text, cut = re.subn(r"(\n    - s_first \([^\n]*\+ USE SIGNAL)\n      \+ ROUTED[^;]*;", r"\1 ;", text)
start = text.index("\n    - s_valid (")
end = text.index(";", start)
entry = text[start:end]
moved = re.sub(r"\( (\d+) (\d+) ", lambda m: f"( {int(m.group(1)) + 20000} {m.group(2)} ", entry, count=1)
if cut != 1 or moved == entry:
    sys.exit("cannot damage the trial top's DEF")
open(sys.argv[2], "w").write(text[:start] + moved + text[end:])
PYTHON
  [ $? -eq 0 ] || { not_made top-trial "cannot damage the trial top's DEF"; return; }
  expect_failure top-trial "PIN REACH unreached s_first|PIN REACH over the block: s_valid" \
    python3 scripts/top_trial/pin_reach.py "$top/block_pins.txt" "$work/sre_top_bad.def"
}

# SLACK AGAINST THE CLOSED DATABASE
# Every LVT cell of the final database goes to RVT, the critical paths among
# them, which is the slow swap that the leakage ECO must refuse. The wires
# stay, so the final parasitics serve the copy too.
bad_slack() {
  local bad=$work/slack_all_rvt.odb
  [ -f "$final_database" ] || { not_made slack "no database $final_database"; return; }
  [ -f "$final_spef" ] || { not_made slack "no parasitics $final_spef"; return; }
  rm -f "$bad"
  cat > "$work/swap_rvt.tcl" <<'EOF'
read_db $::env(DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin] && [$inst swapMaster [$db findMaster $twin]]} {
    incr swapped
  }
}
puts "RVT $swapped cells"
if {$swapped == 0} {
  error "no LVT cell to swap"
}
write_db $::env(BAD_DB)
EOF
  if DB=$final_database BAD_DB=$bad "${openroad_edit[@]}" "$work/swap_rvt.tcl" > "$work/swap_rvt.log" 2>&1 && [ -f "$bad" ]; then
    expect_failure slack "LOWER$|SLACK COMPARE FAIL: [0-9]+ of [0-9]+ worst slacks are lower" \
      make --no-print-directory compare-slack CLOSED_DB="$final_database" CLOSED_SPEF="$final_spef" \
        ECO_DB="$bad" ECO_SPEF="$final_spef"
  else
    not_made slack "cannot swap cells to RVT (see $work/swap_rvt.log)"
  fi
}

# PINS AGAINST THE 1.125 GHZ GRADE
# Each case is a copy of the committed abstract and pin order with one fault:
# s_valid moved north by one manufacturing grid step (1 nm), res_last renamed
# res_end, s_valid and s_first swapped in the pin order, the LEF cut off
# halfway, and the LEF without any pin.
pin_copy() {
  rm -rf "$work/pins_$1"
  mkdir -p "$work/pins_$1"
  cp views/sre.lef views/pin_order.txt "$work/pins_$1/"
}

bad_pins() {
  local name
  for name in moved renamed swapped truncated empty; do
    pin_copy $name || { not_made pins-$name "cannot copy the committed views"; return; }
  done

  sed -i '/^  PIN s_valid$/,/^  END s_valid$/ s/^\( *RECT  0 \)94\.128 0\.5 94\.152 ;$/\194.129 0.5 94.153 ;/' \
    "$work/pins_moved/sre.lef"
  if cmp -s views/sre.lef "$work/pins_moved/sre.lef"; then
    not_made pins-moved "s_valid is not at 94.128 on the west edge"
  else
    expect_failure pins-moved "pin s_valid: moved by \(0, 0\.001\) um" \
      make --no-print-directory check-pins VIEWS_DIR="$work/pins_moved"
  fi

  sed -i 's/^  PIN res_last$/  PIN res_end/; s/^  END res_last$/  END res_end/' "$work/pins_renamed/sre.lef"
  if grep -q "PIN res_last" "$work/pins_renamed/sre.lef" || ! grep -q "END res_end" "$work/pins_renamed/sre.lef"; then
    not_made pins-renamed "cannot rename res_last in the LEF"
  else
    expect_failure pins-renamed "pin res_last: renamed to res_end" \
      make --no-print-directory check-pins VIEWS_DIR="$work/pins_renamed"
  fi

  awk '$0 == "s_valid" { print "s_first"; next } $0 == "s_first" { print "s_valid"; next } { print }' \
    views/pin_order.txt > "$work/pins_swapped/pin_order.txt"
  expect_failure pins-swapped "pin order west: place [0-9]+ holds s_first, reference s_valid" \
    make --no-print-directory check-pins VIEWS_DIR="$work/pins_swapped"

  head -c $(($(stat -c %s views/sre.lef) / 2)) views/sre.lef > "$work/pins_truncated/sre.lef"
  expect_failure pins-truncated "PIN COMPARE FAIL: cannot read \S*pins_truncated/sre.lef" \
    make --no-print-directory check-pins VIEWS_DIR="$work/pins_truncated"

  awk '/^  PIN / { skip = 1 } /^  OBS$/ { skip = 0 } !skip { print }' views/sre.lef > "$work/pins_empty/sre.lef"
  expect_failure pins-empty "MACRO sre has no pins" \
    make --no-print-directory check-pins VIEWS_DIR="$work/pins_empty"
}

for check in "${checks[@]}"; do
  case $check in
    chain-ends) bad_chain_ends ;;
    scan) bad_scan ;;
    reset) bad_reset ;;
    vt-mix) bad_vt_mix ;;
    clock-tree) bad_clock_tree ;;
    floorplan) bad_floorplan ;;
    constraints) bad_constraints ;;
    slack) bad_slack ;;
    views) bad_views ;;
    model-correlation) bad_model_correlation ;;
    top-trial) bad_top_trial ;;
    pins) bad_pins ;;
    *) not_made "$check" "no such check" ;;
  esac
done

if [ $failures -gt 0 ]; then
  echo "BAD INPUTS FAIL: $failures"
  exit 1
fi
echo "BAD INPUTS PASS: every check failed on its bad input"
