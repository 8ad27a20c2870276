IMPOST-IGR specification
=================

IMPOST-IGR is the ingress of one 800G Ethernet lane group. Eight lanes arrive from their SerDes and FEC slices on their own recovered clocks. Each lane is locked and moved into the core clock by a hardened lane partition, ``igr_lane``. The top, ``impost_igr``, deskews the lanes of each port, reorders, descrambles and decodes them, realigns each packet to start a 64-byte word and writes it into on-chip banks. Two 512-bit valid/ready streams, one for each half of the group, carry the packets out cut-through. The block is built on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The ports and registers are given in the interface description, and the placement of the partitions and memories in the floorplan section below.

Formats
-------

Blocks
~~~~~~

A 66-bit block ``b[65:0]`` is held with ``b[0]`` as the first bit on the wire. ``b[1:0]`` is the sync header and ``b[65:2]`` the payload ``p[63:0]``. Byte ``n`` of the payload is ``p[8n+7:8n]``, and byte 0 is sent first.

.. list-table::
   :header-rows: 1

   * - sync header ``b[1:0]``
     - meaning
   * - ``2'b10`` (wire order 0, 1)
     - data block, eight data bytes
   * - ``2'b01`` (wire order 1, 0)
     - control block, block type in byte 0
   * - ``2'b00``, ``2'b11``
     - invalid header

The control block types that the decoder uses are those of IEEE 802.3 clause 82. Every other control block is an idle or ordered set for this design.

.. list-table::
   :header-rows: 1

   * - block type
     - meaning
   * - 0x1E
     - idle
   * - 0x4B
     - ordered set
   * - 0x78
     - start, bytes 1 to 7 hold the preamble and SFD
   * - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - terminate with 0 to 7 data bytes in bytes 1 to k

A packet is the data bytes between a start block and the next terminate block. Its first byte is byte 0 of the first data block after the start block. Its length is ``8 m + k`` bytes for ``m`` data blocks and a terminate block with ``k`` data bytes.

Lane data
~~~~~~~~~

``lane<i>_data[131:0]`` holds 132 consecutive bits of the lane, with ``lane<i>_data[0]`` the earliest. The word boundary has no relation to the block boundary until block lock.

Lane word
~~~~~~~~~

The partition delivers ``lane_word[137:0]`` in core_clk. Its fields are given below. Every field but ``valid`` is undefined when ``valid`` is low.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 65:0
     - block0
     - first block of the word
   * - 131:66
     - block1
     - second block of the word
   * - 132
     - valid
     - the word is present in this cycle
   * - 133
     - marker
     - block0 is the lane's alignment marker
   * - 134
     - bip_err
     - the marker's BIP-8 did not match (only with marker)
   * - 135
     - hdr_err0
     - block0 has an invalid sync header
   * - 136
     - hdr_err1
     - block1 has an invalid sync header
   * - 137
     - lock
     - the lane held block lock and AM lock when the word was taken

Alignment markers
~~~~~~~~~~~~~~~~~

