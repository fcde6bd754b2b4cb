#!/usr/bin/env bash
set -euo pipefail
list="$1"
top="$2"
shift 2

# With the cells' specify blocks on, and the SDF's maximum values annotated at the given scope.
exec poppy sim --threads "${SIM_THREADS:-4}" -sdf "max:${SIM_SDF_SCOPE}=${SIM_SDF}" -f "$list" --top "$top" "$@"
