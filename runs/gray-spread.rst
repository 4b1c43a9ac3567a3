Gray pointer spread per bus
===========================

The arrival spread across the bits of each pointer bus at its first synchronizer stage, against 120 ps, and the longest delay from a source register to that stage, against 500 ps, for the write and read pointers of both elastic buffers: in the partition alone, and in each of the eight partitions placed in the top. The figures come from ``make gray-spread`` on the layouts of the closing run (commit 3d5df0a) with the parasitics of the sign-off extraction of each, at SS, TT and FF.

The tables are written by ``scripts/gray_table.py`` from the logs of ``make gray-spread``.

channel, SS
-----------

.. list-table::
   :header-rows: 1

   * - pointer bus
     - bits
     - arrival at the first stage (ps)
     - spread (ps)
     - source to first stage (ps)
     - result
   * - ``u_buffer_l0.write_gray``
     - 5
     - 331.4 to 341.3
     - 9.9 of 120
     - 104.7 of 500
     - met
   * - ``u_buffer_l0.read_gray``
     - 5
     - 345.4 to 352.3
     - 6.9 of 120
     - 99.2 of 500
     - met
   * - ``u_buffer_l1.write_gray``
     - 5
     - 325.5 to 332.9
     - 7.4 of 120
     - 103.8 of 500
     - met
   * - ``u_buffer_l1.read_gray``
     - 5
     - 336.0 to 343.7
     - 7.7 of 120
     - 96.8 of 500
     - met

``gray spread rra_channel func SS: PASS``

channel, TT
-----------

.. list-table::
   :header-rows: 1

   * - pointer bus
     - bits
     - arrival at the first stage (ps)
     - spread (ps)
     - source to first stage (ps)
     - result
   * - ``u_buffer_l0.write_gray``
     - 5
     - 237.0 to 243.6
     - 6.6 of 120
     - 71.3 of 500
     - met
   * - ``u_buffer_l0.read_gray``
     - 5
     - 247.6 to 252.1
     - 4.4 of 120
     - 67.8 of 500
     - met
   * - ``u_buffer_l1.write_gray``
     - 5
     - 233.7 to 238.6
     - 4.9 of 120
     - 70.8 of 500
     - met
   * - ``u_buffer_l1.read_gray``
     - 5
     - 241.1 to 246.2
     - 5.1 of 120
     - 66.2 of 500
     - met

``gray spread rra_channel func TT: PASS``

channel, FF
-----------

.. list-table::
   :header-rows: 1

   * - pointer bus
     - bits
     - arrival at the first stage (ps)
     - spread (ps)
     - source to first stage (ps)
     - result
   * - ``u_buffer_l0.write_gray``
     - 5
     - 183.7 to 188.3
     - 4.5 of 120
     - 52.6 of 500
     - met
   * - ``u_buffer_l0.read_gray``
     - 5
     - 192.3 to 195.3
     - 2.9 of 120
     - 50.2 of 500
     - met
   * - ``u_buffer_l1.write_gray``
     - 5
     - 181.9 to 185.3
     - 3.3 of 120
     - 52.1 of 500
     - met
   * - ``u_buffer_l1.read_gray``
     - 5
     - 187.4 to 190.9
     - 3.5 of 120
     - 49.0 of 500
     - met

``gray spread rra_channel func FF: PASS``

top, SS
-------

