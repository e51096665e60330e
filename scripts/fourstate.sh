#!/bin/bash
# Four-state reset check of the cluster's control outputs
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
build=${CHECK_BUILD:-$project/build/checks}/fourstate
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cycles=${FOURSTATE_CYCLES:-600}

name=fourstate
simulate=${CHECK_SIMULATE:-}
if [ -n "${FOURSTATE_NETLISTS:-}" ]; then
  name=fourstate_gates
  simulate=${CHECK_SIMULATE_GATES:-}
fi

finish() {
  echo "CHECK $name $1 $2"
  [ "$1" = PASS ]
  exit
}

if [ -z "$simulate" ]; then
  finish FAIL "no simulator command in CHECK_SIMULATE or CHECK_SIMULATE_GATES"
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Sources
# FOURSTATE_SOURCES can name a changed copy of the RTL. The sensor stub drives nothing, so its behavioural
# model replaces it, and the clock gate and tie cells get the bench's models.
models=("$project/tb/thermal_sensor_model.sv" "$project/tb/asap7_icg_model.sv" "$project/tb/asap7_tie_model.sv")
if [ -n "${FOURSTATE_SOURCES:-}" ]; then
  read -r -a sources <<< "$FOURSTATE_SOURCES"
else
  sources=("$project/rtl/attn_pkg.sv")
  for file in "$project"/rtl/*.sv; do
    case $(basename "$file") in
      attn_pkg.sv | thermal_sensor.sv) ;;
      *) sources+=("$file") ;;
    esac
  done
fi

# Gate netlists
# FOURSTATE_NETLISTS simulates netlists in place of the RTL, with the kit's cell models, which include the
# clock gate. The kit models its RVT cells only. The other flavours are logically the same, so the copies
# that are simulated name the RVT cell in their place, and cells without pins are left out.
if [ -n "${FOURSTATE_NETLISTS:-}" ]; then
  cells=$platform/verilog/stdcell
  models=("$project/tb/thermal_sensor_model.sv")
  sources=()
  for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    sources+=("$cells/asap7sc7p5t_$group.v")
  done
  # Each copy is numbered, since the levels' netlists may share a file name.
  index=0
  for netlist in $FOURSTATE_NETLISTS; do
    if [ ! -f "$netlist" ]; then
      finish FAIL "missing $netlist"
    fi
    index=$((index + 1))
    copy=$build/$index.$(basename "${netlist%.*}").sim.v
    sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' -e '/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);/d' \
      "$netlist" > "$copy"
    sources+=("$copy")
  done
fi

# The bench needs the package, which a netlist does not hold.
if [[ " ${sources[*]} " != *"/attn_pkg.sv "* ]]; then
  sources=("$project/rtl/attn_pkg.sv" "${sources[@]}")
fi
sources+=("${models[@]}" "$project/tests/fourstate/fourstate_tb.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    finish FAIL "missing source $file"
  fi
done
realpath "${sources[@]}" > "$build/files.f"

# Simulation
# The command line comes from the make include, with {top} and {files} in place of the bench and file list.
command=${simulate//\{top\}/fourstate_tb}
command=${command//\{files\}/$build/files.f}
(cd "$build" && timeout 900 $command +cycles="$cycles") > "$build/sim.log" 2>&1
status=$?

grep '^FOURSTATE ' "$build/sim.log" | head -25
verdict=$(grep -E '^FOURSTATE (PASS|FAIL) ' "$build/sim.log" | tail -1)
unknown=$(sed -n 's/.*unknown=\([0-9]*\).*/\1/p' <<< "$verdict")
samples=$(sed -n 's/.*samples=\([0-9]*\).*/\1/p' <<< "$verdict")

if [ "$status" = 124 ]; then
  finish FAIL "timed out, log $build/sim.log"
elif [ -z "$verdict" ]; then
  finish FAIL "no result from the simulation (exit $status), log $build/sim.log"
elif [[ $verdict == "FOURSTATE FAIL"* ]]; then
  finish FAIL "$unknown unknown in $samples samples"
elif [ "$status" != 0 ]; then
  finish FAIL "simulation ended with errors (exit $status), log $build/sim.log"
fi
finish PASS "$unknown unknown in $samples samples"
