#!/usr/bin/env bash
# Four-state bench run
#   simulate.sh TOP FILE_LIST LOG [PLUSARGS...]
# FILE_LIST holds one source a line. The exit is 0 only for a run that ended by $finish without an error.
set -euo pipefail
top=$1
list=$2
log=$3
shift 3
"${SIMULATOR:-poppy}" sim -nospecify --threads "${SIMULATOR_THREADS:-3}" --build-threads "${SIMULATOR_THREADS:-3}" \
	--timescale 1ps/1ps --top "$top" -f "$list" "$@" > "$log" 2>&1
