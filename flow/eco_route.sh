#!/bin/sh
# =============================================================================
# eco_route.sh : ECO route stage in windows, repaired at markers
# =============================================================================
set -e
openroad=${OPENROAD:-openroad}
work=${ECO_ROUTE_DIR:-$(dirname "$OUT_DB")/eco_route}
rm -rf "$work"
mkdir -p "$work"
: > "$work/check.window"

# -----------------------------------------------------------------------------
# Window passes
# -----------------------------------------------------------------------------
# The first pass routes the nets that differ from the reference database.
# Each later pass routes the signal nets at the markers that the window
# check found, held nets among them, until the check is clean.
db=$IN_DB
repair=
pass=1
while :; do
  dir=$work/pass$pass
  mkdir -p "$dir"
  export ECO_GUIDED_DB=$dir/guided.odb ECO_WINDOW_DB=$dir/window.odb ECO_NETS=$dir/nets.txt \
         ECO_ROUTED_DB=$dir/routed_window.odb
  echo "ECO-STAGE pass $pass from $db"
  env IN_DB="$db" ECO_REPAIR_NETS="$repair" $openroad -python -exit flow/eco_window.py
  env OUT_DB="$dir/routed.odb" $openroad -exit flow/eco_route.tcl
  env OUT_DB="$dir/routed.odb" $openroad -python -exit flow/eco_splice.py
  cat "$dir/nets.txt.window" >> "$work/check.window"

  # With no repair pass the routing check of the whole block that follows
  # finds and repairs what the router missed.
  if [ "${ECO_REPAIR_PASSES:-3}" -eq 0 ]; then
    break
  fi
  if env IN_DB="$dir/routed.odb" ECO_CHECK_BOX="$work/check.window" ECO_CHECK_REPORT="$dir/check.drc" \
       ECO_CHECK_NETS="$dir/markers.txt" $openroad -python -exit flow/eco_check.py; then
    break
  fi
  if [ ! -s "$dir/markers.txt" ] || [ "$pass" -gt "${ECO_REPAIR_PASSES:-3}" ]; then
    echo "ECO-STAGE ERROR markers remain after pass $pass"
    exit 1
  fi
  db=$dir/routed.odb
  repair=$dir/markers.txt
  pass=$((pass + 1))
done

# -----------------------------------------------------------------------------
# Comparison with the reference
# -----------------------------------------------------------------------------
$openroad -python -exit scripts/compare_routes.py "$REF_DB" "$dir/routed.odb"
cp "$dir/routed.odb" "$OUT_DB"