A marker is a control block (sync header ``2'b01``) whose payload bytes are ``M0 M1 M2 BIP3 M4 M5 M6 BIP7``, with ``M4 M5 M6`` the complements of ``M0 M1 M2`` and ``BIP7`` the complement of ``BIP3``. The marker number is found from ``M0 M1 M2`` in the table below, which holds the markers of PCS lanes 0 to 7 of IEEE 802.3 clause 82. A block is a marker only when all six M bytes match one row.

.. list-table::
   :header-rows: 1

   * - number
     - M0
     - M1
     - M2
   * - 0
     - 0xC1
     - 0x68
     - 0x21
   * - 1
     - 0x9D
     - 0x71
     - 0x8E
   * - 2
     - 0x59
     - 0x4B
     - 0xE8
   * - 3
     - 0x4D
     - 0x95
     - 0x7B
   * - 4
     - 0xF5
     - 0x07
     - 0x09
   * - 5
     - 0xDD
     - 0x14
     - 0xC2
   * - 6
     - 0x9A
     - 0x4A
     - 0x26
   * - 7
     - 0x7B
     - 0x45
     - 0x66

Marker numbers count from 0 within each port. A port of ``n`` lanes accepts the numbers 0 to ``n-1``, each exactly once, so a 100G port always carries marker 0 and the second 400G port carries 0 to 3 like the first.

Bit ``i`` of ``BIP3`` is the even parity, over every block from the previous marker (included) to this marker (excluded), of the block bits ``b[2+i+8m]`` for ``m`` = 0 to 7. Bit 3 also covers ``b[0]`` and bit 4 also covers ``b[1]``.

The marker spacing ``S`` is the ``AM_SPACING`` register, 16,384 blocks after reset. A marker stands on each lane at every ``S``-th block. ``S`` is even, so once a marker is block0 of a word every later marker is block0 too.

Port streams
~~~~~~~~~~~~

A port of ``n`` lanes (n = 4, 2 or 1) sends one stream of blocks. The transmitter scrambles the payloads of the stream with the self-synchronising scrambler ``1 + x^39 + x^58`` of IEEE 802.3 clause 49.2.6, and deals the blocks out row by row. A row is one word on each of the port's lanes. Its blocks, in stream order, are block0 of logical lanes 0 to ``n-1``, then block1 of logical lanes 0 to ``n-1``. In a marker row every block0 is a marker. The markers are not scrambled, take no place in the stream and are skipped by the scrambler.

The descrambler computes ``p[j] = s[j] ^ s[j-39] ^ s[j-58]`` over the stream's payload bits ``s`` in stream order, so each block needs only the payload of the block before it in the stream.

Modes
-----

.. list-table::
   :header-rows: 1

   * - ``MODE``
     - mode
     - ports
     - lanes of port p
     - banks of port p
     - words per port
   * - 0
     - 2x400G
     - 2
     - 4p to 4p+3
     - 4p to 4p+3
     - 256
   * - 1
     - 4x200G
     - 4
     - 2p, 2p+1
     - 2p, 2p+1
     - 128
   * - 2
     - 8x100G
     - 8
     - p
     - p
     - 64
   * - 3
     - reserved
     - none
     - none
     - none
     - none

Half ``h`` holds lanes and banks ``4h`` to ``4h+3``, and stream ``out<h>`` carries its ports. ``out<h>_port`` is the port's index within the half, so global port ``p`` is ``h * (ports / 2) + out<h>_port``. Each half has four port units, one at each of its lanes. A port is served by the unit at its first lane, so units 0 (width 8), 2 (width 4) and 1 and 3 (width 2) serve the modes below. The width is the most blocks that a unit takes in one cycle.

.. list-table::
   :header-rows: 1

   * - mode
     - active units of a half
     - blocks per cycle of each
   * - 2x400G
     - 0
     - 8
   * - 4x200G
     - 0, 2
     - 4
   * - 8x100G
     - 0, 1, 2, 3
     - 2

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``lane<i>_clk``
     - 830.08 MHz +/-100 ppm
     - partition ``i``, lane side
   * - ``core_clk``
     - 1.0 GHz
     - partitions' core side and the whole top datapath
   * - ``hclk``
     - 250 MHz
     - AHB-Lite registers and counter reads
   * - ``scan_clk``
     - 100 MHz
     - every register in shift mode

All clocks are asynchronous to each other. In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every register runs on ``scan_clk`` through a clock mux at the root of its tree.

The functional clocks are held low in shift mode, and ``scan_clk`` is held low in functional mode. In shift mode ``scan_clk`` reaches the core and hclk muxes and each partition's lane mux through branches that are delayed in layout until the registers of every tree are clocked together. The crossings' first synchronizer stages and the core's configuration word are scan flops (``scripts/shift_crossing_ends.tcl`` checks each of the 2,361 pins that the exception names in the top's netlist). Because ``scan_en`` holds their scan mux on the scan input in shift mode, their functional D inputs capture nothing in that mode, and the shift constraints give those D inputs no hold check. The lane inputs (``lane<i>_data``, ``lane<i>_valid``) reach only the partitions' lane-side input registers, all of them scan flops (133 a partition, listed by ``scripts/shift_input_ends.tcl`` from the partition's netlist), so the shift constraints give those inputs no hold check either. Flat timing of the top with its partitions excepts the D inputs of the partitions' scan flops in shift mode on the same ground.

The wide core registers that hold their value load through the library's integrated clock gates instead of a hold multiplexer: each block FIFO row and bank, each word slot of a realigner, and each stream's queue entries and output register. A gate's test enable is tied low in the netlist and connected to ``scan_en`` when the flops are swapped for scan, so every gate passes the clock in shift mode.

Each domain has one reset, asserted asynchronously and released by a two-flop synchronizer in the domain. All other registers reset synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``lane<i>_rst_n``
     - Lane ``i`` loses block lock and AM lock, its elastic buffer empties, and its configuration copy returns to the default and then asks the core side for the running one. Its port's deskew sees the lane fault, closes any open packet with error and starts again once the lane relocks. The error counters of the lane restart from zero. No other lane and no register changes.
   * - ``core_rst_n``
     - The top datapath, deskew buffers, banks, descriptor queues, port counters and every elastic buffer's read side empty. The streams drop ``out<h>_valid`` at once, and a packet already started on a stream is not finished. The lanes keep block lock and AM lock. The core's configuration copy returns to the default and asks hclk for the running one, then the datapath restarts in the running mode.
   * - ``hresetn``
     - The registers return to their defaults and the counter reads restart. The core and the lanes keep their running configuration and traffic until the next update handshake.

No port accepts a transfer while the logic behind it is in reset. ``out<h>_valid`` is low while ``core_rst_n`` is held or synchronized, ``hreadyout`` is low until the hclk synchronizer has released, and lane words are dropped by a lane in reset. A transfer that an AHB-Lite master starts in the first cycle after ``hresetn`` rises is recorded by the address-phase registers, which have no reset, and is carried out when the synchronizer releases.

Lane partition
--------------

Block lock
~~~~~~~~~~