.. list-table::
   :header-rows: 1

   * - pointer bus
     - bits
     - arrival at the first stage (ps)
     - spread (ps)
     - source to first stage (ps)
     - result
   * - ``u_ch0/u_buffer_l0.write_gray``
     - 5
     - 355.3 to 365.1
     - 9.9 of 120
     - 104.7 of 500
     - met
   * - ``u_ch0/u_buffer_l0.read_gray``
     - 5
     - 585.0 to 591.9
     - 6.9 of 120
     - 99.2 of 500
     - met
   * - ``u_ch0/u_buffer_l1.write_gray``
     - 5
     - 349.5 to 356.9
     - 7.4 of 120
     - 103.8 of 500
     - met
   * - ``u_ch0/u_buffer_l1.read_gray``
     - 5
     - 575.6 to 583.3
     - 7.7 of 120
     - 96.8 of 500
     - met
   * - ``u_ch1/u_buffer_l0.write_gray``
     - 5
     - 355.6 to 365.4
     - 9.9 of 120
     - 104.7 of 500
     - met
   * - ``u_ch1/u_buffer_l0.read_gray``
     - 5
     - 585.1 to 592.1
     - 6.9 of 120
     - 99.2 of 500
     - met
   * - ``u_ch1/u_buffer_l1.write_gray``
     - 5
     - 349.3 to 356.7
     - 7.4 of 120
     - 103.8 of 500
     - met
   * - ``u_ch1/u_buffer_l1.read_gray``
     - 5
     - 575.7 to 583.4
     - 7.7 of 120
     - 96.8 of 500
     - met
   * - ``u_ch2/u_buffer_l0.write_gray``
     - 5
     - 356.9 to 366.8
     - 9.9 of 120
     - 104.7 of 500
     - met
   * - ``u_ch2/u_buffer_l0.read_gray``
     - 5
     - 585.3 to 592.3
     - 6.9 of 120
     - 99.2 of 500
     - met
   * - ``u_ch2/u_buffer_l1.write_gray``
     - 5
     - 349.3 to 356.7
     - 7.4 of 120
     - 103.8 of 500
     - met
   * - ``u_ch2/u_buffer_l1.read_gray``
     - 5
     - 575.9 to 583.6
     - 7.7 of 120
     - 96.8 of 500
     - met
   * - ``u_ch3/u_buffer_l0.write_gray``
     - 5
     - 355.4 to 365.2
     - 9.9 of 120
     - 104.7 of 500
     - met
   * - ``u_ch3/u_buffer_l0.read_gray``
     - 5
     - 584.3 to 591.2
     - 6.9 of 120
     - 99.2 of 500
     - met
   * - ``u_ch3/u_buffer_l1.write_gray``
     - 5
     - 349.0 to 356.4
     - 7.4 of 120
     - 103.8 of 500
     - met
   * - ``u_ch3/u_buffer_l1.read_gray``
     - 5
     - 574.8 to 582.5
     - 7.7 of 120
     - 96.8 of 500
     - met
   * - ``u_ch4/u_buffer_l0.write_gray``
     - 5
     - 355.4 to 365.3
     - 9.9 of 120
     - 104.7 of 500
     - met
   * - ``u_ch4/u_buffer_l0.read_gray``
     - 5
     - 599.3 to 606.3
     - 6.9 of 120
     - 99.2 of 500
     - met
   * - ``u_ch4/u_buffer_l1.write_gray``
     - 5
     - 349.4 to 356.8
     - 7.4 of 120
     - 103.8 of 500
     - met
   * - ``u_ch4/u_buffer_l1.read_gray``
     - 5
     - 589.9 to 597.6
     - 7.7 of 120
     - 96.8 of 500
     - met
   * - ``u_ch5/u_buffer_l0.write_gray``
     - 5
     - 356.2 to 366.1
     - 9.9 of 120
     - 104.7 of 500
     - met
   * - ``u_ch5/u_buffer_l0.read_gray``
     - 5
     - 598.8 to 605.8
     - 6.9 of 120
     - 99.2 of 500
     - met
   * - ``u_ch5/u_buffer_l1.write_gray``
     - 5
     - 349.1 to 356.5
     - 7.4 of 120
     - 103.8 of 500
     - met
   * - ``u_ch5/u_buffer_l1.read_gray``
     - 5
     - 589.4 to 597.1
     - 7.7 of 120
     - 96.8 of 500
     - met
   * - ``u_ch6/u_buffer_l0.write_gray``
     - 5
     - 355.3 to 365.2
     - 9.9 of 120
     - 104.7 of 500
     - met
   * - ``u_ch6/u_buffer_l0.read_gray``
     - 5
     - 594.7 to 601.6
     - 6.9 of 120
     - 99.2 of 500
     - met
   * - ``u_ch6/u_buffer_l1.write_gray``
     - 5
     - 349.4 to 356.8
     - 7.4 of 120
     - 103.8 of 500
     - met
   * - ``u_ch6/u_buffer_l1.read_gray``
     - 5
     - 585.3 to 593.0
     - 7.7 of 120
     - 96.8 of 500
     - met
   * - ``u_ch7/u_buffer_l0.write_gray``
     - 5
     - 355.2 to 365.0
     - 9.9 of 120
     - 104.7 of 500
     - met
   * - ``u_ch7/u_buffer_l0.read_gray``
     - 5
     - 594.3 to 601.2
     - 6.9 of 120
     - 99.2 of 500
     - met
   * - ``u_ch7/u_buffer_l1.write_gray``
     - 5
     - 349.1 to 356.5
     - 7.4 of 120
     - 103.8 of 500
     - met
   * - ``u_ch7/u_buffer_l1.read_gray``
     - 5
     - 584.9 to 592.6
     - 7.7 of 120
     - 96.8 of 500
     - met

