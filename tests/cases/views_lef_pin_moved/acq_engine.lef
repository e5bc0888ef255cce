VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acq_engine
  FOREIGN acq_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 2478.72 BY 1558.62 ;
  PIN clk_acq
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1239.26 1557.62 1239.46 1558.62 ;
    END
  END clk_acq
  PIN clk_smp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 733.22 1 733.42 ;
    END
  END clk_smp
  PIN rst_acq_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 692.9 2478.72 693.1 ;
    END
  END rst_acq_n
  PIN rst_smp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 735.74 1 735.94 ;
    END
  END rst_smp_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 740.26 1 740.46 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 763.46 1 763.66 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 765.98 1 766.18 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 768.5 1 768.7 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 771.02 1 771.22 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 773.54 1 773.74 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 776.06 1 776.26 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 778.58 1 778.78 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 781.1 1 781.3 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 783.62 1 783.82 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 786.14 1 786.34 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 740.78 1 740.98 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 788.66 1 788.86 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 791.18 1 791.38 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 793.7 1 793.9 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 796.22 1 796.42 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 798.74 1 798.94 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 801.26 1 801.46 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 803.78 1 803.98 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 806.3 1 806.5 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 808.82 1 809.02 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 811.34 1 811.54 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 743.3 1 743.5 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 813.86 1 814.06 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 816.38 1 816.58 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 745.82 1 746.02 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 748.34 1 748.54 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 750.86 1 751.06 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 753.38 1 753.58 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 755.9 1 756.1 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 758.42 1 758.62 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 760.94 1 761.14 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 818.9 1 819.1 ;
    END
  END s_axis_tready
  PIN s_axis_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 821.42 1 821.62 ;
    END
  END s_axis_tuser
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 823.94 1 824.14 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1074.62 0 1074.82 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1084.22 0 1084.42 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1089.02 0 1089.22 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1093.82 0 1094.02 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1098.62 0 1098.82 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1103.42 0 1103.62 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1108.22 0 1108.42 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1113.02 0 1113.22 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1117.82 0 1118.02 1 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1079.42 0 1079.62 1 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1122.62 0 1122.82 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1127.42 0 1127.62 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1132.22 0 1132.42 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1137.02 0 1137.22 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1141.82 0 1142.02 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1146.62 0 1146.82 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1151.42 0 1151.62 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1156.22 0 1156.42 1 ;
    END
  END scan_out[7]
  PIN seq_cfg_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 695.42 2478.72 695.62 ;
    END
  END seq_cfg_data[0]
  PIN seq_cfg_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 720.62 2478.72 720.82 ;
    END
  END seq_cfg_data[10]
  PIN seq_cfg_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 723.14 2478.72 723.34 ;
    END
  END seq_cfg_data[11]
  PIN seq_cfg_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 725.66 2478.72 725.86 ;
    END
  END seq_cfg_data[12]
  PIN seq_cfg_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 728.18 2478.72 728.38 ;
    END
  END seq_cfg_data[13]
  PIN seq_cfg_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 730.7 2478.72 730.9 ;
    END
  END seq_cfg_data[14]
  PIN seq_cfg_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 733.22 2478.72 733.42 ;
    END
  END seq_cfg_data[15]
  PIN seq_cfg_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 735.74 2478.72 735.94 ;
    END
  END seq_cfg_data[16]
  PIN seq_cfg_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 738.26 2478.72 738.46 ;
    END
  END seq_cfg_data[17]
  PIN seq_cfg_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 740.78 2478.72 740.98 ;
    END
  END seq_cfg_data[18]
  PIN seq_cfg_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 743.3 2478.72 743.5 ;
    END
  END seq_cfg_data[19]
  PIN seq_cfg_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 697.94 2478.72 698.14 ;
    END
  END seq_cfg_data[1]
  PIN seq_cfg_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 745.82 2478.72 746.02 ;
    END
  END seq_cfg_data[20]
  PIN seq_cfg_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 748.34 2478.72 748.54 ;
    END
  END seq_cfg_data[21]
  PIN seq_cfg_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 750.86 2478.72 751.06 ;
    END
  END seq_cfg_data[22]
  PIN seq_cfg_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 753.38 2478.72 753.58 ;
    END
  END seq_cfg_data[23]
  PIN seq_cfg_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 755.9 2478.72 756.1 ;
    END
  END seq_cfg_data[24]
  PIN seq_cfg_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 758.42 2478.72 758.62 ;
    END
  END seq_cfg_data[25]
  PIN seq_cfg_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 760.94 2478.72 761.14 ;
    END
  END seq_cfg_data[26]
  PIN seq_cfg_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 763.46 2478.72 763.66 ;
    END
  END seq_cfg_data[27]
  PIN seq_cfg_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 765.98 2478.72 766.18 ;
    END
  END seq_cfg_data[28]
  PIN seq_cfg_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 768.5 2478.72 768.7 ;
    END
  END seq_cfg_data[29]
  PIN seq_cfg_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 700.46 2478.72 700.66 ;
    END
  END seq_cfg_data[2]
  PIN seq_cfg_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 771.02 2478.72 771.22 ;
    END
  END seq_cfg_data[30]
  PIN seq_cfg_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 773.54 2478.72 773.74 ;
    END
  END seq_cfg_data[31]
  PIN seq_cfg_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 702.98 2478.72 703.18 ;
    END
  END seq_cfg_data[3]
  PIN seq_cfg_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 705.5 2478.72 705.7 ;
    END
  END seq_cfg_data[4]
  PIN seq_cfg_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 708.02 2478.72 708.22 ;
    END
  END seq_cfg_data[5]
  PIN seq_cfg_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 710.54 2478.72 710.74 ;
    END
  END seq_cfg_data[6]
  PIN seq_cfg_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 713.06 2478.72 713.26 ;
    END
  END seq_cfg_data[7]
  PIN seq_cfg_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 715.58 2478.72 715.78 ;
    END
  END seq_cfg_data[8]
  PIN seq_cfg_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 718.1 2478.72 718.3 ;
    END
  END seq_cfg_data[9]
  PIN seq_cfg_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 776.06 2478.72 776.26 ;
    END
  END seq_cfg_ready
  PIN seq_cfg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2477.72 778.58 2478.72 778.78 ;
    END
  END seq_cfg_valid
  PIN seq_res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 781.1 2478.72 781.3 ;
    END
  END seq_res_data[0]
  PIN seq_res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 806.3 2478.72 806.5 ;
    END
  END seq_res_data[10]
  PIN seq_res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 808.82 2478.72 809.02 ;
    END
  END seq_res_data[11]
  PIN seq_res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 811.34 2478.72 811.54 ;
    END
  END seq_res_data[12]
  PIN seq_res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 813.86 2478.72 814.06 ;
    END
  END seq_res_data[13]
  PIN seq_res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 816.38 2478.72 816.58 ;
    END
  END seq_res_data[14]
  PIN seq_res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 818.9 2478.72 819.1 ;
    END
  END seq_res_data[15]
  PIN seq_res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 821.42 2478.72 821.62 ;
    END
  END seq_res_data[16]
  PIN seq_res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 823.94 2478.72 824.14 ;
    END
  END seq_res_data[17]
  PIN seq_res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 826.46 2478.72 826.66 ;
    END
  END seq_res_data[18]
  PIN seq_res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 828.98 2478.72 829.18 ;
    END
  END seq_res_data[19]
  PIN seq_res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 783.62 2478.72 783.82 ;
    END
  END seq_res_data[1]
  PIN seq_res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 831.5 2478.72 831.7 ;
    END
  END seq_res_data[20]
  PIN seq_res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 834.02 2478.72 834.22 ;
    END
  END seq_res_data[21]
  PIN seq_res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 836.54 2478.72 836.74 ;
    END
  END seq_res_data[22]
  PIN seq_res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 839.06 2478.72 839.26 ;
    END
  END seq_res_data[23]
  PIN seq_res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 841.58 2478.72 841.78 ;
    END
  END seq_res_data[24]
  PIN seq_res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 844.1 2478.72 844.3 ;
    END
  END seq_res_data[25]
  PIN seq_res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 846.62 2478.72 846.82 ;
    END
  END seq_res_data[26]
  PIN seq_res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 849.14 2478.72 849.34 ;
    END
  END seq_res_data[27]
  PIN seq_res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 851.66 2478.72 851.86 ;
    END
  END seq_res_data[28]
  PIN seq_res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 854.18 2478.72 854.38 ;
    END
  END seq_res_data[29]
  PIN seq_res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 786.14 2478.72 786.34 ;
    END
  END seq_res_data[2]
  PIN seq_res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 856.7 2478.72 856.9 ;
    END
  END seq_res_data[30]
  PIN seq_res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 859.22 2478.72 859.42 ;
    END
  END seq_res_data[31]
  PIN seq_res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 788.66 2478.72 788.86 ;
    END
  END seq_res_data[3]
  PIN seq_res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 791.18 2478.72 791.38 ;
    END
  END seq_res_data[4]
  PIN seq_res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 793.7 2478.72 793.9 ;
    END
  END seq_res_data[5]
  PIN seq_res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 796.22 2478.72 796.42 ;
    END
  END seq_res_data[6]
  PIN seq_res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 798.74 2478.72 798.94 ;
    END
  END seq_res_data[7]
  PIN seq_res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 801.26 2478.72 801.46 ;
    END
  END seq_res_data[8]
  PIN seq_res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 803.78 2478.72 803.98 ;
    END
  END seq_res_data[9]
  PIN seq_res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 861.74 2478.72 861.94 ;
    END
  END seq_res_ready
  PIN seq_res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2477.72 864.26 2478.72 864.46 ;
    END
  END seq_res_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  21.68 10.71 25.68 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  97.28 10.71 101.28 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  172.88 10.71 176.88 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  248.48 10.71 252.48 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  324.08 10.71 328.08 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  399.68 10.71 403.68 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  475.28 10.71 479.28 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  550.88 10.71 554.88 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  626.48 10.71 630.48 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  702.08 10.71 706.08 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  777.68 10.71 781.68 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  853.28 10.71 857.28 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  928.88 10.71 932.88 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1004.48 10.71 1008.48 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1080.08 10.71 1084.08 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1155.68 10.71 1159.68 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1231.28 10.71 1235.28 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1306.88 10.71 1310.88 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1382.48 10.71 1386.48 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1458.08 10.71 1462.08 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1533.68 10.71 1537.68 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1609.28 10.71 1613.28 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1684.88 10.71 1688.88 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1760.48 10.71 1764.48 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1836.08 10.71 1840.08 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1911.68 10.71 1915.68 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1987.28 10.71 1991.28 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2062.88 10.71 2066.88 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2138.48 10.71 2142.48 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2214.08 10.71 2218.08 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2289.68 10.71 2293.68 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2365.28 10.71 2369.28 1546.65 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2440.88 10.71 2444.88 1546.65 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  59.48 11.12 63.48 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  135.08 11.12 139.08 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  210.68 11.12 214.68 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  286.28 11.12 290.28 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  361.88 11.12 365.88 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  437.48 11.12 441.48 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  513.08 11.12 517.08 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  588.68 11.12 592.68 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  664.28 11.12 668.28 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  739.88 11.12 743.88 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  815.48 11.12 819.48 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  891.08 11.12 895.08 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  966.68 11.12 970.68 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1042.28 11.12 1046.28 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1117.88 11.12 1121.88 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1193.48 11.12 1197.48 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1269.08 11.12 1273.08 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1344.68 11.12 1348.68 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1420.28 11.12 1424.28 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1495.88 11.12 1499.88 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1571.48 11.12 1575.48 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1647.08 11.12 1651.08 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1722.68 11.12 1726.68 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1798.28 11.12 1802.28 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1873.88 11.12 1877.88 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1949.48 11.12 1953.48 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2025.08 11.12 2029.08 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2100.68 11.12 2104.68 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2176.28 11.12 2180.28 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2251.88 11.12 2255.88 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2327.48 11.12 2331.48 1546.24 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2403.08 11.12 2407.08 1546.24 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  10.08 11.12 126.24 1546.24 ;
     RECT  126.24 11.12 314.4 1115.32 ;
     RECT  314.4 918.32 493.92 1115.32 ;
     RECT  314.4 11.12 928.88 302.62 ;
    LAYER Metal2 ;
     RECT  1091.42 0.74 1093.54 0.84 ;
     RECT  1103.9 0.74 1112.74 0.84 ;
     RECT  1074.62 0.84 1156.42 1.115 ;
     RECT  1068.375 1.115 1156.425 1.405 ;
    LAYER Metal3 ;
     RECT  0.86 734.48 0.96 735.52 ;
     RECT  0.96 733.22 6.095 824.14 ;
     RECT  6.575 323.715 10.895 323.925 ;
     RECT  5.615 640.395 10.895 640.605 ;
    LAYER Metal4 ;
     RECT  1295.42 11.195 1295.62 12.745 ;
     RECT  1080.135 11.195 1084.025 12.875 ;
     RECT  2105.18 12.875 2105.38 13.295 ;
     RECT  1948.7 14.135 1948.9 14.975 ;
    LAYER Metal5 ;
     RECT  13.295 720.2 14.255 720.4 ;
     RECT  14.255 518.18 14.735 518.38 ;
     RECT  14.255 569 14.735 569.2 ;
     RECT  13.295 770.18 14.735 770.38 ;
  END
END acq_engine
END LIBRARY
