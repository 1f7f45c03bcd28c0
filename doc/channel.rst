Channel partition
=================

The channel partition ``wdma_channel`` takes one compute stream, walks the tile descriptors that the top dispatches to it, translates the line addresses, combines the beats in a 128-line buffer and writes the lines to its AXI4 port. It reports each drained tile to the commit sequencer in the top and writes the tile's commit flag when the sequencer asks for it. Its ports are listed in the Dunnage-WDMA interface and in section Channel partition ports.

The partition contains seven units and the control that joins them.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``tile_walker``
     - descriptor input register, four tile slots, row generator and line emitter, one virtual line address per cycle
   * - ``micro_tlb``
     - 16-entry fully associative micro-TLB with two lookup ports, 16-entry lookahead queue, miss engine for lookahead addresses, buffer lines and commit flags
   * - ``stream_input``
     - stream input register with skid register, ``stream_ready``
   * - ``combine_buffer``
     - two-stage line lookup, merge stage, line state, the ten macros, issue eligibility, line release and allocation
   * - ``write_tracker``
     - line selection, write IDs, issue pipeline, 20 tracker entries, response lookup and merge, commit write, tile drain, resume scan
   * - ``axi_write_port``
     - AW and W output registers with skid registers, commit arbitration, B input register
   * - ``channel_ring_node``
     - ring node on ``ring_clk`` and both crossings between ``ring_clk`` and ``clk``

Every register except the synchronizers is reset synchronously by the channel's own synchronized reset (``u_reset_sync_core`` for ``clk``, ``u_reset_sync_ring`` for ``ring_clk``). Data registers that a valid bit guards have no reset. Every output is driven from a register, except ``axi_awlen``, ``axi_awsize``, ``axi_awburst`` and ``axi_wlast``, which are constants, and ``scan_out``, which is tied low because the chains are stitched in layout. ``stream_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are their registers ANDed with the synchronized core reset, and ``ring_out_valid`` its register ANDed with the synchronized ring reset, so they fall as soon as the reset is asserted.

Buffer lines
------------

The buffer holds 128 lines. The data of line n is in row n of the eight data macros ``u_data0`` to ``u_data7`` (bytes 8k to 8k+7 in ``u_datak``), its written-byte mask is in row n of ``u_written_mask`` and its acknowledged-byte mask in row n of ``u_acked_mask``. Bit k of a mask row stands for byte k. Every other field of a line is in flip-flops.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``valid``
     - 1
     - the line is allocated
   * - ``open``
     - 1
     - beats of its tile may still merge into it
   * - ``tail``
     - 1
     - it is the newest resident line of its address, the only one that the lookup compares
   * - ``dirty``
     - 1
     - it holds written bytes that have not been issued
   * - ``full``
     - 1
     - all 64 bytes are known to be written
   * - ``in_flight``
     - 1
     - a data write of the line is between selection and its response
   * - ``error``
     - 1
     - its last write got an error response
   * - ``faulted``
     - 1
     - its translation faulted
   * - ``xlat_valid``
     - 1
     - ``ppn`` holds a translation of the current flush count
   * - ``has_older``, ``older``
     - 1, 7
     - the older line of the same address that must be acknowledged first
   * - ``ack_clean``
     - 1
     - the acknowledged-mask row has not been written since allocation and reads as zeros
   * - ``tag``
     - 42
     - virtual line address (address bits 47 to 6)
   * - ``ppn``
     - 36
     - physical page number
   * - ``slot``
     - 2
     - tile slot of the line's tile

Each line has two clock gates. ``u_gate_tag`` clocks ``tag``, ``slot`` and ``older`` when the line is allocated, and ``u_gate_ppn`` clocks ``ppn`` when the line is allocated or gets a translation result. Both writes share one 36-bit bus, so an allocation waits in lookup 2 in a cycle that writes a translation result.

