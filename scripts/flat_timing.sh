#!/usr/bin/env bash
# Flat timing of spw_router in both modes, one sta session per mode and corner
# Usage: scripts/flat_timing.sh [CORNER ...]   (default: slow typ fast)
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
export FLAT_BUILD="${FLAT_BUILD:-$root/build}"
export FLAT_OUT="${FLAT_OUT:-$root/build/own/flat_timing}"
modes="${FLAT_MODES:-func shift}"
corners="${*:-slow typ fast}"
mkdir -p "$FLAT_OUT"

# Netlists from the flow's databases
# They are read only where no current sign-off extraction exists. The flow's
# 6_final.v leaves out the antenna diodes that its SPEF names, so we write
# the netlist again from the database, without the cells that have no
# signal pins.
cat > "$FLAT_OUT/export.tcl" <<'EOF'
read_db $::env(FLAT_DATABASE)
set physical {}
foreach master [lsort -unique [lmap instance [[ord::get_db_block] getInsts] {$instance getMaster}]] {
  set signals [lmap term [$master getMTerms] {expr {[$term getSigType] ni {POWER GROUND}}}]
  if {[lsearch $signals 1] < 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
EOF
for level in spw_port "${FLAT_CHIP_LEVEL:-spw_router}"; do
  database="$FLAT_BUILD/$level/results/6_final.odb"
  netlist="$FLAT_OUT/${level}_final.v"
  if [ -f "$database" ] && [ ! "$netlist" -nt "$database" ]; then
    echo "writing $netlist from $database"
    FLAT_DATABASE="$database" FLAT_NETLIST="$netlist" \
      openroad -no_init -no_splash -threads 1 -exit "$FLAT_OUT/export.tcl" > "$FLAT_OUT/${level}_export.log" 2>&1 \
      || { echo "export of $level failed, see $FLAT_OUT/${level}_export.log"; rm -f "$netlist"; }
  fi
done

# Sessions
# Each session runs on one thread, and at most four run at once.
status=0
running=0
for mode in $modes; do
  for corner in $corners; do
    rm -f "$FLAT_OUT/${mode}_$corner.summary"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_THREADS=1 \
      sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$FLAT_OUT/${mode}_$corner.log" 2>&1 &
    running=$((running + 1))
    if [ $running -ge 4 ]; then
      wait -n || status=1
      running=$((running - 1))
    fi
  done
done
while [ $running -gt 0 ]; do
  wait -n || status=1
  running=$((running - 1))
done

# Summary
# A session that ended without its summary is listed as a miss of its own.
summary="$FLAT_OUT/summary.txt"
: > "$summary"
for mode in $modes; do
  for corner in $corners; do
    grep -h '^ERROR\|^flat timing' "$FLAT_OUT/${mode}_$corner.log"
    if [ -s "$FLAT_OUT/${mode}_$corner.summary" ] && grep -q '^flat timing' "$FLAT_OUT/${mode}_$corner.log"; then
      cat "$FLAT_OUT/${mode}_$corner.summary" >> "$summary"
    else
      echo "MISS session/$mode/$corner none 0" >> "$summary"
      status=1
    fi
  done
done
grep '^MISS' "$summary"
echo "$(grep -c '^PASS' "$summary") passed, $(grep -c '^MISS' "$summary") missed, summary in $summary"
if grep -q '^MISS' "$summary"; then
  status=1
fi
exit $status
