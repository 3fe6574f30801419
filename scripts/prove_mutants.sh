#!/usr/bin/env bash
# Equivalence proofs of the surviving mutants (formal/mutants), one sby run each
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
formal="$root/formal/mutants"
out="$(realpath -m -s "${PROVE_OUT:-$root/build/prove_mutants}")"

# RTL tree to prove on, the project itself unless PROVE_RTL names another
# one with the same layout (the patched copy of revision 0x02)
if ! rtl="$(cd "${PROVE_RTL:-$root}" 2> /dev/null && pwd)"; then
  echo "prove_mutants: PROVE_RTL $PROVE_RTL is not a folder" >&2
  exit 2
fi

# RTL file of each fault and its module, renamed in the patched copy
proofs=(rd_bin_always_follows null_sent_kept_on_disable rx_reset_stages_ignore_test_mode
        rd_sync_stage1_never_reset dout_scrub_never_reset
        tbl_ack_q_never_reset timeout_age_ignored rx_shown_valid_never_reset)
declare -A rtl_file=(
  [rd_bin_always_follows]=rtl/port/spw_rx_fifo.v
  [null_sent_kept_on_disable]=rtl/port/spw_tx.v
  [rx_reset_stages_ignore_test_mode]=rtl/lib/rst_sync.v
  [rd_sync_stage1_never_reset]=rtl/port/spw_rx_fifo.v
  [dout_scrub_never_reset]=rtl/port/spw_rxbuf.v
  [tbl_ack_q_never_reset]=rtl/top/rmap_target.v
  [timeout_age_ignored]=rtl/top/sw_output.v
  [rx_shown_valid_never_reset]=rtl/port/spw_port.v
)
declare -A module=(
  [rd_bin_always_follows]=spw_rx_fifo
  [null_sent_kept_on_disable]=spw_tx
  [rx_reset_stages_ignore_test_mode]=rst_sync
  [rd_sync_stage1_never_reset]=spw_rx_fifo
  [dout_scrub_never_reset]=spw_rxbuf
  [tbl_ack_q_never_reset]=rmap_target
  [timeout_age_ignored]=sw_output
  [rx_shown_valid_never_reset]=spw_port
)
declare -A tasks=(
  [timeout_age_ignored]="environment equivalence"
)

usage() {
  echo "usage: scripts/prove_mutants.sh [NAME[=PATCH]]..." >&2
  echo "  NAME is one of: ${proofs[*]}" >&2
  echo "  PATCH replaces formal/mutants/NAME.patch" >&2
  echo "  PROVE_RTL names the tree that holds rtl/ (default the project)" >&2
  echo "  PROVE_OUT names the output folder (default build/prove_mutants)" >&2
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

# rmap_target with the table write protection of revision 0x02
defines=""
if grep -qw cfg_table_protect "$rtl/rtl/top/rmap_target.v" 2> /dev/null; then
  defines="-D TABLE_PROTECT"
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
  for need in "$patch" "$formal/$name.sby" "$rtl/$file"; do
    if [ ! -f "$need" ]; then
      problem="missing $need"
    fi
  done
  if [ -z "$problem" ] && ! patch --fuzz=0 -s -o "$work/mutant/$base" "$rtl/$file" < "$patch" > "$work/patch.log" 2>&1; then
    problem="$patch does not apply to $file"
  fi
  if [ -z "$problem" ] && cmp -s "$rtl/$file" "$work/mutant/$base"; then
    problem="$patch changes nothing"
  fi
  if [ -z "$problem" ]; then
    sed -i "s/^module ${module[$name]} \([(#]\)/module ${module[$name]}_mutant \1/" "$work/mutant/$base"
    if [ "$(grep -c "^module ${module[$name]}_mutant [(#]" "$work/mutant/$base")" != 1 ]; then
      problem="module ${module[$name]} not found in the patched copy"
    fi
  fi

  # sby takes [files] relative to the folder it runs in. On another tree the
  # job is a copy of the .sby whose miter files point back into the project,
  # and read_slang is given the defines there.
  job="$formal/$name.sby"
  if [ -z "$problem" ] && { [ "$rtl" != "$root" ] || [ -n "$defines" ]; }; then
    job="$work/$name.sby"
    edits=(-e "s#^formal/mutants/#$formal/#")
    if [ -n "$defines" ]; then
      edits+=(-e "s#\(^\|: \)read_slang #\1read_slang $defines #")
    fi
    sed "${edits[@]}" "$formal/$name.sby" > "$job"
  fi

  for task in ${tasks[$name]:--}; do
    [ "$task" = "-" ] && task=""
    label="$name${task:+:$task}"
    count=$((count + 1))
    start=$SECONDS
    status="ERROR"
    if [ -z "$problem" ]; then
      dir="$work/sby${task:+_$task}"
      (cd "$rtl" && MUTANT_DIR="$work/mutant" sby -f -d "$dir" "$job" $task) > "$dir.log" 2>&1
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
    printf '%-40s %-8s %5d s  %s\n' "$label" "$status" "$seconds" "$verdict"
  done
done

if [ "$worst" -ne 0 ]; then
  echo "prove_mutants: FAIL ($count runs, logs in $out)"
else
  echo "prove_mutants: PASS ($count runs, logs in $out)"
fi
exit "$worst"
