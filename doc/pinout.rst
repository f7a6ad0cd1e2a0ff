.. Written by make pinout-table (scripts/pinout_page.py) from the pinout view of run eco4-1. Do not edit.

:orphan:

Funchal-SDE pinout
==================

These are the 80 pads of run ``eco4-1``'s final database, in ring order, clockwise from the
south end of the west side. The offset is the bond pad centre's distance from the die's west edge on
the north and south sides, and from its south edge on the west and east sides. x and y give the bond
pad centre from the die's south-west corner. The same table is in ``pinout.csv``.

.. image:: pinout.png
   :width: 600

==== ===== =========== ======== ======== ============ ========= =================== ==================
Ring Side  Offset (um) x (um)   y (um)   Net          Direction Cell                Instance
==== ===== =========== ======== ======== ============ ========= =================== ==================
1    west  377.000     105.000  377.000  pix_data[0]  input     sg13g2_IOPadIn      u_pad_w_pix_data0
2    west  490.000     105.000  490.000  pix_data[1]  input     sg13g2_IOPadIn      u_pad_w_pix_data1
3    west  603.000     105.000  603.000  pix_data[2]  input     sg13g2_IOPadIn      u_pad_w_pix_data2
4    west  716.000     105.000  716.000  pix_data[3]  input     sg13g2_IOPadIn      u_pad_w_pix_data3
5    west  829.000     105.000  829.000  IOVDD        power     sg13g2_IOPadIOVdd   u_pad_w_iovdd
6    west  942.000     105.000  942.000  pix_data[4]  input     sg13g2_IOPadIn      u_pad_w_pix_data4
7    west  1056.000    105.000  1056.000 pix_data[5]  input     sg13g2_IOPadIn      u_pad_w_pix_data5
8    west  1169.000    105.000  1169.000 pix_data[6]  input     sg13g2_IOPadIn      u_pad_w_pix_data6
9    west  1282.000    105.000  1282.000 pix_data[7]  input     sg13g2_IOPadIn      u_pad_w_pix_data7
10   west  1395.000    105.000  1395.000 pix_data[8]  input     sg13g2_IOPadIn      u_pad_w_pix_data8
11   west  1508.000    105.000  1508.000 VDD          power     sg13g2_IOPadVdd     u_pad_w_vdd
12   west  1622.000    105.000  1622.000 VSS          ground    sg13g2_IOPadVss     u_pad_w_vss
13   west  1735.000    105.000  1735.000 pix_data[9]  input     sg13g2_IOPadIn      u_pad_w_pix_data9
14   west  1848.000    105.000  1848.000 pix_data[10] input     sg13g2_IOPadIn      u_pad_w_pix_data10
15   west  1961.000    105.000  1961.000 pix_data[11] input     sg13g2_IOPadIn      u_pad_w_pix_data11
16   west  2074.000    105.000  2074.000 pix_data[12] input     sg13g2_IOPadIn      u_pad_w_pix_data12
17   west  2188.000    105.000  2188.000 pix_data[13] input     sg13g2_IOPadIn      u_pad_w_pix_data13
18   west  2301.000    105.000  2301.000 IOVSS        ground    sg13g2_IOPadIOVss   u_pad_w_iovss
19   west  2414.000    105.000  2414.000 pix_data[14] input     sg13g2_IOPadIn      u_pad_w_pix_data14
20   west  2527.000    105.000  2527.000 pix_data[15] input     sg13g2_IOPadIn      u_pad_w_pix_data15
21   west  2640.000    105.000  2640.000 pix_lval     input     sg13g2_IOPadIn      u_pad_w_pix_lval
22   west  2753.000    105.000  2753.000 pix_dval     input     sg13g2_IOPadIn      u_pad_w_pix_dval
23   north 374.000     374.000  3025.000 pix_clk      input     sg13g2_IOPadIn      u_pad_n_pix_clk
24   north 482.000     482.000  3025.000 pix_data[16] input     sg13g2_IOPadIn      u_pad_n_pix_data16
25   north 591.000     591.000  3025.000 pix_data[17] input     sg13g2_IOPadIn      u_pad_n_pix_data17
26   north 699.000     699.000  3025.000 pix_data[18] input     sg13g2_IOPadIn      u_pad_n_pix_data18
27   north 807.000     807.000  3025.000 IOVDD        power     sg13g2_IOPadIOVdd   u_pad_n_iovdd
28   north 915.000     915.000  3025.000 pix_data[19] input     sg13g2_IOPadIn      u_pad_n_pix_data19
29   north 1024.000    1024.000 3025.000 pix_data[20] input     sg13g2_IOPadIn      u_pad_n_pix_data20
30   north 1132.000    1132.000 3025.000 VDD          power     sg13g2_IOPadVdd     u_pad_vdd5
31   north 1240.000    1240.000 3025.000 VSS          ground    sg13g2_IOPadVss     u_pad_vss5
32   north 1348.000    1348.000 3025.000 pix_data[21] input     sg13g2_IOPadIn      u_pad_n_pix_data21
33   north 1457.000    1457.000 3025.000 pix_data[22] input     sg13g2_IOPadIn      u_pad_n_pix_data22
34   north 1565.000    1565.000 3025.000 VDD          power     sg13g2_IOPadVdd     u_pad_n_vdd
35   north 1673.000    1673.000 3025.000 VSS          ground    sg13g2_IOPadVss     u_pad_n_vss
36   north 1782.000    1782.000 3025.000 pix_data[23] input     sg13g2_IOPadIn      u_pad_n_pix_data23
37   north 1890.000    1890.000 3025.000 pix_data[24] input     sg13g2_IOPadIn      u_pad_n_pix_data24
38   north 1998.000    1998.000 3025.000 pix_data[25] input     sg13g2_IOPadIn      u_pad_n_pix_data25
39   north 2106.000    2106.000 3025.000 pix_data[26] input     sg13g2_IOPadIn      u_pad_n_pix_data26
40   north 2215.000    2215.000 3025.000 IOVSS        ground    sg13g2_IOPadIOVss   u_pad_n_iovss
41   north 2323.000    2323.000 3025.000 pix_data[27] input     sg13g2_IOPadIn      u_pad_n_pix_data27
42   north 2431.000    2431.000 3025.000 pix_data[28] input     sg13g2_IOPadIn      u_pad_n_pix_data28
43   north 2539.000    2539.000 3025.000 pix_data[29] input     sg13g2_IOPadIn      u_pad_n_pix_data29
44   north 2648.000    2648.000 3025.000 pix_data[30] input     sg13g2_IOPadIn      u_pad_n_pix_data30
45   north 2756.000    2756.000 3025.000 pix_data[31] input     sg13g2_IOPadIn      u_pad_n_pix_data31
46   east  2741.000    3025.000 2741.000 dec_data[7]  output    sg13g2_IOPadOut16mA u_pad_e_dec_data7
47   east  2602.000    3025.000 2602.000 dec_data[6]  output    sg13g2_IOPadOut16mA u_pad_e_dec_data6
48   east  2464.000    3025.000 2464.000 dec_data[5]  output    sg13g2_IOPadOut16mA u_pad_e_dec_data5
49   east  2326.000    3025.000 2326.000 IOVSS        ground    sg13g2_IOPadIOVss   u_pad_e_iovss
50   east  2188.000    3025.000 2188.000 dec_data[4]  output    sg13g2_IOPadOut16mA u_pad_e_dec_data4
51   east  2049.000    3025.000 2049.000 dec_valid    output    sg13g2_IOPadOut16mA u_pad_e_dec_valid
52   east  1911.000    3025.000 1911.000 dec_clk      output    sg13g2_IOPadOut16mA u_pad_e_dec_clk
53   east  1772.000    3025.000 1772.000 dec_data[3]  output    sg13g2_IOPadOut16mA u_pad_e_dec_data3
54   east  1634.000    3025.000 1634.000 VSS          ground    sg13g2_IOPadVss     u_pad_e_vss
55   east  1496.000    3025.000 1496.000 VDD          power     sg13g2_IOPadVdd     u_pad_e_vdd
56   east  1358.000    3025.000 1358.000 dec_data[2]  output    sg13g2_IOPadOut16mA u_pad_e_dec_data2
57   east  1219.000    3025.000 1219.000 dec_data[1]  output    sg13g2_IOPadOut16mA u_pad_e_dec_data1
58   east  1081.000    3025.000 1081.000 dec_data[0]  output    sg13g2_IOPadOut16mA u_pad_e_dec_data0
59   east  942.000     3025.000 942.000  spi_miso     output    sg13g2_IOPadOut16mA u_pad_e_spi_miso
60   east  804.000     3025.000 804.000  IOVDD        power     sg13g2_IOPadIOVdd   u_pad_e_iovdd
61   east  666.000     3025.000 666.000  spi_mosi     input     sg13g2_IOPadIn      u_pad_e_spi_mosi
62   east  528.000     3025.000 528.000  spi_cs_n     input     sg13g2_IOPadIn      u_pad_e_spi_cs_n
63   east  389.000     3025.000 389.000  spi_sclk     input     sg13g2_IOPadIn      u_pad_e_spi_sclk
64   south 2737.000    2737.000 105.000  scan_out[3]  output    sg13g2_IOPadOut16mA u_pad_s_scan_out3
65   south 2590.000    2590.000 105.000  scan_out[2]  output    sg13g2_IOPadOut16mA u_pad_s_scan_out2
66   south 2444.000    2444.000 105.000  scan_out[1]  output    sg13g2_IOPadOut16mA u_pad_s_scan_out1
67   south 2297.000    2297.000 105.000  scan_out[0]  output    sg13g2_IOPadOut16mA u_pad_s_scan_out0
68   south 2151.000    2151.000 105.000  bist_fail    output    sg13g2_IOPadOut16mA u_pad_s_bist_fail
69   south 2004.000    2004.000 105.000  bist_done    output    sg13g2_IOPadOut16mA u_pad_s_bist_done
70   south 1858.000    1858.000 105.000  bist_en      input     sg13g2_IOPadIn      u_pad_s_bist_en
71   south 1711.000    1711.000 105.000  rst_n        input     sg13g2_IOPadIn      u_pad_s_rst_n
72   south 1565.000    1565.000 105.000  VSS          ground    sg13g2_IOPadVss     u_pad_s_vss
73   south 1419.000    1419.000 105.000  VDD          power     sg13g2_IOPadVdd     u_pad_s_vdd
74   south 1272.000    1272.000 105.000  clk          input     sg13g2_IOPadIn      u_pad_s_clk
75   south 1126.000    1126.000 105.000  test_mode    input     sg13g2_IOPadIn      u_pad_s_test_mode
76   south 979.000     979.000  105.000  scan_en      input     sg13g2_IOPadIn      u_pad_s_scan_en
77   south 833.000     833.000  105.000  scan_in[3]   input     sg13g2_IOPadIn      u_pad_s_scan_in3
78   south 686.000     686.000  105.000  scan_in[2]   input     sg13g2_IOPadIn      u_pad_s_scan_in2
79   south 540.000     540.000  105.000  scan_in[1]   input     sg13g2_IOPadIn      u_pad_s_scan_in1
80   south 393.000     393.000  105.000  scan_in[0]   input     sg13g2_IOPadIn      u_pad_s_scan_in0
==== ===== =========== ======== ======== ============ ========= =================== ==================
