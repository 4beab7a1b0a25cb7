#!/usr/bin/env bash
# Four-state reset simulation in Icarus, on the RTL and on the gate netlist
set -u
cd "$(dirname "$0")/.."

case "${1:-}" in
  "") fault=0 ;;
  --fault) fault=1 ;;
  *) echo "usage: $0 [--fault]"; exit 2 ;;
esac

out=build/reset
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
netlist=build/flow/synth.v
mkdir -p "$out"

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "reset-sim: $tool not found"; exit 1; }
done
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist"; do
  [ -f "$file" ] || { echo "reset-sim: missing $file"; exit 1; }
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# SRAM models
# The kit's models print through their memory before they declare it, which
# Icarus rejects. Where that happens, a stub that reads X until written is
# placed in the build folder instead.
sram_models=""
for macro in sky130_sram_1kbyte_1rw1r_32x256_8:8 sky130_sram_2kbyte_1rw1r_32x512_8:9; do
  name=${macro%:*}
  address_bits=${macro#*:}
  kit_model=$srams/$name.v
  [ -f "$kit_model" ] || { echo "reset-sim: missing $kit_model"; exit 1; }

  if iverilog -g2012 -o /dev/null "$kit_model" > "$out/$name.kit.log" 2>&1; then
    { echo '`timescale 1ns/1ps'; sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$kit_model"; } > "$out/$name.v"
    echo "SRAM $name: kit model"
  else
    echo "SRAM $name: kit model rejected by Icarus ($(grep -m1 error "$out/$name.kit.log" | sed 's/^.*error: //')), X-until-written stub used"
    cat > "$out/$name.v" <<EOF
\`timescale 1ns/1ps
module $name (
  input                    clk0,
  input                    csb0,
  input                    web0,
  input  [3:0]             wmask0,
  input  [$address_bits-1:0] addr0,
  input  [31:0]            din0,
  output [31:0]            dout0,
  input                    clk1,
  input                    csb1,
  input  [$address_bits-1:0] addr1,
  output reg [31:0]        dout1
);
  reg [31:0] mem [0:(1 << $address_bits) - 1];
  reg        read_select;
  reg [$address_bits-1:0] read_address;
  integer    lane;

  assign dout0 = 32'bx;

  always @(posedge clk0)
    if (!csb0 && !web0)
      for (lane = 0; lane < 4; lane = lane + 1)
        if (wmask0[lane]) mem[addr0][8*lane +: 8] <= din0[8*lane +: 8];

  always @(posedge clk1) begin
    read_select <= !csb1;
    read_address <= addr1;
  end

  always @(negedge clk1)
    if (read_select) dout1 <= mem[read_address];
endmodule
EOF
  fi
  sram_models+=" $out/$name.v"
done

failed=0

# simulate LABEL DESIGN_FILES...
# Icarus rejects the concurrent assertions in the RTL, so they are left out
# with -gsupported-assertions and only the immediate ones are compiled.
simulate() {
  local label=$1
  shift
  local log=$out/$label.log
  echo "== $label"
  if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY=#1 -s ddc_reset_x_tb \
      -o "$out/$label.vvp" tb/ddc_reset_x_tb.sv "$@" $sram_models \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/$label.build.log" 2>&1; then
    echo "$label: build FAILED, last lines of $out/$label.build.log:"
    tail -5 "$out/$label.build.log"
    failed=1
    return
  fi

  timeout 900 vvp -n "$out/$label.vvp" > "$log" 2>&1
  local status=$?
  grep '^event ' "$log" | sed 's/^event /   /'

  printf '   %-24s %-8s %-11s %7s %11s %7s %10s %6s\n' output clock class checked "first known" "X after" "X in reset" "X bits"
  awk '/^row / { printf "   %-24s %-8s %-11s %7s %11s %7s %10s %6s\n", $2, $3, $4, $5, ($5 == 0 ? "-" : $6 < 0 ? "never" : $6), $7, $8, $9 }' "$log"

  # Every control row must be there, checked and known, whatever the bench says
  local problems
  problems=$(awk '
    /^row / { seen[$2] = 1 }
    /^row / && $4 == "control" && $7 != 0 { print $2 " unknown in " $7 " cycles after release" }
    /^row / && $4 == "control" && $2 != "m_axis_tdata[31:0]/valid" && ($5 == 0 || $6 < 0) { print $2 " not known at the end of the run" }
    /^result: pass$/ { pass = 1 }
    END {
      split("m_axis_tvalid m_axis_tlast s_axis_tready scan_out[7:0] m_axis_tdata[31:0]/valid", required, " ")
      for (i in required) if (!(required[i] in seen)) print "no row for " required[i]
      if (!pass) print "bench result not pass"
    }' "$log")
  [ $status -eq 0 ] || problems+=$'\n'"vvp exit status $status"
  grep -q '\$finish called' "$log" || problems+=$'\n'"run did not reach \$finish"

  problems=$(echo "$problems" | sed '/^$/d')
  if [ -z "$problems" ]; then
    echo "$label: pass"
  else
    echo "$label: FAIL"
    echo "$problems" | sed 's/^/   /'
    failed=1
  fi
}

if [ $fault -eq 0 ]; then
  simulate rtl $rtl
  simulate gate "$netlist"
else
  # Fault: the s_axis_tready start-up counter loses its reset
  mkdir -p "$out/fault"
  sed "/startup_count <= '0;/d" rtl/ddc_ctrl_rx.sv > "$out/fault/ddc_ctrl_rx.sv"
  sed "/dfrtp_1 \\\\startup_count/,/);/s/RESET_B(rst_n)/RESET_B(1'b1)/" "$netlist" > "$out/fault/synth.v"
  rtl_changes=$(diff rtl/ddc_ctrl_rx.sv "$out/fault/ddc_ctrl_rx.sv" | grep -c '^<')
  gate_changes=$(diff "$netlist" "$out/fault/synth.v" | grep -c '^>')
  if [ "$rtl_changes" -ne 1 ] || [ "$gate_changes" -ne 2 ]; then
    echo "reset-sim: fault not inserted (RTL lines $rtl_changes of 1, netlist lines $gate_changes of 2)"
    exit 1
  fi

  simulate rtl-fault ${rtl/rtl\/ddc_ctrl_rx.sv/$out/fault/ddc_ctrl_rx.sv}
  simulate gate-fault "$out/fault/synth.v"
fi

if [ $failed -eq 0 ]; then
  echo "reset-sim: pass"
else
  echo "reset-sim: FAIL"
fi
[ $failed -eq 0 ]
