#!/usr/bin/env bash
set -euo pipefail
list="$1"
top="$2"
shift 2

# The netlists carry no delays yet, so the cells' specify blocks are left out.
exec poppy sim -nospecify --threads "${SIM_THREADS:-4}" -f "$list" --top "$top" "$@"
