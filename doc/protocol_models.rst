Protocol models
===============

The ordering rules of the combine buffer and write tracker, the replay after a fault or error, the flush and the commit order are checked with two Murphi models. The message model follows one channel as a set of messages between the stream, the buffer, the tracker, the IOMMU and the fabric, and a message that its receiver does not expect in its present state is an error. The pipeline model follows the combine, issue and acknowledgment stages of one channel cycle by cycle, with the tables that they read and write. Both are in ``model/`` and are checked with rumur. ``make -C model`` builds and runs them and fails if any run reports an error, leaves a cover property unhit or runs longer than 300 s. ``make -C model broken`` runs the variants described under `Counterexamples and bench tests`_, each with one rule broken, and fails if any of them is not caught.

Both models hold the rules of the Dunnage-WDMA channel partition, section Ordering rules: a line closes when it is selected for issue, so each line has at most one write in flight, the strobe is the written mask AND NOT the acknowledged mask, and there is no record of issued bytes. A beat after the selection, or one that rewrites an issued byte, goes to a new line linked to the older one, and a linked line issues only after the older line is released. They also hold three changes to the documented rules:

* A line is released only when ``has_older`` is clear, so a chain of linked lines is released oldest first (finding RV-1).
* A translation fault or a data error stops data issue only. Commits of drained tiles go on in order, and only an error on a commit write holds later commits (finding RV-3).
* The flush takes effect in the cycle it is taken, so no translation from before the flush survives that cycle (finding RV-7). The message model makes the flush one atomic step, and the pipeline model has no translation.

Message model
-------------

The model (``model/wdma_message.m``) holds one channel. Every beat goes to one virtual line address, so the tiles share the line and every merge, link and release takes place on that address. Each beat enables byte 0, byte 1, both or neither, chosen freely, and carries a value of its own, so that each byte in memory shows which beat wrote it last. ``make`` runs it in two configurations, generated from one source.

============================  =============================================
Item                          Size
============================  =============================================
buffer lines                  3, with tile, ``open``, ``tail``, ``dirty``,
                              ``in_flight``, error, ``ack_clean``, link and
                              data, a written-mask row without a clean flag
                              and an acknowledged-mask row
bytes per line                2
tiles                         2 of 2 beats (``message``), or 3 of 1 beat
                              (``message_three``)
data write IDs                2, and 1 commit ID
translation clients           3 lines and 1 commit flag slot
page mappings                 2 physical pages, one remap
faults, errors, flushes       1 translation fault, 1 error response (data or
                              commit), 1 flush with remap
state                         272 bits, 288 with three tiles
============================  =============================================

The environment can at any point send a beat, answer a translation miss (with the present mapping or a fault), complete any write in flight with an OKAY or an error in any order, remap the page and flush, and write resume. Selection may take any dirty, translated line with no older line, open or closed, which covers a full line, a closed line and buffer pressure. A beat that needs a line while none is free waits.

The start state chooses whether software ever resumes. Without resume, only data writes may get an error, so that every commit that the design owes can be written.

=======================================  ====================================
Property                                 Check
=======================================  ====================================
ownership                                A write ID is used by one write at a
                                         time. Every write in flight belongs
                                         to a valid line with ``in_flight``
                                         set, and a line has at most one
                                         write in flight. No write leaves with
                                         an empty strobe. Only the tail line
                                         is open, and there is one tail.
data                                     When every commit is written and no
                                         write is in flight, every byte holds
                                         the value of the last beat that
                                         wrote it. No two writes in flight
                                         carry a common byte. No data write
                                         lands after its tile's commit flag.
order                                    A commit is issued only when every
                                         byte of its tile has an OKAY for the
                                         tile's last value. Commit flags land
                                         in tile order. No write lands in the
                                         old page after the flush has reported
                                         done.
deadlock                                 With resume, a state with every
                                         commit written and nothing in flight
                                         can be reached from every state
                                         (rumur liveness).
drained commit                           Without resume, from every state a
                                         state can be reached in which the
                                         oldest uncommitted tile is not
                                         drained, or its flag has faulted.
                                         A drained tile therefore commits
                                         although a later tile has a fault or
                                         a data error.
unexpected messages                      A translation fill without a miss and
                                         a response for a line with no write
                                         in flight are errors.
cover                                    A closed empty line with an older
                                         line and a newer line linked to it is
                                         reached.
=======================================  ====================================

Pipeline model
--------------

The model (``model/wdma_pipeline.m``) takes one rule as one clock cycle, in which every stage reads the present state and writes the next. A table written in one cycle is therefore seen by every stage in the next, and a mask row read in the cycle of a write to it returns the old row. Each cycle may bring one beat (address, byte enables and tile end), one B handshake for any write in flight, and one selection among the registered eligible lines.

