Top level
=========

The top level ``wdma`` holds the four channel partitions and the logic that they share: the translation cache, the descriptor queue, the commit sequencer, flush control and the first node of the register ring. These units sit on the spine between the west and east pairs of partitions. The stream, AXI and scan ports of a channel pass straight through the top to the partition's pins, and the ring runs from the top node through ``u_channel0`` to ``u_channel3`` and out.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
     - clock
   * - translation cache
     - ``translation_cache``
     - ``u_translation_cache``
     - ``clk``
   * - descriptor queue
     - ``descriptor_queue``
     - ``u_descriptor_queue``
     - ``clk``
   * - commit sequencer
     - ``commit_sequencer``
     - ``u_commit_sequencer``
     - ``clk``
   * - flush control
     - ``flush_control``
     - ``u_flush_control``
     - ``clk``
   * - top ring node
     - ``top_ring_node``
     - ``u_top_ring_node``
     - ``ring_clk``, and the core ends of its two crossings on ``clk``
   * - reset synchronizers
     - ``reset_sync``
     - ``u_reset_sync_core``, ``u_reset_sync_link``, ``u_reset_sync_ring``
     - ``clk``, ``ring_clk``
   * - channel partitions
     - ``wdma_channel``
     - ``u_channel0`` to ``u_channel3``
     - both

In the tables below, edge 0 is the ``clk`` edge at which the handshake that starts an operation completes, and edge n is the nth rising edge after it. A value loaded at edge n is seen on a port from edge n on.

Translation cache
-----------------

The cache holds 256 translations in four ways of 64 sets. The set index is the low six bits of the virtual page number (address bits 17 to 12). Row s of the tag macro ``u_tag_ram`` holds the four tags of set s, and row s of the data macro ``u_data_ram`` its four translations. The valid bits (256) and a two-bit replacement pointer for each set are flip-flops, so a flush clears every entry in one cycle.

.. list-table::
   :header-rows: 1

   * - field
     - bits of way k's 64-bit slice (way k is row bits 64k+63 to 64k)
   * - tag macro
     - 63 to 44 address space identifier, 43 to 8 virtual page number, 7 to 0 zero
   * - data macro
     - 63 to 28 physical page number, 27 to 0 zero

Each channel has one request register. It takes the channel's miss (``xlat_req_asid``, ``xlat_req_vpn``) and holds it until the channel has been answered, and ``xlat_req_ready`` is high exactly while it is empty. A channel therefore has at most one request in the cache, and its request register index is the tag of its IOMMU request. Each cycle the macros do one access, chosen in this order: the write of a fill, the re-read of a fill, and then the lookup of one waiting request, taken round robin over the channels starting after the last one granted.

Lookup
~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - lookup
   * - 0
     - the channel's request register is loaded
   * - 1
     - the request is granted, and both macros read the set's row
   * - 2
     - the four tags are compared with the request, each ANDed with its valid bit; a hit loads the channel's response register with the way's physical page number, a miss marks the request for the IOMMU
   * - 3
     - on a miss, the IOMMU request register is loaded with a marked request, round robin over the channels

A hit therefore raises ``xlat_resp_valid`` at edge 2 and a miss raises ``iommu_req_valid`` at edge 3, when nothing else holds the macros or the IOMMU request register. Every response carries the flush count (``xlat_resp_epoch``) that was current in the cycle in which the lookup compared the tags.

Fill
~~~~

The IOMMU response register takes one response and holds it until it has been used, with ``iommu_resp_ready`` high while it is empty. A response answers the request with its tag only if that request's handshake came in an earlier cycle than the response's handshake, so the register records with each response whether its tag's request had been accepted. Any other response is dropped, also one whose tag is waiting in the IOMMU request register. An answer goes to its channel (``xlat_resp_ppn``, ``xlat_resp_fault`` and the flush count at which the request's lookup missed) and frees the channel's request register. A successful response whose flush count is still current also fills the cache. The macros have no write mask and one row holds a whole set, so the fill re-reads the set's row and writes it back with one way replaced.

.. list-table::
   :header-rows: 1

   * - edge
     - fill (edge 0 is the IOMMU response handshake)
   * - 0
     - the IOMMU response register is loaded
   * - 1
     - the channel's response register is loaded, and both macros read the set's row again
   * - 2
     - the row is registered; the way is chosen from the fresh tags and the valid and replacement flip-flops
   * - 3
     - the merged rows are written to both macros, the way's valid bit is set and the replacement pointer is updated

The way is the one that already holds the page (valid, same address space identifier and page number), if there is one, and otherwise the lowest invalid way, and otherwise the way named by the set's replacement pointer. A fill that takes a new way sets the pointer to the way after it. A fill into the way that holds its page rewrites that way and leaves the pointer alone, so a page that two channels missed on is held once.

