#!/bin/bash
# Copy of a SPEF with every capacitance multiplied by a factor
# Usage: tests/cases/scale_spef.sh IN OUT FACTOR
set -eu
awk -v factor="$3" '
  /^\*D_NET/ { $3 = $3 * factor; print; next }
  /^\*CAP/ { in_cap = 1; print; next }
  /^\*(RES|END|CONN)/ { in_cap = 0 }
  in_cap && NF >= 3 { $NF = $NF * factor }
  { print }
' "$1" > "$2"
