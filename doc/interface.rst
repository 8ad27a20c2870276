IMPOST-IGR interface
====================

``impost_igr`` takes eight 132-bit lanes from their SerDes and FEC slices and delivers the packets of up to eight Ethernet ports on two 512-bit valid/ready streams, one for each half of the lane group. An AHB-Lite slave holds the configuration and gives access to status and counters. Each lane enters through its own partition, ``igr_lane``, which locks the lane and moves its words into ``core_clk``. The clocks, modes and formats are those of the IMPOST-IGR specification.

Top-level ports
---------------

All clocks are asynchronous to each other. Every reset is active low and asserted asynchronously. Lane ``i`` and half ``h`` take the values 0 to 7 and 0 to 1.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lane<i>_clk``
     - in
     - 1
     - own
     - recovered clock of lane ``i``, 830.08 MHz +/-100 ppm
   * - ``lane<i>_rst_n``
     - in
     - 1
     - async
     - reset of lane ``i``
   * - ``lane<i>_data``
     - in
     - 132
     - ``lane<i>_clk``
     - 132 consecutive bits of the lane, bit 0 the earliest
   * - ``lane<i>_valid``
     - in
     - 1
     - ``lane<i>_clk``
     - ``lane<i>_data`` holds new bits in this cycle. It may be high in any ``lane<i>_clk`` cycle.
   * - ``out<h>_valid``
     - out
     - 1
     - ``core_clk``
     - a beat is present on stream ``h``
   * - ``out<h>_data``
     - out
     - 512
     - ``core_clk``
     - 64 packet bytes, byte 0 of the word in bits 7:0
   * - ``out<h>_sop``
     - out
     - 1
     - ``core_clk``
     - first beat of a packet
   * - ``out<h>_eop``
     - out
     - 1
     - ``core_clk``
     - last beat of a packet
   * - ``out<h>_mty``
     - out
     - 6
     - ``core_clk``
     - empty bytes at the top of the last beat, 0 on other beats
   * - ``out<h>_port``
     - out
     - 2
     - ``core_clk``
     - port of the beat within the half
   * - ``out<h>_err``
     - out
     - 1
     - ``core_clk``
     - the packet ends with error (only with ``out<h>_eop``)
   * - ``out<h>_ready``
     - in
     - 1
     - ``core_clk``
     - the sink takes the beat at this edge
   * - ``core_clk``
     - in
     - 1
     - own
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of the core domain and of every partition's core side
   * - ``hclk``
     - in
     - 1
     - own
     - register clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - reset of the register domain
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address, bits 1:0 are ignored
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - NONSEQ and SEQ are carried out, IDLE and BUSY are not
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - write transfer
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - ignored, every transfer is a word transfer
   * - ``hburst``
     - in
     - 3
     - ``hclk``
     - ignored
   * - ``hprot``
     - in
     - 4
     - ``hclk``
     - ignored
   * - ``hmastlock``
     - in
     - 1
     - ``hclk``
     - ignored
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - bus ready, from the interconnect
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - the data phase ends in this cycle
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - always 0 (OKAY)
   * - ``scan_clk``
     - in
     - 1
     - own
     - scan clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - every register runs on ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``
     - in
     - 40
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - ``scan_clk``
     - scan chain outputs

Scan chains ``4i`` to ``4i+3`` belong to lane partition ``i``. Its chains ``4i`` and ``4i+1`` hold the registers of the lane clock tree, and ``4i+2`` and ``4i+3`` those of its core clock tree. Chains 32 to 37 hold the top's core registers and chains 38 and 39 its register-domain registers. The chains are stitched at layout, and the RTL drives ``scan_out`` to 0. In test mode the roots of the ``core_clk``, ``hclk`` and lane clock trees switch to ``scan_clk``. ``test_mode`` must not change while any clock runs.

Lane partition ports
--------------------

