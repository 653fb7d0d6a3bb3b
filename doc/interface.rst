Arno-SDA interface
==================

Arno-SDA is seen from outside through two sample streams from motion estimation, one split-tree stream to mode decision, a register port and the scan and clock pins. This document gives what is observable at each of them, fully enough to verify the block from its ports. The cost model that decides the tree is given in the specification (sections "Statistics", "Flatness" and "Cost model").

All stream ports are in the ``clk`` domain and are sampled at the rising edge of ``clk``. The register port is in the ``cfg_clk`` domain. Names in the tables are the port names of module ``arno_sda``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous
   * - ``orig_valid``
     - in
     - 1
     - an original beat is offered
   * - ``orig_ready``
     - out
     - 1
     - the block takes the offered original at this edge
   * - ``orig_data``
     - in
     - 640
     - original 8x8 block, 64 samples of 10 bits
   * - ``orig_first``
     - in
     - 1
     - this original is the first of a CTU
   * - ``orig_ctu``
     - in
     - 8
     - tag of the CTU that the original belongs to
   * - ``pred_valid``
     - in
     - 1
     - a candidate prediction beat is offered
   * - ``pred_ready``
     - out
     - 1
     - the block takes the offered candidate at this edge
   * - ``pred_data``
     - in
     - 640
     - candidate 8x8 prediction, same layout as ``orig_data``
   * - ``pred_first``
     - in
     - 1
     - this candidate is the first candidate of a CTU
   * - ``pred_last``
     - in
     - 1
     - this candidate is the last one of its original
   * - ``pred_ctu``
     - in
     - 8
     - tag of the CTU that the candidate belongs to
   * - ``tree_valid``
     - out
     - 1
     - a split-tree beat is offered
   * - ``tree_ready``
     - in
     - 1
     - mode decision takes the offered beat at this edge
   * - ``tree_data``
     - out
     - 64
     - header or split codes
   * - ``tree_first``
     - out
     - 1
     - this beat is the header of a tree
   * - ``tree_last``
     - out
     - 1
     - this beat is the last beat of a tree
   * - ``cfg_clk``
     - in
     - 1
     - register port clock, 4 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - reset of the ``cfg_clk`` domain, active low, asynchronous
   * - ``cfg_req``
     - in
     - 1
     - register request, held until ``cfg_ack``
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 6
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - request done
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Stream handshake
----------------

Each stream transfers one beat at every rising edge of ``clk`` at which its valid and ready are both 1. A source that raises valid keeps it and its data, marks and tag unchanged until the transfer. The block may hold a ready low for any number of cycles, and it drives ``tree_valid``, ``tree_data``, ``tree_first`` and ``tree_last`` the same way: once ``tree_valid`` is 1 they stay unchanged until ``tree_ready`` is seen, unless a ``clk`` reset acts first and drops ``tree_valid``. Every output of the block comes from a register, so valid and ready change only right after a rising edge of their clock.

Sample layout
-------------

``orig_data`` and ``pred_data`` hold an 8x8 block in raster order. Sample (r, c), row r and column c from the block's top-left corner, is the unsigned 10-bit value in bits ``[10 (8 r + c) + 9 : 10 (8 r + c)]``.

The 256 originals of a CTU arrive in z-scan order of their 8x8 positions. For original number i (0 to 255) the position in units of 8 samples is x8 = {i[6], i[4], i[2], i[0]} and y8 = {i[7], i[5], i[3], i[1]}, so the block's top-left sample is at (8 x8, 8 y8) of the CTU.

Candidates are paired with originals by order. The k-th group of candidates, ended by a beat with ``pred_last`` = 1, belongs to the k-th original. A group holds one to eight candidates, numbered 0 to 7 in arrival order. The block ends a group after its eighth candidate even without ``pred_last`` and then sets ``STATUS.STREAM_ERROR``.

The first original of a CTU carries ``orig_first`` = 1 and the first candidate of that original carries ``pred_first`` = 1. Both carry the CTU's 8-bit tag in ``orig_ctu`` and ``pred_ctu``, and every beat of a CTU should carry the same tag. Tags must differ between the CTUs in flight on the two streams, because realignment finds a CTU by its tag. A CTU count modulo 256 serves. With equal tags and the candidate stream behind at a ``clk`` reset, the candidates can be realigned to the wrong CTU. The block reads the marks and tags only as stated below.

Realignment
^^^^^^^^^^^

After a reset of the ``clk`` domain the block does not know where either stream stands. It realigns as follows, whatever point the streams had reached.

