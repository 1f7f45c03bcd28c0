Runs
====

One row for each run that reached a result. Slack is at SS with 5% OCV and the specification's uncertainty, in ps; before the clock tree it is with ideal clocks. Area is the standard-cell area in um2 (macros apart). Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
     - notes
   * - sizing-d96
     - wdma_channel
     - synthesis
     -
     -
     -
     -
     -
     - 86,526
     -
     - ``TRACKER_DEPTH`` 96, registers 29,684
   * - sizing-d48
     - wdma_channel
     - synthesis
     -
     -
     -
     -
     -
     - 81,405
     -
     - ``TRACKER_DEPTH`` 48, registers 25,988
   * - sizing-d16
     - wdma_channel
     - synthesis
     -
     -
     -
     -
     -
     - 77,554
     -
     - ``TRACKER_DEPTH`` 16, registers 23,524; chosen (record: sizing)
   * - place-1
     - wdma_channel
     - detailed placement
     - +32.9
     - 0
     - −6.3 (before the tree)
     -
     -
     - 83,821 placed
     - 14,563
     - synthesis 78,343 cells; utilization 61.5%; die 189.32 x 152.82 um
   * - place-1
     - wdma
     - detailed placement
     - +29.0
     - 0
     - −5.7 (before the tree)
     -
     -
     - 19,548 placed
     -
     - synthesis 12,899 cells; die 459.76 x 326.97 um (1.41:1)
