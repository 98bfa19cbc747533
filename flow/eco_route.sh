#!/bin/sh
# =============================================================================
# eco_route.sh : ECO route stage in windows, repaired at markers
# =============================================================================
set -e
openroad=${OPENROAD:-openroad}
work=${ECO_ROUTE_DIR:-$(dirname "$OUT_DB")/eco_route}
rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Window passes
# -----------------------------------------------------------------------------
# The first pass routes the nets that differ from the reference database,
# with every other net held. Each later pass routes the signal nets at the
# markers that the window check found, held nets among them, and leaves
# their neighbours within ECO_FREE_REACH free. The router misses corner
# spacing against a held wire, so both sides of a corner must be routed nets.
db=$IN_DB
repair=
reach=0
pass=1
while :; do
  dir=$work/pass$pass
  mkdir -p "$dir"
  started=$(date +%s)
  export ECO_GUIDED_DB=$dir/guided.odb ECO_WINDOW_DB=$dir/window.odb ECO_NETS=$dir/nets.txt \
         ECO_ROUTED_DB=$dir/routed_window.odb
  echo "ECO-STAGE pass $pass from $db"
  env IN_DB="$db" ECO_REPAIR_NETS="$repair" ECO_FREE_REACH=$reach $openroad -python -exit flow/eco_window.py
  env OUT_DB="$dir/routed.odb" $openroad -exit flow/eco_route.tcl
  env OUT_DB="$dir/routed.odb" $openroad -python -exit flow/eco_splice.py
  echo "ECO-STAGE pass $pass window and route took $(( $(date +%s) - started )) s"

  # With no repair pass the routing check of the whole block that follows
  # finds and repairs what the router missed.
  if [ "${ECO_REPAIR_PASSES:-3}" -eq 0 ]; then
    break
  fi
  # Every wire that a pass changes lies in its own window, so the check
  # covers that window alone.
  status=0
  env IN_DB="$dir/routed.odb" ECO_CHECK_BOX="$dir/nets.txt.window" ECO_CHECK_REPORT="$dir/check.drc" \
      ECO_CHECK_NETS="$dir/markers.txt" $openroad -python -exit flow/eco_check.py || status=$?
  if [ "$status" -eq 0 ]; then
    break
  fi
  if [ "$status" -ne 3 ]; then
    echo "ECO-STAGE ERROR the window check failed (exit status $status)"
    exit 1
  fi
  # Markers that the passes leave, or markers on no signal net, go to the
  # routing check of the whole block, which follows this stage and repairs
  # them with every net of the block free.
  if [ ! -s "$dir/markers.txt" ] || [ "$pass" -gt "${ECO_REPAIR_PASSES:-3}" ]; then
    echo "ECO-STAGE markers remain after pass $pass, left to the routing check of the whole block"
    break
  fi
  db=$dir/routed.odb
  repair=$dir/markers.txt
  reach=${ECO_FREE_REACH:-1.0}
  pass=$((pass + 1))
done

# -----------------------------------------------------------------------------
# Comparison with the reference
# -----------------------------------------------------------------------------
$openroad -python -exit scripts/compare_routes.py "$REF_DB" "$dir/routed.odb"
cp "$dir/routed.odb" "$OUT_DB"
