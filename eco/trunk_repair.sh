#!/bin/bash
# Route the trunks that leave M5 and M6 beyond their pins' reach again, a session a round,
# until none is left or the last round has run; the last session saves ETU_TRUNK_OUT (7_2_trunks).
set -o pipefail
dir=${ETU_BUILD:?}
rounds=${ETU_ECO_ROUNDS:-8}
out=${ETU_TRUNK_OUT:-7_2_trunks}
mkdir -p "$dir/logs"
rm -f "$dir/$out.odb"
for round in $(seq 1 $((rounds + 1))); do
  ETU_ECO_ROUND=$round ETU_ECO_ROUNDS=$rounds openroad -python -no_init -threads "${NUM_CORES:?}" eco/trunk_repair.py 2>&1 \
    | tee "$dir/logs/${out}_$round.log" || exit 1
  if [ -f "$dir/$out.odb" ]; then
    exit 0
  fi
done
echo "trunk_repair.sh: no database after $rounds rounds" >&2
exit 1
