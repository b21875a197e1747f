Excerpt of run signoff-8, written by scripts/signoff_excerpt.py from the sign-off command's reports

Startpoint: u_regs.min_gap[8]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: u_regs.min_gap[9]$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: min

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock core_clk (rise edge)
                              0.0000    0.0000   clock source latency
     1    2.3450    0.0081    0.0020    0.0020 ^ core_clk (in)
     1   15.4365    0.0090    0.0146    0.0166 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
     4   37.0834    0.0222    0.0283    0.0449 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
     4   23.6279    0.0182    0.0290    0.0739 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     5   14.8001    0.0112    0.0182    0.0920 ^ clkbuf_3_2_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
     2    4.7125    0.0087    0.0207    0.1127 ^ clkbuf_5_19_0_core_clk/Y (BUFx8_ASAP7_75t_L)
     9    9.6111    0.0125    0.0132    0.1259 ^ clkbuf_6_23__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
    19   10.4292    0.0198    0.0221    0.1480 ^ clkbuf_leaf_194_core_clk/Y (BUFx4_ASAP7_75t_L)
                    0.0200    0.0011    0.1491 ^ u_regs.min_gap[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     2    2.7113    0.0215    0.0348    0.1839 v u_regs.min_gap[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    0.0215    0.0006    0.1844 v u_regs.min_gap[9]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                        0.1844   data arrival time

                              0.0000    0.0000   clock core_clk (rise edge)
                              0.0000    0.0000   clock source latency
     1    2.9068    0.0089    0.0027    0.0027 ^ core_clk (in)
     1   16.0573    0.0090    0.0169    0.0196 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
     4   38.8946    0.0232    0.0330    0.0525 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
     4   26.0464    0.0196    0.0337    0.0862 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     5   15.5164    0.0116    0.0214    0.1076 ^ clkbuf_3_2_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
     1    1.7278    0.0077    0.0258    0.1333 ^ clkbuf_5_20_0_core_clk/Y (BUFx4_ASAP7_75t_L)
     7    8.6953    0.0116    0.0139    0.1472 ^ clkbuf_6_24__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
    23   16.0918    0.0277    0.0286    0.1758 ^ clkbuf_leaf_199_core_clk/Y (BUFx4_ASAP7_75t_L)
                    0.0280    0.0018    0.1775 ^ u_regs.min_gap[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.1855   clock uncertainty
                             -0.0155    0.1700   clock reconvergence pessimism
                              0.0065    0.1766   library hold time
                                        0.1766   data required time
-------------------------------------------------------------------------------------
                                        0.1766   data required time
                                       -0.1844   data arrival time
-------------------------------------------------------------------------------------
                                        0.0079   slack (MET)