==================  =======  ==========================  ========================
Stage               Cycle    Reads                       Writes
==================  =======  ==========================  ========================
lookup 1            t0+1     tail tags, the beat in      hit and forward flag
                             lookup 2
lookup 2            t0+2     target (forwarded from the  line state, link, old
                             merge stage), the read      tail closed, target
                             stage
merge               t0+3     target                      written-mask row (whole
                                                         row when allocating),
                                                         tile end closes lines
eligible vector     x-1      line flags, beats in the    eligible register
                             three beat stages
select              x        eligible register, read     read stage, ID reserved
                             and data stages, free IDs
read                x+1      both mask rows, clean flag  line closed, ``dirty``
                                                         cleared, ``in_flight``
                                                         set
data                x+2      row outputs                 strobe
pins                x+3                                  tracker entry, AW
B handshake         b                                    ack register
ack write           b+1      tracker entry by ID,        acknowledged row, ID
                             ``ack_clean``               freed
line update         b+2                                  ``in_flight`` and
                                                         ``ack_clean`` cleared
release             n, n+1   line flags, beats in the    release choice, then
                             three beat stages           ``valid`` and the links
==================  =======  ==========================  ========================

The model has 3 lines, 2 write IDs, 2 bytes per line, 2 line addresses and 3 beats, with OKAY responses only. A beat may enable no byte, and any beat may end its tile. The mask rows start as all ones. Its state is 259 bits. Reference values (the order of allocation, and the bytes merged, unsent and unacknowledged per line) are kept beside the design state and are not read by it.

It checks that a beat never allocates a line while the tail line of its address is open, belongs to its tile and is not being read for issue, that a beat merges only into that tail and that a new line is linked to it, that no beat writes a line in or after the cycle of its issue read, that every merged byte is in the line's write, that no write leaves with an empty strobe or an ID in use, that no two writes to one line address are in flight together, that a newer line is issued only when every byte of every older line of its address is acknowledged, and that after each acknowledgment write the acknowledged row holds exactly the acknowledgments received. From every state, a state with every beat merged, issued and acknowledged must be reachable. Cover properties show that a beat whose target is in the read stage opens a linked line, that acknowledgment writes occur in consecutive cycles and that an empty line is released.

Runs
----

The figures are from ``make -C model`` with rumur 2025.02.02, the generated C compiled with ``cc -std=c11 -O2 -mcx16`` and run on 4 threads.

=================  ==========  ==========  ========  ===========  ==============
Model              States      Rules       Seconds   State bits   Result
=================  ==========  ==========  ========  ===========  ==============
``message``        7,991,283   32,012,810  166       272          no error found
``message_three``  3,075,406   10,962,598  64        288          no error found
``pipeline``       1,143,827   1,982,719   83        259          no error found
=================  ==========  ==========  ========  ===========  ==============

Most of each run is the liveness search, which follows the exploration.

The pipeline model with 4 beats did not finish in 300 s (25 million states on each thread), so it is kept at 3. With 3 beats and 3 lines a beat never waits for a free line. ``make -C model broken`` takes about five minutes, most of it in the two variants that fail a liveness property, which needs the whole state space.

Left out
--------

The message model leaves out reset, which drops everything on both sides, so nothing survives it to be modeled. It also leaves out the micro-TLB and the translation cache (a miss goes to the IOMMU), the lookahead queue (a line takes its translation after allocation, which covers a translation that arrives before or after the data), the fault of every later line of a faulted page, more than one line address, more than two beats per tile (and merges within a tile in the three-tile configuration), all cycle timing (the 12-cycle commit bound included), the resume scan, and the other three channels, whose commit order is independent. A write lands and is answered in one step, so the model keeps no per-page memory. The memory check is on the virtual bytes and the old page is checked only by the flush rule.

The pipeline model leaves out translation, faults, errors, resume, flush and commits, the data values (the message model checks them), the ``full`` flag and buffer pressure (any dirty line that passes the exclusions may be selected), stream backpressure other than the wait for a free line, the allocation head register (the lowest free line is taken), the output skid registers, and the fabric's round trip (a write may be answered in any cycle after its AW). The wait for a free line is modeled but not reached at this size.

Decisions
---------

1. A new line is linked to the tail line of its address, which is the newest older line.
2. A line is released when it is closed, not dirty, not in flight, not in error, not faulted, has no older line and is not the target of a beat. In the message model a line also waits for a translation miss outstanding for it, which can only be the case while it is dirty.
3. A translation fault or a data error stops data issue. A commit error stops data issue and commits. Commits of drained tiles go on while data issue is stopped.
4. Resume is carried out when no data or commit write is in flight. For each line in error it sets ``dirty`` to (written AND NOT acknowledged) non-zero, it retries every faulted translation and re-arms a commit that ended in an error.
5. A flush marks every valid translation for a new miss and leaves faults for resume. A miss outstanding at the flush keeps its flush count, its fill is dropped and the client misses again.
6. The commit flag has one translation slot, for the oldest uncommitted tile, filled before the tile drains and never while its commit is in flight. A commit reissued after an error takes the slot's present translation, so a flush between the error and the resume moves it to the new page.
7. An error response writes nothing to memory.
8. The mask rows are taken as all ones at power-up, the worst stale content.
9. ``dirty`` is set by a beat with at least one byte enabled, so a line written only by empty beats is never selected.
10. In the pipeline model the release choice is the lowest qualifying line.
11. The model field for a line's ``error`` flag is named ``failed``, because ``error`` is a Murphi keyword.

