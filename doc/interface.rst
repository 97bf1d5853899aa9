DMVR interface
==============

The unit has four valid/ready ports, one clock and one synchronous reset. Every port is on the west edge, and every signal is sampled on the rising edge of ``clk``. A transfer happens in a cycle in which both valid and ready are high. This page gives everything that can be seen at the ports, so that a testbench can be written from it alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``
     - 1
     - in
     - Clock, 943 ps
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - 1, 1
     - in, out
     - Command handshake
   * - ``cmd_data``
     - 64
     - in
     - Command word
   * - ``ref_valid``, ``ref_ready``
     - 1, 1
     - in, out
     - Reference sample handshake
   * - ``ref_data``
     - 160
     - in
     - 16 reference samples of 10 bits, sample ``i`` in bits ``10i+9:10i``
   * - ``nbr_valid``, ``nbr_ready``
     - 1, 1
     - in, out
     - Neighbor sample handshake
   * - ``nbr_data``
     - 160
     - in
     - 16 reconstructed neighbor samples, packed as ``ref_data``
   * - ``mv_valid``, ``mv_ready``
     - 1, 1
     - out, in
     - Record handshake
   * - ``mv_data``
     - 96
     - out
     - Refined vector record
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - Scan chain ends; ``scan_out`` is low in functional mode until the chains are stitched

The valid/ready rules are the usual ones. A source that raises valid keeps it high, with its data unchanged, until the transfer. Ready may rise and fall freely and never depends combinationally on valid. Every ready output and ``mv_valid`` come straight from a register.

Samples are unsigned 10-bit values.

Command words
-------------

Bits 63:62 of each command word give its type.

.. list-table::
   :header-rows: 1

   * - Type
     - Word
   * - ``00``
     - Reserved. The word is accepted and discarded.
   * - ``01``
     - First word of a block command
   * - ``10``
     - Second word of a block command
   * - ``11``
     - Configuration packet

First word of a block command:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 61:60
     - ``width``
     - Block width: 0 is 8, 1 is 16, 2 is 32, 3 is illegal
   * - 59:58
     - ``height``
     - Block height, coded as ``width``
   * - 57
     - ``top_available``
     - The four rows above the block exist
   * - 56
     - ``left_available``
     - The four columns left of the block exist
   * - 55:40
     - ``tag``
     - Returned in every record of the block
   * - 39:36
     - reserved
     - Ignored
   * - 35:18
     - ``mv0_x``
     - L0 initial vector, horizontal, signed, 1/16 sample
   * - 17:0
     - ``mv0_y``
     - L0 initial vector, vertical

Second word of a block command: bits 61:36 are ignored, bits 35:18 hold ``mv1_x`` and bits 17:0 hold ``mv1_y``.

Configuration packet:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
     - After reset
   * - 2:0
     - ``pass_enable``
     - Bit ``k-1`` enables pass ``k``
     - ``111``
   * - 5:3
     - ``cap1``
     - Step cap of pass 1, 0 to 4; a larger value is taken as 4
     - 4
   * - 7:6
     - ``cap2``
     - Step cap of pass 2, 0 to 2; 3 is taken as 2
     - 2
   * - 9:8
     - ``cap3``
     - Step cap of pass 3, 0 to 2; 3 is taken as 2
     - 2
   * - 12:10
     - ``mean_removed``
     - Bit ``k-1`` selects mean-removed SAD for pass ``k``, else SAD
     - ``111``
   * - 61:13
     - reserved
     - Ignored
     -

A block takes the configuration that is in force when its first word is accepted. A configuration packet therefore never changes a block that has already been accepted, including one whose second word is still to come.

A block command is legal when both sizes are legal and the block has at least 128 samples. The eight legal shapes are 8x16, 16x8, 16x16, 8x32, 32x8, 16x32, 32x16 and 32x32.

Malformed sequences are handled as follows, and none of them stalls the port.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Outcome
   * - Reserved word
     - Discarded
   * - Second word with no first word pending
     - Discarded
   * - First word while another first word is pending
     - The pending first word is discarded and the new one is kept
   * - Configuration packet between the two words of a block
     - Applied to later blocks only; the pending block keeps the configuration of its first word
   * - Reserved word between the two words of a block
     - Discarded; the pending first word is kept
   * - Legal first word, then second word, for an illegal shape (a size code of 3, or 8x8)
     - Both words are discarded. No samples are taken for it and no record is sent.

Sample streams
--------------

The unit frames both sample streams by count, in command order, so the upstream block must send exactly the beats below for each legal block, and none for a discarded one. The unit takes a block's beats only after its command has been accepted. It accepts at most three blocks whose search has not ended, two in its queue and one held at the command input, which takes one word more before ``cmd_ready`` falls. The vector output holds up to two more records, so at most five accepted blocks can have records still to be transferred. The upstream block must therefore present commands without waiting for ``ref_ready`` or ``nbr_ready``.

