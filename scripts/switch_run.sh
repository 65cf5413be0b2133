#!/usr/bin/env bash
# =============================================================================
# switch_run.sh
# One clock-switch simulation run on a netlist
# =============================================================================

# usage: switch_run.sh RUN NETLIST SDF|none PICK SEED SWITCHES RESET_EVERY TIMEOUT OUT_DIR
set -u
run=$1 netlist=$2 sdf=$3 pick=$4 seed=$5 switches=$6 reset_every=$7 limit=$8 out=$9/$1

root=$(cd "$(dirname "$0")/.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
export TMPDIR=/tmp

rm -rf "$out"
mkdir -p "$out"
echo "$netlist" > "$out/netlist.txt"

# ------------------------------------------------------------------------------
# Copies of models, netlist and SDF
# ------------------------------------------------------------------------------

if [ "$sdf" = none ]; then
  models=(--models "$out/models" --flop-delay 0.010)
  defines=(-DFUNCTIONAL)
  options=()
else
  models=(--models "$out/models")
  defines=(-DSWITCH_SDF)
  options=(-gspecify -ginterconnect)
fi

python3 "$root/scripts/switch_prepare.py" "${models[@]}" --netlist "$netlist" \
  --out-netlist "$out/tical.v" --map "$out/map.json" --probes "$out/switch_probes.svh" \
  > "$out/prepare.log" 2>&1 || { echo 2 > "$out/rc"; exit 2; }

if [ "$sdf" != none ]; then
  python3 "$root/scripts/switch_prepare.py" --map "$out/map.json" --sdf "$sdf" --pick "$pick" \
    --out-sdf "$out/tical.sdf" --stats "$out/sdf_stats.txt" \
    >> "$out/prepare.log" 2>&1 || { echo 2 > "$out/rc"; exit 2; }
fi

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

iverilog -g2012 "${options[@]}" "${defines[@]}" -o "$out/sim.vvp" -s tical_switch_tb -I "$out" \
  "$out/models/sg13g2_udp.v" "$out/models/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$out/tical.v" "$root/tb/netlist/tical_switch_tb.sv" \
  > "$out/compile.log" 2>&1 || { echo 3 > "$out/rc"; exit 3; }

sdf_arguments=()
[ "$sdf" != none ] && sdf_arguments=("+sdf=$out/tical.sdf")

timeout "$limit" vvp -n "$out/sim.vvp" +run="$run" +result="$out/result.txt" +netlist="$netlist" \
  +seed="$seed" +switches="$switches" +reset_every="$reset_every" "${sdf_arguments[@]}" +heartbeat \
  > "$out/sim.log" 2>&1
status=$?
echo $status > "$out/rc"
exit $status
