#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh : sign-off of both levels and the project's own checks
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff/own

passed=0
failed=0

check() {
  local name=$1
  shift
  if "$@" > "build/signoff/own/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (build/signoff/own/$name.log)"
    tail -n 5 "build/signoff/own/$name.log" | sed 's/^/      /'
  fi
}

# ---------------------------------------------------------------- build
# Every level to GDS and its views. A failed build stops here, since each
# check below would only fail on a missing file.
make tile top-gds top-final-image || { echo "signoff: the build failed"; exit 1; }

# ---------------------------------------------------------------- sign-off command
check tks_tile signoff run signoff/tks_tile.toml
check tks_top  signoff run signoff/tks_top.toml

# ---------------------------------------------------------------- scan and reset
final_netlists=(TILE_NETLIST=build/tks_tile/final.v TOP_NETLIST=build/tks_top/final.v)
check tile_scan_flush       make tile-scan-flush "${final_netlists[@]}"
check tile_scan_flush_fails make tile-scan-flush-fails "${final_netlists[@]}"
check top_scan_flush        make top-scan-flush "${final_netlists[@]}"
check tile_reset_xcheck     make tile-reset-xcheck "${final_netlists[@]}"
check tile_reset_xcheck_fails make tile-reset-xcheck-fails
check top_reset_xcheck      make top-reset-xcheck "${final_netlists[@]}"

# ---------------------------------------------------------------- flat timing
check flat_timing_SS make flat-timing CORNER=SS
check flat_timing_FF make flat-timing CORNER=FF

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
