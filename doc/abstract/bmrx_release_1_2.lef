# Generated: the LEF abstract of release 1.2, as 'make handoff' (scripts/handoff_abstract.py) wrote it at commit 21a8c56, kept as the reference of the abstract check (make check-abstract).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bmrx
  FOREIGN bmrx 0 0 ;
  CLASS BLOCK ;
  SIZE 226.584 BY 152.55 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  217.36 2.151 218.96 150.399 ;
        RECT  206.56 2.151 208.16 150.399 ;
        RECT  195.76 2.151 197.36 150.399 ;
        RECT  184.96 2.151 186.56 150.399 ;
        RECT  174.16 2.151 175.76 150.399 ;
        RECT  163.36 2.151 164.96 150.399 ;
        RECT  152.56 2.151 154.16 150.399 ;
        RECT  141.76 2.151 143.36 150.399 ;
        RECT  130.96 2.151 132.56 150.399 ;
        RECT  120.16 2.151 121.76 150.399 ;
        RECT  109.36 2.151 110.96 150.399 ;
        RECT  98.56 2.151 100.16 150.399 ;
        RECT  87.76 2.151 89.36 150.399 ;
        RECT  76.96 2.151 78.56 150.399 ;
        RECT  66.16 2.151 67.76 150.399 ;
        RECT  55.36 2.151 56.96 150.399 ;
        RECT  44.56 2.151 46.16 150.399 ;
        RECT  33.76 2.151 35.36 150.399 ;
        RECT  22.96 2.151 24.56 150.399 ;
        RECT  12.16 2.151 13.76 150.399 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  222.76 2.151 224.36 150.399 ;
        RECT  211.96 2.151 213.56 150.399 ;
        RECT  201.16 2.151 202.76 150.399 ;
        RECT  190.36 2.151 191.96 150.399 ;
        RECT  179.56 2.151 181.16 150.399 ;
        RECT  168.76 2.151 170.36 150.399 ;
        RECT  157.96 2.151 159.56 150.399 ;
        RECT  147.16 2.151 148.76 150.399 ;
        RECT  136.36 2.151 137.96 150.399 ;
        RECT  125.56 2.151 127.16 150.399 ;
        RECT  114.76 2.151 116.36 150.399 ;
        RECT  103.96 2.151 105.56 150.399 ;
        RECT  93.16 2.151 94.76 150.399 ;
        RECT  82.36 2.151 83.96 150.399 ;
        RECT  71.56 2.151 73.16 150.399 ;
        RECT  60.76 2.151 62.36 150.399 ;
        RECT  49.96 2.151 51.56 150.399 ;
        RECT  39.16 2.151 40.76 150.399 ;
        RECT  28.36 2.151 29.96 150.399 ;
        RECT  17.56 2.151 19.16 150.399 ;
        RECT  6.76 2.151 8.36 150.399 ;
    END
  END VSS
  PIN cfg_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.248 152.466 115.272 152.55 ;
    END
  END cfg_data[0]
  PIN cfg_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.808 152.466 113.832 152.55 ;
    END
  END cfg_data[10]
  PIN cfg_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.664 152.466 113.688 152.55 ;
    END
  END cfg_data[11]
  PIN cfg_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.52 152.466 113.544 152.55 ;
    END
  END cfg_data[12]
  PIN cfg_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.376 152.466 113.4 152.55 ;
    END
  END cfg_data[13]
  PIN cfg_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.232 152.466 113.256 152.55 ;
    END
  END cfg_data[14]
  PIN cfg_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.088 152.466 113.112 152.55 ;
    END
  END cfg_data[15]
  PIN cfg_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.944 152.466 112.968 152.55 ;
    END
  END cfg_data[16]
  PIN cfg_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.8 152.466 112.824 152.55 ;
    END
  END cfg_data[17]
  PIN cfg_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.656 152.466 112.68 152.55 ;
    END
  END cfg_data[18]
  PIN cfg_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.512 152.466 112.536 152.55 ;
    END
  END cfg_data[19]
  PIN cfg_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.104 152.466 115.128 152.55 ;
    END
  END cfg_data[1]
  PIN cfg_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.368 152.466 112.392 152.55 ;
    END
  END cfg_data[20]
  PIN cfg_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.224 152.466 112.248 152.55 ;
    END
  END cfg_data[21]
  PIN cfg_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.08 152.466 112.104 152.55 ;
    END
  END cfg_data[22]
  PIN cfg_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.936 152.466 111.96 152.55 ;
    END
  END cfg_data[23]
  PIN cfg_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.792 152.466 111.816 152.55 ;
    END
  END cfg_data[24]
  PIN cfg_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.648 152.466 111.672 152.55 ;
    END
  END cfg_data[25]
  PIN cfg_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.504 152.466 111.528 152.55 ;
    END
  END cfg_data[26]
  PIN cfg_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.36 152.466 111.384 152.55 ;
    END
  END cfg_data[27]
  PIN cfg_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.216 152.466 111.24 152.55 ;
    END
  END cfg_data[28]
  PIN cfg_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.072 152.466 111.096 152.55 ;
    END
  END cfg_data[29]
  PIN cfg_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.96 152.466 114.984 152.55 ;
    END
  END cfg_data[2]
  PIN cfg_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.928 152.466 110.952 152.55 ;
    END
  END cfg_data[30]
  PIN cfg_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.784 152.466 110.808 152.55 ;
    END
  END cfg_data[31]
  PIN cfg_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.816 152.466 114.84 152.55 ;
    END
  END cfg_data[3]
  PIN cfg_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.672 152.466 114.696 152.55 ;
    END
  END cfg_data[4]
  PIN cfg_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.528 152.466 114.552 152.55 ;
    END
  END cfg_data[5]
  PIN cfg_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.384 152.466 114.408 152.55 ;
    END
  END cfg_data[6]
  PIN cfg_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.24 152.466 114.264 152.55 ;
    END
  END cfg_data[7]
  PIN cfg_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.096 152.466 114.12 152.55 ;
    END
  END cfg_data[8]
  PIN cfg_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.952 152.466 113.976 152.55 ;
    END
  END cfg_data[9]
  PIN cfg_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.536 152.466 115.56 152.55 ;
    END
  END cfg_first
  PIN cfg_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.68 152.466 115.704 152.55 ;
    END
  END cfg_last
  PIN cfg_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.824 152.466 115.848 152.55 ;
    END
  END cfg_ready
  PIN cfg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.392 152.466 115.416 152.55 ;
    END
  END cfg_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.128 0 4.152 0.084 ;
    END
  END core_clk
  PIN dec_burst_end
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 56.16 226.584 56.184 ;
    END
  END dec_burst_end
  PIN dec_burst_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 57.024 226.584 57.048 ;
    END
  END dec_burst_start
  PIN dec_onu_id[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 49.248 226.584 49.272 ;
    END
  END dec_onu_id[0]
  PIN dec_onu_id[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 50.112 226.584 50.136 ;
    END
  END dec_onu_id[1]
  PIN dec_onu_id[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 50.976 226.584 51 ;
    END
  END dec_onu_id[2]
  PIN dec_onu_id[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 51.84 226.584 51.864 ;
    END
  END dec_onu_id[3]
  PIN dec_onu_id[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 52.704 226.584 52.728 ;
    END
  END dec_onu_id[4]
  PIN dec_onu_id[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 53.568 226.584 53.592 ;
    END
  END dec_onu_id[5]
  PIN dec_onu_id[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 54.432 226.584 54.456 ;
    END
  END dec_onu_id[6]
  PIN dec_onu_id[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 55.296 226.584 55.32 ;
    END
  END dec_onu_id[7]
  PIN dec_reliability[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 2.592 226.584 2.616 ;
    END
  END dec_reliability[0]
  PIN dec_reliability[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 11.232 226.584 11.256 ;
    END
  END dec_reliability[10]
  PIN dec_reliability[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 12.096 226.584 12.12 ;
    END
  END dec_reliability[11]
  PIN dec_reliability[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 12.96 226.584 12.984 ;
    END
  END dec_reliability[12]
  PIN dec_reliability[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 13.824 226.584 13.848 ;
    END
  END dec_reliability[13]
  PIN dec_reliability[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 14.688 226.584 14.712 ;
    END
  END dec_reliability[14]
  PIN dec_reliability[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 15.552 226.584 15.576 ;
    END
  END dec_reliability[15]
  PIN dec_reliability[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 16.416 226.584 16.44 ;
    END
  END dec_reliability[16]
  PIN dec_reliability[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 17.28 226.584 17.304 ;
    END
  END dec_reliability[17]
  PIN dec_reliability[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 18.144 226.584 18.168 ;
    END
  END dec_reliability[18]
  PIN dec_reliability[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 19.008 226.584 19.032 ;
    END
  END dec_reliability[19]
  PIN dec_reliability[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 3.456 226.584 3.48 ;
    END
  END dec_reliability[1]
  PIN dec_reliability[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 19.872 226.584 19.896 ;
    END
  END dec_reliability[20]
  PIN dec_reliability[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 20.736 226.584 20.76 ;
    END
  END dec_reliability[21]
  PIN dec_reliability[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 21.6 226.584 21.624 ;
    END
  END dec_reliability[22]
  PIN dec_reliability[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 22.464 226.584 22.488 ;
    END
  END dec_reliability[23]
  PIN dec_reliability[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 23.328 226.584 23.352 ;
    END
  END dec_reliability[24]
  PIN dec_reliability[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 24.192 226.584 24.216 ;
    END
  END dec_reliability[25]
  PIN dec_reliability[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 25.056 226.584 25.08 ;
    END
  END dec_reliability[26]
  PIN dec_reliability[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 25.92 226.584 25.944 ;
    END
  END dec_reliability[27]
  PIN dec_reliability[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 26.784 226.584 26.808 ;
    END
  END dec_reliability[28]
  PIN dec_reliability[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 27.648 226.584 27.672 ;
    END
  END dec_reliability[29]
  PIN dec_reliability[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 4.32 226.584 4.344 ;
    END
  END dec_reliability[2]
  PIN dec_reliability[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 28.512 226.584 28.536 ;
    END
  END dec_reliability[30]
  PIN dec_reliability[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 29.376 226.584 29.4 ;
    END
  END dec_reliability[31]
  PIN dec_reliability[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 30.24 226.584 30.264 ;
    END
  END dec_reliability[32]
  PIN dec_reliability[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 31.104 226.584 31.128 ;
    END
  END dec_reliability[33]
  PIN dec_reliability[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 31.968 226.584 31.992 ;
    END
  END dec_reliability[34]
  PIN dec_reliability[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 32.832 226.584 32.856 ;
    END
  END dec_reliability[35]
  PIN dec_reliability[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 5.184 226.584 5.208 ;
    END
  END dec_reliability[3]
  PIN dec_reliability[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 6.048 226.584 6.072 ;
    END
  END dec_reliability[4]
  PIN dec_reliability[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 6.912 226.584 6.936 ;
    END
  END dec_reliability[5]
  PIN dec_reliability[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 7.776 226.584 7.8 ;
    END
  END dec_reliability[6]
  PIN dec_reliability[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 8.64 226.584 8.664 ;
    END
  END dec_reliability[7]
  PIN dec_reliability[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 9.504 226.584 9.528 ;
    END
  END dec_reliability[8]
  PIN dec_reliability[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 10.368 226.584 10.392 ;
    END
  END dec_reliability[9]
  PIN dec_symbols[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 33.696 226.584 33.72 ;
    END
  END dec_symbols[0]
  PIN dec_symbols[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 42.336 226.584 42.36 ;
    END
  END dec_symbols[10]
  PIN dec_symbols[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 43.2 226.584 43.224 ;
    END
  END dec_symbols[11]
  PIN dec_symbols[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 44.064 226.584 44.088 ;
    END
  END dec_symbols[12]
  PIN dec_symbols[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 44.928 226.584 44.952 ;
    END
  END dec_symbols[13]
  PIN dec_symbols[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 45.792 226.584 45.816 ;
    END
  END dec_symbols[14]
  PIN dec_symbols[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 46.656 226.584 46.68 ;
    END
  END dec_symbols[15]
  PIN dec_symbols[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 47.52 226.584 47.544 ;
    END
  END dec_symbols[16]
  PIN dec_symbols[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 48.384 226.584 48.408 ;
    END
  END dec_symbols[17]
  PIN dec_symbols[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 34.56 226.584 34.584 ;
    END
  END dec_symbols[1]
  PIN dec_symbols[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 35.424 226.584 35.448 ;
    END
  END dec_symbols[2]
  PIN dec_symbols[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 36.288 226.584 36.312 ;
    END
  END dec_symbols[3]
  PIN dec_symbols[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 37.152 226.584 37.176 ;
    END
  END dec_symbols[4]
  PIN dec_symbols[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 38.016 226.584 38.04 ;
    END
  END dec_symbols[5]
  PIN dec_symbols[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 38.88 226.584 38.904 ;
    END
  END dec_symbols[6]
  PIN dec_symbols[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 39.744 226.584 39.768 ;
    END
  END dec_symbols[7]
  PIN dec_symbols[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 40.608 226.584 40.632 ;
    END
  END dec_symbols[8]
  PIN dec_symbols[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 41.472 226.584 41.496 ;
    END
  END dec_symbols[9]
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.5 57.888 226.584 57.912 ;
    END
  END dec_valid
  PIN lane0_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.36 0.084 93.384 ;
    END
  END lane0_clk
  PIN lane0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.72 0.084 84.744 ;
    END
  END lane0_data[0]
  PIN lane0_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.088 0.084 95.112 ;
    END
  END lane0_data[10]
  PIN lane0_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.952 0.084 95.976 ;
    END
  END lane0_data[11]
  PIN lane0_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.816 0.084 96.84 ;
    END
  END lane0_data[12]
  PIN lane0_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.68 0.084 97.704 ;
    END
  END lane0_data[13]
  PIN lane0_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.544 0.084 98.568 ;
    END
  END lane0_data[14]
  PIN lane0_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.408 0.084 99.432 ;
    END
  END lane0_data[15]
  PIN lane0_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.272 0.084 100.296 ;
    END
  END lane0_data[16]
  PIN lane0_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.136 0.084 101.16 ;
    END
  END lane0_data[17]
  PIN lane0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.584 0.084 85.608 ;
    END
  END lane0_data[1]
  PIN lane0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.448 0.084 86.472 ;
    END
  END lane0_data[2]
  PIN lane0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.312 0.084 87.336 ;
    END
  END lane0_data[3]
  PIN lane0_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.176 0.084 88.2 ;
    END
  END lane0_data[4]
  PIN lane0_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.04 0.084 89.064 ;
    END
  END lane0_data[5]
  PIN lane0_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.904 0.084 89.928 ;
    END
  END lane0_data[6]
  PIN lane0_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.768 0.084 90.792 ;
    END
  END lane0_data[7]
  PIN lane0_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.632 0.084 91.656 ;
    END
  END lane0_data[8]
  PIN lane0_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.224 0.084 94.248 ;
    END
  END lane0_data[9]
  PIN lane0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.496 0.084 92.52 ;
    END
  END lane0_valid
  PIN lane1_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.296 0.084 67.32 ;
    END
  END lane1_clk
  PIN lane1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.656 0.084 58.68 ;
    END
  END lane1_data[0]
  PIN lane1_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.024 0.084 69.048 ;
    END
  END lane1_data[10]
  PIN lane1_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.888 0.084 69.912 ;
    END
  END lane1_data[11]
  PIN lane1_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.752 0.084 70.776 ;
    END
  END lane1_data[12]
  PIN lane1_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.616 0.084 71.64 ;
    END
  END lane1_data[13]
  PIN lane1_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.48 0.084 72.504 ;
    END
  END lane1_data[14]
  PIN lane1_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.344 0.084 73.368 ;
    END
  END lane1_data[15]
  PIN lane1_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.208 0.084 74.232 ;
    END
  END lane1_data[16]
  PIN lane1_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.072 0.084 75.096 ;
    END
  END lane1_data[17]
  PIN lane1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.52 0.084 59.544 ;
    END
  END lane1_data[1]
  PIN lane1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.384 0.084 60.408 ;
    END
  END lane1_data[2]
  PIN lane1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.248 0.084 61.272 ;
    END
  END lane1_data[3]
  PIN lane1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.112 0.084 62.136 ;
    END
  END lane1_data[4]
  PIN lane1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.976 0.084 63 ;
    END
  END lane1_data[5]
  PIN lane1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.84 0.084 63.864 ;
    END
  END lane1_data[6]
  PIN lane1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.704 0.084 64.728 ;
    END
  END lane1_data[7]
  PIN lane1_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.568 0.084 65.592 ;
    END
  END lane1_data[8]
  PIN lane1_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.16 0.084 68.184 ;
    END
  END lane1_data[9]
  PIN lane1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.432 0.084 66.456 ;
    END
  END lane1_valid
  PIN lane2_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.232 0.084 41.256 ;
    END
  END lane2_clk
  PIN lane2_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.592 0.084 32.616 ;
    END
  END lane2_data[0]
  PIN lane2_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.96 0.084 42.984 ;
    END
  END lane2_data[10]
  PIN lane2_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.824 0.084 43.848 ;
    END
  END lane2_data[11]
  PIN lane2_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.688 0.084 44.712 ;
    END
  END lane2_data[12]
  PIN lane2_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.552 0.084 45.576 ;
    END
  END lane2_data[13]
  PIN lane2_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.416 0.084 46.44 ;
    END
  END lane2_data[14]
  PIN lane2_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.28 0.084 47.304 ;
    END
  END lane2_data[15]
  PIN lane2_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.144 0.084 48.168 ;
    END
  END lane2_data[16]
  PIN lane2_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.008 0.084 49.032 ;
    END
  END lane2_data[17]
  PIN lane2_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.456 0.084 33.48 ;
    END
  END lane2_data[1]
  PIN lane2_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.32 0.084 34.344 ;
    END
  END lane2_data[2]
  PIN lane2_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.184 0.084 35.208 ;
    END
  END lane2_data[3]
  PIN lane2_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.048 0.084 36.072 ;
    END
  END lane2_data[4]
  PIN lane2_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.912 0.084 36.936 ;
    END
  END lane2_data[5]
  PIN lane2_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.776 0.084 37.8 ;
    END
  END lane2_data[6]
  PIN lane2_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.64 0.084 38.664 ;
    END
  END lane2_data[7]
  PIN lane2_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.504 0.084 39.528 ;
    END
  END lane2_data[8]
  PIN lane2_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.096 0.084 42.12 ;
    END
  END lane2_data[9]
  PIN lane2_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.368 0.084 40.392 ;
    END
  END lane2_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.16 0 14.184 0.084 ;
    END
  END rst_core_n
  PIN rst_lane0_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.888 0 15.912 0.084 ;
    END
  END rst_lane0_n
  PIN rst_lane1_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.616 0 17.64 0.084 ;
    END
  END rst_lane1_n
  PIN rst_lane2_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.344 0 19.368 0.084 ;
    END
  END rst_lane2_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.072 0 21.096 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.8 0 22.824 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.36 0 57.384 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.256 0 26.28 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.712 0 29.736 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.168 0 33.192 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.624 0 36.648 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.08 0 40.104 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.536 0 43.56 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.992 0 47.016 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.448 0 50.472 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.904 0 53.928 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.528 0 24.552 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.088 0 59.112 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.984 0 28.008 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.44 0 31.464 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.896 0 34.92 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.352 0 38.376 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.808 0 41.832 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.264 0 45.288 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.72 0 48.744 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.176 0 52.2 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.632 0 55.656 0.084 ;
    END
  END scan_out[9]
  OBS
    LAYER M1 ;
     RECT  0 0 226.584 152.55 ;
    LAYER M2 ;
     RECT  0 0 226.584 152.55 ;
    LAYER M3 ;
     RECT  0 0 226.584 152.55 ;
    LAYER M4 ;
     RECT  0 0 226.584 152.55 ;
    LAYER M5 ;
     RECT  0 0 226.584 152.55 ;
    LAYER M6 ;
     RECT  0 0 226.584 152.55 ;
    LAYER M7 ;
     RECT  0 0 226.584 152.55 ;
    LAYER M8 ;
     RECT  0 0 226.584 152.55 ;
  END
END bmrx
END LIBRARY
