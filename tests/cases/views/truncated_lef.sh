# abstract cut off inside a pin
head -n 150 lef/plrx_chip.lef > cut.lef
mv cut.lef lef/plrx_chip.lef
