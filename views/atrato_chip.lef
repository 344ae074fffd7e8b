# Abstract of the atrato_chip die, written by flow/handoff_lef.tcl from the routed database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO atrato_chip
  FOREIGN atrato_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2840 BY 1954 ;
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1771 1814 1841 1884 ;
    END
  END bist_done
  PIN bist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  999 1814 1069 1884 ;
    END
  END bist_en
  PIN bist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 732 2770 802 ;
    END
  END bist_fail[0]
  PIN bist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 820 2770 890 ;
    END
  END bist_fail[1]
  PIN bist_fail[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 908 2770 978 ;
    END
  END bist_fail[2]
  PIN bist_fail[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 996 2770 1066 ;
    END
  END bist_fail[3]
  PIN bist_fail[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 1084 2770 1154 ;
    END
  END bist_fail[4]
  PIN bist_fail[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 1172 2770 1242 ;
    END
  END bist_fail[5]
  PIN bist_fail[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 1260 2770 1330 ;
    END
  END bist_fail[6]
  PIN bist_fail[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 1348 2770 1418 ;
    END
  END bist_fail[7]
  PIN bist_fail[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2340 1814 2410 1884 ;
    END
  END bist_fail[8]
  PIN bist_fail[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2157 1814 2227 1884 ;
    END
  END bist_fail[9]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1385 1814 1455 1884 ;
    END
  END clk
  PIN if_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1545 70 1615 140 ;
    END
  END if_clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  613 1814 683 1884 ;
    END
  END irq
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1705 70 1775 140 ;
    END
  END res_data[0]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1785 70 1855 140 ;
    END
  END res_data[1]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1865 70 1935 140 ;
    END
  END res_data[2]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1945 70 2015 140 ;
    END
  END res_data[3]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2025 70 2095 140 ;
    END
  END res_data[4]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2105 70 2175 140 ;
    END
  END res_data[5]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2185 70 2255 140 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2265 70 2335 140 ;
    END
  END res_data[7]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1625 70 1695 140 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 762 140 832 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 952 140 1022 ;
    END
  END scan_en
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  505 70 575 140 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1305 70 1375 140 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1385 70 1455 140 ;
    END
  END smp_data[11]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  585 70 655 140 ;
    END
  END smp_data[1]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  665 70 735 140 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  745 70 815 140 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  825 70 895 140 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  905 70 975 140 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  985 70 1055 140 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1065 70 1135 140 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1145 70 1215 140 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1225 70 1295 140 ;
    END
  END smp_data[9]
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1465 70 1535 140 ;
    END
  END smp_valid
  PIN spi_csn
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1142 140 1212 ;
    END
  END spi_csn
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1332 140 1402 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1237 140 1307 ;
    END
  END spi_mosi
  PIN spi_sck
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1047 140 1117 ;
    END
  END spi_sck
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 857 140 927 ;
    END
  END test_mode
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 536 2770 606 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 657 140 727 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2355 70 2425 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  415 70 485 140 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 634 2770 704 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 552 140 622 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2445 70 2515 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  325 70 395 140 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 1446 2770 1516 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2700 340 2770 410 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1578 1814 1648 1884 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  806 1814 876 1884 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1437 140 1507 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 342 140 412 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 1544 2770 1614 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2700 438 2770 508 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1964 1814 2034 1884 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1192 1814 1262 1884 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1542 140 1612 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 447 140 517 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2840 1954 ;
    LAYER Metal2 ;
     RECT  0 0 2840 1954 ;
    LAYER Metal3 ;
     RECT  0 0 2840 1954 ;
    LAYER Metal4 ;
     RECT  0 0 2840 1954 ;
    LAYER Metal5 ;
     RECT  0 0 2840 1954 ;
    LAYER TopMetal1 ;
     RECT  0 0 2840 1954 ;
    LAYER TopMetal2 ;
     RECT  70 70 2770 1884 ;
  END
END atrato_chip
END LIBRARY
