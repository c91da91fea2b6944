#!/bin/bash
# fails on messages in a layout log that the flow must not pass over
set -u
log="$1"
if [ ! -s "$log" ]; then
    echo "layout log $log is missing or empty"
    exit 1
fi
# a constraint that names nothing, a supply pin left unconnected, parasitics
# that do not match the netlist (STA-1647, 1654, 3192, 3366), and a cell with
# no library view (STA-0198, 9702)
pattern='\[WARNING STA-[0-9]+\] .*(not found|does nothing|there is no clock)|\[(WARNING|ERROR) PDN-[0-9]+\] .*(not connected|unconnected|no shapes)|\[WARNING STA-(1647|1654|3192|3366|0198|9702)\]|\[ERROR '
if grep -E "$pattern" "$log"; then
    echo "$log: the messages above stop the flow"
    exit 1
fi
