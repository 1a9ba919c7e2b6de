#!/bin/sh
# Fails a flow stage on laypnr messages that the flow itself lets pass:
# errors, constraints that match nothing and open supply nets.
status=0
for log in "$@"; do
    if grep -n -E '^\[ERROR|^ERROR|^Error' "$log"; then
        status=1
    fi
    if grep -n -E 'STA-0351|STA-036[3-7]|STA-0471' "$log"; then
        echo "$log: a constraint matches nothing"
        status=1
    fi
    if grep -n -E 'supply pins are not connected|supply net .* is not connected' "$log"; then
        status=1
    fi
done
exit $status
