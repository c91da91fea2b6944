#!/bin/bash
# fails on messages in a layout log that the flow must not pass over
set -u
log="$1"
if [ ! -s "$log" ]; then
    echo "layout log $log is missing or empty"
    exit 1
fi
# a constraint that names nothing, and a supply pin left unconnected
pattern='\[WARNING STA-[0-9]+\] .*(not found|does nothing|there is no clock)|\[(WARNING|ERROR) PDN-[0-9]+\] .*(not connected|unconnected|no shapes)|\[ERROR '
if grep -E "$pattern" "$log"; then
    echo "$log: the messages above stop the flow"
    exit 1
fi