The written-mask row has no clean flag. A line is allocated by the beat that first writes it, so the allocating beat always makes the first write of the row and writes the whole row (data is the byte mask, mask is all ones). Later beats write ones under their byte mask. The acknowledged-mask row has its own clean flag, set at allocation and cleared by the first OKAY merge, because that row is first written by a response, long after allocation. A stale row from an earlier use of the line therefore never hides a byte, also after an error on part of the line.

Ordering rules
--------------

A line belongs to one tile and one virtual line address. A beat merges into the tail line of its address when that line is open and belongs to the beat's tile. In every other case the beat allocates a new line. If a tail line exists, the new line is linked to it (``has_older``, ``older``), and the old line loses ``tail`` and ``open``.

A beat with no enabled byte neither allocates nor closes a line. It takes its lookahead entry and passes the lookup and merge stages without a macro write, a state change or a forwarded target, and when it is the last beat of its tile it closes that tile's open lines like any last beat. Every line therefore holds at least one written byte from its allocation on.

A line is closed when it is selected for issue, when the last beat of its tile has merged, or when a newer line of its address is opened. Because selection closes the line, an open line never holds an issued byte, and a beat never merges into a line that has a write in flight. A beat that would rewrite an issued byte therefore always lands in a newer, linked line. Each line issues once (and again only after a resume), so two data writes of one line are never in flight together, and the issue strobe is the written mask AND NOT the acknowledged mask (with the acknowledged row read as zeros while ``ack_clean`` is set).

A line with ``has_older`` set is not issued. ``has_older`` is cleared when the older line is released, which needs every byte written in it to be issued and acknowledged with OKAY. A closed line with unissued bytes is eligible for issue at once. A line is eligible when it is valid, dirty, translated for the current flush count, not faulted, not linked to an older line and not in flight, and when it is also full, closed or under buffer pressure.

Buffer pressure is asserted while fewer than ``PRESSURE_LINES`` (8) lines are free. Under pressure every open partial line is eligible. Selecting it closes it, so it is released after its OKAY response even if its tile never ends, and a buffer of 128 open partial lines drains. A beat that needs a new line while no line is free waits in the second lookup stage.

The ``full`` flag is set in the merge stage for a line whose bytes are all covered by its allocating beat and the beats that merged into it directly after. A line written in any other pattern stays partial and issues at tile end or under pressure, which costs time but never correctness.

A line is released (``valid`` cleared) when it is closed, not dirty, not in flight, not in error, not faulted and not the target of a beat in the lookup or merge stage. Because a line is dirty from its allocation until it is selected, and a line with ``has_older`` set is never selected, a line is released only after its older line has been released, so the lines of one address are released oldest first. One line is chosen per cycle and released in the next cycle if it still qualifies, so a beat that reaches the line in between keeps it, and the link that the beat makes stays valid. Releasing a line clears ``has_older`` of the line linked to it. The allocation head register holds the next free line, found by a priority encoder over the free lines that excludes the head itself.

Beat path
---------

A beat is written to the macros in the third cycle after its handshake. ``t0`` is the cycle of the stream handshake.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - action
   * - t0
     - pins
     - ``stream_valid`` and ``stream_ready`` high, data and enables captured into the input register (or the skid register)
   * - t0+1
     - lookup 1
     - the beat is paired with the lookahead head (translated or faulted), the line address is compared with the 128 tags of the tail lines, the address is compared with the beat in lookup 2 for forwarding, hit vector registered
   * - t0+2
     - lookup 2
     - merge or allocate, line state written (``tag``, ``ppn``, ``slot``, link, flags), old tail closed, target line registered
   * - t0+3
     - merge
     - masked write of the eight data macros and of the written-mask macro, ``full`` detection, tile end closes the tile's open lines
   * - t0+4
     - 
     - the row reads back the new bytes

