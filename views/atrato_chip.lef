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
  SIZE 2840 BY 1969 ;
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1771 1829 1841 1899 ;
    END
  END bist_done
  PIN bist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  999 1829 1069 1899 ;
    END
  END bist_en
  PIN bist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 737 2770 807 ;
    END
  END bist_fail[0]
  PIN bist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 826 2770 896 ;
    END
  END bist_fail[1]
  PIN bist_fail[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 915 2770 985 ;
    END
  END bist_fail[2]
  PIN bist_fail[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 1004 2770 1074 ;
    END
  END bist_fail[3]
  PIN bist_fail[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 1093 2770 1163 ;
    END
  END bist_fail[4]
  PIN bist_fail[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 1182 2770 1252 ;
    END
  END bist_fail[5]
  PIN bist_fail[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 1271 2770 1341 ;
    END
  END bist_fail[6]
  PIN bist_fail[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 1360 2770 1430 ;
    END
  END bist_fail[7]
  PIN bist_fail[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2340 1829 2410 1899 ;
    END
  END bist_fail[8]
  PIN bist_fail[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2157 1829 2227 1899 ;
    END
  END bist_fail[9]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1385 1829 1455 1899 ;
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
        RECT  613 1829 683 1899 ;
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
        RECT  70 767 140 837 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 959 140 1029 ;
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
        RECT  70 1151 140 1221 ;
    END
  END spi_csn
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1343 140 1413 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1247 140 1317 ;
    END
  END spi_mosi
  PIN spi_sck
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1055 140 1125 ;
    END
  END spi_sck
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 863 140 933 ;
    END
  END test_mode
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 539 2770 609 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 661 140 731 ;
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
        RECT  2700 638 2770 708 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 555 140 625 ;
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
        RECT  2700 1459 2770 1529 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2700 341 2770 411 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1578 1829 1648 1899 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  806 1829 876 1899 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1449 140 1519 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 343 140 413 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  2700 1558 2770 1628 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2700 440 2770 510 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1964 1829 2034 1899 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1192 1829 1262 1899 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1555 140 1625 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 449 140 519 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2840 1969 ;
    LAYER Metal2 ;
     RECT  0 0 2840 1969 ;
    LAYER Metal3 ;
     RECT  0 0 2840 1969 ;
    LAYER Metal4 ;
     RECT  0 0 2840 1969 ;
    LAYER Metal5 ;
     RECT  0 0 2840 1969 ;
    LAYER TopMetal1 ;
     RECT  0 0 2840 1969 ;
    LAYER TopMetal2 ;
     RECT  70 70 2770 1899 ;
  END
END atrato_chip
END LIBRARY
