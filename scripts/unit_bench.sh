#!/usr/bin/env bash
# Runs the unit bench of wto_config on the sources under ROOT, in OUT.
# It passes only when the bench compiles, its last verdict is BENCH PASS and no
# BENCH FAIL was printed.
#   scripts/unit_bench.sh ROOT OUT
set -u
root=$1 out=$2
: "${PDK_ROOT:?unit_bench: FAIL PDK_ROOT is not set}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out" || exit 1
files="$root/rtl/wto_sync.v $root/rtl/wto_icg.v $root/rtl/wto_secded_encode.v $root/rtl/wto_config.v $root/tb/unit/wto_config_tb.sv"
iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s wto_config_tb $files "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "unit: FAIL compilation"; exit 1; }
timeout 300 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E "BENCH|checks" "$out/sim.log"
test $status -eq 0 && ! grep -q "BENCH FAIL" "$out/sim.log" && test "$(grep -E '^BENCH (PASS|FAIL)' "$out/sim.log" | tail -1)" = "BENCH PASS"
