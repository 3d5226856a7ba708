#!/usr/bin/env bash
# Scan shift simulation in Poppy

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

level=${1:?usage: tools/scan_shift.sh engine|top [--broken]}
build=${BUILD_DIR:-build}
threads=${THREADS:-4}
work=$build/scan/$level
mkdir -p "$work"

# Netlists of the level, the engine's inside the top
stage=${SCAN_STAGE:-3_place}
engine_netlist=$build/engine/$stage.v
if [ "$level" = "top" ]; then
  top=puppi_top
  netlists=("$build/top/$stage.v" "$engine_netlist")
  defines=(+define+SCAN_TOP)
else
  top=puppi_engine
  netlists=("$engine_netlist")
  defines=()
fi
for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    echo "SCAN FAIL no netlist $netlist"
    exit 1
  fi
done

# Tie the scan enable of the engine's first scan flop low in a copy, to see the check fail
if [ "${2:-}" = "--broken" ]; then
  work=$work/broken
  mkdir -p "$work"
  awk 'BEGIN { state = 0 }
       state == 0 && /^ SDFH/ { state = 1 }
       state == 1 && /^ *\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); state = 2 }
       { print }' "$engine_netlist" > "$work/engine_broken.v"
  if cmp -s "$engine_netlist" "$work/engine_broken.v"; then
    echo "SCAN FAIL the deliberate fault did not apply to $engine_netlist"
    exit 2
  fi
  netlists[${#netlists[@]}-1]=$work/engine_broken.v
  echo "scan: one scan flop's SE tied low in $work/engine_broken.v"
fi

# Build the cell models from the kit's Liberty
# The clock gate has no function in the Liberty and comes from model/cells.
cells=$build/scan/cells.v
if [ ! -s "$cells" ]; then
  echo "scan: writing cell models to $cells"
  lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  libs=()
  for group in INVBUF_LVT_TT_nldm_220122 AO_LVT_TT_nldm_211120 OA_LVT_TT_nldm_211120 \
               SIMPLE_LVT_TT_nldm_211120 INVBUF_SLVT_TT_nldm_220122 AO_SLVT_TT_nldm_211120 \
               OA_SLVT_TT_nldm_211120 SIMPLE_SLVT_TT_nldm_211120; do
    zcat "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$build/scan/$group.lib"
    libs+=("$build/scan/$group.lib")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib")
  TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $cells.tmp"
  mv "$cells.tmp" "$cells"
fi

# Give every other clock gate size the model of ICGx1
# Repair resizes clock gates in the routed netlists, and every size has
# the same function.
sizes=$work/icg_sizes.v
: > "$sizes"
for master in $(grep -ho "ICG[A-Za-z0-9]*_ASAP7_75t_L" "${netlists[@]}" | sort -u); do
  [ "$master" = ICGx1_ASAP7_75t_L ] && continue
  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  ICGx1_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' \
    "$master" >> "$sizes"
done
echo "scan: $(grep -c '^module' "$sizes") clock gate sizes modelled as ICGx1"

# Trace the chains for their lengths and polarity
python3 scripts/scan_chains.py --top "$top" --plusargs "$work/chains.args" "${netlists[@]}"

# Shift a pattern through every chain, four-state from X
log=$work/scan_shift.log
echo "scan: simulating $top, log in $log"
start=$(date +%s)
status=0
poppy sim -nospecify --timescale 1ns/1ps --build-threads "$threads" --threads 1 --cache "$work/cache" \
  "${defines[@]}" "$cells" model/cells/ICGx1_ASAP7_75t_L.v "$sizes" model/fakeram7_128x64.sv model/fakeregfile_32x46.sv \
  "${netlists[@]}" tb/puppi_scan_tb.sv --top puppi_scan_tb -f "$work/chains.args" +seed=1 \
  > "$log" 2>&1 || status=$?
grep -E "^SCAN" "$log" || tail -20 "$log"
echo "scan: $top simulated in $(( $(date +%s) - start )) s"

if [ "$status" -eq 0 ] && grep -q "^SCAN PASS" "$log"; then
  exit 0
fi
grep -q "^SCAN FAIL" "$log" || echo "SCAN FAIL no verdict from the simulator (exit $status)"
exit 1
