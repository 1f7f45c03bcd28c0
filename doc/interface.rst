Dunnage-WDMA interface
======================

Dunnage-WDMA writes result tiles from the compute array of one cluster into shared virtual memory. Each of its four channels takes a stream of 64-byte beats, places each beat at the next line address of a four-dimensional tile walk, translates the address, combines bytes per line, and writes the lines to the fabric over its own AXI4 write port. When every data write of a tile has been acknowledged, the channel writes the tile's commit flag. Descriptors arrive on the command link, translations come from the IOMMU link, and configuration and status travel on a register ring in its own clock domain.

This document states what is seen at the ports and registers of the top level ``wdma``. The channel partition ``wdma_channel`` has the same stream and AXI ports without the channel number; its other ports are listed in the Dunnage-WDMA specification, section Channel partition ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.2 GHz (0.833 ns). Every port except the ring is synchronous to its rising edge.
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion. It is also ARESETn of the four AXI partners and the reset of the IOMMU partner, the command sender and the four stream senders.
   * - ``ring_clk``
     - in
     - register ring clock, 200 MHz (5 ns), asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous assertion.
   * - ``test_mode``
     - in
     - 0 in functional operation. 1 selects the reset ports in place of the internal reset synchronizers.
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional operation.
   * - ``scan_in[32:0]``, ``scan_out[32:0]``
     - in, out
     - scan chains, 8 for each channel (channel k on bits 8k+7 to 8k) and 1 for the top (bit 32). ``scan_out`` is held low while ``scan_en`` is 0.