A beat in lookup 1 does not see the decision of the beat in lookup 2, so when both have the same line address the later beat takes the earlier beat's target from the merge stage, and then merges into it or closes it as the rules above say. Consecutive beats to one line therefore land in one line. If lookup 2 waits for a free line, the forwarded target is copied into its hit vector, because the merge stage empties under it.

The input, skid, lookup and merge data registers each have a clock gate at their root (``u_gate_main``, ``u_gate_skid``, ``u_gate_lookup``, ``u_gate_merge``), and so do the W output and skid registers (``u_gate_wdata``, ``u_gate_wskid``). ``stream_ready`` is registered. It is high while the skid register is empty and either the walker has a tile with lines still to emit or more lines have been emitted than beats taken.

Issue path
----------

``x`` is the selection cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - action
   * - x
     - select
     - round-robin choice among the registered eligible lines, less the lines in the read and data stages, lowest free write ID taken
   * - x+1
     - read
     - data, written-mask and acknowledged-mask macros read at the line, ``ppn``, page line and ``ack_clean`` read from flip-flops, the line is closed, ``dirty`` cleared, ``in_flight`` set
   * - x+2
     - data
     - strobe formed from the macro outputs, address, ID, data and strobe loaded into the AW and W output registers
   * - x+3
     - pins
     - ``axi_awvalid`` and ``axi_wvalid`` high, and the tracker entry takes the line index, strobe and clean flag

The AW and W ports each have an output register and a skid register, and a write enters both at once when both skid registers are empty (a registered condition). If the data stage cannot enter, the read and select stages hold, and the macro outputs hold their data because no new read is made.

Read/merge hazard
~~~~~~~~~~~~~~~~~

A merge write and an issue read of one row in the same cycle give the read the old row. The channel never selects a line that a beat still has to write. The eligible vector is registered, and when it is formed in cycle x-1 it excludes the line hit by the beat that enters lookup 1 (which is in lookup 2 in cycle x and writes in x+1, the read cycle), the line held by the beat in lookup 2 and the target in the merge stage. A beat that is in lookup 1 in the selection cycle reaches lookup 2 in cycle x+1, where it compares its target with the line in the read stage and treats a match as closed. From x+2 on the line's ``open`` flag is clear. No beat merges into a line after its selection, and every beat that merged before it has written the macros before the read.

Acknowledgment merge
--------------------

``b`` is the cycle of the B handshake. ``axi_bready`` is high from the first cycle after reset.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - action
   * - b
     - pins
     - ``axi_bvalid`` and ``axi_bready`` high, ID and response captured
   * - b+1
     - lookup
     - tracker entry selected by ID (only if its address handshake is recorded), the write ID freed, on OKAY a masked write of the acknowledged-mask macro at the line: ones under the strobe, or the strobe under an all-ones mask while ``ack_clean`` is set
   * - b+2
     - line update
     - ``in_flight`` cleared, ``ack_clean`` cleared on OKAY, ``error`` set and the channel stopped on SLVERR, DECERR or EXOKAY
   * - b+3
     - 
     - release and drain checks see the new state

The merge needs no read of the mask and writes one row per cycle. A response in cycle b+1 merges in cycle b+2 whatever its line, so two responses for one line in consecutive cycles merge in consecutive cycles. Note that the ordering rules never put two data writes of one line in flight together.

A write ID is taken at selection, three or more cycles before the AW handshake. Each entry therefore records its AW handshake separately. The AW port registers the ID of every address handshake, and the entry's flag is set in the cycle after that register (cycle a+1 for a handshake in cycle a) and cleared when its response is taken. A response is used only if the flag is set in cycle b+1, that is, if the AW handshake came at least one cycle before the B handshake. Any other response, including one whose ID has been taken by a write that has not yet been offered or accepted, is ignored and frees nothing. The commit write keeps the same flag for ID 127.

Tracker size
------------

