#!/usr/bin/env bash
# Scan shift simulation of the gate netlist in a flow database
set -u
cd "$(dirname "$0")/.."

# --fault N: a netlist with one flop of chain N bypassed, which the simulation must reject
fault=""
if [ "${1:-}" = --fault ]; then
  fault=${2:-3}
  [[ $fault =~ ^[0-7]$ ]] || { echo "scan_shift: no chain $fault"; exit 1; }
fi

db=${SCAN_DB:-build/flow/placed.odb}
out=build/scan${fault:+/fault}
kit=${PDK_ROOT:-}/sky130A/libs.ref

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$db" ] || fail "no database $db"
mkdir -p "$out"
rm -rf "$out"/chains.txt "$out"/ddc_netlist.v "$out"/obj "$out"/run_*.log

# Chains and netlist from the database
echo "scan_shift: $db"
PROJECT_DIR=$PWD SCAN_DB=$db SCAN_OUT=$out SCAN_FAULT=$fault \
  openroad -exit -no_splash -threads 4 scripts/scan_chains.tcl > "$out/chains.log" 2>&1
status=$?
grep '^scan_chains:' "$out/chains.log"
[ $status -eq 0 ] && [ -s "$out/chains.txt" ] && [ -s "$out/ddc_netlist.v" ] ||
  fail "chain trace (exit $status, see $out/chains.log)"

# Cell models from the kit liberty, and SRAM stubs, since no chain passes through the macros
liberty=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_libs=""
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sram_libs+=" $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib"
done
for file in $liberty $sram_libs; do
  [ -f "$file" ] || fail "missing kit file $file"
done
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  -p "design -reset; read_liberty -lib $sram_libs; write_verilog -noattr -blackboxes $out/sram_stubs.v" \
  > /dev/null 2>&1 || fail "cell models (see $out/models.log)"

# Build. C++ optimisation is off, which halves the compile. The bench holds the mode pins
# constant, so Verilator prunes the mission logic and the model still runs in under a second.
start=$SECONDS
verilator --binary -j 4 -Wno-lint -Wno-style --x-initial unique --timescale 1ns/1ps \
  --top-module scan_shift_tb -Mdir "$out/obj" -MAKEFLAGS OPT_FAST=-O0 \
  "$out/cells.v" "$out/sram_stubs.v" tb/scan_clock_gates.sv "$out/ddc_netlist.v" tb/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || fail "Verilator build (see $out/build.log)"
echo "scan_shift: built in $((SECONDS - start)) s"

chains=$(wc -l < "$out/chains.txt")
plusargs=$(awk '{printf "+scan_length_%d=%d +scan_inverted_%d=%d ", $1, $3, $1, $4}' "$out/chains.txt")

# One run per initial state. Verilator is two-state, so the bench cannot see an X. Each run
# starts the flops from another state instead, and a bit that depends on the start state is
# very likely to come out wrong in one of the runs.
declare -A initial_states=([zeros]="+verilator+rand+reset+0" [ones]="+verilator+rand+reset+1"
  [random]="+verilator+rand+reset+2 +verilator+seed+7")
runs="zeros ones random"
[ -n "$fault" ] && runs=random

failed=0
for run in $runs; do
  log=$out/run_$run.log
  timeout 300 "$out/obj/Vscan_shift_tb" $plusargs ${initial_states[$run]} > "$log" 2>&1
  status=$?
  echo "scan_shift: initial state $run, exit $status"
  grep -E '^scan_shift: chain [0-9]+ ' "$log" | sed 's/^scan_shift: /  /'
  results=$(grep -cE '^scan_shift: chain [0-9]+  length' "$log")
  if [ $status -ne 0 ] || [ "$results" -ne "$chains" ] || ! grep -q '^scan_shift: PASS' "$log"; then
    failed=$((failed + 1))
  fi
done

if [ -n "$fault" ]; then
  broken=$(grep -E '^scan_shift: chain [0-9]+  length' "$out/run_random.log" | awk '$NF != 0 {print $3}' | tr '\n' ' ')
  [ $failed -eq 1 ] && [ "$broken" = "$fault " ] ||
    fail "the bypassed flop in chain $fault was not found (chains with errors: ${broken:-none})"
  echo "scan_shift: fault found, chain $fault fails and every other chain passes"
  exit 0
fi

[ $failed -eq 0 ] || fail "$failed of 3 runs"
echo "scan_shift: PASS"
