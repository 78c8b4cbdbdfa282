# Written by scripts/make_phy_views.py (--width 44 --height 44); do not edit
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO d2d_phy
  CLASS BLOCK ;
  FOREIGN d2d_phy 0 0 ;
  ORIGIN 0 0 ;
  SIZE 44.010 BY 44.010 ;
  SYMMETRY X Y ;
  PIN lcl_rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.112 43.818 2.136 44.010 ;
    END
  END lcl_rx_valid
  PIN lcl_rx_vc
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.688 43.818 2.712 44.010 ;
    END
  END lcl_rx_vc
  PIN lcl_rx_type[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.264 43.818 3.288 44.010 ;
    END
  END lcl_rx_type[0]
  PIN lcl_rx_type[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.840 43.818 3.864 44.010 ;
    END
  END lcl_rx_type[1]
  PIN lcl_rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.416 43.818 4.440 44.010 ;
    END
  END lcl_rx_data[0]
  PIN lcl_rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.992 43.818 5.016 44.010 ;
    END
  END lcl_rx_data[1]
  PIN lcl_rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.568 43.818 5.592 44.010 ;
    END
  END lcl_rx_data[2]
  PIN lcl_rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.144 43.818 6.168 44.010 ;
    END
  END lcl_rx_data[3]
  PIN lcl_rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.720 43.818 6.744 44.010 ;
    END
  END lcl_rx_data[4]
  PIN lcl_rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.296 43.818 7.320 44.010 ;
    END
  END lcl_rx_data[5]
  PIN lcl_rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.872 43.818 7.896 44.010 ;
    END
  END lcl_rx_data[6]
  PIN lcl_rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.448 43.818 8.472 44.010 ;
    END
  END lcl_rx_data[7]
  PIN lcl_rx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.024 43.818 9.048 44.010 ;
    END
  END lcl_rx_data[8]
  PIN lcl_rx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.600 43.818 9.624 44.010 ;
    END
  END lcl_rx_data[9]
  PIN lcl_rx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.176 43.818 10.200 44.010 ;
    END
  END lcl_rx_data[10]
  PIN lcl_rx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.752 43.818 10.776 44.010 ;
    END
  END lcl_rx_data[11]
  PIN lcl_rx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.328 43.818 11.352 44.010 ;
    END
  END lcl_rx_data[12]
  PIN lcl_rx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.904 43.818 11.928 44.010 ;
    END
  END lcl_rx_data[13]
  PIN lcl_rx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.480 43.818 12.504 44.010 ;
    END
  END lcl_rx_data[14]
  PIN lcl_rx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.056 43.818 13.080 44.010 ;
    END
  END lcl_rx_data[15]
  PIN lcl_rx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.632 43.818 13.656 44.010 ;
    END
  END lcl_rx_data[16]
  PIN lcl_rx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.208 43.818 14.232 44.010 ;
    END
  END lcl_rx_data[17]
  PIN lcl_rx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.784 43.818 14.808 44.010 ;
    END
  END lcl_rx_data[18]
  PIN lcl_rx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.360 43.818 15.384 44.010 ;
    END
  END lcl_rx_data[19]
  PIN lcl_rx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.936 43.818 15.960 44.010 ;
    END
  END lcl_rx_data[20]
  PIN lcl_rx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.512 43.818 16.536 44.010 ;
    END
  END lcl_rx_data[21]
  PIN lcl_rx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.088 43.818 17.112 44.010 ;
    END
  END lcl_rx_data[22]
  PIN lcl_rx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.664 43.818 17.688 44.010 ;
    END
  END lcl_rx_data[23]
  PIN lcl_rx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.240 43.818 18.264 44.010 ;
    END
  END lcl_rx_data[24]
  PIN lcl_rx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.816 43.818 18.840 44.010 ;
    END
  END lcl_rx_data[25]
  PIN lcl_rx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.392 43.818 19.416 44.010 ;
    END
  END lcl_rx_data[26]
  PIN lcl_rx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.968 43.818 19.992 44.010 ;
    END
  END lcl_rx_data[27]
  PIN lcl_rx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.544 43.818 20.568 44.010 ;
    END
  END lcl_rx_data[28]
  PIN lcl_rx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.120 43.818 21.144 44.010 ;
    END
  END lcl_rx_data[29]
  PIN lcl_rx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.696 43.818 21.720 44.010 ;
    END
  END lcl_rx_data[30]
  PIN lcl_rx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.272 43.818 22.296 44.010 ;
    END
  END lcl_rx_data[31]
  PIN lcl_rx_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.848 43.818 22.872 44.010 ;
    END
  END lcl_rx_data[32]
  PIN lcl_rx_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.424 43.818 23.448 44.010 ;
    END
  END lcl_rx_data[33]
  PIN lcl_rx_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.000 43.818 24.024 44.010 ;
    END
  END lcl_rx_data[34]
  PIN lcl_rx_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.576 43.818 24.600 44.010 ;
    END
  END lcl_rx_data[35]
  PIN lcl_rx_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.152 43.818 25.176 44.010 ;
    END
  END lcl_rx_data[36]
  PIN lcl_rx_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.728 43.818 25.752 44.010 ;
    END
  END lcl_rx_data[37]
  PIN lcl_rx_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.304 43.818 26.328 44.010 ;
    END
  END lcl_rx_data[38]
  PIN lcl_rx_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.880 43.818 26.904 44.010 ;
    END
  END lcl_rx_data[39]
  PIN lcl_rx_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.456 43.818 27.480 44.010 ;
    END
  END lcl_rx_data[40]
  PIN lcl_rx_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.032 43.818 28.056 44.010 ;
    END
  END lcl_rx_data[41]
  PIN lcl_rx_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.608 43.818 28.632 44.010 ;
    END
  END lcl_rx_data[42]
  PIN lcl_rx_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.184 43.818 29.208 44.010 ;
    END
  END lcl_rx_data[43]
  PIN lcl_rx_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.760 43.818 29.784 44.010 ;
    END
  END lcl_rx_data[44]
  PIN lcl_rx_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.336 43.818 30.360 44.010 ;
    END
  END lcl_rx_data[45]
  PIN lcl_rx_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.912 43.818 30.936 44.010 ;
    END
  END lcl_rx_data[46]
  PIN lcl_rx_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.488 43.818 31.512 44.010 ;
    END
  END lcl_rx_data[47]
  PIN lcl_rx_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.064 43.818 32.088 44.010 ;
    END
  END lcl_rx_data[48]
  PIN lcl_rx_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.640 43.818 32.664 44.010 ;
    END
  END lcl_rx_data[49]
  PIN lcl_rx_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.216 43.818 33.240 44.010 ;
    END
  END lcl_rx_data[50]
  PIN lcl_rx_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.792 43.818 33.816 44.010 ;
    END
  END lcl_rx_data[51]
  PIN lcl_rx_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.368 43.818 34.392 44.010 ;
    END
  END lcl_rx_data[52]
  PIN lcl_rx_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.944 43.818 34.968 44.010 ;
    END
  END lcl_rx_data[53]
  PIN lcl_rx_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.520 43.818 35.544 44.010 ;
    END
  END lcl_rx_data[54]
  PIN lcl_rx_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.096 43.818 36.120 44.010 ;
    END
  END lcl_rx_data[55]
  PIN lcl_rx_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.672 43.818 36.696 44.010 ;
    END
  END lcl_rx_data[56]
  PIN lcl_rx_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.248 43.818 37.272 44.010 ;
    END
  END lcl_rx_data[57]
  PIN lcl_rx_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.824 43.818 37.848 44.010 ;
    END
  END lcl_rx_data[58]
  PIN lcl_rx_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.400 43.818 38.424 44.010 ;
    END
  END lcl_rx_data[59]
  PIN lcl_rx_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.976 43.818 39.000 44.010 ;
    END
  END lcl_rx_data[60]
  PIN lcl_rx_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.552 43.818 39.576 44.010 ;
    END
  END lcl_rx_data[61]
  PIN lcl_rx_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.128 43.818 40.152 44.010 ;
    END
  END lcl_rx_data[62]
  PIN lcl_rx_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.704 43.818 40.728 44.010 ;
    END
  END lcl_rx_data[63]
  PIN lcl_rx_credit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.280 43.818 41.304 44.010 ;
    END
  END lcl_rx_credit[0]
  PIN lcl_rx_credit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.856 43.818 41.880 44.010 ;
    END
  END lcl_rx_credit[1]
  PIN lcl_tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 1.536 44.010 1.560 ;
    END
  END lcl_tx_valid
  PIN lcl_tx_vc
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 2.112 44.010 2.136 ;
    END
  END lcl_tx_vc
  PIN lcl_tx_type[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 2.688 44.010 2.712 ;
    END
  END lcl_tx_type[0]
  PIN lcl_tx_type[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 3.264 44.010 3.288 ;
    END
  END lcl_tx_type[1]
  PIN lcl_tx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 3.840 44.010 3.864 ;
    END
  END lcl_tx_data[0]
  PIN lcl_tx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 4.416 44.010 4.440 ;
    END
  END lcl_tx_data[1]
  PIN lcl_tx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 4.992 44.010 5.016 ;
    END
  END lcl_tx_data[2]
  PIN lcl_tx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 5.568 44.010 5.592 ;
    END
  END lcl_tx_data[3]
  PIN lcl_tx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 6.144 44.010 6.168 ;
    END
  END lcl_tx_data[4]
  PIN lcl_tx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 6.720 44.010 6.744 ;
    END
  END lcl_tx_data[5]
  PIN lcl_tx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 7.296 44.010 7.320 ;
    END
  END lcl_tx_data[6]
  PIN lcl_tx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 7.872 44.010 7.896 ;
    END
  END lcl_tx_data[7]
  PIN lcl_tx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 8.448 44.010 8.472 ;
    END
  END lcl_tx_data[8]
  PIN lcl_tx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 9.024 44.010 9.048 ;
    END
  END lcl_tx_data[9]
  PIN lcl_tx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 9.600 44.010 9.624 ;
    END
  END lcl_tx_data[10]
  PIN lcl_tx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 10.176 44.010 10.200 ;
    END
  END lcl_tx_data[11]
  PIN lcl_tx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 10.752 44.010 10.776 ;
    END
  END lcl_tx_data[12]
  PIN lcl_tx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 11.328 44.010 11.352 ;
    END
  END lcl_tx_data[13]
  PIN lcl_tx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 11.904 44.010 11.928 ;
    END
  END lcl_tx_data[14]
  PIN lcl_tx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 12.480 44.010 12.504 ;
    END
  END lcl_tx_data[15]
  PIN lcl_tx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 13.056 44.010 13.080 ;
    END
  END lcl_tx_data[16]
  PIN lcl_tx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 13.632 44.010 13.656 ;
    END
  END lcl_tx_data[17]
  PIN lcl_tx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 14.208 44.010 14.232 ;
    END
  END lcl_tx_data[18]
  PIN lcl_tx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 14.784 44.010 14.808 ;
    END
  END lcl_tx_data[19]
  PIN lcl_tx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 15.360 44.010 15.384 ;
    END
  END lcl_tx_data[20]
  PIN lcl_tx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 15.936 44.010 15.960 ;
    END
  END lcl_tx_data[21]
  PIN lcl_tx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 16.512 44.010 16.536 ;
    END
  END lcl_tx_data[22]
  PIN lcl_tx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 17.088 44.010 17.112 ;
    END
  END lcl_tx_data[23]
  PIN lcl_tx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 17.664 44.010 17.688 ;
    END
  END lcl_tx_data[24]
  PIN lcl_tx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 18.240 44.010 18.264 ;
    END
  END lcl_tx_data[25]
  PIN lcl_tx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 18.816 44.010 18.840 ;
    END
  END lcl_tx_data[26]
  PIN lcl_tx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 19.392 44.010 19.416 ;
    END
  END lcl_tx_data[27]
  PIN lcl_tx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 19.968 44.010 19.992 ;
    END
  END lcl_tx_data[28]
  PIN lcl_tx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 20.544 44.010 20.568 ;
    END
  END lcl_tx_data[29]
  PIN lcl_tx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 21.120 44.010 21.144 ;
    END
  END lcl_tx_data[30]
  PIN lcl_tx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 21.696 44.010 21.720 ;
    END
  END lcl_tx_data[31]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 43.818 22.272 44.010 22.296 ;
    END
  END clk
  PIN lcl_tx_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 22.848 44.010 22.872 ;
    END
  END lcl_tx_data[32]
  PIN lcl_tx_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 23.424 44.010 23.448 ;
    END
  END lcl_tx_data[33]
  PIN lcl_tx_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 24.000 44.010 24.024 ;
    END
  END lcl_tx_data[34]
  PIN lcl_tx_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 24.576 44.010 24.600 ;
    END
  END lcl_tx_data[35]
  PIN lcl_tx_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 25.152 44.010 25.176 ;
    END
  END lcl_tx_data[36]
  PIN lcl_tx_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 25.728 44.010 25.752 ;
    END
  END lcl_tx_data[37]
  PIN lcl_tx_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 26.304 44.010 26.328 ;
    END
  END lcl_tx_data[38]
  PIN lcl_tx_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 26.880 44.010 26.904 ;
    END
  END lcl_tx_data[39]
  PIN lcl_tx_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 27.456 44.010 27.480 ;
    END
  END lcl_tx_data[40]
  PIN lcl_tx_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 28.032 44.010 28.056 ;
    END
  END lcl_tx_data[41]
  PIN lcl_tx_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 28.608 44.010 28.632 ;
    END
  END lcl_tx_data[42]
  PIN lcl_tx_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 29.184 44.010 29.208 ;
    END
  END lcl_tx_data[43]
  PIN lcl_tx_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 29.760 44.010 29.784 ;
    END
  END lcl_tx_data[44]
  PIN lcl_tx_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 30.336 44.010 30.360 ;
    END
  END lcl_tx_data[45]
  PIN lcl_tx_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 30.912 44.010 30.936 ;
    END
  END lcl_tx_data[46]
  PIN lcl_tx_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 31.488 44.010 31.512 ;
    END
  END lcl_tx_data[47]
  PIN lcl_tx_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 32.064 44.010 32.088 ;
    END
  END lcl_tx_data[48]
  PIN lcl_tx_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 32.640 44.010 32.664 ;
    END
  END lcl_tx_data[49]
  PIN lcl_tx_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 33.216 44.010 33.240 ;
    END
  END lcl_tx_data[50]
  PIN lcl_tx_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 33.792 44.010 33.816 ;
    END
  END lcl_tx_data[51]
  PIN lcl_tx_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 34.368 44.010 34.392 ;
    END
  END lcl_tx_data[52]
  PIN lcl_tx_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 34.944 44.010 34.968 ;
    END
  END lcl_tx_data[53]
  PIN lcl_tx_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 35.520 44.010 35.544 ;
    END
  END lcl_tx_data[54]
  PIN lcl_tx_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 36.096 44.010 36.120 ;
    END
  END lcl_tx_data[55]
  PIN lcl_tx_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 36.672 44.010 36.696 ;
    END
  END lcl_tx_data[56]
  PIN lcl_tx_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 37.248 44.010 37.272 ;
    END
  END lcl_tx_data[57]
  PIN lcl_tx_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 37.824 44.010 37.848 ;
    END
  END lcl_tx_data[58]
  PIN lcl_tx_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 38.400 44.010 38.424 ;
    END
  END lcl_tx_data[59]
  PIN lcl_tx_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 38.976 44.010 39.000 ;
    END
  END lcl_tx_data[60]
  PIN lcl_tx_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 39.552 44.010 39.576 ;
    END
  END lcl_tx_data[61]
  PIN lcl_tx_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 40.128 44.010 40.152 ;
    END
  END lcl_tx_data[62]
  PIN lcl_tx_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 40.704 44.010 40.728 ;
    END
  END lcl_tx_data[63]
  PIN lcl_tx_credit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 41.280 44.010 41.304 ;
    END
  END lcl_tx_credit[0]
  PIN lcl_tx_credit[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 41.856 44.010 41.880 ;
    END
  END lcl_tx_credit[1]
  PIN lcl_link_up
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 43.818 42.432 44.010 42.456 ;
    END
  END lcl_link_up
  PIN bump_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.824 0.000 1.848 0.192 ;
    END
  END bump_tx_valid
  PIN bump_tx_vc
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.400 0.000 2.424 0.192 ;
    END
  END bump_tx_vc
  PIN bump_tx_type[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.976 0.000 3.000 0.192 ;
    END
  END bump_tx_type[0]
  PIN bump_tx_type[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.552 0.000 3.576 0.192 ;
    END
  END bump_tx_type[1]
  PIN bump_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.128 0.000 4.152 0.192 ;
    END
  END bump_tx_data[0]
  PIN bump_tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.704 0.000 4.728 0.192 ;
    END
  END bump_tx_data[1]
  PIN bump_tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.280 0.000 5.304 0.192 ;
    END
  END bump_tx_data[2]
  PIN bump_tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.856 0.000 5.880 0.192 ;
    END
  END bump_tx_data[3]
  PIN bump_tx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.432 0.000 6.456 0.192 ;
    END
  END bump_tx_data[4]
  PIN bump_tx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.008 0.000 7.032 0.192 ;
    END
  END bump_tx_data[5]
  PIN bump_tx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.584 0.000 7.608 0.192 ;
    END
  END bump_tx_data[6]
  PIN bump_tx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.160 0.000 8.184 0.192 ;
    END
  END bump_tx_data[7]
  PIN bump_tx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.736 0.000 8.760 0.192 ;
    END
  END bump_tx_data[8]
  PIN bump_tx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.312 0.000 9.336 0.192 ;
    END
  END bump_tx_data[9]
  PIN bump_tx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.888 0.000 9.912 0.192 ;
    END
  END bump_tx_data[10]
  PIN bump_tx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.464 0.000 10.488 0.192 ;
    END
  END bump_tx_data[11]
  PIN bump_tx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.040 0.000 11.064 0.192 ;
    END
  END bump_tx_data[12]
  PIN bump_tx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.616 0.000 11.640 0.192 ;
    END
  END bump_tx_data[13]
  PIN bump_tx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.192 0.000 12.216 0.192 ;
    END
  END bump_tx_data[14]
  PIN bump_tx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.768 0.000 12.792 0.192 ;
    END
  END bump_tx_data[15]
  PIN bump_tx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.344 0.000 13.368 0.192 ;
    END
  END bump_tx_data[16]
  PIN bump_tx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.920 0.000 13.944 0.192 ;
    END
  END bump_tx_data[17]
  PIN bump_tx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.496 0.000 14.520 0.192 ;
    END
  END bump_tx_data[18]
  PIN bump_tx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.072 0.000 15.096 0.192 ;
    END
  END bump_tx_data[19]
  PIN bump_tx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.648 0.000 15.672 0.192 ;
    END
  END bump_tx_data[20]
  PIN bump_tx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.224 0.000 16.248 0.192 ;
    END
  END bump_tx_data[21]
  PIN bump_tx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.800 0.000 16.824 0.192 ;
    END
  END bump_tx_data[22]
  PIN bump_tx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.376 0.000 17.400 0.192 ;
    END
  END bump_tx_data[23]
  PIN bump_tx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.952 0.000 17.976 0.192 ;
    END
  END bump_tx_data[24]
  PIN bump_tx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.528 0.000 18.552 0.192 ;
    END
  END bump_tx_data[25]
  PIN bump_tx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.104 0.000 19.128 0.192 ;
    END
  END bump_tx_data[26]
  PIN bump_tx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.680 0.000 19.704 0.192 ;
    END
  END bump_tx_data[27]
  PIN bump_tx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.256 0.000 20.280 0.192 ;
    END
  END bump_tx_data[28]
  PIN bump_tx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.832 0.000 20.856 0.192 ;
    END
  END bump_tx_data[29]
  PIN bump_tx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.408 0.000 21.432 0.192 ;
    END
  END bump_tx_data[30]
  PIN bump_tx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.984 0.000 22.008 0.192 ;
    END
  END bump_tx_data[31]
  PIN bump_tx_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.560 0.000 22.584 0.192 ;
    END
  END bump_tx_data[32]
  PIN bump_tx_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.136 0.000 23.160 0.192 ;
    END
  END bump_tx_data[33]
  PIN bump_tx_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.712 0.000 23.736 0.192 ;
    END
  END bump_tx_data[34]
  PIN bump_tx_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.288 0.000 24.312 0.192 ;
    END
  END bump_tx_data[35]
  PIN bump_tx_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.864 0.000 24.888 0.192 ;
    END
  END bump_tx_data[36]
  PIN bump_tx_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.440 0.000 25.464 0.192 ;
    END
  END bump_tx_data[37]
  PIN bump_tx_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.016 0.000 26.040 0.192 ;
    END
  END bump_tx_data[38]
  PIN bump_tx_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.592 0.000 26.616 0.192 ;
    END
  END bump_tx_data[39]
  PIN bump_tx_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.168 0.000 27.192 0.192 ;
    END
  END bump_tx_data[40]
  PIN bump_tx_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.744 0.000 27.768 0.192 ;
    END
  END bump_tx_data[41]
  PIN bump_tx_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.320 0.000 28.344 0.192 ;
    END
  END bump_tx_data[42]
  PIN bump_tx_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.896 0.000 28.920 0.192 ;
    END
  END bump_tx_data[43]
  PIN bump_tx_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.472 0.000 29.496 0.192 ;
    END
  END bump_tx_data[44]
  PIN bump_tx_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.048 0.000 30.072 0.192 ;
    END
  END bump_tx_data[45]
  PIN bump_tx_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.624 0.000 30.648 0.192 ;
    END
  END bump_tx_data[46]
  PIN bump_tx_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.200 0.000 31.224 0.192 ;
    END
  END bump_tx_data[47]
  PIN bump_tx_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.776 0.000 31.800 0.192 ;
    END
  END bump_tx_data[48]
  PIN bump_tx_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.352 0.000 32.376 0.192 ;
    END
  END bump_tx_data[49]
  PIN bump_tx_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.928 0.000 32.952 0.192 ;
    END
  END bump_tx_data[50]
  PIN bump_tx_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.504 0.000 33.528 0.192 ;
    END
  END bump_tx_data[51]
  PIN bump_tx_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.080 0.000 34.104 0.192 ;
    END
  END bump_tx_data[52]
  PIN bump_tx_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.656 0.000 34.680 0.192 ;
    END
  END bump_tx_data[53]
  PIN bump_tx_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.232 0.000 35.256 0.192 ;
    END
  END bump_tx_data[54]
  PIN bump_tx_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.808 0.000 35.832 0.192 ;
    END
  END bump_tx_data[55]
  PIN bump_tx_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.384 0.000 36.408 0.192 ;
    END
  END bump_tx_data[56]
  PIN bump_tx_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.960 0.000 36.984 0.192 ;
    END
  END bump_tx_data[57]
  PIN bump_tx_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.536 0.000 37.560 0.192 ;
    END
  END bump_tx_data[58]
  PIN bump_tx_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.112 0.000 38.136 0.192 ;
    END
  END bump_tx_data[59]
  PIN bump_tx_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.688 0.000 38.712 0.192 ;
    END
  END bump_tx_data[60]
  PIN bump_tx_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.264 0.000 39.288 0.192 ;
    END
  END bump_tx_data[61]
  PIN bump_tx_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.840 0.000 39.864 0.192 ;
    END
  END bump_tx_data[62]
  PIN bump_tx_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.416 0.000 40.440 0.192 ;
    END
  END bump_tx_data[63]
  PIN bump_tx_credit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.992 0.000 41.016 0.192 ;
    END
  END bump_tx_credit[0]
  PIN bump_tx_credit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.568 0.000 41.592 0.192 ;
    END
  END bump_tx_credit[1]
  PIN bump_link_up
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.144 0.000 42.168 0.192 ;
    END
  END bump_link_up
  PIN bump_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.112 0.192 2.136 ;
    END
  END bump_rx_valid
  PIN bump_rx_vc
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.688 0.192 2.712 ;
    END
  END bump_rx_vc
  PIN bump_rx_type[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.264 0.192 3.288 ;
    END
  END bump_rx_type[0]
  PIN bump_rx_type[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.840 0.192 3.864 ;
    END
  END bump_rx_type[1]
  PIN bump_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.416 0.192 4.440 ;
    END
  END bump_rx_data[0]
  PIN bump_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.992 0.192 5.016 ;
    END
  END bump_rx_data[1]
  PIN bump_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.568 0.192 5.592 ;
    END
  END bump_rx_data[2]
  PIN bump_rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.144 0.192 6.168 ;
    END
  END bump_rx_data[3]
  PIN bump_rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.720 0.192 6.744 ;
    END
  END bump_rx_data[4]
  PIN bump_rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.296 0.192 7.320 ;
    END
  END bump_rx_data[5]
  PIN bump_rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.872 0.192 7.896 ;
    END
  END bump_rx_data[6]
  PIN bump_rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.448 0.192 8.472 ;
    END
  END bump_rx_data[7]
  PIN bump_rx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.024 0.192 9.048 ;
    END
  END bump_rx_data[8]
  PIN bump_rx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.600 0.192 9.624 ;
    END
  END bump_rx_data[9]
  PIN bump_rx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.176 0.192 10.200 ;
    END
  END bump_rx_data[10]
  PIN bump_rx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.752 0.192 10.776 ;
    END
  END bump_rx_data[11]
  PIN bump_rx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.328 0.192 11.352 ;
    END
  END bump_rx_data[12]
  PIN bump_rx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.904 0.192 11.928 ;
    END
  END bump_rx_data[13]
  PIN bump_rx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.480 0.192 12.504 ;
    END
  END bump_rx_data[14]
  PIN bump_rx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.056 0.192 13.080 ;
    END
  END bump_rx_data[15]
  PIN bump_rx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.632 0.192 13.656 ;
    END
  END bump_rx_data[16]
  PIN bump_rx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.208 0.192 14.232 ;
    END
  END bump_rx_data[17]
  PIN bump_rx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.784 0.192 14.808 ;
    END
  END bump_rx_data[18]
  PIN bump_rx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.360 0.192 15.384 ;
    END
  END bump_rx_data[19]
  PIN bump_rx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.936 0.192 15.960 ;
    END
  END bump_rx_data[20]
  PIN bump_rx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.512 0.192 16.536 ;
    END
  END bump_rx_data[21]
  PIN bump_rx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.088 0.192 17.112 ;
    END
  END bump_rx_data[22]
  PIN bump_rx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.664 0.192 17.688 ;
    END
  END bump_rx_data[23]
  PIN bump_rx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.240 0.192 18.264 ;
    END
  END bump_rx_data[24]
  PIN bump_rx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.816 0.192 18.840 ;
    END
  END bump_rx_data[25]
  PIN bump_rx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.392 0.192 19.416 ;
    END
  END bump_rx_data[26]
  PIN bump_rx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.968 0.192 19.992 ;
    END
  END bump_rx_data[27]
  PIN bump_rx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.544 0.192 20.568 ;
    END
  END bump_rx_data[28]
  PIN bump_rx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.120 0.192 21.144 ;
    END
  END bump_rx_data[29]
  PIN bump_rx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.696 0.192 21.720 ;
    END
  END bump_rx_data[30]
  PIN bump_rx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.272 0.192 22.296 ;
    END
  END bump_rx_data[31]
  PIN bump_rx_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.848 0.192 22.872 ;
    END
  END bump_rx_data[32]
  PIN bump_rx_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.424 0.192 23.448 ;
    END
  END bump_rx_data[33]
  PIN bump_rx_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.000 0.192 24.024 ;
    END
  END bump_rx_data[34]
  PIN bump_rx_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.576 0.192 24.600 ;
    END
  END bump_rx_data[35]
  PIN bump_rx_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.152 0.192 25.176 ;
    END
  END bump_rx_data[36]
  PIN bump_rx_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.728 0.192 25.752 ;
    END
  END bump_rx_data[37]
  PIN bump_rx_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.304 0.192 26.328 ;
    END
  END bump_rx_data[38]
  PIN bump_rx_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.880 0.192 26.904 ;
    END
  END bump_rx_data[39]
  PIN bump_rx_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 27.456 0.192 27.480 ;
    END
  END bump_rx_data[40]
  PIN bump_rx_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 28.032 0.192 28.056 ;
    END
  END bump_rx_data[41]
  PIN bump_rx_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 28.608 0.192 28.632 ;
    END
  END bump_rx_data[42]
  PIN bump_rx_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 29.184 0.192 29.208 ;
    END
  END bump_rx_data[43]
  PIN bump_rx_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 29.760 0.192 29.784 ;
    END
  END bump_rx_data[44]
  PIN bump_rx_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 30.336 0.192 30.360 ;
    END
  END bump_rx_data[45]
  PIN bump_rx_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 30.912 0.192 30.936 ;
    END
  END bump_rx_data[46]
  PIN bump_rx_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 31.488 0.192 31.512 ;
    END
  END bump_rx_data[47]
  PIN bump_rx_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 32.064 0.192 32.088 ;
    END
  END bump_rx_data[48]
  PIN bump_rx_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 32.640 0.192 32.664 ;
    END
  END bump_rx_data[49]
  PIN bump_rx_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 33.216 0.192 33.240 ;
    END
  END bump_rx_data[50]
  PIN bump_rx_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 33.792 0.192 33.816 ;
    END
  END bump_rx_data[51]
  PIN bump_rx_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 34.368 0.192 34.392 ;
    END
  END bump_rx_data[52]
  PIN bump_rx_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 34.944 0.192 34.968 ;
    END
  END bump_rx_data[53]
  PIN bump_rx_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 35.520 0.192 35.544 ;
    END
  END bump_rx_data[54]
  PIN bump_rx_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 36.096 0.192 36.120 ;
    END
  END bump_rx_data[55]
  PIN bump_rx_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 36.672 0.192 36.696 ;
    END
  END bump_rx_data[56]
  PIN bump_rx_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 37.248 0.192 37.272 ;
    END
  END bump_rx_data[57]
  PIN bump_rx_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 37.824 0.192 37.848 ;
    END
  END bump_rx_data[58]
  PIN bump_rx_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 38.400 0.192 38.424 ;
    END
  END bump_rx_data[59]
  PIN bump_rx_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 38.976 0.192 39.000 ;
    END
  END bump_rx_data[60]
  PIN bump_rx_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 39.552 0.192 39.576 ;
    END
  END bump_rx_data[61]
  PIN bump_rx_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 40.128 0.192 40.152 ;
    END
  END bump_rx_data[62]
  PIN bump_rx_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 40.704 0.192 40.728 ;
    END
  END bump_rx_data[63]
  PIN bump_rx_credit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 41.280 0.192 41.304 ;
    END
  END bump_rx_credit[0]
  PIN bump_rx_credit[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 41.856 0.192 41.880 ;
    END
  END bump_rx_credit[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 0.936 44.010 1.224 ;
        RECT 0.000 5.256 44.010 5.544 ;
        RECT 0.000 9.576 44.010 9.864 ;
        RECT 0.000 13.896 44.010 14.184 ;
        RECT 0.000 18.216 44.010 18.504 ;
        RECT 0.000 22.536 44.010 22.824 ;
        RECT 0.000 26.856 44.010 27.144 ;
        RECT 0.000 31.176 44.010 31.464 ;
        RECT 0.000 35.496 44.010 35.784 ;
        RECT 0.000 39.816 44.010 40.104 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.096 44.010 3.384 ;
        RECT 0.000 7.416 44.010 7.704 ;
        RECT 0.000 11.736 44.010 12.024 ;
        RECT 0.000 16.056 44.010 16.344 ;
        RECT 0.000 20.376 44.010 20.664 ;
        RECT 0.000 24.696 44.010 24.984 ;
        RECT 0.000 29.016 44.010 29.304 ;
        RECT 0.000 33.336 44.010 33.624 ;
        RECT 0.000 37.656 44.010 37.944 ;
        RECT 0.000 41.976 44.010 42.264 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 44.010 44.010 ;
    LAYER M2 ;
      RECT 0.000 0.000 44.010 44.010 ;
    LAYER M3 ;
      RECT 0.000 0.000 44.010 44.010 ;
    LAYER M4 ;
      RECT 0.000 0.000 44.010 44.010 ;
    LAYER M5 ;
      RECT 0.000 0.000 44.010 44.010 ;
    LAYER M6 ;
      RECT 0.000 0.000 44.010 44.010 ;
  END
END d2d_phy

END LIBRARY