An ID is taken in the selection cycle x and is free for selection again in cycle b+2. With the AW handshake in cycle x+3 and the B handshake in cycle b = x+3+R, where R is the fabric round trip in cycles, the ID is busy for R+5 cycles. Of these, R+1 cycles lie in the window from the AW handshake to the B handshake, which ``TRACKER_DEPTH`` counts, and four lie outside it: selection, read, output register load, and the response lookup and merge (the ID is freed at the end of that cycle).

.. list-table::
   :header-rows: 1

   * - stage
     - cycles outside the AW-to-B window
   * - selection (ID taken)
     - 1
   * - macro read
     - 1
   * - output register load
     - 1
   * - response lookup, merge and free
     - 1

One line per cycle needs R+5 IDs. At R = ``TRACKER_DEPTH`` - 1 this is ``TRACKER_DEPTH`` + 4, so ``TRACKER_STAGE_ENTRIES`` is 4 and the tracker has 20 entries with IDs 0 to 19. A longer round trip R gives a rate of (``TRACKER_DEPTH`` + 4)/(R+5) lines per cycle. The commit write uses ID 127 (``COMMIT_ID``). Each entry has two clock gates, ``u_gate_epoch`` for the flush count written at selection and ``u_gate_entry`` for the line, strobe and clean flag written when the write reaches the pins.

Translation
-----------

The walker runs ahead of the stream by up to 16 lines. Each emitted line address is looked up in the micro-TLB (first port) in the cycle after it is emitted and written into the lookahead queue as translated or pending. The miss engine takes one target at a time: a pending commit flag whose commit write is not in flight, the oldest pending lookahead entry, or a buffer line that needs translation. Pending flags go first, the oldest tile's first, starting from the slot of the next commit, so an open tile's commit never waits behind a younger tile's flag or line; as there are at most four flags, a lookahead entry waits for at most four flag lookups. When no flag is pending and both a lookahead entry and a buffer line are waiting, the engine alternates between them, so continuous lookahead misses hold back a buffer line by one page lookup at a time. It reads the target's address in the cycle after the choice (a buffer line through the shared tag read port), looks the page up in the second port in the next cycle and finishes a hit in the cycle after that, and on a miss sends one request on ``xlat_req`` (at most one outstanding) and waits. A response with the channel's flush count fills the micro-TLB (round-robin replacement, one clock gate per entry), translates the target and every pending lookahead entry of the same page. A response with another count is dropped and the page is looked up and requested again.

An ``ASID`` write clears the micro-TLB and, in the cycle in which the core takes it, ends every lookup of the old contents as a flush does: a walker line is written as pending, a second-port lookup is aborted and a response is dropped. A miss whose request is waiting for ``xlat_req_ready`` or for its response is marked stale, its response is dropped, and the page is looked up and requested again with the new identifier. Translations already held in the lookahead queue, in buffer lines and for flags are kept, so lines of tiles that are open at the write may still use the old address space. ``ASID`` is therefore written while the channel is idle.

A fault is never cached. It marks the target as faulted and records the target's page in a faulted-page register until resume. From the next cycle, every pending lookahead entry of that page is marked faulted at once, and a walker line of that page that misses the first port is written as faulted, so the lookahead keeps one line per cycle and the stream fills the buffer at full rate. A buffer line or flag on that page that reaches the miss engine finishes as faulted in the check cycle without a request. Other pages translate normally. A fault on a second page before resume sets a defer flag, after which every target that misses the micro-TLB finishes as faulted without a request, so no faulted page is requested twice before resume. Resume clears the register and the flag in the cycle in which it marks the faulted addresses as untranslated.

A beat pairs only with a lookahead entry that is translated or faulted. A faulted entry marks its new line as faulted. The flag address of every tile is translated from the allocation of its slot.

A target can go while its lookup is out: a lookahead entry is popped as faulted and written again, or a tile slot is freed and allocated again. The result of such a target is dropped, with its fault, and only the micro-TLB fill is kept. A flag whose commit write is in flight is not looked up, so the OKAY that frees its slot never meets a lookup of it.

