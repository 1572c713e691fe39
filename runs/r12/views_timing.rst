Timing models against the block
===============================

Port timing in ps from the launching clock edge at its source pin, worst over the ports of each group, from the block's own SDC on the routed netlist and from the parent harness on the models. Tolerance 2.0 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ports
     - figure
     - count
     - block
     - model
     - largest difference
     - state
   * - func
     - SS
     - ``dsc_``
     - forwarded clock, early
     - 1
     - 268.7
     - 268.6
     - -0.0 (dsc_clk)
     - agrees
   * - func
     - SS
     - ``dsc_``
     - forwarded clock, late
     - 1
     - 305.5
     - 305.9
     - +0.4 (dsc_clk)
     - agrees
   * - func
     - SS
     - ``dsc_``
     - earliest arrival allowed
     - 130
     - 212.0
     - 217.4
     - +5.4 (dsc_in_valid)
     - explained (1)
   * - func
     - SS
     - ``dsc_``
     - latest arrival allowed
     - 130
     - 3309.7
     - 3304.6
     - -5.1 (dsc_in_data[115])
     - explained (1)
   * - func
     - SS
     - ``dsc_``
     - earliest clock to output
     - 130
     - 390.5
     - 390.4
     - -0.3 (dsc_out_data[78])
     - agrees
   * - func
     - SS
     - ``dsc_``
     - latest clock to output
     - 130
     - 562.9
     - 563.3
     - +0.5 (dsc_out_data[77])
     - agrees
   * - func
     - SS
     - ``fc_``
     - forwarded clock, early
     - 1
     - 351.3
     - 351.1
     - -0.2 (fc_clk)
     - agrees
   * - func
     - SS
     - ``fc_``
     - forwarded clock, late
     - 1
     - 400.3
     - 400.8
     - +0.5 (fc_clk)
     - agrees
   * - func
     - SS
     - ``fc_``
     - earliest arrival allowed
     - 525
     - 241.7
     - 247.1
     - +6.0 (fc_data[493])
     - explained (1)
   * - func
     - SS
     - ``fc_``
     - latest arrival allowed
     - 525
     - 1835.8
     - 1831.0
     - -5.2 (fc_data[450])
     - explained (1)
   * - func
     - SS
     - ``fc_``
     - earliest clock to output
     - 1
     - 522.7
     - 522.7
     - +0.0 (fc_ready)
     - agrees
   * - func
     - SS
     - ``fc_``
     - latest clock to output
     - 1
     - 622.3
     - 622.7
     - +0.3 (fc_ready)
     - agrees
   * - func
     - SS
     - ``ib_``
     - earliest arrival allowed
     - 4
     - 225.1
     - 225.3
     - +0.2 (ib_crd_inc[0])
     - agrees
   * - func
     - SS
     - ``ib_``
     - latest arrival allowed
     - 4
     - 1020.1
     - 1020.2
     - +0.1 (ib_crd_inc[2])
     - agrees
   * - func
     - SS
     - ``ib_``
     - earliest clock to output
     - 263
     - 372.4
     - 372.4
     - -0.4 (ib_data[117])
     - agrees
   * - func
     - SS
     - ``ib_``
     - latest clock to output
     - 263
     - 536.9
     - 537.2
     - +0.6 (ib_data[112])
     - agrees
   * - func
     - SS
     - ``ring_``
     - earliest arrival allowed
     - 33
     - 35.3
     - 35.4
     - +0.0 (ring_in_data[4])
     - agrees
   * - func
     - SS
     - ``ring_``
     - latest arrival allowed
     - 33
     - 9389.7
     - 9389.7
     - -0.1 (ring_in_data[28])
     - agrees
   * - func
     - SS
     - ``ring_``
     - earliest clock to output
     - 33
     - 209.3
     - 209.2
     - -0.1 (ring_out_data[1])
     - agrees
   * - func
     - SS
     - ``ring_``
     - latest clock to output
     - 33
     - 288.5
     - 288.6
     - +0.1 (ring_out_data[10])
     - agrees
   * - func
     - FF
     - ``dsc_``
     - forwarded clock, early
     - 1
     - 163.4
     - 163.4
     - +0.0 (dsc_clk)
     - agrees
   * - func
     - FF
     - ``dsc_``
     - forwarded clock, late
     - 1
     - 185.2
     - 185.4
     - +0.3 (dsc_clk)
     - agrees
   * - func
     - FF
     - ``dsc_``
     - earliest arrival allowed
     - 130
     - 151.8
     - 154.6
     - +2.8 (dsc_in_data[92])
     - explained (1)
   * - func
     - FF
     - ``dsc_``
     - latest arrival allowed
     - 130
     - 3490.8
     - 3488.3
     - -2.5 (dsc_in_data[13])
     - explained (1)
   * - func
     - FF
     - ``dsc_``
     - earliest clock to output
     - 130
     - 237.2
     - 237.1
     - -0.2 (dsc_out_data[62])
     - agrees
   * - func
     - FF
     - ``dsc_``
     - latest clock to output
     - 130
     - 321.8
     - 322.2
     - +0.4 (dsc_out_data[122])
     - agrees
   * - func
     - FF
     - ``fc_``
     - forwarded clock, early
     - 1
     - 219.9
     - 219.8
     - -0.1 (fc_clk)
     - agrees
   * - func
     - FF
     - ``fc_``
     - forwarded clock, late
     - 1
     - 249.6
     - 249.9
     - +0.4 (fc_clk)
     - agrees
   * - func
     - FF
     - ``fc_``
     - earliest arrival allowed
     - 525
     - 159.4
     - 162.4
     - +3.1 (fc_data[493])
     - explained (1)
   * - func
     - FF
     - ``fc_``
     - latest arrival allowed
     - 525
     - 1857.9
     - 1855.6
     - -2.9 (fc_data[500])
     - explained (1)
   * - func
     - FF
     - ``fc_``
     - earliest clock to output
     - 1
     - 306.0
     - 306.0
     - -0.0 (fc_ready)
     - agrees
   * - func
     - FF
     - ``fc_``
     - latest clock to output
     - 1
     - 355.0
     - 355.3
     - +0.2 (fc_ready)
     - agrees
   * - func
     - FF
     - ``ib_``
     - earliest arrival allowed
     - 4
     - 171.5
     - 171.6
     - +0.1 (ib_crd_inc[0])
     - agrees
   * - func
     - FF
     - ``ib_``
     - latest arrival allowed
     - 4
     - 1007.8
     - 1008.0
     - +0.1 (ib_crd_inc[1])
     - agrees
   * - func
     - FF
     - ``ib_``
     - earliest clock to output
     - 263
     - 232.7
     - 232.7
     - -0.2 (ib_data[122])
     - agrees
   * - func
     - FF
     - ``ib_``
     - latest clock to output
     - 263
     - 319.6
     - 319.8
     - +0.4 (ib_data[122])
     - agrees
   * - func
     - FF
     - ``ring_``
     - earliest arrival allowed
     - 33
     - 36.4
     - 36.3
     - -0.0 (ring_in_data[19])
     - agrees
   * - func
     - FF
     - ``ring_``
     - latest arrival allowed
     - 33
     - 9546.0
     - 9546.0
     - -0.1 (ring_in_data[28])
     - agrees
   * - func
     - FF
     - ``ring_``
     - earliest clock to output
     - 33
     - 116.4
     - 116.3
     - -0.0 (ring_out_data[1])
     - agrees
   * - func
     - FF
     - ``ring_``
     - latest clock to output
     - 33
     - 158.3
     - 158.4
     - +0.2 (ring_out_data[14])
     - agrees
   * - shift
     - SS
     - ``dsc_``
     - forwarded clock, early
     - 1
     - 297.7
     - 297.7
     - -0.0 (dsc_clk)
     - agrees
   * - shift
     - SS
     - ``dsc_``
     - forwarded clock, late
     - 1
     - 335.7
     - 336.1
     - +0.4 (dsc_clk)
     - agrees
   * - shift
     - SS
     - ``dsc_``
     - earliest arrival allowed
     - 130
     - 247.4
     - 247.6
     - +0.2 (dsc_in_data[50])
     - agrees
   * - shift
     - SS
     - ``dsc_``
     - latest arrival allowed
     - 130
     - 9378.8
     - 9379.0
     - +0.2 (dsc_in_data[86])
     - agrees
   * - shift
     - SS
     - ``dsc_``
     - earliest clock to output
     - 130
     - 419.5
     - 419.5
     - -0.3 (dsc_out_data[77])
     - agrees
   * - shift
     - SS
     - ``dsc_``
     - latest clock to output
     - 130
     - 593.1
     - 593.3
     - +0.6 (dsc_out_data[96])
     - agrees
   * - shift
     - SS
     - ``fc_``
     - forwarded clock, early
     - 1
     - 379.4
     - 379.4
     - -0.0 (fc_clk)
     - agrees
   * - shift
     - SS
     - ``fc_``
     - forwarded clock, late
     - 1
     - 427.4
     - 428.0
     - +0.5 (fc_clk)
     - agrees
   * - shift
     - SS
     - ``fc_``
     - earliest arrival allowed
     - 525
     - 274.0
     - 274.3
     - +0.8 (fc_data[493])
     - agrees
   * - shift
     - SS
     - ``fc_``
     - latest arrival allowed
     - 525
     - 9731.3
     - 9731.8
     - +0.8 (fc_data[493])
     - agrees
   * - shift
     - SS
     - ``fc_``
     - earliest clock to output
     - 1
     - 550.9
     - 550.5
     - -0.4 (fc_ready)
     - agrees
   * - shift
     - SS
     - ``fc_``
     - latest clock to output
     - 1
     - 649.4
     - 650.1
     - +0.7 (fc_ready)
     - agrees
   * - shift
     - SS
     - ``ib_``
     - earliest arrival allowed
     - 4
     - 225.1
     - 225.3
     - +0.2 (ib_crd_inc[0])
     - agrees
   * - shift
     - SS
     - ``ib_``
     - latest arrival allowed
     - 4
     - 9808.9
     - 9809.0
     - +0.1 (ib_crd_inc[3])
     - agrees
   * - shift
     - SS
     - ``ib_``
     - earliest clock to output
     - 263
     - 372.4
     - 372.4
     - -0.4 (ib_data[117])
     - agrees
   * - shift
     - SS
     - ``ib_``
     - latest clock to output
     - 263
     - 536.9
     - 537.2
     - +0.6 (ib_data[112])
     - agrees
   * - shift
     - SS
     - ``ring_``
     - earliest arrival allowed
     - 33
     - 261.0
     - 261.1
     - +0.2 (ring_in_data[11])
     - agrees
   * - shift
     - SS
     - ``ring_``
     - latest arrival allowed
     - 33
     - 9590.7
     - 9590.8
     - +0.2 (ring_in_data[12])
     - agrees
   * - shift
     - SS
     - ``ring_``
     - earliest clock to output
     - 33
     - 410.3
     - 410.0
     - -0.3 (ring_out_data[1])
     - agrees
   * - shift
     - SS
     - ``ring_``
     - latest clock to output
     - 33
     - 514.1
     - 514.6
     - +0.6 (ring_out_data[11])
     - agrees
   * - shift
     - SS
     - ``rst_``
     - earliest arrival allowed
     - 2
     - 251.4
     - 251.5
     - +0.2 (rst_ring_n)
     - agrees
   * - shift
     - SS
     - ``rst_``
     - latest arrival allowed
     - 2
     - 9300.1
     - 9300.2
     - +0.1 (rst_ring_n)
     - agrees
   * - shift
     - SS
     - ``scan_``
     - earliest arrival allowed
     - 16
     - 271.6
     - 271.8
     - +0.2 (scan_in[14])
     - agrees
   * - shift
     - SS
     - ``scan_``
     - latest arrival allowed
     - 16
     - 9780.7
     - 9780.8
     - +0.2 (scan_in[14])
     - agrees
   * - shift
     - SS
     - ``scan_``
     - earliest clock to output
     - 16
     - 418.7
     - 418.6
     - -0.4 (scan_out[8])
     - agrees
   * - shift
     - SS
     - ``scan_``
     - latest clock to output
     - 16
     - 608.7
     - 609.3
     - +0.6 (scan_out[8])
     - agrees
   * - shift
     - FF
     - ``dsc_``
     - forwarded clock, early
     - 1
     - 184.1
     - 184.1
     - -0.0 (dsc_clk)
     - agrees
   * - shift
     - FF
     - ``dsc_``
     - forwarded clock, late
     - 1
     - 206.8
     - 207.1
     - +0.3 (dsc_clk)
     - agrees
   * - shift
     - FF
     - ``dsc_``
     - earliest arrival allowed
     - 130
     - 176.1
     - 176.3
     - +0.2 (dsc_in_data[100])
     - agrees
   * - shift
     - FF
     - ``dsc_``
     - latest arrival allowed
     - 130
     - 9554.2
     - 9554.3
     - +0.1 (dsc_in_data[50])
     - agrees
   * - shift
     - FF
     - ``dsc_``
     - earliest clock to output
     - 130
     - 258.0
     - 257.8
     - -0.2 (dsc_out_data[124])
     - agrees
   * - shift
     - FF
     - ``dsc_``
     - latest clock to output
     - 130
     - 343.6
     - 344.0
     - +0.4 (dsc_out_data[78])
     - agrees
   * - shift
     - FF
     - ``fc_``
     - forwarded clock, early
     - 1
     - 240.1
     - 240.1
     - -0.0 (fc_clk)
     - agrees
   * - shift
     - FF
     - ``fc_``
     - forwarded clock, late
     - 1
     - 269.7
     - 270.0
     - +0.4 (fc_clk)
     - agrees
   * - shift
     - FF
     - ``fc_``
     - earliest arrival allowed
     - 525
     - 182.1
     - 182.5
     - +0.5 (fc_data[493])
     - agrees
   * - shift
     - FF
     - ``fc_``
     - latest arrival allowed
     - 525
     - 9748.1
     - 9748.5
     - +0.8 (fc_data[493])
     - agrees
   * - shift
     - FF
     - ``fc_``
     - earliest clock to output
     - 1
     - 326.2
     - 326.2
     - -0.0 (fc_ready)
     - agrees
   * - shift
     - FF
     - ``fc_``
     - latest clock to output
     - 1
     - 375.1
     - 375.6
     - +0.5 (fc_ready)
     - agrees
   * - shift
     - FF
     - ``ib_``
     - earliest arrival allowed
     - 4
     - 171.5
     - 171.6
     - +0.1 (ib_crd_inc[0])
     - agrees
   * - shift
     - FF
     - ``ib_``
     - latest arrival allowed
     - 4
     - 9796.7
     - 9796.8
     - +0.1 (ib_crd_inc[0])
     - agrees
   * - shift
     - FF
     - ``ib_``
     - earliest clock to output
     - 263
     - 232.7
     - 232.7
     - -0.2 (ib_data[122])
     - agrees
   * - shift
     - FF
     - ``ib_``
     - latest clock to output
     - 263
     - 319.6
     - 319.8
     - +0.4 (ib_data[122])
     - agrees
   * - shift
     - FF
     - ``ring_``
     - earliest arrival allowed
     - 33
     - 178.8
     - 179.0
     - +0.1 (ring_in_data[4])
     - agrees
   * - shift
     - FF
     - ``ring_``
     - latest arrival allowed
     - 33
     - 9673.9
     - 9674.0
     - +0.1 (ring_in_data[12])
     - agrees
   * - shift
     - FF
     - ``ring_``
     - earliest clock to output
     - 33
     - 244.2
     - 244.1
     - -0.2 (ring_out_data[4])
     - agrees
   * - shift
     - FF
     - ``ring_``
     - latest clock to output
     - 33
     - 300.8
     - 301.0
     - +0.4 (ring_out_data[1])
     - agrees
   * - shift
     - FF
     - ``rst_``
     - earliest arrival allowed
     - 2
     - 177.0
     - 177.2
     - +0.1 (rst_n)
     - agrees
   * - shift
     - FF
     - ``rst_``
     - latest arrival allowed
     - 2
     - 9503.9
     - 9504.0
     - +0.1 (rst_ring_n)
     - agrees
   * - shift
     - FF
     - ``scan_``
     - earliest arrival allowed
     - 16
     - 176.4
     - 176.5
     - +0.1 (scan_in[14])
     - agrees
   * - shift
     - FF
     - ``scan_``
     - latest arrival allowed
     - 16
     - 9784.5
     - 9784.6
     - +0.1 (scan_in[3])
     - agrees
   * - shift
     - FF
     - ``scan_``
     - earliest clock to output
     - 16
     - 252.6
     - 252.6
     - -0.2 (scan_out[4])
     - agrees
   * - shift
     - FF
     - ``scan_``
     - latest clock to output
     - 16
     - 360.6
     - 361.1
     - +0.5 (scan_out[8])
     - agrees

(1) Inside the block the forwarded clock and the port registers' clock share the path from the clk_f pin through the divider, and the block's timing credits the common-path pessimism on it. The model relates the ports to the clk_f pin, so the parent cannot credit it and sees these inputs tighter by that amount.
