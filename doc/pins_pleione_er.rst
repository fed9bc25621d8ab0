.. Generated file, do not edit. Made by scripts/doc/pin_order.py from
   the top's final DEF build/pleione_er/r30/final/pleione_er.def, read in place of the cluster abstract.
   make pin-order checks it and make pin-order-update writes it again.

The block is 2699.440 x 2695.320 um. Offsets are pin centers in um from the
die's lower-left corner, along x on the north and south edges and along y on
the east and west edges. A row joins the bits of a bus that follow at one
pitch. Rows whose ranges overlap are interleaved along the edge.

North edge
^^^^^^^^^^

=========================  ======  =============================  ====================  ==========  =====
Pins                       Dir     Layer                          Offset (um)           Pitch (um)  Count
=========================  ======  =============================  ====================  ==========  =====
``array0_spike_id[0:7]``   input   Metal4                         815.040 to 821.760    0.960       8
``array0_spike_ready``     output  Metal4                         822.720               -           1
``array0_spike_valid``     input   Metal4                         823.680               -           1
``array0_syn_valid``       output  Metal4                         838.080               -           1
``array0_syn_ready``       input   Metal4                         843.840               -           1
``array0_syn_word[0:32]``  output  Metal4                         866.880 to 897.600    0.960       33
``mesh_n_in_flit[0:31]``   input   Metal2 and Metal4 alternately  1333.440 to 1348.320  0.480       32
``mesh_n_in_valid``        input   Metal2                         1348.800              -           1
``mesh_n_out_credit``      input   Metal4                         1349.280              -           1
``mesh_n_out_flit[0:31]``  output  Metal2 and Metal4 alternately  1349.760 to 1364.640  0.480       32
``mesh_n_out_valid``       output  Metal2                         1365.120              -           1
``mesh_n_in_credit``       output  Metal4                         1365.600              -           1
``array1_syn_word[32:0]``  output  Metal4                         1801.920 to 1832.640  0.960       33
``array1_syn_ready``       input   Metal4                         1855.680              -           1
``array1_syn_valid``       output  Metal4                         1861.440              -           1
``array1_spike_valid``     input   Metal4                         1875.840              -           1
``array1_spike_ready``     output  Metal4                         1876.800              -           1
``array1_spike_id[7:0]``   input   Metal4                         1877.760 to 1884.480  0.960       8
=========================  ======  =============================  ====================  ==========  =====

158 pins.

East edge
^^^^^^^^^

=========================  ======  ======  ====================  ==========  =====
Pins                       Dir     Layer   Offset (um)           Pitch (um)  Count
=========================  ======  ======  ====================  ==========  =====
``mesh_e_in_flit[0:31]``   input   Metal3  1305.360 to 1344.420  1.260       32
``mesh_e_in_valid``        input   Metal3  1345.680              -           1
``mesh_e_out_credit``      input   Metal3  1346.940              -           1
``mesh_e_out_flit[0:31]``  output  Metal3  1348.200 to 1387.260  1.260       32
``mesh_e_out_valid``       output  Metal3  1388.520              -           1
``mesh_e_in_credit``       output  Metal3  1389.780              -           1
=========================  ======  ======  ====================  ==========  =====

68 pins.

South edge
^^^^^^^^^^

