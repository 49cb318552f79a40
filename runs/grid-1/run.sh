#!/bin/sh
# Runs every variant of the grid experiment, both nets side by side on one
# thread each, and prints the worst drop of each. Usage: run.sh SLICE_ODB SIGNOFF_IR_DIR OUT_DIR
set -e
odb=$1; ir=$2; out=$3
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
python3 "$here/watts.py" "$ir/VDD.tcl" "$out/watts.tcl"
run() {
  name=$1; shift
  for net in VDD VSS; do
    env "$@" IN="$odb" NET=$net WATTS="$out/watts.tcl" OUT_CSV="$out/$name.$net.csv" \
      openroad -no_init -no_splash -threads 1 -exit "$here/probe.tcl" > "$out/$name.$net.log" 2>&1 &
  done
  wait
}
run asis VARIANT=asis
run m5_2.7_m6_5.4 VARIANT=grid M5_PITCH=2.7 M6_PITCH=5.4 M6_WIDTH=0.288
run m5_2.16_m6_5.4 VARIANT=grid M5_PITCH=2.16 M6_PITCH=5.4 M6_WIDTH=0.288
run m5_2.7_m6_2.7 VARIANT=grid M5_PITCH=2.7 M6_PITCH=2.7 M6_WIDTH=0.288
run m5_1.8_m6_5.4 VARIANT=grid M5_PITCH=1.8 M6_PITCH=5.4 M6_WIDTH=0.288
run m5_1.8_m6_2.7 VARIANT=grid M5_PITCH=1.8 M6_PITCH=2.7 M6_WIDTH=0.288
run m5_1.8_m6_2.7_narrow VARIANT=grid M5_PITCH=1.8 M6_PITCH=2.7 M6_WIDTH=0.16
for log in "$out"/*.log; do
  drop=$(sed -n 's/^Percentage drop *: *//p' "$log")
  echo "$(basename "$log" .log) ${drop:-FAILED}"
done