The partition registers ``lane_data`` and ``lane_valid``. Block lock follows the block lock state diagram of IEEE 802.3 clause 82, taking the two blocks of a word in order. A sync header is valid when it is ``2'b01`` or ``2'b10``. Out of lock, 64 valid headers in a row give lock and one invalid header causes a slip. In lock, 65 invalid headers within a count of 1,024 headers lose lock and cause a slip. A slip moves the block boundary one bit later, so 66 slips return to the first offset. A slip on block0 leaves block1 of that word unjudged. The blocks are cut from a 197-bit window of the previous and the current word by a shifter in two stages (a coarse step of eight bits, then a fine step), and the lock machine judges the shifted word in the next cycle. Headers are judged only in cycles with ``lane_valid``. A slip discards the three words still in the pipeline, so the longest search takes about 300 valid words. A restart by the elastic buffer's flush clears block lock and the header counts, keeps the offset and drops the two words behind the input registers.

AM lock and BIP-8
~~~~~~~~~~~~~~~~~

After block lock the partition searches both block positions for a marker. Its first marker gives the lane's number and position. A second marker of the same number ``S`` blocks later gives AM lock, and any other block there restarts the search. In lock, each block ``S`` blocks after the last marker is checked. A marker of the lane's number there clears the bad count, and anything else adds one. Four bad markers in a row lose AM lock and restart the search. The lane words are re-phased, by holding block1 back for one word, so that a marker is always block0.

Each marker's ``BIP3`` is compared with the parity computed since the previous marker slot. The parity restarts at every marker slot, whether or not the slot holds the lane's marker, and includes the block in the slot, so a spoiled marker gives one ``BIP_ERR`` at the next marker. The first marker after a search is not checked. A mismatch sets ``bip_err`` in the marker's word.

A restart by the elastic buffer's flush clears AM lock and the search and drops the word in each of the two marker stages.

``marker`` is set only on a marker of the lane's number at its expected position. ``lock`` is the AM lock state once block0 of the word has been judged, so the word of the confirming marker is the first with ``lock`` set, and the word of the fourth bad marker has it clear. Every word taken while block lock holds is written to the elastic buffer. While the lane searches, a change of phase can repeat or drop one block, in words with ``lock`` clear only.

Error counters
~~~~~~~~~~~~~~

Five 32-bit counters per lane count in lane_clk and wrap. Each is held in Gray code and crosses to hclk through its own synchronizers, so none may step by more than one in a cycle.

.. list-table::
   :header-rows: 1

   * - counter
     - adds one for each
   * - ``cnt_hdr0_gray``
     - word with an invalid header in block0, while in block lock
   * - ``cnt_hdr1_gray``
     - word with an invalid header in block1, while in block lock
   * - ``cnt_bip_gray``
     - marker whose BIP-8 did not match, while in AM lock
   * - ``cnt_block_loss_gray``
     - loss of block lock
   * - ``cnt_am_loss_gray``
     - loss of AM lock, including one forced by an elastic buffer overflow

The header counters count the words as they leave the re-phase stage. The word whose invalid header loses block lock is not counted. The two loss counters count every fall of the lock, including a fall caused by a disable or, for AM lock, by a loss of block lock. A restart by the elastic buffer's flush is not counted, because the deskew already counts the lane timeout that causes it. The counters are cleared by the lane reset alone. hclk adds the two header counters for the ``HDR_ERR`` register.

Elastic buffer
~~~~~~~~~~~~~~

Every lane word taken in block lock is written, with its flags and the lane side's epoch bit, into an 8-entry buffer of flip-flops in lane_clk. The core side reads one entry in every cycle in which the buffer is not empty. An entry of the core side's epoch is registered as ``lane_word``, and any other entry is read and dropped with ``valid`` clear. The pointers cross as 4-bit Gray codes through two-flop synchronizers. A write into a full buffer drops the word and forces AM lock off, so the port deskews again.

The lane side toggles a beat register on every lane_clk edge, and the beat crosses into core_clk through a two-flop synchronizer. When the beat has not changed for 64 core cycles, which is the lane timeout of the deskew, the core side flips its epoch once. It can flip again only after it has delivered a word of the new epoch. The epoch crosses into lane_clk through a two-flop synchronizer, and in the first lane cycle that sees the new value the lane side takes it and restarts its pipeline. Block lock and AM lock clear without a count, the block lock offset is kept, and the words in flight behind the input registers are dropped. The words that the pipeline held over the outage, and those written before the new epoch arrived, carry the old epoch and are dropped by the core side. Every word delivered after a stopped lane_clk was therefore taken after the clock returned, and it carries ``lock`` only after a new block lock and AM lock. A gap in ``lane_valid`` or a disabled lane causes no flush, because the beat goes on, and the lane keeps its locks. An outage shorter than 64 core cycles is not detected by the partition.

The buffer has a reset synchronizer on each side, and both are cleared at once, asynchronously, by either raw reset (``lane_rst_n`` or ``core_rst_n``). Each side holds its pointer at zero and ``valid`` low while its synchronizer holds reset, and leaves it four edges of its own clock after both raw resets are high. It then stays held until its own copy of the other side's pointer reads zero. A side whose clock is stopped keeps its old pointer, so the other side waits for that clock to return instead of reading old entries or running while the pointer later jumps back to zero. The first write comes no earlier than the sixth lane edge after both raw resets are high and the lane clock runs. The read side is out of reset by then, because it needs five core edges and the two-flop crossing of the zero write pointer, so it always sees that zero before the first write. A reset of either domain therefore empties the buffer and never replays an old word, and while the lane clock is stopped the core side delivers nothing until it returns.

