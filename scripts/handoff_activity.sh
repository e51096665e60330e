#!/bin/bash
# Power-virus activity of the cluster's final netlists as SAIF
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
build=${ACTIVITY_BUILD:?}
saif=${ACTIVITY_SAIF:?}
netlists=${ACTIVITY_NETLISTS:?}
result=${ACTIVITY_CHECK:?}
simulate=${ACTIVITY_SIMULATE:-}
record=${ACTIVITY_SIMULATE_RECORD:-}

finish() {
  echo "CHECK handoff_activity $1 $2" | tee "$result"
  [ "$1" = PASS ]
  exit
}

mkdir -p "$build"
build=$(cd "$build" && pwd)
rm -f "$build/activity.txt" "$result" "$saif"
if [ -z "$simulate" ] || [ -z "$record" ]; then
  finish FAIL "no simulator command in ACTIVITY_SIMULATE and ACTIVITY_SIMULATE_RECORD"
fi

# Sources
# The RTL run finds the window. The sensor stub drives nothing, so its behavioural model replaces it.
# ACTIVITY_SOURCES names a folder with a changed copy of rtl/ and tb/, such as a patched release.
sources=${ACTIVITY_SOURCES:-$project}
bench=("$sources/tb/attn_ref_pkg.sv" "$sources/tb/attn_cluster_tb.sv" "$project/flow/handoff/virus_window.sv")
rtl=("$sources/rtl/attn_pkg.sv")
for file in "$sources"/rtl/*.sv; do
  case $(basename "$file") in
    attn_pkg.sv | thermal_sensor.sv) ;;
    *) rtl+=("$file") ;;
  esac
done
rtl+=("$project/tb/thermal_sensor_model.sv" "$project/tb/asap7_icg_model.sv" "$project/tb/asap7_tie_model.sv")

# Gate netlists
# The kit models its RVT cells only. The other flavours are logically the same, so the copies that are
# simulated name the RVT cell in their place, and cells without pins are left out. Instance and net names
# are kept, so the activity fits the netlists as they are handed off.
gates=("$sources/rtl/attn_pkg.sv")
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  gates+=("$platform/verilog/stdcell/asap7sc7p5t_$group.v")
done
for netlist in $netlists; do
  if [ ! -f "$netlist" ]; then
    finish FAIL "missing $netlist"
  fi
  copy=$build/$(basename "${netlist%.*}").sim.v
  sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' -e '/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);/d' \
    "$netlist" > "$copy"
  gates+=("$copy")
done
gates+=("$project/tb/thermal_sensor_model.sv")

for file in "${rtl[@]}" "${gates[@]}" "${bench[@]}"; do
  if [ ! -f "$file" ]; then
    finish FAIL "missing source $file"
  fi
done
realpath "${rtl[@]}" "${bench[@]}" > "$build/rtl.f"
realpath "${gates[@]}" "${bench[@]}" > "$build/gates.f"

# One run of the bench: $1 name, $2 command. Prints the window line and fails unless the bench passed.
run() {
  local command=${2//\{top\}/attn_cluster_tb}
  command=${command//\{files\}/$build/$1.f}
  command=${command//\{saif\}/$saif}
  command=${command//\{from\}/${from:-0}}
  echo "$command" > "$build/$1.cmd"
  local start=$SECONDS
  (cd "$project" && timeout 3600 $command +test=virus) > "$build/$1.log" 2>&1
  local status=$?
  echo "$1 run: exit $status, $((SECONDS - start)) s" >> "$build/activity.txt"
  if [ "$status" = 124 ]; then
    finish FAIL "$1 run timed out, log $build/$1.log"
  elif ! grep -q '^BENCH PASS' "$build/$1.log"; then
    finish FAIL "$1 run did not pass (exit $status), log $build/$1.log"
  elif [ "$status" != 0 ]; then
    finish FAIL "$1 run ended with errors (exit $status), log $build/$1.log"
  fi
}

# Window
# The activity counts from the first stream word at the west pins to the end of the run, which leaves out the
# reset and the register set-up before the traffic.
run rtl "$simulate"
read -r from traffic_end end < <(sed -n 's/^WINDOW traffic_ps \([0-9-]*\) \([0-9-]*\) end_ps \([0-9]*\).*/\1 \2 \3/p' "$build/rtl.log")
if [ -z "${from:-}" ] || [ "$from" -le 0 ]; then
  finish FAIL "no traffic window in $build/rtl.log"
fi

# Activity of the gates
run gates "$simulate $record"
read -r gate_from gate_traffic_end gate_end < <(sed -n 's/^WINDOW traffic_ps \([0-9-]*\) \([0-9-]*\) end_ps \([0-9]*\).*/\1 \2 \3/p' "$build/gates.log")
if [ "${gate_from:-}" != "$from" ] || [ "${gate_end:-}" != "$end" ]; then
  finish FAIL "the gate run's window (${gate_from:-none} to ${gate_end:-none} ps) is not the RTL run's ($from to $end ps)"
fi
if [ ! -s "$saif" ]; then
  finish FAIL "no activity written to $saif"
fi
scale=$(sed -n 's/^(TIMESCALE \(.*\))$/\1/p' "$saif" | head -1)
duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$saif" | head -1)
if [ "$scale" != "1 ps" ] || [ "${duration:-0}" != $((end - from)) ]; then
  finish FAIL "the file's time scale ($scale) or duration (${duration:-none}) is not the window's $((end - from)) ps"
fi

{
  grep -E '^(FIGURE|compared)' "$build/gates.log"
  echo "window_ps $from $end"
  echo "traffic_ps $from $traffic_end"
  echo "size_bytes $(stat -c %s "$saif")"
} >> "$build/activity.txt"
finish PASS "bench passed on the gates, $(((end - from) / 1000)) ns from $((from / 1000)) ns"