The tag compare and the 512-bit merge do not fit in the cycle after the macro's read (240 ps clock to output and 55 ps setup at the slow corner), so the way is chosen in a cycle of its own between the re-read and the write. A fill therefore uses two macro cycles (edges 1 and 3). Edge 2 is free for a lookup, which sees the row and the valid bits from before the fill, consistently. A new fill starts its re-read only after the previous fill has written its row, so two fills of one set never merge from the same copy of the row, and both translations of two misses to one set are kept. A response that cannot start its fill waits in the response register.

Faults are not cached. A fault response answers the channel and touches neither macro.

Two channels that miss on one page both send an IOMMU request, and both fills find the page in the same way. A lookup that reads the set between a fill's re-read and its write misses, and sends a request of its own, which is filled into the same way.

Flush count
~~~~~~~~~~~

The flush count (four bits, 0 after core reset) is held by flush control and counts every flush started since core reset, modulo 16. In the cycle in which a flush starts, every valid bit is cleared and the count is incremented, both at the edge that ends that cycle. A lookup that compares at or before that edge answers with the old count, and every later lookup misses and answers with the new one.

Each request keeps the count of the lookup that missed. A fill is written only if that count is still current at the fill's write (edge 3 above) and no flush starts in that cycle. A response to a request sent before a flush is therefore never written into the cache, and it is answered to the channel with its old count, which the channel drops before it sends the miss again. A channel can see a response with the old count in the same cycle as ``flush_valid``, because both leave the top through registers loaded at the same edge.

Descriptor queue
----------------

The command link delivers a descriptor in two 128-bit beats. Beat 0 is taken into a 128-bit register and beat 1 (bits 55 to 0) into a 56-bit register, and the assembled 184-bit descriptor is written into one row of the four 32x46 macros ``u_queue_ram0`` to ``u_queue_ram3`` (descriptor bits 46k+45 to 46k in ``u_queue_ram<k>``). The 32 rows are shared by the four channels. A free-row map in flip-flops gives each descriptor its row when beat 0 is taken, and ``cmd_ready`` stays low for beat 0 while no row is free, so the queue never holds more than 32 descriptors.

Each channel keeps its descriptors in a linked list of rows (a head, a tail and a count for each channel, and a next-row field for each row), appended in link order. The channel's output register holds the descriptor offered on ``desc_valid`` and ``desc_data`` (descriptor bits 183 to 2) and the number of its row. The row is freed when the channel takes the descriptor.

.. list-table::
   :header-rows: 1

   * - edge
     - descriptor (edge 0 is the beat 0 handshake, edge b that of beat 1)
   * - 0
     - beat 0 is in its register and a row is reserved
   * - b
     - beat 1 is in its register
   * - b + 1
     - the descriptor is written to its row and appended to its channel's list
   * - b + 2
     - at the earliest, the head of the list is read from the macros and removed from the list
   * - b + 3
     - the channel's output register is loaded, and ``desc_valid`` is high

The macros do one access per cycle. A write has priority, and since a descriptor takes two link cycles, the reads get at least every other cycle. A read is granted, round robin over the channels, to a channel whose list is not empty, that has no read in progress, and whose output register is empty or is being taken in that cycle (``desc_ready`` is used here as it arrives). A channel that takes every descriptor at once can receive one every two cycles.

Descriptors of one channel are dispatched in link order. A channel that does not take its descriptor holds back only its own list, so there is no head-of-line blocking between channels inside the queue. The rows are shared, however: when one channel's descriptors fill all 32 rows, ``cmd_ready`` falls, and a descriptor for another channel that comes later on the link waits until the stalled channel takes one. ``QUEUE_STATUS`` counts descriptors whose two beats have been taken and that their channel has not yet taken (0 to 32).

Commit sequencer
----------------

The sequencer writes commit flags in descriptor order for each channel, and the four channels are independent. For each channel it keeps a bit for each of the four tile slots (drained and not yet committed), the oldest uncommitted slot, and a flag for a commit in flight. ``drain_valid`` with ``drain_slot`` sets the slot's bit. When the oldest uncommitted slot's bit is set and no commit of the channel is in flight, the sequencer sends a ``commit_valid`` pulse and marks the commit in flight. ``commit_done`` clears the slot's bit and the flag and moves the oldest slot to the next one. A channel therefore has at most one commit in flight, and a stopped channel holds back only its own commits.

