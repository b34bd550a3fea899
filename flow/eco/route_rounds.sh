#!/bin/bash
# Rounds of routing for the ECO's changed nets: scratch route, splice, the router's rule check on the spliced
# layout, and the nets of any fault on a routed net or a new cell round again with their wires taken off.
# Environment: ECO_DIR, ROUNDS, NEIGHBOUR_ROUND, OPENROAD (the command), and what the Tcl steps read.
set -u -o pipefail

dir=$ECO_DIR
logs=$dir/logs
mkdir -p "$logs"

step() {
  local log=$1
  shift
  local start=$(date +%s)
  if ! "$@" > "$log" 2>&1; then
    tail -40 "$log"
    echo "FAILED: see $log"
    exit 1
  fi
  echo "$(basename "${log%.log}") $(( $(date +%s) - start )) s" | tee -a "$logs/runtime.txt"
}

rm -f "$dir"/2_route_r* "$dir/2_route_windows.txt"
export FAULT_WINDOWS=$dir/2_route_windows.txt
cp "$dir/changed_nets.txt" "$dir/2_route_r1.nets"
cp "$dir/changed_nets.txt" "$dir/2_route_routed.txt"
database=$dir/1_edit.odb

for round in $(seq 1 "$ROUNDS"); do
  r=$dir/2_route_r$round
  next=$dir/2_route_r$((round + 1)).nets
  if (( round > 1 )); then
    step "$logs/2_route_r${round}_unroute.log" env INPUT_DB="$database" OUTPUT_DB="$r.unrouted.odb" \
      CHANGED_NETS="$r.nets" $OPENROAD flow/eco/unroute.tcl
    database=$r.unrouted.odb
  fi
  step "$logs/2_route_r${round}_scratch.log" env INPUT_DEF="${database%.odb}.def" CHANGED_NETS="$r.nets" \
    WIRE_FILE="$r.scratch.def" $OPENROAD flow/eco/route_changed.tcl
  step "$logs/2_route_r${round}_splice.log" env INPUT_DB="$database" OUTPUT_DB="$r.odb" CHANGED_NETS="$r.nets" \
    WIRE_FILE="$r.scratch.def" $OPENROAD flow/eco/splice.tcl
  step "$logs/2_route_r${round}_check.log" env INPUT_DB="$r.odb" ROUTED_NETS="$dir/2_route_routed.txt" \
    CELL_REPORT="$dir/reports/eco1_cells.txt" VIOLATION_NETS="$next" ROUND=$round NEIGHBOUR_ROUND="$NEIGHBOUR_ROUND" \
    $OPENROAD flow/eco/check_changed.tcl
  grep "^Rule check" "$logs/2_route_r${round}_check.log"
  database=$r.odb
  if [[ ! -s $next ]]; then
    cp "$r.odb" "$dir/2_route.odb"
    echo "Routed in $round rounds: $(wc -l < "$dir/2_route_routed.txt") nets"
    exit 0
  fi
  sort -u "$dir/2_route_routed.txt" "$next" -o "$dir/2_route_routed.txt"
done
echo "FAILED: rule faults on the routed nets after $ROUNDS rounds"
exit 1
