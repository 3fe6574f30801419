#!/usr/bin/env bash
# Equivalence proofs of the surviving mutants (formal/mutants), one sby run each
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
formal="$root/formal/mutants"
out="${PROVE_OUT:-$root/build/prove_mutants}"

# RTL file of each fault and its module, renamed in the patched copy
proofs=(spw_port_13 spw_port_90 spw_port_106 spw_router_101 spw_router_110)
declare -A rtl_file=(
  [spw_port_13]=rtl/port/spw_rx_fifo.v
  [spw_port_90]=rtl/port/spw_tx.v
  [spw_port_106]=rtl/lib/rst_sync.v
  [spw_router_101]=rtl/top/rmap_target.v
  [spw_router_110]=rtl/top/sw_output.v
)
declare -A module=(
  [spw_port_13]=spw_rx_fifo
  [spw_port_90]=spw_tx
  [spw_port_106]=rst_sync
  [spw_router_101]=rmap_target
  [spw_router_110]=sw_output
)
declare -A tasks=(
  [spw_router_110]="environment equivalence"
)

usage() {
  echo "usage: scripts/prove_mutants.sh [NAME[=PATCH]]..." >&2
  echo "  NAME is one of: ${proofs[*]}; PATCH replaces formal/mutants/NAME.patch" >&2
  exit 2
}

for tool in sby yosys yosys-abc yices-smt2 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "prove_mutants: $tool not found" >&2
    exit 2
  fi
done

declare -A patch_file
selected=()
for arg in "$@"; do
  name="${arg%%=*}"
  if [ -z "${module[$name]:-}" ]; then
    usage
  fi
  if [ "$arg" != "$name" ]; then
    patch_file[$name]="$(realpath -m "${arg#*=}")"
  fi
  selected+=("$name")
done
if [ ${#selected[@]} -eq 0 ]; then
  selected=("${proofs[@]}")
fi

mkdir -p "$out"
worst=0
count=0

for name in "${selected[@]}"; do
  file="${rtl_file[$name]}"
  base="$(basename "$file")"
  patch="${patch_file[$name]:-$formal/$name.patch}"
  work="$out/$name"
  rm -rf "$work"
  mkdir -p "$work/mutant"

  # The patched copy gets its own module name, so that both versions can
  # be read into one design.
  problem=""
  for need in "$patch" "$formal/$name.sby" "$root/$file"; do
    if [ ! -f "$need" ]; then
      problem="missing $need"
    fi
  done
  if [ -z "$problem" ] && ! patch --fuzz=0 -s -o "$work/mutant/$base" "$root/$file" < "$patch" > "$work/patch.log" 2>&1; then
    problem="$patch does not apply to $file"
  fi
  if [ -z "$problem" ] && cmp -s "$root/$file" "$work/mutant/$base"; then
    problem="$patch changes nothing"
  fi
  if [ -z "$problem" ]; then
    sed -i "s/^module ${module[$name]} (/module ${module[$name]}_mutant (/" "$work/mutant/$base"
    if [ "$(grep -c "^module ${module[$name]}_mutant (" "$work/mutant/$base")" != 1 ]; then
      problem="module ${module[$name]} not found in the patched copy"
    fi
  fi

  for task in ${tasks[$name]:--}; do
    [ "$task" = "-" ] && task=""
    label="$name${task:+:$task}"
    count=$((count + 1))
    start=$SECONDS
    status="ERROR"
    if [ -z "$problem" ]; then
      dir="$work/sby${task:+_$task}"
      (cd "$root" && MUTANT_DIR="$work/mutant" sby -f -d "$dir" "$formal/$name.sby" $task) > "$dir.log" 2>&1
      rc=$?
      status="$(awk '{print $1; exit}' "$dir/status" 2>/dev/null)"
      if [ "$rc" -ne 0 ] && [ "$status" = "PASS" ]; then
        status="ERROR"
      fi
      # sby can fail to write a trace after the engine has found one
      if [ "$status" = "ERROR" ] && grep -q "Status returned by engine: FAIL" "$dir.log"; then
        status="FAIL"
      fi
      status="${status:-ERROR}"
    else
      echo "prove_mutants: $name: $problem" >&2
    fi
    seconds=$((SECONDS - start))

    case "$status" in
      PASS)
        verdict="proved"
        ;;
      FAIL)
        verdict="NOT EQUIVALENT, counterexample in $dir"
        [ "$worst" -lt 1 ] && worst=1
        ;;
      UNKNOWN|TIMEOUT)
        verdict="UNDECIDED"
        [ "$worst" -lt 1 ] && worst=1
        ;;
      *)
        verdict="DID NOT RUN, see $work"
        worst=2
        ;;
    esac
    printf '%-30s %-8s %5d s  %s\n' "$label" "$status" "$seconds" "$verdict"
  done
done

if [ "$worst" -ne 0 ]; then
  echo "prove_mutants: FAIL ($count runs, logs in $out)"
else
  echo "prove_mutants: PASS ($count runs, logs in $out)"
fi
exit "$worst"
