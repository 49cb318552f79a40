#!/usr/bin/env bash
# usage: reg_powerup.sh
# POWERUP_RTL names a folder whose files replace the design's files of the
# same name, to run the check on another version of the RTL.
set -eo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${POWERUP_BUILD:-$root/build/reg_powerup}
rtl=${POWERUP_RTL:-}
threads=${NUM_THREADS:-3}
if [ "$threads" -gt 3 ]; then
  threads=3
fi
seq_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "REG-POWERUP FAIL $*"
  exit 1
}

for tool in verilator python3 make; do
  command -v $tool > /dev/null || fail "$tool not found"
done
test -f "$seq_cells" || fail "no cell model $seq_cells"
if [ -n "$rtl" ]; then
  test -d "$rtl" || fail "no RTL folder $rtl"
fi

# design files, each replaced by its namesake in POWERUP_RTL
files=""
replaced=0
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
    "$root/designs/rsu_top.json"); do
  if [ -n "$rtl" ] && [ -f "$rtl/$(basename "$file")" ]; then
    files="$files $rtl/$(basename "$file")"
    replaced=$((replaced + 1))
  else
    test -f "$root/$file" || fail "no design file $root/$file"
    files="$files $root/$file"
  fi
done
test -n "$files" || fail "no design files in $root/designs/rsu_top.json"
if [ -n "$rtl" ]; then
  test "$replaced" -gt 0 || fail "no design file replaced from $rtl"
  echo "RTL: $replaced files from $rtl"
fi

# clock gate cell
# The kit ships RVT models only, so the L name is made from them.
mkdir -p "$build"
sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" "$seq_cells" > "$build/asap7_seq_L.v"

# Verilator's life optimization is off, because in Verilator 5.046 it removes
# the requester's assignments made before a loop that waits on reg_clk, such
# as the raised request itself.
start=$(date +%s)
verilator --binary --timing --x-assign unique --x-initial unique -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-MODDUP -Wno-TIMESCALEMOD -O1 -fno-life -CFLAGS -O1 --top-module reg_powerup_tb \
  -Mdir "$build/obj" -o reg_powerup "$build/asap7_seq_L.v" $files "$root/model/fakeram_256x64.sv" \
  "$root/tb/reg_powerup_tb.sv" > "$build/build.log" 2>&1 || fail "Verilator build failed, see $build/build.log"
echo "build: $(( $(date +%s) - start )) s"

# power-up states: all zeros, all ones, then random ones by seed
# The release order alternates from run to run, and the register clock's
# phase and the time between the two releases move with the seed.
runs=0
failures=0
for run in zeros ones $(seq 1 16); do
  case $run in
    zeros) state="+verilator+rand+reset+0" ; seed=0 ;;
    ones) state="+verilator+rand+reset+1" ; seed=17 ;;
    *) state="+verilator+rand+reset+2 +verilator+seed+$run" ; seed=$run ;;
  esac
  reg_first=$(( runs % 2 ))
  phase=$(awk -v s="$seed" 'BEGIN { printf "%.3f", 0.6 + (s * 3.37) % 9.0 }')
  gap=$(awk -v s="$seed" 'BEGIN { printf "%.3f", 3.1 + (s * 11.3) % 45.0 }')
  data=$(printf '%x' $(( 0x40 + 7 * runs )))
  log=$build/run_$run.log
  "$build/obj/reg_powerup" $state +reg_first=$reg_first +reg_phase_ns=$phase +gap_ns=$gap +value=$data \
    > "$log" 2>&1 || true
  line=$(grep '^REG-POWERUP ' "$log" | tail -n 1)
  runs=$((runs + 1))
  if [ -z "$line" ]; then
    line="REG-POWERUP FAIL no result, see $log"
  fi
  case $line in
    "REG-POWERUP PASS"*) ;;
    *) failures=$((failures + 1)) ;;
  esac
  printf '%-6s phase %s ns, gap %s ns: %s\n' "$run" "$phase" "$gap" "${line#REG-POWERUP }"
done

if [ "$failures" -gt 0 ]; then
  fail "$failures of $runs power-ups"
fi
echo "REG-POWERUP PASS $runs power-ups"
