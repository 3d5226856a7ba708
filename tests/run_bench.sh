#!/usr/bin/env bash
# Top-level testbench runs in Verilator

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
threads=${THREADS:-4}
cd "$root"

# RTL_DIR points the runs at another copy of the RTL
rtl_source=${RTL_DIR:-rtl}

runs=(
  "+test=workload"
  "+test=boundary +seed=1"
  "+test=halo_heavy +seed=4"
  "+test=backpressure +seed=2"
  "+test=lanes +seed=5"
  "+test=slots +seed=6"
  "+test=alignment +seed=7"
  "+test=capacity +seed=8"
  "+test=core_reset +seed=9"
  "+test=csr_reset +seed=10"
  "+test=registers +seed=11"
  "+test=reset_x"
)

# The design description's entries are the ones the sign-off runs
if [ -f designs/puppi_top.json ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    designs/puppi_top.json)
fi

# Source list; the design description wins when there is one. The clock
# gate cell and the macros need their simulation models here, which the
# sign-off supplies in its own runs.
source_list() {
  local rtl_dir=$1
  echo model/cells/ICGx1_ASAP7_75t_L.v
  echo model/fakeram7_128x64.sv
  echo model/fakeregfile_32x46.sv
  if [ -f designs/puppi_top.json ]; then
    python3 - designs/puppi_top.json "$rtl_dir" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for path in design.get("files", []) + design["bench"].get("files", []):
    if path.startswith("rtl/"):
        path = sys.argv[2] + path[3:]
    print(path)
EOF
  else
    ls "$rtl_dir"/*.sv
    echo model/puppi_model.sv
    echo tb/puppi_tb_pkg.sv
    echo tb/puppi_tb.sv
  fi
}

# Copy the RTL and keep words whose pt is zero at the egress
broken_copy() {
  local copy=$1
  rm -rf "$copy"
  cp -r "$rtl_source" "$copy"
  sed -i "s/received_data\[13:0\] != 14'd0/received_data[13:0] != 14'd1/" "$copy/puppi_egress.sv"
  if cmp -s "$rtl_source/puppi_egress.sv" "$copy/puppi_egress.sv"; then
    echo "the deliberate fault no longer applies to rtl/puppi_egress.sv"
    exit 2
  fi
}

# Options: print the entries, print the sources, run on a broken copy, or
# run the power-up or neutral table bench
rtl_dir=$rtl_source
top=puppi_tb
case "${1:-}" in
  --list)
    printf '%s\n' "${runs[@]}"
    exit 0
    ;;
  --files)
    source_list "${2:-$rtl_source}"
    exit 0
    ;;
  --broken)
    shift
    rtl_dir="$build/broken_rtl"
    build="$build/broken"
    mkdir -p "$build"
    broken_copy "$rtl_dir"
    echo "running against a broken copy of the RTL in $rtl_dir"
    ;;
  --power-up)
    # A request left in the register port's flops at power-up. The bench
    # reaches inside the design, so it is no sign-off entry. --broken runs
    # it on a copy of the RTL whose port keeps a request that csr_req has
    # dropped and whose core ignores the port clock's beats after its own
    # reset, where it must fail.
    shift
    top=puppi_power_tb
    runs=("+test=power_up +seed=12")
    build="$build/power_up"
    if [ "${1:-}" = "--broken" ]; then
      shift
      rtl_dir="$build/broken_rtl"
      build="$build/broken"
      mkdir -p "$build"
      rm -rf "$rtl_dir"
      cp -r "$rtl_source" "$rtl_dir"
      sed -i -e "s/settle_count == 4'hf \&\& beats_seen\[2\]/settle_count == 4'hf/" \
        -e "/if (!request_in) port_next = PORT_RELEASE;/{N;s/if (!request_in) port_next = PORT_RELEASE;\n *else //}" \
        "$rtl_dir/puppi_csr.sv"
      if [ "$(diff "$rtl_source/puppi_csr.sv" "$rtl_dir/puppi_csr.sv" | grep -c '^>')" -ne 2 ]; then
        echo "the deliberate faults no longer apply to rtl/puppi_csr.sv"
        exit 2
      fi
      echo "running against a copy of the RTL with a port that keeps a dropped request and a core that ignores the beats, in $rtl_dir"
    fi
    ;;
  --neutral-table)
    # Bin-edge neutrals in every slot, lane and entry of the dispatcher's
    # neutral table. --broken inverts bit 0 of the phi bin that the
    # neighbour test reads from slot 1, lane 1, entry 3 of engine 4 alone,
    # where it must fail.
    shift
    top=puppi_table_tb
    runs=("+test=neutral_table +seed=13")
    build="$build/neutral_table"
    if [ "${1:-}" = "--broken" ]; then
      shift
      rtl_dir="$build/broken_rtl"
      build="$build/broken"
      mkdir -p "$build"
      rm -rf "$rtl_dir"
      cp -r "$rtl_source" "$rtl_dir"
      sed -i -e 's/bin_phi_near\[table_phi\[slot\]\[l\]\[e\]\]/bin_phi_near[table_phi[slot][l][e] ^ {1'"'"'b0, inverted_entry \&\& slot \&\& l == 1 \&\& e == 3}]/' \
        -e 's/^  \/\/ Neighbour test against every valid neutral of the slot$/  logic inverted_entry;\n  string instance_path;\n  initial begin\n    instance_path = $sformatf("%m");\n    inverted_entry = instance_path.len() > 23 \&\& instance_path.substr(instance_path.len() - 23, instance_path.len() - 1) == ".u_engine4.u_dispatcher";\n  end\n\n&/' \
        "$rtl_dir/puppi_dispatcher.sv"
      if [ "$(diff "$rtl_source/puppi_dispatcher.sv" "$rtl_dir/puppi_dispatcher.sv" | grep -c '^>')" -ne 8 ]; then
        echo "the deliberate fault no longer applies to rtl/puppi_dispatcher.sv"
        exit 2
      fi
      echo "running against a copy of the RTL whose engine 4 reads slot 1, lane 1, entry 3 of the neutral table with bit 0 of the phi bin inverted, in $rtl_dir"
    fi
    ;;
esac

# Pick runs by test name (tests/run_bench.sh lanes slots)
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case "$run" in "+test=$name"|"+test=$name "*) selected+=("$run") ;; esac
    done
  done
  runs=("${selected[@]}")
fi

# Build
mkdir -p "$build"
source_list "$rtl_dir" > "$build/files.f"
case "$top" in
  puppi_power_tb) echo tb/puppi_power_tb.sv >> "$build/files.f" ;;
  puppi_table_tb) echo tb/puppi_table_tb.sv >> "$build/files.f" ;;
esac
echo "building the bench in $build"
if ! verilator --binary --timing -j "$threads" --top-module "$top" -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps -Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run each entry as the sign-off does, with the clock period last
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '_-').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/V$top" $run +period_ns=0.6944 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  if grep -q "^BENCH PASS" <<< "$last" && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-26s %5.1f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)"
  else
    failed=$((failed + 1))
    printf "FAIL %-26s %5.1f s  %s\n" "$name" "$seconds" \
      "$(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" || echo 'no verdict')"
  fi
done
printf "all runs took %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
