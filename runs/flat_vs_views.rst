Flat timing against the lane views, run top-r3
==============================================

The top is timed and signed off with each lane replaced by the Liberty
view that ``flow/racc_lane/views.tcl`` writes from the routed lane, one
corner a session. On run top-r3 our flat timing (``make flat-timing``, both
netlists and each level's SPEF) failed setup at SS by 166.6 ps from
``u_sequencer/mod_qinv[26]`` into lane 6, while the top's own timing with
the lane views passed the same path with 24.0 ps to spare. The views were
wrong, by up to 239 ps on the paths into the lanes. This record gives the
comparison, the causes, the fix and the figures after it.

What was compared
-----------------

All sessions were OpenSTA (``sta``, one thread) on the frozen copy of run
top-r3 (its sign-off netlist and extracted SPEF at SS and FF) and on the
lane of run lane-r6 (netlist and SPEF from its sign-off run, views from
``build/racc_lane/views``), with the functional SDC of commit ``8d3ed6a``
that built run top-r3.

* Flat: both netlists, ``read_spef -path`` for each lane copy, as in
  ``make flat-timing``. The worst 50 setup paths at SS that enter a lane
  (one per endpoint) and the worst 20 hold paths at FF.
* Views: the top's netlist and SPEF with the lane view of the same
  corner, timed to the same lane pin with the same transition.
* Lane alone: the lane's netlist and SPEF with its own SDC as the views
  see it (no port driver), once as written and once with each pin's slew
  and the lane clock slew that the flat session shows, to split each
  difference into its parts.

In the tables, the launch clock is the arrival at the top register's clock
pin and the data time is the arrival at the lane pin, which agree between
flat and views within 0.5 ps. The capture clock by the view is the lane
pin's clock arrival plus the view's clock tree path
(``min_clock_tree_path`` for setup, 143.8 ps at SS, ``max_clock_tree_path``
for hold, 129.1 ps at FF). The flat pin arc is the lane's path from the pin
to its register, less the clock tree to that register, plus the register's
setup (or, for hold, the reverse), which is what the view's
``setup_rising`` or ``hold_rising`` value stands for. The three columns
after the slacks split the flat arc less the view's into the missing
derates, the data slew and the clock slew. The rest, 0.5 to 1.6 ps for
setup and 1.3 to 3.0 ps for hold, is the lane's own wire to its first cell.
All times are in ps.

Setup into the lanes at SS
--------------------------

.. csv-table::
   :header: "#", "path", "launch", "data at pin (slew)", "clock at lane pin, flat / view", "capture clock, flat / view", "pin arc, flat / view", "slack, flat / view", "OCV", "data slew", "clock slew", "view after fix: arc / slack", "flat, pin held at 150 ps"
   :widths: 3, 30, 6, 10, 9, 9, 9, 9, 5, 5, 5, 9, 7

   "1", "u_sequencer/mod_qinv[26] to u_lane6/mod_qinv[26]", 558.2, "1232.8 (870)", "356.1 / 355.7", "533.7 / 499.5", "207.3 / 16.2", "-166.6 / 24.0", 17.1, 187.1, -14.4, "57.9 / -39.6", -23.2
   "2", "u_operand_dist/g_partition[0].residues[5] to u_lane0/beat_ct0[5]", 704.2, "1246.1 (750)", "335.1 / 334.5", "512.2 / 478.3", "178.5 / 8.6", "-162.3 / 7.1", 17.2, 163.7, -12.4, "50.2 / -56.5", -42.3
   "3", "u_sequencer/mod_q[13] to u_lane6/mod_q[13]", 553.7, "1202.0 (1115)", "356.1 / 355.7", "531.8 / 499.5", "223.4 / -15.9", "-151.9 / 86.8", 15.2, 236.9, -14.4, "25.8 / 23.2", 41.6
   "4", "u_operand_dist/issued[1] to u_lane2/beat_valid", 701.6, "1277.8 (626)", "359.0 / 358.5", "534.8 / 502.3", "160.1 / 16.5", "-151.6 / -8.0", 16.9, 142.6, -16.3, "58.5 / -72.0", -53.0
   "5", "u_sequencer/mod_qinv[10] to u_lane6/mod_qinv[10]", 554.2, "1235.8 (673)", "356.1 / 355.7", "523.2 / 499.5", "182.9 / 30.6", "-145.2 / 6.6", 16.7, 148.6, -14.5, "72.2 / -57.0", -40.3
   "6", "u_sequencer/mod_qinv[25] to u_lane2/mod_qinv[25]", 559.1, "1265.0 (538)", "359.0 / 358.5", "526.8 / 502.3", "153.3 / 29.7", "-141.9 / -18.8", 16.5, 122.0, -16.3, "71.3 / -82.4", -63.6
   "7", "u_sequencer/mod_q[21] to u_lane3/mod_q[21]", 552.7, "1208.9 (619)", "354.7 / 354.2", "529.0 / 498.0", "203.7 / 60.6", "-140.5 / 2.2", 18.9, 138.4, -15.4, "102.5 / -61.7", -46.0
   "8", "u_sequencer/mod_qinv[18] to u_lane7/mod_qinv[18]", 558.9, "1263.5 (503)", "359.1 / 358.6", "536.4 / 502.4", "147.8 / 28.9", "-134.8 / -16.3", 17.6, 115.0, -15.1, "70.7 / -80.1", -63.5
   "9", "u_sequencer/mod_qinv[6] to u_lane6/mod_qinv[6]", 574.2, "1258.6 (462)", "356.1 / 355.7", "523.3 / 499.5", "143.2 / 32.6", "-128.4 / -18.1", 16.8, 106.9, -14.5, "74.2 / -81.8", -65.1
   "10", "u_sequencer/parity_invert to u_lane2/parity_invert", 699.6, "1294.4 (501)", "359.0 / 358.5", "537.7 / 502.3", "117.0 / -0.4", "-125.2 / -7.8", 16.2, 116.9, -16.4, "41.7 / -71.9", -52.2
   "11", "u_operand_dist/issued[1] to u_lane6/beat_valid", 701.6, "1280.4 (452)", "356.1 / 355.7", "530.0 / 499.5", "126.4 / 16.5", "-123.4 / -13.4", 16.9, 107.0, -14.4, "58.5 / -77.5", -60.4
   "12", "u_sequencer/mod_qinv[25] to u_lane6/mod_qinv[25]", 559.1, "1279.0 (323)", "356.1 / 355.7", "522.1 / 499.5", "112.8 / 29.7", "-118.4 / -35.7", 16.5, 79.6, -14.5, "71.3 / -99.3", -82.3
   "13", "u_sequencer/mod_q[21] to u_lane7/mod_q[21]", 552.7, "1216.9 (463)", "359.1 / 358.6", "533.1 / 502.4", "172.9 / 60.6", "-113.3 / -1.3", 18.9, 107.4, -15.1, "102.5 / -65.2", -49.8
   "14", "u_sequencer/mod_qinv[7] to u_lane6/mod_qinv[7]", 574.5, "1250.4 (439)", "356.1 / 355.7", "523.3 / 499.5", "135.9 / 29.8", "-112.8 / -7.2", 16.7, 102.4, -14.4, "71.5 / -70.8", -54.1
   "15", "u_sequencer/mod_qinv[13] to u_lane6/mod_qinv[13]", 553.5, "1253.9 (443)", "356.1 / 355.7", "533.7 / 499.5", "132.1 / 24.6", "-112.5 / -5.4", 17.5, 103.1, -14.4, "66.3 / -69.2", -53.2
   "16", "u_sequencer/mod_qinv[0] to u_lane6/mod_qinv[0]", 573.3, "1239.2 (464)", "356.1 / 355.7", "522.1 / 499.5", "146.7 / 35.6", "-112.4 / -1.7", 16.9, 107.4, -14.4, "77.3 / -65.4", -48.7
   "17", "u_sequencer/mod_qinv[12] to u_lane6/mod_qinv[12]", 557.1, "1243.6 (459)", "356.1 / 355.7", "522.0 / 499.5", "139.9 / 30.2", "-110.0 / -0.7", 16.5, 106.3, -14.5, "71.8 / -64.3", -47.3
   "18", "u_sequencer/mod_qinv[5] to u_lane6/mod_qinv[5]", 574.0, "1246.6 (406)", "356.1 / 355.7", "523.3 / 499.5", "135.4 / 35.7", "-108.5 / -9.2", 17.0, 95.9, -14.4, "77.4 / -73.0", -56.5
   "19", "u_sequencer/mod_qinv[1] to u_lane6/mod_qinv[1]", 573.8, "1219.0 (545)", "356.1 / 355.7", "522.9 / 499.5", "158.9 / 32.0", "-104.4 / 22.1", 16.8, 123.3, -14.4, "73.6 / -41.5", -24.8
   "20", "u_operand_dist/g_partition[0].residues[11] to u_lane0/beat_ct0[11]", 702.3, "1229.8 (518)", "335.1 / 334.5", "510.6 / 478.3", "136.5 / 12.2", "-104.0 / 19.8", 17.2, 118.0, -12.4, "53.8 / -43.8", -29.6
   "21", "u_sequencer/mod_q[26] to u_lane2/mod_q[26]", 560.1, "1194.9 (493)", "359.0 / 358.5", "534.6 / 502.3", "184.9 / 67.7", "-103.5 / 13.4", 19.1, 113.2, -16.4, "109.5 / -50.4", -34.0
   "22", "u_sequencer/mod_qinv[0] to u_lane2/mod_qinv[0]", 573.3, "1222.7 (522)", "359.0 / 358.5", "526.9 / 502.3", "156.3 / 35.6", "-102.6 / 17.6", 16.9, 118.9, -16.3, "77.3 / -46.1", -27.5
   "23", "u_sequencer/mod_q[24] to u_lane6/mod_q[24]", 558.8, "1304.4 (605)", "356.1 / 355.7", "534.8 / 499.5", "69.9 / -11.5", "-100.9 / -19.7", 16.0, 78.6, -14.5, "17.3 / -70.5", -52.5
   "24", "u_sequencer/mod_q[14] to u_lane6/mod_q[14]", 552.7, "1153.7 (1093)", "356.1 / 355.7", "533.9 / 499.5", "217.8 / -17.0", "-98.1 / 136.3", 15.3, 232.4, -14.5, "24.6 / 72.7", 90.9
   "25", "u_sequencer/mod_qinv[2] to u_lane2/mod_qinv[2]", 575.2, "1218.2 (518)", "359.0 / 358.5", "528.1 / 502.3", "150.3 / 30.4", "-92.2 / 27.2", 16.8, 118.1, -16.4, "72.1 / -36.4", -17.8
   "26", "u_sequencer/mod_qinv[2] to u_lane4/mod_qinv[2]", 575.2, "1163.6 (726)", "346.8 / 346.3", "515.8 / 490.1", "191.4 / 30.4", "-90.8 / 69.6", 16.8, 159.1, -16.3, "72.1 / 6.0", 24.6
   "27", "u_operand_dist/g_partition[6].residues[46] to u_lane6/beat_ct1[18]", 723.5, "1244.9 (478)", "356.1 / 355.7", "536.7 / 499.5", "126.5 / 12.1", "-88.0 / 26.0", 17.3, 110.1, -14.5, "53.7 / -37.6", -21.6
   "28", "u_sequencer/mod_q[25] to u_lane6/mod_q[25]", 574.7, "1284.9 (463)", "356.1 / 355.7", "533.8 / 499.5", "74.1 / -34.4", "-85.5 / 22.7", 14.7, 107.1, -14.5, "7.3 / -40.9", -22.0
   "29", "u_sequencer/mod_qinv[4] to u_lane2/mod_qinv[4]", 574.1, "1206.8 (554)", "359.0 / 358.5", "528.2 / 502.3", "154.7 / 28.1", "-85.2 / 41.0", 16.6, 125.0, -16.4, "69.7 / -22.6", -3.9
   "30", "u_sequencer/mod_q[16] to u_lane3/mod_q[16]", 557.5, "1181.9 (506)", "354.7 / 354.2", "526.4 / 498.0", "173.4 / 53.7", "-83.2 / 36.1", 18.2, 115.7, -15.4, "95.5 / -27.7", -11.4
   "31", "u_sequencer/mod_qinv[10] to u_lane2/mod_qinv[10]", 554.2, "1198.4 (564)", "359.0 / 358.5", "528.0 / 502.3", "159.5 / 30.6", "-81.5 / 46.8", 16.7, 127.1, -16.4, "72.2 / -16.8", 1.9
   "32", "u_sequencer/mod_qinv[18] to u_lane3/mod_qinv[18]", 558.9, "1205.2 (496)", "354.7 / 354.2", "532.3 / 498.0", "146.2 / 28.9", "-79.3 / 37.6", 17.6, 113.8, -15.4, "70.7 / -26.2", -9.3
   "33", "u_sequencer/mod_qinv[5] to u_lane2/mod_qinv[5]", 574.0, "1186.9 (582)", "359.0 / 358.5", "528.1 / 502.3", "168.5 / 35.7", "-79.0 / 53.3", 17.0, 130.8, -16.3, "77.4 / -10.4", 8.0
   "34", "u_sequencer/mod_qinv[4] to u_lane6/mod_qinv[4]", 574.1, "1221.8 (412)", "356.1 / 355.7", "523.4 / 499.5", "128.7 / 28.1", "-77.1 / 23.2", 16.6, 97.1, -14.5, "69.7 / -40.4", -23.6
   "35", "u_sequencer/mod_qinv[9] to u_lane6/mod_qinv[9]", 553.9, "1214.9 (439)", "356.1 / 355.7", "523.3 / 499.5", "135.0 / 29.0", "-76.4 / 29.2", 16.7, 102.5, -14.5, "70.6 / -34.4", -17.6
   "36", "u_sequencer/mod_qinv[16] to u_lane7/mod_qinv[16]", 558.2, "1203.5 (494)", "359.1 / 358.6", "525.8 / 502.4", "148.3 / 32.1", "-75.4 / 40.4", 16.6, 113.3, -15.1, "73.7 / -23.2", -5.7
   "37", "u_drain/drain_addr[7] to u_lane6/drain_addr[7]", 513.7, "1146.1 (599)", "356.1 / 355.7", "533.5 / 499.5", "202.3 / 62.0", "-75.0 / 64.9", 19.3, 134.1, -14.5, "103.6 / 1.3", 15.4
   "38", "u_sequencer/mod_q[16] to u_lane7/mod_q[16]", 557.5, "1208.7 (347)", "359.1 / 358.6", "530.5 / 502.4", "142.3 / 53.7", "-74.5 / 13.7", 18.2, 84.2, -15.1, "95.5 / -50.1", -34.1
   "39", "u_sequencer/mod_qinv[24] to u_lane6/mod_qinv[24]", 559.8, "1216.7 (415)", "356.1 / 355.7", "532.4 / 499.5", "127.8 / 26.0", "-71.0 / 30.4", 17.4, 97.5, -14.4, "67.8 / -33.3", -17.2
   "40", "u_sequencer/mod_qinv[2] to u_lane6/mod_qinv[2]", 575.2, "1223.0 (355)", "356.1 / 355.7", "523.3 / 499.5", "120.0 / 30.4", "-69.5 / 19.6", 16.8, 85.8, -14.5, "72.1 / -44.1", -27.3
   "41", "u_sequencer/mod_qinv[3] to u_lane6/mod_qinv[3]", 574.1, "1211.7 (409)", "356.1 / 355.7", "523.4 / 499.5", "130.4 / 30.2", "-68.6 / 31.2", 16.7, 96.6, -14.4, "71.8 / -32.4", -15.7
   "42", "u_sequencer/mod_qinv[14] to u_lane7/mod_qinv[14]", 555.5, "1232.9 (298)", "359.1 / 358.6", "525.7 / 502.4", "111.4 / 33.8", "-67.8 / 9.3", 16.7, 74.7, -15.2, "75.4 / -54.3", -36.8
   "43", "u_sequencer/mod_qinv[19] to u_lane7/mod_qinv[19]", 550.5, "1247.6 (216)", "359.1 / 358.6", "525.5 / 502.4", "93.0 / 32.1", "-64.1 / -3.7", 16.7, 58.0, -15.1, "73.8 / -67.3", -49.8
   "44", "u_operand_dist/g_partition[0].residues[2] to u_lane0/beat_ct0[2]", 704.7, "1189.4 (532)", "335.1 / 334.5", "512.6 / 478.3", "136.9 / 9.8", "-63.9 / 62.6", 17.3, 120.7, -12.4, "51.4 / -1.1", 13.1
   "45", "u_sequencer/mod_q[13] to u_lane2/mod_q[13]", 553.7, "1147.2 (962)", "359.0 / 358.5", "536.6 / 502.3", "190.9 / -15.9", "-61.7 / 144.6", 15.2, 206.5, -16.3, "25.8 / 80.9", 101.2
   "46", "u_sequencer/mod_qinv[27] to u_lane6/mod_qinv[27]", 559.1, "1226.2 (306)", "356.1 / 355.7", "521.8 / 499.5", "108.8 / 29.2", "-61.5 / 17.7", 16.5, 76.2, -14.4, "70.8 / -45.9", -28.9
   "47", "u_sequencer/mod_q[26] to u_lane6/mod_q[26]", 560.1, "1180.9 (314)", "356.1 / 355.7", "529.8 / 499.5", "151.1 / 67.7", "-58.5 / 24.6", 19.1, 77.6, -14.5, "109.5 / -39.2", -24.8
   "48", "u_sequencer/mod_q[12] to u_lane6/mod_q[12]", 554.8, "1193.2 (683)", "356.1 / 355.7", "532.4 / 499.5", "138.3 / -14.9", "-58.0 / 94.8", 15.2, 151.0, -14.4, "26.8 / 31.1", 49.4
   "49", "u_sequencer/parity_invert to u_lane6/parity_invert", 699.6, "1263.5 (296)", "356.1 / 355.7", "532.9 / 499.5", "77.0 / -0.4", "-57.2 / 20.3", 16.2, 75.0, -14.5, "41.7 / -43.8", -26.0
   "50", "u_drain/drain_addr[9] to u_lane6/drain_addr[9]", 512.9, "1178.9 (610)", "356.1 / 355.7", "538.0 / 499.5", "148.9 / 8.7", "-54.4 / 85.4", 17.4, 136.0, -14.4, "50.3 / 21.8", 37.9

Every one of the 50 paths fails flat (-166.6 to -54.4 ps), and the views
passed 35 of them. The pin arcs differ by 61 to 239 ps, the slacks by the
same amount less the lane's 0.5 ps of clock wire. The capture clocks
differ by 22 to 39 ps, but that difference is not in the check: the view's
arc already holds each register's own clock latency, and OpenSTA does not
add the clock tree path to a check at a macro pin.

Hold at FF
----------

.. csv-table::
   :header: "#", "path", "launch", "data at pin (slew)", "clock at lane pin, flat / view", "capture clock, flat / view", "pin arc, flat / view", "slack, flat / view", "OCV", "data slew", "clock slew", "view after fix: arc / slack"
   :widths: 3, 30, 6, 10, 9, 9, 9, 9, 5, 5, 5, 9

   "1", "u_reset/lane_rst_n[2] to u_lane2/rst_n", 274.8, "338.3 (67)", "281.3 / 279.9", "419.5 / 409.0", "57.9 / 52.4", "-6.5 / 0.9", 10.0, -14.0, 10.8, "64.1 / -31.8"
   "2", "lane_scan_in[30] to u_lane7/scan_in[2]", 321.3, "366.1 (10)", "282.9 / 279.9", "405.1 / 409.0", "77.4 / 65.6", "7.1 / 21.9", 7.7, -2.4, 9.2, "76.5 / -10.0"
   "3", "u_sequencer/mod_q[25] to u_lane1/mod_q[25]", 309.9, "365.2 (13)", "269.0 / 267.6", "403.3 / 396.7", "80.9 / 65.6", "9.6 / 26.5", 9.0, -2.4, 10.1, "77.2 / -6.2"
   "4", "u_sequencer/mod_q[1] to u_lane1/mod_q[1]", 310.8, "360.8 (13)", "269.0 / 267.6", "404.6 / 396.7", "74.3 / 59.0", "11.8 / 28.9", 9.3, -2.3, 10.1, "70.6 / -3.8"
   "5", "u_reset/lane_rst_n[4] to u_lane4/rst_n", 273.9, "346.0 (78)", "272.1 / 270.7", "410.3 / 399.8", "56.0 / 52.4", "12.2 / 17.8", 10.0, -15.8, 10.8, "64.1 / -14.8"
   "6", "u_sequencer/mod_q[2] to u_lane1/mod_q[2]", 310.4, "363.4 (18)", "269.0 / 267.6", "403.0 / 396.7", "76.0 / 62.0", "12.7 / 28.3", 9.1, -3.5, 10.0, "73.7 / -4.4"
   "7", "u_sequencer/mod_q[0] to u_lane1/mod_q[0]", 310.8, "363.2 (14)", "269.0 / 267.6", "402.9 / 396.7", "71.0 / 55.7", "17.6 / 34.5", 9.3, -2.5, 10.1, "67.4 / 1.8"
   "8", "lane_scan_in[31] to u_lane7/scan_in[3]", 321.5, "367.2 (10)", "282.9 / 279.9", "400.6 / 409.0", "66.3 / 54.4", "19.2 / 34.2", 8.2, -2.6, 9.3, "65.4 / 2.3"
   "9", "u_sequencer/mod_q[27] to u_lane1/mod_q[27]", 310.6, "363.6 (22)", "269.0 / 267.6", "403.3 / 396.7", "67.2 / 54.6", "21.7 / 35.8", 9.5, -5.3, 10.0, "66.2 / 3.1"
   "10", "u_sequencer/mod_q[3] to u_lane1/mod_q[3]", 310.7, "364.1 (20)", "269.0 / 267.6", "403.3 / 396.7", "66.8 / 52.8", "22.7 / 38.2", 9.4, -4.0, 10.0, "64.5 / 5.6"
   "11", "u_reset/lane_rst_n[6] to u_lane6/rst_n", 281.9, "360.6 (86)", "278.4 / 276.9", "415.1 / 406.0", "53.5 / 52.4", "23.1 / 26.2", 10.0, -16.8, 9.5, "64.1 / -6.5"
   "12", "u_sequencer/mod_q[24] to u_lane1/mod_q[24]", 294.4, "364.9 (23)", "269.0 / 267.6", "404.6 / 396.7", "66.9 / 54.2", "23.4 / 37.5", 9.7, -5.5, 10.0, "65.8 / 4.8"
   "13", "u_sequencer/mod_q[7] to u_lane1/mod_q[7]", 306.3, "364.7 (34)", "269.0 / 267.6", "404.2 / 396.7", "65.2 / 55.2", "24.9 / 36.5", 9.4, -7.9, 10.1, "66.8 / 3.9"
   "14", "u_sequencer/mod_q[6] to u_lane1/mod_q[6]", 310.7, "370.1 (17)", "269.0 / 267.6", "400.4 / 396.7", "70.3 / 56.0", "25.1 / 41.1", 9.1, -3.2, 10.0, "67.7 / 8.5"
   "15", "u_sequencer/mod_q[4] to u_lane1/mod_q[4]", 306.2, "372.5 (40)", "269.0 / 267.6", "404.6 / 396.7", "71.2 / 63.4", "26.6 / 36.1", 9.1, -9.7, 10.1, "75.0 / 3.5"
   "16", "u_reset/lane_rst_n[0] to u_lane0/rst_n", 306.4, "359.0 (10)", "259.4 / 258.0", "394.5 / 387.1", "66.8 / 52.4", "27.1 / 43.0", 10.0, -2.0, 7.9, "64.1 / 10.4"
   "17", "u_sequencer/mod_q[20] to u_lane0/mod_q[20]", 293.5, "355.8 (30)", "259.4 / 258.0", "392.8 / 387.1", "63.2 / 53.9", "27.5 / 38.5", 9.6, -6.6, 7.9, "65.6 / 5.8"
   "18", "u_sequencer/mod_q[9] to u_lane1/mod_q[9]", 290.6, "378.5 (12)", "269.0 / 267.6", "404.1 / 396.7", "74.7 / 59.9", "29.1 / 45.3", 9.4, -3.0, 10.0, "71.6 / 12.7"
   "19", "u_sequencer/mod_q[5] to u_lane1/mod_q[5]", 310.8, "366.6 (18)", "269.0 / 267.6", "403.0 / 396.7", "61.0 / 46.1", "31.0 / 47.5", 9.7, -3.3, 10.0, "57.8 / 14.8"
   "20", "u_sequencer/mod_qinv[8] to u_lane1/mod_qinv[8]", 292.3, "356.9 (40)", "269.0 / 267.6", "404.9 / 396.7", "49.2 / 40.3", "33.0 / 43.5", 9.9, -9.5, 10.0, "51.9 / 10.9"

The views were 3.1 to 17.1 ps optimistic on these paths. Lane 2's reset
register (``u_lane2/reset``, fed from ``u_reset/lane_rst_n[2]``) misses by
6.5 ps flat and passed at +0.9 ps by the views. Its hold arc was 5.5 ps too
small, with 10.0 ps of missing derate and 10.8 ps of clock slew, offset by
the 67 ps slew of its own input, which slows the data by 14.0 ps, and by
1.3 ps of the lane's own wire. The slacks differ by 1.9 ps more, the
lane's clock wire (1.4 ps) and data wire (0.5 ps). At SS the worst hold
into the lanes is +14.8 ps flat (``lane_scan_in[30]`` to lane 7) and was
+37.9 ps by the views.

Causes
------

Input slew at the lane pins (58 to 237 ps of the setup differences). The
top drives its lane inputs over long unbuffered wires: the 50 pins above
see 216 to 1,115 ps of slew at SS, and 608 of the 1,376 lane input pins are
over 150 ps. The first cell behind every lane input is a hold buffer
(``HB4xp67``), whose delay follows its input slew. In lane 6, ``hold3054``
takes 251 ps at 870 ps of slew, against 76 ps at the 14 ps that the lane's
own sign-off assumes (flat, SS)::

       Cap   Slew  Delay   Time   Description
      63.4   33.7   59.3  943.3 v place8232/Y (BUFx6f_ASAP7_75t_L)
            869.8  289.5 1232.8 v u_lane6/hold3054/A (HB4xp67_ASAP7_75t_L)
       0.6   66.9  251.2 1484.1 v u_lane6/hold3054/Y (HB4xp67_ASAP7_75t_L)
       0.8   12.6   35.7 1519.8 v u_lane6/input182/Y (BUFx2_ASAP7_75t_L)
       0.7   27.0   76.9 1596.7 v u_lane6/hold3055/Y (HB4xp67_ASAP7_75t_L)

The view's check arcs are scalar, and they were taken with no input slew at
all, since the SDC for views leaves out the port driver. The view also gave
its pins no ``max_transition``, and OpenSTA applies a library's default
limit to outputs only, so neither the top's repair nor its sign-off ever saw
these slews. The kit's 320 ps limit reached the top's own cells and not the
lane pins (the top's slew report of run top-r3 lists no lane pin).

Clock slew at the lane's clock pin (12 to 16 ps at SS, 8 to 11 ps at FF).
The view took ``clk`` with no slew, while the top delivers 63 to 99 ps at SS
and 51 to 88 ps at FF, which delays the whole lane tree. This made the
setup arcs pessimistic and the hold arcs optimistic by that much. It also
made every clock-to-output arc early, so the views were 16 to 21 ps
optimistic on setup out of the lanes at SS (the worst, lane 7's
``drain_out_valid`` into the drain's clock gate, is +3.2 ps flat and was
+22.7 ps by the views).

Derates (15 to 19 ps of setup at SS, 8 to 10 ps of hold at FF).
``write_timing_model`` leaves the derates out: a view written with the SDC's
5% derates and one written without them are identical, and every arc equals
the lane's underated figure (``mod_qinv[26]`` falling at SS:
168.6 - 173.3 + 20.9 = 16.2 ps). The top derates the lane's delay arcs but
not its check arcs, so a check at a lane pin misses 5% of the lane's own
path and clock tree.

Candidates that were tested and ruled out:

* The SDC at view time and the input delay. Arcs rewritten in a plain
  session from the sign-off SPEF with the same SDC match the views exactly
  (0.0 ps on every setup and hold value of the 169 timed inputs, at SS and
  FF), and they hold no part of
  the lane's 565 ps input delay, which ``write_timing_model`` replaces.
* The lane SPEF per copy. Every copy reads the same lane SPEF, and the lane
  alone, given the flat session's slews, agrees with the flat arcs within
  3 ps in every row.
* The clock tree path on ``clk``. No check uses it, as said above. It feeds
  only ``clock_balance.tcl``, which puts the top registers at the middle of
  the view's range, 167.4 ps behind the lane pin at SS, where the flat lane
  tree spans 162 to 207 ps. The top registers were therefore balanced about
  17 ps early against the lane registers. After the fix the range is 143.8
  to 210.1 ps, and its middle is 176.9 ps.
* The lane's signed-off input budget. The lane was signed off with inputs
  565 ps after its mean register clock and a ``BUFx4`` at each pin. The top
  delivers 549 to 711 ps (47 of the 50 paths over 565 ps) and 216 to
  1,115 ps of slew. The late arrival is why these paths fail, but the views
  time the arrival that the top delivers, so it is not why the two answers
  differ.

Fix
---

``flow/racc_lane/views.tcl`` now takes each check arc at the worst end of
the slews that the top may deliver, and writes those slews into the view as
``max_transition``:

* data pins from 0 to 150 ps: setup at 150 ps, hold at 0 ps;
* ``clk`` from 0 to 120 ps: setup at 0 ps, hold and clock-to-output at
  120 ps.

A data arc grows by about 45 ps at SS from a sharp input to a 150 ps one,
and by 80 ps at the kit's 320 ps, which is why the limit is tighter than
the kit's. The top of run top-r3 meets 120 ps at every lane clock pin (99.4
ps at worst), and must buffer its wires to the lanes to meet 150 ps. The
LEF is unchanged.

