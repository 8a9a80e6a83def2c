#!/usr/bin/env bash
# ==========================================================================
# run_models.sh : build and check the Murphi link models
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/model
mkdir -p "$work"

# Gen 1 copies
sed -e 's/^\(  GEN2 *\): 1;/\1: 0;/' -e 's/^\(  HEADERS *\): 2;/\1: 3;/' \
  "$root/formal/link.m" > "$work/link_gen1.m"
sed -e 's/^\(  GEN2 *\): 1;/\1: 0;/' \
  "$root/formal/rx_header.m" > "$work/rx_header_gen1.m"
grep -q '^  GEN2 *: 0;' "$work/link_gen1.m"
grep -q '^  HEADERS *: 3;' "$work/link_gen1.m"
grep -q '^  GEN2 *: 0;' "$work/rx_header_gen1.m"

failures=0

check_model() {
  local name=$1
  local source=$2
  local status=0

  rumur --quiet --threads 4 --deadlock-detection off \
    --output "$work/$name.c" "$source"
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

  local start=$SECONDS
  timeout 300 "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))

  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -n 1)

  local verdict=FAIL
  if [ "$status" -eq 124 ]; then
    verdict=TIMEOUT
  elif [ "$status" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    verdict=PASS
  fi
  if [ "$verdict" != PASS ]; then
    failures=$((failures + 1))
    grep -A 2 'error trace for' "$work/$name.log" || true
  fi

  printf '%-16s %10s states %5d s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
}

check_model link_gen2      "$root/formal/link.m"
check_model link_gen1      "$work/link_gen1.m"
check_model rx_header_gen2 "$root/formal/rx_header.m"
check_model rx_header_gen1 "$work/rx_header_gen1.m"
check_model ring_gen2      "$root/formal/ring.m"

if [ "$failures" -ne 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all passed"
