Channel partition ports
-----------------------

``wdma_channel`` is hardened once and placed four times. Its stream and AXI ports are those of the top (see the Dunnage-WDMA interface) without the channel number: ``stream_valid``, ``stream_ready``, ``stream_data``, ``stream_strb``, ``axi_awvalid`` and so on. Its clock, reset and ring ports have the names of the top's, and it has eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``). The ports below join it to the top's descriptor queue, translation cache, flush control and commit sequencer. All of them are synchronous to ``clk``, and every output is driven from a register.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - descriptor handshake
   * - ``desc_data[181:0]``
     - in
     - descriptor bits 183 to 2 (the channel field removed), as ``descriptor_t`` in ``wdma_pkg``
   * - ``xlat_req_valid``, ``xlat_req_ready``
     - out, in
     - micro-TLB miss to the translation cache; at most one outstanding
   * - ``xlat_req_asid[19:0]``, ``xlat_req_vpn[35:0]``
     - out
     - the page that missed
   * - ``xlat_resp_valid``
     - in
     - one response for the outstanding miss, always accepted
   * - ``xlat_resp_ppn[35:0]``, ``xlat_resp_fault``
     - in
     - the translation, or a fault
   * - ``xlat_resp_epoch[3:0]``
     - in
     - flush count at which the translation was looked up or filled; the channel drops a response whose count differs from its own and sends the miss again
   * - ``flush_valid``
     - in
     - one-cycle pulse that starts a flush
   * - ``flush_epoch[3:0]``
     - in
     - the flush count from this flush on, valid with ``flush_valid``
   * - ``flush_done``
     - out
     - high while no write issued with a translation from an older flush count is in flight and every resident address has been marked for translation again
   * - ``drain_valid``
     - out
     - one-cycle pulse: the tile in ``drain_slot`` has drained
   * - ``drain_slot[1:0]``
     - out
     - tile slot of the drained tile; slots are given to descriptors in order, 0, 1, 2, 3, 0 and so on
   * - ``commit_valid``
     - in
     - one-cycle pulse: write the commit flag of the oldest uncommitted tile
   * - ``commit_done``
     - out
     - one-cycle pulse: that commit write has been acknowledged with OKAY