Only the lane reset clears the epochs and the flush state of both sides. A core reset therefore leaves the lane's locks alone, and it keeps a flush that was requested before it. The beat count restarts with every beat, so it also runs while the core side is held.

Configuration in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side takes ``cfg_lane_enable`` and ``cfg_am_spacing[15:0]`` from its pins and carries them into lane_clk by the four-phase handshake described under registers. It sends only while ``cfg_valid`` is high, which the top raises once its core copy holds the running configuration. After a core reset alone the top's copy holds the defaults until hclk answers its pull, and without this gate the lanes would briefly take the default spacing and lose AM lock. A disabled lane holds block lock and AM lock in reset and writes nothing.

The core side sends its registered pins whenever they differ from the word it last loaded, and also while the lane side has not acknowledged any word since the core side's own reset. The second condition is needed because the word register has no reset. A core reset can cut a transfer after the new word is loaded but before the lane side has seen the request, and a comparison alone would then find nothing to send and leave the lane on its old enable or spacing. After every core reset each partition therefore sends the running word once ``cfg_valid`` rises, which changes nothing on a lane that already holds it. A lane whose recovered clock is stopped takes the word when the clock returns, however long the transfer was held open.

An acknowledge seen after a transfer has started always answers that transfer. The lane side drops an earlier acknowledge at most three lane_clk cycles (3.6 ns) after the request falls, and the acknowledge crosses back within two core_clk cycles. Both fit in the eight-cycle quiet time that precedes every start. While the lane clock is stopped the acknowledge holds its level, and the core side waits for it.

Top datapath
------------

Each stage below is one core_clk cycle. From the edge at which a word's last block leaves ``lane_word`` to the edge at which its bank captures the word takes nine cycles with aligned lanes, plus any wait in the block FIFO. A word's last block is the block that completes it, which for a packet's final word is the terminate block.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 1
     - deskew write into the lane's register files
   * - 2
     - deskew read
   * - 3
     - reorder
   * - 4
     - descramble
   * - 5
     - decode
   * - 6
     - tracking, write into the block FIFO
   * - 7
     - realign, word complete
   * - 8
     - writer
   * - 9
     - bank write

The latency is at most 11 cycles. The two cycles beyond the nine are the most that the block completing a word may wait in the block FIFO. Where keeping a packet would make a word wait longer, the tracking stage drops the packet if it is 65 to 79 or 129 bytes long, and otherwise holds its row for a cycle, so that the words of that row take up to 12 cycles (see Tracking and the block FIFO). A held row needs a run of rows that finishes more words than the realigner can take within the bound, which aligned lanes can give as well as skewed ones, so the bound is missed there by a cycle rather than lose a packet of a size carried at line rate.

Lanes that arrive aligned at the block's pins still leave their partitions up to three core cycles apart, because each crosses through its own elastic buffer from its own clock, and the deskew reads a row only once every word of it is there. The bound is therefore counted from the edge at which the last word of the row that holds the word's last block leaves its partition, which is the edge of the word's last block itself when the rows leave together. Counted from the word's last block on its own lane, a word behind a lane that led its row takes up to 13 cycles.

Deskew
~~~~~~

Each lane has 32 words of 138 bits in three ``fakeregfile_32x46`` macros. Every valid lane word with ``lock`` set is written at the lane's write pointer, and the address of the lane's last marker word is kept. A lane holds lock from a word with ``lock`` set until a word without it, or until it has delivered no valid word for 64 core cycles.

Each lane follows its own last marker at all times, whether its port is aligned or searching and whether the datapath is open or closed. A marker counts from the cycle after it is written until the lane has written 28 words after it, the limit of the skew that the buffer absorbs. A lane that writes another marker counts the newer one. A word without ``lock`` drops the lane's marker. A lane that pauses keeps it, because a lane that still holds lock in the partition resumes its word stream where it stopped, and a lane that lost lock resumes with words without ``lock``.

A port that is not aligned searches. Once every lane of the port has a marker that counts and the datapath is open, the port aligns in the next cycle, with each lane's read pointer at its marker word. A marker written in that cycle is not taken, so the port aligns on the markers that completed the search, and the newer marker is read later in its own row. Because the markers are followed before the search begins, a search that begins between the marker words of one row, at the opening of the datapath or after a fault, still finds the markers that the leading lanes wrote before it. An aligned port reads one word from each of its lanes in every cycle in which all of them hold one. The deskew read never stalls a lane. A port that leaves alignment, on a fault or a close of the datapath, drops the markers that its reads have reached and keeps those still ahead of them, so that no marker row is searched twice.