``gray spread rra_top func SS: PASS``

top, TT
-------

.. list-table::
   :header-rows: 1

   * - pointer bus
     - bits
     - arrival at the first stage (ps)
     - spread (ps)
     - source to first stage (ps)
     - result
   * - ``u_ch0/u_buffer_l0.write_gray``
     - 5
     - 254.7 to 261.3
     - 6.6 of 120
     - 71.3 of 500
     - met
   * - ``u_ch0/u_buffer_l0.read_gray``
     - 5
     - 432.5 to 436.9
     - 4.4 of 120
     - 67.8 of 500
     - met
   * - ``u_ch0/u_buffer_l1.write_gray``
     - 5
     - 251.5 to 256.4
     - 4.9 of 120
     - 70.8 of 500
     - met
   * - ``u_ch0/u_buffer_l1.read_gray``
     - 5
     - 426.0 to 431.1
     - 5.1 of 120
     - 66.2 of 500
     - met
   * - ``u_ch1/u_buffer_l0.write_gray``
     - 5
     - 254.9 to 261.5
     - 6.6 of 120
     - 71.3 of 500
     - met
   * - ``u_ch1/u_buffer_l0.read_gray``
     - 5
     - 432.6 to 437.1
     - 4.4 of 120
     - 67.8 of 500
     - met
   * - ``u_ch1/u_buffer_l1.write_gray``
     - 5
     - 251.3 to 256.3
     - 4.9 of 120
     - 70.8 of 500
     - met
   * - ``u_ch1/u_buffer_l1.read_gray``
     - 5
     - 426.1 to 431.2
     - 5.1 of 120
     - 66.2 of 500
     - met
   * - ``u_ch2/u_buffer_l0.write_gray``
     - 5
     - 255.8 to 262.4
     - 6.6 of 120
     - 71.3 of 500
     - met
   * - ``u_ch2/u_buffer_l0.read_gray``
     - 5
     - 432.5 to 436.9
     - 4.4 of 120
     - 67.8 of 500
     - met
   * - ``u_ch2/u_buffer_l1.write_gray``
     - 5
     - 251.3 to 256.2
     - 4.9 of 120
     - 70.8 of 500
     - met
   * - ``u_ch2/u_buffer_l1.read_gray``
     - 5
     - 426.0 to 431.1
     - 5.1 of 120
     - 66.2 of 500
     - met
   * - ``u_ch3/u_buffer_l0.write_gray``
     - 5
     - 254.8 to 261.3
     - 6.6 of 120
     - 71.3 of 500
     - met
   * - ``u_ch3/u_buffer_l0.read_gray``
     - 5
     - 431.5 to 436.0
     - 4.4 of 120
     - 67.8 of 500
     - met
   * - ``u_ch3/u_buffer_l1.write_gray``
     - 5
     - 251.1 to 256.1
     - 4.9 of 120
     - 70.8 of 500
     - met
   * - ``u_ch3/u_buffer_l1.read_gray``
     - 5
     - 425.0 to 430.1
     - 5.1 of 120
     - 66.2 of 500
     - met
   * - ``u_ch4/u_buffer_l0.write_gray``
     - 5
     - 254.8 to 261.4
     - 6.6 of 120
     - 71.3 of 500
     - met
   * - ``u_ch4/u_buffer_l0.read_gray``
     - 5
     - 443.7 to 448.2
     - 4.4 of 120
     - 67.8 of 500
     - met
   * - ``u_ch4/u_buffer_l1.write_gray``
     - 5
     - 251.4 to 256.3
     - 4.9 of 120
     - 70.8 of 500
     - met
   * - ``u_ch4/u_buffer_l1.read_gray``
     - 5
     - 437.2 to 442.3
     - 5.1 of 120
     - 66.2 of 500
     - met
   * - ``u_ch5/u_buffer_l0.write_gray``
     - 5
     - 255.4 to 261.9
     - 6.6 of 120
     - 71.3 of 500
     - met
   * - ``u_ch5/u_buffer_l0.read_gray``
     - 5
     - 443.3 to 447.7
     - 4.4 of 120
     - 67.8 of 500
     - met
   * - ``u_ch5/u_buffer_l1.write_gray``
     - 5
     - 251.2 to 256.2
     - 4.9 of 120
     - 70.8 of 500
     - met
   * - ``u_ch5/u_buffer_l1.read_gray``
     - 5
     - 436.7 to 441.9
     - 5.1 of 120
     - 66.2 of 500
     - met
   * - ``u_ch6/u_buffer_l0.write_gray``
     - 5
     - 254.8 to 261.3
     - 6.6 of 120
     - 71.3 of 500
     - met
   * - ``u_ch6/u_buffer_l0.read_gray``
     - 5
     - 440.3 to 444.7
     - 4.4 of 120
     - 67.8 of 500
     - met
   * - ``u_ch6/u_buffer_l1.write_gray``
     - 5
     - 251.4 to 256.3
     - 4.9 of 120
     - 70.8 of 500
     - met
   * - ``u_ch6/u_buffer_l1.read_gray``
     - 5
     - 433.7 to 438.9
     - 5.1 of 120
     - 66.2 of 500
     - met
   * - ``u_ch7/u_buffer_l0.write_gray``
     - 5
     - 254.6 to 261.2
     - 6.6 of 120
     - 71.3 of 500
     - met
   * - ``u_ch7/u_buffer_l0.read_gray``
     - 5
     - 439.9 to 444.3
     - 4.4 of 120
     - 67.8 of 500
     - met
   * - ``u_ch7/u_buffer_l1.write_gray``
     - 5
     - 251.1 to 256.1
     - 4.9 of 120
     - 70.8 of 500
     - met
   * - ``u_ch7/u_buffer_l1.read_gray``
     - 5
     - 433.4 to 438.5
     - 5.1 of 120
     - 66.2 of 500
     - met

