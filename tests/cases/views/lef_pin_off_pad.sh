# abstract with the pin irq on Metal5 instead of its bond pad's TopMetal2
sed '/^  PIN irq$/,/^  END irq$/s/LAYER TopMetal2/LAYER Metal5/' lef/plrx_chip.lef > changed.lef
mv changed.lef lef/plrx_chip.lef
