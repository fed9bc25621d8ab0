.. Generated file, do not edit. Made by scripts/doc/pin_order.py from
   the partition abstract build/core_router/views/core_router.lef.
   make pin-order checks it and make pin-order-update writes it again.

The block is 1314.720 x 1122.660 um. Offsets are pin centers in um from the
abstract's origin, its lower-left corner as placed for u_core0 (R0), along x on
the north and south edges and along y on the east and west edges. A row joins
the bits of a bus that follow at one pitch. Rows whose ranges overlap are
interleaved along the edge.

North edge
^^^^^^^^^^

========================  ======  ======  ==================  ==========  =====
Pins                      Dir     Layer   Offset (um)         Pitch (um)  Count
========================  ======  ======  ==================  ==========  =====
``array_spike_id[0:7]``   input   Metal4  800.160 to 806.880  0.960       8
``array_spike_ready``     output  Metal4  807.840             -           1
``array_spike_valid``     input   Metal4  808.800             -           1
``array_syn_valid``       output  Metal4  823.200             -           1
``array_syn_ready``       input   Metal4  828.960             -           1
``array_syn_word[0:32]``  output  Metal4  852.000 to 882.720  0.960       33
========================  ======  ======  ==================  ==========  =====

45 pins.

East edge
^^^^^^^^^

No signal pins.

South edge
^^^^^^^^^^

=====================  ======  ======  ====================  ==========  =====
Pins                   Dir     Layer   Offset (um)           Pitch (um)  Count
=====================  ======  ======  ====================  ==========  =====
``link_event[0:31]``   output  Metal4  995.040 to 1024.800   0.960       32
``cfg_wdata[0:31]``    input   Metal4  1025.760 to 1055.520  0.960       32
``cfg_rdata[0:31]``    output  Metal4  1056.480 to 1086.240  0.960       32
``cfg_addr[0:11]``     input   Metal4  1087.200 to 1097.760  0.960       12
``scan_out[0:3]``      output  Metal4  1098.720 to 1101.600  0.960       4
``scan_in[0:3]``       input   Metal4  1102.560 to 1105.440  0.960       4
``link_tag[0:10]``     input   Metal4  1106.400 to 1116.000  0.960       11
``cfg_ack``            output  Metal4  1116.960              -           1
``cfg_req``            input   Metal4  1117.920              -           1
``cfg_write``          input   Metal4  1118.880              -           1
``clk``                input   Metal4  1119.840              -           1
``link_event_credit``  input   Metal4  1120.800              -           1
``link_event_valid``   output  Metal4  1121.760              -           1
``link_tag_credit``    output  Metal4  1122.720              -           1
``link_tag_valid``     input   Metal4  1123.680              -           1
``rst_n``              input   Metal4  1124.640              -           1
``scan_en``            input   Metal4  1125.600              -           1
=====================  ======  ======  ====================  ==========  =====

137 pins.

West edge
^^^^^^^^^

No signal pins.

Supply pins
^^^^^^^^^^^

=======  =========  ==============================================  =========================================  ==========
Pin      Layer      Shapes                                          Centers (um)                               Pitch (um)
=======  =========  ==============================================  =========================================  ==========
``VDD``  TopMetal1  17 straps north-south, 2.200 wide               x 56.200 to 1265.800                       75.600
``VDD``  TopMetal1  34 shorter shapes on the north and south edges  x 55.100 to 1266.900, y 0.000 to 1122.660  -
``VSS``  TopMetal1  18 straps north-south, 2.200 wide               x 18.400 to 1303.600                       75.600
``VSS``  TopMetal1  36 shorter shapes on the north and south edges  x 17.300 to 1304.700, y 0.000 to 1122.660  -
=======  =========  ==============================================  =========================================  ==========