1. Originals are taken and discarded until one with ``orig_first`` = 1. That original is kept as original 0 of a new CTU, and its ``orig_ctu`` becomes the expected tag.
2. ``pred_ready`` stays 0 until the expected tag is known. Candidates are then taken and discarded until one with ``pred_first`` = 1 and ``pred_ctu`` equal to the expected tag, which is kept as candidate 0 of original 0.

Realignment needs the candidate stream not to have passed the first candidate of the CTU to which the originals realign; motion estimation sends a CTU's candidates after its originals, so this holds. In running operation too, a CTU's first candidate is taken at a later ``clk`` edge than that CTU's original 0. Both streams therefore restart at the same CTU, even when the candidate stream was behind or ahead of the original stream when the reset came. In running operation, after alignment, originals are counted 256 to a CTU and candidate groups are counted one per original. A mark in an unexpected place (``orig_first`` on a beat other than original 0, its absence on original 0, the same for ``pred_first``, or a ``pred_ctu`` on a first candidate that differs from the tag of the CTU's original 0) sets ``STATUS.STREAM_ERROR``. The beat is then processed by its position in the count, so the block never drops or inserts a beat once aligned. Beats discarded during realignment do not set ``STATUS.STREAM_ERROR``, whatever marks and tags they carry.

Split-tree stream
-----------------

Every CTU gives one tree, and trees leave in CTU order. A tree is a header beat followed by one or more code beats.

.. list-table:: Header beat (``tree_first`` = 1)
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - root cost, the cost of the root's record as defined in the specification, section "Cost model"
   * - 39:24
     - CTU number: 0 for the first CTU started after a ``clk`` reset, counting every CTU started, modulo 2^16
   * - 63:40
     - 0

Code beats hold the tree's split codes in pre-order, 21 codes to a beat. Code j of the tree lies in beat j / 21 (integer division) after the header, at bits ``[3 m + 2 : 3 m]`` with m = j mod 21. Bit 63 is 0. Slots after the last code of the final beat hold the end code 7, and that beat has ``tree_last`` = 1. When the code count is a multiple of 21, the final beat is full and holds no end code, so a receiver ends the tree on ``tree_last``. A tree has at least one code (a root without split) and at most 511.

.. list-table:: Split codes
   :header-rows: 1

   * - code
     - split
     - children, in output order
   * - 0
     - none (leaf)
     - 
   * - 1
     - QT, quad
     - four squares in z order: top-left, top-right, bottom-left, bottom-right
   * - 2
     - BT_H, horizontal binary
     - top half, bottom half
   * - 3
     - BT_V, vertical binary
     - left half, right half
   * - 4
     - TT_H, horizontal ternary
     - top quarter, middle half, bottom quarter
   * - 5
     - TT_V, vertical ternary
     - left quarter, middle half, right quarter
   * - 7
     - end of tree
     - 

Pre-order means that a node's code comes first and is followed by the subtrees of its children in the order of the table.

Register port
-------------

The register port is a four-phase request and acknowledge handshake in the ``cfg_clk`` domain.

1. The requester sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. It holds all four unchanged while ``cfg_req`` is 1.
2. The block performs the access in the ``clk`` domain and then raises ``cfg_ack``. After a read, ``cfg_rdata`` holds the register's value while ``cfg_ack`` is 1.
3. The requester lowers ``cfg_req``. The block then lowers ``cfg_ack``.
4. A new request may be raised once ``cfg_ack`` is 0.

The block performs each request once, at one rising edge of ``clk`` after the rise of ``cfg_req`` and before the rise of ``cfg_ack``. Only a ``clk`` reset during the request can make it perform the request again (see "Resets"). Requests are performed one at a time in the order of their handshakes, so a read that starts after the ``cfg_ack`` of a write to the same read-write register returns the written value unless a ``clk`` reset acts in between. A read returns every field of the register from one ``clk`` cycle. ``cfg_ack`` and ``cfg_rdata`` hold for as long as ``cfg_req`` stays 1 after ``cfg_ack``, and no further access is made.

A request is served only while both domains are out of reset, and the ``clk`` side serves none in the first 15 cycles after its reset ends. The ``cfg_clk`` side sees ``rst_n`` through a synchronizer of its own, and an acknowledge completes a request only if it has been seen at 0 since ``rst_n`` was last seen low, which the 15-cycle hold-off makes sure of. Because that synchronizer takes two ``cfg_clk`` edges, ``rst_n`` also reaches the port directly. From the first ``cfg_clk`` edge at which ``rst_n`` is low, an acknowledge closes the request without raising ``cfg_ack``. Once the synchronizer has seen the reset, the port closes any open request and raises it again after it has seen the reset end and the acknowledge fall. So a request whose ``cfg_ack`` has not risen when ``rst_n`` falls is performed again after the reset, and a write is in place when its ``cfg_ack`` rises. Nothing is performed as a reset ends, and no request outlasts a ``clk`` reset, including one that the port holds from power-up before ``cfg_rst_n`` has reset it. ``cfg_rdata`` is 0 whenever ``cfg_ack`` is 0, and 0 after a write. A write to a read-only or unused address, and a read of an unused address, are acknowledged; the write changes nothing and the read returns 0.

