Protocol models
===============

The byte rules of the combine buffer and write tracker, the replay after a
fault or error, the flush and the commit order are checked with two Murphi
models before the tracker and combine buffer RTL is final. The message model
follows one channel as a set of messages between the stream, the buffer, the
tracker, the IOMMU and the fabric, and a message that its receiver does not
expect in its present state is an error. The pipeline model follows the
combine, issue and acknowledgment stages of one channel cycle by cycle, with
the tables that they read and write. Both are in ``model/`` and are checked
with rumur. ``make -C model`` builds and runs both and fails if either reports
an error or runs longer than 300 s. ``make -C model broken`` runs the
variants described under `Counterexamples and bench tests`_, each with one
rule broken, and fails if any of them is not caught.

Message model
-------------

The model (``model/wdma_message.m``) holds one channel. Every beat of both
tiles goes to one virtual line address, so the two tiles share the line and
every merge, rewrite and link takes place on that address. Each beat writes
byte 0, byte 1 or both, chosen freely, and carries a value of its own, so
that each byte in memory shows which beat wrote it last.

============================  =============================================
Item                          Size
============================  =============================================
buffer lines                  2, with tile, open flag, issued record,
                              written and acknowledged rows with their own
                              clean flags, in-flight count, fault and link
bytes per line                2
tiles                         2, of 2 beats each
data write IDs                2, and 1 commit ID
translation clients           2 lines and 1 commit flag slot
page mappings                 2 physical pages, one remap
faults, errors, flushes       1 translation fault, 1 error response (data or
                              commit), 1 flush with remap
state                         219 bits
============================  =============================================

The environment can at any point send a beat, answer a translation miss
(with the present mapping or a fault), complete any write in flight with an
OKAY or an error in any order, remap the page and flush, and write resume.
Resume is taken when the tracker is empty.

=======================================  ====================================
Property                                 Check
=======================================  ====================================
ownership                                A write ID is used by one write at a
                                         time, every write in flight is
                                         counted by its own line, and writes
                                         in flight from one line have
                                         disjoint strobes.
data                                     When every commit is written and no
                                         write is in flight, every byte holds
                                         the value of the last beat that
                                         wrote it. No byte is in two writes
                                         in flight with different data. No
                                         data write lands after its tile's
                                         commit flag.
order                                    A commit is issued only when every
                                         beat of its tile has merged and
                                         every byte of the tile has an OKAY
                                         for its last value. Commit flags
                                         land in tile order. No write lands
                                         in the old page after the flush has
                                         reported done.
deadlock                                 From every state, a state with every
                                         commit written and nothing in flight
                                         can be reached (rumur liveness).
unexpected messages                      A translation fill without a miss, a
                                         response for a line with nothing in
                                         flight and a commit response without
                                         a commit in flight are errors.
=======================================  ====================================

Pipeline model
--------------

The model (``model/wdma_pipeline.m``) takes one rule as one clock cycle, in
which every stage reads the present state and writes the next. A table
written in one cycle is therefore seen by every stage in the next, and an SRAM
row read in the cycle of a write to it returns the old row. Each cycle may
bring one beat, one B response for any write in flight, and one issue
selection among the eligible lines.

==================  =======  ==========================  ========================
Stage               Cycle    Reads                       Writes
==================  =======  ==========================  ========================
lookup 1            n        tags and open flags, the    lookup 2 register
                             allocation in lookup 2
                             (forward)
lookup 2            n+1      issued record               tag and open flags,
                                                         written row, pending
                                                         flag, link
issue select        m        pending flags, in-flight    reserved ID, written
                             counts, links, free IDs     row read
issue send          m+1      row read, issued record     issued record, tracker
                                                         entry, AW and W
B handshake         k                                    ack lookup register
ack lookup          k+1      tracker entry by ID         ack write register
ack write           k+2      acknowledged clean flag     acknowledged row,
                                                         in-flight count, free ID
==================  =======  ==========================  ========================

The model has 4 lines, 2 write IDs, 2 bytes per line, 2 line addresses and 4
beats (one tile), with OKAY responses only. The mask rows start as all ones.
Its state is 212 bits. It checks that a beat allocates a line only when no
line of its address is open or the open line has issued one of its bytes,
that a beat never merges a byte that is issued or has been read for issue,
that at most one line per address is open, that no write leaves with an
empty strobe or an ID still in use, that a newer line is issued only when
every written byte of its older line is acknowledged, that the pending flag
of each line matches its masks, and that after every acknowledgment write the
acknowledged mask holds every acknowledgment received for the line. From
every state, a state with every beat merged, issued and acknowledged must be
reachable.

Runs
----

The figures are from ``make -C model`` with rumur 2025.02.02, the generated C
compiled with ``cc -std=c11 -O2 -mcx16`` and run on 4 threads.

========  ==========  ==========  ========  ===================
Model     States      Rules       Seconds   Result
========  ==========  ==========  ========  ===================
message   1,763,894   7,222,769   43 to 47  no error found
pipeline  339,697     858,763     15        no error found
========  ==========  ==========  ========  ===================

The pipeline model with 5 lines and 5 beats took 2,861,183 states and 182 s,
too close to the limit, so it is kept at 4. ``make -C model broken`` takes
about 3.5 minutes, most of it in the two variants that fail the liveness
check, which needs the whole state space.

Left out
--------

