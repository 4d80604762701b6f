# typical timing model with spi_miso renamed
sed 's|pin("spi_miso")|pin("spi_miso_n")|' lib/plrx_chip_typical.lib > changed.lib
mv changed.lib lib/plrx_chip_typical.lib
