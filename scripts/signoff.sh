#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
SIGNOFF=${SIGNOFF:-signoff}
ROUTED_NETLIST=${ROUTED_NETLIST:-build/flow/08_final.v}
ECO_NETLIST=${ECO_NETLIST:-build/eco/flow/08_final.v}
log_dir=build/signoff_steps
mkdir -p "$log_dir"

names=()
results=()
notes=()

# Record the result of a step
record() {
  names+=("$1")
  results+=("$2")
  notes+=("$3")
  echo "signoff: $1 $2${3:+, $3}"
}

# Run a step into its log, passing on exit 0
run_step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  echo "signoff: $name: $*"
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local last
  last=$(grep -v '^\s*$' "$log" | tail -1 | cut -c1-100)
  if [ "$status" -eq 0 ]; then
    record "$name" PASS "$last"
  else
    record "$name" FAIL "exit $status: $last"
  fi
}

# Run the sign-off command on a level, each into a folder of its own since a run empties its
# folder, and record its figures; only SIGNOFF PASS passes
run_level() {
  local name=$1
  local config=$2
  local log=$log_dir/$name.log
  if [ ! -f "$config" ]; then
    record "$name" FAIL "$config is missing"
    return
  fi
  echo "signoff: $name: $SIGNOFF run $config --record --out build/signoff/$name"
  "$SIGNOFF" run "$config" --record --out "build/signoff/$name" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS "* ]]; then
    record "$name" PASS "$verdict"
  else
    record "$name" FAIL "exit $status, ${verdict:-no verdict}"
  fi
}

# Groups of the margin report, each of which must appear exactly once
margin_groups=(reg_reg flop_flop sram_reg reg_sram in_sdi in_fs in_slip in_emb in_reg out_fs out_emb out_reg
  scan_in scan_out all)

# Run a margin report and print its table. A report that is not made, a group that is missing or
# repeated, and a line that does not read as group, slack, start and end each fail the step.
run_margins() {
  local name=$1
  local target=$2
  local report=$3
  local log=$log_dir/$name.log
  rm -f "$report"
  echo "signoff: $name: $MAKE $target"
  "$MAKE" --no-print-directory "$target" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] || [ ! -s "$report" ]; then
    record "$name" FAIL "exit $status, $(grep -v '^\s*$' "$log" | tail -1 | cut -c1-100)"
    return
  fi
  margin_table "$report"
  if [ "${#margin_problems[@]}" -ne 0 ]; then
    record "$name" FAIL "${margin_problems[*]:0:3}"
  else
    record "$name" PASS "${#margin_groups[@]} groups, worst $(awk '$1 == "all" { print $2 }' "$report") ns"
  fi
}

# Print the report as a table, and keep in margin_problems what does not read
margin_table() {
  local report=$1
  margin_problems=()
  printf 'signoff: %-9s %9s  %s\n' group slack_ns "start -> end"
  local group slack start end rest
  while read -r group slack start end rest; do
    if [ -z "$end" ] || [ -n "$rest" ] || ! [[ "$slack" =~ ^-?[0-9]+\.[0-9]+$ ]] \
      || [[ " ${margin_groups[*]} " != *" $group "* ]]; then
      margin_problems+=("unread line: $group $slack $start")
      continue
    fi
    printf 'signoff: %-9s %9s  %s -> %s\n' "$group" "$slack" "$start" "$end"
  done < "$report"
  for group in "${margin_groups[@]}"; do
    local count
    count=$(awk -v group="$group" '$1 == group' "$report" | wc -l)
    if [ "$count" -ne 1 ]; then
      margin_problems+=("group $group found $count times")
    fi
  done
}

# Layout of the base revision, from synthesis to GDS
run_step gds "$MAKE" --no-print-directory gds
layout=${results[-1]}

# Layout of the ECO revision, a script on the base's final database
if [ "$layout" = PASS ]; then
  run_step eco-gds "$MAKE" --no-print-directory eco-gds
else
  record eco-gds FAIL "not run, the base did not reach GDS"
fi
eco_layout=${results[-1]}

# Feed points from the routed layout, then the sign-off command on both revisions
if [ "$layout" = PASS ]; then
  run_step power-sources "$MAKE" --no-print-directory power-sources
else
  record power-sources FAIL "not run, the layout did not reach GDS"
fi
run_level afs signoff/afs.toml
run_level afs_eco signoff/afs_eco.toml

# The project's own checks on the base
run_step xcheck "$MAKE" --no-print-directory xcheck
run_step split-restart "$MAKE" --no-print-directory split-restart
run_step split-alone "$MAKE" --no-print-directory split-alone
if [ "$layout" = PASS ]; then
  run_step scan-flush "$MAKE" --no-print-directory scan-flush SCAN_NETLIST="$ROUTED_NETLIST"
  run_step xcheck-netlist "$MAKE" --no-print-directory xcheck-netlist XCHECK_NETLIST="$ROUTED_NETLIST"
  run_step clock-report "$MAKE" --no-print-directory clock-report-final
  run_margins margins margin-report build/flow/08_final.margins.txt
  run_step floorplan-check "$MAKE" --no-print-directory floorplan-check
else
  for name in scan-flush xcheck-netlist clock-report margins floorplan-check; do
    record "$name" FAIL "not run, the layout did not reach GDS"
  done
fi

# The same on the ECO revision, whose chains are held to the lengths traced in its netlist, and
# its own targets against the base
run_step eco-xcheck "$MAKE" --no-print-directory xcheck-eco
if [ "$eco_layout" = PASS ]; then
  run_step eco-scan-flush "$MAKE" --no-print-directory scan-flush SCAN_NETLIST="$ECO_NETLIST" \
    SCAN_LENGTHS="${ECO_NETLIST%.v}.lengths"
  run_step eco-xcheck-netlist "$MAKE" --no-print-directory xcheck-netlist XCHECK_NETLIST="$ECO_NETLIST"
  run_step eco-clock-report "$MAKE" --no-print-directory clock-report-eco
  run_margins eco-margins margin-report-eco build/eco/flow/08_final.margins.txt
  run_step eco-floorplan-check "$MAKE" --no-print-directory floorplan-check-eco
  run_step eco-compare "$MAKE" --no-print-directory eco-compare
  run_step eco-verify "$MAKE" --no-print-directory eco-verify
  run_step eco-equiv "$MAKE" --no-print-directory equiv-eco
  run_step eco-untouched "$MAKE" --no-print-directory eco-untouched
  run_step gds-compare "$MAKE" --no-print-directory gds-compare
else
  for name in eco-scan-flush eco-xcheck-netlist eco-clock-report eco-margins eco-floorplan-check eco-compare eco-verify \
    eco-equiv eco-untouched gds-compare; do
    record "$name" FAIL "not run, the ECO did not reach GDS"
  done
fi

# Summary, with the reason of each miss that is listed as pending
echo
echo "signoff: summary, logs in $log_dir"
failed=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  printf 'signoff: %-16s %-5s %s\n' "$name" "${results[$index]}" "${notes[$index]}"
  if [ "${results[$index]}" != PASS ]; then
    failed=$((failed + 1))
    reason=$(awk -v key="$name" '$1 == key { $1 = ""; sub(/^ +/, ""); print }' signoff/pending)
    if [ -n "$reason" ]; then
      printf 'signoff: %-16s pending: %s\n' "" "$reason"
    fi
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "signoff: FAIL, $failed of ${#names[@]} steps did not pass"
  exit 1
fi
echo "signoff: PASS, all ${#names[@]} steps"