Each lane partition ``u_lane<i>`` has the ports below. Its south side faces the lane and its north side the top. ``lane_rst_n`` and ``core_rst_n`` are the raw asynchronous resets, and the partition synchronizes each in its own domain. ``core_clk`` arrives already switched to ``scan_clk`` in test mode by the top's clock mux.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lane_clk``
     - in
     - 1
     - own
     - lane clock, switched to ``scan_clk`` inside the partition in test mode
   * - ``lane_rst_n``
     - in
     - 1
     - async
     - lane reset
   * - ``lane_data``
     - in
     - 132
     - ``lane_clk``
     - lane bits, bit 0 the earliest
   * - ``lane_valid``
     - in
     - 1
     - ``lane_clk``
     - ``lane_data`` is new
   * - ``core_clk``
     - in
     - 1
     - own
     - core clock from the top's clock mux
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``lane_word``
     - out
     - 138
     - ``core_clk``
     - lane word, registered (fields in the specification, section Lane word)
   * - ``stat_block_lock``
     - out
     - 1
     - ``core_clk``
     - block lock, after a two-flop synchronizer
   * - ``stat_am_lock``
     - out
     - 1
     - ``core_clk``
     - AM lock, after a two-flop synchronizer
   * - ``cnt_hdr0_gray``
     - out
     - 32
     - ``lane_clk``
     - Gray count of words with an invalid header in block0
   * - ``cnt_hdr1_gray``
     - out
     - 32
     - ``lane_clk``
     - Gray count of words with an invalid header in block1
   * - ``cnt_bip_gray``
     - out
     - 32
     - ``lane_clk``
     - Gray count of markers with a BIP-8 mismatch
   * - ``cnt_block_loss_gray``
     - out
     - 32
     - ``lane_clk``
     - Gray count of block lock losses
   * - ``cnt_am_loss_gray``
     - out
     - 32
     - ``lane_clk``
     - Gray count of AM lock losses
   * - ``cfg_lane_enable``
     - in
     - 1
     - ``core_clk``
     - lane enable from the core configuration
   * - ``cfg_am_spacing``
     - in
     - 16
     - ``core_clk``
     - marker spacing in blocks, from the core configuration
   * - ``scan_clk``
     - in
     - 1
     - own
     - scan clock
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``
     - in
     - 4
     - ``scan_clk``
     - chains 0 and 1 in the lane tree, 2 and 3 in the core tree
   * - ``scan_out``
     - out
     - 4
     - ``scan_clk``
     - chain outputs, driven to 0 in the RTL

The five counter buses come straight from their launch registers and step by at most one count per ``lane_clk`` cycle, so that each crosses into ``hclk`` through a synchronizer per bit.

Registers
---------

The register port is a 32-bit AHB-Lite slave decoding ``haddr[11:0]``. Every register is a word at a word-aligned offset. Reads of offsets not listed return 0 and writes to them are ignored, as are writes to read-only registers. ``hresp`` is always OKAY.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x49475201
   * - 0x004
     - ``CTRL``
     - RW
     - datapath enable and mode
   * - 0x008
     - ``LANE_EN``
     - RW
     - lane enables
   * - 0x00C
     - ``AM_SPACING``
     - RW
     - marker spacing
   * - 0x010
     - ``STATUS``
     - RO
     - configuration update and datapath state
   * - 0x014
     - ``LANE_STATUS``
     - RO
     - lock state of every lane
   * - 0x018
     - ``PORT_STATUS``
     - RO
     - alignment of every port unit
   * - 0x100 + 0x10 i
     - lane ``i`` counters
     - RO
     - four counters of lane ``i``
   * - 0x200 + 0x10 g
     - unit ``g`` counters
     - RO
     - four counters of port unit ``g``

