Verification
============

The top-level testbench ``wdma_tb`` drives every port of ``wdma`` (instance ``dut``) and checks what the block does against a reference model written from the Dunnage-WDMA interface. It reaches no signal inside the design, so the same bench runs on the RTL and on the netlists. Partners on every link are models in the bench, and every rule below is checked as the traffic runs. At the end of each run the bench waits until nothing is in flight, reads the status registers over the ring and compares the memory that the fabric holds with the memory that the model expects.

Structure
---------

.. list-table::
   :header-rows: 1

   * - part
     - file
     - what it does
   * - reference model
     - ``tb/wdma_model_pkg.sv``
     - tile walk, expected memory image, commit flags, page table and reverse map, error rules, the checks on every write and response
   * - testbench
     - ``tb/wdma_tb.sv``
     - clocks and resets, partner models, drivers, assertions, runs, watchdog

The bench contains these partner models:

* Command sender. It sends each descriptor as two 128-bit beats, with optional gaps between descriptors, and restarts at a descriptor boundary when ``rst_n`` falls.
* Four stream senders. A sender knows the walk of every tile whose descriptor has been taken on the command link, and offers no beat before that. Its enables follow the walk, or a subset chosen by the run, and it restarts at a tile boundary with ``rst_n``.
* Four fabric models. Each has its own round trip (fixed, or drawn from a range, which returns responses out of order), its own ``awready`` and ``wready`` back-pressure (so W beats are taken before, with or after their AW), error responses chosen by address, by strobe, by count or by commit sequence number, and responses for IDs with no write in flight. Most of those name the ID of an AW request that is waiting for ``awready``. A burst mode holds responses until eighteen are due and then returns them in consecutive cycles in random order. The fabric writes memory only for writes it answers with OKAY, and drops every write in flight when ``rst_n`` falls.
* IOMMU model. It looks the page table up when it takes a request, answers after a latency drawn from a range in any order, and can fault a page for a number of requests or until the bench mends it. It can also answer tags that have no request outstanding, and it can hold ``iommu_req_ready`` low while a request waits and answer that request's tag before it takes the request. It drops every request when ``rst_n`` falls.
* Ring driver. It sends a frame in every ``ring_clk`` cycle while it has work, resends a write that returns with ``ack`` 0, and sends again the frames that a ring reset lost. After a ring reset its first frame enters at the third ``ring_clk`` edge after ``ring_rst_n`` rises. On request it sends one probe frame at the second edge, which may be dropped.
* Supervisor, one per channel. When ``STATUS`` shows a fault or an error it reads ``FAULT_VA``, mends the faulted page if the run says so, and writes ``COMMAND.resume``.

Clocks are ``clk`` with the period of ``+period_ns`` (0.833 ns by default) and ``ring_clk`` at 5 ns, whose phase against ``clk`` is set by the seed. Both resets are asserted asynchronously, between clock edges. Every partner samples the design's outputs at the rising edge and drives its own after it.

Reference model
---------------

The model walks each descriptor into line addresses and byte enables exactly as the loop in the Dunnage-WDMA interface, section Descriptors, with wrap at 48 bits. The expected memory image takes every accepted beat in beat order, so the last value written to a byte is the one kept, and adds each tile's commit flag (its sequence number in its channel, from 1 after a core reset) at the flag's address.

The page table maps (address space identifier, virtual page) to a physical page, and a reverse map gives each physical page the one virtual page and the channels that own it. Physical page numbers are drawn through a bijection over all 36 bits, so every bit of a buffer line's page number takes both values in the runs. Every write that reaches the fabric is taken back to its virtual line through the reverse map, so a remapped page is checked in virtual terms and the later of two writes to a byte wins wherever it went. A core reset marks the bytes and flags of every tile not yet committed as undetermined, because parts of them may have reached memory.

For each tile and line the model keeps the bytes that have been written and not yet acknowledged with their latest value. An OKAY response clears the bytes whose value it carried. A tile is drained when all its beats have been accepted and none of its bytes is left. Beat data change with every beat of a channel in each byte lane, so a rewritten byte differs from its earlier value and an older write never clears a newer value.

Checks
------

