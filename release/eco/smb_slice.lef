VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO smb_slice
  FOREIGN smb_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 148.554 BY 92.88 ;
  PIN beat_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.976 0 45 0.4 ;
    END
  END beat_data[0]
  PIN beat_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.44 0 55.464 0.4 ;
    END
  END beat_data[10]
  PIN beat_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.496 0 56.52 0.4 ;
    END
  END beat_data[11]
  PIN beat_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.504 0 57.528 0.4 ;
    END
  END beat_data[12]
  PIN beat_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.56 0 58.584 0.4 ;
    END
  END beat_data[13]
  PIN beat_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.616 0 59.64 0.4 ;
    END
  END beat_data[14]
  PIN beat_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.672 0 60.696 0.4 ;
    END
  END beat_data[15]
  PIN beat_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.728 0 61.752 0.4 ;
    END
  END beat_data[16]
  PIN beat_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.736 0 62.76 0.4 ;
    END
  END beat_data[17]
  PIN beat_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.792 0 63.816 0.4 ;
    END
  END beat_data[18]
  PIN beat_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.848 0 64.872 0.4 ;
    END
  END beat_data[19]
  PIN beat_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.032 0 46.056 0.4 ;
    END
  END beat_data[1]
  PIN beat_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.904 0 65.928 0.4 ;
    END
  END beat_data[20]
  PIN beat_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.96 0 66.984 0.4 ;
    END
  END beat_data[21]
  PIN beat_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.968 0 67.992 0.4 ;
    END
  END beat_data[22]
  PIN beat_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.024 0 69.048 0.4 ;
    END
  END beat_data[23]
  PIN beat_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.08 0 70.104 0.4 ;
    END
  END beat_data[24]
  PIN beat_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.136 0 71.16 0.4 ;
    END
  END beat_data[25]
  PIN beat_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.192 0 72.216 0.4 ;
    END
  END beat_data[26]
  PIN beat_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.2 0 73.224 0.4 ;
    END
  END beat_data[27]
  PIN beat_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.256 0 74.28 0.4 ;
    END
  END beat_data[28]
  PIN beat_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.312 0 75.336 0.4 ;
    END
  END beat_data[29]
  PIN beat_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.088 0 47.112 0.4 ;
    END
  END beat_data[2]
  PIN beat_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.368 0 76.392 0.4 ;
    END
  END beat_data[30]
  PIN beat_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.424 0 77.448 0.4 ;
    END
  END beat_data[31]
  PIN beat_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.432 0 78.456 0.4 ;
    END
  END beat_data[32]
  PIN beat_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 0 79.512 0.4 ;
    END
  END beat_data[33]
  PIN beat_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.544 0 80.568 0.4 ;
    END
  END beat_data[34]
  PIN beat_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.6 0 81.624 0.4 ;
    END
  END beat_data[35]
  PIN beat_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.656 0 82.68 0.4 ;
    END
  END beat_data[36]
  PIN beat_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.664 0 83.688 0.4 ;
    END
  END beat_data[37]
  PIN beat_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.72 0 84.744 0.4 ;
    END
  END beat_data[38]
  PIN beat_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.776 0 85.8 0.4 ;
    END
  END beat_data[39]
  PIN beat_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.096 0 48.12 0.4 ;
    END
  END beat_data[3]
  PIN beat_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.832 0 86.856 0.4 ;
    END
  END beat_data[40]
  PIN beat_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.888 0 87.912 0.4 ;
    END
  END beat_data[41]
  PIN beat_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.896 0 88.92 0.4 ;
    END
  END beat_data[42]
  PIN beat_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.952 0 89.976 0.4 ;
    END
  END beat_data[43]
  PIN beat_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.008 0 91.032 0.4 ;
    END
  END beat_data[44]
  PIN beat_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.064 0 92.088 0.4 ;
    END
  END beat_data[45]
  PIN beat_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.072 0 93.096 0.4 ;
    END
  END beat_data[46]
  PIN beat_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.128 0 94.152 0.4 ;
    END
  END beat_data[47]
  PIN beat_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.184 0 95.208 0.4 ;
    END
  END beat_data[48]
  PIN beat_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.24 0 96.264 0.4 ;
    END
  END beat_data[49]
  PIN beat_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.152 0 49.176 0.4 ;
    END
  END beat_data[4]
  PIN beat_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.296 0 97.32 0.4 ;
    END
  END beat_data[50]
  PIN beat_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.304 0 98.328 0.4 ;
    END
  END beat_data[51]
  PIN beat_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.36 0 99.384 0.4 ;
    END
  END beat_data[52]
  PIN beat_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.416 0 100.44 0.4 ;
    END
  END beat_data[53]
  PIN beat_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.472 0 101.496 0.4 ;
    END
  END beat_data[54]
  PIN beat_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.528 0 102.552 0.4 ;
    END
  END beat_data[55]
  PIN beat_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.536 0 103.56 0.4 ;
    END
  END beat_data[56]
  PIN beat_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.592 0 104.616 0.4 ;
    END
  END beat_data[57]
  PIN beat_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.648 0 105.672 0.4 ;
    END
  END beat_data[58]
  PIN beat_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 0 106.728 0.4 ;
    END
  END beat_data[59]
  PIN beat_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.208 0 50.232 0.4 ;
    END
  END beat_data[5]
  PIN beat_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.76 0 107.784 0.4 ;
    END
  END beat_data[60]
  PIN beat_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.768 0 108.792 0.4 ;
    END
  END beat_data[61]
  PIN beat_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.824 0 109.848 0.4 ;
    END
  END beat_data[62]
  PIN beat_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.88 0 110.904 0.4 ;
    END
  END beat_data[63]
  PIN beat_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.264 0 51.288 0.4 ;
    END
  END beat_data[6]
  PIN beat_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.272 0 52.296 0.4 ;
    END
  END beat_data[7]
  PIN beat_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.328 0 53.352 0.4 ;
    END
  END beat_data[8]
  PIN beat_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.384 0 54.408 0.4 ;
    END
  END beat_data[9]
  PIN beat_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.8 0 40.824 0.4 ;
    END
  END beat_index[0]
  PIN beat_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.856 0 41.88 0.4 ;
    END
  END beat_index[1]
  PIN beat_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.864 0 42.888 0.4 ;
    END
  END beat_index[2]
  PIN beat_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.92 0 43.944 0.4 ;
    END
  END beat_index[3]
  PIN beat_slot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.688 0 38.712 0.4 ;
    END
  END beat_slot[0]
  PIN beat_slot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.744 0 39.768 0.4 ;
    END
  END beat_slot[1]
  PIN beat_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.632 0 37.656 0.4 ;
    END
  END beat_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.256 92.48 74.28 92.88 ;
    END
  END clk
  PIN core_reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78 92.48 78.024 92.88 ;
    END
  END core_reset
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.44 92.48 97.464 92.88 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.208 92.48 104.232 92.88 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.928 92.48 104.952 92.88 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.6 92.48 105.624 92.88 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.272 92.48 106.296 92.88 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.944 92.48 106.968 92.88 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.616 92.48 107.64 92.88 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.288 92.48 108.312 92.88 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.008 92.48 109.032 92.88 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.68 92.48 109.704 92.88 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.352 92.48 110.376 92.88 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.112 92.48 98.136 92.88 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.024 92.48 111.048 92.88 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.696 92.48 111.72 92.88 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.368 92.48 112.392 92.88 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.04 92.48 113.064 92.88 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.76 92.48 113.784 92.88 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.432 92.48 114.456 92.88 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.104 92.48 115.128 92.88 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.776 92.48 115.8 92.88 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.448 92.48 116.472 92.88 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.12 92.48 117.144 92.88 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.784 92.48 98.808 92.88 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.792 92.48 117.816 92.88 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.512 92.48 118.536 92.88 ;
    END
  END out_data[31]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.456 92.48 99.48 92.88 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.176 92.48 100.2 92.88 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.848 92.48 100.872 92.88 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.52 92.48 101.544 92.88 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.192 92.48 102.216 92.88 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.864 92.48 102.888 92.88 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.536 92.48 103.56 92.88 ;
    END
  END out_data[9]
  PIN out_pop
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.424 92.48 95.448 92.88 ;
    END
  END out_pop
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.096 92.48 96.12 92.88 ;
    END
  END out_valid
  PIN scale_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.704 92.48 34.728 92.88 ;
    END
  END scale_first
  PIN scale_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.232 92.48 35.256 92.88 ;
    END
  END scale_last
  PIN scale_recip[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.72 92.48 54.744 92.88 ;
    END
  END scale_recip[0]
  PIN scale_recip[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.952 92.48 59.976 92.88 ;
    END
  END scale_recip[10]
  PIN scale_recip[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.48 92.48 60.504 92.88 ;
    END
  END scale_recip[11]
  PIN scale_recip[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.008 92.48 61.032 92.88 ;
    END
  END scale_recip[12]
  PIN scale_recip[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.536 92.48 61.56 92.88 ;
    END
  END scale_recip[13]
  PIN scale_recip[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.064 92.48 62.088 92.88 ;
    END
  END scale_recip[14]
  PIN scale_recip[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.592 92.48 62.616 92.88 ;
    END
  END scale_recip[15]
  PIN scale_recip[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.12 92.48 63.144 92.88 ;
    END
  END scale_recip[16]
  PIN scale_recip[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.648 92.48 63.672 92.88 ;
    END
  END scale_recip[17]
  PIN scale_recip[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.176 92.48 64.2 92.88 ;
    END
  END scale_recip[18]
  PIN scale_recip[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.704 92.48 64.728 92.88 ;
    END
  END scale_recip[19]
  PIN scale_recip[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.248 92.48 55.272 92.88 ;
    END
  END scale_recip[1]
  PIN scale_recip[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.232 92.48 65.256 92.88 ;
    END
  END scale_recip[20]
  PIN scale_recip[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.76 92.48 65.784 92.88 ;
    END
  END scale_recip[21]
  PIN scale_recip[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.288 92.48 66.312 92.88 ;
    END
  END scale_recip[22]
  PIN scale_recip[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.816 92.48 66.84 92.88 ;
    END
  END scale_recip[23]
  PIN scale_recip[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.344 92.48 67.368 92.88 ;
    END
  END scale_recip[24]
  PIN scale_recip[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.872 92.48 67.896 92.88 ;
    END
  END scale_recip[25]
  PIN scale_recip[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.4 92.48 68.424 92.88 ;
    END
  END scale_recip[26]
  PIN scale_recip[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 92.48 68.952 92.88 ;
    END
  END scale_recip[27]
  PIN scale_recip[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.456 92.48 69.48 92.88 ;
    END
  END scale_recip[28]
  PIN scale_recip[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.984 92.48 70.008 92.88 ;
    END
  END scale_recip[29]
  PIN scale_recip[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.776 92.48 55.8 92.88 ;
    END
  END scale_recip[2]
  PIN scale_recip[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.512 92.48 70.536 92.88 ;
    END
  END scale_recip[30]
  PIN scale_recip[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.04 92.48 71.064 92.88 ;
    END
  END scale_recip[31]
  PIN scale_recip[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.304 92.48 56.328 92.88 ;
    END
  END scale_recip[3]
  PIN scale_recip[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.832 92.48 56.856 92.88 ;
    END
  END scale_recip[4]
  PIN scale_recip[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.36 92.48 57.384 92.88 ;
    END
  END scale_recip[5]
  PIN scale_recip[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.888 92.48 57.912 92.88 ;
    END
  END scale_recip[6]
  PIN scale_recip[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.416 92.48 58.44 92.88 ;
    END
  END scale_recip[7]
  PIN scale_recip[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.944 92.48 58.968 92.88 ;
    END
  END scale_recip[8]
  PIN scale_recip[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.424 92.48 59.448 92.88 ;
    END
  END scale_recip[9]
  PIN scale_recip_slot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.664 92.48 53.688 92.88 ;
    END
  END scale_recip_slot[0]
  PIN scale_recip_slot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.192 92.48 54.216 92.88 ;
    END
  END scale_recip_slot[1]
  PIN scale_recip_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.136 92.48 53.16 92.88 ;
    END
  END scale_recip_valid
  PIN scale_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.536 92.48 31.56 92.88 ;
    END
  END scale_row[0]
  PIN scale_row[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.064 92.48 32.088 92.88 ;
    END
  END scale_row[1]
  PIN scale_row[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.592 92.48 32.616 92.88 ;
    END
  END scale_row[2]
  PIN scale_row[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.12 92.48 33.144 92.88 ;
    END
  END scale_row[3]
  PIN scale_row[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.648 92.48 33.672 92.88 ;
    END
  END scale_row[4]
  PIN scale_row[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.176 92.48 34.2 92.88 ;
    END
  END scale_row[5]
  PIN scale_slot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.48 92.48 30.504 92.88 ;
    END
  END scale_slot[0]
  PIN scale_slot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.008 92.48 31.032 92.88 ;
    END
  END scale_slot[1]
  PIN scale_swap
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.76 92.48 35.784 92.88 ;
    END
  END scale_swap
  PIN scale_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.952 92.48 29.976 92.88 ;
    END
  END scale_valid
  PIN scale_value[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.288 92.48 36.312 92.88 ;
    END
  END scale_value[0]
  PIN scale_value[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.568 92.48 41.592 92.88 ;
    END
  END scale_value[10]
  PIN scale_value[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.096 92.48 42.12 92.88 ;
    END
  END scale_value[11]
  PIN scale_value[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.576 92.48 42.6 92.88 ;
    END
  END scale_value[12]
  PIN scale_value[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.104 92.48 43.128 92.88 ;
    END
  END scale_value[13]
  PIN scale_value[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.632 92.48 43.656 92.88 ;
    END
  END scale_value[14]
  PIN scale_value[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.16 92.48 44.184 92.88 ;
    END
  END scale_value[15]
  PIN scale_value[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.688 92.48 44.712 92.88 ;
    END
  END scale_value[16]
  PIN scale_value[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.216 92.48 45.24 92.88 ;
    END
  END scale_value[17]
  PIN scale_value[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.744 92.48 45.768 92.88 ;
    END
  END scale_value[18]
  PIN scale_value[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.272 92.48 46.296 92.88 ;
    END
  END scale_value[19]
  PIN scale_value[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.816 92.48 36.84 92.88 ;
    END
  END scale_value[1]
  PIN scale_value[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.8 92.48 46.824 92.88 ;
    END
  END scale_value[20]
  PIN scale_value[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.328 92.48 47.352 92.88 ;
    END
  END scale_value[21]
  PIN scale_value[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.856 92.48 47.88 92.88 ;
    END
  END scale_value[22]
  PIN scale_value[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.384 92.48 48.408 92.88 ;
    END
  END scale_value[23]
  PIN scale_value[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.912 92.48 48.936 92.88 ;
    END
  END scale_value[24]
  PIN scale_value[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.44 92.48 49.464 92.88 ;
    END
  END scale_value[25]
  PIN scale_value[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.968 92.48 49.992 92.88 ;
    END
  END scale_value[26]
  PIN scale_value[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.496 92.48 50.52 92.88 ;
    END
  END scale_value[27]
  PIN scale_value[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.024 92.48 51.048 92.88 ;
    END
  END scale_value[28]
  PIN scale_value[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.552 92.48 51.576 92.88 ;
    END
  END scale_value[29]
  PIN scale_value[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.344 92.48 37.368 92.88 ;
    END
  END scale_value[2]
  PIN scale_value[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.08 92.48 52.104 92.88 ;
    END
  END scale_value[30]
  PIN scale_value[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.608 92.48 52.632 92.88 ;
    END
  END scale_value[31]
  PIN scale_value[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.872 92.48 37.896 92.88 ;
    END
  END scale_value[3]
  PIN scale_value[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.4 92.48 38.424 92.88 ;
    END
  END scale_value[4]
  PIN scale_value[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.928 92.48 38.952 92.88 ;
    END
  END scale_value[5]
  PIN scale_value[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.456 92.48 39.48 92.88 ;
    END
  END scale_value[6]
  PIN scale_value[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.984 92.48 40.008 92.88 ;
    END
  END scale_value[7]
  PIN scale_value[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.512 92.48 40.536 92.88 ;
    END
  END scale_value[8]
  PIN scale_value[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.04 92.48 41.064 92.88 ;
    END
  END scale_value[9]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 92.48 79.512 92.88 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.928 92.48 80.952 92.88 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.416 92.48 82.44 92.88 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.904 92.48 83.928 92.88 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.392 92.48 85.416 92.88 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.88 92.48 86.904 92.88 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.368 92.48 88.392 92.88 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.856 92.48 89.88 92.88 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.344 92.48 91.368 92.88 ;
    END
  END scan_out[3]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 87.849 147.474 88.137 ;
        RECT  1.08 82.449 147.474 82.737 ;
        RECT  1.08 77.049 147.474 77.337 ;
        RECT  1.08 71.649 147.474 71.937 ;
        RECT  1.08 66.249 147.474 66.537 ;
        RECT  1.08 60.849 147.474 61.137 ;
        RECT  1.08 55.449 147.474 55.737 ;
        RECT  1.08 50.049 147.474 50.337 ;
        RECT  1.08 44.649 147.474 44.937 ;
        RECT  1.08 39.249 147.474 39.537 ;
        RECT  1.08 33.849 147.474 34.137 ;
        RECT  1.08 28.449 147.474 28.737 ;
        RECT  1.08 23.049 147.474 23.337 ;
        RECT  1.08 17.649 147.474 17.937 ;
        RECT  1.08 12.249 147.474 12.537 ;
        RECT  1.08 6.849 147.474 7.137 ;
        RECT  1.08 1.449 147.474 1.737 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 88.233 147.474 88.521 ;
        RECT  1.08 82.833 147.474 83.121 ;
        RECT  1.08 77.433 147.474 77.721 ;
        RECT  1.08 72.033 147.474 72.321 ;
        RECT  1.08 66.633 147.474 66.921 ;
        RECT  1.08 61.233 147.474 61.521 ;
        RECT  1.08 55.833 147.474 56.121 ;
        RECT  1.08 50.433 147.474 50.721 ;
        RECT  1.08 45.033 147.474 45.321 ;
        RECT  1.08 39.633 147.474 39.921 ;
        RECT  1.08 34.233 147.474 34.521 ;
        RECT  1.08 28.833 147.474 29.121 ;
        RECT  1.08 23.433 147.474 23.721 ;
        RECT  1.08 18.033 147.474 18.321 ;
        RECT  1.08 12.633 147.474 12.921 ;
        RECT  1.08 7.233 147.474 7.521 ;
        RECT  1.08 1.833 147.474 2.121 ;
    END
  END VDD
  PIN nonfinite
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.768 92.48 96.792 92.88 ;
    END
  END nonfinite
  OBS
    LAYER LVTN ;
     RECT  1.08 0 147.474 92.88 ;
    LAYER LVTP ;
     RECT  1.08 0 147.474 92.88 ;
    LAYER RVTN ;
     RECT  1.08 0 147.474 92.88 ;
    LAYER RVTP ;
     RECT  1.08 0 147.474 92.88 ;
    LAYER SLVTN ;
     RECT  1.08 0 147.474 92.88 ;
    LAYER SLVTP ;
     RECT  1.08 0 147.474 92.88 ;
    LAYER M1 ;
     RECT  1.08 0 147.474 92.88 ;
    LAYER M2 ;
     RECT  1.08 0 147.474 92.88 ;
    LAYER M3 ;
     RECT  1.08 0 147.474 92.88 ;
    LAYER M4 ;
     RECT  1.08 0 147.474 92.88 ;
    LAYER M5 ;
     RECT  1.08 0 147.474 92.88 ;
    LAYER M6 ;
     RECT  1.08 0 147.474 92.88 ;
  END
END smb_slice
END LIBRARY
