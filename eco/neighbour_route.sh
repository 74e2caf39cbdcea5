#!/bin/bash
# Route the nets beside the clock trunks (eco/neighbour_route.py), up to five attempts.
# An attempt that stops with DRT-1231 (a pin without access point) adds that pin to
# <stage>.unroute, and the next attempt destroys the wire of its net before routing.
# Any other failure, the same pin twice, or a fifth failed attempt stops the stage.
# The list starts from eco/STAGE.unroute where that file exists: pins on which a route of
# the same database has stopped before, so that a rebuild does not stop on them again.
# Usage: eco/neighbour_route.sh STAGE [--resume]
#   --resume keeps the pins listed by stopped attempts of the same stage (after a stop of the
#   session, say).
set -o pipefail
stage=$1
dir=${ETU_BUILD:?}
list=$dir/$stage.unroute
# A flow stage names its own list of known pins in ETU_KNOWN_UNROUTE
known=${ETU_KNOWN_UNROUTE:-eco/$stage.unroute}
mkdir -p "$dir/logs"
if [ "$2" != "--resume" ]; then
  if [ -f "$known" ]; then
    cp "$known" "$list"
  else
    : > "$list"
  fi
fi
for attempt in 1 2 3 4 5; do
  log=$dir/logs/${stage}_route_$attempt.log
  echo "neighbour_route.sh: $stage attempt $attempt, $(grep -c . "$list") pins listed"
  if ETU_ECO_STAGE=$stage openroad -python -no_init -threads "${NUM_CORES:?}" eco/neighbour_route.py 2>&1 | tee "$log"; then
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    echo "neighbour_route.sh: $stage attempt $attempt failed without DRT-1231" >&2
    exit 1
  fi
  if grep -qxF -- "$pin" "$list"; then
    echo "neighbour_route.sh: $stage attempt $attempt stopped again on $pin" >&2
    exit 1
  fi
  echo "$pin" >> "$list"
done
echo "neighbour_route.sh: $stage not routed in 5 attempts" >&2
exit 1
