# abstract with the die's size in place of the chip box over the seal ring
sed 's/^  SIZE .*/  SIZE 2230.72 BY 2230.72 ;/' lef/plrx_chip.lef > changed.lef
mv changed.lef lef/plrx_chip.lef