``constraints/racc_func.sdc`` and ``racc_shift.sdc`` give the checks at the
lane pins the missing derates as uncertainty on ``u_lane*/clk``: 22 ps for
setup and 21 ps for hold, on top of the clock's 28 and 8 ps. These are the
most that 5% of the lane's own path and tree comes to over all lane inputs
at any corner (at SS, 13.0 to 21.7 ps and 12.5 to 20.6 ps; at FF, 8.1 to
13.1 ps and 7.7 to 12.1 ps). Taking clock-to-output with the 120 ps clock
puts the lanes' early output arcs up to 19 ps late at SS and 12 ps at FF,
so the same files give the lane instances an early derate of 0.88 instead
of 0.95. In a flat session ``u_lane*`` are hierarchical, neither setting
reaches a cell, and the flat figures are unchanged.

After the fix
-------------

The views were written again from the database of run lane-r6 into a
scratch folder through the repository's ``views.tcl``, and the top of run
top-r3 was timed with them and the changed SDC. A difference below is the
views' slack less the flat one, so a positive figure is an optimistic view.

.. list-table::
   :header-rows: 1

   * - figure
     - flat
     - views before
     - views after
   * - ``mod_qinv[26]`` into lane 6, setup at SS
     - -166.6
     - +24.0
     - -39.6, and its pin 720 ps over the limit
   * - same path, flat with the pin's slew held at 150 ps
     - -23.2
     -
     - -39.6
   * - 50 setup paths at SS, views less flat
     -
     - +60.4 to +238.7
     - -3.2 to +175.1, every pin over its limit
   * - same, flat with each pin held at 150 ps
     -
     -
     - -20.3 to -14.1
   * - 20 hold paths at FF, views less flat
     -
     - +3.1 to +17.1
     - -29.6 to -15.6
   * - lane 2 reset register, hold at FF
     - -6.5
     - +0.9
     - -31.8
   * - worst hold into the lanes at SS
     - +14.8
     - +37.9
     - -1.3
   * - worst setup out of the lanes at SS
     - +3.2
     - +22.7
     - +2.8
   * - worst hold out of the lanes at SS and FF
     - +63.6, +63.9
     - +62.5, +62.5
     - +58.2, +59.3
   * - lane input pins over their slew limit, SS and FF
     -
     - none checked
     - 608 and 430 of 1,376, worst 1,139 ps

