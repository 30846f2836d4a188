#!/usr/bin/env bash
# Four-state bench run
set -euo pipefail
top=$1
list=$2
log=$3
shift 3

# Run TOP from the sources that FILE_LIST holds one a line; only a run that ends by $finish without an error exits 0
"${SIMULATOR:-poppy}" sim -nospecify --threads "${SIMULATOR_THREADS:-3}" --build-threads "${SIMULATOR_THREADS:-3}" \
	--timescale 1ps/1ps --top "$top" -f "$list" "$@" > "$log" 2>&1
