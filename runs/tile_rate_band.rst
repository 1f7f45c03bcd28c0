Tile rate in the commit band
============================

A long sequence of one-row tiles of L lines runs at min(L/(R + 6), L/(L + 1), 20/(R + 5)) of line rate (Dunnage-WDMA interface, section Compute streams). Where the first two terms meet, at tiles of R + 5 to R + 7 lines, the channel runs below that rate. The margin stated there for R from 4 to 15 had been taken with one placement of the tiles and flags and one IOMMU latency. With the tiles at line (12 i) mod 500 the channel ran at 84.09% at R = 6 and L = 12, 8.22 points below the formula's 92.31%, outside that margin.

The RTL of commit 22b7dc4 was measured again with a copy of the testbench that adds a rate run. The copy was built with the simulator and run outside the repository, and it is not committed. Each run drives one channel with ``awready`` and ``wready`` always high, every B handshake exactly R cycles after its AW handshake, a stream that never waits and an IOMMU that answers in 2 cycles. It sends 260 one-row descriptors of L lines and takes the rate from the first beat of tile 150 to the first beat of tile 250 (100 L lines over the cycles between). Every run counted no IOMMU request in that window, no B handshake off its round trip and no cycle in which the stream offered no beat. The data pages (nine at most) and the flag page stay in the micro-TLB.

.. list-table:: Tile placements
   :header-rows: 1

   * - placement
     - tile i starts at
     - flag i at
   * - a
     - line L (i mod (512 div L)) of a 32 KB region
     - byte 8 i of one flag page
   * - b
     - line (L i) mod 500 of the region
     - byte 8 (i mod 512) of one flag page
   * - c
     - the start of page i mod 8 of the region
     - byte 8 (i mod 8), so every flag is in one line
   * - d
     - line (L i + 4 (i div 8)) mod 500 of the region
     - as b

Tiles of placements b and d that start near line 500 run into the ninth page. In the band, every R from 4 to 15 and L from R + 5 to R + 7 was run with placements a to d, and with placements a to c again at IOMMU latencies of 3 to 8 cycles. The latencies were added because they moved the rate as much as the placement did. Placement a at R = 6 and L = 12 gives 84.09% with the IOMMU at 2 cycles and 85.96% at 6 cycles, although no translation is requested in the window. At 6 cycles placement a gives, at all 36 points of the band, the rates of the sweep that the earlier margin came from.

::

    RATE 6 12 84.0925 83.6237 84.2697 channel 0 of 1 place b cycles 1427 requests 0
    RATE 6 12 84.2697 83.6237 84.2697 channel 0 of 1 place c cycles 1424 requests 0
    RATE 6 12 85.9599 85.3485 86.1450 channel 0 of 1 place a cycles 1396 requests 0

The three figures after L are the rate over tiles 150 to 250 and the lowest and highest rate over windows of 100 tiles starting at tiles 140 to 159. The lowest point of each R in the band, over 66 runs for each R:

.. list-table:: Lowest rate in the band for each R
   :header-rows: 1

   * - R
     - L
     - placement, IOMMU cycles
     - measured
     - formula
     - difference
   * - 4
     - 11
     - a and b at 8
     - 88.35%
     - 91.67%
     - -3.31
   * - 5
     - 11
     - c at 3 and 4, a and b at 7 and 8
     - 85.74%
     - 91.67%
     - -5.93
   * - 6
     - 12
     - a and b at 2
     - 84.09%
     - 92.31%
     - -8.22
   * - 7
     - 13
     - a and b at 3
     - 87.07%
     - 92.86%
     - -5.78
   * - 8
     - 14
     - a and b at 6
     - 91.26%
     - 93.33%
     - -2.07
   * - 9
     - 15
     - c at 5 to 8
     - 89.98%
     - 93.75%
     - -3.77
   * - 10
     - 17
     - c at 4
     - 92.54%
     - 94.44%
     - -1.90
   * - 11
     - 17
     - c at 7 and 8
     - 91.59%
     - 94.44%
     - -2.85
   * - 12
     - 18
     - a at 8
     - 91.51%
     - 94.74%
     - -3.23
   * - 13
     - 19
     - c at 7
     - 92.50%
     - 95.00%
     - -2.50
   * - 14
     - 20
     - d at 2
     - 92.12%
     - 95.24%
     - -3.11
   * - 15
     - 21
     - b at 3 and 8, d at 2
     - 89.17%
     - 95.45%
     - -6.28

The lowest point is R = 6 and L = 12 with placements a and b at an IOMMU latency of 2 cycles, 1,200 lines in 1,427 cycles (84.09% against 92.31%, 8.22 points below). Placement c gives 84.27% there (8.04 points below). The interface now gives up to 8.3 points below the formula in the band.

Outside the band, below R = 16, placements a to c were run at every L from 4 to 32 and at every fourth L from 36 to 64 (413 points with a few more at R = 4), and tiles of R + 4 and R + 8 lines again at IOMMU latencies of 3 to 8 cycles. The rate lies between 1.40 points below the formula (R = 4, L = 12, placement c at 2 to 4 cycles, 90.91% against 92.31%) and 0.52 points above it (R = 14, L = 29, placements a and c, 97.19% against 96.67%). Only two points fall more than 0.5 points below, both next to the band and with placement c: R = 4 with L = 12, and R = 8 with L = 16 (0.77 points below at 3 cycles). The interface now gives 1.4 points below the formula there and keeps 0.6 points above.

Not measured: R from 16 to 28, where the interface keeps the margin of the earlier sweep with placement a and an IOMMU latency of 6 cycles, and L from 33 to 64 other than every fourth. Outside the band only tiles of R + 4 and R + 8 lines were run at IOMMU latencies other than 2 cycles. Every run used one channel, no back-pressure and one fixed round trip, and no placement was tried beyond the four above.

The copy's check of the commit latency (Dunnage-WDMA interface, section Commit flags, 12 cycles) failed in 72 of the 2,461 runs, each time on the fourth tile and before cycle 425, all with placement c, R from 4 to 8 and L from 4 to 13. The rates of these runs are kept, because their window starts at tile 150. Traced in one of them (R = 4, L = 10, IOMMU at 4 cycles), the fourth tile's flag page had been in the micro-TLB since cycle 273, but the miss engine took pending flags by slot number, and the tile's slot (3) was passed over by the flags of the younger tiles in slots 0 to 2 and by six lookahead misses. Its flag lookup ran at cycles 390 to 393, 19 cycles after the tile's last acknowledgment, and the commit's ``awvalid`` rose at 396, 24 cycles after it and 14 once the 10 cycles of data writes on AW are taken off. All 72 failures show the same order of events. This is a fault of the micro-TLB's flag pick (design review IM-21), not of the check.