With each lane pin held at the new limit, the views are now 14 to 20 ps
pessimistic on every setup path: 12 to 16 ps because the arc takes the
clock at 0 ps, the rest from the uncertainty, which covers the worst pin.
Where the top delivers more than 150 ps, as on all 50 pins of run top-r3,
the view's answer is still too good by up to 175 ps, but each such pin now
fails the slew check, so the top can no longer be signed off with it. At FF
the hold answers are 16 to 30 ps pessimistic: 11 to 13 ps from taking the
SS share of the derates at every corner, 2 to 17 ps from the data slew that
the arc takes at 0 ps, and 1 to 4 ps from the clock. Out of the lanes the
views are within 3.2 ps of flat timing for setup and 1 to 7 ps pessimistic
for hold.

The modulus broadcast
---------------------

With the real clocks of run top-r3 and the corrected views, the modulus
reaches the east lanes too late. The table gives, for each lane, the least
time that any ``mod_q`` or ``mod_qinv`` bit may take from the sequencer's
clock pin to the lane pin, the most that one takes in run top-r3, and the
distance from the sequencer's registers to the lane's modulus pins.

.. list-table::
   :header-rows: 1

   * - lane
     - allowed (ps)
     - taken (ps)
     - distance (um)
     - worst setup (ps)
     - bits failing
   * - 0
     - 575
     - 408
     - 51 to 182
     - +176.3
     - 0 of 56
   * - 1
     - 569
     - 393
     - 18 to 187
     - +216.2
     - 0 of 56
   * - 2
     - 584
     - 706
     - 301 to 432
     - -82.4
     - 10 of 56
   * - 3
     - 580
     - 656
     - 268 to 437
     - -61.7
     - 6 of 56
   * - 4
     - 587
     - 588
     - 176 to 307
     - +6.0
     - 0 of 56
   * - 5
     - 566
     - 564
     - 143 to 312
     - +41.2
     - 0 of 56
   * - 6
     - 582
     - 745
     - 426 to 557
     - -99.3
     - 20 of 56
   * - 7
     - 584
     - 704
     - 393 to 562
     - -80.1
     - 12 of 56

