.. ===========================================================================
.. worst_paths_third_pass.rst : worst sign-off paths of the third pass
.. ===========================================================================

=========================================
Worst sign-off paths of the third pass
=========================================

The worst setup and hold path of each level in mode ``func``, from the
reports of ``make chan-signoff`` and ``make top-signoff`` on the layouts
built at commit 822ff8e, are excerpted below. Launch clock lines are left
out, and long data paths are cut in the middle. Times in ns, loads in fF.

1. Partition setup, slow corner, mode func
==========================================

.. code-block:: text

   Startpoint: u_bank_even/m_select$_DFF_PN0_
   Endpoint: u_bank_even/u_mem0/u_macro
                       0.0476    0.0028    1.4318 ^ u_bank_even/m_select$_DFF_PN0_/CLK (sg13g2_sdfrbpq_
        7  107.5589    0.6795    0.8042    2.2360 ^ u_bank_even/m_select$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8   96.5249    0.3138    0.5600    2.7959 ^ u_bank_even/place5452/X (sg13g2_buf_2)
        8   58.0155    0.3727    0.4678    3.2638 ^ u_bank_even/place5451/X (sg13g2_buf_1)
        8   48.8163    0.3150    0.4364    3.7002 ^ u_bank_even/place5450/X (sg13g2_buf_1)
      ...
        1    4.1047    0.1078    0.1282    6.7113 v u_bank_even/_1912_/Y (sg13g2_o21ai_1)
        2   17.8612    0.1614    0.1769    6.8882 ^ u_bank_even/_1913_/Y (sg13g2_nand3b_1)
        3   29.3629    0.4362    0.4407    7.3289 v u_bank_even/_1915_/Y (sg13g2_nand3_1)
        2  328.8838    2.1310    1.7173    9.0462 ^ u_bank_even/_2029_/Y (sg13g2_a21oi_2)
        2  233.2076    0.4025    1.1398   10.1860 ^ u_bank_even/u_mem0/place4539/X (sg13g2_buf_4)
        1    7.9309    0.0618    0.4225   10.6085 ^ u_bank_even/u_mem0/wire6272/X (sg13g2_buf_4)
                       0.0824    0.0005   10.6090 ^ u_bank_even/u_mem0/u_macro/A_DIN[13] (RM_IHPSG13_2P
                                          10.6090   data arrival time
                                           0.0106   slack (MET)

2. Partition hold, fast corner, mode func
=========================================

.. code-block:: text

   Startpoint: u_bank_even/m_weight[6]$_DFF_PN0_
   Endpoint: u_bank_even/u_mem1/u_macro
                       0.0204    0.0021    0.5496 ^ u_bank_even/m_weight[6]$_DFF_PN0_/CLK (sg13g2_sdfrb
        6   30.6609    0.0730    0.1689    0.7185 v u_bank_even/m_weight[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq
        2    8.3635    0.0580    0.0687    0.7872 ^ u_bank_even/_1563_/Y (sg13g2_nor2_1)
        2   12.5333    0.0359    0.0458    0.8330 v u_bank_even/_1565_/Y (sg13g2_nor2b_1)
        1    8.4352    0.0569    0.0700    0.9031 ^ u_bank_even/_1764_/X (sg13g2_xor2_1)
        2   13.1975    0.0389    0.0500    0.9531 v u_bank_even/_1765_/Y (sg13g2_nand2_2)
        3   22.9279    0.0739    0.0696    1.0227 ^ u_bank_even/_1944_/Y (sg13g2_nand3_1)
        1   10.4813    0.0505    0.0749    1.0975 v u_bank_even/_2000_/Y (sg13g2_a21oi_1)
                       0.0673    0.0009    1.0984 v u_bank_even/u_mem1/u_macro/A_DIN[6] (RM_IHPSG13_2P_
                                           1.0984   data arrival time
                                           0.0717   slack (MET)

3. Top setup, slow corner, mode func
====================================

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_merger/queue_tail[44]$_DFFE_PN0P_
                       0.0410    0.0023    2.7593 ^ u_tracker/previous[7]$_DFFE_PN0P_/CLK (sg13g2_sdfrb
                                 4.3000    7.0593 ^ input external delay
        1   31.2007    0.0715    0.0432    7.1025 ^ m_axis_tready (in)
        2   12.9888    0.0951    0.1645    7.2670 ^ input512/X (sg13g2_buf_1)
        1    4.1267    0.1864    0.0876    7.3546 v u_merger/_2176_/Y (sg13g2_nor2_1)
      ...
        8   77.9709    0.0804    0.1771    9.5119 ^ u_merger/place4167/X (sg13g2_buf_8)
        3   10.2225    0.0314    0.1459    9.6578 ^ u_merger/place4164/X (sg13g2_buf_8)
        8   38.5372    0.2512    0.2602    9.9180 ^ u_merger/fanout6214/X (sg13g2_buf_1)
        1    6.2817    0.0611    0.2040   10.1220 ^ u_merger/place4162/X (sg13g2_buf_1)
        1    5.0790    0.0720    0.0747   10.1967 v u_merger/_2768_/Y (sg13g2_nand2_2)
        1    3.2953    0.1041    0.0739   10.2706 ^ u_merger/_2769_/Y (sg13g2_o21ai_1)
                       0.1041    0.0001   10.2707 ^ u_merger/queue_tail[44]$_DFFE_PN0P_/D (sg13g2_sdfrb
                                          10.2707   data arrival time
                                           0.3314   slack (MET)

4. Top hold, fast corner, mode func
===================================

.. code-block:: text

   Startpoint: u_mapper/offset_entry[11]$_DFF_PN0_
   Endpoint: u_mapper/entry[0]$_DFF_PN0_
                       0.0166    0.0018    1.0508 ^ u_mapper/offset_entry[11]$_DFF_PN0_/CLK (sg13g2_sdf
        2    8.3186    0.0298    0.1300    1.1808 v u_mapper/offset_entry[11]$_DFF_PN0_/Q (sg13g2_sdfrb
                       0.0298    0.0005    1.1812 v u_mapper/entry[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           1.1812   data arrival time
                                           0.0791   slack (MET)

