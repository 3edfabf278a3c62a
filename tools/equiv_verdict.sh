#!/usr/bin/env bash
# Verdict of an equivalence log: tools/equiv_verdict.sh LOG prints equivalent, different or undecided
set -euo pipefail
verdict=$(grep -o 'Verdict: [A-Z-]*' "$1" | tail -1 || true)
case "$verdict" in
  "Verdict: EQUIVALENT") echo equivalent ;;
  "Verdict: NOT-EQUIVALENT") echo different ;;
  *) echo undecided ;;
esac
