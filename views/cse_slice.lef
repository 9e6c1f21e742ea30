# Abstract of cse_slice, written by flow/abstract.tcl (make slice-abstract) from the routed slice
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cse_slice
  FOREIGN cse_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 156.816 BY 88 ;
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.104 0 43.128 0.084 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.008 0 43.032 0.084 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.28 0 41.304 0.084 ;
    END
  END cfg_addr[2]
  PIN cfg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.648 0 39.672 0.084 ;
    END
  END cfg_addr[3]
  PIN cfg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.384 0 36.408 0.084 ;
    END
  END cfg_addr[4]
  PIN cfg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.288 0 36.312 0.084 ;
    END
  END cfg_addr[5]
  PIN cfg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.328 0 35.352 0.084 ;
    END
  END cfg_addr[6]
  PIN cfg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.424 0 35.448 0.084 ;
    END
  END cfg_addr[7]
  PIN cfg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.616 0 35.64 0.084 ;
    END
  END cfg_addr[8]
  PIN cfg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.52 0 35.544 0.084 ;
    END
  END cfg_addr[9]
  PIN cfg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.752 0 34.776 0.084 ;
    END
  END cfg_rdata[0]
  PIN cfg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.52 0 59.544 0.084 ;
    END
  END cfg_rdata[10]
  PIN cfg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.712 0 59.736 0.084 ;
    END
  END cfg_rdata[11]
  PIN cfg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.808 0 59.832 0.084 ;
    END
  END cfg_rdata[12]
  PIN cfg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.616 0 59.64 0.084 ;
    END
  END cfg_rdata[13]
  PIN cfg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.904 0 59.928 0.084 ;
    END
  END cfg_rdata[14]
  PIN cfg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60 0 60.024 0.084 ;
    END
  END cfg_rdata[15]
  PIN cfg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.096 0 60.12 0.084 ;
    END
  END cfg_rdata[16]
  PIN cfg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.424 0 59.448 0.084 ;
    END
  END cfg_rdata[17]
  PIN cfg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.328 0 59.352 0.084 ;
    END
  END cfg_rdata[18]
  PIN cfg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.232 0 59.256 0.084 ;
    END
  END cfg_rdata[19]
  PIN cfg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.56 0 34.584 0.084 ;
    END
  END cfg_rdata[1]
  PIN cfg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.136 0 59.16 0.084 ;
    END
  END cfg_rdata[20]
  PIN cfg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.04 0 59.064 0.084 ;
    END
  END cfg_rdata[21]
  PIN cfg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.944 0 58.968 0.084 ;
    END
  END cfg_rdata[22]
  PIN cfg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.848 0 58.872 0.084 ;
    END
  END cfg_rdata[23]
  PIN cfg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.12 0 57.144 0.084 ;
    END
  END cfg_rdata[24]
  PIN cfg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.68 0 55.704 0.084 ;
    END
  END cfg_rdata[25]
  PIN cfg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.816 0 54.84 0.084 ;
    END
  END cfg_rdata[26]
  PIN cfg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.144 0 54.168 0.084 ;
    END
  END cfg_rdata[27]
  PIN cfg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.376 0 53.4 0.084 ;
    END
  END cfg_rdata[28]
  PIN cfg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.32 0 52.344 0.084 ;
    END
  END cfg_rdata[29]
  PIN cfg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.528 0 42.552 0.084 ;
    END
  END cfg_rdata[2]
  PIN cfg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.648 0 51.672 0.084 ;
    END
  END cfg_rdata[30]
  PIN cfg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.92 0 49.944 0.084 ;
    END
  END cfg_rdata[31]
  PIN cfg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.944 0 34.968 0.084 ;
    END
  END cfg_rdata[3]
  PIN cfg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.016 0 50.04 0.084 ;
    END
  END cfg_rdata[4]
  PIN cfg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.888 0 57.912 0.084 ;
    END
  END cfg_rdata[5]
  PIN cfg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.176 0 58.2 0.084 ;
    END
  END cfg_rdata[6]
  PIN cfg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.464 0 58.488 0.084 ;
    END
  END cfg_rdata[7]
  PIN cfg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.752 0 58.776 0.084 ;
    END
  END cfg_rdata[8]
  PIN cfg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.656 0 58.68 0.084 ;
    END
  END cfg_rdata[9]
  PIN cfg_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.864 0 36.888 0.084 ;
    END
  END cfg_rvalid
  PIN cfg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.192 0 36.216 0.084 ;
    END
  END cfg_valid
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.776 0 43.8 0.084 ;
    END
  END cfg_wdata[0]
  PIN cfg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.368 0 58.392 0.084 ;
    END
  END cfg_wdata[10]
  PIN cfg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.56 0 58.584 0.084 ;
    END
  END cfg_wdata[11]
  PIN cfg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.272 0 58.296 0.084 ;
    END
  END cfg_wdata[12]
  PIN cfg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.08 0 58.104 0.084 ;
    END
  END cfg_wdata[13]
  PIN cfg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.984 0 58.008 0.084 ;
    END
  END cfg_wdata[14]
  PIN cfg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.792 0 57.816 0.084 ;
    END
  END cfg_wdata[15]
  PIN cfg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.696 0 57.72 0.084 ;
    END
  END cfg_wdata[16]
  PIN cfg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.6 0 57.624 0.084 ;
    END
  END cfg_wdata[17]
  PIN cfg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.504 0 57.528 0.084 ;
    END
  END cfg_wdata[18]
  PIN cfg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.408 0 57.432 0.084 ;
    END
  END cfg_wdata[19]
  PIN cfg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.32 0 40.344 0.084 ;
    END
  END cfg_wdata[1]
  PIN cfg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.312 0 57.336 0.084 ;
    END
  END cfg_wdata[20]
  PIN cfg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.216 0 57.24 0.084 ;
    END
  END cfg_wdata[21]
  PIN cfg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.024 0 57.048 0.084 ;
    END
  END cfg_wdata[22]
  PIN cfg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.584 0 55.608 0.084 ;
    END
  END cfg_wdata[23]
  PIN cfg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.416 0 52.44 0.084 ;
    END
  END cfg_wdata[24]
  PIN cfg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.784 0 50.808 0.084 ;
    END
  END cfg_wdata[25]
  PIN cfg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.112 0 50.136 0.084 ;
    END
  END cfg_wdata[26]
  PIN cfg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.344 0 49.368 0.084 ;
    END
  END cfg_wdata[27]
  PIN cfg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.864 0 48.888 0.084 ;
    END
  END cfg_wdata[28]
  PIN cfg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.48 0 48.504 0.084 ;
    END
  END cfg_wdata[29]
  PIN cfg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.184 0 41.208 0.084 ;
    END
  END cfg_wdata[2]
  PIN cfg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.616 0 47.64 0.084 ;
    END
  END cfg_wdata[30]
  PIN cfg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.56 0 46.584 0.084 ;
    END
  END cfg_wdata[31]
  PIN cfg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.928 0 44.952 0.084 ;
    END
  END cfg_wdata[3]
  PIN cfg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.232 0 47.256 0.084 ;
    END
  END cfg_wdata[4]
  PIN cfg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.104 0 55.128 0.084 ;
    END
  END cfg_wdata[5]
  PIN cfg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.448 0 56.472 0.084 ;
    END
  END cfg_wdata[6]
  PIN cfg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.928 0 56.952 0.084 ;
    END
  END cfg_wdata[7]
  PIN cfg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.832 0 56.856 0.084 ;
    END
  END cfg_wdata[8]
  PIN cfg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.736 0 56.76 0.084 ;
    END
  END cfg_wdata[9]
  PIN cfg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.712 0 35.736 0.084 ;
    END
  END cfg_write
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.144 0 42.168 0.084 ;
    END
  END clk
  PIN drain_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.824 0 85.848 0.084 ;
    END
  END drain_data[0]
  PIN drain_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.624 0 90.648 0.084 ;
    END
  END drain_data[100]
  PIN drain_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.528 0 90.552 0.084 ;
    END
  END drain_data[101]
  PIN drain_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.432 0 90.456 0.084 ;
    END
  END drain_data[102]
  PIN drain_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.336 0 90.36 0.084 ;
    END
  END drain_data[103]
  PIN drain_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.24 0 90.264 0.084 ;
    END
  END drain_data[104]
  PIN drain_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.144 0 90.168 0.084 ;
    END
  END drain_data[105]
  PIN drain_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.048 0 90.072 0.084 ;
    END
  END drain_data[106]
  PIN drain_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.952 0 89.976 0.084 ;
    END
  END drain_data[107]
  PIN drain_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.856 0 89.88 0.084 ;
    END
  END drain_data[108]
  PIN drain_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.76 0 89.784 0.084 ;
    END
  END drain_data[109]
  PIN drain_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.848 0 82.872 0.084 ;
    END
  END drain_data[10]
  PIN drain_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.664 0 89.688 0.084 ;
    END
  END drain_data[110]
  PIN drain_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.568 0 89.592 0.084 ;
    END
  END drain_data[111]
  PIN drain_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.248 0 85.272 0.084 ;
    END
  END drain_data[112]
  PIN drain_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.136 0 83.16 0.084 ;
    END
  END drain_data[113]
  PIN drain_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.016 0 86.04 0.084 ;
    END
  END drain_data[114]
  PIN drain_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.192 0 84.216 0.084 ;
    END
  END drain_data[115]
  PIN drain_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.48 0 84.504 0.084 ;
    END
  END drain_data[116]
  PIN drain_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.032 0 88.056 0.084 ;
    END
  END drain_data[117]
  PIN drain_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.592 0 86.616 0.084 ;
    END
  END drain_data[118]
  PIN drain_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.52 0 83.544 0.084 ;
    END
  END drain_data[119]
  PIN drain_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.808 0 83.832 0.084 ;
    END
  END drain_data[11]
  PIN drain_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.608 0 88.632 0.084 ;
    END
  END drain_data[120]
  PIN drain_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.88 0 86.904 0.084 ;
    END
  END drain_data[121]
  PIN drain_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.224 0 88.248 0.084 ;
    END
  END drain_data[122]
  PIN drain_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.84 0 87.864 0.084 ;
    END
  END drain_data[123]
  PIN drain_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.072 0 87.096 0.084 ;
    END
  END drain_data[124]
  PIN drain_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.44 0 85.464 0.084 ;
    END
  END drain_data[125]
  PIN drain_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.184 0 89.208 0.084 ;
    END
  END drain_data[126]
  PIN drain_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.088 0 89.112 0.084 ;
    END
  END drain_data[127]
  PIN drain_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.576 0 84.6 0.084 ;
    END
  END drain_data[12]
  PIN drain_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.544 0 80.568 0.084 ;
    END
  END drain_data[13]
  PIN drain_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.736 0 80.76 0.084 ;
    END
  END drain_data[14]
  PIN drain_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.08 0 82.104 0.084 ;
    END
  END drain_data[15]
  PIN drain_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.832 0 80.856 0.084 ;
    END
  END drain_data[16]
  PIN drain_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.288 0 84.312 0.084 ;
    END
  END drain_data[17]
  PIN drain_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.96 0 84.984 0.084 ;
    END
  END drain_data[18]
  PIN drain_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.424 0 83.448 0.084 ;
    END
  END drain_data[19]
  PIN drain_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.632 0 85.656 0.084 ;
    END
  END drain_data[1]
  PIN drain_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.792 0 81.816 0.084 ;
    END
  END drain_data[20]
  PIN drain_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.64 0 80.664 0.084 ;
    END
  END drain_data[21]
  PIN drain_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.536 0 85.56 0.084 ;
    END
  END drain_data[22]
  PIN drain_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.176 0 82.2 0.084 ;
    END
  END drain_data[23]
  PIN drain_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.448 0 80.472 0.084 ;
    END
  END drain_data[24]
  PIN drain_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.712 0 83.736 0.084 ;
    END
  END drain_data[25]
  PIN drain_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.496 0 86.52 0.084 ;
    END
  END drain_data[26]
  PIN drain_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 0 85.176 0.084 ;
    END
  END drain_data[27]
  PIN drain_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.56 0 82.584 0.084 ;
    END
  END drain_data[28]
  PIN drain_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.096 0 84.12 0.084 ;
    END
  END drain_data[29]
  PIN drain_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.4 0 86.424 0.084 ;
    END
  END drain_data[2]
  PIN drain_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.352 0 80.376 0.084 ;
    END
  END drain_data[30]
  PIN drain_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.328 0 83.352 0.084 ;
    END
  END drain_data[31]
  PIN drain_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.128 0 88.152 0.084 ;
    END
  END drain_data[32]
  PIN drain_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.92 0 85.944 0.084 ;
    END
  END drain_data[33]
  PIN drain_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84 0 84.024 0.084 ;
    END
  END drain_data[34]
  PIN drain_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.752 0 82.776 0.084 ;
    END
  END drain_data[35]
  PIN drain_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.504 0 81.528 0.084 ;
    END
  END drain_data[36]
  PIN drain_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.368 0 82.392 0.084 ;
    END
  END drain_data[37]
  PIN drain_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.672 0 84.696 0.084 ;
    END
  END drain_data[38]
  PIN drain_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.056 0 85.08 0.084 ;
    END
  END drain_data[39]
  PIN drain_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.936 0 87.96 0.084 ;
    END
  END drain_data[3]
  PIN drain_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.304 0 86.328 0.084 ;
    END
  END drain_data[40]
  PIN drain_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.168 0 87.192 0.084 ;
    END
  END drain_data[41]
  PIN drain_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.256 0 80.28 0.084 ;
    END
  END drain_data[42]
  PIN drain_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.744 0 87.768 0.084 ;
    END
  END drain_data[43]
  PIN drain_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.728 0 85.752 0.084 ;
    END
  END drain_data[44]
  PIN drain_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.648 0 87.672 0.084 ;
    END
  END drain_data[45]
  PIN drain_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.216 0 81.24 0.084 ;
    END
  END drain_data[46]
  PIN drain_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.616 0 83.64 0.084 ;
    END
  END drain_data[47]
  PIN drain_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.944 0 82.968 0.084 ;
    END
  END drain_data[48]
  PIN drain_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.984 0 82.008 0.084 ;
    END
  END drain_data[49]
  PIN drain_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.784 0 86.808 0.084 ;
    END
  END drain_data[4]
  PIN drain_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.976 0 87 0.084 ;
    END
  END drain_data[50]
  PIN drain_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.696 0 81.72 0.084 ;
    END
  END drain_data[51]
  PIN drain_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 0 85.368 0.084 ;
    END
  END drain_data[52]
  PIN drain_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.904 0 83.928 0.084 ;
    END
  END drain_data[53]
  PIN drain_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.024 0 81.048 0.084 ;
    END
  END drain_data[54]
  PIN drain_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.864 0 84.888 0.084 ;
    END
  END drain_data[55]
  PIN drain_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.552 0 87.576 0.084 ;
    END
  END drain_data[56]
  PIN drain_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.208 0 86.232 0.084 ;
    END
  END drain_data[57]
  PIN drain_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.456 0 87.48 0.084 ;
    END
  END drain_data[58]
  PIN drain_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.232 0 83.256 0.084 ;
    END
  END drain_data[59]
  PIN drain_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 0 87.288 0.084 ;
    END
  END drain_data[5]
  PIN drain_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.656 0 82.68 0.084 ;
    END
  END drain_data[60]
  PIN drain_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.6 0 81.624 0.084 ;
    END
  END drain_data[61]
  PIN drain_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.472 0 89.496 0.084 ;
    END
  END drain_data[62]
  PIN drain_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.04 0 83.064 0.084 ;
    END
  END drain_data[63]
  PIN drain_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.112 0 86.136 0.084 ;
    END
  END drain_data[64]
  PIN drain_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.464 0 82.488 0.084 ;
    END
  END drain_data[65]
  PIN drain_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.768 0 84.792 0.084 ;
    END
  END drain_data[66]
  PIN drain_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.384 0 84.408 0.084 ;
    END
  END drain_data[67]
  PIN drain_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.272 0 82.296 0.084 ;
    END
  END drain_data[68]
  PIN drain_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.888 0 81.912 0.084 ;
    END
  END drain_data[69]
  PIN drain_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.704 0 88.728 0.084 ;
    END
  END drain_data[6]
  PIN drain_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.408 0 81.432 0.084 ;
    END
  END drain_data[70]
  PIN drain_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.312 0 81.336 0.084 ;
    END
  END drain_data[71]
  PIN drain_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.376 0 89.4 0.084 ;
    END
  END drain_data[72]
  PIN drain_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.28 0 89.304 0.084 ;
    END
  END drain_data[73]
  PIN drain_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.992 0 89.016 0.084 ;
    END
  END drain_data[74]
  PIN drain_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.896 0 88.92 0.084 ;
    END
  END drain_data[75]
  PIN drain_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.8 0 88.824 0.084 ;
    END
  END drain_data[76]
  PIN drain_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 0 81.144 0.084 ;
    END
  END drain_data[77]
  PIN drain_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.928 0 80.952 0.084 ;
    END
  END drain_data[78]
  PIN drain_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 0 86.712 0.084 ;
    END
  END drain_data[79]
  PIN drain_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.36 0 87.384 0.084 ;
    END
  END drain_data[7]
  PIN drain_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 0 80.184 0.084 ;
    END
  END drain_data[80]
  PIN drain_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 0 80.088 0.084 ;
    END
  END drain_data[81]
  PIN drain_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.968 0 79.992 0.084 ;
    END
  END drain_data[82]
  PIN drain_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.512 0 88.536 0.084 ;
    END
  END drain_data[83]
  PIN drain_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.872 0 79.896 0.084 ;
    END
  END drain_data[84]
  PIN drain_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.776 0 79.8 0.084 ;
    END
  END drain_data[85]
  PIN drain_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.68 0 79.704 0.084 ;
    END
  END drain_data[86]
  PIN drain_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.584 0 79.608 0.084 ;
    END
  END drain_data[87]
  PIN drain_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 0 79.512 0.084 ;
    END
  END drain_data[88]
  PIN drain_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.392 0 79.416 0.084 ;
    END
  END drain_data[89]
  PIN drain_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.416 0 88.44 0.084 ;
    END
  END drain_data[8]
  PIN drain_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.296 0 79.32 0.084 ;
    END
  END drain_data[90]
  PIN drain_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.2 0 79.224 0.084 ;
    END
  END drain_data[91]
  PIN drain_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.104 0 79.128 0.084 ;
    END
  END drain_data[92]
  PIN drain_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 0 79.032 0.084 ;
    END
  END drain_data[93]
  PIN drain_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.32 0 88.344 0.084 ;
    END
  END drain_data[94]
  PIN drain_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.912 0 78.936 0.084 ;
    END
  END drain_data[95]
  PIN drain_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.816 0 78.84 0.084 ;
    END
  END drain_data[96]
  PIN drain_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.72 0 78.744 0.084 ;
    END
  END drain_data[97]
  PIN drain_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.624 0 78.648 0.084 ;
    END
  END drain_data[98]
  PIN drain_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.528 0 78.552 0.084 ;
    END
  END drain_data[99]
  PIN drain_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.432 0 78.456 0.084 ;
    END
  END drain_data[9]
  PIN drain_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.336 0 78.36 0.084 ;
    END
  END drain_last
  PIN drain_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.24 0 78.264 0.084 ;
    END
  END drain_ready
  PIN drain_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.144 0 78.168 0.084 ;
    END
  END drain_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.64 0 56.664 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36 0 36.024 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.808 0 23.832 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.904 0 23.928 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24 0 24.024 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.096 0 24.12 0.084 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.68 0 43.704 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.584 0 43.608 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.488 0 43.512 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.872 0 43.896 0.084 ;
    END
  END scan_out[3]
  PIN snap_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.544 0 56.568 0.084 ;
    END
  END snap_done
  PIN snap_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.352 0 56.376 0.084 ;
    END
  END snap_start
  PIN sweep_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.256 0 56.28 0.084 ;
    END
  END sweep_busy
  PIN upd_bytes[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.416 87.916 64.44 88 ;
    END
  END upd_bytes[0]
  PIN upd_bytes[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.512 87.916 64.536 88 ;
    END
  END upd_bytes[10]
  PIN upd_bytes[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.224 87.916 64.248 88 ;
    END
  END upd_bytes[11]
  PIN upd_bytes[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.608 87.916 64.632 88 ;
    END
  END upd_bytes[12]
  PIN upd_bytes[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.32 87.916 64.344 88 ;
    END
  END upd_bytes[13]
  PIN upd_bytes[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.128 87.916 64.152 88 ;
    END
  END upd_bytes[14]
  PIN upd_bytes[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.936 87.916 63.96 88 ;
    END
  END upd_bytes[15]
  PIN upd_bytes[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.704 87.916 64.728 88 ;
    END
  END upd_bytes[16]
  PIN upd_bytes[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.8 87.916 64.824 88 ;
    END
  END upd_bytes[17]
  PIN upd_bytes[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.896 87.916 64.92 88 ;
    END
  END upd_bytes[18]
  PIN upd_bytes[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.032 87.916 64.056 88 ;
    END
  END upd_bytes[19]
  PIN upd_bytes[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.992 87.916 65.016 88 ;
    END
  END upd_bytes[1]
  PIN upd_bytes[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.84 87.916 63.864 88 ;
    END
  END upd_bytes[20]
  PIN upd_bytes[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.744 87.916 63.768 88 ;
    END
  END upd_bytes[21]
  PIN upd_bytes[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.552 87.916 63.576 88 ;
    END
  END upd_bytes[22]
  PIN upd_bytes[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.648 87.916 63.672 88 ;
    END
  END upd_bytes[23]
  PIN upd_bytes[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.664 87.916 65.688 88 ;
    END
  END upd_bytes[2]
  PIN upd_bytes[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.088 87.916 65.112 88 ;
    END
  END upd_bytes[3]
  PIN upd_bytes[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.184 87.916 65.208 88 ;
    END
  END upd_bytes[4]
  PIN upd_bytes[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.28 87.916 65.304 88 ;
    END
  END upd_bytes[5]
  PIN upd_bytes[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.76 87.916 65.784 88 ;
    END
  END upd_bytes[6]
  PIN upd_bytes[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.376 87.916 65.4 88 ;
    END
  END upd_bytes[7]
  PIN upd_bytes[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.472 87.916 65.496 88 ;
    END
  END upd_bytes[8]
  PIN upd_bytes[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.568 87.916 65.592 88 ;
    END
  END upd_bytes[9]
  PIN upd_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.672 87.916 84.696 88 ;
    END
  END upd_index[0]
  PIN upd_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.96 87.916 84.984 88 ;
    END
  END upd_index[1]
  PIN upd_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.056 87.916 85.08 88 ;
    END
  END upd_index[2]
  PIN upd_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.192 87.916 84.216 88 ;
    END
  END upd_index[3]
  PIN upd_index[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.096 87.916 84.12 88 ;
    END
  END upd_index[4]
  PIN upd_index[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.864 87.916 84.888 88 ;
    END
  END upd_index[5]
  PIN upd_index[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.48 87.916 84.504 88 ;
    END
  END upd_index[6]
  PIN upd_index[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.768 87.916 84.792 88 ;
    END
  END upd_index[7]
  PIN upd_packets[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.92 87.916 85.944 88 ;
    END
  END upd_packets[0]
  PIN upd_packets[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.016 87.916 86.04 88 ;
    END
  END upd_packets[1]
  PIN upd_packets[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.44 87.916 85.464 88 ;
    END
  END upd_packets[2]
  PIN upd_packets[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.536 87.916 85.56 88 ;
    END
  END upd_packets[3]
  PIN upd_packets[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.248 87.916 85.272 88 ;
    END
  END upd_packets[4]
  PIN upd_packets[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 87.916 85.368 88 ;
    END
  END upd_packets[5]
  PIN upd_packets[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.112 87.916 86.136 88 ;
    END
  END upd_packets[6]
  PIN upd_packets[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.12 87.916 93.144 88 ;
    END
  END upd_packets[7]
  PIN upd_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.384 87.916 84.408 88 ;
    END
  END upd_ready
  PIN upd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.576 87.916 84.6 88 ;
    END
  END upd_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 84.453 155.736 84.741 ;
        RECT  1.08 80.133 155.736 80.421 ;
        RECT  1.08 75.813 155.736 76.101 ;
        RECT  1.08 71.493 155.736 71.781 ;
        RECT  1.08 67.173 155.736 67.461 ;
        RECT  1.08 62.853 155.736 63.141 ;
        RECT  1.08 58.533 155.736 58.821 ;
        RECT  1.08 54.213 155.736 54.501 ;
        RECT  1.08 49.893 155.736 50.181 ;
        RECT  1.08 45.573 155.736 45.861 ;
        RECT  1.08 41.253 155.736 41.541 ;
        RECT  1.08 36.933 155.736 37.221 ;
        RECT  1.08 32.613 155.736 32.901 ;
        RECT  1.08 28.293 155.736 28.581 ;
        RECT  1.08 23.973 155.736 24.261 ;
        RECT  1.08 19.653 155.736 19.941 ;
        RECT  1.08 15.333 155.736 15.621 ;
        RECT  1.08 11.013 155.736 11.301 ;
        RECT  1.08 6.693 155.736 6.981 ;
        RECT  1.08 2.373 155.736 2.661 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 84.069 155.736 84.357 ;
        RECT  1.08 79.749 155.736 80.037 ;
        RECT  1.08 75.429 155.736 75.717 ;
        RECT  1.08 71.109 155.736 71.397 ;
        RECT  1.08 66.789 155.736 67.077 ;
        RECT  1.08 62.469 155.736 62.757 ;
        RECT  1.08 58.149 155.736 58.437 ;
        RECT  1.08 53.829 155.736 54.117 ;
        RECT  1.08 49.509 155.736 49.797 ;
        RECT  1.08 45.189 155.736 45.477 ;
        RECT  1.08 40.869 155.736 41.157 ;
        RECT  1.08 36.549 155.736 36.837 ;
        RECT  1.08 32.229 155.736 32.517 ;
        RECT  1.08 27.909 155.736 28.197 ;
        RECT  1.08 23.589 155.736 23.877 ;
        RECT  1.08 19.269 155.736 19.557 ;
        RECT  1.08 14.949 155.736 15.237 ;
        RECT  1.08 10.629 155.736 10.917 ;
        RECT  1.08 6.309 155.736 6.597 ;
        RECT  1.08 1.989 155.736 2.277 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 156.816 88 ;
    LAYER LVTP ;
     RECT  0 0 156.816 88 ;
    LAYER RVTN ;
     RECT  0 0 156.816 88 ;
    LAYER RVTP ;
     RECT  0 0 156.816 88 ;
    LAYER SLVTN ;
     RECT  0 0 156.816 88 ;
    LAYER SLVTP ;
     RECT  0 0 156.816 88 ;
    LAYER M1 ;
     RECT  0 0 156.816 88 ;
    LAYER M2 ;
     RECT  0 0 156.816 88 ;
    LAYER M3 ;
     RECT  0 0 156.816 88 ;
    LAYER M4 ;
     RECT  0 0 156.816 88 ;
    LAYER M5 ;
     RECT  0 0 156.816 88 ;
    LAYER M6 ;
     RECT  0 0 156.816 88 ;
  END
END cse_slice
END LIBRARY
