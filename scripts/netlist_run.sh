#!/usr/bin/env bash
# =============================================================================
# netlist_run.sh
# Compiles and runs one netlist testbench in Icarus
# =============================================================================

# Arguments: bench (reset or scan), netlist, SDF (empty for zero delay), work
# folder, summary file, and for scan the chain file. Exits 0 only when the
# bench prints its PASS line and nothing failed on the way.

set -uo pipefail

bench=$1
netlist=$2
sdf=$3
work=$4
summary=$5
chains=${6:-}

root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
limit=${NETLIST_SIM_TIMEOUT:-900}
clock_to_q=0.1
verdict=$(echo "$bench" | tr a-z A-Z)-SIM
export TMPDIR=/tmp

mkdir -p "$work" "$(dirname "$summary")"
log=$work/run.log
: > "$log"

finish() {
  grep -E "^(PASS|FAIL|$bench-sim:)" "$log" >> "$summary"
  if [ "$1" = 0 ]; then
    echo "$verdict PASS" >> "$summary"
  else
    echo "$verdict FAIL: $2" >> "$summary"
  fi
  grep -E "^(PASS|FAIL|$verdict)" "$summary"
  exit "$1"
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

{
  echo "$bench-sim summary, written by scripts/netlist_run.sh"
  echo "netlist   $netlist"
  if [ -n "$sdf" ]; then
    echo "delays    SDF $sdf, cell paths only (scripts/netlist_sdf_names.py)"
  else
    echo "delays    zero delay, ${clock_to_q} ns clock-to-Q on flops and latches"
  fi
  [ -n "$chains" ] && echo "chains    $chains"
  echo "simulator $(iverilog -V 2>&1 | head -1)"
} > "$summary"

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || finish 1 "$tool not found"
done
for file in "$netlist" $sdf $chains "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
            "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -s "$file" ] || finish 1 "missing or empty input $file"
done

# -----------------------------------------------------------------------------
# Models and names
# -----------------------------------------------------------------------------

design=$netlist
flags=(-g2012)
plusargs=()
if [ -n "$sdf" ]; then
  python3 "$root/scripts/netlist_cells.py" "$cells/sg13g2_stdcell.v" "$work/sg13g2_stdcell.v" \
    >> "$log" 2>&1 || finish 1 "cell models not prepared"
  python3 "$root/scripts/netlist_sdf_names.py" "$netlist" "$sdf" "$work/tical.v" "$work/tical.sdf" \
    >> "$log" 2>&1 || finish 1 "names not converted for SDF"
  design=$work/tical.v
  flags+=(-gspecify -Tmax -DSIMPLE_NAMES)
  plusargs+=("+sdf=$work/tical.sdf")
else
  python3 "$root/scripts/netlist_cells.py" "$cells/sg13g2_stdcell.v" "$work/sg13g2_stdcell.v" \
    --clock-to-q $clock_to_q >> "$log" 2>&1 || finish 1 "cell models not prepared"
fi

if [ "$bench" = scan ]; then
  rename=()
  [ -n "$sdf" ] && rename=(--rename)
  python3 "$root/scripts/scan_chains.py" "$chains" "$netlist" "$work/scan_chains.svh" "${rename[@]}" \
    >> "$log" 2>&1 || finish 1 "chain file not accepted: $(tail -1 "$log")"
fi

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------

timeout -s KILL 600 iverilog "${flags[@]}" -I "$work" -s "tical_${bench}_tb" -o "$work/sim.vvp" \
  "$root/tb/netlist/tical_${bench}_tb.sv" "$design" "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1
status=$?
[ $status = 0 ] || finish 1 "compile stopped with status $status, see $work/compile.log"

timeout -s KILL "$limit" vvp -n "$work/sim.vvp" "${plusargs[@]}" >> "$log" 2>&1
status=$?
[ $status = 137 ] && finish 1 "simulation killed after $limit s"
[ $status = 0 ] || finish 1 "simulation stopped with status $status"
# An arc that the cell model lacks is listed and skipped. Any other SDF error
# leaves part of the file unread, so it fails the run.
if [ -n "$sdf" ]; then
  grep "SDF ERROR: .*Unable to match ModPath" "$log" | sed 's/^SDF ERROR: /skipped SDF arc: /' >> "$summary"
  grep "SDF ERROR" "$log" | grep -vq "Unable to match ModPath" && finish 1 "SDF annotation errors, see $log"
fi
grep -q "^FAIL" "$log" && finish 1 "$(grep -c '^FAIL' "$log") failed checks"
grep -q "^$verdict PASS$" "$log" || finish 1 "no PASS line from the bench"
finish 0
