#!/bin/bash
# Clear the markers between the clock trunks and their neighbours (eco/clear.py), a session a step:
# the router's check of the whole block, then, while it finds a marker between a trunk and another
# net, a route of those nets with the trunks held, for up to ETU_CLEAR_ROUNDS rounds (3).
# A route that stops with DRT-1231 (a pin without access point) is run again with that pin's net
# unrouted too, up to three attempts, and stops on the same pin twice. The list of such pins of
# round N starts from eco/7_4_clear_N.unroute where that file exists: pins on which a route of the
# same database has stopped before, so that a rebuild does not lose an attempt on them.
# The stage saves 7_4_clear.odb only from a database whose check found no such marker; any other
# failure stops it.
set -o pipefail
dir=${ETU_BUILD:?}
rounds=${ETU_CLEAR_ROUNDS:-3}
# The database to clear and the stage saved: 7_3_route and 7_4_clear in the ECO
first=${ETU_CLEAR_FIRST:-7_3_route}
result=${ETU_CLEAR_RESULT:-7_4_clear}
run() {
  openroad -python -no_init -threads "${NUM_CORES:?}" eco/clear.py 2>&1 | tee "$dir/logs/$1.log"
}
mkdir -p "$dir/logs" "$dir/reports"
rm -f "$dir/$result.odb"
in=$first
for round in $(seq 1 $((rounds + 1))); do
  check=${result}_${round}_check
  ETU_CLEAR_STEP=check ETU_CLEAR_IN=$in ETU_CLEAR_OUT=$check run "$check" || exit 1
  count=$(sed -n 's/^eco: \([0-9]*\) markers between a trunk and another net$/\1/p' "$dir/logs/$check.log")
  if [ -z "$count" ]; then
    echo "clear.sh: no marker count in $check.log" >&2
    exit 1
  fi
  if [ "$count" -eq 0 ]; then
    cp "$dir/$in.odb" "$dir/$result.odb"
    echo "clear.sh: no markers between trunks and other nets in $in; saved $dir/$result.odb"
    exit 0
  fi
  if [ "$round" -gt "$rounds" ]; then
    echo "clear.sh: $count markers between trunks and other nets left after $rounds rounds" >&2
    exit 1
  fi
  out=${result}_$round
  list=$dir/$out.unroute
  if [ -f "eco/$out.unroute" ]; then
    cp "eco/$out.unroute" "$list"
  else
    : > "$list"
  fi
  for attempt in 1 2 3; do
    log=${out}_route_$attempt
    if ETU_CLEAR_STEP=route ETU_CLEAR_IN=$in ETU_CLEAR_OUT=$out ETU_CLEAR_MARKERS=$check ETU_CLEAR_UNROUTE=$list run "$log"; then
      break
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$dir/logs/$log.log" | head -1)
    if [ -z "$pin" ] || [ "$attempt" -eq 3 ] || grep -qxF -- "$pin" "$list"; then
      echo "clear.sh: route of round $round failed (attempt $attempt)" >&2
      exit 1
    fi
    echo "$pin" >> "$list"
  done
  in=$out
done
