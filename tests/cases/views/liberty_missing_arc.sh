# slow timing model without the late and early arcs of llr_data[3] from llr_clk
awk '/pin\("llr_data\[3\]"\)/ { pin = 1; depth = 0 }
     pin && /timing\(\) \{/ { skip = 1; level = 0 }
     skip { level += gsub(/\{/, "{") - gsub(/\}/, "}"); if (level == 0) skip = 0; next }
     pin { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) pin = 0 }
     { print }' lib/plrx_chip_slow.lib > cut.lib
mv cut.lib lib/plrx_chip_slow.lib
