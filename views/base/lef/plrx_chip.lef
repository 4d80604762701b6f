# plrx_chip abstract over the seal ring, written by flow/views.tcl and scripts/chip_lef.py (make views)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO plrx_chip
  CLASS BLOCK ;
  ORIGIN 140 140 ;
  FOREIGN plrx_chip 0 0 ;
  SIZE 2510.72 BY 2510.72 ;
  PIN IOVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 1080 -5 1150 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2235 756 2305 826 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 1300 -5 1370 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2235 944 2305 1014 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 200 -5 270 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 334 2235 404 2305 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 802 2235 872 2305 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 813 -75 883 -5 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2235 286 2305 356 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 310 -5 380 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 424 2235 494 2305 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 892 2235 962 2305 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 902 -75 972 -5 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2235 192 2305 262 ;
    END
  END VSS
  PIN adc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 1190 -5 1260 ;
    END
  END adc_clk
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 420 -5 490 ;
    END
  END adc_data[0]
  PIN adc_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 1850 -5 1920 ;
    END
  END adc_data[10]
  PIN adc_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 1960 -5 2030 ;
    END
  END adc_data[11]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 530 -5 600 ;
    END
  END adc_data[1]
  PIN adc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 640 -5 710 ;
    END
  END adc_data[2]
  PIN adc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 750 -5 820 ;
    END
  END adc_data[3]
  PIN adc_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 860 -5 930 ;
    END
  END adc_data[4]
  PIN adc_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 970 -5 1040 ;
    END
  END adc_data[5]
  PIN adc_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 1410 -5 1480 ;
    END
  END adc_data[6]
  PIN adc_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 1520 -5 1590 ;
    END
  END adc_data[7]
  PIN adc_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 1630 -5 1700 ;
    END
  END adc_data[8]
  PIN adc_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT -75 1740 -5 1810 ;
    END
  END adc_data[9]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1080 -75 1150 -5 ;
    END
  END clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 368 -75 438 -5 ;
    END
  END irq
  PIN llr_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2235 850 2305 920 ;
    END
  END llr_clk
  PIN llr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2235 380 2305 450 ;
    END
  END llr_data[0]
  PIN llr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2235 474 2305 544 ;
    END
  END llr_data[1]
  PIN llr_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2235 568 2305 638 ;
    END
  END llr_data[2]
  PIN llr_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2235 662 2305 732 ;
    END
  END llr_data[3]
  PIN llr_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2235 1038 2305 1108 ;
    END
  END llr_data[4]
  PIN llr_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2235 1132 2305 1202 ;
    END
  END llr_data[5]
  PIN llr_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2235 1226 2305 1296 ;
    END
  END llr_data[6]
  PIN llr_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2235 1320 2305 1390 ;
    END
  END llr_data[7]
  PIN llr_sos
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2235 1508 2305 1578 ;
    END
  END llr_sos
  PIN llr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2235 1414 2305 1484 ;
    END
  END llr_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 991 -75 1061 -5 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1258 -75 1328 -5 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1347 -75 1417 -5 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1436 -75 1506 -5 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1525 -75 1595 -5 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1614 -75 1684 -5 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1703 -75 1773 -5 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1792 -75 1862 -5 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1881 -75 1951 -5 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1970 -75 2040 -5 ;
    END
  END scan_out[3]
  PIN spi_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 635 -75 705 -5 ;
    END
  END spi_cs_n
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 457 -75 527 -5 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 546 -75 616 -5 ;
    END
  END spi_mosi
  PIN spi_sclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 724 -75 794 -5 ;
    END
  END spi_sclk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1169 -75 1239 -5 ;
    END
  END test_mode
  OBS
    LAYER Metal1 ;
     RECT -140 -140 2370.72 2370.72 ;
    LAYER Metal2 ;
     RECT -140 -140 2370.72 2370.72 ;
    LAYER Metal3 ;
     RECT -140 -140 2370.72 2370.72 ;
    LAYER Metal4 ;
     RECT -140 -140 2370.72 2370.72 ;
    LAYER Metal5 ;
     RECT -140 -140 2370.72 2370.72 ;
    LAYER TopMetal1 ;
     RECT -140 -140 2370.72 2370.72 ;
    LAYER TopMetal2 ;
     RECT -140 -140 -75 2370.72 ;
     RECT -75 -140 -5 200 ;
     RECT -75 270 -5 310 ;
     RECT -75 380 -5 420 ;
     RECT -75 490 -5 530 ;
     RECT -75 600 -5 640 ;
     RECT -75 710 -5 750 ;
     RECT -75 820 -5 860 ;
     RECT -75 930 -5 970 ;
     RECT -75 1040 -5 1080 ;
     RECT -75 1150 -5 1190 ;
     RECT -75 1260 -5 1300 ;
     RECT -75 1370 -5 1410 ;
     RECT -75 1480 -5 1520 ;
     RECT -75 1590 -5 1630 ;
     RECT -75 1700 -5 1740 ;
     RECT -75 1810 -5 1850 ;
     RECT -75 1920 -5 1960 ;
     RECT -75 2030 -5 2370.72 ;
     RECT -5 -140 334 2370.72 ;
     RECT 334 -140 368 2235 ;
     RECT 334 2305 368 2370.72 ;
     RECT 368 -140 404 -75 ;
     RECT 368 -5 404 2235 ;
     RECT 368 2305 404 2370.72 ;
     RECT 404 -140 424 -75 ;
     RECT 404 -5 424 2370.72 ;
     RECT 424 -140 438 -75 ;
     RECT 424 -5 438 2235 ;
     RECT 424 2305 438 2370.72 ;
     RECT 438 -140 457 2235 ;
     RECT 438 2305 457 2370.72 ;
     RECT 457 -140 494 -75 ;
     RECT 457 -5 494 2235 ;
     RECT 457 2305 494 2370.72 ;
     RECT 494 -140 527 -75 ;
     RECT 494 -5 527 2370.72 ;
     RECT 527 -140 546 2370.72 ;
     RECT 546 -140 616 -75 ;
     RECT 546 -5 616 2370.72 ;
     RECT 616 -140 635 2370.72 ;
     RECT 635 -140 705 -75 ;
     RECT 635 -5 705 2370.72 ;
     RECT 705 -140 724 2370.72 ;
     RECT 724 -140 794 -75 ;
     RECT 724 -5 794 2370.72 ;
     RECT 794 -140 802 2370.72 ;
     RECT 802 -140 813 2235 ;
     RECT 802 2305 813 2370.72 ;
     RECT 813 -140 872 -75 ;
     RECT 813 -5 872 2235 ;
     RECT 813 2305 872 2370.72 ;
     RECT 872 -140 883 -75 ;
     RECT 872 -5 883 2370.72 ;
     RECT 883 -140 892 2370.72 ;
     RECT 892 -140 902 2235 ;
     RECT 892 2305 902 2370.72 ;
     RECT 902 -140 962 -75 ;
     RECT 902 -5 962 2235 ;
     RECT 902 2305 962 2370.72 ;
     RECT 962 -140 972 -75 ;
     RECT 962 -5 972 2370.72 ;
     RECT 972 -140 991 2370.72 ;
     RECT 991 -140 1061 -75 ;
     RECT 991 -5 1061 2370.72 ;
     RECT 1061 -140 1080 2370.72 ;
     RECT 1080 -140 1150 -75 ;
     RECT 1080 -5 1150 2370.72 ;
     RECT 1150 -140 1169 2370.72 ;
     RECT 1169 -140 1239 -75 ;
     RECT 1169 -5 1239 2370.72 ;
     RECT 1239 -140 1258 2370.72 ;
     RECT 1258 -140 1328 -75 ;
     RECT 1258 -5 1328 2370.72 ;
     RECT 1328 -140 1347 2370.72 ;
     RECT 1347 -140 1417 -75 ;
     RECT 1347 -5 1417 2370.72 ;
     RECT 1417 -140 1436 2370.72 ;
     RECT 1436 -140 1506 -75 ;
     RECT 1436 -5 1506 2370.72 ;
     RECT 1506 -140 1525 2370.72 ;
     RECT 1525 -140 1595 -75 ;
     RECT 1525 -5 1595 2370.72 ;
     RECT 1595 -140 1614 2370.72 ;
     RECT 1614 -140 1684 -75 ;
     RECT 1614 -5 1684 2370.72 ;
     RECT 1684 -140 1703 2370.72 ;
     RECT 1703 -140 1773 -75 ;
     RECT 1703 -5 1773 2370.72 ;
     RECT 1773 -140 1792 2370.72 ;
     RECT 1792 -140 1862 -75 ;
     RECT 1792 -5 1862 2370.72 ;
     RECT 1862 -140 1881 2370.72 ;
     RECT 1881 -140 1951 -75 ;
     RECT 1881 -5 1951 2370.72 ;
     RECT 1951 -140 1970 2370.72 ;
     RECT 1970 -140 2040 -75 ;
     RECT 1970 -5 2040 2370.72 ;
     RECT 2040 -140 2235 2370.72 ;
     RECT 2235 -140 2305 192 ;
     RECT 2235 262 2305 286 ;
     RECT 2235 356 2305 380 ;
     RECT 2235 450 2305 474 ;
     RECT 2235 544 2305 568 ;
     RECT 2235 638 2305 662 ;
     RECT 2235 732 2305 756 ;
     RECT 2235 826 2305 850 ;
     RECT 2235 920 2305 944 ;
     RECT 2235 1014 2305 1038 ;
     RECT 2235 1108 2305 1132 ;
     RECT 2235 1202 2305 1226 ;
     RECT 2235 1296 2305 1320 ;
     RECT 2235 1390 2305 1414 ;
     RECT 2235 1484 2305 1508 ;
     RECT 2235 1578 2305 2370.72 ;
     RECT 2305 -140 2370.72 2370.72 ;
  END
END plrx_chip
END LIBRARY