Tile drain and commit
---------------------

A tile has drained when its last beat has merged and no valid line of its slot is dirty, in flight, in error or faulted. ``drain_valid`` is a one-cycle pulse with ``drain_slot``, once for each tile, the oldest first when several drain together.

``commit_valid`` asks for the commit of the oldest uncommitted slot. The channel writes the flag when its translation is present, no commit is in flight and no commit error is waiting for resume: awaddr is the flag's line, the strobe is the 8-byte lane ``flag[2:0]``, and the data is the tile's sequence number (from 1 after core reset) in every lane. The commit goes ahead of a waiting data write. Its address and data stay in the slot until OKAY, which pulses ``commit_done``, frees the slot and counts ``TILES_COMMITTED``. An error stops the channel, and resume writes the commit again.

The commit path below counts from the B handshake of the tile's last data acknowledgment. The top adds two register cycles, its input register and the sequencer's ``commit_valid`` register.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - action
   * - b
     - channel pins
     - B handshake of the last data write of the tile
   * - b+1
     - channel
     - tracker lookup, acknowledged-mask write
   * - b+2
     - channel
     - line ``in_flight`` cleared
   * - b+3
     - channel
     - drain detected, ``drain_valid`` register loaded
   * - b+4
     - channel pins
     - ``drain_valid`` high, sequencer input register loaded
   * - b+5
     - top
     - sequencer decision, ``commit_valid`` register loaded
   * - b+6
     - channel pins
     - ``commit_valid`` high, channel input register loaded
   * - b+7
     - channel
     - commit enters the AW and W output registers
   * - b+8
     - channel pins
     - ``axi_awvalid`` high with ID 127

The commit's ``axi_awvalid`` rises in cycle b+8, 8 cycles after the handshake against the specification's 12, with 4 cycles in the channel before the top and 2 after it. When the previous commit is acknowledged after the last data acknowledgment, the path from its B handshake is: ``commit_done`` high in b+2, ``commit_valid`` high in b+4, and ``axi_awvalid`` in b+6.

Faults, errors and resume
-------------------------

A translation fault (on a lookahead address, a buffer line or a flag) or an error response sets the channel's fault or error flag and stops the selection of data lines. Writes in flight complete, the walker, the lookahead and the stream go on until the buffer is full, and the first fault or error since the last resume is kept as ``FAULT_VA``. A tile that drains while the channel is stopped is committed as usual, on the same path and within the same cycle count. Only an error on a commit write holds the commits: it sets a commit error flag, and no commit is written until resume clears it.

For a data error, ``FAULT_VA`` takes the line's tag when the miss engine leaves the shared tag read port, one or two cycles after the error flag is set. The fault and error bits of ``STATUS`` are held at 0 while that read is pending, so every copy that shows a fault or an error also carries its ``FAULT_VA``.

A ``COMMAND.resume`` write while the channel is stopped starts this sequence:

1. Wait until no write ID is busy, no commit is in flight and the issue pipeline is empty.
2. Scan the 128 lines, reading both mask macros of one line per cycle. For a line with ``error`` set, ``dirty`` becomes (written AND NOT acknowledged) non-zero and ``error`` is cleared.
3. In the cycle after the last line, clear the fault, error and commit error flags, mark every faulted line, lookahead entry and flag as untranslated (including a faulted beat in the lookup stages), and clear the faulted-page register. A commit that had failed is still armed and is written again once its flag is translated. A fault or a commit error answered in that cycle sets its flag again and becomes the new ``FAULT_VA``.

Commits go on during the resume sequence. A commit error that arrives before the last step is cleared with the others, and the commit is written again after resume.

The miss engine then translates the faulted addresses again, and the lines issue their written and unacknowledged bytes. A byte acknowledged with OKAY is never issued again. A new fault stops the channel again. ``STATUS.resume`` is high from the write to the end of the scan.

Flush
-----

