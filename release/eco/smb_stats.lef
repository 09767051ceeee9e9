VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO smb_stats
  FOREIGN smb_stats 0 0 ;
  CLASS BLOCK ;
  SIZE 91.422 BY 144.18 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 72.096 91.422 72.12 ;
    END
  END clk
  PIN core_reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 121.92 91.422 121.944 ;
    END
  END core_reset
  PIN scale_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 119.424 91.422 119.448 ;
    END
  END scale_credit
  PIN scale_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 31.872 91.422 31.896 ;
    END
  END scale_first
  PIN scale_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 32.976 91.422 33 ;
    END
  END scale_last
  PIN scale_recip[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 79.344 91.422 79.368 ;
    END
  END scale_recip[0]
  PIN scale_recip[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 91.872 91.422 91.896 ;
    END
  END scale_recip[10]
  PIN scale_recip[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 93.12 91.422 93.144 ;
    END
  END scale_recip[11]
  PIN scale_recip[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 94.368 91.422 94.392 ;
    END
  END scale_recip[12]
  PIN scale_recip[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 95.616 91.422 95.64 ;
    END
  END scale_recip[13]
  PIN scale_recip[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 96.864 91.422 96.888 ;
    END
  END scale_recip[14]
  PIN scale_recip[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 98.112 91.422 98.136 ;
    END
  END scale_recip[15]
  PIN scale_recip[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 99.36 91.422 99.384 ;
    END
  END scale_recip[16]
  PIN scale_recip[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 100.608 91.422 100.632 ;
    END
  END scale_recip[17]
  PIN scale_recip[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 101.904 91.422 101.928 ;
    END
  END scale_recip[18]
  PIN scale_recip[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 103.152 91.422 103.176 ;
    END
  END scale_recip[19]
  PIN scale_recip[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 80.592 91.422 80.616 ;
    END
  END scale_recip[1]
  PIN scale_recip[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 104.4 91.422 104.424 ;
    END
  END scale_recip[20]
  PIN scale_recip[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 105.648 91.422 105.672 ;
    END
  END scale_recip[21]
  PIN scale_recip[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 106.896 91.422 106.92 ;
    END
  END scale_recip[22]
  PIN scale_recip[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 108.144 91.422 108.168 ;
    END
  END scale_recip[23]
  PIN scale_recip[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 109.392 91.422 109.416 ;
    END
  END scale_recip[24]
  PIN scale_recip[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 110.64 91.422 110.664 ;
    END
  END scale_recip[25]
  PIN scale_recip[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 111.888 91.422 111.912 ;
    END
  END scale_recip[26]
  PIN scale_recip[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 113.136 91.422 113.16 ;
    END
  END scale_recip[27]
  PIN scale_recip[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 114.384 91.422 114.408 ;
    END
  END scale_recip[28]
  PIN scale_recip[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 115.632 91.422 115.656 ;
    END
  END scale_recip[29]
  PIN scale_recip[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 81.84 91.422 81.864 ;
    END
  END scale_recip[2]
  PIN scale_recip[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 116.928 91.422 116.952 ;
    END
  END scale_recip[30]
  PIN scale_recip[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 118.176 91.422 118.2 ;
    END
  END scale_recip[31]
  PIN scale_recip[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 83.088 91.422 83.112 ;
    END
  END scale_recip[3]
  PIN scale_recip[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 84.336 91.422 84.36 ;
    END
  END scale_recip[4]
  PIN scale_recip[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 85.584 91.422 85.608 ;
    END
  END scale_recip[5]
  PIN scale_recip[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 86.88 91.422 86.904 ;
    END
  END scale_recip[6]
  PIN scale_recip[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 88.128 91.422 88.152 ;
    END
  END scale_recip[7]
  PIN scale_recip[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 89.376 91.422 89.4 ;
    END
  END scale_recip[8]
  PIN scale_recip[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 90.624 91.422 90.648 ;
    END
  END scale_recip[9]
  PIN scale_recip_slot[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 76.848 91.422 76.872 ;
    END
  END scale_recip_slot[0]
  PIN scale_recip_slot[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 78.096 91.422 78.12 ;
    END
  END scale_recip_slot[1]
  PIN scale_recip_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 75.6 91.422 75.624 ;
    END
  END scale_recip_valid
  PIN scale_row[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 25.392 91.422 25.416 ;
    END
  END scale_row[0]
  PIN scale_row[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 26.496 91.422 26.52 ;
    END
  END scale_row[1]
  PIN scale_row[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 27.552 91.422 27.576 ;
    END
  END scale_row[2]
  PIN scale_row[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 28.656 91.422 28.68 ;
    END
  END scale_row[3]
  PIN scale_row[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 29.712 91.422 29.736 ;
    END
  END scale_row[4]
  PIN scale_row[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 30.816 91.422 30.84 ;
    END
  END scale_row[5]
  PIN scale_slot[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 23.232 91.422 23.256 ;
    END
  END scale_slot[0]
  PIN scale_slot[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 24.336 91.422 24.36 ;
    END
  END scale_slot[1]
  PIN scale_swap
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 34.032 91.422 34.056 ;
    END
  END scale_swap
  PIN scale_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 22.176 91.422 22.2 ;
    END
  END scale_valid
  PIN scale_value[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 35.136 91.422 35.16 ;
    END
  END scale_value[0]
  PIN scale_value[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 45.936 91.422 45.96 ;
    END
  END scale_value[10]
  PIN scale_value[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 47.04 91.422 47.064 ;
    END
  END scale_value[11]
  PIN scale_value[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 48.096 91.422 48.12 ;
    END
  END scale_value[12]
  PIN scale_value[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 49.2 91.422 49.224 ;
    END
  END scale_value[13]
  PIN scale_value[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 50.256 91.422 50.28 ;
    END
  END scale_value[14]
  PIN scale_value[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 51.36 91.422 51.384 ;
    END
  END scale_value[15]
  PIN scale_value[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 52.416 91.422 52.44 ;
    END
  END scale_value[16]
  PIN scale_value[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 53.52 91.422 53.544 ;
    END
  END scale_value[17]
  PIN scale_value[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 54.576 91.422 54.6 ;
    END
  END scale_value[18]
  PIN scale_value[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 55.68 91.422 55.704 ;
    END
  END scale_value[19]
  PIN scale_value[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 36.192 91.422 36.216 ;
    END
  END scale_value[1]
  PIN scale_value[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 56.736 91.422 56.76 ;
    END
  END scale_value[20]
  PIN scale_value[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 57.84 91.422 57.864 ;
    END
  END scale_value[21]
  PIN scale_value[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 58.944 91.422 58.968 ;
    END
  END scale_value[22]
  PIN scale_value[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 60 91.422 60.024 ;
    END
  END scale_value[23]
  PIN scale_value[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 61.104 91.422 61.128 ;
    END
  END scale_value[24]
  PIN scale_value[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 62.16 91.422 62.184 ;
    END
  END scale_value[25]
  PIN scale_value[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 63.264 91.422 63.288 ;
    END
  END scale_value[26]
  PIN scale_value[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 64.32 91.422 64.344 ;
    END
  END scale_value[27]
  PIN scale_value[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 65.424 91.422 65.448 ;
    END
  END scale_value[28]
  PIN scale_value[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 66.48 91.422 66.504 ;
    END
  END scale_value[29]
  PIN scale_value[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 37.296 91.422 37.32 ;
    END
  END scale_value[2]
  PIN scale_value[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 67.584 91.422 67.608 ;
    END
  END scale_value[30]
  PIN scale_value[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 68.64 91.422 68.664 ;
    END
  END scale_value[31]
  PIN scale_value[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 38.352 91.422 38.376 ;
    END
  END scale_value[3]
  PIN scale_value[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 39.456 91.422 39.48 ;
    END
  END scale_value[4]
  PIN scale_value[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 40.56 91.422 40.584 ;
    END
  END scale_value[5]
  PIN scale_value[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 41.616 91.422 41.64 ;
    END
  END scale_value[6]
  PIN scale_value[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 42.72 91.422 42.744 ;
    END
  END scale_value[7]
  PIN scale_value[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 43.776 91.422 43.8 ;
    END
  END scale_value[8]
  PIN scale_value[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 44.88 91.422 44.904 ;
    END
  END scale_value[9]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.504 0 33.528 0.4 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.576 0 36.6 0.4 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.6 0 39.624 0.4 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.672 0 42.696 0.4 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.696 0 45.72 0.4 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.768 0 48.792 0.4 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.792 0 51.816 0.4 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.864 0 54.888 0.4 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.888 0 57.912 0.4 ;
    END
  END scan_out[3]
  PIN stat_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.12 0.4 63.144 ;
    END
  END stat_data[0]
  PIN stat_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.44 0.4 73.464 ;
    END
  END stat_data[10]
  PIN stat_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.496 0.4 74.52 ;
    END
  END stat_data[11]
  PIN stat_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.504 0.4 75.528 ;
    END
  END stat_data[12]
  PIN stat_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.56 0.4 76.584 ;
    END
  END stat_data[13]
  PIN stat_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.568 0.4 77.592 ;
    END
  END stat_data[14]
  PIN stat_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.624 0.4 78.648 ;
    END
  END stat_data[15]
  PIN stat_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.632 0.4 79.656 ;
    END
  END stat_data[16]
  PIN stat_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.688 0.4 80.712 ;
    END
  END stat_data[17]
  PIN stat_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.696 0.4 81.72 ;
    END
  END stat_data[18]
  PIN stat_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.752 0.4 82.776 ;
    END
  END stat_data[19]
  PIN stat_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.176 0.4 64.2 ;
    END
  END stat_data[1]
  PIN stat_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.76 0.4 83.784 ;
    END
  END stat_data[20]
  PIN stat_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.816 0.4 84.84 ;
    END
  END stat_data[21]
  PIN stat_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.824 0.4 85.848 ;
    END
  END stat_data[22]
  PIN stat_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.88 0.4 86.904 ;
    END
  END stat_data[23]
  PIN stat_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.888 0.4 87.912 ;
    END
  END stat_data[24]
  PIN stat_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.944 0.4 88.968 ;
    END
  END stat_data[25]
  PIN stat_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.952 0.4 89.976 ;
    END
  END stat_data[26]
  PIN stat_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.008 0.4 91.032 ;
    END
  END stat_data[27]
  PIN stat_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.016 0.4 92.04 ;
    END
  END stat_data[28]
  PIN stat_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.072 0.4 93.096 ;
    END
  END stat_data[29]
  PIN stat_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.184 0.4 65.208 ;
    END
  END stat_data[2]
  PIN stat_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.128 0.4 94.152 ;
    END
  END stat_data[30]
  PIN stat_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.136 0.4 95.16 ;
    END
  END stat_data[31]
  PIN stat_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.192 0.4 96.216 ;
    END
  END stat_data[32]
  PIN stat_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.2 0.4 97.224 ;
    END
  END stat_data[33]
  PIN stat_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.256 0.4 98.28 ;
    END
  END stat_data[34]
  PIN stat_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.264 0.4 99.288 ;
    END
  END stat_data[35]
  PIN stat_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.32 0.4 100.344 ;
    END
  END stat_data[36]
  PIN stat_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.328 0.4 101.352 ;
    END
  END stat_data[37]
  PIN stat_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.384 0.4 102.408 ;
    END
  END stat_data[38]
  PIN stat_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.392 0.4 103.416 ;
    END
  END stat_data[39]
  PIN stat_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.24 0.4 66.264 ;
    END
  END stat_data[3]
  PIN stat_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.448 0.4 104.472 ;
    END
  END stat_data[40]
  PIN stat_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.456 0.4 105.48 ;
    END
  END stat_data[41]
  PIN stat_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.512 0.4 106.536 ;
    END
  END stat_data[42]
  PIN stat_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.52 0.4 107.544 ;
    END
  END stat_data[43]
  PIN stat_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.576 0.4 108.6 ;
    END
  END stat_data[44]
  PIN stat_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.584 0.4 109.608 ;
    END
  END stat_data[45]
  PIN stat_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.64 0.4 110.664 ;
    END
  END stat_data[46]
  PIN stat_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.648 0.4 111.672 ;
    END
  END stat_data[47]
  PIN stat_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.704 0.4 112.728 ;
    END
  END stat_data[48]
  PIN stat_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.712 0.4 113.736 ;
    END
  END stat_data[49]
  PIN stat_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.248 0.4 67.272 ;
    END
  END stat_data[4]
  PIN stat_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.768 0.4 114.792 ;
    END
  END stat_data[50]
  PIN stat_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.776 0.4 115.8 ;
    END
  END stat_data[51]
  PIN stat_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.832 0.4 116.856 ;
    END
  END stat_data[52]
  PIN stat_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.84 0.4 117.864 ;
    END
  END stat_data[53]
  PIN stat_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.896 0.4 118.92 ;
    END
  END stat_data[54]
  PIN stat_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.904 0.4 119.928 ;
    END
  END stat_data[55]
  PIN stat_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.96 0.4 120.984 ;
    END
  END stat_data[56]
  PIN stat_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.968 0.4 121.992 ;
    END
  END stat_data[57]
  PIN stat_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.024 0.4 123.048 ;
    END
  END stat_data[58]
  PIN stat_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.032 0.4 124.056 ;
    END
  END stat_data[59]
  PIN stat_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.304 0.4 68.328 ;
    END
  END stat_data[5]
  PIN stat_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.088 0.4 125.112 ;
    END
  END stat_data[60]
  PIN stat_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.096 0.4 126.12 ;
    END
  END stat_data[61]
  PIN stat_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.152 0.4 127.176 ;
    END
  END stat_data[62]
  PIN stat_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.16 0.4 128.184 ;
    END
  END stat_data[63]
  PIN stat_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.216 0.4 129.24 ;
    END
  END stat_data[64]
  PIN stat_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.224 0.4 130.248 ;
    END
  END stat_data[65]
  PIN stat_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.28 0.4 131.304 ;
    END
  END stat_data[66]
  PIN stat_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.336 0.4 132.36 ;
    END
  END stat_data[67]
  PIN stat_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.344 0.4 133.368 ;
    END
  END stat_data[68]
  PIN stat_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.4 0.4 134.424 ;
    END
  END stat_data[69]
  PIN stat_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.312 0.4 69.336 ;
    END
  END stat_data[6]
  PIN stat_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.408 0.4 135.432 ;
    END
  END stat_data[70]
  PIN stat_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.464 0.4 136.488 ;
    END
  END stat_data[71]
  PIN stat_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.368 0.4 70.392 ;
    END
  END stat_data[7]
  PIN stat_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.376 0.4 71.4 ;
    END
  END stat_data[8]
  PIN stat_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.432 0.4 72.456 ;
    END
  END stat_data[9]
  PIN stat_idle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.022 120.672 91.422 120.696 ;
    END
  END stat_idle
  PIN stat_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.112 0.4 62.136 ;
    END
  END stat_ready
  PIN stat_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.056 0.4 61.08 ;
    END
  END stat_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 141.849 90.342 142.137 ;
        RECT  1.08 136.449 90.342 136.737 ;
        RECT  1.08 131.049 90.342 131.337 ;
        RECT  1.08 125.649 90.342 125.937 ;
        RECT  1.08 120.249 90.342 120.537 ;
        RECT  1.08 114.849 90.342 115.137 ;
        RECT  1.08 109.449 90.342 109.737 ;
        RECT  1.08 104.049 90.342 104.337 ;
        RECT  1.08 98.649 90.342 98.937 ;
        RECT  1.08 93.249 90.342 93.537 ;
        RECT  1.08 87.849 90.342 88.137 ;
        RECT  1.08 82.449 90.342 82.737 ;
        RECT  1.08 77.049 90.342 77.337 ;
        RECT  1.08 71.649 90.342 71.937 ;
        RECT  1.08 66.249 90.342 66.537 ;
        RECT  1.08 60.849 90.342 61.137 ;
        RECT  1.08 55.449 90.342 55.737 ;
        RECT  1.08 50.049 90.342 50.337 ;
        RECT  1.08 44.649 90.342 44.937 ;
        RECT  1.08 39.249 90.342 39.537 ;
        RECT  1.08 33.849 90.342 34.137 ;
        RECT  1.08 28.449 90.342 28.737 ;
        RECT  1.08 23.049 90.342 23.337 ;
        RECT  1.08 17.649 90.342 17.937 ;
        RECT  1.08 12.249 90.342 12.537 ;
        RECT  1.08 6.849 90.342 7.137 ;
        RECT  1.08 1.449 90.342 1.737 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 142.233 90.342 142.521 ;
        RECT  1.08 136.833 90.342 137.121 ;
        RECT  1.08 131.433 90.342 131.721 ;
        RECT  1.08 126.033 90.342 126.321 ;
        RECT  1.08 120.633 90.342 120.921 ;
        RECT  1.08 115.233 90.342 115.521 ;
        RECT  1.08 109.833 90.342 110.121 ;
        RECT  1.08 104.433 90.342 104.721 ;
        RECT  1.08 99.033 90.342 99.321 ;
        RECT  1.08 93.633 90.342 93.921 ;
        RECT  1.08 88.233 90.342 88.521 ;
        RECT  1.08 82.833 90.342 83.121 ;
        RECT  1.08 77.433 90.342 77.721 ;
        RECT  1.08 72.033 90.342 72.321 ;
        RECT  1.08 66.633 90.342 66.921 ;
        RECT  1.08 61.233 90.342 61.521 ;
        RECT  1.08 55.833 90.342 56.121 ;
        RECT  1.08 50.433 90.342 50.721 ;
        RECT  1.08 45.033 90.342 45.321 ;
        RECT  1.08 39.633 90.342 39.921 ;
        RECT  1.08 34.233 90.342 34.521 ;
        RECT  1.08 28.833 90.342 29.121 ;
        RECT  1.08 23.433 90.342 23.721 ;
        RECT  1.08 18.033 90.342 18.321 ;
        RECT  1.08 12.633 90.342 12.921 ;
        RECT  1.08 7.233 90.342 7.521 ;
        RECT  1.08 1.833 90.342 2.121 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 91.422 143.123 ;
    LAYER LVTP ;
     RECT  0 0 91.422 143.123 ;
    LAYER RVTN ;
     RECT  0 0 91.422 143.123 ;
    LAYER RVTP ;
     RECT  0 0 91.422 143.123 ;
    LAYER SLVTN ;
     RECT  0 0 91.422 143.123 ;
    LAYER SLVTP ;
     RECT  0 0 91.422 143.123 ;
    LAYER M1 ;
     RECT  0 0 91.422 143.123 ;
    LAYER M2 ;
     RECT  0 0 91.422 143.123 ;
    LAYER M3 ;
     RECT  0 0 91.422 143.123 ;
    LAYER M4 ;
     RECT  0 0 91.422 143.123 ;
    LAYER M5 ;
     RECT  0 0 91.422 143.123 ;
    LAYER M6 ;
     RECT  0 0 91.422 143.123 ;
  END
END smb_stats
END LIBRARY