Counterexamples and bench tests
-------------------------------

The documented release rule, which does not test ``has_older``, fails in both models (variants ``message_release_linked`` and ``pipeline_release_linked``). This is finding RV-1 and the reason for the first change above. With ``has_older`` in the release rule, no counterexample was found. Each broken variant below was found to fail, and each case becomes a test that the testbench must contain. A trace can differ between runs, because the search runs on four threads. Byte sets are written in braces and beat values as v1 to v4 in stream order.

Message model, release without the ``has_older`` test (``message_release_linked``), error "two writes in flight share a byte":

1. Tile 0, beat 0 writes {0} with v1 and allocates line 0. Line 0 is translated and selected (as under buffer pressure), and its write leaves with ID 0.
2. Tile 0, beat 1 enables no byte. Line 0 is closed by its selection, so the beat allocates line 1, linked to line 0, with an empty written row. The tile ends and line 1 closes.
3. Tile 1, beat 0 writes {0} with v3. The tail line 1 belongs to the older tile, so the beat allocates line 2, linked to line 1. Line 2 is translated.
4. Line 1 is closed, not dirty and not in flight, so it is released, and line 2 loses its link.
5. Line 2 is issued with ID 1 ({0} = v3) while ID 0 ({0} = v1) is in flight. If the fabric lands ID 0 last, memory keeps v1.

Pipeline model, the same rule (``pipeline_release_linked``), error "newer line issued before the older line is acknowledged": a beat to address 0 with {0}, a beat to address 0 with no byte enabled that ends its tile, and a beat to address 0 with {0} of the next tile allocate three linked lines. The empty middle line is released while the first line's write is outstanding, and the third line reaches the pins.

Pipeline model, no forward of the target (``pipeline_forward``), error "consecutive beats to one line allocate two lines":

1. Cycles 1 and 2 bring two beats of one tile to address 0.
2. Cycle 3: the first beat allocates line 0 in lookup 2. The second beat is in lookup 1, finds no tail line for its address and records a miss.
3. Cycle 4: the second beat allocates a second line for address 0, although line 0 is open and of its tile.

=============================  ====================================  ==========================================================
Variant                        First error                           Bench test
=============================  ====================================  ==========================================================
``message_release_linked``     two writes in flight share a byte     three one-beat tiles to one line, the middle one with no
                                                                     byte enabled, the first write's response and landing
                                                                     delayed (RV-1)
``message_older_wait``         two writes in flight share a byte     line shared by two tiles, the second tile's line ready
                                                                     while the first tile's write is in flight
``message_select_close``       empty strobe                          beat that rewrites an acknowledged byte of a line
                                                                     selected under buffer pressure
``message_flush_epoch``        write to the old page after done      flush and remap with a translation miss outstanding, for a
                                                                     data line and for the commit flag (RV-7)
``message_shared_clean``       empty strobe                          reused line whose acknowledged row holds ones, written by
                                                                     a partial beat
``message_replay``             commit before every OKAY              error response on a data write, then resume
``message_commit_retry``       no path to quiescence                 error response on a commit write, then resume, with the
                                                                     next tile already drained
``message_commit_stop``        drained tile not committed            fault on the first page of the next tile while the
                                                                     tile's last writes are in flight, and again with an error
                                                                     response on a next-tile write (RV-3)
``pipeline_forward``           two lines for consecutive beats       consecutive partial beats of one tile to one line
``pipeline_release_linked``    newer line issued too early           as ``message_release_linked``, cycle by cycle
``pipeline_older_wait``        two writes to one address in flight   newer line of a second tile ready while the older line's
                                                                     write is outstanding
``pipeline_eligible_targets``  merge after the issue read            beat that merges into a line in the cycle before and the
                                                                     cycle of its selection
``pipeline_select_stages``     two writes to one address in flight   line eligible in two consecutive cycles
``pipeline_read_closed``       merge after the issue read            beat in lookup 1 in the selection cycle of its line
``pipeline_ack_clean``         acknowledgment lost                   reused line whose stale acknowledged row holds ones
=============================  ====================================  ==========================================================

Every test checks that no AW carries an empty strobe, that the fabric never sees two writes in flight with one ID or with one line address, that memory ends with the last value written, and that each commit flag follows every OKAY of its tile and lands in descriptor order.
