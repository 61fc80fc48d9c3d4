Pin order of rdr_lane
=====================

This table is generated from the routed layout (build/rdr_lane/6_final.def) by
``make pin-order``, and it is not edited by hand. The floorplan check holds the
placed pins to it, so the layout and this table cannot drift apart.

The outline is 136 x 188 um. Positions are the centres of the pin shapes in um
from the lower left corner. The edges follow in the order south, east, north and
west, and the pins of an edge from west to east or from south to north. Supply
pins are straps across the outline and are given by the abstract, not here.

The positions are those of the lane in its own R0 orientation, in which the
west instances ``u_lane0`` and ``u_lane2`` are placed. The east instances
``u_lane1`` and ``u_lane3`` are placed MY, which mirrors the lane about its
vertical centre line. A pin at (x, y) in this table then stands at
(136 - x, y) in the instance, on its west edge, and the order along the
edge from south to north is unchanged. At the top, the instance's origin is
added to that position.

.. csv-table::
   :header: pin, direction, edge, layer, x (um), y (um)

   scan_in[0], input, east, M4, 135.958, 43.548
   scan_out[1], output, east, M4, 135.958, 43.740
   scan_out[0], output, east, M4, 135.958, 43.932
   scan_in[1], input, east, M4, 135.958, 44.124
   scan_en, input, east, M4, 135.958, 47.196
   test_mode, input, east, M6, 135.965, 47.248
   pix_data[24], input, east, M4, 135.958, 102.300
   pix_data[8], input, east, M4, 135.958, 102.492
   pix_data[25], input, east, M6, 135.965, 102.544
   pix_trailer[7], input, east, M4, 135.958, 102.684
   pix_trailer[16], input, east, M6, 135.965, 102.736
   pix_trailer[11], input, east, M4, 135.958, 102.876
   pix_trailer[6], input, east, M4, 135.958, 103.068
   pix_trailer[14], input, east, M4, 135.958, 103.260
   pix_data[16], input, east, M4, 135.958, 103.452
   pix_data[10], input, east, M4, 135.958, 103.644
   pix_trailer[9], input, east, M4, 135.958, 103.836
   pix_data[18], input, east, M6, 135.965, 103.888
   pix_trailer[13], input, east, M4, 135.958, 104.028
   pix_data[0], input, east, M6, 135.965, 104.080
   pix_data[26], input, east, M6, 135.965, 104.272
   pix_trailer[8], input, east, M4, 135.958, 104.412
   pix_data[2], input, east, M6, 135.965, 104.464
   pix_trailer[10], input, east, M6, 135.965, 104.848
   pix_trailer[15], input, east, M4, 135.958, 106.332
   pix_data[30], input, east, M4, 135.958, 106.908
   pix_data[1], input, east, M6, 135.965, 106.960
   pix_data[28], input, east, M4, 135.958, 107.100
   pix_data[27], input, east, M6, 135.965, 107.152
   pix_header[3], input, east, M4, 135.958, 107.292
   pix_header[4], input, east, M6, 135.965, 107.344
   pix_last, input, east, M4, 135.958, 107.484
   pix_trailer[12], input, east, M6, 135.965, 107.536
   pix_header[5], input, east, M4, 135.958, 107.676
   pix_header[6], input, east, M6, 135.965, 107.728
   pix_data[20], input, east, M4, 135.958, 107.868
   pix_header[7], input, east, M6, 135.965, 107.920
   pix_header[8], input, east, M4, 135.958, 108.060
   pix_header[9], input, east, M6, 135.965, 108.112
   pix_ready, output, east, M4, 135.958, 108.252
   pix_trailer[0], input, east, M4, 135.958, 108.444
   pix_trailer[1], input, east, M4, 135.958, 108.636
   pix_trailer[2], input, east, M4, 135.958, 108.828
   pix_valid, input, east, M4, 135.958, 109.020
   pix_trailer[3], input, east, M4, 135.958, 109.212
   pix_trailer[4], input, east, M6, 135.965, 109.264
   pix_trailer[5], input, east, M4, 135.958, 109.404
   pix_data[12], input, east, M6, 135.965, 109.456
   pix_header[2], input, east, M4, 135.958, 109.596
   pix_first, input, east, M6, 135.965, 109.648
   pix_data[9], input, east, M4, 135.958, 109.788
   pix_header[28], input, east, M6, 135.965, 109.840
   pix_data[4], input, east, M4, 135.958, 109.980
   pix_header[27], input, east, M6, 135.965, 110.032
   pix_header[1], input, east, M4, 135.958, 110.172
   pix_header[0], input, east, M6, 135.965, 110.224
   pix_data[22], input, east, M4, 135.958, 110.364
   pix_data[29], input, east, M6, 135.965, 110.416
   pix_data[17], input, east, M4, 135.958, 110.556
   pix_header[26], input, east, M6, 135.965, 110.608
   pix_header[17], input, east, M4, 135.958, 110.748
   pix_header[11], input, east, M6, 135.965, 110.800
   pix_header[10], input, east, M4, 135.958, 110.940
   pix_header[12], input, east, M4, 135.958, 111.132
   pix_data[19], input, east, M4, 135.958, 111.324
   pix_data[11], input, east, M4, 135.958, 111.516
   pix_data[3], input, east, M4, 135.958, 111.708
   pix_header[25], input, east, M4, 135.958, 111.900
   pix_header[24], input, east, M6, 135.965, 111.952
   pix_header[23], input, east, M4, 135.958, 112.092
   pix_data[14], input, east, M6, 135.965, 112.144
   pix_data[5], input, east, M4, 135.958, 112.284
   pix_data[31], input, east, M6, 135.965, 112.336
   pix_data[21], input, east, M4, 135.958, 112.476
   pix_data[13], input, east, M6, 135.965, 112.528
   pix_data[6], input, east, M4, 135.958, 112.668
   pix_header[22], input, east, M6, 135.965, 112.720
   pix_header[19], input, east, M4, 135.958, 112.860
   pix_header[16], input, east, M6, 135.965, 112.912
   pix_header[15], input, east, M4, 135.958, 113.052
   pix_header[13], input, east, M6, 135.965, 113.104
   pix_header[14], input, east, M4, 135.958, 113.244
   pix_data[7], input, east, M6, 135.965, 113.296
   pix_data[23], input, east, M4, 135.958, 113.436
   pix_data[15], input, east, M6, 135.965, 113.488
   pix_header[21], input, east, M4, 135.958, 113.628
   pix_header[20], input, east, M6, 135.965, 113.680
   pix_header[18], input, east, M4, 135.958, 113.820
   clk, input, east, M4, 135.958, 114.012
   rst_n, input, east, M4, 135.958, 116.316
   est_shift_x[0], output, east, M6, 135.965, 118.672
   est_shift_x[1], output, east, M4, 135.958, 118.812
   est_shift_x[2], output, east, M6, 135.965, 118.864
   est_shift_x[3], output, east, M4, 135.958, 119.004
   est_shift_x[4], output, east, M6, 135.965, 119.056
   est_shift_x[5], output, east, M4, 135.958, 119.196
   est_shift_x[6], output, east, M4, 135.958, 119.388
   est_shift_x[7], output, east, M4, 135.958, 119.580
   est_shift_y[0], output, east, M4, 135.958, 119.772
   est_shift_y[1], output, east, M4, 135.958, 119.964
   est_shift_y[2], output, east, M6, 135.965, 120.016
   est_shift_y[3], output, east, M4, 135.958, 120.156
   est_shift_y[4], output, east, M6, 135.965, 120.208
   est_shift_y[5], output, east, M4, 135.958, 120.348
   est_shift_y[6], output, east, M6, 135.965, 120.400
   est_shift_y[7], output, east, M4, 135.958, 120.540
   est_valid, output, east, M6, 135.965, 120.592
   cand_data[0], output, east, M4, 135.958, 133.788
   cand_data[10], output, east, M6, 135.965, 133.840
   cand_data[13], output, east, M4, 135.958, 133.980
   cand_data[14], output, east, M6, 135.965, 134.032
   cand_data[15], output, east, M4, 135.958, 134.172
   cand_data[22], output, east, M6, 135.965, 134.224
   cand_data[23], output, east, M4, 135.958, 134.364
   cand_data[25], output, east, M6, 135.965, 134.416
   cand_data[27], output, east, M4, 135.958, 134.556
   cand_data[26], output, east, M6, 135.965, 134.608
   cand_data[40], output, east, M4, 135.958, 134.748
   cand_data[42], output, east, M6, 135.965, 134.800
   cand_data[41], output, east, M4, 135.958, 134.940
   cand_data[43], output, east, M6, 135.965, 134.992
   cand_data[16], output, east, M4, 135.958, 135.132
   cand_data[17], output, east, M6, 135.965, 135.184
   cand_data[2], output, east, M4, 135.958, 135.324
   cand_data[12], output, east, M4, 135.958, 135.516
   cand_data[44], output, east, M4, 135.958, 135.708
   cand_data[45], output, east, M4, 135.958, 135.900
   cand_data[21], output, east, M4, 135.958, 136.092
   cand_data[46], output, east, M6, 135.965, 136.144
   cand_data[48], output, east, M4, 135.958, 136.284
   cand_data[18], output, east, M6, 135.965, 136.336
   cand_data[50], output, east, M4, 135.958, 136.476
   cand_data[51], output, east, M6, 135.965, 136.528
   cand_data[54], output, east, M4, 135.958, 136.668
   cand_data[57], output, east, M6, 135.965, 136.720
   cand_data[58], output, east, M4, 135.958, 136.860
   cand_data[52], output, east, M6, 135.965, 136.912
   cand_data[20], output, east, M4, 135.958, 137.052
   cand_data[47], output, east, M6, 135.965, 137.104
   cand_data[19], output, east, M4, 135.958, 137.244
   cand_data[55], output, east, M6, 135.965, 137.296
   cand_data[49], output, east, M4, 135.958, 137.436
   cand_data[53], output, east, M6, 135.965, 137.488
   cand_data[56], output, east, M4, 135.958, 137.628
   cand_data[59], output, east, M6, 135.965, 137.680
   cand_data[60], output, east, M4, 135.958, 137.820
   cand_data[61], output, east, M6, 135.965, 137.872
   cand_data[6], output, east, M4, 135.958, 138.012
   cand_data[7], output, east, M4, 135.958, 138.204
   cand_data[8], output, east, M4, 135.958, 138.396
   cand_data[11], output, east, M4, 135.958, 138.588
   cand_data[9], output, east, M4, 135.958, 138.780
   cand_valid, output, east, M6, 135.965, 138.832
   cand_data[4], output, east, M4, 135.958, 140.700
   cand_data[5], output, east, M4, 135.958, 141.276
   cand_data[3], output, east, M4, 135.958, 144.924
   cand_ready, input, east, M4, 135.958, 145.308
   cand_data[1], output, east, M4, 135.958, 147.996
   cand_data[29], output, east, M4, 135.958, 150.876
   cand_data[24], output, east, M6, 135.965, 150.928
   cand_data[28], output, east, M4, 135.958, 152.028
   cand_data[35], output, east, M6, 135.965, 153.808
   cand_data[39], output, east, M6, 135.965, 156.688
   cand_data[38], output, east, M6, 135.965, 156.880
   cand_data[31], output, east, M4, 135.958, 157.020
   cand_data[37], output, east, M4, 135.958, 159.324
   cand_data[36], output, east, M6, 135.965, 159.376
   cand_data[34], output, east, M4, 135.958, 159.516
   cand_data[30], output, east, M6, 135.965, 159.568
   cand_data[32], output, east, M4, 135.958, 159.708
   cand_data[33], output, east, M4, 135.958, 159.900
