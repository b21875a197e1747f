Excerpt of run signoff-8, written by scripts/signoff_excerpt.py from the sign-off command's reports

Startpoint: u_redirect.entry_live[5]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: u_regs.ack_rdata[3]$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock core_clk (rise edge)
                              0.0000    0.0000   clock source latency
     1    2.4518    0.0160    0.0044    0.0044 ^ core_clk (in)
     1   15.6013    0.0170    0.0300    0.0345 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
     4   37.2994    0.0418    0.0511    0.0856 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
     4   25.9106    0.0314    0.0440    0.1296 ^ clkbuf_2_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
     8   24.8502    0.0343    0.0407    0.1703 ^ clkbuf_leaf_2_core_clk/Y (BUFx12f_ASAP7_75t_L)
     1    1.2185    0.0135    0.0424    0.2127 ^ clkbuf_5_22_0_core_clk/Y (BUFx4_ASAP7_75t_L)
     8    8.2244    0.0216    0.0264    0.2392 ^ clkbuf_6_26__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
    17   10.5352    0.0397    0.0475    0.2867 ^ clkbuf_leaf_215_core_clk/Y (BUFx4_ASAP7_75t_L)
                    0.0397    0.0006    0.2873 ^ u_redirect.entry_live[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     4    4.7365    0.0703    0.0980    0.3853 ^ u_redirect.entry_live[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    10   10.6736    0.0425    0.0311    0.4164 v rebuffer3597/Y (INVx4_ASAP7_75t_L)
     1    2.4552    0.0849    0.0548    0.4712 ^ _077750_/CON (FAx1_ASAP7_75t_L)
     1    0.6572    0.0380    0.0236    0.4948 v _077750_/SN (FAx1_ASAP7_75t_L)
     1    2.7540    0.0153    0.0339    0.5287 v rebuffer5791/Y (BUFx3_ASAP7_75t_L)
     1    1.8427    0.0782    0.0430    0.5717 ^ _095373_/CON (FAx1_ASAP7_75t_L)
     1    0.6587    0.0452    0.0231    0.5948 v _095373_/SN (FAx1_ASAP7_75t_L)
     1    1.1611    0.0249    0.0179    0.6128 ^ rebuffer13460/Y (INVx1_ASAP7_75t_SL)
     1    2.1547    0.0157    0.0132    0.6260 v rebuffer13461/Y (INVx2_ASAP7_75t_L)
     1    0.6381    0.0452    0.0274    0.6534 ^ _095379_/CON (FAx1_ASAP7_75t_L)
     1    1.7635    0.0254    0.0168    0.6702 v _095380_/Y (INVx1_ASAP7_75t_SL)
     1    1.4836    0.0635    0.0542    0.7244 ^ _095392_/SN (FAx1_ASAP7_75t_SL)
     1    1.5732    0.0501    0.0396    0.7639 v _095394_/CON (FAx1_ASAP7_75t_L)
     1    1.5031    0.0672    0.0459    0.8098 ^ _101502_/CON (FAx1_ASAP7_75t_L)
     1    0.8602    0.0447    0.0655    0.8753 v _101506_/SN (FAx1_ASAP7_75t_L)
     2    1.6600    0.0296    0.0213    0.8966 ^ _101507_/Y (INVx1_ASAP7_75t_SL)
     3    4.2035    0.0433    0.0271    0.9237 v _101508_/Y (NOR2x1_ASAP7_75t_SL)
     1    2.9545    0.0313    0.0672    0.9909 v _101510_/Y (OA332x2_ASAP7_75t_L)
     1    1.2226    0.0204    0.0426    1.0335 v _101528_/Y (AO32x1_ASAP7_75t_L)
     1    0.5859    0.0326    0.0160    1.0495 ^ _101529_/Y (OAI22x1_ASAP7_75t_L)
     1    0.6555    0.0109    0.0291    1.0786 ^ eco22266/Y (OR2x2_ASAP7_75t_L)
                    0.0109    0.0001    1.0786 ^ u_regs.ack_rdata[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        1.0786   data arrival time

                              0.9090    0.9090   clock core_clk (rise edge)
                              0.0000    0.9090   clock source latency
     1    1.8839    0.0144    0.0031    0.9121 ^ core_clk (in)
     1   14.9902    0.0168    0.0252    0.9373 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
     4   35.3455    0.0399    0.0428    0.9801 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
     4   21.8890    0.0325    0.0433    1.0234 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     5   14.3154    0.0208    0.0300    1.0535 ^ clkbuf_3_2_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
     1    1.2210    0.0131    0.0338    1.0873 ^ clkbuf_5_20_0_core_clk/Y (BUFx4_ASAP7_75t_L)
     7    7.2097    0.0197    0.0216    1.1089 ^ clkbuf_6_24__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
    18    8.7391    0.0343    0.0381    1.1469 ^ clkbuf_leaf_201_core_clk/Y (BUFx4_ASAP7_75t_L)
                    0.0344    0.0005    1.1475 ^ u_regs.ack_rdata[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0270    1.1205   clock uncertainty
                              0.0145    1.1350   clock reconvergence pessimism
                             -0.0220    1.1130   library setup time
                                        1.1130   data required time
-------------------------------------------------------------------------------------
                                        1.1130   data required time
                                       -1.0786   data arrival time
-------------------------------------------------------------------------------------
                                        0.0343   slack (MET)
