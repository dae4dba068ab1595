#!/bin/bash
# Report excerpts of a release: selected lines of make signoff's output and of
# the release run's, in order.
# usage: scripts/release_excerpts.sh MAKE_LOG MAKE_COMMIT RELEASE_LOG RELEASE_COMMIT > runs/release_N_reports.txt
set -euo pipefail
make_log=$1
make_commit=$2
release_log=$3
release_commit=$4
test -s "$make_log" && test -s "$release_log" || { echo "release_excerpts: missing log" >&2; exit 1; }

echo "Excerpts from make signoff SIGNOFF_FLAGS=--record on commit $make_commit and signoff run --release on commit $release_commit,"
echo "written by scripts/release_excerpts.sh: selected lines of the runs' output, in order; nothing else was changed."

# sign-off, without the per-pin scan notes
echo
echo "== sign-off (make signoff on commit $make_commit)"
awk '/^signoff [0-9.a-z]+: hazelnut_ldb \(block/{f=1} f{print} /^SIGNOFF /{f=0}' "$make_log" | grep -v '^        note: scan_in\['

# own checks: summaries, clock lines at slow, capture lines
echo
echo "== own checks (make signoff on commit $make_commit)"
grep -E '^clocks (ok|MISS|PASS|FAIL|ERROR)' "$make_log" | grep -v ' typ ' | grep -E 'slow|PASS|FAIL|capture fast' || true
grep -E '^floorplan (PASS|FAIL)|^floorplan ok   (leaf nets|[0-9]+ spare cells|16 chains|[0-9]+ scan flops)' "$make_log" || true
grep -E '^(scan_shift|mode_switch|xcheck) (PASSED|FAILED)|^mode_switch: (shortest|longest)' "$make_log" || true
grep -E '^chip capture .*scan enable|^chip .* (PASS|FAIL):|^chip-timing:' "$make_log" || true
grep -E '^timing: (PASS|FAIL|[0-9]+ other)|^scan_capture' "$make_log" || true
grep -E '^classes capture|^scan_en capture' "$make_log" || true
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$make_log"

echo
echo "== signoff run signoff/hazelnut_ldb.toml --release on commit $release_commit"
awk '/^signoff [0-9.a-z]+: hazelnut_ldb \(block/{f=1} f{print}' "$release_log" | grep -v '^        note: scan_in\['
