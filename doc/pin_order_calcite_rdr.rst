Pin order of calcite_rdr
========================

This table is generated from the routed layout
(build/calcite_rdr_eco/6_final.def) by ``make pin-order``, and it is not edited
by hand. The floorplan check holds the placed pins to it, so the layout and this
table cannot drift apart.

The outline is 314.01 x 386.37 um. Positions are the centres of the pin shapes
in um from the lower left corner. The edges follow in the order south, east,
north and west, and the pins of an edge from west to east or from south to
north. Supply pins are straps across the outline and are given by the abstract,
not here.

.. csv-table::
   :header: pin, direction, edge, layer, x (um), y (um)

   in_data[0], input, south, M3, 136.521, 0.200
   in_data[1], input, south, M5, 136.620, 0.200
   in_data[2], input, south, M7, 136.656, 0.200
   in_data[3], input, south, M3, 136.737, 0.200
   in_data[4], input, south, M5, 136.812, 0.200
   in_data[5], input, south, M7, 136.848, 0.200
   in_data[6], input, south, M3, 136.953, 0.200
   in_data[7], input, south, M5, 137.004, 0.200
   in_data[8], input, south, M7, 137.104, 0.200
   in_data[9], input, south, M3, 137.169, 0.200
   in_data[10], input, south, M5, 137.244, 0.200
   in_data[11], input, south, M7, 137.296, 0.200
   in_data[12], input, south, M3, 137.349, 0.200
   in_data[13], input, south, M5, 137.436, 0.200
   in_data[14], input, south, M7, 137.488, 0.200
   in_data[15], input, south, M3, 137.565, 0.200
   in_data[16], input, south, M5, 137.628, 0.200
   in_data[21], input, south, M3, 137.637, 0.200
   in_data[18], input, south, M3, 137.673, 0.200
   in_data[19], input, south, M5, 137.676, 0.200
   in_data[17], input, south, M7, 137.680, 0.200
   in_data[20], input, south, M7, 137.936, 0.200
   in_data[23], input, south, M7, 138.128, 0.200
   in_data[26], input, south, M7, 138.320, 0.200
   in_data[24], input, south, M3, 138.321, 0.200
   in_data[22], input, south, M5, 138.348, 0.200
   in_data[27], input, south, M3, 138.393, 0.200
   in_data[25], input, south, M5, 138.396, 0.200
   in_data[28], input, south, M5, 138.444, 0.200
   in_data[29], input, south, M7, 138.512, 0.200
   in_data[30], input, south, M3, 138.609, 0.200
   in_data[31], input, south, M5, 138.684, 0.200
   in_data[64], input, south, M7, 138.704, 0.200
   in_data[65], input, south, M3, 138.789, 0.200
   in_data[66], input, south, M5, 138.876, 0.200
   in_data[67], input, south, M7, 138.960, 0.200
   in_data[68], input, south, M3, 139.005, 0.200
   in_data[69], input, south, M5, 139.068, 0.200
   in_data[70], input, south, M7, 139.152, 0.200
   in_data[71], input, south, M3, 139.221, 0.200
   in_data[72], input, south, M5, 139.260, 0.200
   in_data[73], input, south, M7, 139.344, 0.200
   in_data[74], input, south, M3, 139.437, 0.200
   in_data[75], input, south, M5, 139.500, 0.200
   in_data[76], input, south, M7, 139.536, 0.200
   in_data[77], input, south, M3, 139.617, 0.200
   in_data[78], input, south, M5, 139.692, 0.200
   in_data[79], input, south, M7, 139.792, 0.200
   in_data[80], input, south, M3, 139.833, 0.200
   in_data[81], input, south, M5, 139.884, 0.200
   in_data[82], input, south, M7, 139.984, 0.200
   in_data[83], input, south, M3, 140.049, 0.200
   in_data[84], input, south, M5, 140.124, 0.200
   in_data[85], input, south, M7, 140.176, 0.200
   in_data[86], input, south, M3, 140.229, 0.200
   in_data[87], input, south, M5, 140.316, 0.200
   in_data[92], input, south, M3, 140.337, 0.200
   in_data[90], input, south, M5, 140.364, 0.200
   in_data[88], input, south, M7, 140.368, 0.200
   in_data[89], input, south, M3, 140.373, 0.200
   in_data[91], input, south, M7, 140.560, 0.200
   in_data[94], input, south, M7, 140.816, 0.200
   in_ready, output, south, M7, 141.008, 0.200
   in_data[95], input, south, M3, 141.021, 0.200
   in_data[93], input, south, M5, 141.036, 0.200
   in_first, input, south, M3, 141.057, 0.200
   in_valid, input, south, M5, 141.084, 0.200
   in_header[0], input, south, M5, 141.132, 0.200
   in_header[1], input, south, M7, 141.200, 0.200
   in_header[2], input, south, M3, 141.273, 0.200
   in_header[3], input, south, M5, 141.324, 0.200
   in_header[4], input, south, M7, 141.392, 0.200
   in_header[5], input, south, M3, 141.489, 0.200
   in_header[6], input, south, M5, 141.564, 0.200
   in_header[7], input, south, M7, 141.648, 0.200
   in_header[8], input, south, M3, 141.705, 0.200
   in_header[16], input, south, M7, 141.712, 0.200
   in_header[9], input, south, M5, 141.756, 0.200
   in_header[13], input, south, M7, 141.776, 0.200
   in_header[10], input, south, M7, 141.840, 0.200
   in_header[11], input, south, M3, 141.885, 0.200
   in_header[12], input, south, M5, 141.948, 0.200
   in_header[14], input, south, M3, 142.101, 0.200
   in_header[15], input, south, M5, 142.188, 0.200
   in_header[17], input, south, M3, 142.317, 0.200
   in_header[18], input, south, M5, 142.380, 0.200
   in_header[20], input, south, M3, 142.533, 0.200
   in_header[21], input, south, M5, 142.572, 0.200
   in_header[23], input, south, M3, 142.713, 0.200
   in_header[24], input, south, M5, 142.812, 0.200
   in_header[26], input, south, M3, 142.929, 0.200
   in_header[19], input, south, M7, 142.992, 0.200
   in_header[27], input, south, M5, 143.004, 0.200
   in_data[35], input, south, M3, 143.037, 0.200
   in_data[33], input, south, M5, 143.052, 0.200
   in_header[28], input, south, M7, 143.056, 0.200
   in_data[32], input, south, M3, 143.073, 0.200
   in_header[22], input, south, M7, 143.120, 0.200
   in_header[25], input, south, M7, 143.184, 0.200
   in_data[34], input, south, M7, 143.248, 0.200
   in_data[37], input, south, M7, 143.504, 0.200
   in_data[40], input, south, M7, 143.696, 0.200
   in_data[38], input, south, M3, 143.721, 0.200
   in_data[36], input, south, M5, 143.724, 0.200
   in_data[41], input, south, M3, 143.757, 0.200
   in_data[39], input, south, M5, 143.772, 0.200
   in_data[42], input, south, M5, 143.820, 0.200
   in_data[43], input, south, M7, 143.888, 0.200
   in_data[44], input, south, M3, 143.973, 0.200
   in_data[45], input, south, M5, 144.012, 0.200
   in_data[46], input, south, M7, 144.080, 0.200
   in_data[47], input, south, M3, 144.153, 0.200
   in_data[48], input, south, M5, 144.252, 0.200
   in_data[49], input, south, M7, 144.272, 0.200
   in_data[50], input, south, M3, 144.369, 0.200
   in_data[51], input, south, M5, 144.444, 0.200
   in_data[52], input, south, M7, 144.528, 0.200
   in_data[53], input, south, M3, 144.585, 0.200
   in_data[54], input, south, M5, 144.636, 0.200
   in_data[55], input, south, M7, 144.720, 0.200
   in_data[56], input, south, M3, 144.801, 0.200
   in_data[57], input, south, M5, 144.876, 0.200
   in_data[58], input, south, M7, 144.912, 0.200
   in_data[59], input, south, M3, 144.981, 0.200
   in_data[60], input, south, M5, 145.068, 0.200
   in_data[61], input, south, M7, 145.104, 0.200
   in_data[62], input, south, M3, 145.197, 0.200
   in_data[63], input, south, M5, 145.260, 0.200
   in_data[96], input, south, M7, 145.360, 0.200
   in_data[97], input, south, M3, 145.413, 0.200
   in_data[98], input, south, M5, 145.452, 0.200
   in_data[99], input, south, M7, 145.552, 0.200
   in_data[100], input, south, M3, 145.593, 0.200
   in_data[101], input, south, M5, 145.692, 0.200
   in_data[106], input, south, M3, 145.737, 0.200
   in_data[104], input, south, M5, 145.740, 0.200
   in_data[102], input, south, M7, 145.744, 0.200
   in_data[103], input, south, M3, 145.773, 0.200
   in_data[105], input, south, M7, 145.936, 0.200
   in_data[108], input, south, M7, 146.128, 0.200
   in_data[111], input, south, M7, 146.384, 0.200
   in_data[112], input, south, M3, 146.421, 0.200
   in_data[109], input, south, M3, 146.457, 0.200
   in_data[107], input, south, M5, 146.460, 0.200
   in_data[113], input, south, M5, 146.508, 0.200
   in_data[110], input, south, M5, 146.556, 0.200
   in_data[114], input, south, M7, 146.576, 0.200
   in_data[115], input, south, M3, 146.637, 0.200
   in_data[116], input, south, M5, 146.700, 0.200
   in_data[117], input, south, M7, 146.768, 0.200
   in_data[118], input, south, M3, 146.853, 0.200
   in_data[119], input, south, M5, 146.892, 0.200
   in_data[120], input, south, M7, 146.960, 0.200
   in_data[121], input, south, M3, 147.069, 0.200
   in_data[122], input, south, M5, 147.132, 0.200
   in_data[123], input, south, M7, 147.216, 0.200
   in_data[124], input, south, M3, 147.249, 0.200
   in_data[125], input, south, M5, 147.324, 0.200
   in_data[126], input, south, M7, 147.408, 0.200
   in_data[127], input, south, M3, 147.465, 0.200
   scan_in[6], input, east, M4, 313.810, 187.980
   scan_in[4], input, east, M4, 313.810, 188.028
   scan_in[2], input, east, M4, 313.810, 188.076
   scan_in[0], input, east, M4, 313.810, 188.124
   scan_en, input, east, M4, 313.810, 188.172
   test_mode, input, east, M6, 313.810, 189.072
   scan_in[1], input, east, M6, 313.810, 190.288
   scan_in[3], input, east, M6, 313.810, 190.992
   scan_in[5], input, east, M6, 313.810, 191.696
   scan_in[7], input, east, M6, 313.810, 192.656
   scan_in[9], input, east, M6, 313.810, 193.168
   scan_out[1], output, east, M6, 313.810, 193.936
   scan_out[3], output, east, M6, 313.810, 194.448
   scan_out[5], output, east, M6, 313.810, 195.344
   scan_out[7], output, east, M6, 313.810, 196.112
   scan_out[9], output, east, M6, 313.810, 196.816
   scan_in[8], input, east, M4, 313.810, 197.388
   scan_out[0], output, east, M4, 313.810, 197.436
   scan_out[2], output, east, M4, 313.810, 197.484
   scan_out[4], output, east, M4, 313.810, 197.532
   scan_out[6], output, east, M4, 313.810, 197.580
   scan_out[8], output, east, M4, 313.810, 197.628
   out_valid, output, north, M5, 137.100, 386.170
   out_ready, input, north, M7, 137.360, 386.170
   out_data[0], output, north, M5, 137.580, 386.170
   out_data[2], output, north, M5, 137.676, 386.170
   out_data[1], output, north, M7, 137.808, 386.170
   out_data[3], output, north, M7, 138.256, 386.170
   out_data[4], output, north, M5, 138.492, 386.170
   out_data[5], output, north, M7, 138.704, 386.170
   out_data[6], output, north, M5, 138.972, 386.170
   out_data[7], output, north, M7, 139.152, 386.170
   out_data[8], output, north, M5, 139.404, 386.170
   out_data[9], output, north, M7, 139.664, 386.170
   out_data[10], output, north, M5, 139.884, 386.170
   out_data[11], output, north, M7, 140.112, 386.170
   out_data[12], output, north, M5, 140.316, 386.170
   out_data[13], output, north, M7, 140.560, 386.170
   out_data[15], output, north, M7, 141.008, 386.170
   out_data[14], output, north, M5, 141.036, 386.170
   out_data[16], output, north, M5, 141.276, 386.170
   out_data[17], output, north, M7, 141.456, 386.170
   out_data[18], output, north, M5, 141.708, 386.170
   out_data[19], output, north, M7, 141.968, 386.170
   out_data[20], output, north, M5, 142.188, 386.170
   out_data[21], output, north, M7, 142.416, 386.170
   out_data[22], output, north, M5, 142.620, 386.170
   out_data[23], output, north, M7, 142.864, 386.170
   out_data[24], output, north, M5, 143.052, 386.170
   out_data[25], output, north, M7, 143.312, 386.170
   out_data[26], output, north, M5, 143.724, 386.170
   out_data[27], output, north, M7, 143.760, 386.170
   out_data[28], output, north, M5, 144.012, 386.170
   out_data[29], output, north, M7, 144.272, 386.170
   out_data[30], output, north, M5, 144.492, 386.170
   out_data[31], output, north, M7, 144.720, 386.170
   out_data[32], output, north, M5, 144.924, 386.170
   out_data[33], output, north, M7, 145.168, 386.170
   out_data[34], output, north, M5, 145.404, 386.170
   out_data[35], output, north, M7, 145.616, 386.170
   out_data[36], output, north, M5, 145.740, 386.170
   out_data[37], output, north, M7, 146.064, 386.170
   out_data[38], output, north, M5, 146.460, 386.170
   out_data[39], output, north, M7, 146.512, 386.170
   out_data[40], output, north, M5, 146.748, 386.170
   out_data[41], output, north, M7, 147.024, 386.170
   out_data[42], output, north, M5, 147.228, 386.170
   out_data[43], output, north, M7, 147.472, 386.170
   out_data[44], output, north, M5, 147.708, 386.170
   out_data[45], output, north, M7, 147.920, 386.170
   out_data[46], output, north, M5, 148.140, 386.170
   out_data[47], output, north, M7, 148.368, 386.170
   out_data[48], output, north, M5, 148.476, 386.170
   out_data[49], output, north, M7, 148.816, 386.170
   out_data[50], output, north, M5, 149.148, 386.170
   out_data[51], output, north, M7, 149.328, 386.170
   out_data[52], output, north, M5, 149.532, 386.170
   out_data[53], output, north, M7, 149.776, 386.170
   out_data[54], output, north, M5, 150.012, 386.170
   out_data[55], output, north, M7, 150.224, 386.170
   out_data[56], output, north, M5, 150.444, 386.170
   out_data[57], output, north, M7, 150.672, 386.170
   out_data[58], output, north, M5, 150.924, 386.170
   out_data[59], output, north, M7, 151.120, 386.170
   out_data[60], output, north, M5, 151.164, 386.170
   out_data[61], output, north, M7, 151.568, 386.170
   out_data[62], output, north, M5, 151.836, 386.170
   out_data[63], output, north, M7, 152.080, 386.170
   axi_clk, input, north, M5, 152.268, 386.170
   axi_rst_n, input, north, M7, 152.528, 386.170
   s_axil_awvalid, input, north, M5, 152.748, 386.170
   s_axil_awready, output, north, M7, 152.976, 386.170
   s_axil_awaddr[0], input, north, M5, 153.228, 386.170
   s_axil_awaddr[1], input, north, M7, 153.424, 386.170
   s_axil_awaddr[2], input, north, M5, 153.660, 386.170
   s_axil_awaddr[4], input, north, M5, 153.852, 386.170
   s_axil_awaddr[3], input, north, M7, 153.872, 386.170
   s_axil_awaddr[5], input, north, M7, 154.384, 386.170
   s_axil_awaddr[6], input, north, M5, 154.572, 386.170
   s_axil_awaddr[7], input, north, M7, 154.832, 386.170
   s_axil_awaddr[8], input, north, M5, 155.052, 386.170
   s_axil_awaddr[9], input, north, M7, 155.280, 386.170
   s_axil_awaddr[10], input, north, M5, 155.484, 386.170
   s_axil_awaddr[11], input, north, M7, 155.728, 386.170
   s_axil_wvalid, input, north, M5, 155.964, 386.170
   s_axil_wready, output, north, M7, 156.176, 386.170
   s_axil_wdata[0], input, north, M5, 156.444, 386.170
   s_axil_wdata[2], input, north, M5, 156.540, 386.170
   s_axil_wdata[1], input, north, M7, 156.624, 386.170
   s_axil_wdata[3], input, north, M7, 157.136, 386.170
   s_axil_wdata[4], input, north, M5, 157.356, 386.170
   s_axil_wdata[5], input, north, M7, 157.584, 386.170
   s_axil_wdata[6], input, north, M5, 157.788, 386.170
   s_axil_wdata[7], input, north, M7, 158.032, 386.170
   s_axil_wdata[8], input, north, M5, 158.268, 386.170
   s_axil_wdata[9], input, north, M7, 158.480, 386.170
   s_axil_wdata[10], input, north, M5, 158.700, 386.170
   s_axil_wdata[11], input, north, M7, 158.928, 386.170
   s_axil_wdata[12], input, north, M5, 159.180, 386.170
   s_axil_wdata[13], input, north, M7, 159.440, 386.170
   s_axil_wdata[15], input, north, M7, 159.888, 386.170
   s_axil_wdata[14], input, north, M5, 159.948, 386.170
   s_axil_wdata[16], input, north, M5, 160.092, 386.170
   s_axil_wdata[17], input, north, M7, 160.336, 386.170
   s_axil_wdata[18], input, north, M5, 160.572, 386.170
   s_axil_wdata[19], input, north, M7, 160.784, 386.170
   s_axil_wdata[20], input, north, M5, 161.004, 386.170
   s_axil_wdata[21], input, north, M7, 161.232, 386.170
   s_axil_wdata[22], input, north, M5, 161.484, 386.170
   s_axil_wdata[23], input, north, M7, 161.744, 386.170
   s_axil_wdata[24], input, north, M5, 161.964, 386.170
   s_axil_wdata[25], input, north, M7, 162.192, 386.170
   s_axil_wdata[26], input, north, M5, 162.636, 386.170
   s_axil_wdata[27], input, north, M7, 162.640, 386.170
   s_axil_wdata[28], input, north, M5, 162.876, 386.170
   s_axil_wdata[29], input, north, M7, 163.088, 386.170
   s_axil_wdata[30], input, north, M5, 163.308, 386.170
   s_axil_wdata[31], input, north, M7, 163.536, 386.170
   s_axil_wstrb[0], input, north, M5, 163.788, 386.170
   s_axil_wstrb[1], input, north, M7, 163.984, 386.170
   s_axil_wstrb[2], input, north, M5, 164.220, 386.170
   s_axil_wstrb[3], input, north, M7, 164.496, 386.170
   s_axil_bvalid, output, north, M5, 164.652, 386.170
   s_axil_bready, input, north, M7, 164.944, 386.170
   s_axil_bresp[0], output, north, M5, 165.324, 386.170
   s_axil_bresp[1], output, north, M7, 165.392, 386.170
   s_axil_arvalid, input, north, M5, 165.612, 386.170
   s_axil_arready, output, north, M7, 165.840, 386.170
   s_axil_araddr[0], input, north, M5, 166.092, 386.170
   s_axil_araddr[1], input, north, M7, 166.288, 386.170
   s_axil_araddr[2], input, north, M5, 166.524, 386.170
   s_axil_araddr[3], input, north, M7, 166.800, 386.170
   s_axil_araddr[4], input, north, M5, 167.004, 386.170
   s_axil_araddr[5], input, north, M7, 167.248, 386.170
   s_axil_araddr[6], input, north, M5, 167.340, 386.170
   s_axil_araddr[7], input, north, M7, 167.696, 386.170
   s_axil_araddr[8], input, north, M5, 168.060, 386.170
   s_axil_araddr[9], input, north, M7, 168.144, 386.170
   s_axil_araddr[10], input, north, M5, 168.396, 386.170
   s_axil_araddr[11], input, north, M7, 168.592, 386.170
   s_axil_rvalid, output, north, M5, 168.828, 386.170
   s_axil_rready, input, north, M7, 169.040, 386.170
   s_axil_rdata[0], output, north, M5, 169.308, 386.170
   s_axil_rdata[1], output, north, M7, 169.552, 386.170
   s_axil_rdata[2], output, north, M5, 169.740, 386.170
   s_axil_rdata[3], output, north, M7, 170.000, 386.170
   s_axil_rdata[4], output, north, M5, 170.076, 386.170
   s_axil_rdata[5], output, north, M7, 170.448, 386.170
   s_axil_rdata[6], output, north, M5, 170.748, 386.170
   s_axil_rdata[7], output, north, M7, 170.896, 386.170
   s_axil_rdata[8], output, north, M5, 171.132, 386.170
   s_axil_rdata[9], output, north, M7, 171.344, 386.170
   s_axil_rdata[10], output, north, M5, 171.612, 386.170
   s_axil_rdata[11], output, north, M7, 171.856, 386.170
   s_axil_rdata[12], output, north, M5, 172.044, 386.170
   s_axil_rdata[13], output, north, M7, 172.304, 386.170
   s_axil_rdata[14], output, north, M5, 172.524, 386.170
   s_axil_rdata[15], output, north, M7, 172.752, 386.170
   s_axil_rdata[16], output, north, M5, 172.764, 386.170
   s_axil_rdata[17], output, north, M7, 173.200, 386.170
   s_axil_rdata[18], output, north, M5, 173.436, 386.170
   s_axil_rdata[19], output, north, M7, 173.648, 386.170
   s_axil_rdata[20], output, north, M5, 173.916, 386.170
   s_axil_rdata[21], output, north, M7, 174.096, 386.170
   s_axil_rdata[22], output, north, M5, 174.348, 386.170
   s_axil_rdata[23], output, north, M7, 174.608, 386.170
   s_axil_rdata[24], output, north, M5, 174.828, 386.170
   s_axil_rdata[25], output, north, M7, 175.056, 386.170
   s_axil_rdata[26], output, north, M5, 175.260, 386.170
   s_axil_rdata[28], output, north, M5, 175.452, 386.170
   s_axil_rdata[27], output, north, M7, 175.504, 386.170
   s_axil_rdata[29], output, north, M7, 175.952, 386.170
   s_axil_rdata[30], output, north, M5, 176.172, 386.170
   s_axil_rdata[31], output, north, M7, 176.400, 386.170
   s_axil_rresp[0], output, north, M5, 176.652, 386.170
   s_axil_rresp[1], output, north, M7, 176.912, 386.170
   clk, input, west, M4, 0.200, 188.700
   rst_n, input, west, M6, 0.200, 195.344