Reference beats
^^^^^^^^^^^^^^^

For a W x H block the reference port carries (W+17) x (H+17) integer samples of L0, then as many of L1. Sample (0, 0) of each is the integer sample at the block's position plus the integer part of the initial vector (``mv >>> 4``), less 10 in each direction. Each row is sent in ``ceil((W+17)/16)`` beats, and each row starts on a new beat: lane ``i`` of beat ``b`` of a row carries column ``16b+i``. Lanes past column W+16 are ignored.

.. list-table::
   :header-rows: 1

   * - Width
     - Beats per row
     - Beats per reference for H = 8, 16, 32
   * - 8
     - 2
     - 50, 66, 98
   * - 16
     - 3
     - 75, 99, 147
   * - 32
     - 4
     - 100, 132, 196

A 32x32 block therefore takes 392 reference beats.

Neighbor beats
^^^^^^^^^^^^^^

A block has a template only when pass 3 is enabled in its configuration and at least one of ``top_available`` and ``left_available`` is set. A block without a template has no neighbor beats, and its search does not wait for any.

The top part is the 4 x W reconstructed samples directly above the block, row 0 farthest from the block. Each row is sent in ``ceil(W/16)`` beats, lane ``i`` of beat ``b`` carrying column ``16b+i``; lanes past column W-1 are ignored. The left part is the H x 4 samples directly left of the block, column 0 farthest from the block. It is sent four rows to a beat, lane ``4r+c`` carrying column ``c`` of row ``4k+r`` in beat ``k``. The top part, when present, comes first.

.. list-table::
   :header-rows: 1

   * - Part
     - Present when
     - Beats
   * - Top
     - template and ``top_available``
     - ``4 * ceil(W/16)``
   * - Left
     - template and ``left_available``
     - ``H/4``

A 32x32 block with both parts takes 16 neighbor beats. The template macro has one port and pass 3 reads have priority, so ``nbr_ready`` is low while a block's top template is loaded into its register buffer and for the whole of that block's pass 3. Two neighbor beats are taken at least four cycles apart.

Records
-------

The unit sends one 96-bit record for each subblock of each legal block, in command order and, within a block, in raster order of the subblocks. Subblocks are ``min(W,16) x min(H,16)``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:78
     - ``mv0_x``
     - Refined L0 vector, 1/16 sample, modulo 2^18
   * - 77:60
     - ``mv0_y``
     -
   * - 59:42
     - ``mv1_x``
     - Refined L1 vector
   * - 41:24
     - ``mv1_y``
     -
   * - 23:8
     - ``tag``
     - The block's tag
   * - 7:6
     - ``subblock``
     - Raster index of the subblock in its block
   * - 5
     - ``last``
     - Last record of the block
   * - 4:2
     - ``applied``
     - Bit ``k-1`` is set when pass ``k`` ran on this subblock
   * - 1:0
     - reserved
     - Zero

The ``applied`` bits of passes 1 and 2 follow the configuration. Pass 3's bit is set only for a subblock that has a template part. The refined vectors are defined in the specification (section Function).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration packet against blocks already accepted
     - Applies only to blocks whose first word comes after it
   * - Template writes against pass-3 reads of the template macro
     - Reads win; ``nbr_ready`` is low from the loading of the top template until the search hands the block's last record to the vector output. Writes go to the other bank, so the order is free for the data.
   * - Window load of the next block against the search of the current one
     - They use different banks. A load starts when its block is accepted and its bank is free; the search starts when the load is complete and the previous search has ended, so the order is free.
   * - Pass 3 against a template that is still loading
     - Passes 1 and 2 run without the template. Pass 3 waits until its block's template is complete.
   * - Full record output against the search
     - The search stalls with no record lost
   * - Ordering between the three input ports
     - Free, except that a block's samples are taken only after its command

Reset
-----

``rst_n`` resets the whole unit, which has one clock domain. It is sampled on the rising edge. From the cycle after the first edge at which ``rst_n`` is low, ``cmd_ready``, ``ref_ready``, ``nbr_ready`` and ``mv_valid`` are low. The unit discards every accepted command, configuration, sample and record that has not been transferred at ``mv_data``, and the configuration returns to its reset values.

After ``rst_n`` is sampled high again, the reset takes two more cycles to leave the unit. ``cmd_ready`` rises in the third cycle after the first edge at which ``rst_n`` is sampled high, and a transfer in that first cycle is taken. ``ref_ready`` and ``nbr_ready`` can rise in the same cycle at the earliest, and only once a block that takes beats on that port has been accepted.

The upstream block must be reset with the unit, or must act as if it were: it withdraws every pending beat, drops the rest of every block it has commanded, and starts again with a first command word. A second word sent first after reset is discarded, as above.