Registers
^^^^^^^^^

All registers are 32 bits wide. Bits not named read as 0 and ignore writes. Reset values are those after a ``clk`` reset; the registers are in the ``clk`` domain, so a ``cfg_rst_n`` alone leaves them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 40 28

   * - addr
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ``ID``
     - RO
     - [31:0] 0x53444130
     - 0x53444130
   * - 0x01
     - ``CONTROL``
     - RW
     - [0] ``EARLY_TERM``: skip non-canonical splits of flat states
     - 0
   * - 0x02
     - ``LAMBDA``
     - RW
     - [15:0] lambda
     - 16
   * - 0x03
     - ``RATE_SPLIT``
     - RW
     - [7:0] leaf rate, [15:8] QT rate, [23:16] BT_H rate, [31:24] BT_V rate
     - leaf 1, QT 2, BT_H 3, BT_V 3
   * - 0x04
     - ``RATE_TERNARY``
     - RW
     - [7:0] TT_H rate, [15:8] TT_V rate
     - 4, 4
   * - 0x05
     - ``PENALTY``
     - RW
     - [4:0] penalty shift
     - 2
   * - 0x06
     - ``DEPTH``
     - RW
     - [7:0] ``QT_MIN``, [15:8] ``BT_MIN``, [23:16] ``TT_MIN``: smallest side, in samples, that each split kind may divide
     - 16, 16, 32
   * - 0x08 to 0x0C
     - ``VAR_THRESHOLD_8`` to ``VAR_THRESHOLD_128``
     - RW
     - [17:0] variance threshold of aligned squares of side 8, 16, 32, 64 and 128
     - 16
   * - 0x10 to 0x14
     - ``GRAD_THRESHOLD_8`` to ``GRAD_THRESHOLD_128``
     - RW
     - [11:0] gradient threshold of aligned squares of side 8, 16, 32, 64 and 128
     - 4
   * - 0x18
     - ``STATUS``
     - RO, bit 16 W1C
     - [15:0] ``CONFIG_CTU``: number of the last CTU that took the configuration; [16] ``STREAM_ERROR``, sticky, cleared by writing 1; [31] ``CONFIG_TAKEN``: some CTU has taken the configuration since reset
     - 0
   * - 0x19
     - ``COUNT``
     - RO
     - [15:0] CTUs started, [31:16] trees completed, both modulo 2^16
     - 0

Configuration slot
^^^^^^^^^^^^^^^^^^

Registers 0x01 to 0x14 shape a CTU's result. Their values are copied into a configuration slot when the CTU's original 0 is taken, and everything computed for that CTU (flatness, costs, options, depth limits, early termination) uses the slot. A write that has been acknowledged before a CTU's original 0 is taken applies to that CTU and to every later one. A write whose request is still open when a CTU's original 0 is taken applies to that CTU either wholly or not at all; the order is free. A written register never applies to part of a CTU.

Resets
------

Each reset is asserted and released asynchronously at the port and passes through a two-flop synchronizer of its own clock in both directions. The domain's logic is therefore reset from the second or third rising edge of its clock after the port falls until the second or third rising edge after it rises. The synchronizer's register gates the domain's ready, valid and acknowledge outputs, so they fall right after the edge at which that register is set, and no edge at which the logic is in reset sees a transfer. A transfer at an earlier edge completes normally and is kept until the logic is reset. Both clocks must run during a reset. From power-up the outputs are undefined until the first reset has set that register. With ``test_mode`` at 1 the synchronizers are bypassed (see "Scan and test").

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 8 cycles of ``clk``
     - Clears the ``clk`` domain: stream state, both CTUs in flight, a tree being sent (it is not completed; the next tree starts with a header), the registers to their reset values and the CTU counters. The streams then realign. A register request whose ``cfg_ack`` has not risen when ``rst_n`` falls stays open and is served after the reset ends (see "Register port"). Such a write holds for every read and every CTU after its ``cfg_ack``, and it may be performed more than once with the same value.
   * - ``cfg_rst_n``
     - 8 cycles of ``cfg_clk``
     - Clears the ``cfg_clk`` domain. An open request ends without an acknowledge; a write it carried may or may not have been performed. A ``cfg_req`` still at 1 when the reset ends is a new request. It is served again, and the requester must hold it until its ``cfg_ack``. The registers and the CTUs in flight are untouched.
   * - both
     - the longer of the two
     - Each domain as above, in either order and with any overlap.

