#!/bin/sh
# fails when a layout log shows a constraint or exception that matched nothing: an object not
# found, a command with an empty list, a -from or -to that no path can start or end at, or an
# exception dropped because its pins went away
log=$1
codes='STA-(0349|0351|0361|0363|0366|0471|0472|0473|1551|1552|1553|1554|3294)'
if [ ! -f "$log" ]; then
  echo "constraint messages: no log $log"
  exit 1
fi
if grep -E "\[(WARNING|ERROR) $codes\]" "$log" | cut -c1-240 | sort -u | head -20 | grep .; then
  echo "constraint messages: $log holds constraints that match nothing"
  exit 1
fi
exit 0