The fields are given below. Bits not listed read 0. The reset value is the value after ``hresetn`` unless the table names another reset.

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 8 14 36

   * - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - ``CTRL``
     - 0
     - ``DP_ENABLE``
     - RW
     - 0
     - the datapath is open
   * - ``CTRL``
     - 5:4
     - ``MODE``
     - RW
     - 0
     - 0 2x400G, 1 4x200G, 2 8x100G, 3 reserved (the datapath stays closed)
   * - ``LANE_EN``
     - 7:0
     - ``LANE_EN``
     - RW
     - 0xFF
     - bit ``i`` enables lane ``i``
   * - ``AM_SPACING``
     - 15:1
     - ``AM_SPACING``
     - RW
     - 0x4000
     - marker spacing ``S`` in blocks, even values only (bit 0 reads 0 and is ignored on write). A value below the minimum that the specification gives under Deskew is accepted, but a port can then align one marker interval off without a fault.
   * - ``STATUS``
     - 0
     - ``UPDATE_BUSY``
     - RO
     - 0
     - a configuration update is waiting or in flight
   * - ``STATUS``
     - 1
     - ``DP_ACTIVE``
     - RO
     - core
     - the core datapath is open
   * - ``STATUS``
     - 5:4
     - ``ACTIVE_MODE``
     - RO
     - core
     - the mode the core datapath runs in
   * - ``LANE_STATUS``
     - 7:0
     - ``BLOCK_LOCK``
     - RO
     - lane
     - bit ``i``, lane ``i`` holds block lock
   * - ``LANE_STATUS``
     - 15:8
     - ``AM_LOCK``
     - RO
     - lane
     - bit ``8+i``, lane ``i`` holds AM lock
   * - ``PORT_STATUS``
     - 7:0
     - ``ALIGNED``
     - RO
     - core
     - bit ``g``, the port of unit ``g`` is aligned, which it can be only while the datapath is open
   * - lane ``i`` +0x0
     - 31:0
     - ``HDR_ERR``
     - RO
     - lane
     - words with an invalid header in block0 plus those in block1, modulo 2^32
   * - lane ``i`` +0x4
     - 31:0
     - ``BIP_ERR``
     - RO
     - lane
     - markers whose BIP-8 did not match
   * - lane ``i`` +0x8
     - 31:0
     - ``BLOCK_LOSS``
     - RO
     - lane
     - Losses of block lock. The restart of a lane whose recovered clock stopped for 64 core cycles is not counted.
   * - lane ``i`` +0xC
     - 31:0
     - ``AM_LOSS``
     - RO
     - lane
     - Losses of AM lock. The restart of a lane whose recovered clock stopped for 64 core cycles is not counted.
   * - unit ``g`` +0x0
     - 31:0
     - ``PKT``
     - RO
     - core
     - packets written whole to the banks without error
   * - unit ``g`` +0x4
     - 31:0
     - ``DROP``
     - RO
     - core
     - packets dropped whole. The counter adds at most one a ``core_clk`` cycle, and up to 15 drops wait for it. Back-to-back packets shorter than 64 bytes can be dropped at one a block, up to 6.25 a cycle at 400G, 3.125 at 200G and 1.5625 at 100G, and a run of them that leaves more than 15 waiting is undercounted.
   * - unit ``g`` +0x8
     - 31:0
     - ``CUT``
     - RO
     - core
     - packets ended with error after their first word was written
   * - unit ``g`` +0xC
     - 31:0
     - ``DESKEW_ERR``
     - RO
     - core
     - deskew faults of the port

In the reset column, "core" means the field follows the core datapath and reads 0 after ``core_rst_n``, and "lane" means it follows lane ``i`` and reads 0 after ``lane<i>_rst_n``. None of these fields is changed by ``hresetn``. Every counter wraps at 2^32.

The unit index is ``g = 4h + u`` for unit ``u`` of half ``h``, which is also the port's first lane. The active units are 0 in 2x400G, 0 and 2 in 4x200G and 0 to 3 in 8x100G, in each half. The counters of inactive units do not count. ``DROP`` counts a packet shorter than 64 bytes, a packet refused by the block FIFO's wait limit at its start, a packet that the limit refuses on trial or in the two cycles after its first word, when it is 65 to 79 or 129 bytes long or its row follows a held row with no row gap between, and a packet whose first word finds no free bank word or descriptor. ``CUT`` counts a packet that ran out of bank space part way and a packet closed with error by a bad block inside it, a deskew fault or a datapath close. ``DESKEW_ERR`` counts the faults that restart an aligned port and, during the search, skew beyond the buffer or a set of marker numbers that does not form the port.

Configuration updates
---------------------

A write to ``CTRL``, ``LANE_EN`` or ``AM_SPACING`` changes the register at the end of its data phase and requests an update. The request is raised once the previous handshake has ended and the request line has been low for eight ``hclk`` cycles, so that the core's synchronizer has seen it fall. The update carries the whole configuration to the core by a four-phase handshake as the 27-bit word ``{AM_SPACING[15:0], LANE_EN[7:0], MODE[1:0], DP_ENABLE}``. ``UPDATE_BUSY`` reads 1 from the first cycle after the write until the core has acknowledged the word and the acknowledge has fallen again.

The core keeps its own copy of the word. After ``core_rst_n`` the copy holds ``DP_ENABLE`` 0, ``MODE`` 0, ``LANE_EN`` 0xFF and ``AM_SPACING`` 16,384 and asks the register domain once for the running word, which is sent without any register write.

