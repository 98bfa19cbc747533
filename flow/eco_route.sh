#!/bin/sh
# =============================================================================
# eco_route.sh : ECO route stage in windows, corners judged
# =============================================================================
set -e
openroad=${OPENROAD:-openroad}
work=${ECO_ROUTE_DIR:-$(dirname "$OUT_DB")/eco_route}
rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Window passes
# -----------------------------------------------------------------------------
# The first pass routes the nets whose pins differ from the reference
# database, with every other net held as fixed shapes. The router keeps no
# corner spacing against those, so after each pass the corner check judges
# every routed net against all metal of the first window, and the router's
# own markers are read. The next pass routes the nets at them again, with
# keep-outs at the held corners near each hit. From the second pass on, a held
# net at a hit is routed too, and so is the owner of a keep-out at a router
# marker, since there the routed net is held at its pin access. Each such
# net is counted as moved by the comparison below.
db=$IN_DB
repair=
points=$work/keepouts.txt
: > "$points"
: > "$work/windows.txt"
pass=1
while :; do
  dir=$work/pass$pass
  mkdir -p "$dir"
  started=$(date +%s)
  export ECO_GUIDED_DB=$dir/guided.odb ECO_WINDOW_DB=$dir/window.odb ECO_NETS=$dir/nets.txt \
         ECO_ROUTED_DB=$dir/routed_window.odb
  echo "ECO-STAGE pass $pass from $db"
  env IN_DB="$db" ECO_REPAIR_NETS="$repair" ECO_KEEPOUT_POINTS="$points" $openroad -python -exit flow/eco_window.py
  env OUT_DB="$dir/routed.odb" $openroad -exit flow/eco_route.tcl
  env OUT_DB="$dir/routed.odb" $openroad -python -exit flow/eco_splice.py
  echo "ECO-STAGE pass $pass window and route took $(( $(date +%s) - started )) s"
  cat "$dir/nets.txt.window" >> "$work/windows.txt"

  # Corner spacing of every routed net against all metal of the first
  # window, which neither the router nor its checker sees against held wires
  if [ "$pass" -eq 1 ]; then
    cp "$dir/nets.txt" "$work/routed.txt"
  else
    sort -u "$work/routed.txt" "$dir/nets.txt" > "$work/routed.new" && mv "$work/routed.new" "$work/routed.txt"
  fi
  status=0
  env IN_DB="$dir/routed.odb" ECO_NETS="$work/routed.txt" ECO_CHECK_BOX="$work/pass1/nets.txt.window" \
      ECO_CORNER_REPORT="$dir/corners.txt" ECO_CORNER_NETS="$dir/again.txt" ECO_KEEPOUT_POINTS="$points" \
      ECO_ROUTE_REPORT="$dir/reports/eco_route.drc" ECO_KEEPOUTS="$dir/nets.txt.keepouts" ECO_CORNER_FREE=$((pass > 1)) \
      $openroad -python -exit flow/eco_corner_check.py || status=$?
  if [ "$status" -eq 0 ]; then
    break
  elif [ "$status" -ne 3 ]; then
    echo "ECO-STAGE ERROR the corner check failed (exit status $status)"
    exit 1
  fi
  echo "ECO-STAGE pass $pass: $(wc -l < "$dir/corners.txt") corners closer than 20 nm or router markers, $(wc -l < "$dir/again.txt") nets to route again"
  if [ "$pass" -ge "${ECO_CORNER_PASSES:-4}" ]; then
    echo "ECO-STAGE ERROR corner spacing or router markers left after $pass passes, in $dir"
    exit 1
  fi
  db=$dir/routed.odb
  repair=$dir/again.txt
  pass=$((pass + 1))
done

# -----------------------------------------------------------------------------
# Comparison with the reference
# -----------------------------------------------------------------------------
$openroad -python -exit scripts/compare_routes.py "$REF_DB" "$dir/routed.odb"
cp "$dir/routed.odb" "$OUT_DB"
