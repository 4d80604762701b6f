# abstract with the pin irq moved 30 um along the south edge, off its bond pad
awk '/^  PIN irq$/ { inside = 1 } /^  END irq$/ { inside = 0 }
     inside && $1 == "RECT" { $2 += 30; $4 += 30; $0 = "        " $0 } { print }' lef/plrx_chip.lef > changed.lef
mv changed.lef lef/plrx_chip.lef
