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
if [ "$layout" = PASS ]; then
  run_step scan-flush "$MAKE" --no-print-directory scan-flush SCAN_NETLIST="$ROUTED_NETLIST"
  run_step xcheck-netlist "$MAKE" --no-print-directory xcheck-netlist XCHECK_NETLIST="$ROUTED_NETLIST"
  run_step clock-report "$MAKE" --no-print-directory clock-report-final
  run_step floorplan-check "$MAKE" --no-print-directory floorplan-check
else
  for name in scan-flush xcheck-netlist clock-report floorplan-check; do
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
  run_step eco-floorplan-check "$MAKE" --no-print-directory floorplan-check-eco
  run_step eco-compare "$MAKE" --no-print-directory eco-compare
  run_step eco-verify "$MAKE" --no-print-directory eco-verify
  run_step eco-equiv "$MAKE" --no-print-directory equiv-eco
else
  for name in eco-scan-flush eco-xcheck-netlist eco-clock-report eco-floorplan-check eco-compare eco-verify eco-equiv; do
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
