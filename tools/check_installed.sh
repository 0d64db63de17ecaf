#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_installed.sh - installed EDA tools that the build needs
# ----------------------------------------------------------------------------

set -euo pipefail

status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