The core applies a received word as follows. The lane enables and the marker spacing go to all eight partitions in the cycle the word arrives. A change of ``MODE``, or ``DP_ENABLE`` at 0, closes the datapath in the next cycle and clears ``DP_ACTIVE``. While the datapath is closed, every open packet ends with error, no port is aligned, no deskew fault is counted and nothing new is admitted. The deskew keeps following the markers of every lane, so once the datapath opens, each port aligns on the first marker row that it has not read before and whose markers all lie in its deskew buffers, including markers written before the opening. The new mode takes effect once both halves report that no packet is open, no written word is unread and every queue is empty, at the earliest three cycles after the close. ``ACTIVE_MODE`` changes one cycle before ``DP_ACTIVE`` rises again, so a read that returns ``DP_ACTIVE`` at 1 also returns the mode in force. With ``MODE`` 3 the datapath stays closed and ``ACTIVE_MODE`` reads 3. A word that changes only ``LANE_EN`` or ``AM_SPACING`` leaves the datapath open.

Packet streams
--------------

Stream ``out<h>`` carries the ports of half ``h``. A beat is taken at a rising edge of ``core_clk`` at which both ``out<h>_valid`` and ``out<h>_ready`` are high. Once ``out<h>_valid`` is high, the beat and ``out<h>_valid`` stay unchanged until the beat is taken, except in a core reset. ``out<h>_ready`` may change in any cycle. It only advances a short output queue, and the banks hold the rest, so a sink that holds ready low for long makes new packets of the half drop or cut when their bank space runs out.

Every packet is carried as one or more beats of 64 bytes. The first beat has ``out<h>_sop`` set and the last has ``out<h>_eop`` set, and a one-beat packet has both. ``out<h>_data[7:0]`` is the first byte of the beat and ``out<h>_data[511:504]`` the last. On a last beat, ``out<h>_mty`` gives the number of unused bytes at the top, so the packet's bytes are ``out<h>_data[8(64-mty)-1:0]``. ``out<h>_mty`` is 0 on every other beat.

``out<h>_port`` gives the port within the half, 0 in 2x400G, 0 to 1 in 4x200G and 0 to 3 in 8x100G. The global port is ``h * (ports / 2) + out<h>_port``. The ports of a half take turns word by word in a fixed rotation among the ports that have a word to send, so beats of different ports interleave and the order between ports is free. The beats of one port always come in order, and the packets of one port never interleave. A packet's beats need not be consecutive, because the stream sends a word as soon as it is written and the packet's end is known.

``out<h>_err`` is set only on a last beat, and marks a packet that was ended early by a lane or deskew fault, by a bad block inside the packet, by bank space running out or by a datapath close. The earlier beats of such a packet carry its real bytes. The data and ``out<h>_mty`` of the beat with ``out<h>_err`` carry no meaning, and the sink must discard the packet.

Register port
-------------

Once the register domain is out of reset, every write completes with no wait state and every read with one. The read data is registered in the wait cycle from the register contents of that cycle, so a read that follows a write sees the written value, and ``hrdata`` holds it in the last cycle of the data phase. Only word transfers are defined. A byte or halfword transfer is carried out as a word transfer at ``haddr[11:2]``, so a narrower write loads the whole register from ``hwdata``.

``hreadyout`` is low from the moment ``hresetn`` falls until two ``hclk`` edges after it rises, when the reset synchronizer releases. The registers that record a transfer's address phase have no reset. They load from the bus in every cycle in which ``hready`` is high, in reset as well. A transfer whose address phase is accepted with ``hready`` high while the synchronizer still holds reset, including one in the first cycle after ``hresetn`` rises, is therefore recorded. Its data phase is held with ``hreadyout`` low and completes in the first cycle after the synchronizer releases, or one cycle later for a read. This requires ``hready`` to come from the interconnect, which drives it high when no slave holds a data phase. A testbench that ties ``hready`` to ``hreadyout`` can never start such a transfer, because ``hready`` is then low throughout the reset. The interconnect must also drive ``hready`` high in at least one cycle of every reset, so that the address-phase registers hold a defined transfer when the reset ends.

Resets
------