=========================  ======  =============================  ====================  ==========  =====
Pins                       Dir     Layer                          Offset (um)           Pitch (um)  Count
=========================  ======  =============================  ====================  ==========  =====
``array2_spike_id[0:7]``   input   Metal4                         815.040 to 821.760    0.960       8
``array2_spike_ready``     output  Metal4                         822.720               -           1
``array2_spike_valid``     input   Metal4                         823.680               -           1
``array2_syn_valid``       output  Metal4                         838.080               -           1
``array2_syn_ready``       input   Metal4                         843.840               -           1
``array2_syn_word[0:32]``  output  Metal4                         866.880 to 897.600    0.960       33
``mesh_s_in_flit[0:31]``   input   Metal2 and Metal4 alternately  1333.440 to 1348.320  0.480       32
``mesh_s_in_valid``        input   Metal2                         1348.800              -           1
``mesh_s_out_credit``      input   Metal4                         1349.280              -           1
``mesh_s_out_flit[0:31]``  output  Metal2 and Metal4 alternately  1349.760 to 1364.640  0.480       32
``mesh_s_out_valid``       output  Metal2                         1365.120              -           1
``mesh_s_in_credit``       output  Metal4                         1365.600              -           1
``array3_syn_word[32:0]``  output  Metal4                         1801.920 to 1832.640  0.960       33
``array3_syn_ready``       input   Metal4                         1855.680              -           1
``array3_syn_valid``       output  Metal4                         1861.440              -           1
``array3_spike_valid``     input   Metal4                         1875.840              -           1
``array3_spike_ready``     output  Metal4                         1876.800              -           1
``array3_spike_id[7:0]``   input   Metal4                         1877.760 to 1884.480  0.960       8
=========================  ======  =============================  ====================  ==========  =====

158 pins.

West edge
^^^^^^^^^

=========================  ======  ======  ====================  ==========  =====
Pins                       Dir     Layer   Offset (um)           Pitch (um)  Count
=========================  ======  ======  ====================  ==========  =====
``clk``                    input   Metal3  1176.840              -           1
``rst_n``                  input   Metal3  1179.360              -           1
``reg_clk``                input   Metal3  1186.920              -           1
``reg_rst_n``              input   Metal3  1188.180              -           1
``reg_req``                input   Metal3  1189.440              -           1
``reg_write``              input   Metal3  1190.700              -           1
``reg_addr[0:15]``         input   Metal3  1191.960 to 1210.860  1.260       16
``reg_wdata[0:31]``        input   Metal3  1212.120 to 1251.180  1.260       32
``reg_ack``                output  Metal3  1252.440              -           1
``reg_rdata[0:31]``        output  Metal3  1253.700 to 1292.760  1.260       32
``mesh_w_in_flit[0:31]``   input   Metal3  1305.360 to 1344.420  1.260       32
``mesh_w_in_valid``        input   Metal3  1345.680              -           1
``mesh_w_out_credit``      input   Metal3  1346.940              -           1
``mesh_w_out_flit[0:31]``  output  Metal3  1348.200 to 1387.260  1.260       32
``mesh_w_out_valid``       output  Metal3  1388.520              -           1
``mesh_w_in_credit``       output  Metal3  1389.780              -           1
``scan_en``                input   Metal3  1396.080              -           1
``test_mode``              input   Metal3  1397.340              -           1
``scan_in[0:20]``          input   Metal3  1398.600 to 1423.800  1.260       21
``scan_out[0:20]``         output  Metal3  1425.060 to 1450.260  1.260       21
=========================  ======  ======  ====================  ==========  =====

199 pins.

Supply pins
^^^^^^^^^^^

=======  =========  ==================================  =====================================  ==========
Pin      Layer      Shapes                              Centers (um)                           Pitch (um)
=======  =========  ==================================  =====================================  ==========
``VDD``  TopMetal2  36 straps east-west, 4.000 wide     y 10.000 to 2656.000                   75.600
``VDD``  TopMetal2  1 strap east-west, 2.000 wide       y 2686.000                             -
``VDD``  Metal1     58 shorter shapes on the west edge  x 0.000 to 0.160, y 3.560 to 2687.800  -
``VDD``  TopMetal2  37 shorter shapes on the west edge  x 0.000 to 2.000, y 8.000 to 2687.000  -
``VSS``  TopMetal2  35 straps east-west, 4.000 wide     y 47.800 to 2618.200                   75.600
``VSS``  TopMetal2  2 straps east-west, 2.000 wide      y 2.000, 2690.000                      -
``VSS``  Metal1     58 shorter shapes on the west edge  x 0.000 to 0.160, y 7.340 to 2691.580  -
``VSS``  TopMetal2  37 shorter shapes on the west edge  x 0.000 to 2.000, y 1.000 to 2691.000  -
=======  =========  ==================================  =====================================  ==========
