#!/usr/bin/env bash
# Run one own Tcl check in openroad or sta: run_tcl.sh TOOL SCRIPT [key=value ...]
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "FAIL run_tcl: usage run_tcl.sh openroad|sta SCRIPT [key=value ...]"
    exit 2
fi
tool=$1
script=$(realpath "$2")
shift 2

# The tools take no arguments after the command file, so a short command file sets
# argv and sources the check.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
{
    printf 'set argv0 {%s}\n' "$script"
    printf 'set argv [list'
    for argument in "$@"; do
        printf ' {%s}' "$argument"
    done
    printf ']\nset argc %d\n' $#
    printf 'source {%s}\n' "$script"
} > "$work/command.tcl"

"$tool" -no_splash -exit -threads "${OWN_THREADS:-2}" "$work/command.tcl" 2>&1 | tee "$work/log"
status=${PIPESTATUS[0]}

# A zero exit counts only with a verdict and no FAIL line.
name=$(basename "$script" .tcl)
if [ "$status" -ne 0 ]; then
    if ! grep -q '^FAIL' "$work/log"; then
        echo "FAIL $name: $tool stopped with exit $status: $(grep -m1 -E '^(Error|\[ERROR)' "$work/log" || tail -n 1 "$work/log")"
    fi
else
    if grep -q '^FAIL' "$work/log"; then
        status=1
    elif ! grep -q '^PASS' "$work/log"; then
        echo "FAIL $name: $tool ended without a verdict"
        status=1
    fi
fi
exit "$status"
