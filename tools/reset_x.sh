#!/usr/bin/env bash
# Four-state check that no control output is unknown after reset

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb/reset_x}
cd "$root"

# RTL_DIR points the runs at another copy of the RTL
rtl_source=${RTL_DIR:-rtl}

# Run on a copy of the RTL whose egress valid flop has lost its reset, to see the check fail
rtl_dir=$rtl_source
if [ "${1:-}" = "--broken" ]; then
  rtl_dir="$build/broken_rtl"
  build="$build/broken"
  rm -rf "$rtl_dir"
  mkdir -p "$build"
  cp -r "$rtl_source" "$rtl_dir"
  sed -i "s/valid_q     <= 1'b0;/valid_q     <= valid_q;/" "$rtl_dir/puppi_egress.sv"
  if cmp -s "$rtl_source/puppi_egress.sv" "$rtl_dir/puppi_egress.sv"; then
    echo "the deliberate fault no longer applies to rtl/puppi_egress.sv"
    exit 2
  fi
  echo "running against a broken copy of the RTL in $rtl_dir"
fi

mkdir -p "$build"
tests/run_bench.sh --files "$rtl_dir" > "$build/files.f"

# Every *_valid, *_ready, *_last and csr_ack is checked from reset for 200
# cycles, then through an empty first event and a small one
echo "four-state reset run"
if poppy sim -f "$build/files.f" --top puppi_tb --timescale 1ns/1ps --build-threads 4 --threads 1 \
     --cache "$build/cache" +test=reset_x +period_ns=0.6944 > "$build/reset_x.log" 2>&1 &&
   [ "$(grep -E '^BENCH (PASS|FAIL)' "$build/reset_x.log" | tail -1 | cut -c1-10)" = "BENCH PASS" ]; then
  grep -E "events out|BENCH" "$build/reset_x.log"
  echo "PASS reset_x: no control output unknown after reset"
else
  grep -m1 -E "BENCH FAIL|rror" "$build/reset_x.log" || tail -5 "$build/reset_x.log"
  echo "FAIL reset_x"
  exit 1
fi
