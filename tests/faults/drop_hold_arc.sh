#!/bin/sh
# deliberate test bug: the fast timing model loses the hold arc of adc_data[5]
# Run from the project's root. The view is replaced, never written in place, because the
# build folder of a copy can share its files with the real one.
set -e
lib=${FAULT_HANDOFF:-build/handoff}/lib/plrx_chip_fast.lib

awk '/pin\("adc_data\[5\]"\)/ { pin = 1 }
     pin && /timing\(\) \{/ { block = ""; depth = 0; inside = 1 }
     inside {
         block = block $0 "\n"
         depth += gsub(/\{/, "{") - gsub(/\}/, "}")
         if (depth == 0) {
             inside = 0
             if (block ~ /timing_type : hold_rising;/) { pin = 0; dropped = 1 } else printf "%s", block
         }
         next
     }
     { print }
     END { if (!dropped) exit 1 }' $lib > $lib.cut
mv $lib.cut $lib
