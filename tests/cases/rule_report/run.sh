#!/usr/bin/env bash
# Breaks each manufacturability rule once in a copy of a routed level and expects the rule report to see it
set -uo pipefail
: "${PNR:?}" "${FLOW_DIR:?}" "${DB:?}" "${OUT_DIR:?}"
design=${DESIGN:-quadrant}
here=$(dirname "$0")
mkdir -p "$OUT_DIR"

export FLOW_DIR
DB="$DB" OUT="$OUT_DIR/broken.odb" $PNR "$here/break_rules.tcl" > "$OUT_DIR/break.log" 2>&1 \
  || { tail -20 "$OUT_DIR/break.log"; echo "rule report test: FAIL, the broken copy was not written"; exit 1; }
grep '^added ' "$OUT_DIR/break.log"

report() {
  DESIGN=$design DB="$1" REPORT="$OUT_DIR/$2.rpt" $PNR scripts/rule_report.tcl > "$OUT_DIR/$2.log" 2>&1
}
report "$DB" base
report "$OUT_DIR/broken.odb" broken
status=$?

# The report's count of one rule, empty if the rule could not run
count() {
  sed -n "s/^[A-Za-z]*  rules-$design-$2: \([0-9][0-9]*\) .*/\1/p" "$OUT_DIR/$1.log"
}

failed=0
for rule in trunk reserved padding; do
  before=$(count base $rule)
  after=$(count broken $rule)
  if [[ -n $before && -n $after ]] && (( after > before )); then
    echo "pass  rule-report-test-$rule: $before before, $after with the fault"
  else
    echo "FAIL  rule-report-test-$rule: '${before}' before, '${after}' with the fault"
    failed=$((failed + 1))
  fi
done
if (( status == 0 )); then
  echo "FAIL  rule-report-test-exit: the report passed the broken copy"
  failed=$((failed + 1))
else
  echo "pass  rule-report-test-exit: the report exited with $status on the broken copy"
fi

echo "rule report test: $([[ $failed -eq 0 ]] && echo PASS || echo "FAIL ($failed)")"
exit $(( failed ? 1 : 0 ))