Each reset is synchronized inside the block (assertion is immediate, release takes two edges of the domain's clock). While a domain is in reset, every ``ready`` and ``valid`` output of that domain is low, so no port accepts or offers a transfer while the logic behind it is in reset.

A core reset (``rst_n`` alone) clears every descriptor, buffer line, write in flight, translation, commit and counter in the core domain. Because the AXI, IOMMU, command and stream partners are reset with it, nothing that was in flight before the reset is seen after it: no B response, no IOMMU response and no remainder of a descriptor or tile. The ring domain keeps its state and goes on passing frames. A write to a core register that arrives while the core is in reset is refused with ``ack`` 0 (see Register ring). The ring side learns of the reset through a synchronizer, so a write that arrives in the first three ring cycles of a core reset can still be acknowledged. A core write acknowledged shortly before a core reset or in its first three ring cycles is dropped, or, if the reset is shorter than about two ring cycles, may be carried out after the release. Status reads return the values last reported before the reset until the core reports again, within 16 ring cycles of the release.

A ring reset (``ring_rst_n`` alone) clears the ring nodes and any frame in them. The core domain keeps every register, including the address space identifiers, and the traffic goes on. A register write whose crossing had not completed at the reset is lost. In the first 16 ring cycles after the release, a read of a core register may return 0 or a value older than 16 ring cycles.

A domain's reset ends when its synchronized reset is released, at the second edge of its clock after the reset port rises. From then on the block can take a transfer in every cycle: it raises ``cmd_ready``, ``axiN_bready`` and ``iommu_resp_ready`` no later than the fourth ``clk`` edge after ``rst_n`` rises, and ``streamN_ready`` as soon as the channel has an open tile. The ring has no flow control, so a frame that enters before the ring's reset has ended (before the third ``ring_clk`` edge after ``ring_rst_n`` rises) is dropped, and a frame that enters at that edge or later is carried.

Compute streams
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``streamN_valid``
     - in
     - a beat is offered
   * - ``streamN_ready``
     - out
     - the channel accepts the beat in this cycle
   * - ``streamN_data[511:0]``
     - in
     - one 64-byte line, byte k in bits 8k+7 to 8k
   * - ``streamN_strb[63:0]``
     - in
     - byte enables, bit k for byte k

Beat n of a tile is written to line address n of that tile's walk (see Descriptors). Only bytes with their enable set are written. A beat with no enable set is accepted and writes nothing. The sender must hold a beat with its valid asserted until it is accepted. A beat of a tile may be offered from the cycle after the command link has taken the second beat of its descriptor, and not earlier. ``streamN_ready`` can be high while no beat is expected, for about three cycles after the last beat of the channel's last tile, and a beat accepted then waits for its tile. Beats follow the descriptors of their channel in command-link order, with no gap or marker between tiles.

A channel accepts one beat in every cycle while its buffer has room, its translations hit and the fabric round trip R (from the AW handshake of a write to the B handshake of its response) is below ``TRACKER_DEPTH`` (16) cycles, for as long as no tile ends. Every tile end costs rate in two ways. A channel has one commit write in flight at a time, and the next commit's AW handshake comes 6 cycles after the B handshake of the previous one, so the channel commits at most one tile every R + 6 cycles. The commit write also goes ahead of a waiting data write on AW, so a tile of L lines takes L + 1 AW cycles. A long sequence of tiles of L lines, with every translation hitting and no back-pressure, therefore runs at this many lines per cycle:

.. code-block:: text

   rate = min(L/(R + 6), L/(L + 1), 20/(R + 5))

The last term is the tracker's limit, which applies from a round trip of ``TRACKER_DEPTH`` cycles (Dunnage-WDMA specification, section Sizing). No tile length gives one line per cycle. Where two terms nearly meet, the four tile slots fill while the lines that the commits held back are issued, and the rate can be below the formula. For R from 4 to 15 it is up to 8.3 points below the formula for tiles of R + 5 to R + 7 lines, and elsewhere between 1.4 points below and 0.6 points above it. For R from 16 to 28 it is between 5.8 points below and 0.4 points above the formula. These margins were measured on one channel with a fixed round trip, AW and W always ready and every translation hitting, at every R from 4 to 28 and L from 4 to 64, from the first beat of tile 150 to that of tile 250. Below R = 16 they cover several placements of the tiles and flags in memory and, in the band, IOMMU latencies of 2 to 8 cycles (run record Tile rate in the commit band). The rate in the band depends on both, although no translation is requested in the window. The first tiles after an idle period can run faster or slower, because the buffer takes up to one held-back line for each tile until the tile slots fill. Tiles of 48 lines at R = 15 run at 99.4% from the 20th to the 140th tile against 98.0% later, and tiles of 11 lines at R = 8 at 76.0% against 78.6%.

After a translation fault or an error response, the channel goes on accepting beats until its buffer is full.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - command-link beat handshake
   * - ``cmd_data[127:0]``
     - in
     - one beat of a descriptor

The command link carries one 184-bit descriptor in two beats of 128 bits. Beat 0 carries descriptor bits 127 to 0, and beat 1 carries bits 183 to 128 in its bits 55 to 0. Bits 127 to 56 of beat 1 are reserved, must be driven as zeros and are ignored. A descriptor is taken when both of its beats have been accepted.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 1:0
     - ``channel``
     - the channel that runs the tile
   * - 45:2
     - ``base``
     - virtual address bits 47 to 4 of the first byte of the tile
   * - 54:46
     - ``row_len_m1``
     - row length in 16-byte units, minus one (16 bytes to 8 KB)
   * - 62:55
     - ``count1_m1``
     - rows in dimension 1, minus one
   * - 70:63
     - ``count2_m1``
     - planes in dimension 2, minus one
   * - 78:71
     - ``count3_m1``
     - blocks in dimension 3, minus one
   * - 98:79
     - ``stride1``
     - distance between rows, in 16-byte units
   * - 118:99
     - ``stride2``
     - distance between planes, in 16-byte units
   * - 138:119
     - ``stride3``
     - distance between blocks, in 16-byte units
   * - 183:139
     - ``flag``
     - virtual address bits 47 to 3 of the tile's 8-byte commit flag

The walk visits the rows in the order of the loop below, outermost first. Addresses wrap at 48 bits, and a row that runs past the top of the address space continues at address 0.

.. code-block:: text

   for i3 in 0 .. count3_m1
     for i2 in 0 .. count2_m1
       for i1 in 0 .. count1_m1
         start = base*16 + i1*stride1*16 + i2*stride2*16 + i3*stride3*16
         end   = start + (row_len_m1 + 1)*16 - 1
         for line in start/64 .. end/64 (integer division)
           emit line address line*64

A row of 48 bytes at a stride of 48 bytes therefore gives the line addresses 0, 0, 64, 64, 128, and so on, and the sender sets the enables of each beat to the row's bytes within that line. Strides of zero, and strides shorter than a row, are legal. They make several beats write one byte, and the value written last in beat order is the one that memory keeps.

The command link accepts a descriptor while the queue of 32 descriptors has room. Descriptors are dispatched to their channels in link order for each channel. A channel holds up to four tiles at once, from the one being streamed to the one waiting for its commit, and takes the next descriptor from the queue as soon as it has a free slot, so a tile boundary costs no stream cycle.

Fabric write ports
------------------

Each channel has an AXI4 write port. Read channels are absent.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``axiN_awvalid``, ``axiN_awready``
     - out, in
     - write address handshake
   * - ``axiN_awid[6:0]``
     - out
     - write ID, 0 to 19 for data writes, 127 for the commit write
   * - ``axiN_awaddr[47:0]``
     - out
     - physical address, 64-byte aligned
   * - ``axiN_awlen[7:0]``, ``axiN_awsize[2:0]``, ``axiN_awburst[1:0]``
     - out
     - always 0, 6 and 1 (single beat of 64 bytes, INCR)
   * - ``axiN_wvalid``, ``axiN_wready``
     - out, in
     - write data handshake
   * - ``axiN_wdata[511:0]``, ``axiN_wstrb[63:0]``
     - out
     - data and byte strobes
   * - ``axiN_wlast``
     - out
     - always 1
   * - ``axiN_bvalid``, ``axiN_bready``
     - in, out
     - write response handshake
   * - ``axiN_bid[6:0]``, ``axiN_bresp[1:0]``
     - in
     - response ID and status

Every write is a single 64-byte beat with a nonzero strobe. W beats follow the order of their AW requests, and a W beat may be offered before, with or after its AW request. Responses may return in any order. ``axiN_bready`` is high whenever the core is out of reset, and each response is merged into the line state in the cycle after its handshake, so a response can arrive in every cycle.

A write ID is not used again until its response has been received, so at most one write with a given ID is in flight. A buffer line leaves as one write and takes no further beat once it has been chosen for issue, so two data writes to one line address are never in flight together, and a later write to the same address is issued only after every byte of the earlier one has been acknowledged with OKAY. The order of writes in the fabric is therefore free. A commit flag is not compared with the data lines: software must not place a tile's flag in bytes that a later tile of the same channel writes, and if it does, the order of the flag write and that data write is free.

Only ``bresp`` = OKAY (00) acknowledges a write. SLVERR and DECERR acknowledge nothing and stop the channel (see Faults and errors); EXOKAY is treated as an error, because the block issues no exclusive access. A response whose ID has no write in flight (no AW handshake with that ID since its last response) is ignored, even when the ID has already been given to a write that has not yet been offered or accepted.

Commit flags
------------

When every byte of a tile has been acknowledged with OKAY, and every earlier tile of the same channel has had its commit flag acknowledged, the channel writes the tile's commit flag. It is one write with ID 127, at the line of the flag's physical address, with the 8-byte lane ``flag[2:0]`` (address bits 5 to 3) enabled. The value is the tile's sequence number within its channel, starting at 1 for the first descriptor after a core reset, zero-extended to 64 bits and little-endian.

The flag's virtual address is looked up once the tile has been taken, by the same miss engine as the tile's own lines. A flush (see Translation flush) translates it again, except while its commit write is in flight: that flag is translated again only if the write gets an error, before it is written again. A commit waits while its translation is missing. A fault on the flag's page stops the channel like any translation fault, with the flag's address in ``FAULT_VA``, and resume translates it again.

A commit write that gets an error response stops the channel. Its address and data are kept, and resume writes it again. Later commits of the channel wait until it has been acknowledged with OKAY. Each channel has at most one commit write in flight.

With no contention, the commit write's ``awvalid`` rises at most 12 ``clk`` cycles after the B handshake of the tile's last data acknowledgment. No contention means that the AW channel is free (``awready`` high, no data write waiting to be issued in that cycle), the translations of the flag and of the tile's last line are present, and the previous tile of the channel has been committed. Where the previous tile's commit is acknowledged after the last data acknowledgment, the 12 cycles count from the B handshake of that commit, and where the tile's last beat is accepted after its last data acknowledgment (a last beat with no byte enabled), they count from that beat's handshake.

Translation
-----------

Pages are 4 KB. A translation maps (address space identifier, virtual page number) to a physical page number. Each channel has its own address space identifier, set over the ring (register ``ASID``). Software must write ``ASID`` only while the channel is idle (``STATUS.idle``). A write while tiles are open clears the micro-TLB and sends an outstanding miss again with the new identifier, but translations already held for the open tiles are kept.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``iommu_req_valid``, ``iommu_req_ready``
     - out, in
     - translation request handshake
   * - ``iommu_req_tag[1:0]``
     - out
     - request tag, returned with the response
   * - ``iommu_req_asid[19:0]``
     - out
     - address space identifier
   * - ``iommu_req_vpn[35:0]``
     - out
     - virtual page number (address bits 47 to 12)
   * - ``iommu_resp_valid``, ``iommu_resp_ready``
     - in, out
     - translation response handshake
   * - ``iommu_resp_tag[1:0]``
     - in
     - tag of the request answered
   * - ``iommu_resp_ppn[35:0]``
     - in
     - physical page number
   * - ``iommu_resp_fault``
     - in
     - the page has no valid translation (``iommu_resp_ppn`` is ignored)

At most four requests are outstanding, each with its own tag, and responses may return in any order. A request is outstanding from the cycle after its handshake (``iommu_req_valid`` and ``iommu_req_ready`` high), so a response answers it only if the response's handshake comes in a later cycle than the request's. A response whose tag has no request outstanding is ignored, also one presented while its tag's request waits for ``iommu_req_ready`` or in the cycle of that request's handshake. Successful translations are kept in the shared translation cache (256 entries, four ways, 64 sets indexed by address bits 17 to 12) and in each channel's micro-TLB (16 entries). Faults are never cached: each retry asks the IOMMU again.

When two channels miss on two pages of one set, both translations are kept. When two channels miss on the same page, the cache may send one request or two, and holds one entry for the page in either case.

Translation flush
-----------------

A write of 1 to ``FLUSH`` in the top node flushes the translation cache and every micro-TLB while traffic goes on. From the flush on, every address that a channel still has to write (resident buffer lines with bytes not yet issued, lookahead line addresses, and commit flags not yet written) is translated again before it is written, and a response to a request that was sent before the flush is dropped and the request sent again. ``FLUSH_STATUS.busy`` stays 1 until every write issued with a translation from before the flush has its response and every IOMMU request sent before the flush has been answered. When busy falls, no later write of the block uses a translation from before the flush. A flush written while one is busy starts when the first completes.

A channel that is stopped by a fault or error takes part in a flush as well: it has nothing in flight once its responses are in, so the flush completes without a resume.

Faults and errors
-----------------

A translation fault on a line address marks that line, and every later line address of the same page, as faulted, and stops the channel from issuing writes. The channel asks the IOMMU for that page again only on resume. An error response stops it too. With ``awready`` and ``wready`` high, the ``awvalid`` of the channel's last data write before resume rises at most 7 cycles after the handshake of the IOMMU response that stops it, or 5 cycles after the B handshake of the error response that stops it. Writes already selected may still leave later while AW or W back-pressure holds them. A stopped channel keeps every buffer line and both byte masks, goes on accepting beats until its buffer is full, and reports ``STATUS.fault`` or ``STATUS.error`` with the virtual line address in ``FAULT_VA``. Writes that were in flight complete normally.

A write of 1 to ``COMMAND.resume`` restarts the channel. Resume waits until every write in flight has its response, translates the faulted addresses again, and then issues only the bytes that are written and not yet acknowledged, including a commit flag that got an error. Replay is therefore idempotent: a byte acknowledged with OKAY is never written again, and a byte is never written with a value older than one already acknowledged. If the translation faults again, the channel stops again. A commit write that gets an error while a resume is in progress is covered by that resume and written again after it. A resume written while the channel is not stopped has no effect.

A tile whose line has faulted, or whose write ended in an error, stays open until resume and the final OKAY. A stopped channel still writes the commit flags of its earlier tiles that are fully acknowledged, unless the stop came from an error on a commit write. The other channels go on and commit their own tiles.

Register ring
-------------

The ring is a chain of five nodes on ``ring_clk``: the top node, then channels 0 to 3. A frame enters on ``ring_in_valid`` and ``ring_in_data[44:0]``, takes one ``ring_clk`` cycle in each node, and leaves on ``ring_out_valid`` and ``ring_out_data[44:0]`` five cycles later. A frame can enter in every cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31:0
     - ``data``
     - write data, or read data in the returned frame
   * - 39:32
     - ``address``
     - register address in the node
   * - 42:40
     - ``hop``
     - node to address, counted from the top node (0) to channel 3 (4)
   * - 43
     - ``write``
     - 1 for a write, 0 for a read
   * - 44
     - ``ack``
     - 0 when sent, set by the node that carried out the access

A node passes a frame whose ``ack`` is 1 unchanged. A frame whose ``ack`` and ``hop`` are both 0 is for this node: a read returns the register in ``data``, a write is carried out, and ``ack`` is set. Every other frame whose ``ack`` is 0 leaves the node with ``hop`` reduced by one, modulo 8. A write to a register of the core domain is refused while the node's previous core write has not yet been taken by the core (about four ring cycles, and for the whole of a core reset). A refused frame is also passed on with ``hop`` reduced by one (it leaves the node with ``hop`` 7), so no later node carries it out, and it leaves the ring with ``ack`` 0. The sender must resend a frame that returns with ``ack`` 0. Reads of unlisted addresses return 0, and writes to them or to read-only registers are ignored; both are acknowledged. A read of ``COMMAND`` returns 0, and a write frame returns with its ``data`` unchanged.

Channel registers (hop 1 to 4 for channels 0 to 3):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - ``STATUS``
     - read
     - bit 0 idle (no open tile, no write in flight), bit 1 fault, bit 2 error, bit 3 resume in progress, bits 10 to 8 open tiles
   * - 0x01
     - ``ASID``
     - read, write
     - bits 19 to 0 address space identifier, 0 after core reset
   * - 0x02
     - ``COMMAND``
     - write
     - bit 0 resume
   * - 0x03
     - ``FAULT_VA_LOW``
     - read
     - virtual line address bits 31 to 6 of the first fault or error since the last resume (bits 5 to 0 read 0)
   * - 0x04
     - ``FAULT_VA_HIGH``
     - read
     - bits 15 to 0 virtual address bits 47 to 32
   * - 0x05
     - ``TILES_COMMITTED``
     - read
     - commit flags acknowledged with OKAY since core reset
   * - 0x06
     - ``WRITES_ISSUED``
     - read
     - data writes whose AW handshake completed since core reset, modulo 2\ :sup:`32`

Top registers (hop 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - ``IDENT``
     - read
     - 0x57444D41
   * - 0x01
     - ``FLUSH``
     - write
     - bit 0 starts a translation flush
   * - 0x02
     - ``FLUSH_STATUS``
     - read
     - bit 0 busy, bits 11 to 8 flushes completed since core reset, modulo 16
   * - 0x03
     - ``QUEUE_STATUS``
     - read
     - bits 5 to 0 descriptors held in the queue

Every read register except ``IDENT`` holds a value of the core domain. The core sends a fresh copy of its registers to the ring side at least once every 16 ring cycles, so a read returns a value at most 16 ring cycles old, except during a core reset and in the first 16 ring cycles after the release of either reset (see Clocks and resets). A write to ``ASID`` is seen in a read once it has crossed and the next copy has arrived.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two beats of one tile to one line address
     - they merge into one buffer line if the line has not yet been chosen for issue, and leave as one write; otherwise the second beat opens a new line for the address, written after the first write's OKAY
   * - a beat that writes a byte whose earlier value has already been issued
     - the earlier write completes first; the new value is written by a later write, issued only after every byte of the older line has been acknowledged with OKAY
   * - beats of two tiles to one line address
     - the bytes of each tile leave in their own writes, the older tile's first, and each tile drains and commits on its own bytes
   * - two writes to one line address in flight
     - never, as stated in Fabric write ports
   * - responses in consecutive cycles
     - each is merged in the cycle after its handshake, whatever its line
   * - two responses in one cycle
     - not possible on one port; the four ports are independent
   * - one write ID
     - never reused before its response
   * - two channels missing on one set of the translation cache
     - both translations are kept
   * - two channels missing on one page
     - one entry is kept, and both channels get the translation
   * - a flush while a translation request is outstanding
     - its response is dropped and the request is sent again
   * - a flush while a channel is stopped by a fault
     - the flush completes once the channel's writes in flight have their responses; the faulted line is translated on resume
   * - a fault or an error on a channel
     - the other channels go on committing their own tiles; the stopped channel still commits its earlier tiles that are fully acknowledged; the queue's 32 rows are shared, so descriptors for a stopped channel can fill it and hold the command link for every channel until resume
   * - a core reset during traffic
     - every transfer of the core domain ends (see Clocks and resets)
   * - a ring reset during traffic
     - the traffic goes on; a ring write not yet taken by the core is lost
   * - commit flags of one channel
     - written in descriptor order; commits of different channels are independent