A marker that stops counting before every lane of its port has held a marker together with it is skew beyond the buffer. While the port searches, this is a deskew fault if every lane of the port holds lock and if, when the marker was written, every lane had written at least 28 words with ``lock`` since its last word without ``lock`` and since the core reset. Every lane of the port then drops its marker. A lane that held none also drops the next marker it writes if it has written at least ``S/4`` + 28 words since its last marker, or no marker since its last word without ``lock`` or the core reset. The marker that stopped counting has 28 words after it, so such a lane's last marker is at least half a marker period older and belongs to the row before, and the marker it drops is its late marker of this row. A port whose lanes are locked but too far apart therefore counts exactly one fault in every marker period. In every other case the marker expires without an event. A lane that does not hold lock has not yet locked or has stopped, which is not skew. A lane with a shorter history may have written its marker of the row before the deskew followed it. A marker kept when its port leaves alignment also expires without an event, because a lane that stalls or is reset fills the other lanes' buffers before its own timeout.

A lane that pauses while its port is aligned, and then catches up, shows how these rules combine. The other lanes fill their buffers, and the port faults on the first overflow. Their markers of the next row are kept and expire without an event, and the paused lane's marker of that row, written later, is a skew fault. The other lanes wrote their markers of that row recently, so they drop nothing. While the lag exceeds the buffer, their markers of each later row are skew faults, and the paused lane drops its late marker of the row. The port aligns on the first marker row whose markers all lie in the buffer.

The last word ahead of each lane's marker is kept for the descrambler's seed, whether or not it carries ``lock``, because a lane that locks on this marker has written no word before it.

An aligned port restarts its search, and reports a deskew fault, on any of the following.

* The marker flags of a row are not all equal.
* A marker number in a marker row is not below the port's lane count, or appears twice.
* A marker number changes from one marker row to the next.
* A lane's buffer overflows, or a lane writes a word without ``lock``.
* A lane of the port delivers no valid word for 64 core cycles. This covers a pulled cable or a stopped recovered clock, in which both locks would otherwise hold.

A deskew fault closes the port's open packet with error and adds one to the port's ``DESKEW_ERR`` counter. Lane faults are judged only while the port is aligned, and skew and lane-map errors only while it searches. A lane-map error drops every marker of the port. While the datapath is closed, the search runs as described but no port aligns and no fault is counted. The marker number is taken from ``M0`` alone, because the partition has already matched all six bytes. On a fault, the faulty row and the read started after it are dropped, and ``dec_fault`` follows the port's last decoded block.

The marker spacing must exceed twice the sum of the buffer's skew limit and the lane skew (about 2 x (27 + 27) words). The partition flags a marker only at its lane's slot, ``S`` blocks after the one before, so while a lane keeps AM lock its markers reach the deskew exactly ``S/2`` words apart. A marker block that arrives on the wire ahead of its slot is not flagged and passes on as a block of the stream, and its empty slot counts as a bad marker (see AM lock and BIP-8). A marker row whose flags then differ is a deskew fault as listed above.

Markers closer than the minimum therefore reach the deskew only from an ``AM_SPACING`` below it, which the block accepts and does not detect. The outcome of a search then depends on when the leading lane of the port writes its next marker, counted in core cycles from the marker of the trailing lane. None of the outcomes reports a deskew fault, counts anything or restarts the search.

.. list-table::
   :header-rows: 1

   * - leading lane's next marker
     - outcome
   * - written before the trailing lane's marker, or in the same cycle
     - The leading lane counts the newer marker and the port aligns one marker interval off. Its marker rows still agree, so it stays aligned, and its packets come out wrong or not at all until the search restarts for another reason.
   * - written in the cycle after the trailing lane's marker, in which the port aligns
     - The marker is not taken. The port aligns on the markers of one row and loses no block.
   * - written later
     - The port has already aligned on the markers of one row and loses no block.

Reorder, descramble, decode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first marker row of an aligned port sets its lane map, in which logical lane ``j`` takes the physical lane whose marker number is ``j``. The reorder stage places each row in logical order, and the descrambler works along the stream order of the port, skipping markers by a per-block valid mask. Only block0 of a marker word is the marker, and block1 is data. A marker row is not packed, so its first ``n`` block positions come out with their valid bits low.

The descrambler of a port is seeded at alignment from the block ahead of the marker on the last logical lane, which the deskew keeps for each lane, so that the first data block after alignment is descrambled correctly.

The decoder classifies each block.

.. list-table::
   :header-rows: 1

   * - kind
     - blocks
   * - start
     - control block of type 0x78
   * - data
     - data block
   * - terminate (k)
     - control block of a terminate type, with ``k`` data bytes
   * - idle
     - idle (0x1E) and ordered set (0x4B)
   * - error
     - an invalid sync header or any other block type

Tracking and the block FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port unit follows packet starts and ends. A packet starts at a start block and its data blocks, including a terminate block with data bytes, go into the unit's block FIFO. A data or terminate block outside a packet is ignored. A start, idle or error block inside a packet, a ``dec_fault`` or a datapath disable closes the packet with error, and a start block then opens a new one. A closed packet of 64 bytes or more is delivered with ``eop`` and ``err`` and counted as cut. A packet shorter than 64 bytes, whether it ends normally or is closed, is dropped whole and counted as a drop.

An end without data, that is a terminate block without data bytes or a close, takes no entry when the packet's last data block is in the same row, and marks that block as the packet's last instead.

