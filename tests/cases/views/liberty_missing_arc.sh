# slow timing model without the arc of llr_data[3] from llr_clk
awk '/pin\("llr_data\[3\]"\)/ { pin = 1 }
     pin && /timing\(\) \{/ { skip = 1; depth = 0 }
     skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) { skip = 0; pin = 0 }; next }
     { print }' lib/plrx_chip_slow.lib > cut.lib
mv cut.lib lib/plrx_chip_slow.lib
