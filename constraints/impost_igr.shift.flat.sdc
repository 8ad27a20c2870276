# Shift mode, flat analysis of the top with its eight partitions: read after constraints/impost_igr.shift.sdc
# by the project's flat timing script only. Sign-off and the layout flow see each partition as a block, in
# whose view these registers do not appear.
#
# Every register of a partition that has a scan mux (SDFH) loads its scan input in this mode, since
# scan_en holds the mux there, so its D input captures nothing and gets no hold check, as the top's
# crossings get none (specification, Clocks and resets). Seen flat, the partition's lane-side and
# core-side registers take scan_clk through the top's two branches into the partition, whose arrivals
# differ by some tens of ps at the fast corner; their functional paths then miss hold at D, which shift
# does not use. Scan inputs, scan enables and registers without a scan mux keep their checks.
set partition_scan_flops [get_cells -filter {ref_name =~ SDFH*} u_lane*/*]
set partition_scan_d {}
foreach flop $partition_scan_flops {
  lappend partition_scan_d [get_pins [get_full_name $flop]/D]
}
set_false_path -hold -to $partition_scan_d
