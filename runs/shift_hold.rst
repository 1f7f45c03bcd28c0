Shift-mode hold and port buffers
================================

The partition's first sign-off failed hold in shift, which runs both clocks in phase at 100 MHz::

    fail removal/shift/SS: -0.05187 ns (at least 0), ring_rst_n to u_reset_sync_ring.second_stage_q$_DFF_PN0_/RESETN
    fail hold/shift/SS: -0.16725 ns (at least 0), u_channel_ring_node.snap_ack_q$_SDFFE_PP0P_/QN to
        u_channel_ring_node.u_sync_snap_ack.first_stage_q$_DFF_P_/D; 24 of 48941 endpoints miss
    fail output_hold/shift/SS: -0.033436 ns (at least 0), u_channel_ring_node.ring_out_data[7]$_SDFF_PP0_/QN to scan_out[7]

The flow repairs hold on the functional constraints only, where the crossings between ``clk`` and
``ring_clk`` and the resets have no hold check. In the partition's flow (``sdc_flow``) the crossings now
keep it, and the resets get a minimum input delay of 0 from the registers' mean arrival, as the tester
gives them in shift. Sign-off's modes are unchanged. Timed on the same routed partition, the flow's view
and the shift mode agree on these endpoints:

.. list-table:: Hold on the second build's partition before repair (ps, worst of SS and FF)
   :header-rows: 1

   * - endpoint
     - flow constraints
     - shift mode
   * - ``u_sync_write_req.first_stage_q/D``
     - −158.5
     - −158.5
   * - ``u_reset_sync_core.first_stage_q/RESETN``
     - −84.9
     - −84.9
   * - ``u_reset_sync_ring.first_stage_q/RESETN``
     - −50.9
     - −50.9
   * - ``scan_out[7]``
     - −96.1
     - −96.1

At the top the same change made the flow repair hold at ``scan_out[32]``, whose chain ends on
``ring_clk`` flops, and the delay it added broke that path's functional bound (583 ps: −19.6 ps after
routing), so the top kept its functional exceptions. The partition's layouts repaired this way closed
(+2.6 to +10.7 ps). The change was withdrawn with the port buffers while the top could not be laid out
at all (see below), so that the partition's flow is the one whose top was last routed; the shift-mode
hold misses stand, and the flow's constraints above are the way to mend them.

A buffer at each partition port (sign-off's ``port_buffers``, 143 ports) was tried in two builds.
``buffer_ports`` put 853 input and 752 output buffers on the partition, which then closed at +2.6 and
+2.9 ps. Left free, hold repair turned the stream inputs' buffers into ``HB1xp67`` delay cells (120 ps
each, with a 233 ps edge), and the slow view's setup at ``stream_data[74]`` rose from −62 to +61 ps.
The top's far streams, which already use 40 to 55 ps more than their 100 ps of wire budget, fell to
−126.9 ps after the tree and −106.3 ps after routing. Held under ``dont_touch``, the buffers of SLVT
left the top at −80.6 ps after the tree, and its global route stopped with 59 edges short of tracks.
The port buffers are withdrawn until the stream budget leaves room for them.

Without port buffers the top still missed: after the tree −135.7 ps (``ci_first``) and −156.1 ps
(``ci_fourth``, partition +10.7 ps but 36 router violations), on the far streams into the south
partitions. The fourth build's partition netlist was byte for byte the previous one's, and the top
built from the previous partition's views with the same top constraints came to −71.3 ps after the
tree and routed globally (``topt``). The far-stream path after the tree, top against top::

    previous views:  stream3_data_392_port_buffer/Y 35.7 fF, 88.8 ps to the pin, setup 76.7 ps, launch clock 495.6 ps
    fourth build:    stream3_valid_port_buffer/Y    45.0 fF, 127.7 ps to the pin, setup 94.8 ps, launch clock 522.7 ps

The partitions' insertion delay, as the top's balance reads it from the slow view, rose from 300.7 ps to
311.0 and 329.7 ps, and the top's registers, balanced to it, launch the port budgets later by as much.

This is not the new constraints' doing. A sixth partition, laid out with the former reset and crossing
constraints in its flow, closed at +0.7 ps (hold +16.5 and +7.9, no router violation, insertion 287.0 ps),
and the top still stopped at global route (−85.4 ps after the tree, 61 edges short). The repository's
committed top, flow and constraints, built against that partition's views, stopped at the same place
(−73.6 ps after the tree, tightest area (257.6, 119.7) um, in the spine over the translation cache's
data memory), also with a global-route reserve of 0.20 in place of 0.25. The previous partition
reproduces up to the power grid byte for byte, and differs from timing-driven global placement on. So
the top routes only against the previous partition's views, which no build from the repository gives.

.. list-table:: Builds from scratch (SS setup and hold, ps)
   :header-rows: 1

   * - build
     - partition
     - top after the tree
     - top routed
   * - reset bounds through the partitions (``ci_first``)
     - +2.1 at the tree
     - −135.7
     - global route stopped
   * - free port buffers, flow hold at both levels (``ci_second``)
     - +2.6, hold +24.3 and +8.0
     - −126.9
     - −106.3, 0 router violations
   * - held port buffers, flow hold in the partition (``ci_third``)
     - +2.9, hold +18.1 and +7.0
     - −80.6
     - global route stopped
   * - no port buffers, flow hold in the partition (``ci_fourth``)
     - +10.7, hold +21.9 and +5.3, 36 router violations
     - −156.1
     - global route stopped
   * - the previous partition's views, current top constraints (``topt``)
     - previous layout
     - −71.3
     - global route passed
   * - former reset and crossing constraints in the partition's flow (``ci_sixth``)
     - +0.7, hold +16.5 and +7.9
     - −85.4
     - global route stopped
   * - committed top against the sixth partition's views (``head_src``)
     - as above
     - −73.6
     - global route stopped
