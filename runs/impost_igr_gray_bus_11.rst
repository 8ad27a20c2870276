Gray buses of the routed top
============================

Build: routing run 11. Commit of the checkout: v1.0-11-g50dbfb6 (50dbfb61b53e03e4a74ee99722e5eb5b0dca05cb). Written by ``scripts/gray_bus_report.py`` from the final netlists and parasitics of both levels, flat with every partition, at the slow and the fast corner.

Each bus is measured from its launch flops' clock pins to the D pins of its first synchronizer flops. The delay is the worst of its bits, against 800 ps, and the spread is the difference between its bits' arrivals at D less their capture clocks, against 150 ps. A bus also fails where a bit passes logic other than buffers and inverters or is launched by a flop other than its own.

All 88 buses meet both limits at both corners.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - launch
     - first synchronizer flop
     - slow delay (ps)
     - slow spread (ps)
     - fast delay (ps)
     - fast spread (ps)
     - result
   * - ``u_lane0.write_pointer``
     - 4
     - ``u_lane0/u_elastic.write_gray[3:0]``
     - ``u_lane0/u_elastic.u_write_sync.stage1[3:0]``
     - 155.8
     - 20.5
     - 71.7
     - 9.8
     - met
   * - ``u_lane0.read_pointer``
     - 4
     - ``u_lane0/u_elastic.read_gray[3:0]``
     - ``u_lane0/u_elastic.u_read_sync.stage1[3:0]``
     - 152.5
     - 16.9
     - 69.5
     - 6.5
     - met
   * - ``u_lane1.write_pointer``
     - 4
     - ``u_lane1/u_elastic.write_gray[3:0]``
     - ``u_lane1/u_elastic.u_write_sync.stage1[3:0]``
     - 155.8
     - 20.5
     - 71.7
     - 9.8
     - met
   * - ``u_lane1.read_pointer``
     - 4
     - ``u_lane1/u_elastic.read_gray[3:0]``
     - ``u_lane1/u_elastic.u_read_sync.stage1[3:0]``
     - 152.5
     - 16.9
     - 69.5
     - 6.5
     - met
   * - ``u_lane2.write_pointer``
     - 4
     - ``u_lane2/u_elastic.write_gray[3:0]``
     - ``u_lane2/u_elastic.u_write_sync.stage1[3:0]``
     - 155.8
     - 20.5
     - 71.7
     - 9.8
     - met
   * - ``u_lane2.read_pointer``
     - 4
     - ``u_lane2/u_elastic.read_gray[3:0]``
     - ``u_lane2/u_elastic.u_read_sync.stage1[3:0]``
     - 152.5
     - 16.9
     - 69.5
     - 6.5
     - met
   * - ``u_lane3.write_pointer``
     - 4
     - ``u_lane3/u_elastic.write_gray[3:0]``
     - ``u_lane3/u_elastic.u_write_sync.stage1[3:0]``
     - 155.8
     - 20.5
     - 71.7
     - 9.8
     - met
   * - ``u_lane3.read_pointer``
     - 4
     - ``u_lane3/u_elastic.read_gray[3:0]``
     - ``u_lane3/u_elastic.u_read_sync.stage1[3:0]``
     - 152.5
     - 16.9
     - 69.5
     - 6.5
     - met
   * - ``u_lane4.write_pointer``
     - 4
     - ``u_lane4/u_elastic.write_gray[3:0]``
     - ``u_lane4/u_elastic.u_write_sync.stage1[3:0]``
     - 155.8
     - 20.5
     - 71.7
     - 9.8
     - met
   * - ``u_lane4.read_pointer``
     - 4
     - ``u_lane4/u_elastic.read_gray[3:0]``
     - ``u_lane4/u_elastic.u_read_sync.stage1[3:0]``
     - 152.5
     - 16.9
     - 69.5
     - 6.5
     - met
   * - ``u_lane5.write_pointer``
     - 4
     - ``u_lane5/u_elastic.write_gray[3:0]``
     - ``u_lane5/u_elastic.u_write_sync.stage1[3:0]``
     - 155.8
     - 20.5
     - 71.7
     - 9.8
     - met
   * - ``u_lane5.read_pointer``
     - 4
     - ``u_lane5/u_elastic.read_gray[3:0]``
     - ``u_lane5/u_elastic.u_read_sync.stage1[3:0]``
     - 152.5
     - 16.9
     - 69.5
     - 6.5
     - met
   * - ``u_lane6.write_pointer``
     - 4
     - ``u_lane6/u_elastic.write_gray[3:0]``
     - ``u_lane6/u_elastic.u_write_sync.stage1[3:0]``
     - 155.8
     - 20.5
     - 71.7
     - 9.8
     - met
   * - ``u_lane6.read_pointer``
     - 4
     - ``u_lane6/u_elastic.read_gray[3:0]``
     - ``u_lane6/u_elastic.u_read_sync.stage1[3:0]``
     - 152.5
     - 16.9
     - 69.5
     - 6.5
     - met
   * - ``u_lane7.write_pointer``
     - 4
     - ``u_lane7/u_elastic.write_gray[3:0]``
     - ``u_lane7/u_elastic.u_write_sync.stage1[3:0]``
     - 155.8
     - 20.5
     - 71.7
     - 9.8
     - met
   * - ``u_lane7.read_pointer``
     - 4
     - ``u_lane7/u_elastic.read_gray[3:0]``
     - ``u_lane7/u_elastic.u_read_sync.stage1[3:0]``
     - 152.5
     - 16.9
     - 69.5
     - 6.5
     - met
   * - ``u_lane0.cnt_hdr0_gray``
     - 32
     - ``u_lane0/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_hdr0.stage1[31:0]``
     - 134.6
     - 21.5
     - 66.1
     - 17.9
     - met
   * - ``u_lane0.cnt_hdr1_gray``
     - 32
     - ``u_lane0/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_hdr1.stage1[31:0]``
     - 163.3
     - 39.7
     - 79.5
     - 21.1
     - met
   * - ``u_lane0.cnt_bip_gray``
     - 32
     - ``u_lane0/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_bip.stage1[31:0]``
     - 170.5
     - 50.5
     - 82.9
     - 27.7
     - met
   * - ``u_lane0.cnt_block_loss_gray``
     - 32
     - ``u_lane0/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_block_loss.stage1[31:0]``
     - 163.6
     - 46.6
     - 79.6
     - 22.9
     - met
   * - ``u_lane0.cnt_am_loss_gray``
     - 32
     - ``u_lane0/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_am_loss.stage1[31:0]``
     - 160.0
     - 45.2
     - 77.9
     - 23.1
     - met
   * - ``u_lane1.cnt_hdr0_gray``
     - 32
     - ``u_lane1/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_hdr0.stage1[31:0]``
     - 155.6
     - 48.5
     - 76.1
     - 25.8
     - met
   * - ``u_lane1.cnt_hdr1_gray``
     - 32
     - ``u_lane1/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_hdr1.stage1[31:0]``
     - 163.3
     - 49.3
     - 79.2
     - 26.2
     - met
   * - ``u_lane1.cnt_bip_gray``
     - 32
     - ``u_lane1/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_bip.stage1[31:0]``
     - 180.9
     - 65.3
     - 89.0
     - 34.5
     - met
   * - ``u_lane1.cnt_block_loss_gray``
     - 32
     - ``u_lane1/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_block_loss.stage1[31:0]``
     - 158.8
     - 43.1
     - 78.2
     - 22.5
     - met
   * - ``u_lane1.cnt_am_loss_gray``
     - 32
     - ``u_lane1/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_am_loss.stage1[31:0]``
     - 162.7
     - 46.2
     - 79.1
     - 23.1
     - met
   * - ``u_lane2.cnt_hdr0_gray``
     - 32
     - ``u_lane2/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_hdr0.stage1[31:0]``
     - 150.5
     - 35.6
     - 74.3
     - 23.2
     - met
   * - ``u_lane2.cnt_hdr1_gray``
     - 32
     - ``u_lane2/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_hdr1.stage1[31:0]``
     - 151.5
     - 29.2
     - 74.7
     - 18.5
     - met
   * - ``u_lane2.cnt_bip_gray``
     - 32
     - ``u_lane2/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_bip.stage1[31:0]``
     - 158.0
     - 35.1
     - 76.2
     - 20.8
     - met
   * - ``u_lane2.cnt_block_loss_gray``
     - 32
     - ``u_lane2/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_block_loss.stage1[31:0]``
     - 151.8
     - 27.6
     - 74.5
     - 17.2
     - met
   * - ``u_lane2.cnt_am_loss_gray``
     - 32
     - ``u_lane2/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_am_loss.stage1[31:0]``
     - 145.6
     - 23.2
     - 71.0
     - 13.5
     - met
   * - ``u_lane3.cnt_hdr0_gray``
     - 32
     - ``u_lane3/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_hdr0.stage1[31:0]``
     - 147.7
     - 33.4
     - 72.2
     - 17.0
     - met
   * - ``u_lane3.cnt_hdr1_gray``
     - 32
     - ``u_lane3/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_hdr1.stage1[31:0]``
     - 146.8
     - 25.4
     - 71.5
     - 12.4
     - met
   * - ``u_lane3.cnt_bip_gray``
     - 32
     - ``u_lane3/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_bip.stage1[31:0]``
     - 151.3
     - 26.3
     - 73.2
     - 10.9
     - met
   * - ``u_lane3.cnt_block_loss_gray``
     - 32
     - ``u_lane3/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_block_loss.stage1[31:0]``
     - 151.9
     - 26.5
     - 73.6
     - 12.9
     - met
   * - ``u_lane3.cnt_am_loss_gray``
     - 32
     - ``u_lane3/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_am_loss.stage1[31:0]``
     - 151.2
     - 28.9
     - 73.7
     - 15.7
     - met
   * - ``u_lane4.cnt_hdr0_gray``
     - 32
     - ``u_lane4/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_hdr0.stage1[31:0]``
     - 151.7
     - 36.4
     - 73.7
     - 17.3
     - met
   * - ``u_lane4.cnt_hdr1_gray``
     - 32
     - ``u_lane4/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_hdr1.stage1[31:0]``
     - 146.8
     - 25.4
     - 71.3
     - 11.6
     - met
   * - ``u_lane4.cnt_bip_gray``
     - 32
     - ``u_lane4/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_bip.stage1[31:0]``
     - 159.2
     - 31.8
     - 78.2
     - 15.5
     - met
   * - ``u_lane4.cnt_block_loss_gray``
     - 32
     - ``u_lane4/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_block_loss.stage1[31:0]``
     - 152.0
     - 28.4
     - 74.0
     - 13.2
     - met
   * - ``u_lane4.cnt_am_loss_gray``
     - 32
     - ``u_lane4/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_am_loss.stage1[31:0]``
     - 148.6
     - 28.4
     - 72.3
     - 12.7
     - met
   * - ``u_lane5.cnt_hdr0_gray``
     - 32
     - ``u_lane5/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_hdr0.stage1[31:0]``
     - 151.4
     - 34.0
     - 73.5
     - 15.1
     - met
   * - ``u_lane5.cnt_hdr1_gray``
     - 32
     - ``u_lane5/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_hdr1.stage1[31:0]``
     - 156.4
     - 36.6
     - 77.0
     - 18.0
     - met
   * - ``u_lane5.cnt_bip_gray``
     - 32
     - ``u_lane5/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_bip.stage1[31:0]``
     - 157.1
     - 30.7
     - 76.1
     - 14.2
     - met
   * - ``u_lane5.cnt_block_loss_gray``
     - 32
     - ``u_lane5/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_block_loss.stage1[31:0]``
     - 154.4
     - 27.8
     - 75.7
     - 10.1
     - met
   * - ``u_lane5.cnt_am_loss_gray``
     - 32
     - ``u_lane5/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_am_loss.stage1[31:0]``
     - 151.3
     - 30.6
     - 73.8
     - 13.5
     - met
   * - ``u_lane6.cnt_hdr0_gray``
     - 32
     - ``u_lane6/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_hdr0.stage1[31:0]``
     - 132.5
     - 15.9
     - 64.9
     - 9.3
     - met
   * - ``u_lane6.cnt_hdr1_gray``
     - 32
     - ``u_lane6/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_hdr1.stage1[31:0]``
     - 162.4
     - 34.4
     - 79.2
     - 14.6
     - met
   * - ``u_lane6.cnt_bip_gray``
     - 32
     - ``u_lane6/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_bip.stage1[31:0]``
     - 160.8
     - 29.7
     - 78.1
     - 13.7
     - met
   * - ``u_lane6.cnt_block_loss_gray``
     - 32
     - ``u_lane6/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_block_loss.stage1[31:0]``
     - 171.6
     - 49.4
     - 83.8
     - 23.3
     - met
   * - ``u_lane6.cnt_am_loss_gray``
     - 32
     - ``u_lane6/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_am_loss.stage1[31:0]``
     - 170.3
     - 48.2
     - 82.8
     - 23.4
     - met
   * - ``u_lane7.cnt_hdr0_gray``
     - 32
     - ``u_lane7/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_hdr0.stage1[31:0]``
     - 151.6
     - 34.3
     - 73.7
     - 18.4
     - met
   * - ``u_lane7.cnt_hdr1_gray``
     - 32
     - ``u_lane7/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_hdr1.stage1[31:0]``
     - 143.3
     - 23.0
     - 69.9
     - 12.1
     - met
   * - ``u_lane7.cnt_bip_gray``
     - 32
     - ``u_lane7/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_bip.stage1[31:0]``
     - 160.3
     - 35.3
     - 77.6
     - 16.5
     - met
   * - ``u_lane7.cnt_block_loss_gray``
     - 32
     - ``u_lane7/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_block_loss.stage1[31:0]``
     - 158.5
     - 37.4
     - 77.4
     - 17.6
     - met
   * - ``u_lane7.cnt_am_loss_gray``
     - 32
     - ``u_lane7/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_am_loss.stage1[31:0]``
     - 153.8
     - 31.2
     - 74.8
     - 14.7
     - met
   * - ``unit0.pkt``
     - 32
     - ``u_port_counters.g_unit[0].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[0].u_sync_pkt.stage1[31:0]``
     - 148.4
     - 53.1
     - 70.2
     - 21.9
     - met
   * - ``unit0.drop``
     - 32
     - ``u_port_counters.g_unit[0].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[0].u_sync_drop.stage1[31:0]``
     - 148.6
     - 43.7
     - 70.0
     - 25.0
     - met
   * - ``unit0.cut``
     - 32
     - ``u_port_counters.g_unit[0].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[0].u_sync_cut.stage1[31:0]``
     - 153.4
     - 59.1
     - 71.5
     - 31.6
     - met
   * - ``unit0.deskew_err``
     - 32
     - ``u_port_counters.g_unit[0].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[0].u_sync_deskew_err.stage1[31:0]``
     - 172.8
     - 73.5
     - 80.9
     - 38.1
     - met
   * - ``unit1.pkt``
     - 32
     - ``u_port_counters.g_unit[1].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[1].u_sync_pkt.stage1[31:0]``
     - 160.6
     - 39.6
     - 75.9
     - 16.9
     - met
   * - ``unit1.drop``
     - 32
     - ``u_port_counters.g_unit[1].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[1].u_sync_drop.stage1[31:0]``
     - 159.9
     - 36.7
     - 75.5
     - 15.2
     - met
   * - ``unit1.cut``
     - 32
     - ``u_port_counters.g_unit[1].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[1].u_sync_cut.stage1[31:0]``
     - 158.2
     - 54.8
     - 74.3
     - 26.7
     - met
   * - ``unit1.deskew_err``
     - 32
     - ``u_port_counters.g_unit[1].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[1].u_sync_deskew_err.stage1[31:0]``
     - 160.2
     - 36.4
     - 75.8
     - 15.6
     - met
   * - ``unit2.pkt``
     - 32
     - ``u_port_counters.g_unit[2].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[2].u_sync_pkt.stage1[31:0]``
     - 147.0
     - 58.8
     - 69.1
     - 29.1
     - met
   * - ``unit2.drop``
     - 32
     - ``u_port_counters.g_unit[2].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[2].u_sync_drop.stage1[31:0]``
     - 161.8
     - 65.5
     - 76.0
     - 30.7
     - met
   * - ``unit2.cut``
     - 32
     - ``u_port_counters.g_unit[2].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[2].u_sync_cut.stage1[31:0]``
     - 165.3
     - 49.2
     - 77.9
     - 25.9
     - met
   * - ``unit2.deskew_err``
     - 32
     - ``u_port_counters.g_unit[2].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[2].u_sync_deskew_err.stage1[31:0]``
     - 147.7
     - 60.8
     - 69.5
     - 29.6
     - met
   * - ``unit3.pkt``
     - 32
     - ``u_port_counters.g_unit[3].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[3].u_sync_pkt.stage1[31:0]``
     - 166.2
     - 77.7
     - 76.5
     - 34.2
     - met
   * - ``unit3.drop``
     - 32
     - ``u_port_counters.g_unit[3].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[3].u_sync_drop.stage1[31:0]``
     - 145.6
     - 56.1
     - 68.5
     - 24.6
     - met
   * - ``unit3.cut``
     - 32
     - ``u_port_counters.g_unit[3].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[3].u_sync_cut.stage1[31:0]``
     - 156.9
     - 42.8
     - 73.3
     - 24.7
     - met
   * - ``unit3.deskew_err``
     - 32
     - ``u_port_counters.g_unit[3].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[3].u_sync_deskew_err.stage1[31:0]``
     - 178.5
     - 48.6
     - 83.9
     - 27.1
     - met
   * - ``unit4.pkt``
     - 32
     - ``u_port_counters.g_unit[4].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[4].u_sync_pkt.stage1[31:0]``
     - 164.8
     - 58.4
     - 76.7
     - 29.2
     - met
   * - ``unit4.drop``
     - 32
     - ``u_port_counters.g_unit[4].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[4].u_sync_drop.stage1[31:0]``
     - 144.4
     - 36.3
     - 67.2
     - 14.4
     - met
   * - ``unit4.cut``
     - 32
     - ``u_port_counters.g_unit[4].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[4].u_sync_cut.stage1[31:0]``
     - 146.7
     - 36.7
     - 69.3
     - 13.7
     - met
   * - ``unit4.deskew_err``
     - 32
     - ``u_port_counters.g_unit[4].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[4].u_sync_deskew_err.stage1[31:0]``
     - 148.1
     - 43.8
     - 69.1
     - 15.9
     - met
   * - ``unit5.pkt``
     - 32
     - ``u_port_counters.g_unit[5].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[5].u_sync_pkt.stage1[31:0]``
     - 153.0
     - 47.2
     - 71.4
     - 18.4
     - met
   * - ``unit5.drop``
     - 32
     - ``u_port_counters.g_unit[5].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[5].u_sync_drop.stage1[31:0]``
     - 148.9
     - 46.1
     - 70.0
     - 19.1
     - met
   * - ``unit5.cut``
     - 32
     - ``u_port_counters.g_unit[5].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[5].u_sync_cut.stage1[31:0]``
     - 143.9
     - 47.2
     - 68.0
     - 21.7
     - met
   * - ``unit5.deskew_err``
     - 32
     - ``u_port_counters.g_unit[5].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[5].u_sync_deskew_err.stage1[31:0]``
     - 146.2
     - 47.4
     - 68.8
     - 21.5
     - met
   * - ``unit6.pkt``
     - 32
     - ``u_port_counters.g_unit[6].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[6].u_sync_pkt.stage1[31:0]``
     - 160.7
     - 33.5
     - 76.0
     - 21.5
     - met
   * - ``unit6.drop``
     - 32
     - ``u_port_counters.g_unit[6].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[6].u_sync_drop.stage1[31:0]``
     - 161.3
     - 39.2
     - 76.2
     - 27.9
     - met
   * - ``unit6.cut``
     - 32
     - ``u_port_counters.g_unit[6].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[6].u_sync_cut.stage1[31:0]``
     - 164.7
     - 50.8
     - 78.0
     - 31.1
     - met
   * - ``unit6.deskew_err``
     - 32
     - ``u_port_counters.g_unit[6].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[6].u_sync_deskew_err.stage1[31:0]``
     - 152.8
     - 47.2
     - 71.6
     - 25.6
     - met
   * - ``unit7.pkt``
     - 32
     - ``u_port_counters.g_unit[7].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[7].u_sync_pkt.stage1[31:0]``
     - 165.8
     - 51.6
     - 78.6
     - 28.7
     - met
   * - ``unit7.drop``
     - 32
     - ``u_port_counters.g_unit[7].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[7].u_sync_drop.stage1[31:0]``
     - 152.2
     - 43.8
     - 70.5
     - 24.1
     - met
   * - ``unit7.cut``
     - 32
     - ``u_port_counters.g_unit[7].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[7].u_sync_cut.stage1[31:0]``
     - 148.4
     - 37.9
     - 69.8
     - 18.5
     - met
   * - ``unit7.deskew_err``
     - 32
     - ``u_port_counters.g_unit[7].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[7].u_sync_deskew_err.stage1[31:0]``
     - 144.5
     - 37.2
     - 67.7
     - 18.0
     - met

Result: PASS.
