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
# Eight cores each, and the figures of both runs go to runs/signoff.csv. The
# command exits 0 on SIGNOFF OPEN too, so only its PASS verdict passes here.
signed_off() {
  local output status
  output=$(signoff run "$1" -j 8 --record)
  status=$?
  printf '%s\n' "$output"
  [ "$status" -eq 0 ] && printf '%s\n' "$output" | grep -q "^SIGNOFF PASS"
}
check tks_tile signed_off signoff/tks_tile.toml
check tks_top  signed_off signoff/tks_top.toml

# ---------------------------------------------------------------- bumps
check top_check_bumps       make top-check-bumps
check top_check_bumps_fails make top-check-bumps-fails

# ---------------------------------------------------------------- feeder banks
check top_check_banks       make top-check-banks
check top_check_banks_fails make top-check-banks-fails

# ---------------------------------------------------------------- scan and reset
final_netlists=(TILE_NETLIST=build/tks_tile/final.v TOP_NETLIST=build/tks_top/final.v)
check tile_scan_flush       make tile-scan-flush "${final_netlists[@]}"
check tile_scan_flush_fails make tile-scan-flush-fails "${final_netlists[@]}"
check top_scan_flush        make top-scan-flush "${final_netlists[@]}"
check tile_reset_xcheck     make tile-reset-xcheck "${final_netlists[@]}"
check tile_reset_xcheck_fails make tile-reset-xcheck-fails
check top_reset_xcheck      make top-reset-xcheck "${final_netlists[@]}"

# ---------------------------------------------------------------- Vt mix
check vt_mix       make vt-mix
check vt_mix_fails make vt-mix-fails

# ---------------------------------------------------------------- flat timing
for mode in func shift; do
  for corner in SS FF; do
    check flat_timing_${mode}_$corner make flat-timing MODE=$mode CORNER=$corner
  done
done

# ---------------------------------------------------------------- timing views
# Both levels' Liberty views against their netlists, each case as a job of
# three threads, four at a time
check view_agreement       make view-agreement AGREEMENT_JOBS=4
check view_agreement_fails make view-agreement-fails
check top_agreement        make top-agreement AGREEMENT_JOBS=4
check top_agreement_fails  make top-agreement-fails

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
