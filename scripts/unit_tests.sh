#!/usr/bin/env bash
# Unit testbenches: build each in Verilator, run it, and total the results
set -u
cd "$(dirname "$0")/.."

out=build/unit
models=$out/models
mkdir -p "$models"

# Run-time copies of the SRAM models, quiet and with a timescale
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  source_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v
  [ -f "$source_model" ] || { echo "missing SRAM model $source_model"; exit 1; }
  { echo '`timescale 1ns/1ps'; sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$source_model"; } > "$models/$macro.v"
done

sram_1k=$models/sky130_sram_1kbyte_1rw1r_32x256_8.v
sram_2k=$models/sky130_sram_2kbyte_1rw1r_32x512_8.v
channel="$sram_1k rtl/ddc_sram_256x32.sv rtl/ddc_nco.sv rtl/ddc_mixer.sv rtl/ddc_cic.sv rtl/ddc_cfir.sv rtl/ddc_farrow.sv rtl/ddc_channel.sv"

passed=0
failed=0

# unit TESTBENCH "RTL FILES" [PLUSARGS ...]
unit() {
  local bench=$1 files=$2
  shift 2
  local build=$out/$bench
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" -Mdir "$build" rtl/ddc_pkg.sv rtl/ddc_sync.sv rtl/ddc_reset_sync.sv \
      $files "tests/unit/$bench.sv" > "$build.build.log" 2>&1; then
    echo "$bench: build failed (see $build.build.log)"
    failed=$((failed + 1))
    return
  fi
  local arguments
  for arguments in "${@:-}"; do
    local log="$build.run${arguments:+.${arguments//[^a-zA-Z0-9=._-]/_}}.log"
    timeout 300 "$build/V$bench" $arguments > "$log" 2>&1
    local status=$?
    local result
    result=$(grep -E '^([A-Za-z_]+: )?[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
    if [ $status -eq 0 ] && [ -n "$result" ] && echo "$result" | grep -q ' 0 failed' && ! grep -q '%Error\|Assertion failed' "$log"; then
      echo "$bench $arguments: pass ($result)"
      passed=$((passed + 1))
    else
      echo "$bench $arguments: FAIL (exit $status, ${result:-no result line}; see $log)"
      failed=$((failed + 1))
    fi
  done
}

unit ddc_ephemeris_tb "rtl/ddc_ephemeris.sv"
unit ddc_ctrl_rx_tb "rtl/ddc_ctrl_rx.sv rtl/ddc_config_mirror.sv rtl/ddc_timebase_ref.sv"
unit ddc_timebase_ref_tb "rtl/ddc_timebase_ref.sv"
unit ddc_timebase_adc_tb "rtl/ddc_timebase_adc.sv" "+phase_fs=0" "+phase_fs=3000000" "+phase_fs=9000000"
unit ddc_clock_monitor_tb "rtl/ddc_clock_monitor.sv" "+phase_ns=0" "+phase_ns=5.9"
unit ddc_sequencer_tb "rtl/ddc_sequencer.sv"
unit ddc_packet_path_tb "$sram_2k rtl/ddc_sram_512x32.sv rtl/ddc_packetizer.sv rtl/ddc_packet_fifo.sv rtl/ddc_stream_tx.sv" "+decim_log2=4" "+decim_log2=8"
unit ddc_channel_front_tb "$channel"
unit ddc_cfir_tb "$sram_1k rtl/ddc_sram_256x32.sv rtl/ddc_cfir.sv"
unit ddc_farrow_tb "rtl/ddc_farrow.sv"
unit ddc_carrier_loop_tb "rtl/ddc_carrier_loop.sv"

echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
