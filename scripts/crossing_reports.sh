#!/bin/sh
if [ $# -ne 2 ] && [ $# -ne 4 ]; then
    echo "usage: $0 DESIGN OUT [SLOW_SPEF FAST_SPEF], from the project root; without parasitics the clocks stay ideal" >&2
    exit 2
fi

design=$1
out=$2
status=0
for corner in slow fast; do
    if [ $# -eq 4 ]; then
        if [ $corner = slow ]; then spef=$3; else spef=$4; fi
        ideal=0
    else
        spef=
        ideal=1
    fi
    mkdir -p "$out"
    DESIGN=$design CORNER=$corner OUT=$out SPEF=$spef IDEAL_CLOCKS=$ideal \
        openroad -no_init -no_splash -threads 4 -exit scripts/crossing_report.tcl > "$out/$corner.log" 2>&1
    result=$?
    sed -n '/^pairs: /,/^pair list: /p' "$out/$corner.log"
    grep '^CROSSING REPORT' "$out/$corner.log" || echo "CROSSING REPORT FAIL: no verdict at $corner, see $out/$corner.log"
    if [ $result -ne 0 ]; then status=1; fi
done
exit $status
