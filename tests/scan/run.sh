#!/bin/bash
# ==========================================================================
# run.sh : scan shift simulation of a placed level
# ==========================================================================
set -euo pipefail

level=${1:?give the level, hub_port or hub}
out=${SCAN_OUT:-build/checks/scan}
port_db=${SCAN_PORT_DB:-build/hub_port/results/3_2_place.odb}
top_db=${SCAN_TOP_DB:-build/hub/results/3_2_place.odb}
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------
# Yosys writes each cell's function from its Liberty view. Clock gates have
# none there, and take the model in this folder.
cells=$out/asap7_cells.v
read_views=""
for view in "$libraries"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_TT_nldm_*.lib*; do
  read_views+="read_liberty -ignore_miss_func $view; "
done
yosys -q -p "$read_views write_verilog -noattr $cells"

# --------------------------------------------------------------------------
# Netlists and chains
# --------------------------------------------------------------------------
SCAN_DB=$port_db SCAN_OUT=$out/hub_port \
  openroad -no_init -exit tests/scan/chains.tcl | tee "$out/hub_port_chains.log"

# A copy named by SCAN_PORT_NETLIST replaces the written netlist while the
# chains are still traced in the database, so that a broken copy fails.
netlists=${SCAN_PORT_NETLIST:-$out/hub_port/hub_port.v}
chains=$out/hub_port/chains.txt

if [[ $level == hub ]]; then
  SCAN_DB=$top_db SCAN_OUT=$out/hub SCAN_PARTITION_CHAINS=$chains \
    openroad -no_init -exit tests/scan/chains.tcl | tee "$out/hub_chains.log"
  netlists="$netlists $out/hub/hub.v models/fakeram_256x64.sv"
  chains=$out/hub/chains.txt
fi

# --------------------------------------------------------------------------
# Shift
# --------------------------------------------------------------------------
verilator --binary --timing -j 4 --build-jobs 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module ${level}_scan_tb -Mdir "$out/${level}_obj" \
  tests/scan/scan_shifter.sv tests/scan/${level}_scan_tb.sv $netlists \
  "$cells" tests/scan/ICGx1_ASAP7_75t_R.v > "$out/${level}_build.log"
"$out/${level}_obj/V${level}_scan_tb" +chains="$chains" | tee "$out/${level}_scan.log"
