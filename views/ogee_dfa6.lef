# written by make views
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ogee_dfa6
  FOREIGN ogee_dfa6 0 0 ;
  CLASS BLOCK ;
  SIZE 2324.7 BY 1549.8 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  23.32 0 23.72 0.84 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  35.32 0 35.72 0.84 ;
    END
  END core_rst_n
  PIN fabric_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 747.5 2324.7 747.7 ;
    END
  END fabric_clk
  PIN fabric_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 775.22 2324.7 775.42 ;
    END
  END fabric_rst_n
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 789.5 2324.7 789.7 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 779.42 2324.7 779.62 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 772.7 2324.7 772.9 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 771.86 2324.7 772.06 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 776.06 2324.7 776.26 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 790.34 2324.7 790.54 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 770.18 2324.7 770.38 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 797.9 2324.7 798.1 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 776.9 2324.7 777.1 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 768.5 2324.7 768.7 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 791.18 2324.7 791.38 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 766.82 2324.7 767.02 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 777.74 2324.7 777.94 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 773.54 2324.7 773.74 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 801.26 2324.7 801.46 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 792.02 2324.7 792.22 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 778.58 2324.7 778.78 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 763.46 2324.7 763.66 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 765.14 2324.7 765.34 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 761.78 2324.7 761.98 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 792.86 2324.7 793.06 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 760.94 2324.7 761.14 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 798.74 2324.7 798.94 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 759.26 2324.7 759.46 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 780.26 2324.7 780.46 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 758.42 2324.7 758.62 ;
    END
  END m_axis_tdata[32]
  PIN m_axis_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 793.7 2324.7 793.9 ;
    END
  END m_axis_tdata[33]
  PIN m_axis_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 760.1 2324.7 760.3 ;
    END
  END m_axis_tdata[34]
  PIN m_axis_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 781.1 2324.7 781.3 ;
    END
  END m_axis_tdata[35]
  PIN m_axis_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 769.34 2324.7 769.54 ;
    END
  END m_axis_tdata[36]
  PIN m_axis_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 755.06 2324.7 755.26 ;
    END
  END m_axis_tdata[37]
  PIN m_axis_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 757.58 2324.7 757.78 ;
    END
  END m_axis_tdata[38]
  PIN m_axis_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 781.94 2324.7 782.14 ;
    END
  END m_axis_tdata[39]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 754.22 2324.7 754.42 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 794.54 2324.7 794.74 ;
    END
  END m_axis_tdata[40]
  PIN m_axis_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 753.38 2324.7 753.58 ;
    END
  END m_axis_tdata[41]
  PIN m_axis_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 782.78 2324.7 782.98 ;
    END
  END m_axis_tdata[42]
  PIN m_axis_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 764.3 2324.7 764.5 ;
    END
  END m_axis_tdata[43]
  PIN m_axis_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 752.54 2324.7 752.74 ;
    END
  END m_axis_tdata[44]
  PIN m_axis_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 767.66 2324.7 767.86 ;
    END
  END m_axis_tdata[45]
  PIN m_axis_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 783.62 2324.7 783.82 ;
    END
  END m_axis_tdata[46]
  PIN m_axis_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 751.7 2324.7 751.9 ;
    END
  END m_axis_tdata[47]
  PIN m_axis_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 799.58 2324.7 799.78 ;
    END
  END m_axis_tdata[48]
  PIN m_axis_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 795.38 2324.7 795.58 ;
    END
  END m_axis_tdata[49]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 784.46 2324.7 784.66 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 774.38 2324.7 774.58 ;
    END
  END m_axis_tdata[50]
  PIN m_axis_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 788.66 2324.7 788.86 ;
    END
  END m_axis_tdata[51]
  PIN m_axis_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 750.86 2324.7 751.06 ;
    END
  END m_axis_tdata[52]
  PIN m_axis_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 785.3 2324.7 785.5 ;
    END
  END m_axis_tdata[53]
  PIN m_axis_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 756.74 2324.7 756.94 ;
    END
  END m_axis_tdata[54]
  PIN m_axis_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 749.18 2324.7 749.38 ;
    END
  END m_axis_tdata[55]
  PIN m_axis_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 755.9 2324.7 756.1 ;
    END
  END m_axis_tdata[56]
  PIN m_axis_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 786.14 2324.7 786.34 ;
    END
  END m_axis_tdata[57]
  PIN m_axis_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 765.98 2324.7 766.18 ;
    END
  END m_axis_tdata[58]
  PIN m_axis_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 748.34 2324.7 748.54 ;
    END
  END m_axis_tdata[59]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 796.22 2324.7 796.42 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 786.98 2324.7 787.18 ;
    END
  END m_axis_tdata[60]
  PIN m_axis_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 746.66 2324.7 746.86 ;
    END
  END m_axis_tdata[61]
  PIN m_axis_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 800.42 2324.7 800.62 ;
    END
  END m_axis_tdata[62]
  PIN m_axis_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 802.94 2324.7 803.14 ;
    END
  END m_axis_tdata[63]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 787.82 2324.7 788.02 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 771.02 2324.7 771.22 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 750.02 2324.7 750.22 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 762.62 2324.7 762.82 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 802.1 2324.7 802.3 ;
    END
  END m_axis_tready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2323.98 797.06 2324.7 797.26 ;
    END
  END m_axis_tvalid
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 808.82 0.72 809.02 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 757.58 0.72 757.78 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 775.22 0.72 775.42 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 769.34 0.72 769.54 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 776.9 0.72 777.1 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 777.74 0.72 777.94 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 756.74 0.72 756.94 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 754.22 0.72 754.42 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 779.42 0.72 779.62 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 747.5 0.72 747.7 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 772.7 0.72 772.9 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 755.9 0.72 756.1 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 781.94 0.72 782.14 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 782.78 0.72 782.98 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 771.86 0.72 772.06 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 783.62 0.72 783.82 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 755.06 0.72 755.26 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 766.82 0.72 767.02 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 771.02 0.72 771.22 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 786.14 0.72 786.34 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 786.98 0.72 787.18 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 743.3 0.72 743.5 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 770.18 0.72 770.38 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 746.66 0.72 746.86 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 789.5 0.72 789.7 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 790.34 0.72 790.54 ;
    END
  END s_axis_tdata[32]
  PIN s_axis_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 753.38 0.72 753.58 ;
    END
  END s_axis_tdata[33]
  PIN s_axis_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 773.54 0.72 773.74 ;
    END
  END s_axis_tdata[34]
  PIN s_axis_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 792.02 0.72 792.22 ;
    END
  END s_axis_tdata[35]
  PIN s_axis_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 792.86 0.72 793.06 ;
    END
  END s_axis_tdata[36]
  PIN s_axis_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 768.5 0.72 768.7 ;
    END
  END s_axis_tdata[37]
  PIN s_axis_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 788.66 0.72 788.86 ;
    END
  END s_axis_tdata[38]
  PIN s_axis_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 752.54 0.72 752.74 ;
    END
  END s_axis_tdata[39]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 741.62 0.72 741.82 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 767.66 0.72 767.86 ;
    END
  END s_axis_tdata[40]
  PIN s_axis_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 795.38 0.72 795.58 ;
    END
  END s_axis_tdata[41]
  PIN s_axis_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 745.82 0.72 746.02 ;
    END
  END s_axis_tdata[42]
  PIN s_axis_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 797.9 0.72 798.1 ;
    END
  END s_axis_tdata[43]
  PIN s_axis_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 751.7 0.72 751.9 ;
    END
  END s_axis_tdata[44]
  PIN s_axis_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 780.26 0.72 780.46 ;
    END
  END s_axis_tdata[45]
  PIN s_axis_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 794.54 0.72 794.74 ;
    END
  END s_axis_tdata[46]
  PIN s_axis_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 796.22 0.72 796.42 ;
    END
  END s_axis_tdata[47]
  PIN s_axis_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 765.98 0.72 766.18 ;
    END
  END s_axis_tdata[48]
  PIN s_axis_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 800.42 0.72 800.62 ;
    END
  END s_axis_tdata[49]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 778.58 0.72 778.78 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 787.82 0.72 788.02 ;
    END
  END s_axis_tdata[50]
  PIN s_axis_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 765.14 0.72 765.34 ;
    END
  END s_axis_tdata[51]
  PIN s_axis_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 744.98 0.72 745.18 ;
    END
  END s_axis_tdata[52]
  PIN s_axis_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 784.46 0.72 784.66 ;
    END
  END s_axis_tdata[53]
  PIN s_axis_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 802.1 0.72 802.3 ;
    END
  END s_axis_tdata[54]
  PIN s_axis_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 750.86 0.72 751.06 ;
    END
  END s_axis_tdata[55]
  PIN s_axis_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 781.1 0.72 781.3 ;
    END
  END s_axis_tdata[56]
  PIN s_axis_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 802.94 0.72 803.14 ;
    END
  END s_axis_tdata[57]
  PIN s_axis_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 801.26 0.72 801.46 ;
    END
  END s_axis_tdata[58]
  PIN s_axis_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 763.46 0.72 763.66 ;
    END
  END s_axis_tdata[59]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 793.7 0.72 793.9 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 774.38 0.72 774.58 ;
    END
  END s_axis_tdata[60]
  PIN s_axis_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 742.46 0.72 742.66 ;
    END
  END s_axis_tdata[61]
  PIN s_axis_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 762.62 0.72 762.82 ;
    END
  END s_axis_tdata[62]
  PIN s_axis_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 805.46 0.72 805.66 ;
    END
  END s_axis_tdata[63]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 804.62 0.72 804.82 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 750.02 0.72 750.22 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 761.78 0.72 761.98 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 791.18 0.72 791.38 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tdest[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 806.3 0.72 806.5 ;
    END
  END s_axis_tdest[0]
  PIN s_axis_tdest[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 785.3 0.72 785.5 ;
    END
  END s_axis_tdest[1]
  PIN s_axis_tdest[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 760.94 0.72 761.14 ;
    END
  END s_axis_tdest[2]
  PIN s_axis_tdest[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 807.14 0.72 807.34 ;
    END
  END s_axis_tdest[3]
  PIN s_axis_tdest[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 807.98 0.72 808.18 ;
    END
  END s_axis_tdest[4]
  PIN s_axis_tkeep[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 798.74 0.72 798.94 ;
    END
  END s_axis_tkeep[0]
  PIN s_axis_tkeep[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 760.1 0.72 760.3 ;
    END
  END s_axis_tkeep[1]
  PIN s_axis_tkeep[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 749.18 0.72 749.38 ;
    END
  END s_axis_tkeep[2]
  PIN s_axis_tkeep[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 797.06 0.72 797.26 ;
    END
  END s_axis_tkeep[3]
  PIN s_axis_tkeep[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 776.06 0.72 776.26 ;
    END
  END s_axis_tkeep[4]
  PIN s_axis_tkeep[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 759.26 0.72 759.46 ;
    END
  END s_axis_tkeep[5]
  PIN s_axis_tkeep[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 799.58 0.72 799.78 ;
    END
  END s_axis_tkeep[6]
  PIN s_axis_tkeep[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 744.14 0.72 744.34 ;
    END
  END s_axis_tkeep[7]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 803.78 0.72 803.98 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 758.42 0.72 758.62 ;
    END
  END s_axis_tready
  PIN s_axis_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 764.3 0.72 764.5 ;
    END
  END s_axis_tuser
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 748.34 0.72 748.54 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  934.94 0 935.14 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  613.34 0 613.54 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  614.3 0 614.5 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  615.26 0 615.46 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  616.22 0 616.42 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  617.18 0 617.38 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  618.14 0 618.34 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  619.1 0 619.3 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  620.06 0 620.26 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  943.58 0 943.78 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  942.62 0 942.82 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  941.66 0 941.86 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  940.7 0 940.9 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  939.74 0 939.94 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  938.78 0 938.98 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  937.82 0 938.02 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  936.86 0 937.06 0.72 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  935.9 0 936.1 0.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1923.25 1539.8 1935.25 1549.8 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1923.25 0 1935.25 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1148.35 1539.8 1160.35 1549.8 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1148.35 0 1160.35 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  373.45 1539.8 385.45 1549.8 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  373.45 0 385.45 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1939.25 1539.8 1951.25 1549.8 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1939.25 0 1951.25 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1164.35 1539.8 1176.35 1549.8 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1164.35 0 1176.35 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  389.45 1539.8 401.45 1549.8 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  389.45 0 401.45 10 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2324.7 1549.8 ;
    LAYER Metal2 ;
     RECT  0 0 23.32 0.84 ;
     RECT  23.72 0 35.32 0.84 ;
     RECT  35.72 0 613.34 0.72 ;
     RECT  613.54 0 614.3 0.72 ;
     RECT  614.5 0 615.26 0.72 ;
     RECT  615.46 0 616.22 0.72 ;
     RECT  616.42 0 617.18 0.72 ;
     RECT  617.38 0 618.14 0.72 ;
     RECT  618.34 0 619.1 0.72 ;
     RECT  619.3 0 620.06 0.72 ;
     RECT  620.26 0 934.94 0.72 ;
     RECT  935.14 0 935.9 0.72 ;
     RECT  936.1 0 936.86 0.72 ;
     RECT  937.06 0 937.82 0.72 ;
     RECT  938.02 0 938.78 0.72 ;
     RECT  938.98 0 939.74 0.72 ;
     RECT  939.94 0 940.7 0.72 ;
     RECT  940.9 0 941.66 0.72 ;
     RECT  941.86 0 942.62 0.72 ;
     RECT  942.82 0 943.58 0.72 ;
     RECT  943.78 0 2324.7 0.72 ;
     RECT  35.72 0.72 2324.7 0.84 ;
     RECT  0 0.84 2324.7 1549.8 ;
    LAYER Metal3 ;
     RECT  0 0 0.72 741.62 ;
     RECT  0.72 0 2323.98 1549.8 ;
     RECT  2323.98 0 2324.7 746.66 ;
     RECT  0 741.82 0.72 742.46 ;
     RECT  0 742.66 0.72 743.3 ;
     RECT  0 743.5 0.72 744.14 ;
     RECT  0 744.34 0.72 744.98 ;
     RECT  0 745.18 0.72 745.82 ;
     RECT  0 746.02 0.72 746.66 ;
     RECT  0 746.86 0.72 747.5 ;
     RECT  2323.98 746.86 2324.7 747.5 ;
     RECT  0 747.7 0.72 748.34 ;
     RECT  2323.98 747.7 2324.7 748.34 ;
     RECT  0 748.54 0.72 749.18 ;
     RECT  2323.98 748.54 2324.7 749.18 ;
     RECT  0 749.38 0.72 750.02 ;
     RECT  2323.98 749.38 2324.7 750.02 ;
     RECT  0 750.22 0.72 750.86 ;
     RECT  2323.98 750.22 2324.7 750.86 ;
     RECT  0 751.06 0.72 751.7 ;
     RECT  2323.98 751.06 2324.7 751.7 ;
     RECT  0 751.9 0.72 752.54 ;
     RECT  2323.98 751.9 2324.7 752.54 ;
     RECT  0 752.74 0.72 753.38 ;
     RECT  2323.98 752.74 2324.7 753.38 ;
     RECT  0 753.58 0.72 754.22 ;
     RECT  2323.98 753.58 2324.7 754.22 ;
     RECT  0 754.42 0.72 755.06 ;
     RECT  2323.98 754.42 2324.7 755.06 ;
     RECT  0 755.26 0.72 755.9 ;
     RECT  2323.98 755.26 2324.7 755.9 ;
     RECT  0 756.1 0.72 756.74 ;
     RECT  2323.98 756.1 2324.7 756.74 ;
     RECT  0 756.94 0.72 757.58 ;
     RECT  2323.98 756.94 2324.7 757.58 ;
     RECT  0 757.78 0.72 758.42 ;
     RECT  2323.98 757.78 2324.7 758.42 ;
     RECT  0 758.62 0.72 759.26 ;
     RECT  2323.98 758.62 2324.7 759.26 ;
     RECT  0 759.46 0.72 760.1 ;
     RECT  2323.98 759.46 2324.7 760.1 ;
     RECT  0 760.3 0.72 760.94 ;
     RECT  2323.98 760.3 2324.7 760.94 ;
     RECT  0 761.14 0.72 761.78 ;
     RECT  2323.98 761.14 2324.7 761.78 ;
     RECT  0 761.98 0.72 762.62 ;
     RECT  2323.98 761.98 2324.7 762.62 ;
     RECT  0 762.82 0.72 763.46 ;
     RECT  2323.98 762.82 2324.7 763.46 ;
     RECT  0 763.66 0.72 764.3 ;
     RECT  2323.98 763.66 2324.7 764.3 ;
     RECT  0 764.5 0.72 765.14 ;
     RECT  2323.98 764.5 2324.7 765.14 ;
     RECT  0 765.34 0.72 765.98 ;
     RECT  2323.98 765.34 2324.7 765.98 ;
     RECT  0 766.18 0.72 766.82 ;
     RECT  2323.98 766.18 2324.7 766.82 ;
     RECT  0 767.02 0.72 767.66 ;
     RECT  2323.98 767.02 2324.7 767.66 ;
     RECT  0 767.86 0.72 768.5 ;
     RECT  2323.98 767.86 2324.7 768.5 ;
     RECT  0 768.7 0.72 769.34 ;
     RECT  2323.98 768.7 2324.7 769.34 ;
     RECT  0 769.54 0.72 770.18 ;
     RECT  2323.98 769.54 2324.7 770.18 ;
     RECT  0 770.38 0.72 771.02 ;
     RECT  2323.98 770.38 2324.7 771.02 ;
     RECT  0 771.22 0.72 771.86 ;
     RECT  2323.98 771.22 2324.7 771.86 ;
     RECT  0 772.06 0.72 772.7 ;
     RECT  2323.98 772.06 2324.7 772.7 ;
     RECT  0 772.9 0.72 773.54 ;
     RECT  2323.98 772.9 2324.7 773.54 ;
     RECT  0 773.74 0.72 774.38 ;
     RECT  2323.98 773.74 2324.7 774.38 ;
     RECT  0 774.58 0.72 775.22 ;
     RECT  2323.98 774.58 2324.7 775.22 ;
     RECT  0 775.42 0.72 776.06 ;
     RECT  2323.98 775.42 2324.7 776.06 ;
     RECT  0 776.26 0.72 776.9 ;
     RECT  2323.98 776.26 2324.7 776.9 ;
     RECT  0 777.1 0.72 777.74 ;
     RECT  2323.98 777.1 2324.7 777.74 ;
     RECT  0 777.94 0.72 778.58 ;
     RECT  2323.98 777.94 2324.7 778.58 ;
     RECT  0 778.78 0.72 779.42 ;
     RECT  2323.98 778.78 2324.7 779.42 ;
     RECT  0 779.62 0.72 780.26 ;
     RECT  2323.98 779.62 2324.7 780.26 ;
     RECT  0 780.46 0.72 781.1 ;
     RECT  2323.98 780.46 2324.7 781.1 ;
     RECT  0 781.3 0.72 781.94 ;
     RECT  2323.98 781.3 2324.7 781.94 ;
     RECT  0 782.14 0.72 782.78 ;
     RECT  2323.98 782.14 2324.7 782.78 ;
     RECT  0 782.98 0.72 783.62 ;
     RECT  2323.98 782.98 2324.7 783.62 ;
     RECT  0 783.82 0.72 784.46 ;
     RECT  2323.98 783.82 2324.7 784.46 ;
     RECT  0 784.66 0.72 785.3 ;
     RECT  2323.98 784.66 2324.7 785.3 ;
     RECT  0 785.5 0.72 786.14 ;
     RECT  2323.98 785.5 2324.7 786.14 ;
     RECT  0 786.34 0.72 786.98 ;
     RECT  2323.98 786.34 2324.7 786.98 ;
     RECT  0 787.18 0.72 787.82 ;
     RECT  2323.98 787.18 2324.7 787.82 ;
     RECT  0 788.02 0.72 788.66 ;
     RECT  2323.98 788.02 2324.7 788.66 ;
     RECT  0 788.86 0.72 789.5 ;
     RECT  2323.98 788.86 2324.7 789.5 ;
     RECT  0 789.7 0.72 790.34 ;
     RECT  2323.98 789.7 2324.7 790.34 ;
     RECT  0 790.54 0.72 791.18 ;
     RECT  2323.98 790.54 2324.7 791.18 ;
     RECT  0 791.38 0.72 792.02 ;
     RECT  2323.98 791.38 2324.7 792.02 ;
     RECT  0 792.22 0.72 792.86 ;
     RECT  2323.98 792.22 2324.7 792.86 ;
     RECT  0 793.06 0.72 793.7 ;
     RECT  2323.98 793.06 2324.7 793.7 ;
     RECT  0 793.9 0.72 794.54 ;
     RECT  2323.98 793.9 2324.7 794.54 ;
     RECT  0 794.74 0.72 795.38 ;
     RECT  2323.98 794.74 2324.7 795.38 ;
     RECT  0 795.58 0.72 796.22 ;
     RECT  2323.98 795.58 2324.7 796.22 ;
     RECT  0 796.42 0.72 797.06 ;
     RECT  2323.98 796.42 2324.7 797.06 ;
     RECT  0 797.26 0.72 797.9 ;
     RECT  2323.98 797.26 2324.7 797.9 ;
     RECT  0 798.1 0.72 798.74 ;
     RECT  2323.98 798.1 2324.7 798.74 ;
     RECT  0 798.94 0.72 799.58 ;
     RECT  2323.98 798.94 2324.7 799.58 ;
     RECT  0 799.78 0.72 800.42 ;
     RECT  2323.98 799.78 2324.7 800.42 ;
     RECT  0 800.62 0.72 801.26 ;
     RECT  2323.98 800.62 2324.7 801.26 ;
     RECT  0 801.46 0.72 802.1 ;
     RECT  2323.98 801.46 2324.7 802.1 ;
     RECT  0 802.3 0.72 802.94 ;
     RECT  2323.98 802.3 2324.7 802.94 ;
     RECT  0 803.14 0.72 803.78 ;
     RECT  2323.98 803.14 2324.7 1549.8 ;
     RECT  0 803.98 0.72 804.62 ;
     RECT  0 804.82 0.72 805.46 ;
     RECT  0 805.66 0.72 806.3 ;
     RECT  0 806.5 0.72 807.14 ;
     RECT  0 807.34 0.72 807.98 ;
     RECT  0 808.18 0.72 808.82 ;
     RECT  0 809.02 0.72 1549.8 ;
    LAYER Metal4 ;
     RECT  0 0 2324.7 1549.8 ;
    LAYER Metal5 ;
     RECT  0 0 2324.7 1549.8 ;
    LAYER TopMetal1 ;
     RECT  0 0 373.45 10 ;
     RECT  385.45 0 389.45 10 ;
     RECT  401.45 0 1148.35 10 ;
     RECT  1160.35 0 1164.35 10 ;
     RECT  1176.35 0 1923.25 10 ;
     RECT  1935.25 0 1939.25 10 ;
     RECT  1951.25 0 2324.7 10 ;
     RECT  0 10 2324.7 1539.8 ;
     RECT  0 1539.8 373.45 1549.8 ;
     RECT  385.45 1539.8 389.45 1549.8 ;
     RECT  401.45 1539.8 1148.35 1549.8 ;
     RECT  1160.35 1539.8 1164.35 1549.8 ;
     RECT  1176.35 1539.8 1923.25 1549.8 ;
     RECT  1935.25 1539.8 1939.25 1549.8 ;
     RECT  1951.25 1539.8 2324.7 1549.8 ;
  END
END ogee_dfa6
END LIBRARY
