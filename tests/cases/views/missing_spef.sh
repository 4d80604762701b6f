# fast corner parasitics missing
rm spef/plrx_chip_fast.spef