The message model leaves out reset, which drops everything on both sides, so
nothing survives it to be modeled. It also leaves out the micro-TLB and the
translation cache (a miss goes to the IOMMU), the lookahead queue (a line
takes its translation after allocation, which covers a translation that
arrives before or after the data), more than one line address and more than
two beats per tile, all cycle timing (the 12-cycle commit bound included),
error responses that write part of the data (a replay rewrites the same
bytes), and the other three channels, whose commit order is independent.
A write lands and is answered in one step, so the model keeps no per-page
memory. The memory check is on the virtual bytes and the old page is
checked only by the flush rule.

The pipeline model leaves out tiles (a tile change allocates by the same path
as a rewrite), translation, faults, errors, resume, flush and commits, the
data values (the message model checks them), line release and the stall of a
full buffer (there are as many lines as beats), stream backpressure, and the
fabric's round trip (a write may be answered in any cycle after its AW).

Decisions
---------

1. A new line is linked to the other resident line of its address, which is
   always the older one.
2. A line is released when it is closed, has no write in flight, has every
   written byte acknowledged and has no translation miss outstanding. An open
   line stays until a beat closes it.
3. A translation fault or an error response stops all issue of the channel,
   commit writes included, until resume.
4. Resume is carried out when no data or commit write is in flight. It sets
   each line's issued record to its acknowledged mask, retries every faulted
   translation and re-arms a commit that ended in an error.
5. A flush marks every valid or faulted translation for a new miss. A miss
   outstanding at the flush keeps its flush count, its fill is dropped and the
   client misses again.
6. The commit flag has one translation slot per channel, for the oldest
   uncommitted tile. It is filled before that tile drains, never while its
   commit write is in flight, and emptied at the commit's OKAY. A commit
   reissued after an error keeps its virtual address and data and takes the
   slot's present translation, so a flush between the error and the resume
   moves it to the new page.
7. An error response writes nothing to memory.
8. The mask rows are taken as all ones at power-up, the worst stale content.
9. Issue selection skips a line that either lookup stage has matched (the
   forwarded allocation included), because a beat that merges into a line
   while its row is read for issue would be marked issued with its old data.
10. Issue selection skips the line in the issue send stage, because the second
    write would find every byte of its row issued and leave with an empty
    strobe.
11. The write ID is reserved at selection and freed by the acknowledgment
    write, two cycles after the B handshake.
12. A line's older line is ready when its pending flag is clear, its in-flight
    count is zero and it is not in the issue send stage. All three are flops.
13. The acknowledged row's clean flag is read and cleared by the acknowledgment
    write stage itself, so acknowledgments to one line in consecutive cycles
    both land.

Counterexamples and bench tests
-------------------------------

No counterexample was found with the rules as decided. Each broken variant
below was found to fail, and each case becomes a test that the testbench must
contain. A trace can differ between runs, because the search runs on four
threads. The traces below are from one ``make -C model broken`` run. Byte sets
are written in braces and beat values as v1 to v4 in stream order.

Message model, newer line issued without waiting for the older line
(``message_older_wait``), error "byte written twice with different data in
flight":

1. Tile 0 writes {0} with v1, then {0} with v2, which merges into line 0.
2. Tile 1 writes {0} with v3. Line 0 belongs to the older tile, so it is
   closed and line 1 opens, linked to line 0.
3. Both lines are translated. Line 0 is issued with ID 0 (byte 0 = v2).
4. Line 1 is issued with ID 1 (byte 0 = v3) while ID 0 is in flight.

Pipeline model, no forward of the allocation in lookup 2
(``pipeline_forward``), error "consecutive beats to one line allocate two
lines":

1. Cycles 1 and 2 bring two beats to address 0, both writing {0}.
2. Cycle 3: the first beat allocates line 0 in lookup 2. The second beat is
   in lookup 1, finds no open line for its address and records a miss.
3. Cycle 4: the second beat allocates a second line for address 0 in lookup 2.

=================================  ==================================  ==========================================================
Variant                            First error                         Bench test
=================================  ==================================  ==========================================================
``message_older_wait``             byte in two writes in flight        line shared by two tiles, second tile's line issued while
                                                                       the first tile's write is in flight (DR-3)
``message_rewrite``                commit before every OKAY            rewrite of an issued byte while the first write is in
                                                                       flight (DR-3)
``message_flush_epoch``            write to the old page after done    flush and remap with a translation miss outstanding, for a
                                                                       data line and for the commit flag (DR-6)
``message_shared_clean``           commit before every OKAY            reused line whose acknowledged row holds ones, with the
                                                                       line's second partial write ending in an error
``message_resume_wait``            overlapping strobes in flight       resume written while writes are in flight (DR-3)
``message_replay``                 no path to quiescence               error response on a data write, then resume (DR-7)
``message_commit_retry``           no path to quiescence               error response on a commit write, then resume, with the
                                                                       next tile already drained
``pipeline_forward``               two lines for consecutive beats     consecutive partial beats to one line (DR-2)
``pipeline_lookup_select``         rewrite merged into its line        beat rewrites a written, unissued byte while its line is
                                                                       selected for issue
``pipeline_merge_select``          rewrite merged into its line        beat merges into a line in the cycle the line is selected
                                                                       for issue
``pipeline_second_stage``          empty strobe                        partial line selected in two consecutive cycles
``pipeline_older_wait``            newer line issued too early         older line holding unissued bytes after its last OKAY,
                                                                       newer line full
``pipeline_ack_row``               acknowledgment lost                 back-to-back acknowledgments to one line
=================================  ==================================  ==========================================================

Every test checks that no AW carries an empty strobe, that the fabric never
sees two writes in flight with one ID or overlapping bytes of one line
address, that memory ends with the last value written, and that each commit
flag follows every OKAY of its tile and lands in descriptor order.
