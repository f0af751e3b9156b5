#!/usr/bin/env bash
# Scratch route, splice and rule check of the ECO's nets, in up to three rounds: each round's
# violations between new and held wires are obstructions for the next.
set -o pipefail
work=$1
logs=$2
export ECO1_DIR=$work
rm -f "$work/obstructions.tsv"
timed() { /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' "$@"; }
for round in 1 2 3; do
  timed openroad -python -exit -no_init -threads "$ECO1_THREADS" eco/eco1/route.py 2>&1 | tee "$logs/6_eco1_route_$round.log" || exit 1
  grep -q "^ECO1 ROUTE PASS" "$logs/6_eco1_route_$round.log" || { echo "FAIL eco1: round $round of the scratch route did not finish"; exit 1; }
  timed openroad -python -exit -no_init -threads 1 eco/eco1/splice.py 2>&1 | tee "$logs/6_eco1_splice_$round.log" || exit 1
  grep -q "^ECO1 SPLICE" "$logs/6_eco1_splice_$round.log" || { echo "FAIL eco1: round $round of the splice did not finish"; exit 1; }
  timed openroad -exit -no_init -threads "$ECO1_THREADS" eco/eco1/check_route.tcl > "$logs/6_eco1_check_$round.log" 2>&1
  code=$?
  grep -E "^(ECO1 CHECK|FAIL|eco1/check)" "$logs/6_eco1_check_$round.log"
  if [ $code = 0 ] && grep -q "^ECO1 CHECK PASS" "$logs/6_eco1_check_$round.log"; then
    echo "ECO1 ROUNDS: clean after round $round"
    exit 0
  fi
  [ $code = 2 ] || { echo "FAIL eco1: rule check of round $round ended with status $code"; exit 1; }
done
echo "FAIL eco1: violations at new wires after three rounds (obstructions in $work/obstructions.tsv)"
exit 1