The realigner finishes one word a cycle, and the tracking unit counts the words waiting for it. A word counts as waiting once its eighth block, or its packet's end, is in the FIFO. An end that arrives in a later row than the packet's last full word counts as a waiting word of its own, because the realigner spends a cycle on it. A row's words wait at most two cycles when the backlog, taken as at least one, plus the words that the row finishes is at most four. Every row of a packet finishes at most one word, except the row of its end, which can finish two.

A packet is admitted at its start block when the backlog plus the words finished earlier in the same row is at most three, which leaves room for the two words of its end in any later row. When that sum is four, the packet is taken on trial, because its first word is finished only in a later row, and a row gap before then lowers the backlog. In the first row that finishes a word of the packet, or ends it, the packet is kept if the backlog plus its words in that row is at most three, or at most four when it ends there with a single word. If it ends there with two words, the row is held (below), unless the packet is 65 to 79 bytes long. Such a packet is dropped whole and counted: its blocks up to the end of its first word are written with the drop flag on the last of them, as for a short packet, so that the realigner discards the word, and the rest of the packet is ignored.

Otherwise the sum is four with the packet's first word the last of three waiting words, so that word leaves the FIFO three cycles after its row, and the decision waits for the next two cycles (doubt). The packet is kept in the first of them that ends it with a single word, and in the second if that brings no word of it or a single word, since the backlog is then at most two before its end or the end leaves at most three waiting. A first cycle that brings no word of it, a row gap or a row without its word, lowers the backlog and passes the decision to the second, where an end shows the packet's size. A packet of 65 to 79 or of 129 bytes that ends in doubt is dropped. A packet of another size that ends with two words in either cycle, or whose second cycle brings another word with three words waiting, holds its row. The drop marks the first word's last entry in the FIFO as a packet end with the drop flag, before the realigner reaches it, takes the write position back to the entry after it and writes the row's new entries from there, and ignores the rest of the packet. The words of the packet that were counted after its first word are taken off the backlog, and a packet that starts in the row of the drop is admitted, since the backlog is then at most two. A packet's first blocks can wait three cycles in the FIFO, while the block that completes any word waits at most two.

A row that would drop a packet of another size on trial or in doubt is held for a cycle instead. The unit keeps a copy of every row that it takes, selects the copy in the next cycle and takes the row again. The realigner finishes a word in the held cycle, so the backlog is one lower and the packet is kept. The rows behind it pass through the copy, a cycle late, until the next row gap, and no second row is held in that run, so a packet there is dropped as before. In 2x400G the rows come one a cycle in runs of up to five between row gaps, and after an idle cycle of the realigner five rows in a run can finish eight words, of which the realigner takes four in those cycles, one more than the three that may wait. A packet in such a run can be kept only by a word that waits three cycles, which the hold gives. A packet that starts when the backlog allows not even a trial is dropped at its start.

The four units of a half share one FIFO store of four rows of eight blocks, which the mode deals out: all four rows to unit 0 in 2x400G, two rows each to units 0 and 2 in 4x200G and one row to each unit in 8x100G. An admitted packet always finds room, because no block waits more than three cycles, so the blocks still waiting and the next row together take at most the unit's 32, 16 and 8 blocks in those modes. A word keeps the rotation of its packet's first block through the FIFO and the banks, and the stream turns it back as it leaves. The check that a descriptor is free is made only at the writer.

The packets dropped in a row are counted together. They are the packet open from an earlier row if it ends short or fails its trial or doubt, and every packet that starts in the row except an admitted one, so a row drops at most one more packet than the unit takes blocks in a row. The count reaches the writer two cycles after the row. The writer adds its own drop and passes one drop a cycle to the ``DROP`` counter, which crosses to hclk in Gray code and steps by at most one a cycle. Up to 15 drops wait for the counter, and any beyond these are lost.

Realign
~~~~~~~

The realigner takes up to eight blocks a cycle from the FIFO into a 64-byte word, so that each packet starts at byte 0 of a word, and emits at most one word a cycle. The word-fill offset (0 to 7 blocks) is updated in one cycle, because the next word's alignment depends on it. A word is emitted as soon as it holds eight blocks, or once its packet has ended. It carries ``sop`` for a packet's first word, ``eop`` for its last and ``mty``, the number of empty bytes at the top of the last word. When a packet's end follows its last full word in a later row, the realigner passes on a bare end instead, which completes the descriptor without writing a word.

Writer and banks
~~~~~~~~~~~~~~~~

Each bank is two ``fakeram7_64x256`` single-port macros, 64 words of 512 bits. A port's words are striped over its banks by word address, so word ``a`` is at row ``a / nb`` of bank ``first + a mod nb`` for ``nb`` banks. A write has priority, and a read that meets a write in the same bank waits one cycle.

The writer keeps a count of free words for each port and never overwrites an unread word. A packet whose first word finds no free word or no free descriptor is dropped whole, before any of it is written, and counted. A packet that runs out of words part way is cut. Its later words are dropped, its descriptor is completed with error at the first word that finds no space, so that the last word written carries ``eop`` and ``err``, and it is counted as cut.

Descriptor queues
~~~~~~~~~~~~~~~~~