The minimum lengths cover the synchronizers (three edges), the one cycle that the synchronous reset needs to clear every register, and, for ``cfg_rst_n``, the time in which the ``clk`` side sees the request fall and drops its acknowledge (about six ``clk`` cycles, under two ``cfg_clk`` cycles), so that no stale acknowledge can complete a new request. Memory contents are not cleared, and nothing reads them before they are written again.

In the first cycle after a reset ends, a request or a beat may be offered. It is taken once the synchronized reset has ended: a register request after at most three ``cfg_clk`` edges and the ``clk`` domain's handshake, a stream beat as soon as realignment allows.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - register write while a CTU is in flight
     - applies from the next CTU whose original 0 is taken after the acknowledge (see "Configuration slot"); the CTUs in flight keep their slots
   * - register request while the ``clk`` domain is in reset
     - not acknowledged until that reset ends, then served
   * - ``cfg_rst_n`` while a request is open and ``cfg_ack`` has not risen
     - the request ends without an acknowledge; a write may or may not have been performed
   * - ``tree_ready`` held low while both CTUs are in flight
     - the walker finishes the current CTU and waits; the producer fills the other statistics memory and then holds ``orig_ready`` and ``pred_ready`` low; nothing is lost
   * - ``rst_n`` in the middle of a tree
     - the tree is not completed; after the reset the next tree begins with a header
   * - one or eight candidates per original
     - both are normal; eight is the most, and the block ends a group after the eighth
   * - ``orig_first`` and ``pred_first`` after a ``clk`` reset
     - realignment as in "Realignment"; both streams restart at the CTU of the first ``orig_first`` seen
   * - ``orig_valid`` and ``pred_valid`` at the same edge
     - both may transfer; originals may be taken ahead of their candidates
   * - ``STATUS`` write of 1 to bit 16 at the edge where a stream error is found
     - the bit stays set
   * - ``STATUS`` write of 1 to bit 16 while a stream error is found during the request
     - the order is free, so the error may or may not be cleared, and an error found on a beat taken after the rise of ``cfg_ack`` sets the bit again
   * - read of ``STATUS`` or ``COUNT`` while a CTU starts, a tree completes or a stream error is found
     - an event whose beat (original 0, the last beat of a tree, a beat that sets ``STREAM_ERROR``) is transferred between the rise of ``cfg_req`` and the rise of ``cfg_ack`` may or may not be included, events transferred before the rise of ``cfg_req`` are included, and those after the rise of ``cfg_ack`` are not
   * - ``rst_n`` while a read request is open and ``cfg_ack`` has not risen
     - the request is served again after the reset and returns the register's value then
   * - ``rst_n`` after ``cfg_ack`` has risen
     - the request is complete, and ``cfg_ack`` and ``cfg_rdata`` hold until ``cfg_req`` falls as without the reset. The reset sets a written register back to its reset value
   * - ``cfg_rst_n`` after ``cfg_ack`` has risen
     - the access has been performed, and ``cfg_ack`` and ``cfg_rdata`` fall to 0 once the synchronized reset acts, whatever ``cfg_req`` does

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` are 0. In test, ``test_mode`` is 1 through shift and capture, and the tester drives ``clk`` and ``cfg_clk`` from one 100 MHz source, in phase at the pins. Every register except the reset synchronizers is on one of the 16 chains from ``scan_in[n]`` to ``scan_out[n]``. The chains are inverting at some cells, so a pattern is compared with the chain's recorded polarity. ``test_mode`` = 1 bypasses the reset synchronizers, so ``rst_n`` and ``cfg_rst_n`` reset their domains directly, and the tester holds both high in shift and capture. ``scan_en`` = 1 selects the scan inputs and opens every clock gate.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``scan_en``
     - ``clk``
     - ``cfg_clk``
   * - shift
     - 1
     - pulsed
     - pulsed
   * - capture of the ``clk`` domain
     - 0
     - pulsed
     - low
   * - capture of the ``cfg_clk`` domain
     - 0
     - low
     - pulsed

A capture cycle never pulses both clocks, since the register handshake's paths between the domains are not timed for hold when both capture together (specification, section "Scan test").

In test every input, ``scan_en`` and ``scan_in`` included, may change from the rising clock edge on and is stable 2 ns after it. Every output is sampled 2 ns before the next rising edge and held until that edge. Both times count from the mean clock arrival at the registers of the port's domain, which is ``clk`` for the scan ports.
