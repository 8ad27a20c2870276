Gray buses of the routed top
============================

Build: routing run 12. Commit of the checkout: ac74f0e (ac74f0e392a042c4c583cb4d99b8703173004d96). Written by ``scripts/gray_bus_report.py`` from the final netlists and parasitics of both levels, flat with every partition, at the slow and the fast corner.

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
     - 134.4
     - 21.7
     - 65.9
     - 18.1
     - met
   * - ``u_lane0.cnt_hdr1_gray``
     - 32
     - ``u_lane0/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_hdr1.stage1[31:0]``
     - 161.7
     - 38.8
     - 78.8
     - 20.8
     - met
   * - ``u_lane0.cnt_bip_gray``
     - 32
     - ``u_lane0/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_bip.stage1[31:0]``
     - 169.2
     - 49.4
     - 82.3
     - 27.4
     - met
   * - ``u_lane0.cnt_block_loss_gray``
     - 32
     - ``u_lane0/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_block_loss.stage1[31:0]``
     - 162.3
     - 45.8
     - 79.2
     - 22.9
     - met
   * - ``u_lane0.cnt_am_loss_gray``
     - 32
     - ``u_lane0/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[0].u_sync_am_loss.stage1[31:0]``
     - 158.7
     - 44.4
     - 77.4
     - 23.0
     - met
   * - ``u_lane1.cnt_hdr0_gray``
     - 32
     - ``u_lane1/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_hdr0.stage1[31:0]``
     - 153.8
     - 45.4
     - 75.3
     - 23.7
     - met
   * - ``u_lane1.cnt_hdr1_gray``
     - 32
     - ``u_lane1/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_hdr1.stage1[31:0]``
     - 161.8
     - 45.9
     - 78.6
     - 24.0
     - met
   * - ``u_lane1.cnt_bip_gray``
     - 32
     - ``u_lane1/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_bip.stage1[31:0]``
     - 178.2
     - 60.8
     - 87.8
     - 31.8
     - met
   * - ``u_lane1.cnt_block_loss_gray``
     - 32
     - ``u_lane1/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_block_loss.stage1[31:0]``
     - 156.5
     - 39.4
     - 77.1
     - 20.3
     - met
   * - ``u_lane1.cnt_am_loss_gray``
     - 32
     - ``u_lane1/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[1].u_sync_am_loss.stage1[31:0]``
     - 161.2
     - 43.2
     - 78.4
     - 21.0
     - met
   * - ``u_lane2.cnt_hdr0_gray``
     - 32
     - ``u_lane2/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_hdr0.stage1[31:0]``
     - 149.0
     - 34.3
     - 73.0
     - 22.2
     - met
   * - ``u_lane2.cnt_hdr1_gray``
     - 32
     - ``u_lane2/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_hdr1.stage1[31:0]``
     - 150.8
     - 29.1
     - 74.4
     - 18.8
     - met
   * - ``u_lane2.cnt_bip_gray``
     - 32
     - ``u_lane2/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_bip.stage1[31:0]``
     - 158.5
     - 36.2
     - 76.5
     - 20.9
     - met
   * - ``u_lane2.cnt_block_loss_gray``
     - 32
     - ``u_lane2/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_block_loss.stage1[31:0]``
     - 151.9
     - 28.1
     - 74.6
     - 17.9
     - met
   * - ``u_lane2.cnt_am_loss_gray``
     - 32
     - ``u_lane2/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[2].u_sync_am_loss.stage1[31:0]``
     - 145.1
     - 22.8
     - 70.8
     - 13.9
     - met
   * - ``u_lane3.cnt_hdr0_gray``
     - 32
     - ``u_lane3/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_hdr0.stage1[31:0]``
     - 146.4
     - 32.5
     - 71.6
     - 16.5
     - met
   * - ``u_lane3.cnt_hdr1_gray``
     - 32
     - ``u_lane3/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_hdr1.stage1[31:0]``
     - 146.1
     - 25.0
     - 71.2
     - 12.2
     - met
   * - ``u_lane3.cnt_bip_gray``
     - 32
     - ``u_lane3/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_bip.stage1[31:0]``
     - 150.4
     - 25.7
     - 73.0
     - 10.7
     - met
   * - ``u_lane3.cnt_block_loss_gray``
     - 32
     - ``u_lane3/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_block_loss.stage1[31:0]``
     - 151.1
     - 25.8
     - 73.3
     - 13.1
     - met
   * - ``u_lane3.cnt_am_loss_gray``
     - 32
     - ``u_lane3/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[3].u_sync_am_loss.stage1[31:0]``
     - 150.7
     - 29.0
     - 73.5
     - 16.0
     - met
   * - ``u_lane4.cnt_hdr0_gray``
     - 32
     - ``u_lane4/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_hdr0.stage1[31:0]``
     - 150.4
     - 35.0
     - 73.2
     - 16.6
     - met
   * - ``u_lane4.cnt_hdr1_gray``
     - 32
     - ``u_lane4/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_hdr1.stage1[31:0]``
     - 146.3
     - 25.0
     - 71.1
     - 11.4
     - met
   * - ``u_lane4.cnt_bip_gray``
     - 32
     - ``u_lane4/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_bip.stage1[31:0]``
     - 158.1
     - 30.4
     - 77.8
     - 14.9
     - met
   * - ``u_lane4.cnt_block_loss_gray``
     - 32
     - ``u_lane4/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_block_loss.stage1[31:0]``
     - 151.3
     - 27.5
     - 73.8
     - 12.7
     - met
   * - ``u_lane4.cnt_am_loss_gray``
     - 32
     - ``u_lane4/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[4].u_sync_am_loss.stage1[31:0]``
     - 147.7
     - 27.3
     - 71.9
     - 12.2
     - met
   * - ``u_lane5.cnt_hdr0_gray``
     - 32
     - ``u_lane5/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_hdr0.stage1[31:0]``
     - 150.4
     - 33.7
     - 73.2
     - 14.7
     - met
   * - ``u_lane5.cnt_hdr1_gray``
     - 32
     - ``u_lane5/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_hdr1.stage1[31:0]``
     - 155.1
     - 35.8
     - 76.5
     - 17.5
     - met
   * - ``u_lane5.cnt_bip_gray``
     - 32
     - ``u_lane5/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_bip.stage1[31:0]``
     - 156.1
     - 30.2
     - 75.8
     - 13.9
     - met
   * - ``u_lane5.cnt_block_loss_gray``
     - 32
     - ``u_lane5/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_block_loss.stage1[31:0]``
     - 150.7
     - 25.8
     - 73.3
     - 8.8
     - met
   * - ``u_lane5.cnt_am_loss_gray``
     - 32
     - ``u_lane5/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[5].u_sync_am_loss.stage1[31:0]``
     - 149.5
     - 30.8
     - 73.0
     - 13.6
     - met
   * - ``u_lane6.cnt_hdr0_gray``
     - 32
     - ``u_lane6/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_hdr0.stage1[31:0]``
     - 131.9
     - 15.0
     - 64.7
     - 9.1
     - met
   * - ``u_lane6.cnt_hdr1_gray``
     - 32
     - ``u_lane6/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_hdr1.stage1[31:0]``
     - 161.6
     - 34.1
     - 78.8
     - 14.4
     - met
   * - ``u_lane6.cnt_bip_gray``
     - 32
     - ``u_lane6/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_bip.stage1[31:0]``
     - 158.3
     - 28.9
     - 76.9
     - 13.2
     - met
   * - ``u_lane6.cnt_block_loss_gray``
     - 32
     - ``u_lane6/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_block_loss.stage1[31:0]``
     - 169.6
     - 47.2
     - 82.9
     - 22.2
     - met
   * - ``u_lane6.cnt_am_loss_gray``
     - 32
     - ``u_lane6/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[6].u_sync_am_loss.stage1[31:0]``
     - 169.1
     - 47.7
     - 82.3
     - 23.2
     - met
   * - ``u_lane7.cnt_hdr0_gray``
     - 32
     - ``u_lane7/u_counters.u_hdr0.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_hdr0.stage1[31:0]``
     - 150.8
     - 34.0
     - 73.4
     - 18.4
     - met
   * - ``u_lane7.cnt_hdr1_gray``
     - 32
     - ``u_lane7/u_counters.u_hdr1.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_hdr1.stage1[31:0]``
     - 142.9
     - 23.4
     - 69.8
     - 12.4
     - met
   * - ``u_lane7.cnt_bip_gray``
     - 32
     - ``u_lane7/u_counters.u_bip.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_bip.stage1[31:0]``
     - 159.2
     - 35.0
     - 77.2
     - 16.3
     - met
   * - ``u_lane7.cnt_block_loss_gray``
     - 32
     - ``u_lane7/u_counters.u_block_loss.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_block_loss.stage1[31:0]``
     - 157.2
     - 36.4
     - 76.8
     - 17.3
     - met
   * - ``u_lane7.cnt_am_loss_gray``
     - 32
     - ``u_lane7/u_counters.u_am_loss.gray[31:0]``
     - ``u_count_read.g_lane[7].u_sync_am_loss.stage1[31:0]``
     - 152.8
     - 30.8
     - 74.3
     - 14.5
     - met
   * - ``unit0.pkt``
     - 32
     - ``u_port_counters.g_unit[0].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[0].u_sync_pkt.stage1[31:0]``
     - 145.7
     - 49.6
     - 69.0
     - 20.0
     - met
   * - ``unit0.drop``
     - 32
     - ``u_port_counters.g_unit[0].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[0].u_sync_drop.stage1[31:0]``
     - 146.2
     - 41.9
     - 69.0
     - 24.5
     - met
   * - ``unit0.cut``
     - 32
     - ``u_port_counters.g_unit[0].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[0].u_sync_cut.stage1[31:0]``
     - 151.2
     - 55.6
     - 70.7
     - 31.1
     - met
   * - ``unit0.deskew_err``
     - 32
     - ``u_port_counters.g_unit[0].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[0].u_sync_deskew_err.stage1[31:0]``
     - 171.2
     - 70.8
     - 80.2
     - 37.6
     - met
   * - ``unit1.pkt``
     - 32
     - ``u_port_counters.g_unit[1].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[1].u_sync_pkt.stage1[31:0]``
     - 158.4
     - 38.6
     - 75.0
     - 16.4
     - met
   * - ``unit1.drop``
     - 32
     - ``u_port_counters.g_unit[1].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[1].u_sync_drop.stage1[31:0]``
     - 157.2
     - 35.7
     - 74.5
     - 14.8
     - met
   * - ``unit1.cut``
     - 32
     - ``u_port_counters.g_unit[1].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[1].u_sync_cut.stage1[31:0]``
     - 155.4
     - 53.5
     - 73.1
     - 26.2
     - met
   * - ``unit1.deskew_err``
     - 32
     - ``u_port_counters.g_unit[1].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[1].u_sync_deskew_err.stage1[31:0]``
     - 157.7
     - 35.5
     - 74.8
     - 15.1
     - met
   * - ``unit2.pkt``
     - 32
     - ``u_port_counters.g_unit[2].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[2].u_sync_pkt.stage1[31:0]``
     - 145.2
     - 55.3
     - 68.4
     - 27.2
     - met
   * - ``unit2.drop``
     - 32
     - ``u_port_counters.g_unit[2].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[2].u_sync_drop.stage1[31:0]``
     - 159.0
     - 62.1
     - 74.7
     - 28.9
     - met
   * - ``unit2.cut``
     - 32
     - ``u_port_counters.g_unit[2].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[2].u_sync_cut.stage1[31:0]``
     - 164.5
     - 46.1
     - 77.6
     - 24.4
     - met
   * - ``unit2.deskew_err``
     - 32
     - ``u_port_counters.g_unit[2].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[2].u_sync_deskew_err.stage1[31:0]``
     - 146.1
     - 58.7
     - 68.8
     - 28.0
     - met
   * - ``unit3.pkt``
     - 32
     - ``u_port_counters.g_unit[3].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[3].u_sync_pkt.stage1[31:0]``
     - 163.6
     - 74.6
     - 75.3
     - 32.4
     - met
   * - ``unit3.drop``
     - 32
     - ``u_port_counters.g_unit[3].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[3].u_sync_drop.stage1[31:0]``
     - 143.3
     - 54.1
     - 67.7
     - 23.4
     - met
   * - ``unit3.cut``
     - 32
     - ``u_port_counters.g_unit[3].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[3].u_sync_cut.stage1[31:0]``
     - 153.2
     - 39.9
     - 71.8
     - 23.2
     - met
   * - ``unit3.deskew_err``
     - 32
     - ``u_port_counters.g_unit[3].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[3].u_sync_deskew_err.stage1[31:0]``
     - 174.9
     - 49.1
     - 82.3
     - 25.7
     - met
   * - ``unit4.pkt``
     - 32
     - ``u_port_counters.g_unit[4].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[4].u_sync_pkt.stage1[31:0]``
     - 161.8
     - 56.0
     - 75.4
     - 28.7
     - met
   * - ``unit4.drop``
     - 32
     - ``u_port_counters.g_unit[4].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[4].u_sync_drop.stage1[31:0]``
     - 141.6
     - 35.4
     - 66.3
     - 15.1
     - met
   * - ``unit4.cut``
     - 32
     - ``u_port_counters.g_unit[4].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[4].u_sync_cut.stage1[31:0]``
     - 144.9
     - 35.6
     - 68.5
     - 13.3
     - met
   * - ``unit4.deskew_err``
     - 32
     - ``u_port_counters.g_unit[4].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[4].u_sync_deskew_err.stage1[31:0]``
     - 146.0
     - 43.3
     - 68.0
     - 15.7
     - met
   * - ``unit5.pkt``
     - 32
     - ``u_port_counters.g_unit[5].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[5].u_sync_pkt.stage1[31:0]``
     - 150.7
     - 46.3
     - 70.5
     - 18.0
     - met
   * - ``unit5.drop``
     - 32
     - ``u_port_counters.g_unit[5].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[5].u_sync_drop.stage1[31:0]``
     - 147.0
     - 45.6
     - 69.3
     - 19.0
     - met
   * - ``unit5.cut``
     - 32
     - ``u_port_counters.g_unit[5].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[5].u_sync_cut.stage1[31:0]``
     - 141.9
     - 45.4
     - 67.0
     - 20.9
     - met
   * - ``unit5.deskew_err``
     - 32
     - ``u_port_counters.g_unit[5].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[5].u_sync_deskew_err.stage1[31:0]``
     - 143.4
     - 46.1
     - 67.7
     - 20.8
     - met
   * - ``unit6.pkt``
     - 32
     - ``u_port_counters.g_unit[6].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[6].u_sync_pkt.stage1[31:0]``
     - 158.8
     - 34.8
     - 75.2
     - 22.0
     - met
   * - ``unit6.drop``
     - 32
     - ``u_port_counters.g_unit[6].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[6].u_sync_drop.stage1[31:0]``
     - 159.7
     - 37.9
     - 75.6
     - 27.1
     - met
   * - ``unit6.cut``
     - 32
     - ``u_port_counters.g_unit[6].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[6].u_sync_cut.stage1[31:0]``
     - 162.9
     - 49.8
     - 77.3
     - 30.5
     - met
   * - ``unit6.deskew_err``
     - 32
     - ``u_port_counters.g_unit[6].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[6].u_sync_deskew_err.stage1[31:0]``
     - 150.4
     - 45.9
     - 70.6
     - 25.0
     - met
   * - ``unit7.pkt``
     - 32
     - ``u_port_counters.g_unit[7].u_pkt.gray[31:0]``
     - ``u_count_read.g_unit[7].u_sync_pkt.stage1[31:0]``
     - 163.3
     - 51.9
     - 77.6
     - 28.9
     - met
   * - ``unit7.drop``
     - 32
     - ``u_port_counters.g_unit[7].u_drop.gray[31:0]``
     - ``u_count_read.g_unit[7].u_sync_drop.stage1[31:0]``
     - 148.0
     - 40.6
     - 68.6
     - 22.7
     - met
   * - ``unit7.cut``
     - 32
     - ``u_port_counters.g_unit[7].u_cut.gray[31:0]``
     - ``u_count_read.g_unit[7].u_sync_cut.stage1[31:0]``
     - 145.0
     - 37.0
     - 68.3
     - 18.4
     - met
   * - ``unit7.deskew_err``
     - 32
     - ``u_port_counters.g_unit[7].u_deskew_err.gray[31:0]``
     - ``u_count_read.g_unit[7].u_sync_deskew_err.stage1[31:0]``
     - 142.5
     - 36.5
     - 66.8
     - 17.8
     - met

Result: PASS.