After about 80 ps of clock-to-output, lanes 6 and 7 leave about 500 ps for
560 um, or 0.90 ps/um. The plan's estimate for a buffered M5 or M6 wire is
about 1 ps/um, at which the farthest bits would miss by about 55 ps by the
corrected views, and by roughly 20 ps flat if their pins then see about
100 ps of slew (an estimate, since no buffered route was tried). The lane 6
register of ``mod_qinv[26]`` is also clocked 24.5 ps before its sequencer
register. So the broadcast does miss with the real clocks unless its wires
to the east column beat the plan's rate by about 10% or the clocks move.
Whether to pipeline it is left open here.

What was run and what was not
-----------------------------

* The sessions above, and ``scripts/flat_timing.py`` on run top-r3 at SS
  and FF in both modes with the changed SDC, which gives the same figures
  as ``make flat-timing`` did on that run.
* ``views.tcl`` at SS, TT and FF through the ORFS run target on the lane's
  final database, into a scratch folder. The views in ``build/racc_lane``
  were not rewritten.
* Not run: the lane's sign-off, which the fix does not touch (netlist,
  layout and SDC unchanged), the top's flow and its sign-off with the new
  views, and CI.

Weaknesses that remain:

* The check arcs are still scalar. A pin driven well under 150 ps is timed
  as if at 150 ps, up to 45 ps pessimistic for setup at SS, and hold takes
  the data at 0 ps.
* The 22 and 21 ps in the SDC come from the lanes of run lane-r6 and must
  be derived again when the lane changes. One figure serves every corner,
  which costs 11 to 13 ps of hold at FF.
* A lane output arc is still a single value for setup and hold.
* The top of run top-r3 misses the new limits on 608 lane input pins at SS,
  and its flow must be run again with the new views.