.. list-table::
   :header-rows: 1

   * - rule
     - checked
   * - ``awlen``, ``awsize``, ``awburst`` and ``wlast`` are 0, 6, 1 and 1; ``awaddr`` is 64-byte aligned; the strobe is not empty
     - every AW and W handshake
   * - data IDs are 0 to 19 and the commit ID is 127; no ID is used again while its write is in flight
     - every AW handshake
   * - no two data writes to one line address are in flight together, and no two responses for one data line come in consecutive cycles
     - every AW and B handshake
   * - no byte is carried by a write whose AW handshake comes before the response of an earlier write that carries it
     - every write, when AW and W are paired
   * - every byte written is one that an accepted beat wrote and that has not been acknowledged since, so no byte is written again after its OKAY or after its tile's commit
     - every data write
   * - every write goes to a physical page that the bench mapped for that channel, and no write whose AW handshake follows the end of a flush, or follows a core reset during which the page table changed, goes to a page that was remapped before it
     - every write
   * - every IOMMU request is for a page that a walk or a flag of the bench touches
     - every IOMMU request
   * - a page whose set has held at most four pages since the last flush or core reset is requested from the IOMMU once, however often the micro-TLB misses it
     - ``sets`` and ``core_reset``, for one page in each of the 64 sets on every channel
   * - when ``FLUSH_STATUS`` shows a flush complete, every write whose AW handshake came before the ``FLUSH`` write entered the ring has its response, and every IOMMU request taken before then has been answered
     - every completed flush
   * - a line of a tile that is neither full nor closed, while fewer than 120 buffer lines are in use, is not issued before the tile's last beat, so every later beat of the tile merges into it and the line leaves as one write
     - tiles that the ``partial`` and ``flush`` runs mark, at the end of the run
   * - a channel whose lines all hit the micro-TLB accepts a beat in every cycle while the flag page of its next tile is being translated
     - 200 cycles of ``workload``
   * - the line rate is at least 99.5%, and no IOMMU request is made, while every channel writes 16 pages that its micro-TLB holds and the shared cache keeps only four of
     - the 4,096-cycle window of ``workload``
   * - tiles of L lines that are bound by the commits run within one point of one commit every R + 6 cycles, L/(R + 6)
     - 36 tiles of 11 lines (52.4%) and 36 of 16 lines (76.2%) on every channel in ``deep`` at a round trip of 15 cycles
   * - lines that become eligible together are issued by buffer line, from the line above the last one selected
     - 48 lines on channel 3 in ``partial``
   * - a line written by a lower half, an empty beat and an upper half is full, so it is issued before its tile ends
     - 40 lines on channel 2 in ``partial``, of which at least 32 must be issued before the last beat
   * - a commit is issued only once its tile is drained, carries the oldest uncommitted tile's sequence number in its 8-byte lane at the flag's line, and at most one commit of a channel is in flight
     - every commit write
   * - the commit's ``awvalid`` rises at most 12 uncontended cycles after the latest of the B handshake of the tile's last data acknowledgment, the B handshake of the previous tile's commit, and the handshake of the tile's last beat
     - every commit
   * - AW, W and IOMMU requests hold their valid and payload until taken, and no valid or ready is unknown after reset
     - every ``clk`` edge
   * - at most four IOMMU requests are outstanding, each with its own tag, and each carries an address space identifier that a channel holds (or 0, as after a core reset)
     - every IOMMU request
   * - a page that faulted is not requested again before its channel is resumed
     - every IOMMU request
   * - a response whose handshake does not come after its request's handshake is ignored, so the request is answered by its later response, no channel stops and every line is written at its own page
     - ``shared``, at least two answers of each kind: a fault or a wrong page, 20 cycles before the request is taken, one cycle before it or in the same cycle
   * - a commit goes to the line that the page table gives for its own flag
     - every commit write in the last part of ``flush``
   * - a flag whose commit write is in flight is not translated again by a flush, so a flag page that no longer translates after the last commit was issued is not requested and stops no channel
     - the last part of ``flush``, every channel, with the commit answered 40 to 80 cycles after its AW handshake
   * - a flush reaches the channel while its commit is in flight (the ``FLUSH`` frame enters the ring after the commit's AW handshake and at least 30 cycles before its response), and the next tile waits for the commit's tile slot
     - the last part of ``flush``, at least two commits on every channel
   * - a fault that comes while the core still sees a resume written to the running channel stops the channel until the next resume
     - ``faults``, a fault eight cycles after the write reaches the node
   * - a stopped channel takes four descriptors (``STATUS`` shows four open tiles) and no fifth; its later descriptors fill the queue (``QUEUE_STATUS`` 32) and hold the command link, which has then taken exactly 36 of them, and a descriptor for another channel is taken only after the resume
     - ``faults``, 600 cycles of a held link
   * - every channel reads ``ASID`` 0 in the first frames after reset, which reach their nodes before the core's first report
     - start of ``ring_reset``
   * - every ``ready`` and ``valid`` output of a domain is low from the first edge after its reset port falls to the second edge after it rises; ``axiN_bready``, ``cmd_ready`` and ``iommu_resp_ready`` are high from the fourth ``clk`` edge after ``rst_n`` rises, and ``axiN_bready`` stays high while the core is out of reset; ``streamN_ready`` is low until a descriptor of its channel has been taken
     - every edge
   * - ``scan_out`` is low while ``scan_en`` is 0
     - every ``clk`` edge
   * - a frame returns five ``ring_clk`` cycles after it entered, unchanged but for ``hop``, ``ack`` and read data; reads are acknowledged; a frame that no node carried out (refused, or past the last node) returns with ``ack`` 0, its data unchanged and ``hop`` reduced by five, modulo 8; a frame sent before a ring reset ended returns intact or not at all
     - every frame
   * - a write to ``ASID``, ``COMMAND`` or ``FLUSH`` that reaches its node from the third ring cycle after ``rst_n`` falls until ``rst_n`` rises is refused, and a read of a core register in that time returns the value reported before the reset
     - every such frame in ``core_reset``
   * - ``FAULT_VA`` is a line that got an error response, or lies in a page that faulted, since the last resume
     - every stop seen by a supervisor
   * - a commit write that got an error response is not issued again before ``COMMAND.resume`` has been written to its channel
     - every commit AW handshake, for errors that come at least 600 cycles plus the round trip after the channel's last resume
   * - a channel stopped by a fault or a data error has committed its oldest tile if that tile has been fully acknowledged, and its previous commit answered, for more than 50 cycles
     - every resume written by a supervisor
   * - a stopped channel that refuses an offered beat for 100 cycles has at least 126 buffer lines holding unacknowledged bytes, or no free tile slot for the beat
     - every cycle of a stop, on the channels that a run names
   * - memory matches the model, no byte was written that no beat wrote, every tile committed, nothing is in flight
     - end of run
   * - ``STATUS`` shows idle with no open tile, ``TILES_COMMITTED`` and ``WRITES_ISSUED`` equal the fabric's counts since the last core reset, ``QUEUE_STATUS`` is 0, ``FLUSH_STATUS.busy`` is 0, ``IDENT`` reads 0x57444D41
     - end of run

The commit bound applies where the Dunnage-WDMA interface, section Commit flags, defines no contention. A cycle in which ``awready`` is low, a data write is offered on AW, or a translation of the flag's page is outstanding at the IOMMU is not counted. A tile is not timed when its channel had a fault, an error or a resume after its first beat, or when a flush overlapped it.

The rule on IOMMU requests before a flush comes from the Dunnage-WDMA specification, section Flush control, which keeps a flush busy while a request that missed before it is outstanding. A commit error that comes while a resume may still be in progress is covered by that resume and written again without another one, so the commit rule waits for the round trip and 600 cycles after each resume, which bounds the wait for writes in flight and the scan of the buffer.

The rule on partial lines comes from the Dunnage-WDMA specification, section Ordering rules, which makes a line eligible for issue only when it is full, closed or under buffer pressure (fewer than 8 free lines). The rule on the flag page rests on the line rate in the Dunnage-WDMA interface, section Compute streams, which asks only that the lines' translations hit. A flag is not one of them.

The short-tile check tests the first term of the rate that the Dunnage-WDMA interface, section Compute streams, gives for tiles of L lines, min(L/(R + 6), L/(L + 1), 20/(R + 5)). Both lengths lie below R + 5 lines, where the commit pacing alone sets the rate from the first tiles on, and both give exactly the prediction on the RTL. A copy of the commit sequencer that holds the next commit for one cycle after the previous one is answered gives 50.0% and 72.7%, and the run fails. The check waits for the 512-beat tiles of the first part to end, because their beats would otherwise fall into the count (they gave the 87.0% that an earlier form of the check read for tiles of 22 lines). The other two terms were measured with a copy of the bench that runs 400 tiles of one length on every channel and takes the rate over tiles 150 to 250. Part of that sweep is below, and the longer tiles need too many cycles to reach their rate for the bench to check them.

.. list-table::
   :header-rows: 1

   * - R
     - L
     - measured
     - formula
   * - 15
     - 8, 11, 16, 18
     - 38.10%, 52.38%, 76.19%, 85.71%
     - the same
   * - 15
     - 20, 21, 22, 23, 24
     - 95.24%, 94.34%, 94.02%, 95.63%, 95.92%
     - 95.24%, 95.45%, 95.65%, 95.83%, 96.00%
   * - 15
     - 32, 48, 64
     - 96.97%, 97.96%, 98.46%
     - the same
   * - 12
     - 8, 16, 17, 18, 19, 24
     - 44.44%, 88.89%, 94.44%, 93.65%, 94.39%, 96.00%
     - 44.44%, 88.89%, 94.44%, 94.74%, 95.00%, 96.00%
   * - 8
     - 11, 14, 15, 16
     - 78.57%, 91.27%, 92.48%, 94.12%
     - 78.57%, 93.33%, 93.75%, 94.12%
   * - 4
     - 8, 9, 10, 11, 12
     - 80.00%, 87.80%, 88.03%, 89.50%, 92.38%
     - 80.00%, 90.00%, 90.91%, 91.67%, 92.31%
   * - 28
     - 11, 20, 21, 22, 32
     - 32.35%, 58.82%, 59.86%, 60.00%, 60.60%
     - 32.35%, 58.82%, 60.61%, 60.61%, 60.61%

The buffer rule counts the lines of the model that hold written and unacknowledged bytes. It applies only where each line takes a single beat, because elsewhere the design may hold more lines than the model counts.

A watchdog ends a run that has not finished within the run's cycle limit and prints the state of every channel.

Runs
----

Each run is selected by ``+test=NAME``, and ``+seed=N`` changes the random choices and the ring phase. Every run checks memory, commit flags and registers at its end, and every rule above while it runs.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
   * - ``workload``
     - All four channels at full line rate, each with one tile of 5,040 beats. Each beat goes to the next of 16 pages, which share one set of the translation cache, so the micro-TLB is looked up every cycle and must hold all 16 pages. Data alternate between two complementary patterns with full enables, so every data bit toggles with every beat. The round trip is fixed at ``TRACKER_DEPTH`` - 1 (15 cycles). The window of 4,096 cycles from the 600th beat holds no tile end, so no commit takes an AW slot, and every buffer macro is read and written in every cycle. This is the power virus. The run prints ``FIGURE line_rate_pct`` over the window and its start and end as ``FIGURE virus_from_ns`` and ``FIGURE virus_to_ns``, which both levels' sign-off configurations take as the power window. Then channel 0 streams one more tile over eight of the pages while the flag page of the tile after it is translated with an IOMMU latency of 300 cycles, and must take a beat in each of 200 cycles.
   * - ``deep``
     - Tiles of 512 beats over eight pages with a round trip of 28 cycles. Prints ``FIGURE deep_line_rate_pct`` over 2,048 cycles and checks it within one point of the rate that the Dunnage-WDMA specification, section Sizing, gives: 20 entries for R + 5 cycles, 20/33 (60.6%). Then, once those tiles have finished, every channel runs at a round trip of 15 cycles 48 one-row tiles of 11 lines and then 48 of 16 lines, all in pages that its micro-TLB holds, and over the middle 36 tiles of each the rate must be within one point of L/(R + 6). Then channel 0 runs 24 one-row tiles of 10 lines at a round trip of 4 cycles with the IOMMU answering in 4 cycles, tile k at the start of page k mod 8 of eight pages that its micro-TLB does not hold, and every flag in one line of a new page. All 24 commits are timed and must meet the 12-cycle commit bound, which needs the oldest tile's flag to be translated ahead of the younger tiles' flags. Last, channel 2, at a round trip of 6 cycles with the IOMMU answering in 48, runs a one-line tile and then three one-line tiles back to back: A with its flag on a new page, B with its line and flag on the first tile's pages, C with its line on a new page. All four commits are timed and must meet the bound, which needs B's flag to be translated ahead of C's line.
   * - ``partial``
     - First, from channels that have been idle since reset: on channel 3 eight whole lines and then 48 half lines, whose issue order is checked, and on channel 2 a tile of 40 lines each written as a lower half, an empty beat and an upper half. Then 48-byte rows at a 48-byte stride, the same at an offset over two planes, 16-byte rows filling a line in four beats (each checked for exactly one AW per line), zero strides, strides shorter than a row, random enables with one empty beat, 80-byte and 16-byte rows over three dimensions, a row across the top of the address space. Then, from an idle buffer, every channel writes the lower halves of 112 lines and then their upper halves, which must merge into the open lines (one AW per line). Then, with a round trip of 40 cycles, each channel runs twenty pairs of tiles from an idle buffer: a tile of n lines (n = 1 to 20) and a one-line tile that rewrites its last line, so the newer, linked line takes each buffer line from the start of the buffer. Next every channel writes one tile of two planes over 101 lines: the lower halves and a whole last line, then the upper halves and an empty last beat. Each of the 100 partial lines must take its upper half and leave as one write. Last, six descriptors per channel whose base (address bits 38 to 4), row length, counts and three strides are drawn over their fields, with two blocks each, so the walk of every dimension is checked against the model.
   * - ``rewrite``
     - 150 half lines that overflow the buffer, then bytes 32 to 47, then whole lines, in two tiles; one line written 24 times; rows rewritten by a later tile. Round trip 60 to 120 cycles with back-pressure.
   * - ``shared``
     - Lines shared by two and by three tiles, a line rewritten by a later tile, half lines over a full buffer. Responses out of order and in bursts of consecutive cycles to different lines (at least 16 required), back-pressure on AW and W, gaps in commands and streams, responses to IDs with no write in flight (also to the ID of a waiting AW request) and to IOMMU tags with nothing outstanding. Last, after that traffic: each channel runs three tiles over three pages each, so every channel misses on ten pages. The IOMMU holds ``iommu_req_ready`` low while a request waits and answers the request's tag first, with a fault or with a page that the bench never mapped, in turn 20 cycles before it takes the request, one cycle before or in the same cycle. It then takes the request and answers it with the page table. Every channel is supervised. Checks at least two answers of each of the six kinds at the intended cycle, no fault or error stop, and memory and commits as in every run.
   * - ``errors``
     - SLVERR, DECERR and EXOKAY on data writes by address and by count, SLVERR and EXOKAY on commit writes, a tile whose lines split into two writes after every buffer line had a full earlier use with errors on the upper halves, an error on a tile's last write. On channel 3 the round trip is 12 cycles and commit responses are held back 200 cycles, so an error on the first write of its fourth tile stops the channel while its second and third tiles are acknowledged and wait for their commits, which must be written during the stop. Each stop is resumed over the ring. Channels 0, 1 and 3 are held to the buffer rule. Then on every channel: the first write of each of 160 consecutive lines fails; errors on the last 16 lines of tiles of 128, 112, ... 16 lines, each started from an idle channel with a round trip of 140 cycles, so the lines take the buffer lines in order and every buffer line gets an error while the line 16 above it holds nothing unacknowledged; and, 900 cycles after the last resume, an error on a commit write, which must not be written again before the resume.
   * - ``faults``
     - A tile whose last line alone is in a faulting page, a page that faults again after the first resume, a faulting page inside a long tile, a faulting flag page (which must stop the channel with the flag's line in ``FAULT_VA``), a resume to a running channel. Meanwhile channel 0 runs one 1,024-line tile, channel 1 sixteen 64-line tiles and channel 3 four 256-line tiles. Checks five fault stops, the buffer rule, that the faulted channel takes at least 48 beats after a fault, and that channel 1 commits while channel 2 is stopped. At the end, channel 0 gets a resume while it runs and a fault eight cycles after the write reaches its node, and must not ask for the page again until it is resumed. Then channel 1 is stopped by a fault and sent 40 one-line tiles, and channel 2 one tile after them.
   * - ``flush``
     - Two data pages and the flag page of channel 0 and two pages of channel 1 are remapped, then ``FLUSH`` is written during traffic, with IOMMU latencies of 30 to 70 cycles so that requests are outstanding. Channel 3 is stopped by a fault and is resumed only after the flush has completed. Then two more remaps and two ``FLUSH`` writes in consecutive ring cycles, so the second is refused and sent again, while a commit of channel 3 is in flight. Commit responses come 120 cycles late and channel 2 moves to a new page with every row, so commits and translations are outstanding at each flush. Then one flush for each channel while that channel's commit (answered after 400 cycles) is the only write in flight, and one while the only thing outstanding is an IOMMU request answered after 600 cycles. Then twenty flushes, each while every channel has a single data write in flight, answered 500 cycles after its AW handshake, with write ID 0 to 19 in turn (the tile of round j has j + 1 lines, the others answered after 100 cycles, so that no ID is freed before the round's last write takes the next). Last, channel 1 writes the lower halves of 112 lines and its stream is held while both pages are remapped and flushed, and the upper halves must merge into the open lines and reach the new pages, one write per line. Checks that every channel had a commit in flight at some ``FLUSH`` write and that 80 data writes were watched in the ID rounds. Last, after that traffic: two rounds on all channels: the first tile's flag is alone in one page and the flags of the next four tiles are in another. The second tile's stream is held until the first tile has committed, so each channel holds four tiles and the fifth waits for the first one's slot. ``FLUSH`` is written after the first commits' AW handshakes, the commits are answered 70 to 110 cycles after them, and the IOMMU holds the answer for the first flag page until 40 cycles after the channel's commit response. Then twelve tiles on every channel with flags over three pages, commits answered after 40 to 70 cycles and four flushes during the traffic. Last, four tiles on every channel with all flags in one page. While the last commits are in flight (answered after 40 to 80 cycles), every flag page is made to fault and ``FLUSH`` is written. Checks every commit's address against the page table, that no flag page is requested after that flush, that ``STATUS`` shows no fault or error after each part (with ``FAULT_VA`` reported if it does), and at least two commits on each channel that a flush reached in flight while the next tile waited for the slot.
   * - ``sets``
     - Channels 0 and 1 miss on two pages of one set, all four channels on four pages of another, and channels 2 and 3 (one address space) on one page, at the same time. Twenty more pages in other sets evict the micro-TLBs, then the first pages are written again. Checks one IOMMU request for each page, and one or two for the shared page. Then, after a flush, every channel writes one page in each of the 64 sets twice, the second time after its micro-TLB has been evicted, and each page must be requested once. All 256 pages are remapped and flushed, and a third pass must write to the new pages, each requested once more.
   * - ``core_reset``
     - ``rst_n`` alone for 60 cycles in mid-traffic, in the cycle after beat 0 of a descriptor was taken, with writes outstanding. Descriptors are offered from the first cycle after the release. The address space identifiers are written while the core is in reset, and those writes must be refused until the release. ``TILES_COMMITTED`` of every channel is read during the reset and after it. After the traffic, eight short core resets follow at offsets of 1 to 50 cycles from the last ``ASID`` report, so one of them meets each phase of the status copy, and every ``ASID`` read during them must return the value reported before the reset. Last, every channel writes one page in each of the 64 sets, the core is reset while all 256 pages are remapped, and the same lines written after the release must go to the new pages, each requested once. Memory and commits of the new traffic and of the tiles committed before are then checked.

   * - ``ring_reset``
     - The first four frames after the initial reset read ``ASID`` of every channel. Then ``ring_rst_n`` alone for three ring cycles with frames in the ring and traffic on all channels. A probe frame enters at the second ``ring_clk`` edge after the release (it may be dropped), and an ``IDENT`` read enters at the third and must be carried. Also checks an unlisted address, a write to a read-only register, frames with hop 5, 6 and 7, and core writes to one node in consecutive ring cycles, which must be refused and return with the hop above. After the reset the address space identifiers and ``TILES_COMMITTED`` are read.

Findings are named as in the Dunnage-WDMA design review, the cases of the second review of the plan as "second review, case N", and the others after the rule of the Dunnage-WDMA interface that they check.

.. list-table::
   :header-rows: 1

   * - finding
     - runs
   * - DR-1, tracker depth and line rate
     - ``workload`` (at ``TRACKER_DEPTH`` - 1), ``deep`` (above the depth)
   * - DR-2, consecutive partial beats to one line
     - ``partial``
   * - DR-3, rewritten and in-flight bytes, lines shared by tiles
     - ``rewrite``, ``shared``, and the byte rules in every run
   * - DR-4, mask macros at full rate
     - ``workload``, ``shared`` (responses in consecutive cycles), ``errors`` (reused lines)
   * - DR-5, core and ring reset in mid-traffic
     - ``core_reset``, ``ring_reset``
   * - DR-6, remap and flush during traffic
     - ``flush``
   * - DR-7, commit after a fault or error on the last line
     - ``errors``, ``faults``
   * - DR-8, commit order per channel and the 12-cycle bound
     - ``faults``, ``errors`` (commits of a stopped channel), and the commit bound in every run
   * - DR-9, two misses to one set, fills across a flush
     - ``sets``, ``flush``
   * - DR-10 to DR-13, power grid, utilization, gate simulation and cell count
     - not covered by the testbench; the window of ``workload`` is the activity for power
   * - RV-2, rate of short tiles
     - ``deep`` (tiles of 11 and 16 lines)
   * - RV-18, the interface's rate of short tiles
     - ``deep`` (tiles of 11 and 16 lines)
   * - RV-11, a stopped channel's descriptors fill the queue
     - ``faults``
   * - second review, case 1 (stale acknowledged bits on a reused line)
     - ``errors``
   * - second review, case 2 (a newer line issued before the older line's bytes)
     - ``rewrite``
   * - second review, case 3 (command link and streams across a core reset)
     - ``core_reset``
   * - second review, case 4 (flag translation and flush)
     - ``flush``, ``faults`` (faulting flag page)
   * - second review, case 5 (commit write with an error response)
     - ``errors``
   * - IOMMU response before its request's handshake
     - ``shared`` (last part)
   * - flag translation across a flush with its commit in flight
     - ``flush`` (last part)

Running
-------

From the project root, with ``$FLOW_HOME`` set, build with the files of ``design.json`` in its order and then the bench:

.. code-block:: sh

   verilator --binary --timing -j 4 -Wno-fatal --top-module wdma_tb -Mdir build/tb/obj \
     $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") models/*.v \
     -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     tb/wdma_model_pkg.sv tb/wdma_tb.sv
   build/tb/obj/Vwdma_tb +test=workload +seed=1

The kit's cell models supply ``ICGx1_ASAP7_75t_R`` and the ``AO21x1_ASAP7_75t_R`` of the reset synchronizers' bypass. The simulator takes the same files and plusargs (see tools/). The twelve runs take about 58 s of processor time together in Verilator 5.046 at seed 1 on the release 1.5 sources (``flush`` 14 s, ``errors`` 10 s, ``faults`` 7 s). That is well over the 40 s that the sign-off command's guide sets for all runs together, because its gate simulations and mutants repeat them, and the runs have not been shortened to it. Each run prints ``FIGURE cycles`` and ends with ``BENCH PASS``, or with an error summary and ``BENCH FAIL``. Errors are printed as they occur (the first twelve) and counted at the end. ``+trace_port=N`` and ``+trace_ring`` print the handshakes of one port or of the ring, and ``+no_spurious`` leaves out the responses without a request in the ``shared`` run, for diagnosis only.

Interpretations
---------------

The bench reads these points of the Dunnage-WDMA interface as follows:

* A response with no write in flight is one whose ID has had no AW handshake since its last response. The fabric model sends such responses only in cycles in which it holds ``awready`` low, so none can meet an AW handshake of its ID in the same cycle.
* An IOMMU request is outstanding from its handshake, so a response is its answer only if the response's handshake comes in a later cycle. The IOMMU model sends the answer meant for the cycle of a request's handshake only after a cycle with ``iommu_resp_valid`` low and ``iommu_resp_ready`` high, and the run fails if that answer is not taken in the same cycle as the request.
* The ring domain is in reset until the second ``ring_clk`` edge after ``ring_rst_n`` rises, the core domain until the second ``clk`` edge after ``rst_n`` rises. A frame that enters at the second edge may be dropped or carried, and is only checked to come back intact if it comes back.
* A core write counts as arriving during a core reset when it reaches its node at least three ring cycles after ``rst_n`` falls and before ``rst_n`` rises, which allows two ring cycles for the reset to cross.
* A frame on ``ring_in`` in cycle n is on ``ring_out`` in cycle n + 5.
* The allocation head's priority encoder gives the lowest free line, and the round-robin choice gives the lowest eligible line above the last one selected, or the lowest eligible line when there is none above it.
* The rate of a channel is taken over whole tiles, from the first beat of one tile to the first beat of a later one, so that the window does not favour the start of a tile.

Not covered
-----------

* Scan shift and ``test_mode`` at 1 (``scan_in`` is held at 0).
* A ``FLUSH`` write lost in a ring reset, and an ``ASID`` write lost in a core or ring reset.
* A core reset during a flush, and a ring reset during a resume.
* Whether a shared-cache entry is held once for a page that two channels missed on (not visible at the ports).
* The commit bound for tiles of a stopped channel: they are only checked to commit before the resume.
* That a later write to a line address waits for OKAY on every byte of the earlier one after an error response: the bench checks only that the two are never in flight together and that no byte overlaps.
* ``streamN_ready`` rising as soon as a channel has an open tile: it is checked only to stay low before the channel's first descriptor.
* A register write lost in a ring reset. A write whose frame has not reached its node when ``ring_rst_n`` falls is dropped with the frame, and one that has reached its node is taken by the core within three ``clk`` cycles, before the node's synchronous reset acts. Whether a channel's ring node was reset by a later ring reset shows only in reads during the 16 ring cycles after the release, which may return 0 or a value older than 16 ring cycles (Dunnage-WDMA interface, section Clocks and resets). That every node is cleared by the initial reset is checked by the first reads of ``ring_reset``.

Failing checks
--------------

On the release 1.3 RTL, ``shared`` and ``flush`` fail in their last parts. On the release 1.4 RTL, ``deep`` fails in its last two phases (the 24 tiles at new page starts, and the three one-line tiles on channel 2), and on the sources between release 1.4 and 1.5 in its last phase. Every other check passes.

Mutation
--------

The sign-off's mutation check draws 30 mutants over all modules and 20 in control logic. At the top level the bench catches 28 of 30 and 18 of 20, and one more of the control draw is proved equivalent. The channel partition, which the same bench tests in place with every channel copy mutated, draws its own mutants, and of those it catches 28 of 30 and 19 of 20. These are the figures of ``make ci`` on commit e5d30cf (run ci-e5d30cf); release 1.5's sign-off had the same survivors. Each mutant below that an earlier bench let through was made by hand in a copy of the RTL and seen to fail the run named.

.. list-table::
   :header-rows: 1

   * - partition mutant
     - caught by
   * - a lookahead entry that hits the micro-TLB is written as pending
     - ``workload``, full rate while a flag page is translated
   * - a newer line's link to its older line with one bit inverted
     - ``partial``, tile pairs (two writes of one line in flight, or a line that is never issued)
   * - every line but one marked full when a line fills
     - ``partial``, one write for each partial line
   * - one tracker entry left out of the flush's count of old writes
     - ``flush``, a flush with one write of each ID in flight
   * - a line's fault flag cleared outside resume, or following the results of other lines
     - ``faults``, a channel stopped on 112 faulted lines must take a beat in every cycle while its beats hit the micro-TLB
   * - a line's fault flag kept at resume
     - ``faults``, a faulted beat that takes its line in the last cycle of a resume must still be written and its tile committed
   * - bit 5 of the issue round-robin pointer never set, or bit 2 of the pointer lost in line 6's comparison with it
     - ``partial``, the issue order of 48 lines that become eligible together after the pointer was left at line 7
   * - the clock gate of micro-TLB entry 6 never enabled
     - ``workload``, 689 IOMMU requests and 80% of the line rate in the window, where the micro-TLB must hold all 16 pages
   * - the core taking a held ring write in every cycle while its request is up
     - ``faults``, a fault that comes while the core still sees a resume to the running channel, which the repeated take resumes at once
   * - the merge stage's streak registers updated in cycles without a write
     - ``partial``, no line split by an empty beat was issued before its tile ended
   * - the tile walker's next count of open tiles, from which ``desc_ready`` is registered, leaving out the slot allocated in the cycle
     - ``faults``, a stopped channel with four open tiles takes a fifth descriptor into its input register, and the command link takes 37 of its descriptors instead of 36

.. list-table::
   :header-rows: 1

   * - top-level mutant
     - caught by
   * - second stage of a channel's ring reset synchronizer stuck at 1 (the node is never reset)
     - ``ring_reset``, the node's power-up copy in the first ``ASID`` read. From a start of zeros that copy equals the cleared one, so the mutant shows only from the all-ones and random starts that the sign-off's runs use, and later ring resets change no port.

One survivor is not equivalent, and no run tells it apart:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run fails on it
   * - the micro-TLB never marks a target gone while its lookup is out (top, control set, in releases
       1.4 and 1.5)
     - A lookahead target stays pending until its result, so it can be popped during its lookup only
       when a fault on its page arrives just before the engine takes it: the engine then takes it, the
       entry turns faulted and is popped, and the deferred result comes four cycles after the pick.
       Only if the walker writes a line of another page into that slot within those cycles does the
       mutant mark that line faulted. The line then waits for the resume, which data issue waits for
       anyway, and is translated again after it, so memory, write order, ``STATUS`` and ``FAULT_VA``
       stay the same, and only the time of that page's lookup moves, which the specification does not
       fix. A flag target cannot go during its lookup, since its commit waits for the flag and a flag
       whose commit is in flight is not looked up. This stays a listed weakness of the bench.

These survivors are equivalent at the ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - the reset of tile slot 0's flag state written to slot 1 (partition)
     - Slot 0's flag state is read only while the slot is open. A slot opens only by an allocation, which sets its flag state to pending at the same edge, and a core reset closes every slot, so the state that the reset leaves is never read.
   * - the drain's test of an open slot stuck at 1 (partition)
     - A closed slot has either had no allocation since reset, so its last beat has not merged, or has committed, which needs its drain, so it has drained. Either fails the drain's other tests.
   * - the drain's open test of the slot two after the oldest made on the oldest slot, when the oldest is slot 0 or 1 (partition)
     - The substituted test differs only while the slot two after the oldest is closed, and a closed slot fails the drain's other tests, as above.
   * - the write tracker's clean flag of a response inverted (top)
     - A buffer line leaves as one write and is released after its OKAY, so every response finds its line clean and the other arm is never used. The acknowledged mask is read only for a line that is issued again after an OKAY, which does not occur.
   * - the channel's flush pulse stuck at 1 as the condition that loads its flush count (top)
     - The count register changes only with ``flush_valid`` and is copied at the edge after, so copying it in every cycle gives the same value in every cycle. Its proof did not finish within the check's time.
   * - ``test_mode`` stuck at 1 at the bypass of the link outputs' reset synchronizer (top)
     - The bypass then passes ``rst_n`` itself, which differs from the synchronized reset only in the two cycles after ``rst_n`` rises. ``cmd_ready``, ``iommu_req_valid`` and ``iommu_resp_ready`` are ANDed with it after registers that the core reset holds low in those cycles, so no port changes. The assertion edge is the same in both, since ``rst_n`` clears the synchronizer at once.