``flush_valid`` and ``flush_epoch`` are registered. In the next cycle the channel takes the new flush count, clears the micro-TLB, marks every translated lookahead entry, every flag and every line as untranslated (including the beats in the lookup stages), and aborts a second-port lookup. A flag whose commit write is in flight is translated again only if that write ends in an error, before the commit is written again. Nothing translated from the old micro-TLB gets through in that cycle: a walker line looked up in the first port is written as pending although it hits, a response that arrives with the old count (the top can send one in the same cycle as ``flush_valid``) is dropped and its page requested again, and the marking takes priority over any translation result of that cycle. No line is selected in the cycle after that, because the registered eligible vector still shows the old translations. Each data write records the flush count at selection and the commit write at its issue.

``flush_done`` is low from the second cycle after ``flush_valid`` until no busy tracker entry and no commit in flight has an older count. Lines are translated again by the miss engine, one page lookup at a time, before they become eligible. A stopped channel completes its flush the same way.

Register ring node
------------------

The node takes one ``ring_clk`` cycle for every frame, as the Dunnage-WDMA interface says. Its registers hold values of the core domain and cross by two four-phase handshakes with held data, and a core-up level tells the ring side whether the core is out of reset. Each request, acknowledge and level passes a ``sync_2ff`` (``u_sync_*``) in the receiving domain.

.. list-table::
   :header-rows: 1

   * - crossing
     - source register
     - behaviour
   * - snapshot, ``clk`` to ``ring_clk``
     - STATUS, ASID, FAULT_VA, TILES_COMMITTED, WRITES_ISSUED, captured when the handshake is idle
     - a new copy reaches the ring side about every 8 ring cycles
   * - register write, ``ring_clk`` to ``clk``
     - address bit (ASID or COMMAND) and 20 data bits, captured when a write frame is accepted
     - a write arriving while the previous one is not complete, or while the core-up level is 0, is refused
   * - core up, ``clk`` to ``ring_clk``
     - a register that is 0 in core reset and 1 from the first edge after it
     - the ring side refuses core writes and drops a write request not yet taken while the synchronized level is 0

A refused write leaves the node with ``ack`` 0 and ``hop`` 7 (its hop 0 reduced by one, modulo 8), so no later node carries it out. Frames for later nodes leave with ``hop`` reduced by one, modulo 8, and acknowledged frames pass unchanged.

The ring side of the node runs on the synchronized ring reset, which rises at the second ``ring_clk`` edge after ``ring_rst_n`` rises. A frame sampled at that edge or earlier is dropped, and a frame sampled at the third edge or later is carried. The write crossing takes no frame while the ring reset is low, so a write frame that arrives during the reset changes neither the request nor the held data.

The held data registers have no reset, so a reset of the source side cannot change them while the other side may capture them. A core reset drops the snapshot request, holds the write acknowledge low and clears the core-up register, and the ring side keeps the last copy until the first copy after the release. The core side loads no copy during the reset and for 24 ``clk`` cycles (four ring cycles at the rated clocks) after it, so a request raised just before the reset is captured on the ring side before the held data changes, and the first copy after the release still arrives within 16 ring cycles. The wait is long enough only for the clock ratio that the Dunnage-WDMA integration notes, section Clocks, require. The level reaches the ring side two or three ring cycles after the reset is asserted. From then until about two ring cycles after the release, ``ASID`` and ``COMMAND`` writes are refused with ``ack`` 0 and ``hop`` 7, and a write request that the core had not yet taken is dropped, so it is never carried out after the release. A write acknowledged in the first ring cycles of a reset, before the level arrives, is dropped in the same way. A reset shorter than the synchronizer delay may not be seen by the ring side, and a write acknowledged just before it can then still be carried out after the release. A ring reset clears the ring node, its copy of the core values and a write not yet taken by the core. The core side keeps a raised request, with data loaded before or during the ring reset, until the ring side acknowledges it after the release, so the first copy after the release can be old.
