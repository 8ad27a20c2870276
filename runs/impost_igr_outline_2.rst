impost_igr outline, run 2
=========================

Attempt 1 at 4:1: the plan's homes for the two widest buses.

Cause and change
----------------

The plan puts each bank's write and read registers in its bank channel and the stream registers in the
output band over the SRAM row, so that neither the bank write data nor the read data crosses the band.
The flow had never held them there. The placement hook held each bank's 518 write registers
(``bank_wd_n`` and ``bank_addr``) in an inclusive region over its channel and each half's 2,175 stream
registers in the output band over its four banks, at 721.98 x 192.51 um (working tree of 7d6178e, main
build). A second form (run a3, after attempt 2 below) held only the write registers, in the same channels
as attempt 2's bank select cells, and a third (a5) did so with those cells in one group per channel.

Result
------

Holding the registers moved them but not the logic that feeds them, which synthesis leaves unnamed: the
select and rotation cells stayed in the band, and the words now ran from them to the registers and back.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1, 4:1 (a0)
     - write and stream registers held (main build)
     - write registers held, with attempts 2 and 3 (a5)
   * - band's worst cut
     - 112.4%
     - 120.4% (3,465 wires, x = 512.6 um)
     - 101.4% (2,919 wires, x = 141.6 um)
   * - largest groups at that cut
     - bank to stream 950, writer to bank 302
     - bank to stream 1,090, realign to writer 834, reorder to decode 564
     - realign to writer 1,452 (50%), bank to stream 318
   * - global route
     - 27% over, peak 358%
     - 29% over, peak 370% at (234.8, 68.4)
     - 17% over, peak 336% in the strip
   * - placed core_clk setup WNS (endpoints)
     - -60.0 ps (22)
     - -224 ps (489)
     - -558 ps (142)

The a3 form stopped in detailed placement (``DPL-0034``, 2,075 cells of banks 1, 2, 5 and 6), because its
write-register regions and the bank select regions overlapped on the same channels. With the registers in
the channels the realigners' 512-bit words must reach all four channels of a half, which is worse than the
bank write words they replace. This attempt was dropped.
