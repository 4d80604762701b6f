# slow parasitics with every capacitance doubled
sed 's/^\*C_UNIT 1 PF$/*C_UNIT 2 PF/' spef/plrx_chip_slow.spef > scaled.spef
grep -q '^\*C_UNIT 2 PF$' scaled.spef
mv scaled.spef spef/plrx_chip_slow.spef
