# abstract that parses but lacks two pins
sed '/PIN spi_sclk/,/END test_mode/d' lef/plrx_chip.lef > cut.lef
mv cut.lef lef/plrx_chip.lef
