Gray buses of the routed top
============================

Build: routing run 10. Commit of the checkout: 9a70876 (9a7087670d5789e66417f0ac43f92c2d3c7b2ff7). Written by ``scripts/gray_bus_report.py`` from the final netlists and parasitics of both levels, flat with every partition, at the slow and the fast corner.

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
     - 137.1
     - 20.9
     - 67.5
     - 17.6
     - met
   * - ``u_lane0.cnt_hdr1_gray``
     - 32
     - ``u_lane0/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_hdr1.stage1[31:0]``
     - 159.6
     - 35.6
     - 78.0
     - 19.1
     - met
   * - ``u_lane0.cnt_bip_gray``
     - 32
     - ``u_lane0/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_bip.stage1[31:0]``
     - 197.6
     - 75.9
     - 96.5
     - 39.8
     - met
   * - ``u_lane0.cnt_block_loss_gray``
     - 32
     - ``u_lane0/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_block_loss.stage1[31:0]``
     - 164.9
     - 51.1
     - 80.2
     - 26.4
     - met
   * - ``u_lane0.cnt_am_loss_gray``
     - 32
     - ``u_lane0/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_am_loss.stage1[31:0]``
     - 146.8
     - 35.3
     - 71.6
     - 20.7
     - met
   * - ``u_lane1.cnt_hdr0_gray``
     - 32
     - ``u_lane1/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_hdr0.stage1[31:0]``
     - 156.1
     - 51.8
     - 76.6
     - 28.1
     - met
   * - ``u_lane1.cnt_hdr1_gray``
     - 32
     - ``u_lane1/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_hdr1.stage1[31:0]``
     - 161.2
     - 47.9
     - 78.1
     - 25.0
     - met
   * - ``u_lane1.cnt_bip_gray``
     - 32
     - ``u_lane1/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_bip.stage1[31:0]``
     - 185.1
     - 69.0
     - 90.0
     - 34.6
     - met
   * - ``u_lane1.cnt_block_loss_gray``
     - 32
     - ``u_lane1/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_block_loss.stage1[31:0]``
     - 157.0
     - 44.7
     - 76.6
     - 22.4
     - met
   * - ``u_lane1.cnt_am_loss_gray``
     - 32
     - ``u_lane1/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_am_loss.stage1[31:0]``
     - 177.8
     - 64.1
     - 86.4
     - 32.6
     - met
   * - ``u_lane2.cnt_hdr0_gray``
     - 32
     - ``u_lane2/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_hdr0.stage1[31:0]``
     - 156.0
     - 37.9
     - 76.0
     - 24.1
     - met
   * - ``u_lane2.cnt_hdr1_gray``
     - 32
     - ``u_lane2/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_hdr1.stage1[31:0]``
     - 152.4
     - 31.0
     - 74.9
     - 19.0
     - met
   * - ``u_lane2.cnt_bip_gray``
     - 32
     - ``u_lane2/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_bip.stage1[31:0]``
     - 157.7
     - 35.5
     - 76.3
     - 20.4
     - met
   * - ``u_lane2.cnt_block_loss_gray``
     - 32
     - ``u_lane2/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_block_loss.stage1[31:0]``
     - 151.3
     - 28.1
     - 74.3
     - 17.7
     - met
   * - ``u_lane2.cnt_am_loss_gray``
     - 32
     - ``u_lane2/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_am_loss.stage1[31:0]``
     - 147.6
     - 30.3
     - 71.9
     - 18.9
     - met
   * - ``u_lane3.cnt_hdr0_gray``
     - 32
     - ``u_lane3/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_hdr0.stage1[31:0]``
     - 149.7
     - 35.5
     - 73.0
     - 17.8
     - met
   * - ``u_lane3.cnt_hdr1_gray``
     - 32
     - ``u_lane3/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_hdr1.stage1[31:0]``
     - 145.2
     - 24.2
     - 70.8
     - 12.3
     - met
   * - ``u_lane3.cnt_bip_gray``
     - 32
     - ``u_lane3/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_bip.stage1[31:0]``
     - 150.9
     - 25.6
     - 72.9
     - 10.8
     - met
   * - ``u_lane3.cnt_block_loss_gray``
     - 32
     - ``u_lane3/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_block_loss.stage1[31:0]``
     - 150.3
     - 25.4
     - 73.6
     - 12.7
     - met
   * - ``u_lane3.cnt_am_loss_gray``
     - 32
     - ``u_lane3/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_am_loss.stage1[31:0]``
     - 148.6
     - 29.1
     - 72.4
     - 15.7
     - met
   * - ``u_lane4.cnt_hdr0_gray``
     - 32
     - ``u_lane4/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_hdr0.stage1[31:0]``
     - 151.8
     - 34.3
     - 74.1
     - 16.5
     - met
   * - ``u_lane4.cnt_hdr1_gray``
     - 32
     - ``u_lane4/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_hdr1.stage1[31:0]``
     - 145.5
     - 24.2
     - 71.2
     - 11.2
     - met
   * - ``u_lane4.cnt_bip_gray``
     - 32
     - ``u_lane4/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_bip.stage1[31:0]``
     - 156.4
     - 27.7
     - 77.0
     - 13.1
     - met
   * - ``u_lane4.cnt_block_loss_gray``
     - 32
     - ``u_lane4/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_block_loss.stage1[31:0]``
     - 154.0
     - 29.2
     - 75.0
     - 13.0
     - met
   * - ``u_lane4.cnt_am_loss_gray``
     - 32
     - ``u_lane4/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_am_loss.stage1[31:0]``
     - 147.6
     - 26.5
     - 71.9
     - 12.1
     - met
   * - ``u_lane5.cnt_hdr0_gray``
     - 32
     - ``u_lane5/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_hdr0.stage1[31:0]``
     - 153.0
     - 30.9
     - 74.4
     - 13.4
     - met
   * - ``u_lane5.cnt_hdr1_gray``
     - 32
     - ``u_lane5/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_hdr1.stage1[31:0]``
     - 156.7
     - 32.8
     - 77.2
     - 15.7
     - met
   * - ``u_lane5.cnt_bip_gray``
     - 32
     - ``u_lane5/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_bip.stage1[31:0]``
     - 158.8
     - 28.2
     - 77.0
     - 13.1
     - met
   * - ``u_lane5.cnt_block_loss_gray``
     - 32
     - ``u_lane5/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_block_loss.stage1[31:0]``
     - 162.2
     - 31.8
     - 78.8
     - 13.1
     - met
   * - ``u_lane5.cnt_am_loss_gray``
     - 32
     - ``u_lane5/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_am_loss.stage1[31:0]``
     - 153.0
     - 25.4
     - 74.7
     - 12.3
     - met
   * - ``u_lane6.cnt_hdr0_gray``
     - 32
     - ``u_lane6/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_hdr0.stage1[31:0]``
     - 132.8
     - 15.5
     - 65.0
     - 9.2
     - met
   * - ``u_lane6.cnt_hdr1_gray``
     - 32
     - ``u_lane6/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_hdr1.stage1[31:0]``
     - 165.5
     - 35.8
     - 80.6
     - 13.7
     - met
   * - ``u_lane6.cnt_bip_gray``
     - 32
     - ``u_lane6/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_bip.stage1[31:0]``
     - 160.6
     - 23.8
     - 78.0
     - 12.1
     - met
   * - ``u_lane6.cnt_block_loss_gray``
     - 32
     - ``u_lane6/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_block_loss.stage1[31:0]``
     - 151.8
     - 28.1
     - 74.7
     - 13.7
     - met
   * - ``u_lane6.cnt_am_loss_gray``
     - 32
     - ``u_lane6/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_am_loss.stage1[31:0]``
     - 168.2
     - 40.5
     - 81.8
     - 19.2
     - met
   * - ``u_lane7.cnt_hdr0_gray``
     - 32
     - ``u_lane7/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_hdr0.stage1[31:0]``
     - 151.6
     - 34.4
     - 73.8
     - 18.5
     - met
   * - ``u_lane7.cnt_hdr1_gray``
     - 32
     - ``u_lane7/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_hdr1.stage1[31:0]``
     - 144.3
     - 25.8
     - 70.4
     - 14.9
     - met
   * - ``u_lane7.cnt_bip_gray``
     - 32
     - ``u_lane7/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_bip.stage1[31:0]``
     - 159.0
     - 33.9
     - 77.8
     - 17.0
     - met
   * - ``u_lane7.cnt_block_loss_gray``
     - 32
     - ``u_lane7/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_block_loss.stage1[31:0]``
     - 156.1
     - 34.1
     - 76.2
     - 16.0
     - met
   * - ``u_lane7.cnt_am_loss_gray``
     - 32
     - ``u_lane7/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_am_loss.stage1[31:0]``
     - 154.1
     - 31.0
     - 74.8
     - 14.5
     - met
   * - ``unit0.pkt``
     - 32
     - ``u_port_counters.g_unit[0].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[0].u_sync_pkt.stage1[31:0]``
     - 148.1
     - 54.4
     - 70.0
     - 23.0
     - met
   * - ``unit0.drop``
     - 32
     - ``u_port_counters.g_unit[0].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[0].u_sync_drop.stage1[31:0]``
     - 148.4
     - 44.6
     - 69.9
     - 25.5
     - met
   * - ``unit0.cut``
     - 32
     - ``u_port_counters.g_unit[0].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[0].u_sync_cut.stage1[31:0]``
     - 154.1
     - 58.3
     - 71.8
     - 32.0
     - met
   * - ``unit0.deskew_err``
     - 32
     - ``u_port_counters.g_unit[0].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[0].u_sync_deskew_err.stage1[31:0]``
     - 173.3
     - 73.9
     - 81.1
     - 38.7
     - met
   * - ``unit1.pkt``
     - 32
     - ``u_port_counters.g_unit[1].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[1].u_sync_pkt.stage1[31:0]``
     - 160.5
     - 37.8
     - 75.9
     - 15.7
     - met
   * - ``unit1.drop``
     - 32
     - ``u_port_counters.g_unit[1].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[1].u_sync_drop.stage1[31:0]``
     - 159.9
     - 34.6
     - 75.5
     - 15.6
     - met
   * - ``unit1.cut``
     - 32
     - ``u_port_counters.g_unit[1].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[1].u_sync_cut.stage1[31:0]``
     - 158.4
     - 58.1
     - 74.4
     - 29.0
     - met
   * - ``unit1.deskew_err``
     - 32
     - ``u_port_counters.g_unit[1].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[1].u_sync_deskew_err.stage1[31:0]``
     - 160.1
     - 34.7
     - 75.8
     - 15.7
     - met
   * - ``unit2.pkt``
     - 32
     - ``u_port_counters.g_unit[2].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[2].u_sync_pkt.stage1[31:0]``
     - 147.0
     - 61.3
     - 69.1
     - 31.5
     - met
   * - ``unit2.drop``
     - 32
     - ``u_port_counters.g_unit[2].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[2].u_sync_drop.stage1[31:0]``
     - 161.1
     - 69.0
     - 75.6
     - 33.3
     - met
   * - ``unit2.cut``
     - 32
     - ``u_port_counters.g_unit[2].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[2].u_sync_cut.stage1[31:0]``
     - 166.2
     - 51.5
     - 78.3
     - 27.4
     - met
   * - ``unit2.deskew_err``
     - 32
     - ``u_port_counters.g_unit[2].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[2].u_sync_deskew_err.stage1[31:0]``
     - 147.5
     - 63.6
     - 69.4
     - 31.8
     - met
   * - ``unit3.pkt``
     - 32
     - ``u_port_counters.g_unit[3].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[3].u_sync_pkt.stage1[31:0]``
     - 165.9
     - 79.7
     - 76.3
     - 36.0
     - met
   * - ``unit3.drop``
     - 32
     - ``u_port_counters.g_unit[3].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[3].u_sync_drop.stage1[31:0]``
     - 148.8
     - 57.2
     - 69.9
     - 25.5
     - met
   * - ``unit3.cut``
     - 32
     - ``u_port_counters.g_unit[3].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[3].u_sync_cut.stage1[31:0]``
     - 155.6
     - 43.7
     - 72.7
     - 25.4
     - met
   * - ``unit3.deskew_err``
     - 32
     - ``u_port_counters.g_unit[3].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[3].u_sync_deskew_err.stage1[31:0]``
     - 177.9
     - 47.6
     - 83.6
     - 27.5
     - met
   * - ``unit4.pkt``
     - 32
     - ``u_port_counters.g_unit[4].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[4].u_sync_pkt.stage1[31:0]``
     - 164.9
     - 58.9
     - 76.8
     - 30.5
     - met
   * - ``unit4.drop``
     - 32
     - ``u_port_counters.g_unit[4].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[4].u_sync_drop.stage1[31:0]``
     - 144.5
     - 37.2
     - 67.2
     - 14.7
     - met
   * - ``unit4.cut``
     - 32
     - ``u_port_counters.g_unit[4].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[4].u_sync_cut.stage1[31:0]``
     - 146.2
     - 36.6
     - 69.1
     - 13.7
     - met
   * - ``unit4.deskew_err``
     - 32
     - ``u_port_counters.g_unit[4].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[4].u_sync_deskew_err.stage1[31:0]``
     - 148.0
     - 44.2
     - 69.2
     - 16.5
     - met
   * - ``unit5.pkt``
     - 32
     - ``u_port_counters.g_unit[5].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[5].u_sync_pkt.stage1[31:0]``
     - 151.3
     - 46.2
     - 70.7
     - 18.0
     - met
   * - ``unit5.drop``
     - 32
     - ``u_port_counters.g_unit[5].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[5].u_sync_drop.stage1[31:0]``
     - 149.1
     - 45.9
     - 70.1
     - 18.9
     - met
   * - ``unit5.cut``
     - 32
     - ``u_port_counters.g_unit[5].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[5].u_sync_cut.stage1[31:0]``
     - 144.1
     - 48.2
     - 67.9
     - 22.3
     - met
   * - ``unit5.deskew_err``
     - 32
     - ``u_port_counters.g_unit[5].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[5].u_sync_deskew_err.stage1[31:0]``
     - 146.1
     - 47.0
     - 68.8
     - 21.6
     - met
   * - ``unit6.pkt``
     - 32
     - ``u_port_counters.g_unit[6].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[6].u_sync_pkt.stage1[31:0]``
     - 180.2
     - 55.1
     - 83.4
     - 26.6
     - met
   * - ``unit6.drop``
     - 32
     - ``u_port_counters.g_unit[6].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[6].u_sync_drop.stage1[31:0]``
     - 161.2
     - 39.3
     - 76.2
     - 28.4
     - met
   * - ``unit6.cut``
     - 32
     - ``u_port_counters.g_unit[6].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[6].u_sync_cut.stage1[31:0]``
     - 197.6
     - 72.0
     - 91.4
     - 34.1
     - met
   * - ``unit6.deskew_err``
     - 32
     - ``u_port_counters.g_unit[6].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[6].u_sync_deskew_err.stage1[31:0]``
     - 152.8
     - 49.7
     - 71.6
     - 26.4
     - met
   * - ``unit7.pkt``
     - 32
     - ``u_port_counters.g_unit[7].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[7].u_sync_pkt.stage1[31:0]``
     - 164.8
     - 51.5
     - 78.2
     - 28.8
     - met
   * - ``unit7.drop``
     - 32
     - ``u_port_counters.g_unit[7].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[7].u_sync_drop.stage1[31:0]``
     - 150.9
     - 43.4
     - 69.9
     - 24.1
     - met
   * - ``unit7.cut``
     - 32
     - ``u_port_counters.g_unit[7].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[7].u_sync_cut.stage1[31:0]``
     - 148.3
     - 36.6
     - 69.8
     - 18.6
     - met
   * - ``unit7.deskew_err``
     - 32
     - ``u_port_counters.g_unit[7].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[7].u_sync_deskew_err.stage1[31:0]``
     - 144.4
     - 37.7
     - 67.7
     - 18.5
     - met

Result: PASS.