Each port unit has ``DESC_DEPTH`` descriptors, each with the address of its packet's newest written word, the last word's ``mty``, an error bit and a complete bit. A packet's start follows the end of the packet before it, so no start address or length is kept, and a cut-through packet's length needs no bound. A descriptor is opened when the packet's first word reaches the writer and completed with its last word, or with the bare end that follows it.

The stream reads each unit's packets in order, from the unit's oldest descriptor, and keeps a copy of one descriptor for each unit. The oldest descriptor is copied and freed in the first cycle in which it is complete and the unit's previous packet has had its last word read, or has it read in that cycle. A packet that is still being written is read cut-through from its descriptor, and the copy is taken once the packet is complete. A descriptor can be opened again in the cycle in which it is freed. A one-word packet's descriptor is thus free two cycles after it is opened, unless an earlier packet of the unit is still being read, and a unit holds at most ``DESC_DEPTH`` + 1 packets in its banks. The copy is needed because a read can wait behind the other units of the half and behind writes to the same bank.

Output streams
~~~~~~~~~~~~~~

Each half's stream reads its banks cut-through, one word a cycle, in a three-stage read, and holds the words in an output register with a three-entry queue behind it, so that ``out<h>_ready`` only loads that register. ``out<h>_valid`` is also cleared by the synchronized core reset at the top, so it falls in the cycle that the reset is asserted. Ports take turns word by word in a fixed rotation, so beats of different ports may interleave, while the order within a port is kept. The stream reads a word of a packet once the word has been written and is either not the packet's newest word or its packet is complete, so that ``eop`` is always known.

The stream zeroes the bytes past the end of a packet's last word. A packet cut short by a lane fault, by bank space or by a datapath disable ends on a beat with ``out<h>_eop`` and ``out<h>_err`` set. The data and ``mty`` of a beat with ``err`` set carry no meaning.

Registers and configuration
---------------------------

The AHB-Lite registers hold the running configuration in hclk. A write to ``CTRL``, ``LANE_EN`` or ``AM_SPACING`` starts an update, which carries the whole configuration to the core by a four-phase handshake. Request and acknowledge are both low in reset. The receiver keeps its own copy, reset only by its own reset, and raises a pull request once after its reset ends, which the sender answers with an update. The sender loads its data word only when it raises the request, and the word has no reset, so a reset of the sender in mid-transfer never changes it.

The sender starts a transfer only after its request has been low for eight of its own cycles and its synchronized acknowledge is low. A reset of either side can drop the acknowledge before the receiver has seen the request fall, and without this quiet time the sender could load a new word under a request that the receiver still sees high. Eight cycles of the sender outlast the receiver's synchronizer for both uses of the handshake (hclk to core_clk, and core_clk to lane_clk in the partition).

A read takes one wait state, because ``hrdata`` is registered to meet its 2 ns output budget, and a write takes none. ``hsize``, ``hburst``, ``hprot`` and ``hmastlock`` are ignored, so a narrow write loads the whole register. The bus must drive ``hready`` high at least once during every reset, so that the address-phase registers, which have no reset, are known.

The core applies a received configuration as follows. Lane enables and the marker spacing go to the partitions at once. A change of mode, or a clear of ``DP_ENABLE``, closes the datapath. Every open packet then ends with error, the deskew of every port restarts, and the new mode takes effect once no packet is open and every bank and output queue is empty. ``empty`` is trusted only after the datapath has been closed for two cycles, because it is registered. Holding ``out<h>_ready`` low therefore delays a mode change. Mode 3 keeps the datapath closed.

Formal models
-------------

Two protocols of the block have reset hazards that a simulation reaches only by chance, so each has a model in the Murphi language, checked by an explicit-state model checker. Both let a synchronizer pass the present value after any delay, so a short pulse can be missed, and stand for each fixed wait of the design by a guard that the wait outlasts.

.. list-table::
   :header-rows: 1

   * - model
     - what is checked
     - what it leaves out
   * - configuration handshake
     - Both uses, the registers sent on a write and the partition's pins that the sender follows by itself. The word never changes under a request that the receiver can see, a settled receiver holds the last word sent, for the pins even after a sender reset cut its transfer, and every write, pin change and pull is answered. Up to five writes and resets of either side, three values.
     - The width of the word, and the count of cycles in the quiet time, which the model takes to outlast the receiver's synchronizer and its release of the acknowledge.
   * - elastic buffer reset
     - After a reset of either side the reader never sees more words than the buffer holds, never reads a stale word, and never skips or repeats one, and traffic always resumes. Either clock may stop for any time. Two entries, up to four resets.
     - The depth of eight, the Gray coding (a crossed pointer is either old or new), the flush and its epochs, and the lock machines. The count of edges by which the read side leaves reset before the write side is a guard of the model.

Each model was seen to fail on a weakened design: without the quiet time, with a quiet time that ends before the receiver drops its acknowledge, with a sender that starts while its acknowledge is still high, or with pins sent only when they differ from the sender's word (handshake), and with a reset that reaches one side only, a read side released by its synchronizer alone without waiting for the write pointer to read zero, a release before the other pointer has crossed, or a write side that may leave reset before the read side (buffer). The write side's wait for a zero read pointer is not needed in the model, because the read side leaves first and cannot move on an empty buffer. It is kept in the design so that the two sides are alike.

