# abstract with the pins spi_mosi and spi_miso named the other way round
sed -e 's/ spi_mosi$/ spi_swap/' -e 's/ spi_miso$/ spi_mosi/' -e 's/ spi_swap$/ spi_miso/' lef/plrx_chip.lef > changed.lef
mv changed.lef lef/plrx_chip.lef
