#!/bin/sh
# =============================================================================
# corner_case.sh : corner spacing check on its two toy blocks
# =============================================================================
set -e

openroad=${OPENROAD:-openroad}
case_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$case_dir/../../.." && pwd)
out=${1:?output folder}
rm -rf "$out"
mkdir -p "$out"

# Inputs
printf 'touched_a\ntouched_c\ntouched_h\ntouched_k\ntouched_m\n' > "$out/nets_bad.txt"
printf 'touched_a\ntouched_c\ntouched_f\n'  > "$out/nets_good.txt"
echo "0 0 4000 2000"                        > "$out/window.txt"
cat > "$out/expected_bad.rpt" <<EOF
M2 net:touched_a (1.000, 0.509) net:held_b (1.008, 0.527) 8 x 18 nm
M3 net:touched_c (2.018, 1.000) net:held_d (2.036, 1.002) 18 x 2 nm
M2 net:touched_h (0.621, 1.509) net:held_i (0.638, 1.527) 17 x 18 nm
M2 net:touched_k (1.600, 1.809) net:held_l (1.600, 1.827) 0 x 18 nm
M2 net:touched_m (1.600, 1.209) net:held_n (1.619, 1.227) 19 x 18 nm
EOF

# Databases
for side in bad good; do
  env CASE_DEF="$case_dir/corner_$side.def" CASE_ODB="$out/$side.odb" \
    $openroad -exit "$case_dir/load_corner_case.tcl" > "$out/load_$side.log" 2>&1 || {
    tail "$out/load_$side.log"
    echo "CORNER-CASE FAIL: the $side block did not load"
    exit 1
  }
done

# Checks
for side in bad good; do
  status=0
  env IN_DB="$out/$side.odb" ECO_NETS="$out/nets_$side.txt" ECO_CHECK_BOX="$out/window.txt" \
    ECO_CORNER_REPORT="$out/$side.rpt" \
    $openroad -python -exit "$root/flow/eco_corner_check.py" > "$out/check_$side.log" 2>&1 || status=$?
  eval "status_$side=$status"
done

# Verdict
if [ "$status_bad" -ne 3 ]; then
  echo "CORNER-CASE FAIL: bad block exit $status_bad, 3 expected (see $out/check_bad.log)"
  exit 1
fi
if ! cmp -s "$out/bad.rpt" "$out/expected_bad.rpt"; then
  diff "$out/expected_bad.rpt" "$out/bad.rpt" || true
  echo "CORNER-CASE FAIL: bad block report differs from $out/expected_bad.rpt"
  exit 1
fi
if [ "$status_good" -ne 0 ]; then
  cat "$out/good.rpt" 2>/dev/null || true
  echo "CORNER-CASE FAIL: good block exit $status_good, 0 expected (see $out/check_good.log)"
  exit 1
fi
echo "CORNER-CASE pass: bad block exit 3 with its 5 corner pairs, good block exit 0"