Throughput
----------

The lanes of a port carry words at the far end's rate, 103.125 Gb/s a lane (one word per 1.28 ns) +/-100 ppm, which these figures assume. A 400G port lands one word per cycle. Packets of 64 bytes at 400G arrive once per 1.68 cycles and are carried at full rate in every mode with ready high, at ``DESC_DEPTH`` = 2 and at its set value. Packets of 65 to 79 bytes need up to 1.18 words per cycle and 129-byte packets 1.007, so these may run below line rate, with whole packets dropped and counted. Other sizes are carried at line rate with ready high. Where a run of rows finishes more words than the realigner takes within the latency bound, the tracking unit holds a row for a cycle rather than drop one of them (see Tracking and the block FIFO).

Sizes
-----

The partition synthesizes to 7,810 cells (commit 552665a, with registers kept by name), against the plan's estimate of 18,000, so its planned size is corrected to about 8,000 cells. It is 10,606 cells once placed and routed (sign-off run igr_lane_signoff_10), with its clock trees, scan flops, repair buffers and the delay cells that hold its lane inputs from the top's ideal clock edge, in a partition of 43 x 64 um sized for 58% utilization. Nothing was padded or cut to reach either figure.

The top's own logic first synthesized to 122,473 cells at ``DESC_DEPTH`` = 4, against an estimate of 32,000 and a ceiling of 64,000. The descriptor depth moves the count by less than the run-to-run spread of synthesis (31,482, 31,169 and 32,822 cells a half at depths 2, 4 and 8), so ``DESC_DEPTH`` stays at the planned 4, which also gives the most margin for bursts of short packets.

Five changes then brought the top to 91,832 cells (28,963 registers), under the 96,000 that sign-off allows, with no function removed. The port counters count in Gray code alone (9,855 to 5,773 cells). The decode of each half keeps 8 register sets instead of 16, since units 1 to 3 use places of unit 0 that their modes leave free. The counter synchronizers hold their second stage inverted, which drops an inverter a bit. The wide registers that hold their value load through clock gates instead of hold multiplexers (about 19,000 cells), and the tracking passes block data inverted to the FIFO, which holds it inverted. The count is still 2.9 times the estimate. The synchronizer flops of the 72 counter buses (4,608), the two block FIFOs (4,544 flops) and the two streams' queues and output registers (4,096 flops) alone come to 13,248 cells.

After the RTL freeze, the tracking unit's admission and write position were restructured for timing, with no change of function (proved equal to the frozen unit by ``tests/track_equiv/run.sh``). The unit now works out the carried packet's outcome for every place of its end and picks one, which took the top to 93,249 cells (routing run 8).

Implementation units
--------------------

.. list-table::
   :header-rows: 1

   * - module
     - level
     - function
   * - ``igr_lane``
     - partition
     - lane partition
   * - ``igr_lane_block_lock``
     - partition
     - input registers, 197-bit window, block lock
   * - ``igr_lane_am_lock``
     - partition
     - marker lock, BIP-8, re-phase
   * - ``igr_lane_counters``
     - partition
     - five Gray error counters
   * - ``igr_lane_elastic``
     - partition
     - elastic buffer, the reset exchange of its two sides and the flush after a stopped lane clock
   * - ``impost_igr``
     - top
     - partitions, halves, registers, synchronizers, clock muxes
   * - ``igr_half``
     - top
     - one half's datapath
   * - ``igr_deskew``
     - top
     - deskew buffers, port search, lane faults
   * - ``igr_reorder``
     - top
     - logical lane order
   * - ``igr_descramble``
     - top
     - descrambler with marker skip
   * - ``igr_decode``
     - top
     - 64b/66b block decode
   * - ``igr_track``
     - top
     - packet start and end, admission, block FIFO
   * - ``igr_realign``
     - top
     - word assembly
   * - ``igr_writer``
     - top
     - bank writes, free-word counts
   * - ``igr_desc_queue``
     - top
     - descriptor queue of one port unit
   * - ``igr_stream``
     - top
     - bank reads and one output stream
   * - ``igr_ahb_regs``
     - top
     - AHB-Lite slave and registers
   * - ``igr_core_cfg``
     - top
     - core configuration copy and mode changes
   * - ``igr_cfg_send``, ``igr_cfg_recv``
     - both
     - four-phase configuration handshake
   * - ``igr_gray_counter``
     - both
     - 32-bit counter with a Gray output register
   * - ``igr_port_gray_counter``
     - top
     - 32-bit counter held in Gray code alone, with a parity bit
   * - ``igr_count_sync``
     - top
     - counter synchronizer whose second stage holds the complement
   * - ``igr_clock_gate``
     - top
     - the library's integrated clock gate, with a latch model for simulation
   * - ``igr_sync``, ``igr_reset_sync``, ``igr_clock_mux``
     - both
     - synchronizer, reset synchronizer and clock mux wrappers
   * - ``igr_regfile_32x138``, ``igr_bank_64x512``
     - top
     - memory wrappers