``gray spread rra_top func TT: PASS``

top, FF
-------

.. list-table::
   :header-rows: 1

   * - pointer bus
     - bits
     - arrival at the first stage (ps)
     - spread (ps)
     - source to first stage (ps)
     - result
   * - ``u_ch0/u_buffer_l0.write_gray``
     - 5
     - 197.7 to 202.3
     - 4.5 of 120
     - 52.6 of 500
     - met
   * - ``u_ch0/u_buffer_l0.read_gray``
     - 5
     - 346.2 to 349.1
     - 2.9 of 120
     - 50.2 of 500
     - met
   * - ``u_ch0/u_buffer_l1.write_gray``
     - 5
     - 196.0 to 199.3
     - 3.3 of 120
     - 52.1 of 500
     - met
   * - ``u_ch0/u_buffer_l1.read_gray``
     - 5
     - 341.3 to 344.8
     - 3.5 of 120
     - 49.0 of 500
     - met
   * - ``u_ch1/u_buffer_l0.write_gray``
     - 5
     - 197.8 to 202.4
     - 4.5 of 120
     - 52.6 of 500
     - met
   * - ``u_ch1/u_buffer_l0.read_gray``
     - 5
     - 346.3 to 349.3
     - 2.9 of 120
     - 50.2 of 500
     - met
   * - ``u_ch1/u_buffer_l1.write_gray``
     - 5
     - 195.9 to 199.3
     - 3.3 of 120
     - 52.1 of 500
     - met
   * - ``u_ch1/u_buffer_l1.read_gray``
     - 5
     - 341.4 to 344.9
     - 3.5 of 120
     - 49.0 of 500
     - met
   * - ``u_ch2/u_buffer_l0.write_gray``
     - 5
     - 198.5 to 203.0
     - 4.5 of 120
     - 52.6 of 500
     - met
   * - ``u_ch2/u_buffer_l0.read_gray``
     - 5
     - 346.1 to 349.0
     - 2.9 of 120
     - 50.2 of 500
     - met
   * - ``u_ch2/u_buffer_l1.write_gray``
     - 5
     - 195.9 to 199.3
     - 3.3 of 120
     - 52.1 of 500
     - met
   * - ``u_ch2/u_buffer_l1.read_gray``
     - 5
     - 341.2 to 344.7
     - 3.5 of 120
     - 49.0 of 500
     - met
   * - ``u_ch3/u_buffer_l0.write_gray``
     - 5
     - 197.8 to 202.3
     - 4.5 of 120
     - 52.6 of 500
     - met
   * - ``u_ch3/u_buffer_l0.read_gray``
     - 5
     - 345.2 to 348.1
     - 2.9 of 120
     - 50.2 of 500
     - met
   * - ``u_ch3/u_buffer_l1.write_gray``
     - 5
     - 195.8 to 199.2
     - 3.3 of 120
     - 52.1 of 500
     - met
   * - ``u_ch3/u_buffer_l1.read_gray``
     - 5
     - 340.3 to 343.7
     - 3.5 of 120
     - 49.0 of 500
     - met
   * - ``u_ch4/u_buffer_l0.write_gray``
     - 5
     - 197.8 to 202.3
     - 4.5 of 120
     - 52.6 of 500
     - met
   * - ``u_ch4/u_buffer_l0.read_gray``
     - 5
     - 356.0 to 358.9
     - 2.9 of 120
     - 50.2 of 500
     - met
   * - ``u_ch4/u_buffer_l1.write_gray``
     - 5
     - 196.0 to 199.3
     - 3.3 of 120
     - 52.1 of 500
     - met
   * - ``u_ch4/u_buffer_l1.read_gray``
     - 5
     - 351.1 to 354.5
     - 3.5 of 120
     - 49.0 of 500
     - met
   * - ``u_ch5/u_buffer_l0.write_gray``
     - 5
     - 198.2 to 202.7
     - 4.5 of 120
     - 52.6 of 500
     - met
   * - ``u_ch5/u_buffer_l0.read_gray``
     - 5
     - 355.5 to 358.5
     - 2.9 of 120
     - 50.2 of 500
     - met
   * - ``u_ch5/u_buffer_l1.write_gray``
     - 5
     - 196.0 to 199.3
     - 3.3 of 120
     - 52.1 of 500
     - met
   * - ``u_ch5/u_buffer_l1.read_gray``
     - 5
     - 350.6 to 354.1
     - 3.5 of 120
     - 49.0 of 500
     - met
   * - ``u_ch6/u_buffer_l0.write_gray``
     - 5
     - 197.8 to 202.3
     - 4.5 of 120
     - 52.6 of 500
     - met
   * - ``u_ch6/u_buffer_l0.read_gray``
     - 5
     - 353.1 to 356.1
     - 2.9 of 120
     - 50.2 of 500
     - met
   * - ``u_ch6/u_buffer_l1.write_gray``
     - 5
     - 196.0 to 199.3
     - 3.3 of 120
     - 52.1 of 500
     - met
   * - ``u_ch6/u_buffer_l1.read_gray``
     - 5
     - 348.2 to 351.7
     - 3.5 of 120
     - 49.0 of 500
     - met
   * - ``u_ch7/u_buffer_l0.write_gray``
     - 5
     - 197.7 to 202.2
     - 4.5 of 120
     - 52.6 of 500
     - met
   * - ``u_ch7/u_buffer_l0.read_gray``
     - 5
     - 352.8 to 355.7
     - 2.9 of 120
     - 50.2 of 500
     - met
   * - ``u_ch7/u_buffer_l1.write_gray``
     - 5
     - 195.9 to 199.2
     - 3.3 of 120
     - 52.1 of 500
     - met
   * - ``u_ch7/u_buffer_l1.read_gray``
     - 5
     - 347.9 to 351.4
     - 3.5 of 120
     - 49.0 of 500
     - met

``gray spread rra_top func FF: PASS``