Each domain has one reset, and a reset of one domain alone has the effects below at the ports. The partitions synchronize their own copies of ``lane<i>_rst_n`` and ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect at the ports
   * - ``lane<i>_rst_n``
     - Lane ``i`` drops block lock and AM lock, and its bits in ``LANE_STATUS`` clear. Its four counters read 0 within a few ``hclk`` cycles and count again from 0. If the lane's port is aligned, its deskew sees the lane fault, counts it in ``DESKEW_ERR``, ends the port's open packet with a beat that has ``out<h>_eop`` and ``out<h>_err`` set and clears the port's ``ALIGNED`` bit until the lane has relocked and the port is aligned again. The lane's configuration copy returns to its default and is then reloaded from the core. A lane reset while the lane's clock is stopped takes effect when the clock returns, and the lane delivers nothing before it has locked again. No register, no other lane and no other port changes.
   * - ``core_rst_n``
     - ``out0_valid`` and ``out1_valid`` fall at once and stay low while the reset is held and synchronized. A packet already started on a stream is not finished, so its last beat never comes. The deskew buffers, banks, descriptor queues and every elastic buffer empty, and the port-unit counters, ``PORT_STATUS`` and ``DP_ACTIVE`` read 0. The lane counters and the AHB-Lite registers keep their values. The core's configuration copy returns to its default and asks for the running word, and the datapath then opens in the running mode if ``DP_ENABLE`` is set. The lanes keep block lock, AM lock, their enables and their marker spacing. Once the running word has arrived, a few ``hclk`` cycles after the reset is released, each partition sends it to its lane again, so a change of ``LANE_EN`` or ``AM_SPACING`` whose transfer to a lane the reset cut short is completed then. A lane whose clock is stopped delivers nothing until the clock returns and the lane has locked again, so its port stays unaligned until then.
   * - ``hresetn``
     - ``hreadyout`` falls at once. ``CTRL``, ``LANE_EN`` and ``AM_SPACING`` return to 0, 0xFF and 0x4000 and ``UPDATE_BUSY`` to 0, and no update is sent for them. The core and the lanes keep their running configuration and traffic until the next update, which carries the whole register contents, including any field still at its default. The status bits and counters keep their values, since they live in the other domains.

An update in flight when ``hresetn`` falls is abandoned by the register domain. The word it carried stays stable, so the core either takes it whole or not at all.

Concurrent requests
-------------------

The outcomes below hold where two requests meet on one register, counter, bank or queue.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - outcome
   * - register write while an update is in flight
     - The register takes the new value at once and reads it back. The update in flight finishes with the word it carries, and one further update then carries the whole current contents. Several writes during one update result in a single further update. ``UPDATE_BUSY`` stays 1 until that one completes, and the core ends with the last written values.
   * - two writes back to back
     - Both are carried out in order, one per data phase. The core receives either one update that holds both values, or an update with the first value followed by one with both, and in either case it ends with the second write applied.
   * - counter read while the counter steps
     - The read returns a value that the counter held within the last four ``hclk`` cycles, never a mix of bits of two values, because each counter crosses in Gray code. ``HDR_ERR`` adds two such values from separate crossings. Successive reads of one counter never decrease, except across the wrap at 2^32.
   * - bank read meeting a bank write
     - The write goes first and the read waits one cycle. The order of the words of every port is kept.
   * - descriptor freed and allocated in one cycle
     - Both take place. A first word that meets a full descriptor queue in the cycle in which the stream issues the read of the oldest packet's last word takes the freed descriptor and is not dropped.
   * - ``CTRL`` write during traffic
     - A write that keeps ``MODE`` with ``DP_ENABLE`` at 1 has no effect on traffic. A write that changes ``MODE`` or clears ``DP_ENABLE`` closes the datapath as described under configuration updates. Packets open at that moment end with ``out<h>_err`` and are counted in ``CUT``, or in ``DROP`` when they are shorter than 64 bytes and nothing of them has been sent. The new mode waits until the sink has taken every beat, so it is delayed for as long as ``out<h>_ready`` is held low.
   * - fault on a port while its packet is on the stream
     - The beats already sent stand. The packet ends with one more beat that has ``out<h>_eop`` and ``out<h>_err`` set, and is counted in ``CUT``, and the fault is counted in ``DESKEW_ERR``. The other ports of the half go on undisturbed, and the port's next packet starts once it is aligned again.
   * - status read while a bit changes
     - Each status bit is sampled through its own synchronizer, so one read may show the bits of ``LANE_STATUS`` and ``PORT_STATUS`` from neighbouring cycles. The order between such bits is free.
