#!/bin/bash
# ==========================================================================
# run.sh : four-state simulation of the hub after reset
# ==========================================================================
set -euo pipefail

out=${XCHECK_OUT:-build/checks/xcheck}
mkdir -p "$out"

# Each copy named in XCHECK_REPLACE is compiled in place of the RTL file of
# the same name, so that a broken copy can be shown to fail.
sources=$(jq -r '.files[]' design.json)
for replacement in ${XCHECK_REPLACE:-}; do
  name=$(basename "$replacement")
  grep -qx "rtl/$name" <<<"$sources"
  sources=$(sed "s|^rtl/$name\$|$replacement|" <<<"$sources")
  echo "xcheck: rtl/$name replaced by $replacement"
done

# Build
iverilog -g2012 -s hub_xcheck_tb -o "$out/hub_xcheck.vvp" \
  $sources models/fakeram_256x64.sv tests/xcheck/*.sv \
  2> >(grep -v "sorry: constant selects in always_\* processes" >&2)

# Run
vvp -n "$out/hub_xcheck.vvp" | tee "$out/xcheck.log"
