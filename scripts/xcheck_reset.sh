#!/usr/bin/env bash
# Four-state reset check of spw_router from an X, an all-ones and an all-zeros
# start: every domain reset must be asserted by the pad reset, and no
# spw_dout, spw_sout or scan_out bit may be X or Z after it. Files given as
# arguments replace the RTL file of the same name. Exits 0 on pass, 1 on a
# failure from any start, 2 when it cannot run.
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
out="${XCHECK_OUT:-$root/build/xcheck}"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "xcheck: PDK_ROOT is not set" >&2
  exit 2
fi
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
for tool in iverilog vvp iverilog-vpi; do
  if ! command -v "$tool" > /dev/null; then
    echo "xcheck: $tool not found" >&2
    exit 2
  fi
done

# RTL, with replacements
declare -A replace
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: no file $file" >&2
    exit 2
  fi
  replace["$(basename "$file")"]="$file"
done
rtl=()
for file in "$root"/rtl/lib/*.v "$root"/rtl/port/*.v "$root"/rtl/top/*.v; do
  name="$(basename "$file")"
  rtl+=("${replace[$name]:-$file}")
done

# the kit's own models
kit_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
for file in "${kit_models[@]}" "$root/tb/xcheck/spw_router_xcheck.v" "$root/tb/xcheck/start_state.c"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: missing $file" >&2
    exit 2
  fi
done

mkdir -p "$out"
# The SRAM models need FUNCTIONAL, because Icarus cannot run their timing checks.
if ! iverilog -g2012 -DFUNCTIONAL -s spw_router_xcheck -o "$out/xcheck.vvp" \
    "${kit_models[@]}" "${rtl[@]}" "$root/tb/xcheck/spw_router_xcheck.v" > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/build.log" >&2
  echo "xcheck: Icarus could not build spw_router" >&2
  exit 2
fi

# $start_state, which sets every flop of a two-valued start
if ! (cd "$out" && iverilog-vpi --name=start_state "$root/tb/xcheck/start_state.c") > "$out/vpi.log" 2>&1; then
  cat "$out/vpi.log" >&2
  echo "xcheck: the start_state module did not build" >&2
  exit 2
fi

failed=0
undecided=0
for start in x ones zeros; do
  log="$out/run_$start.log"
  vvp -n -M "$out" -m start_state "$out/xcheck.vvp" +start=$start > "$log" 2>&1
  status=$?
  grep "^XCHECK" "$log"
  if grep -q "^XCHECK FAIL from $start" "$log"; then
    failed=1
  elif ! grep -q "^XCHECK PASS from $start" "$log"; then
    tail -n 20 "$log" >&2
    echo "xcheck: the run from the $start start ended without a verdict (vvp exit $status)" >&2
    undecided=1
  fi
done

if [ "$failed" = 1 ]; then
  exit 1
fi
if [ "$undecided" = 1 ]; then
  exit 2
fi
exit 0
