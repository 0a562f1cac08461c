#!/bin/sh
# tools/simulate.sh TOPS SOURCES LIBRARIES [+PLUSARG...]: TOPS comma-separated, SOURCES and LIBRARIES
# files of paths one a line; library modules (cell models, may be "") never become roots
set -e
tops=$1
sources=$2
libraries=$3
shift 3

set -- --timescale 1ns/1ps -nospecify --threads "${SIM_THREADS:-4}" -f "$sources" "$@"
for top in $(echo "$tops" | tr , ' '); do
  set -- --top "$top" "$@"
done
if [ -n "$libraries" ]; then
  for library in $(cat "$libraries"); do
    set -- -v "$library" "$@"
  done
fi
exec poppy sim "$@"