.. list-table::
   :header-rows: 1

   * - edge
     - commit (edge 0 is the edge at which the channel's ``drain_valid`` or ``commit_done`` register is loaded)
   * - 1
     - the pulse is in the sequencer's input register
   * - 2
     - the sequencer's ``commit_valid`` register is loaded, if the pulse completes the condition above
   * - 3
     - the channel's input register takes ``commit_valid``

The top adds two cycles to the commit path: a registered crossing from the channel and one cycle of logic whose register drives the channel's ``commit_valid`` pin. The pulse that completes the condition in the same cycle is used at once, so a drain and a ``commit_done`` that arrive together still give the next commit at edge 2.

Flush control
-------------

A write of 1 to ``FLUSH`` crosses from the ring node to flush control, which marks a flush pending. A pending flush starts in a cycle in which no flush is busy. At the edge that ends that cycle, the flush count is incremented, the translation cache clears its valid bits, and each channel's ``flush_valid`` register is loaded with a one-cycle pulse and ``flush_epoch`` with the new count. The flush then stays busy until all three of these hold:

* eight cycles have passed since the start, so that each channel's ``flush_done`` reflects the new count (the channel must lower ``flush_done`` within six cycles of ``flush_valid`` at its pin while it has an older write in flight);
* the registered ``flush_done`` of all four channels is high;
* no request in the translation cache that missed before the flush is still waiting to be sent to the IOMMU or answered.

The last condition keeps the outstanding requests within two consecutive flush counts, so a count of four bits never wraps onto a request still outstanding. When the flush ends, the count of completed flushes (``FLUSH_STATUS`` bits 11 to 8) is incremented. A ``FLUSH`` written while a flush is busy is held as pending and starts when the first ends, and further writes in that time join it. ``FLUSH_STATUS.busy`` is high while a flush is busy or pending.

Top ring node
-------------

The node registers the incoming frame (``ring_in_valid``, ``ring_in_data``) and drives the processed frame to ``u_channel0`` from that register through its decoding logic, so a frame spends one ``ring_clk`` cycle in it. Frames with ``ack`` set pass unchanged, and frames for a later node leave with ``hop`` reduced by one. Frames with ``hop`` and ``ack`` both 0 are carried out as the Dunnage-WDMA interface, section Register ring, states: ``IDENT`` is a constant, ``FLUSH_STATUS`` and ``QUEUE_STATUS`` are read from the node's copy of the core values, and a read of ``FLUSH`` or of an unlisted address returns 0.

Two handshakes cross between the node and the core. Each is four-phase (request up, acknowledge up, request down, acknowledge down), each request and acknowledge passes a ``sync_2ff`` in the receiving domain, and the data is held in a register of the sending domain that does not change while its request is up.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - data
     - rule
   * - status copy
     - core to ring
     - ``QUEUE_STATUS`` count, ``FLUSH_STATUS`` busy and completed count (11 bits)
     - the core loads a fresh copy and raises the request whenever request and acknowledge are both down, except during a core reset and for 24 ``clk`` cycles after it; the ring side takes the copy on the synchronized request; one round trip takes about five ring cycles
   * - flush write
     - ring to core
     - none (the request itself)
     - a ``FLUSH`` write with bit 0 set raises the request; flush control marks a flush pending on the synchronized request
   * - core up
     - core to ring
     - one level
     - a core register that is 0 in reset and 1 after it, synchronized into the ring domain

A write to ``FLUSH`` leaves with ``ack`` 0, and is not carried out, while the flush request or its acknowledge is still up, and while the synchronized core-up level is 0. Such a frame leaves with ``hop`` reduced by one modulo 8 (that is, 7), like a frame for a later node, so that ``u_channel0`` does not take it as its own, and it reaches ``ring_out_data`` with ``hop`` 3 and ``ack`` 0. A write to ``FLUSH`` with bit 0 clear is acknowledged and does nothing. Writes to other addresses are acknowledged and ignored. A frame that the node carries out leaves with ``hop`` 0 and ``ack`` 1.

Resets
------

``u_reset_sync_core`` and ``u_reset_sync_ring`` synchronize ``rst_n`` and ``ring_rst_n`` for the top's own registers; each partition synchronizes both resets itself. The synchronized reset goes low at once and rises at the second edge of its clock after the port rises. Every register of the top except the synchronizers takes it synchronously. ``cmd_ready``, ``iommu_req_valid`` and ``iommu_resp_ready`` are ANDed after their registers with the output of ``u_reset_sync_link``, a second synchronizer of ``rst_n`` placed by the link pins, so they fall as soon as ``rst_n`` falls. The synchronized core reset itself reaches every register of the spine through a buffer tree, and through it the link outputs missed their budget in the hierarchy timed flat. The second synchronizer may release a cycle before or after the first, but each of the three registers is held low by the synchronized core reset until it releases, so no output rises while the logic behind it is in reset. ``cmd_ready`` and ``iommu_resp_ready`` are loaded high at the first edge after the synchronized reset rises, the third edge after ``rst_n`` rises.

A core reset alone clears the request registers, valid bits, flush count and pending fills of the translation cache, every descriptor and list of the queue, the sequencer's slots, and the flush state. The status copy's held data has no reset and only its request falls, so the ring side goes on returning the last values taken before the reset until the core sends a fresh copy after the release. The core loads no copy during the reset and for 24 ``clk`` cycles (four ring cycles at the rated clocks) after the synchronized release. A request raised just before the reset can still be captured by the ring side up to three ring cycles after it rose, and its acknowledge can be up at the core until about three and a half ring cycles after the reset, so without the wait a short reset could change the held data while the ring side captures it, or let a late acknowledge end the first request after the release. The wait is long enough only for the clock ratio that the Dunnage-WDMA integration notes, section Clocks, require. The first copy after the release reaches the ring side within about eight ring cycles of the rise of ``rst_n``, within the 16 ring cycles that the Dunnage-WDMA interface allows. The ring side drops a flush request while the core-up level is 0, so a ``FLUSH`` write that had not been taken before the reset is lost, and ``FLUSH`` writes leave with ``ack`` 0 until about two ring cycles after the release. The level reaches the ring side two ring cycles after the reset is asserted. A write acknowledged in that time is dropped in the same way, unless the reset is shorter than about two ring cycles, in which case it can still be carried out after the release.

A ring reset alone clears the node's frame register, its copy of the core values and its request and acknowledge registers. The core keeps its state. A flush request not yet seen by the core is lost, and one already seen is carried out. The core keeps a raised request, with the copy loaded before or during the ring reset, until the ring side acknowledges it after the release, and otherwise finds the acknowledge down and sends a fresh copy. The ring side takes the first copy within about five ring cycles of the release, so it can be old.

Crossings between spine and partitions
--------------------------------------

Every signal between a top unit and a partition runs from a register to a register. The partitions drive their outputs from registers and register their inputs. The top registers what it takes from a partition in the unit that uses it, and drives each partition input from a register of that unit, so each wire between the spine and a partition has a whole cycle. ``desc_ready`` is the one partition output that the top uses before a register, in the descriptor queue's read grant and output register, because the handshake completes in the cycle in which it is high.

.. list-table::
   :header-rows: 1

   * - signals
     - direction
     - top register
   * - ``desc_valid``, ``desc_data``
     - to the partition
     - the queue's output register of the channel
   * - ``desc_ready``
     - from the partition
     - none, used as it arrives
   * - ``xlat_req_valid``, ``xlat_req_asid``, ``xlat_req_vpn``
     - from the partition
     - the cache's request register of the channel
   * - ``xlat_req_ready``
     - to the partition
     - the cache's ready register of the channel
   * - ``xlat_resp_valid``, ``xlat_resp_ppn``, ``xlat_resp_fault``, ``xlat_resp_epoch``
     - to the partition
     - the cache's response register of the channel
   * - ``flush_valid``, ``flush_epoch``
     - to the partition
     - flush control's register of the channel
   * - ``flush_done``
     - from the partition
     - flush control's input register
   * - ``drain_valid``, ``drain_slot``, ``commit_done``
     - from the partition
     - the sequencer's input register
   * - ``commit_valid``
     - to the partition
     - the sequencer's output register

The stream and AXI ports of the top connect straight to the partitions, which register them at their pins, and ``ring_out_valid`` and ``ring_out_data`` come from ``u_channel3``. Channel k takes ``scan_in[8k+7:8k]`` and drives ``scan_out[8k+7:8k]``. The top's own chain uses ``scan_in[32]`` and ``scan_out[32]``, which is tied low until the chain is stitched.

The command and IOMMU links are registered at the top's pins: ``cmd_data``, ``iommu_resp_tag``, ``iommu_resp_ppn`` and ``iommu_resp_fault`` go only into registers, and ``cmd_ready``, ``iommu_req_*`` and ``iommu_resp_ready`` come from registers. ``cmd_valid`` and ``iommu_resp_valid`` also load the ready registers, and ``iommu_req_ready`` enables the IOMMU request register, because each completes a handshake in the cycle in which it is high.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - instance
     - registers
     - enable
   * - ``u_gate_set_state`` (eight, in each group of the cache)
     - valid bits and replacement pointers of eight sets
     - reset, a flush, or a fill written to one of the eight sets
   * - ``u_gate_fill_row``
     - the fill's registered tag and data rows
     - a fill's re-read row arriving
   * - ``u_gate_queue_links``
     - the queue's next-row fields
     - a descriptor appended
