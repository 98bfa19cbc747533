#!/bin/sh
# =============================================================================
# eco_settle.sh : untouched nets back on their reference wires, in rounds
# =============================================================================
# IN_DB: the checked and restored database, REF_DB: the reference database,
# ECO_TOUCHED: the touched nets, OUT_DB: the result. Round 0 checks IN_DB for
# the baseline markers; each later round is one session of eco_settle.py, at
# most ECO_SETTLE_ROUNDS of them, and markers left after them fail the step.
openroad=${OPENROAD:-openroad}
work=$(dirname "$OUT_DB")/settle
rm -rf "$work"
mkdir -p "$work"
export REPAIRED_DB="$IN_DB"

echo "ECO-SETTLE round 0: baseline of $IN_DB"
status=0
env OUT_DB="$work/round0.odb" ECO_SETTLE_REPORT="$work/round0.drc" ECO_SETTLE_BASELINE= \
  $openroad -python -exit flow/eco_settle.py || status=$?
case $status in
  0) ;;
  4) cp "$IN_DB" "$OUT_DB"; exit 0 ;;
  *) echo "ECO-SETTLE ERROR round 0 failed"; exit 1 ;;
esac

db=$IN_DB
round=1
while [ "$round" -le "${ECO_SETTLE_ROUNDS:-4}" ]; do
  echo "ECO-SETTLE round $round from $db"
  env IN_DB="$db" OUT_DB="$work/round$round.odb" ECO_SETTLE_REPORT="$work/round$round.drc" \
    ECO_SETTLE_BASELINE="$work/round0.drc" $openroad -python -exit flow/eco_settle.py
  status=$?
  case $status in
    0) cp "$work/round$round.odb" "$OUT_DB"; exit 0 ;;
    3) db=$work/round$round.odb; round=$((round + 1)) ;;
    *) echo "ECO-SETTLE ERROR round $round failed (exit $status)"; exit 1 ;;
  esac
done
echo "ECO-SETTLE ERROR markers left after ${ECO_SETTLE_ROUNDS:-4} rounds"
exit 1
