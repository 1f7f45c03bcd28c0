`timescale 1ns/1ps

module wdma_tb;

  import wdma_pkg::*;
  import wdma_model_pkg::*;

  localparam int RING_NODE_CYCLES = 5;
  localparam int COMMIT_BOUND = 12;
  localparam int READY_EDGES = 4;
  localparam longint RING_GAP = 16;
  localparam real CLOCK_RATIO_PERIOD_NS = 2.9;

  // run selection
  string test_name;
  int seed;
  real period_ns;
  real ring_phase_ns;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;

  // streams
  logic stream_valid [CHANNELS];
  logic stream_ready [CHANNELS];
  logic [DATA_W-1:0] stream_data [CHANNELS];
  logic [STRB_W-1:0] stream_strb [CHANNELS];

  // command link
  logic cmd_valid;
  logic cmd_ready;
  logic [CMD_W-1:0] cmd_data;

  // fabric ports
  logic axi_awvalid [CHANNELS];
  logic axi_awready [CHANNELS];
  logic [ID_W-1:0] axi_awid [CHANNELS];
  logic [PA_W-1:0] axi_awaddr [CHANNELS];
  logic [7:0] axi_awlen [CHANNELS];
  logic [2:0] axi_awsize [CHANNELS];
  logic [1:0] axi_awburst [CHANNELS];
  logic axi_wvalid [CHANNELS];
  logic axi_wready [CHANNELS];
  logic [DATA_W-1:0] axi_wdata [CHANNELS];
  logic [STRB_W-1:0] axi_wstrb [CHANNELS];
  logic axi_wlast [CHANNELS];
  logic axi_bvalid [CHANNELS];
  logic axi_bready [CHANNELS];
  logic [ID_W-1:0] axi_bid [CHANNELS];
  logic [1:0] axi_bresp [CHANNELS];

  // translation link
  logic iommu_req_valid;
  logic iommu_req_ready;
  logic [IOMMU_TAG_W-1:0] iommu_req_tag;
  logic [ASID_W-1:0] iommu_req_asid;
  logic [VPN_W-1:0] iommu_req_vpn;
  logic iommu_resp_valid;
  logic iommu_resp_ready;
  logic [IOMMU_TAG_W-1:0] iommu_resp_tag;
  logic [PPN_W-1:0] iommu_resp_ppn;
  logic iommu_resp_fault;

  // register ring
  logic ring_in_valid;
  logic [RING_W-1:0] ring_in_data;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_data;

  wdma dut (
    .clk (clk),
    .rst_n (rst_n),
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .stream0_valid (stream_valid[0]),
    .stream0_ready (stream_ready[0]),
    .stream0_data (stream_data[0]),
    .stream0_strb (stream_strb[0]),
    .stream1_valid (stream_valid[1]),
    .stream1_ready (stream_ready[1]),
    .stream1_data (stream_data[1]),
    .stream1_strb (stream_strb[1]),
    .stream2_valid (stream_valid[2]),
    .stream2_ready (stream_ready[2]),
    .stream2_data (stream_data[2]),
    .stream2_strb (stream_strb[2]),
    .stream3_valid (stream_valid[3]),
    .stream3_ready (stream_ready[3]),
    .stream3_data (stream_data[3]),
    .stream3_strb (stream_strb[3]),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data (cmd_data),
    .axi0_awvalid (axi_awvalid[0]),
    .axi0_awready (axi_awready[0]),
    .axi0_awid (axi_awid[0]),
    .axi0_awaddr (axi_awaddr[0]),
    .axi0_awlen (axi_awlen[0]),
    .axi0_awsize (axi_awsize[0]),
    .axi0_awburst (axi_awburst[0]),
    .axi0_wvalid (axi_wvalid[0]),
    .axi0_wready (axi_wready[0]),
    .axi0_wdata (axi_wdata[0]),
    .axi0_wstrb (axi_wstrb[0]),
    .axi0_wlast (axi_wlast[0]),
    .axi0_bvalid (axi_bvalid[0]),
    .axi0_bready (axi_bready[0]),
    .axi0_bid (axi_bid[0]),
    .axi0_bresp (axi_bresp[0]),
    .axi1_awvalid (axi_awvalid[1]),
    .axi1_awready (axi_awready[1]),
    .axi1_awid (axi_awid[1]),
    .axi1_awaddr (axi_awaddr[1]),
    .axi1_awlen (axi_awlen[1]),
    .axi1_awsize (axi_awsize[1]),
    .axi1_awburst (axi_awburst[1]),
    .axi1_wvalid (axi_wvalid[1]),
    .axi1_wready (axi_wready[1]),
    .axi1_wdata (axi_wdata[1]),
    .axi1_wstrb (axi_wstrb[1]),
    .axi1_wlast (axi_wlast[1]),
    .axi1_bvalid (axi_bvalid[1]),
    .axi1_bready (axi_bready[1]),
    .axi1_bid (axi_bid[1]),
    .axi1_bresp (axi_bresp[1]),
    .axi2_awvalid (axi_awvalid[2]),
    .axi2_awready (axi_awready[2]),
    .axi2_awid (axi_awid[2]),
    .axi2_awaddr (axi_awaddr[2]),
    .axi2_awlen (axi_awlen[2]),
    .axi2_awsize (axi_awsize[2]),
    .axi2_awburst (axi_awburst[2]),
    .axi2_wvalid (axi_wvalid[2]),
    .axi2_wready (axi_wready[2]),
    .axi2_wdata (axi_wdata[2]),
    .axi2_wstrb (axi_wstrb[2]),
    .axi2_wlast (axi_wlast[2]),
    .axi2_bvalid (axi_bvalid[2]),
    .axi2_bready (axi_bready[2]),
    .axi2_bid (axi_bid[2]),
    .axi2_bresp (axi_bresp[2]),
    .axi3_awvalid (axi_awvalid[3]),
    .axi3_awready (axi_awready[3]),
    .axi3_awid (axi_awid[3]),
    .axi3_awaddr (axi_awaddr[3]),
    .axi3_awlen (axi_awlen[3]),
    .axi3_awsize (axi_awsize[3]),
    .axi3_awburst (axi_awburst[3]),
    .axi3_wvalid (axi_wvalid[3]),
    .axi3_wready (axi_wready[3]),
    .axi3_wdata (axi_wdata[3]),
    .axi3_wstrb (axi_wstrb[3]),
    .axi3_wlast (axi_wlast[3]),
    .axi3_bvalid (axi_bvalid[3]),
    .axi3_bready (axi_bready[3]),
    .axi3_bid (axi_bid[3]),
    .axi3_bresp (axi_bresp[3]),
    .iommu_req_valid (iommu_req_valid),
    .iommu_req_ready (iommu_req_ready),
    .iommu_req_tag (iommu_req_tag),
    .iommu_req_asid (iommu_req_asid),
    .iommu_req_vpn (iommu_req_vpn),
    .iommu_resp_valid (iommu_resp_valid),
    .iommu_resp_ready (iommu_resp_ready),
    .iommu_resp_tag (iommu_resp_tag),
    .iommu_resp_ppn (iommu_resp_ppn),
    .iommu_resp_fault (iommu_resp_fault),
    .ring_in_valid (ring_in_valid),
    .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  wdma_model model;

  // run settings
  int round_trip_min [CHANNELS];
  int round_trip_max [CHANNELS];
  int commit_delay [CHANNELS];
  int slow_id [CHANNELS];
  int slow_round_trip;
  int aw_ready_pct [CHANNELS];
  int w_ready_pct [CHANNELS];
  bit batch_responses [CHANNELS];
  int spurious_pct;
  int iommu_latency_min;
  int iommu_latency_max;
  int iommu_ready_pct;
  int stream_gap_pct [CHANNELS];
  int command_gap_pct;
  int data_mode;
  longint cycle_limit;
  int resume_delay;

  // bench random numbers, independent of the simulator's generator
  longint unsigned random_state;

  function automatic int random_below(int n);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    if (n <= 1) return 0;
    return int'(random_state % longint'(n));
  endfunction

  function automatic bit chance(int pct);
    return random_below(100) < pct;
  endfunction

  function automatic logic [63:0] random_word();
    return {32'(random_below(32'h7FFF_FFFF)), 32'(random_below(32'h7FFF_FFFF))};
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // clocks
  initial begin
    string name;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    if ($value$plusargs("test=%s", name) && name == "clock_ratio") period_ns = CLOCK_RATIO_PERIOD_NS;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ring_phase_ns = 0.37 + 0.61 * real'(seed % 7);
    #(ring_phase_ns);
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;
  always @(cycle) if (model != null) model.cycle = cycle;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // reset phase, counted in edges of each domain
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges <= ring_low_edges + 1;
      ring_high_edges <= 0;
    end else begin
      ring_high_edges <= ring_high_edges + 1;
      ring_low_edges <= 0;
    end
  end

  // reset and port rules
  int rule_reports = 0;

  function automatic void rule(bit held, string message);
    if (!held && rule_reports < 20) begin
      rule_reports++;
      fail(message);
    end
  endfunction

  logic previous_awvalid [CHANNELS];
  logic previous_awready [CHANNELS];
  logic [ID_W-1:0] previous_awid [CHANNELS];
  logic [PA_W-1:0] previous_awaddr [CHANNELS];
  logic previous_wvalid [CHANNELS];
  logic previous_wready [CHANNELS];
  logic [DATA_W-1:0] previous_wdata [CHANNELS];
  logic [STRB_W-1:0] previous_wstrb [CHANNELS];
  logic previous_req_valid;
  logic previous_req_ready;
  logic [IOMMU_TAG_W-1:0] previous_req_tag;
  logic [VPN_W-1:0] previous_req_vpn;

  always @(posedge clk) begin
    string high_in_reset;
    if (model != null) begin
      rule(scan_out === '0, "scan_out is not low while scan_en is 0");
      // the core domain is in reset from the fall of rst_n to the second clk edge after it rises,
      // or to the first with test_mode at 1, which bypasses the synchronizers
      if (!rst_n || core_high_edges <= (test_mode ? 0 : 1)) begin
        high_in_reset = "";
        if (cmd_ready !== 1'b0) high_in_reset = {high_in_reset, " cmd_ready"};
        if (iommu_req_valid !== 1'b0) high_in_reset = {high_in_reset, " iommu_req_valid"};
        if (iommu_resp_ready !== 1'b0) high_in_reset = {high_in_reset, " iommu_resp_ready"};
        for (int c = 0; c < CHANNELS; c++) begin
          if (stream_ready[c] !== 1'b0) high_in_reset = {high_in_reset, $sformatf(" stream%0d_ready", c)};
          if (axi_awvalid[c] !== 1'b0) high_in_reset = {high_in_reset, $sformatf(" axi%0d_awvalid", c)};
          if (axi_wvalid[c] !== 1'b0) high_in_reset = {high_in_reset, $sformatf(" axi%0d_wvalid", c)};
          if (axi_bready[c] !== 1'b0) high_in_reset = {high_in_reset, $sformatf(" axi%0d_bready", c)};
        end
        if (high_in_reset != "")
          rule(0, $sformatf("high while the core domain is in reset, at clk edge %0d after rst_n %s:%s",
                            rst_n ? core_high_edges + 1 : core_low_edges + 1, rst_n ? "rose" : "fell", high_in_reset));
      end
      if (rst_n) begin
        for (int c = 0; c < CHANNELS; c++)
          if (descriptors_taken[c] == 0)
            rule(stream_ready[c] !== 1'b1, $sformatf("stream%0d_ready high before any descriptor of the channel was taken", c));
      end
      if (rst_n && test_mode && core_high_edges == 1) begin
        rule(cmd_ready === 1'b1 && iommu_resp_ready === 1'b1,
             "cmd_ready or iommu_resp_ready not high at the second clk edge after rst_n rose with test_mode at 1");
        for (int c = 0; c < CHANNELS; c++)
          rule(axi_bready[c] === 1'b1, $sformatf("axi%0d_bready not high at the second clk edge after rst_n rose with test_mode at 1", c));
      end
      if (rst_n && core_high_edges == READY_EDGES) begin
        rule(cmd_ready === 1'b1, "cmd_ready not high by the fourth clk edge after rst_n rose");
        rule(iommu_resp_ready === 1'b1, "iommu_resp_ready not high by the fourth clk edge after rst_n rose");
      end
      if (rst_n && core_high_edges >= READY_EDGES) begin
        for (int c = 0; c < CHANNELS; c++)
          rule(axi_bready[c] === 1'b1, $sformatf("axi%0d_bready is low while the core is out of reset", c));
      end
      if (rst_n && core_high_edges >= 1) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (previous_awvalid[c] === 1'b1 && previous_awready[c] !== 1'b1)
            rule(axi_awvalid[c] === 1'b1 && axi_awid[c] === previous_awid[c] && axi_awaddr[c] === previous_awaddr[c],
                 $sformatf("axi%0d: AW request changed or withdrawn before awready", c));
          if (previous_wvalid[c] === 1'b1 && previous_wready[c] !== 1'b1)
            rule(axi_wvalid[c] === 1'b1 && axi_wdata[c] === previous_wdata[c] && axi_wstrb[c] === previous_wstrb[c],
                 $sformatf("axi%0d: W beat changed or withdrawn before wready", c));
          if (axi_awvalid[c] === 1'b1) rule(!$isunknown(axi_awid[c]) && !$isunknown(axi_awaddr[c]), $sformatf("axi%0d: unknown AW fields", c));
          if (axi_wvalid[c] === 1'b1) rule(!$isunknown(axi_wstrb[c]), $sformatf("axi%0d: unknown wstrb", c));
          rule(!$isunknown(axi_awvalid[c]) && !$isunknown(axi_wvalid[c]) && !$isunknown(stream_ready[c]),
               $sformatf("channel %0d: unknown valid or ready after reset", c));
        end
        if (previous_req_valid === 1'b1 && previous_req_ready !== 1'b1)
          rule(iommu_req_valid === 1'b1 && iommu_req_tag === previous_req_tag && iommu_req_vpn === previous_req_vpn,
               "IOMMU request changed or withdrawn before iommu_req_ready");
        rule(!$isunknown(iommu_req_valid) && !$isunknown(cmd_ready) && !$isunknown(iommu_resp_ready),
             "unknown valid or ready on the command or IOMMU link after reset");
      end
      for (int c = 0; c < CHANNELS; c++) begin
        previous_awvalid[c] <= axi_awvalid[c];
        previous_awready[c] <= axi_awready[c];
        previous_awid[c] <= axi_awid[c];
        previous_awaddr[c] <= axi_awaddr[c];
        previous_wvalid[c] <= axi_wvalid[c];
        previous_wready[c] <= axi_wready[c];
        previous_wdata[c] <= axi_wdata[c];
        previous_wstrb[c] <= axi_wstrb[c];
      end
      previous_req_valid <= iommu_req_valid;
      previous_req_ready <= iommu_req_ready;
      previous_req_tag <= iommu_req_tag;
      previous_req_vpn <= iommu_req_vpn;
    end
  end

  always @(posedge ring_clk) begin
    if (model != null && (!ring_rst_n || ring_high_edges <= 1))
      rule(ring_out_valid === 1'b0, "ring_out_valid is not low while the ring domain is in reset");
    if (model != null && ring_rst_n && ring_high_edges >= 2)
      rule(!$isunknown(ring_out_valid), "ring_out_valid unknown after ring reset");
  end

  // command link driver
  typedef struct {
    int channel;
    descriptor_t desc;
    int strobe_mode;
    int single_issue;
  } command_t;

  command_t command_queue[$];
  int command_beat = 0;
  int tile_strobe_mode[int];
  int stream_tiles[CHANNELS][$];
  int descriptors_taken[CHANNELS] = '{default: 0};
  longint half_descriptor_cycle = -1;

  always @(posedge clk) begin
    logic [DESC_W-1:0] word;
    command_t command;
    int tile_id;
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      command_beat = 0;
      for (int c = 0; c < CHANNELS; c++) descriptors_taken[c] = 0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        if (command_beat == 0) begin
          command_beat = 1;
          half_descriptor_cycle = cycle;
        end else begin
          command = command_queue.pop_front();
          tile_id = model.add_tile(command.channel, command.desc, command.single_issue);
          tile_strobe_mode[tile_id] = command.strobe_mode;
          stream_tiles[command.channel].push_back(tile_id);
          descriptors_taken[command.channel]++;
          command_beat = 0;
        end
      end
      if (cmd_valid && !cmd_ready) begin
        cmd_valid <= 1'b1;
      end else if (command_queue.size() > 0 && (command_beat == 1 || !chance(command_gap_pct))) begin
        word = encode_descriptor(command_queue[0].channel, command_queue[0].desc);
        cmd_data <= (command_beat == 0) ? word[127:0] : {72'd0, word[DESC_W-1:128]};
        cmd_valid <= 1'b1;
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  task automatic send(int channel, descriptor_t desc, int strobe_mode = 0, int single_issue = 0);
    command_t command;
    command.channel = channel;
    command.desc = desc;
    command.strobe_mode = strobe_mode;
    command.single_issue = single_issue;
    command_queue.push_back(command);
  endtask

  // stream drivers
  int stream_beat [CHANNELS];
  int stream_serial [CHANNELS];
  longint stream_accepted [CHANNELS];
  bit stream_hold [CHANNELS];
  longint stream_pause_at [CHANNELS];
  longint stream_release_at [CHANNELS];

  function automatic logic [63:0] strobe_for(int tile_id, int beat, logic [63:0] walk_strb);
    tile_rec t = model.tiles[tile_id];
    int mode = tile_strobe_mode[tile_id];
    int planes = (int'(t.desc.count2_m1) + 1) * (int'(t.desc.count3_m1) + 1);
    int plane = beat / (t.beats.size() / planes);
    logic [63:0] strb;
    case (mode)
      // random subsets, one beat empty
      1: begin
        strb = walk_strb & random_word();
        if (beat == 5) strb = '0;
        else if (strb == '0) strb = walk_strb;
      end
      // plane 0 bytes 0-31, plane 1 bytes 32-47, plane 2 whole lines
      2: strb = walk_strb & ((plane == 0) ? 64'h0000_0000_FFFF_FFFF : (plane == 1) ? 64'h0000_FFFF_0000_0000 : '1);
      // alternate halves, every third beat whole
      3: strb = walk_strb & ((beat % 3 == 2) ? '1 : (beat % 2 == 0) ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000);
      // plane 0 lower half, plane 1 upper half
      4: strb = walk_strb & ((plane == 0) ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000);
      // plane 0 lower halves and a whole last line, plane 1 upper halves and an empty last beat
      5: begin
        if (beat % (t.beats.size() / planes) != t.beats.size() / planes - 1)
          strb = walk_strb & ((plane == 0) ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000);
        else strb = (plane == 0) ? walk_strb : '0;
      end
      // lower half, an empty beat, then the upper half
      6: strb = walk_strb & ((beat % 3 == 0) ? 64'h0000_0000_FFFF_FFFF : (beat % 3 == 1) ? '0 : 64'hFFFF_FFFF_0000_0000);
      default: strb = walk_strb;
    endcase
    return strb;
  endfunction

  always @(posedge clk) begin
    int tile_id;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        stream_valid[c] <= 1'b0;
        continue;
      end
      if (stream_valid[c] && stream_ready[c]) begin
        tile_id = stream_tiles[c][0];
        model.beat_accepted(tile_id, stream_data[c], stream_strb[c]);
        stream_serial[c]++;
        stream_accepted[c]++;
        stream_beat[c]++;
        if (stream_beat[c] == model.tiles[tile_id].beats.size()) begin
          void'(stream_tiles[c].pop_front());
          stream_beat[c] = 0;
        end
      end else if (stream_valid[c]) begin
        continue;
      end
      if (stream_tiles[c].size() > 0 && !stream_hold[c] && stream_accepted[c] != stream_pause_at[c] && cycle >= stream_release_at[c] &&
          !chance(stream_gap_pct[c])) begin
        tile_id = stream_tiles[c][0];
        stream_data[c] <= beat_value(data_mode, c, stream_serial[c]);
        stream_strb[c] <= strobe_for(tile_id, stream_beat[c], model.tiles[tile_id].beats[stream_beat[c]].strb);
        stream_valid[c] <= 1'b1;
      end else begin
        stream_valid[c] <= 1'b0;
      end
    end
  end

  // fabric model, one per port
  typedef struct {
    int id;
    longint due;
    longint line;
  } response_t;

  response_t schedule [CHANNELS][$];
  response_t batch [CHANNELS][$];
  bit b_driving [CHANNELS];
  bit b_spurious [CHANNELS];
  int b_driven_id [CHANNELS];
  int spurious_b_sent = 0;
  int spurious_b_offered_id = 0;
  int back_to_back_line_acks = 0;
  bit last_b_commit [CHANNELS];
  bit commit_hold [CHANNELS];
  longint commit_hold_cycle [CHANNELS];
  int commit_holds [CHANNELS];
  longint resume_cycle [CHANNELS];
  bit resume_writing [CHANNELS];
  longint resume_landed [CHANNELS];
  longint stop_since [CHANNELS];
  longint stop_pages [CHANNELS][$];
  longint stop_lines [CHANNELS][$];
  int b_burst [CHANNELS];
  int longest_b_burst = 0;
  longint last_b_line [CHANNELS];
  longint last_b_cycle [CHANNELS];
  int trace_port = -1;
  initial if (!$value$plusargs("trace_port=%d", trace_port)) trace_port = -1;

  // data writes of one port in AW order, and data writes of one port counted
  int order_watch_port = -1;
  longint order_seen[$];
  int early_watch_port = -1;
  int early_writes = 0;

  // commits whose own flag page is checked against the page table, in runs that remap no flag page
  bit check_flag_address;

  function automatic void check_flag_line(int p, longint address);
    tile_rec t;
    longint key;
    longint expected;
    if (model.order[p].size() == 0) return;
    t = model.tiles[model.order[p][0]];
    key = table_key(model.asid[p], t.flag_line >> (PAGE_OFFSET_W - 6));
    if (!model.page_table.exists(key)) return;
    expected = (model.page_table[key].ppn << (PAGE_OFFSET_W - 6)) | (t.flag_line & 63);
    if ((address >> 6) != expected)
      fail($sformatf("port %0d: commit of tile %0d written at %h, but its flag %h translates to line %h",
                     p, t.seq, address, (t.flag_line << 6) | (t.flag_lane * 8), expected << 6));
  endfunction

  function automatic longint virtual_line(longint physical_line);
    longint ppn = physical_line >> (PAGE_OFFSET_W - 6);
    if (!model.owner.exists(ppn)) return -1;
    return (model.owner[ppn].vpn << (PAGE_OFFSET_W - 6)) | (physical_line & 63);
  endfunction

  // commit responses held until one is let through, whose handshake can release the stream
  bit commit_gate [CHANNELS];
  bit commit_pass [CHANNELS];
  int release_after_commit [CHANNELS];

  function automatic int pick_response(int p);
    int pick = -1;
    int eligible = 0;
    for (int k = 0; k < schedule[p].size(); k++) begin
      if (commit_gate[p] && !commit_pass[p] && model.flight[p][schedule[p][k].id].commit) continue;
      if (schedule[p][k].due <= cycle + 1) begin
        eligible++;
        if (round_trip_min[p] == round_trip_max[p]) begin
          if (pick < 0 || schedule[p][k].due < schedule[p][pick].due) pick = k;
        end else if (random_below(eligible) == 0) begin
          pick = k;
        end
      end
    end
    return pick;
  endfunction

  task automatic fabric_step(int p);
    flight_t f;
    response_t r;
    int id;
    int pick;
    int eligible;
    longint oldest;
    bit next_awready;
    if (!rst_n) begin
      axi_awready[p] <= 1'b0;
      axi_wready[p] <= 1'b0;
      axi_bvalid[p] <= 1'b0;
      schedule[p].delete();
      batch[p].delete();
      b_driving[p] = 0;
      return;
    end

    // handshakes that completed at this edge
    if (trace_port == p) begin
      if (axi_awvalid[p] && axi_awready[p]) $display("trace %0d: port %0d AW id %0d addr %h", cycle, p, axi_awid[p], axi_awaddr[p]);
      if (axi_wvalid[p] && axi_wready[p]) $display("trace %0d: port %0d W strb %h", cycle, p, axi_wstrb[p]);
      if (axi_bvalid[p] && axi_bready[p]) $display("trace %0d: port %0d B id %0d resp %0d%s", cycle, p, axi_bid[p], axi_bresp[p],
                                                   b_spurious[p] ? " with no write in flight" : "");
    end
    if (axi_awvalid[p] && axi_awready[p]) begin
      if (axi_awid[p] == COMMIT_ID && commit_hold[p])
        fail($sformatf("port %0d: commit write issued again after its error response at cycle %0d, before the channel was resumed",
                       p, commit_hold_cycle[p]));
      if (axi_awid[p] == COMMIT_ID && check_flag_address) check_flag_line(p, longint'(axi_awaddr[p]));
      model.aw_event(p, int'(axi_awid[p]), axi_awaddr[p], axi_awlen[p], axi_awsize[p], axi_awburst[p]);
      if (axi_awid[p] != COMMIT_ID && p == order_watch_port) order_seen.push_back(virtual_line(longint'(axi_awaddr[p]) >> 6));
      if (axi_awid[p] != COMMIT_ID && p == early_watch_port) early_writes++;
    end
    if (axi_wvalid[p] && axi_wready[p]) model.w_event(p, axi_wdata[p], axi_wstrb[p], axi_wlast[p]);
    while (model.paired_now[p].size() > 0) begin
      id = model.paired_now[p].pop_front();
      f = model.flight[p][id];
      r.id = id;
      r.line = f.line;
      r.due = max2(f.aw_cycle + round_trip_min[p] + random_below(round_trip_max[p] - round_trip_min[p] + 1), f.w_cycle + 1);
      if (f.commit) r.due += commit_delay[p];
      if (id == slow_id[p]) r.due = f.aw_cycle + slow_round_trip;
      schedule[p].push_back(r);
    end
    if (b_driving[p] && axi_bvalid[p] && axi_bready[p]) begin
      if (!b_spurious[p]) begin
        f = model.flight[p][b_driven_id[p]];
        if (last_b_cycle[p] == cycle - 1 && last_b_line[p] == f.line && !f.commit && !last_b_commit[p]) begin
          back_to_back_line_acks++;
          fail($sformatf("port %0d: responses for line %h in consecutive cycles, so two data writes of one line were in flight together",
                         p, f.line << 6));
        end
        b_burst[p] = (last_b_cycle[p] == cycle - 1) ? b_burst[p] + 1 : 1;
        if (b_burst[p] > longest_b_burst) longest_b_burst = b_burst[p];
        last_b_cycle[p] = cycle;
        last_b_line[p] = f.line;
        last_b_commit[p] = f.commit;
        if (f.resp != RESP_OKAY) begin
          stop_lines[p].push_back(f.va_line);
          if (stop_since[p] < 0) stop_since[p] = cycle;

          // a commit error during a resume is covered by that resume, so only later errors are held
          if (f.commit && cycle > resume_cycle[p] + round_trip_max[p] + commit_delay[p] + 600) begin
            commit_hold[p] = 1;
            commit_hold_cycle[p] = cycle;
            commit_holds[p]++;
          end
        end
        if (f.commit && f.resp == RESP_OKAY) commit_answered(p, f);
        if (f.commit && commit_pass[p]) begin
          commit_pass[p] = 0;
          if (release_after_commit[p] >= 0) stream_release_at[p] = cycle + release_after_commit[p];
          release_after_commit[p] = -1;
        end
        model.b_event(p, b_driven_id[p]);
      end
      b_driving[p] = 0;
    end

    next_awready = chance(aw_ready_pct[p]);

    // next response; a batch holds responses back until eighteen are due, then returns them in consecutive cycles
    if (!b_driving[p]) begin
      pick = -1;
      if (batch_responses[p]) begin
        if (batch[p].size() == 0) begin
          eligible = 0;
          oldest = cycle;
          foreach (schedule[p][k]) begin
            if (schedule[p][k].due <= cycle + 1) eligible++;
            if (schedule[p][k].due < oldest) oldest = schedule[p][k].due;
          end
          if (eligible >= 18 || (eligible > 0 && oldest + 100 <= cycle)) begin
            for (int k = schedule[p].size() - 1; k >= 0; k--) begin
              if (schedule[p][k].due <= cycle + 1) begin
                batch[p].insert(random_below(batch[p].size() + 1), schedule[p][k]);
                schedule[p].delete(k);
              end
            end
          end
        end
        if (batch[p].size() > 0) begin
          r = batch[p].pop_front();
          pick = 0;
        end
      end else begin
        pick = pick_response(p);
        if (pick >= 0) begin
          r = schedule[p][pick];
          schedule[p].delete(pick);
        end
      end
      if (pick >= 0) begin
        axi_bvalid[p] <= 1'b1;
        axi_bid[p] <= 7'(r.id);
        axi_bresp[p] <= model.flight[p][r.id].resp;
        b_driving[p] = 1;
        b_spurious[p] = 0;
        b_driven_id[p] = r.id;
      end else if (!next_awready && spurious_pct > 0 &&
                   (chance(spurious_pct) || (axi_awvalid[p] === 1'b1 && axi_awready[p] !== 1'b1 && chance(10 * spurious_pct)))) begin
        // most of them name the ID of the AW request that is waiting for awready
        id = random_below(TRACKER_ENTRIES + 1);
        if (id == TRACKER_ENTRIES) id = int'(COMMIT_ID);
        if (axi_awvalid[p] === 1'b1 && axi_awready[p] !== 1'b1 && chance(75)) begin
          id = int'(axi_awid[p]);
          if (!model.flight[p][id].valid) spurious_b_offered_id++;
        end
        if (!model.flight[p][id].valid) begin
          axi_bvalid[p] <= 1'b1;
          axi_bid[p] <= 7'(id);
          axi_bresp[p] <= RESP_OKAY;
          b_driving[p] = 1;
          b_spurious[p] = 1;
          spurious_b_sent++;
        end else begin
          axi_bvalid[p] <= 1'b0;
        end
      end else begin
        axi_bvalid[p] <= 1'b0;
      end
    end

    axi_awready[p] <= next_awready;
    axi_wready[p] <= chance(w_ready_pct[p]);
  endtask

  always @(posedge clk) begin
    if (model != null) for (int p = 0; p < CHANNELS; p++) fabric_step(p);
  end

  // IOMMU model
  typedef struct {
    int tag;
    bit fault;
    longint ppn;
    longint due;
    longint key;
    int channel;
    longint taken;
  } translation_t;

  translation_t iommu_pending[$];
  bit iommu_driving;
  bit iommu_spurious;
  int iommu_driven_tag;
  int spurious_iommu_sent = 0;
  int iommu_requests_taken = 0;

  // the answer for one page is held until a given cycle
  longint iommu_hold_key = -1;
  longint iommu_release_cycle = 0;
  int iommu_slow_latency = 0;
  longint fault_cycle [CHANNELS];
  longint fault_accepted [CHANNELS];
  int faults_answered [CHANNELS];
  bit fault_armed [CHANNELS];
  longint blocked_page [longint];
  int blocked_channel [longint];

  // answers for these pages, by table key, held until the cycle given
  longint held_answer [longint];

  // early answers: a request that waits for iommu_req_ready has its tag answered before its
  // handshake, in six ways taken in turn, and is then taken and answered properly. Kind k is a
  // fault (even k) or a wrong page (odd k), taken EARLY_GAP cycles before the request (k / 2 = 0),
  // one cycle before it (1) or in the same cycle (2).
  localparam int EARLY_KINDS = 6;
  localparam int EARLY_GAP = 20;
  typedef enum {EARLY_NONE, EARLY_OFFER, EARLY_OFFERED, EARLY_HOLD, EARLY_ACCEPT} early_step_t;

  bit early_answers;
  bit iommu_early;
  early_step_t early_step;
  int early_kind;
  int early_next;
  int early_tag;
  longint early_response_cycle;
  longint early_request_cycle;
  longint early_wrong_ppn;
  int early_on_time [EARLY_KINDS];

  function automatic string early_name(int kind);
    string what = (kind % 2 == 0) ? "fault" : "wrong page";
    case (kind / 2)
      0: return $sformatf("%s taken %0d or more cycles before the request", what, EARLY_GAP);
      1: return $sformatf("%s taken one cycle before the request", what);
      default: return $sformatf("%s taken in the cycle of the request", what);
    endcase
  endfunction

  function automatic int channel_of_asid(int asid);
    for (int c = 0; c < CHANNELS; c++) if (model.asid[c] == asid) return c;
    return -1;
  endfunction

  function automatic bit page_outstanding(longint key);
    foreach (iommu_pending[k]) if (iommu_pending[k].key == key) return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    translation_t t;
    int pick;
    int eligible;
    bit next_ready;
    bit used [4];
    if (model == null) begin
    end else if (!rst_n) begin
      iommu_req_ready <= 1'b0;
      iommu_resp_valid <= 1'b0;
      iommu_pending.delete();
      iommu_driving = 0;
      early_step = EARLY_NONE;
      blocked_page.delete();
      blocked_channel.delete();
    end else begin
      if (iommu_req_valid && iommu_req_ready) begin
        foreach (iommu_pending[k])
          if (iommu_pending[k].tag == int'(iommu_req_tag)) fail($sformatf("IOMMU request with tag %0d, which is still outstanding", iommu_req_tag));
        if (iommu_pending.size() >= 4) fail("more than four IOMMU requests outstanding");
        if (int'(iommu_req_asid) != 0 && channel_of_asid(int'(iommu_req_asid)) < 0)
          fail($sformatf("IOMMU request with address space %h, which no channel has", iommu_req_asid));
        t.key = table_key(int'(iommu_req_asid), longint'(iommu_req_vpn));
        if (blocked_page.exists(t.key))
          fail($sformatf("IOMMU request for page %h of channel %0d, which faulted at cycle %0d and has not been resumed since",
                         longint'(iommu_req_vpn) << PAGE_OFFSET_W, blocked_channel[t.key], blocked_page[t.key]));
        if (!model.page_table.exists(t.key))
          fail($sformatf("IOMMU request for page %h of address space %h, which no walk or flag of the bench touches",
                         longint'(iommu_req_vpn) << PAGE_OFFSET_W, iommu_req_asid));
        t.tag = int'(iommu_req_tag);
        model.iommu_lookup(int'(iommu_req_asid), longint'(iommu_req_vpn), t.fault, t.ppn);
        t.key = table_key(int'(iommu_req_asid), longint'(iommu_req_vpn));
        t.channel = channel_of_asid(int'(iommu_req_asid));
        t.due = cycle + iommu_latency_min + random_below(iommu_latency_max - iommu_latency_min + 1);
        if (iommu_slow_latency > 0) t.due = cycle + iommu_slow_latency;
        t.taken = cycle;
        iommu_pending.push_back(t);
        iommu_requests_taken++;
        if (early_step != EARLY_NONE) begin
          if (t.tag != early_tag) fail($sformatf("IOMMU request with tag %0d taken while tag %0d was waiting", t.tag, early_tag));
          early_request_cycle = cycle;
        end
      end

      // an early answer is no answer, so it leaves iommu_pending alone, also when its request was taken at this edge
      if (iommu_driving && iommu_resp_valid && iommu_resp_ready) begin
        if (iommu_early) begin
          early_response_cycle = cycle;
          if (trace_port >= 0)
            $display("trace %0d: IOMMU early answer for tag %0d, %s", cycle, early_tag, early_name(early_kind));
        end else if (!iommu_spurious) begin
          for (int k = 0; k < iommu_pending.size(); k++) begin
            if (iommu_pending[k].tag == iommu_driven_tag) begin
              if (trace_port >= 0 && iommu_pending[k].channel == trace_port)
                $display("trace %0d: IOMMU answers page %h for channel %0d%s", cycle, iommu_pending[k].key & ((64'd1 << VPN_W) - 1),
                         iommu_pending[k].channel, iommu_pending[k].fault ? " with a fault" : "");
              if (iommu_pending[k].fault && iommu_pending[k].channel >= 0) begin
                // a fault answered before a resume has run its course is covered by that resume
                if (!resume_writing[iommu_pending[k].channel] &&
                    cycle > resume_landed[iommu_pending[k].channel] + round_trip_max[iommu_pending[k].channel]
                            + commit_delay[iommu_pending[k].channel] + 160) begin
                  blocked_page[iommu_pending[k].key] = cycle;
                  blocked_channel[iommu_pending[k].key] = iommu_pending[k].channel;
                end
                stop_pages[iommu_pending[k].channel].push_back(iommu_pending[k].key & ((64'd1 << VPN_W) - 1));
                if (stop_since[iommu_pending[k].channel] < 0) stop_since[iommu_pending[k].channel] = cycle;
                fault_cycle[iommu_pending[k].channel] = cycle;
                if (fault_armed[iommu_pending[k].channel])
                  fault_accepted[iommu_pending[k].channel] = stream_accepted[iommu_pending[k].channel];
                fault_armed[iommu_pending[k].channel] = 0;
                faults_answered[iommu_pending[k].channel]++;
              end
              iommu_pending.delete(k);
              break;
            end
          end
        end
        iommu_driving = 0;
      end
      next_ready = chance(iommu_ready_pct);
      if (early_answers) next_ready = 0;
      case (early_step)
        EARLY_NONE: begin
          if (early_answers && iommu_req_valid === 1'b1 && iommu_req_ready !== 1'b1) begin
            early_kind = early_next;
            early_next = (early_next + 1) % EARLY_KINDS;
            early_tag = int'(iommu_req_tag);
            early_step = EARLY_OFFER;
          end
        end
        EARLY_OFFERED: begin
          if (early_response_cycle == cycle) begin
            if (early_kind / 2 == 0) begin
              early_step = EARLY_HOLD;
            end else if (early_kind / 2 == 1) begin
              next_ready = 1;
              early_step = EARLY_ACCEPT;
            end else begin
              if (early_request_cycle == cycle) early_on_time[early_kind]++;
              else fail($sformatf("IOMMU early answer for tag %0d taken, but its request was not taken in the same cycle", early_tag));
              early_step = EARLY_NONE;
            end
          end else if (early_kind / 2 == 2) begin
            // iommu_resp_ready fell, and the request has now been taken: the answer is withdrawn
            fail($sformatf("IOMMU early answer for tag %0d not taken in the cycle of its request", early_tag));
            iommu_resp_valid <= 1'b0;
            iommu_driving = 0;
            early_step = EARLY_NONE;
          end
        end
        EARLY_HOLD: begin
          if (cycle >= early_response_cycle + EARLY_GAP) begin
            next_ready = 1;
            early_step = EARLY_ACCEPT;
          end
        end
        EARLY_ACCEPT: begin
          if (early_request_cycle == cycle) begin
            if ((early_kind / 2 == 0 && cycle - early_response_cycle >= EARLY_GAP) ||
                (early_kind / 2 == 1 && cycle - early_response_cycle == 1))
              early_on_time[early_kind]++;
            early_step = EARLY_NONE;
          end else begin
            next_ready = 1;
          end
        end
        default: begin
        end
      endcase

      // the answer in the cycle of the request goes out only after an idle cycle with iommu_resp_ready high,
      // so that it is taken at the next edge
      if (!iommu_driving && early_step == EARLY_OFFER) begin
        if (early_kind / 2 < 2 || (iommu_resp_valid !== 1'b1 && iommu_resp_ready === 1'b1)) begin
          iommu_resp_valid <= 1'b1;
          iommu_resp_tag <= 2'(early_tag);
          iommu_resp_ppn <= (early_kind % 2 == 0) ? 36'hF_DEAD_BEEF : 36'(early_wrong_ppn);
          iommu_resp_fault <= (early_kind % 2 == 0);
          iommu_driving = 1;
          iommu_spurious = 0;
          iommu_early = 1;
          if (early_kind / 2 == 2) next_ready = 1;
          early_step = EARLY_OFFERED;
        end else begin
          iommu_resp_valid <= 1'b0;
        end
      end else if (!iommu_driving) begin
        pick = -1;
        eligible = 0;
        for (int k = 0; k < iommu_pending.size(); k++) begin
          if (iommu_pending[k].due <= cycle + 1 && (iommu_pending[k].key != iommu_hold_key || cycle >= iommu_release_cycle) &&
              !(held_answer.exists(iommu_pending[k].key) && cycle < held_answer[iommu_pending[k].key])) begin
            eligible++;
            if (iommu_latency_min == iommu_latency_max) begin
              if (pick < 0) pick = k;
            end else if (random_below(eligible) == 0) pick = k;
          end
        end
        if (pick >= 0) begin
          iommu_resp_valid <= 1'b1;
          iommu_resp_tag <= 2'(iommu_pending[pick].tag);
          iommu_resp_ppn <= iommu_pending[pick].fault ? 36'hF_DEAD_BEEF : 36'(iommu_pending[pick].ppn);
          iommu_resp_fault <= iommu_pending[pick].fault;
          iommu_driving = 1;
          iommu_spurious = 0;
          iommu_early = 0;
          iommu_driven_tag = iommu_pending[pick].tag;
        end else if (!next_ready && spurious_pct > 0 && iommu_pending.size() < 4 && chance(spurious_pct)) begin
          used = '{default: 0};
          foreach (iommu_pending[k]) used[iommu_pending[k].tag] = 1;
          pick = random_below(4);
          while (used[pick]) pick = (pick + 1) % 4;
          iommu_resp_valid <= 1'b1;
          iommu_resp_tag <= 2'(pick);
          iommu_resp_ppn <= 36'hF_0BAD_0BAD;
          iommu_resp_fault <= 1'b0;
          iommu_driving = 1;
          iommu_spurious = 1;
          iommu_early = 0;
          spurious_iommu_sent++;
        end else begin
          iommu_resp_valid <= 1'b0;
        end
      end
      iommu_req_ready <= next_ready;
    end
  end

  // a commit answered after a flush that came while it was in flight, with the channel's next tile
  // waiting for its slot; a FLUSH frame reaches the channels about 17 cycles after it enters the ring
  localparam int FLUSH_REACH = 30;
  longint flush_entered = -1;
  int flush_slot_reuses [CHANNELS];

  function automatic void commit_answered(int p, flight_t f);
    if (flush_entered > f.aw_cycle && flush_entered + FLUSH_REACH <= cycle && model.order[p].size() > TILE_SLOTS)
      flush_slot_reuses[p]++;
  endfunction

  // what was outstanding when a FLUSH write entered the ring must be answered before the flush completes
  typedef struct {
    int port;
    int id;
    longint aw_cycle;
  } watched_write_t;

  typedef struct {
    int tag;
    longint taken;
  } watched_request_t;

  watched_write_t flush_watch_writes[$];
  watched_request_t flush_watch_requests[$];
  int flush_watched_commits [CHANNELS];
  int flush_watched_data [CHANNELS];
  int flush_watched_requests = 0;

  function automatic void flush_sent();
    watched_write_t w;
    watched_request_t r;
    flush_entered = cycle;
    for (int p = 0; p < CHANNELS; p++) begin
      for (int id = 0; id < 128; id++) begin
        if (!model.flight[p][id].valid) continue;
        w.port = p;
        w.id = id;
        w.aw_cycle = model.flight[p][id].aw_cycle;
        flush_watch_writes.push_back(w);
        if (id == int'(COMMIT_ID)) flush_watched_commits[p]++;
        else flush_watched_data[p]++;
      end
    end
    foreach (iommu_pending[k]) begin
      r.tag = iommu_pending[k].tag;
      r.taken = iommu_pending[k].taken;
      flush_watch_requests.push_back(r);
      flush_watched_requests++;
    end
  endfunction

  function automatic void flush_seen_complete();
    foreach (flush_watch_writes[k]) begin
      watched_write_t w = flush_watch_writes[k];
      if (model.flight[w.port][w.id].valid && model.flight[w.port][w.id].aw_cycle == w.aw_cycle)
        fail($sformatf("port %0d: FLUSH_STATUS shows the flush complete while write id %0d, issued at cycle %0d before the FLUSH write, has no response",
                       w.port, w.id, w.aw_cycle));
    end
    foreach (flush_watch_requests[k]) begin
      foreach (iommu_pending[j])
        if (iommu_pending[j].tag == flush_watch_requests[k].tag && iommu_pending[j].taken == flush_watch_requests[k].taken)
          fail($sformatf("FLUSH_STATUS shows the flush complete while IOMMU request tag %0d, taken at cycle %0d before the FLUSH write, is unanswered",
                         flush_watch_requests[k].tag, flush_watch_requests[k].taken));
    end
    flush_watch_writes.delete();
    flush_watch_requests.delete();
  endfunction

  // register ring driver
  typedef struct {
    int id;
    bit write;
    int hop;
    int address;
    logic [31:0] data;
    longint sent;
    int tries;
    bit acked;
  } ring_op_t;

  ring_op_t ring_pending[$];
  ring_op_t ring_flight[$];
  logic [31:0] ring_result[int];
  int ring_next_id = 0;
  int ring_resends = 0;
  int ring_refusals = 0;
  bit trace_ring = 0;
  initial trace_ring = $test$plusargs("trace_ring");

  // a read of IDENT that enters one edge before the ring reset ends, and may be dropped
  bit probe_request = 0;
  bit probe_active = 0;
  bit probe_carried = 0;
  longint probe_sent = -1;
  longint ring_release_cycle = -1;

  // the ring cycle in which the last COMMAND write reaches its node, and the clk cycle then
  longint command_node_cycle = -1;
  longint command_node_clk = -1;

  // ring cycles of a core reset, and the core writes that reached their node within it
  longint core_reset_ring_from = -1;
  longint core_reset_ring_to = -1;
  int writes_in_core_reset = 0;

  function automatic bit core_register(ring_op_t op);
    return op.write && !op.acked && ((op.hop == 0 && op.address == REG_FLUSH) ||
                        (op.hop >= 1 && op.hop <= CHANNELS && (op.address == REG_ASID || op.address == REG_COMMAND)));
  endfunction

  function automatic logic [RING_W-1:0] ring_frame(ring_op_t op);
    return {op.acked, op.write, 3'(op.hop), 8'(op.address), op.data};
  endfunction

  always @(posedge ring_clk) begin
    ring_op_t op;
    logic [RING_W-1:0] frame;
    if (model == null) begin
    end else if (!ring_rst_n) begin
      if (trace_ring) $display("trace ring %0d: reset, %0d frames in the ring", ring_cycle, ring_flight.size());
      ring_in_valid <= 1'b0;
      probe_active = 0;
      while (ring_flight.size() > 0) ring_pending.push_front(ring_flight.pop_back());
    end else begin
      if (ring_high_edges == 0) ring_release_cycle = ring_cycle;

      if (ring_cycle == command_node_cycle) command_node_clk = cycle;

      // returned frames
      if (ring_out_valid === 1'b1 && probe_active && ring_cycle - probe_sent == RING_NODE_CYCLES + 1) begin
        frame = ring_out_data;
        if (trace_ring) $display("trace ring %0d: out %h (probe)", ring_cycle, frame);
        probe_active = 0;
        probe_carried = 1;
        if (frame !== {1'b1, 1'b0, 3'd0, 8'(REG_IDENT), IDENT_VALUE})
          fail($sformatf("ring frame sent before the ring reset ended came back altered: %h", frame));
      end else if (ring_out_valid === 1'b1) begin
        frame = ring_out_data;
        if (trace_ring) $display("trace ring %0d: out %h", ring_cycle, frame);
        if (ring_flight.size() == 0) begin
          fail($sformatf("ring frame %h returned with none in the ring", frame));
        end else begin
          op = ring_flight.pop_front();
          if (ring_cycle - op.sent != RING_NODE_CYCLES + 1)
            fail($sformatf("ring frame returned %0d cycles after it entered, expected %0d",
                           ring_cycle - op.sent - 1, RING_NODE_CYCLES));
          if (frame[RING_WRITE_BIT] !== op.write || frame[RING_ADDR_LSB +: 8] !== 8'(op.address))
            fail($sformatf("ring frame came back altered: sent %h, returned %h", ring_frame(op), frame));
          // two ring cycles of margin for the core's reset level to cross
          if (core_register(op) && core_reset_ring_from >= 0 && op.sent + 1 + op.hop >= core_reset_ring_from + 3 &&
              (core_reset_ring_to < 0 || op.sent + 2 + op.hop <= core_reset_ring_to)) begin
            writes_in_core_reset++;
            if (frame[RING_ACK_BIT] === 1'b1)
              fail($sformatf("ring write %h reached its node in ring cycle %0d, while the core was in reset (ring cycles %0d to %0d), and was acknowledged",
                             ring_frame(op), op.sent + 1 + op.hop, core_reset_ring_from, core_reset_ring_to));
          end
          if (op.acked) begin
            // a frame that entered with ack set passes every node unchanged
            if (frame !== ring_frame(op))
              fail($sformatf("ring frame sent with ack 1 came back changed: sent %h, returned %h", ring_frame(op), frame));
            ring_result[op.id] = frame[31:0];
          end else if (frame[RING_ACK_BIT] === 1'b1) begin
            if (op.hop > CHANNELS) fail($sformatf("ring frame with hop %0d, past the last node, was acknowledged: %h", op.hop, frame));
            if (frame[RING_HOP_LSB +: 3] !== 3'd0) fail($sformatf("acknowledged ring frame with hop %0d", frame[RING_HOP_LSB +: 3]));
            if (op.write && frame[31:0] !== op.data) fail("ring write returned with its data changed");
            ring_result[op.id] = frame[31:0];
          end else begin
            // every node that does not carry a frame out passes it with hop reduced by one
            if (frame[RING_HOP_LSB +: 3] !== 3'(op.hop - RING_NODE_CYCLES) || frame[31:0] !== op.data)
              fail($sformatf("ring frame returned with ack 0: sent %h, returned %h, expected hop %0d and the data unchanged",
                             ring_frame(op), frame, (op.hop - RING_NODE_CYCLES) & 7));
            if (op.hop > CHANNELS) begin
              ring_result[op.id] = frame[31:0];
            end else if (!op.write) begin
              fail($sformatf("ring read of hop %0d address %h returned without ack", op.hop, op.address));
              ring_result[op.id] = frame[31:0];
            end else begin
              op.tries++;
              ring_resends++;
              ring_refusals++;
              if (op.tries > 4000) begin
                fail("ring write never acknowledged");
                ring_result[op.id] = frame[31:0];
              end else ring_pending.push_front(op);
            end
          end
        end
      end
      if (probe_active && ring_cycle - probe_sent >= RING_NODE_CYCLES + 1) probe_active = 0;
      if (ring_flight.size() > 0 && ring_cycle - ring_flight[0].sent >= RING_NODE_CYCLES + 1) begin
        op = ring_flight.pop_front();
        fail($sformatf("ring frame %h entered at ring cycle %0d and never came back", ring_frame(op), op.sent + 1));
        ring_pending.push_front(op);
      end

      // a frame entering before the third edge after the release is dropped, so only the probe goes then
      if (ring_high_edges == 0 && probe_request) begin
        probe_request = 0;
        probe_active = 1;
        probe_sent = ring_cycle;
        if (trace_ring) $display("trace ring %0d: in probe", ring_cycle);
        ring_in_valid <= 1'b1;
        ring_in_data <= {1'b0, 1'b0, 3'd0, 8'(REG_IDENT), 32'd0};
      end else if (ring_high_edges >= 1 && ring_pending.size() > 0) begin
        op = ring_pending.pop_front();
        op.sent = ring_cycle;
        if (op.write && op.hop == 0 && op.address == REG_FLUSH && op.data[0]) flush_sent();
        if (op.write && op.hop >= 1 && op.hop <= CHANNELS && op.address == REG_COMMAND) command_node_cycle = ring_cycle + 1 + op.hop;
        if (trace_ring) $display("trace ring %0d: in %h", ring_cycle, ring_frame(op));
        ring_flight.push_back(op);
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_frame(op);
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
  end

  task automatic ring_access(bit write, int hop, int address, logic [31:0] data, output logic [31:0] result,
                             input bit acked = 0);
    ring_op_t op;
    op.id = ring_next_id++;
    op.write = write;
    op.hop = hop;
    op.address = address;
    op.data = data;
    op.sent = 0;
    op.tries = 0;
    op.acked = acked;
    ring_pending.push_back(op);
    while (!ring_result.exists(op.id)) @(posedge ring_clk);
    result = ring_result[op.id];
    ring_result.delete(op.id);
  endtask

  // the frame goes ahead of every waiting one and reports the ring cycle in which it entered
  task automatic ring_read_first(int hop, int address, output logic [31:0] data, output longint entered);
    ring_op_t op;
    op.id = ring_next_id++;
    op.write = 1'b0;
    op.hop = hop;
    op.address = address;
    op.data = '0;
    op.sent = -1;
    op.tries = 0;
    op.acked = 0;
    ring_pending.push_front(op);
    entered = -1;
    while (!ring_result.exists(op.id)) begin
      @(posedge ring_clk);
      foreach (ring_flight[k]) if (ring_flight[k].id == op.id && entered < 0) entered = ring_flight[k].sent + 1;
    end
    data = ring_result[op.id];
    ring_result.delete(op.id);
  endtask

  task automatic ring_write(int hop, int address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, hop, address, data, ignored);
  endtask

  task automatic ring_read(int hop, int address, output logic [31:0] data);
    ring_access(1'b0, hop, address, '0, data);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // commit latency rule
  int timed_tile [CHANNELS];
  int commit_extension [CHANNELS];
  bit commit_skip [CHANNELS];
  bit commit_seen [CHANNELS];
  int commits_timed = 0;
  int worst_commit_latency = 0;
  longint disturb_cycle [CHANNELS];
  bit flush_active = 0;
  longint flush_end_cycle = -1;

  always @(posedge clk) begin
    tile_rec t;
    longint start;
    longint latency;
    longint flag_key;
    bit contended;
    if (model != null && rst_n && core_high_edges >= 1) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (model.order[c].size() == 0) continue;
        t = model.tiles[model.order[c][0]];
        if (t.id != timed_tile[c]) begin
          timed_tile[c] = t.id;
          commit_extension[c] = 0;
          commit_skip[c] = 0;
          commit_seen[c] = 0;
        end
        if (!t.done || commit_seen[c]) continue;
        start = max2(max2(t.done_cycle, model.commit_ok_cycle[c]), t.last_beat_cycle);
        if (disturb_cycle[c] >= t.first_beat_cycle - 64 || flush_active || flush_end_cycle >= t.first_beat_cycle)
          commit_skip[c] = 1;
        if (axi_awvalid[c] === 1'b1 && axi_awid[c] === COMMIT_ID) begin
          commit_seen[c] = 1;
          latency = cycle - 1 - start - commit_extension[c];
          if (!commit_skip[c]) begin
            commits_timed++;
            if (latency > worst_commit_latency) worst_commit_latency = int'(latency);
            if (latency > COMMIT_BOUND)
              fail($sformatf("channel %0d: commit awvalid of tile %0d rose %0d uncontended cycles after its last acknowledgment, bound %0d",
                             c, t.seq, latency, COMMIT_BOUND));
          end
          continue;
        end
        flag_key = table_key(model.asid[c], t.flag_line >> (PAGE_OFFSET_W - 6));
        contended = (axi_awready[c] !== 1'b1) || (axi_awvalid[c] === 1'b1) || page_outstanding(flag_key);
        if (cycle - 1 > start && contended) commit_extension[c]++;
        latency = cycle - 1 - start - commit_extension[c];
        if (!commit_skip[c] && latency > COMMIT_BOUND) begin
          fail($sformatf("channel %0d: no commit awvalid for tile %0d within %0d uncontended cycles of its last acknowledgment",
                         c, t.seq, COMMIT_BOUND));
          commit_skip[c] = 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (model != null) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (axi_bvalid[c] && axi_bready[c] && axi_bresp[c] != RESP_OKAY && !b_spurious[c]) disturb_cycle[c] <= cycle;
        if (fault_cycle[c] == cycle) disturb_cycle[c] <= cycle;
      end
    end
  end

  // fault and error handling over the ring
  bit supervise [CHANNELS];
  int resumes [CHANNELS];
  int fault_stops [CHANNELS];
  int error_stops [CHANNELS];
  longint accepted_while_stopped [CHANNELS];
  longint stopped_from [CHANNELS][$];
  longint stopped_to [CHANNELS][$];
  longint stop_vas [CHANNELS][$];
  bit check_fill [CHANNELS];
  int stall_cycles [CHANNELS];
  int fills_while_stopped [CHANNELS];
  int commits_while_stopped [CHANNELS];

  // the first fault or error since the last resume names one of the events seen since then
  function automatic bit stop_candidate(int c, longint va_line);
    foreach (stop_lines[c][k]) if (stop_lines[c][k] == va_line) return 1;
    foreach (stop_pages[c][k]) if (stop_pages[c][k] == (va_line >> (PAGE_OFFSET_W - 6))) return 1;
    return 0;
  endfunction

  function automatic void start_resume(int c);
    longint keys[$];
    commit_hold[c] = 0;
    resume_cycle[c] = cycle;
    resume_writing[c] = 1;
    stop_lines[c].delete();
    stop_pages[c].delete();
    stop_since[c] = -1;
    foreach (blocked_channel[key]) if (blocked_channel[key] == c) keys.push_back(key);
    foreach (keys[k]) begin
      blocked_channel.delete(keys[k]);
      blocked_page.delete(keys[k]);
    end
  endfunction

  // a stopped channel takes beats until its buffer is full or it has no free tile slot
  always @(posedge clk) begin
    int position;
    int lines;
    if (model != null && rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (check_fill[c] && stop_since[c] >= 0 && cycle > stop_since[c] + 20 && stream_valid[c] && stream_ready[c] !== 1'b1)
          stall_cycles[c]++;
        else
          stall_cycles[c] = 0;
        if (stall_cycles[c] == 100) begin
          position = -1;
          foreach (model.order[c][k]) if (model.order[c][k] == stream_tiles[c][0]) position = k;
          lines = model.resident_lines(c);
          if (lines >= BUFFER_LINES - 2) fills_while_stopped[c]++;
          else if (position >= 0 && position < TILE_SLOTS)
            fail($sformatf("channel %0d: stopped since cycle %0d, refuses beats for 100 cycles with %0d of %0d buffer lines holding bytes and a free tile slot",
                           c, stop_since[c], lines, BUFFER_LINES));
        end
      end
    end
  end

  // a stopped channel whose beats hit the micro-TLB takes one in every cycle while its buffer has room
  longint rate_watch_from [CHANNELS];
  longint rate_watch_to [CHANNELS];
  int rate_watch_refusals [CHANNELS];

  always @(posedge clk) begin
    if (model != null && rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (stop_since[c] >= 0 && stream_valid[c] && stream_ready[c] !== 1'b1 &&
            stream_accepted[c] >= rate_watch_from[c] && stream_accepted[c] < rate_watch_to[c]) begin
          rate_watch_refusals[c]++;
          if (rate_watch_refusals[c] == 1)
            fail($sformatf("channel %0d: stopped by a fault since cycle %0d, refused beat %0d although its line hits the micro-TLB and %0d of %0d buffer lines hold bytes",
                           c, stop_since[c], stream_accepted[c], model.resident_lines(c), BUFFER_LINES));
        end
      end
    end
  end

  task automatic supervisor(int c);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    longint va;
    tile_rec oldest;
    forever begin
      wait_ring(6);
      if (!supervise[c] || !rst_n || !ring_rst_n) continue;
      ring_read(c + 1, REG_STATUS, status);
      if (trace_port == c && status[3:1] != 3'b000) $display("trace %0d: channel %0d STATUS %h", cycle, c, status);
      if (!(status[1] || status[2]) || status[3]) continue;
      ring_read(c + 1, REG_FAULT_VA_LOW, low);
      ring_read(c + 1, REG_FAULT_VA_HIGH, high);
      va = {high[15:0], low};
      if (low[5:0] != 6'd0) fail($sformatf("channel %0d: FAULT_VA_LOW bits 5 to 0 are not zero (%h)", c, low));
      if (!stop_candidate(c, va >> 6))
        fail($sformatf("channel %0d: FAULT_VA %h is no line that faulted or got an error since the last resume", c, va));
      stop_vas[c].push_back(va);
      if (status[1]) fault_stops[c]++;
      if (status[2]) error_stops[c]++;
      disturb_cycle[c] = cycle;
      stopped_from[c].push_back(cycle);
      repeat (resume_delay) @(posedge clk);
      accepted_while_stopped[c] = max2(accepted_while_stopped[c], stream_accepted[c] - fault_accepted[c]);
      model.fix_page(model.asid[c], va >> PAGE_OFFSET_W);

      // a stop that no commit error caused still lets the oldest tile write its commit once it is fully
      // acknowledged; the fabric may hold the commit's response, so its AW handshake is what counts
      if (model.order[c].size() > 0) begin
        oldest = model.tiles[model.order[c][0]];
        if (oldest.done && !oldest.commit_seen && !model.commit_failed[c] && !stop_candidate(c, oldest.flag_line) &&
            cycle - max2(oldest.done_cycle, model.commit_ok_cycle[c]) > 50)
          fail($sformatf("channel %0d: stopped channel did not write the commit of tile %0d, fully acknowledged since cycle %0d",
                         c, oldest.seq, max2(oldest.done_cycle, model.commit_ok_cycle[c])));
      end
      foreach (model.tiles[k])
        if (model.tiles[k].channel == c && model.tiles[k].committed && model.tiles[k].commit_cycle > stop_since[c])
          commits_while_stopped[c]++;
      start_resume(c);
      ring_write(c + 1, REG_COMMAND, 32'd1);
      resume_writing[c] = 0;
      resume_landed[c] = cycle;
      if (trace_port == c) $display("trace %0d: channel %0d resumed", cycle, c);
      disturb_cycle[c] = cycle;
      fault_armed[c] = 1;
      stopped_to[c].push_back(cycle);
      resumes[c]++;
      wait_ring(3 * RING_GAP);
    end
  endtask

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      fork
        supervisor(channel);
      join_none
    end
  end

  // address plan
  longint next_ppn;

  // physical pages are spread over all 36 bits, so every bit of a line's page number is used both ways
  function automatic longint fresh_ppn();
    longint ppn = ((next_ppn * 64'h9_E377_9B97) ^ 64'h5_A5A5_A5A5) & ((64'd1 << PPN_W) - 1);
    next_ppn++;
    return ppn;
  endfunction

  function automatic longint region(int c);
    return (longint'(c) + 1) << 40;
  endfunction

  function automatic longint flag_va(int c, int k);
    return region(c) + 64'h80_0000_0000 + longint'(k) * 8;
  endfunction

  function automatic int asid_of(int c);
    return 20'h100 + c * 20'h111;
  endfunction

  function automatic void map_pages(int c, longint va, longint bytes, int table_asid = -1);
    longint first = (va & VA_MASK) >> PAGE_OFFSET_W;
    longint last = ((va + bytes - 1) & VA_MASK) >> PAGE_OFFSET_W;
    longint vpn = first;
    forever begin
      model.map((table_asid < 0) ? model.asid[c] : table_asid, c, vpn, fresh_ppn());
      if (vpn == last) break;
      vpn = (vpn + 1) & ((64'd1 << VPN_W) - 1);
    end
  endfunction

  function automatic longint vpn_of(longint va);
    return (va & VA_MASK) >> PAGE_OFFSET_W;
  endfunction

  // shared tasks of the runs
  int asid_writes_left;

  task automatic set_asids(int values [CHANNELS]);
    logic [31:0] readback;
    for (int c = 0; c < CHANNELS; c++) model.asid[c] = values[c];
    asid_writes_left = CHANNELS;
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      automatic int value = values[c];
      fork
        begin
          ring_write(channel + 1, REG_ASID, 32'(value));
          asid_writes_left--;
        end
      join_none
    end
    while (asid_writes_left > 0) @(posedge ring_clk);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; ; k++) begin
        ring_read(c + 1, REG_ASID, readback);
        if (readback[19:0] == 20'(values[c])) break;
        if (k > 8) begin
          fail($sformatf("channel %0d: ASID reads %h after writing %h", c, readback, values[c]));
          break;
        end
        wait_ring(4);
      end
    end
  endtask

  task automatic default_asids();
    int values [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) values[c] = asid_of(c);
    set_asids(values);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit traffic_done();
    if (command_queue.size() != 0) return 0;
    for (int c = 0; c < CHANNELS; c++) if (stream_tiles[c].size() != 0) return 0;
    return model.quiet();
  endfunction

  task automatic wait_idle();
    while (!traffic_done()) @(posedge clk);
  endtask

  task automatic wait_flush(int completed);
    logic [31:0] status;
    for (int k = 0; ; k++) begin
      ring_read(0, REG_FLUSH_STATUS, status);
      if (status[0] == 1'b0 && int'(status[11:8]) == completed % 16) begin
        flush_seen_complete();
        break;
      end
      if (k > 2000) begin
        fail("FLUSH_STATUS never showed the flush complete");
        break;
      end
      wait_ring(2);
    end
    model.retire_remapped();
  endtask

  task automatic read_flush_count(output int completed);
    logic [31:0] status;
    ring_read(0, REG_FLUSH_STATUS, status);
    completed = int'(status[11:8]);
  endtask

  // registers after the traffic
  task automatic final_registers();
    logic [31:0] value;
    wait_ring(2 * RING_GAP);
    ring_read(0, REG_IDENT, value);
    rule(value === IDENT_VALUE, $sformatf("IDENT reads %h", value));
    ring_read(0, REG_QUEUE_STATUS, value);
    rule(value[5:0] === 6'd0, $sformatf("QUEUE_STATUS reads %0d descriptors after the traffic", value[5:0]));
    ring_read(0, REG_FLUSH_STATUS, value);
    rule(value[0] === 1'b0, "FLUSH_STATUS.busy set after the traffic");
    for (int c = 0; c < CHANNELS; c++) begin
      ring_read(c + 1, REG_STATUS, value);
      rule(value[0] === 1'b1 && value[3:1] === 3'b000 && value[10:8] === 3'd0,
           $sformatf("channel %0d: STATUS reads %h after the traffic, expected idle with no open tile", c, value));
      ring_read(c + 1, REG_TILES_COMMITTED, value);
      rule(value === 32'(model.commits_ok[c]),
           $sformatf("channel %0d: TILES_COMMITTED reads %0d, the fabric saw %0d commits acknowledged", c, value, model.commits_ok[c]));
      ring_read(c + 1, REG_WRITES_ISSUED, value);
      rule(value === 32'(model.writes_issued[c]),
           $sformatf("channel %0d: WRITES_ISSUED reads %0d, the fabric saw %0d data AW handshakes", c, value, model.writes_issued[c]));
    end
  endtask

  task automatic finish_run();
    wait_idle();
    wait_cycles(64);
    final_registers();
    model.final_check();
    $display("commits timed %0d, worst uncontended commit latency %0d cycles", commits_timed, worst_commit_latency);
    $display("writes issued while another write to their line was in flight: %0d", model.line_overlaps);
    $display("ring writes refused and sent again: %0d; ring frames sent before a ring reset ended and carried: %0d",
             ring_refusals, probe_carried);
    $display("FIGURE cycles %0d", cycle);
    $finish(0);
  endtask

  task automatic measure_rate(int window, output real pct);
    longint start [CHANNELS];
    longint lowest;
    for (int c = 0; c < CHANNELS; c++) start[c] = stream_accepted[c];
    wait_cycles(window);
    lowest = window;
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: %0d beats in %0d cycles", c, stream_accepted[c] - start[c], window);
      if (stream_accepted[c] - start[c] < lowest) lowest = stream_accepted[c] - start[c];
    end
    pct = 100.0 * real'(lowest) / real'(window);
  endtask

  // settings shared by every run
  task automatic defaults();
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 20;
      round_trip_max[c] = 40;
      commit_delay[c] = 0;
      slow_id[c] = -1;
      aw_ready_pct[c] = 100;
      w_ready_pct[c] = 100;
      batch_responses[c] = 0;
      stream_gap_pct[c] = 0;
      stream_hold[c] = 0;
      stream_pause_at[c] = -1;
      stream_beat[c] = 0;
      stream_serial[c] = 0;
      stream_accepted[c] = 0;
      timed_tile[c] = -1;
      disturb_cycle[c] = -1000;
      supervise[c] = 0;
      resumes[c] = 0;
      fault_stops[c] = 0;
      error_stops[c] = 0;
      fault_cycle[c] = -1;
      fault_accepted[c] = 0;
      faults_answered[c] = 0;
      fault_armed[c] = 1;
      b_burst[c] = 0;
      accepted_while_stopped[c] = 0;
      check_fill[c] = 0;
      stall_cycles[c] = 0;
      fills_while_stopped[c] = 0;
      commits_while_stopped[c] = 0;
      rate_watch_from[c] = -1;
      rate_watch_to[c] = -1;
      rate_watch_refusals[c] = 0;
      commit_gate[c] = 0;
      commit_pass[c] = 0;
      release_after_commit[c] = -1;
      stream_release_at[c] = 0;
      stop_since[c] = -1;
      last_b_commit[c] = 0;
      commit_hold[c] = 0;
      commit_holds[c] = 0;
      resume_cycle[c] = -100000;
      resume_writing[c] = 0;
      resume_landed[c] = -100000;
      flush_watched_commits[c] = 0;
      flush_watched_data[c] = 0;
      flush_slot_reuses[c] = 0;
      last_b_cycle[c] = -10;
      last_b_line[c] = -1;
      b_driving[c] = 0;
      stream_valid[c] = 1'b0;
      axi_awready[c] = 1'b0;
      axi_wready[c] = 1'b0;
      axi_bvalid[c] = 1'b0;
      axi_bid[c] = '0;
      axi_bresp[c] = '0;
      stream_data[c] = '0;
      stream_strb[c] = '0;
    end
    spurious_pct = 0;
    early_answers = 0;
    early_step = EARLY_NONE;
    early_next = 0;
    iommu_early = 0;
    for (int kind = 0; kind < EARLY_KINDS; kind++) early_on_time[kind] = 0;
    check_flag_address = 0;
    iommu_latency_min = 8;
    iommu_latency_max = 8;
    iommu_ready_pct = 100;
    command_gap_pct = 0;
    data_mode = 0;
    cycle_limit = 20000;
    resume_delay = 200;
    cmd_valid = 1'b0;
    cmd_data = '0;
    iommu_req_ready = 1'b0;
    iommu_resp_valid = 1'b0;
    iommu_resp_tag = '0;
    iommu_resp_ppn = '0;
    iommu_resp_fault = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    next_ppn = 64'h4_0000 + longint'(seed % 97) * 64'h100;
  endtask

  // sustained full-rate traffic at a round trip of TRACKER_DEPTH - 1
  realtime virus_from_ns = 0;
  realtime virus_to_ns = 0;

  // the workload's pages: 16 per channel, all in one set of the translation cache, which holds four
  function automatic longint workload_page(int c, int k);
    return region(c) + longint'(c) * 4096 + longint'(k) * CACHE_SETS * 4096;
  endfunction

  // flags in the last line of a page, which no beat writes
  function automatic longint workload_flag(int c, int k);
    return workload_page(c, k / 8) + 63 * 64 + (k % 8) * 8;
  endfunction

  task automatic run_workload();
    real pct;
    longint start;
    int requests;
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = TRACKER_DEPTH - 1;
      round_trip_max[c] = TRACKER_DEPTH - 1;
    end
    iommu_latency_min = 6;
    iommu_latency_max = 6;
    data_mode = 1;
    cycle_limit = 14000;
    wait_cycles(2);
    default_asids();
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 16; k++) map_pages(c, workload_page(c, k), 4096);

    // one tile of 5,040 whole lines per channel, each beat in the next of its 16 pages, which fill
    // the micro-TLB. No tile ends in the window, so no commit takes an AW slot from the buffer reads,
    // and a page that the micro-TLB lost would be asked for again, since the shared cache keeps only
    // four of them.
    for (int c = 0; c < CHANNELS; c++)
      send(c, make_descriptor(workload_page(c, 0), 64, 16, CACHE_SETS * 4096, 63, 64, 5, 0, workload_flag(c, 0)));
    while (stream_accepted[0] < 600 || stream_accepted[1] < 600 || stream_accepted[2] < 600 || stream_accepted[3] < 600)
      @(posedge clk);
    virus_from_ns = $realtime;
    requests = iommu_requests_taken;
    measure_rate(4096, pct);
    virus_to_ns = $realtime;
    requests = iommu_requests_taken - requests;
    $display("FIGURE line_rate_pct %0.2f", pct);
    $display("FIGURE virus_from_ns %0.3f", virus_from_ns);
    $display("FIGURE virus_to_ns %0.3f", virus_to_ns);
    rule(pct >= 99.5, $sformatf("line rate %0.2f%% at a round trip of %0d cycles with every line in the micro-TLB", pct, TRACKER_DEPTH - 1));
    rule(requests == 0, $sformatf("%0d IOMMU requests while each channel wrote 16 pages that its micro-TLB holds", requests));
    wait_idle();

    // lines that hit the micro-TLB go on at full rate while the next tile's flag page is translated
    iommu_slow_latency = 300;
    map_pages(0, flag_va(0, 0), 4096);
    send(0, make_descriptor(workload_page(0, 0), 64, 8, CACHE_SETS * 4096, 63, 64, 1, 0, workload_flag(0, 1)));
    send(0, make_descriptor(workload_page(0, 0), 64, 1, 0, 1, 0, 1, 0, flag_va(0, 0)));
    while (iommu_pending.size() == 0) @(posedge clk);
    start = stream_accepted[0];
    wait_cycles(200);
    $display("channel 0: %0d beats in 200 cycles while a flag translation was outstanding", stream_accepted[0] - start);
    rule(stream_accepted[0] - start == 200 && iommu_pending.size() > 0,
         $sformatf("channel 0: %0d beats in 200 cycles with every line translated, while the next tile's flag page was being translated",
                   stream_accepted[0] - start));
    iommu_slow_latency = 0;
    finish_run();
  endtask

  // tiles of one length on every channel, in the first eight pages of its region, which its micro-TLB
  // holds; each channel's rate is taken over whole tiles after the first few
  real tile_pct [CHANNELS];
  int rates_left;

  task automatic tile_rate(int tiles, int lines, int skip);
    longint base [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) base[c] = stream_accepted[c];
    rates_left = CHANNELS;
    for (int k = 0; k < tiles; k++)
      for (int c = 0; c < CHANNELS; c++)
        send(c, make_descriptor(region(c) + longint'(k % (512 / lines)) * lines * 64, lines * 64, 1, 0, 1, 0, 1, 0, flag_va(c, 100 + k)));
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      fork
        begin
          longint first;
          while (stream_accepted[channel] < base[channel] + skip * lines) @(posedge clk);
          first = cycle;
          while (stream_accepted[channel] < base[channel] + (tiles - skip) * lines) @(posedge clk);
          tile_pct[channel] = 100.0 * real'((tiles - 2 * skip) * lines) / real'(cycle - first);
          rates_left--;
        end
      join_none
    end
    while (rates_left > 0) @(posedge clk);
    wait_idle();
  endtask

  // commit-bound tiles at a round trip of 15 cycles, each channel within a point of L/(R + 6)
  task automatic short_tiles();
    localparam int COMMIT_GAP = 6;
    int round_trip = TRACKER_DEPTH - 1;
    int lengths [2] = '{11, 16};
    real predicted;

    // the long tiles of the first part are still streaming, and their beats would enter the count
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = round_trip;
      round_trip_max[c] = round_trip;
    end

    foreach (lengths[n]) begin
      tile_rate(48, lengths[n], 6);
      predicted = 100.0 * real'(lengths[n]) / real'(round_trip + COMMIT_GAP);
      for (int c = 0; c < CHANNELS; c++) begin
        $display("channel %0d: %0.2f%% with tiles of %0d lines at a round trip of %0d, predicted %0.2f%%",
                 c, tile_pct[c], lengths[n], round_trip, predicted);
        rule(tile_pct[c] >= predicted - 1.0 && tile_pct[c] <= predicted + 1.0,
             $sformatf("channel %0d: %0.2f%% with tiles of %0d lines, not within a point of one commit every %0d cycles (%0.2f%%)",
                       c, tile_pct[c], lengths[n], round_trip + COMMIT_GAP, predicted));
      end
    end
  endtask

  // One-row tiles of 10 lines on channel 0 at a round trip of 4 cycles, tile k at the start of page
  // k mod 8 of a region that the micro-TLB does not hold, and every flag in one line of a new page.
  // The misses keep the translation engine busy while up to four tiles are open, so the oldest tile's
  // flag must be translated before the younger tiles' flags for its commit to keep the bound.
  task automatic oldest_flag_first();
    localparam int LINES = 10;
    longint base = region(0) + 64'h10_0000;
    longint flag_base = flag_va(0, 512);
    int timed;

    wait_idle();
    round_trip_min[0] = 4;
    round_trip_max[0] = 4;
    iommu_latency_min = 4;
    iommu_latency_max = 4;
    map_pages(0, base, 8 * 4096);
    map_pages(0, flag_base, 4096);
    timed = commits_timed;
    for (int k = 0; k < 24; k++)
      send(0, make_descriptor(base + longint'(k % 8) * 4096, LINES * 64, 1, 0, 1, 0, 1, 0, flag_base + (k % 8) * 8));
    wait_idle();
    rule(commits_timed - timed == 24, $sformatf("channel 0: %0d of 24 commits timed against the bound", commits_timed - timed));
  endtask

  // Channel 2 at a round trip of 6 cycles and an IOMMU latency of 48. A first one-line tile leaves its
  // line's page and its flag's page in the micro-TLB. Then three one-line tiles: A with its flag on a
  // new page, B with its line and flag on those held pages, C with its line on a new page. While A's
  // flag page is requested, C's line waits in the lookahead queue and B's flag behind it; B's commit
  // has all it needs once A is committed, so its flag must be translated before C's line for the
  // commit to keep the bound.
  task automatic flag_before_lookahead();
    localparam int C = 2;
    longint base = region(C) + 64'h30_0000_0000;
    longint flag_base = region(C) + 64'h50_0000_0000;
    int timed;

    wait_idle();
    round_trip_min[C] = 6;
    round_trip_max[C] = 6;
    iommu_latency_min = 48;
    iommu_latency_max = 48;
    map_pages(C, base, 4096);
    map_pages(C, base + 64'h4_0000, 4096);
    map_pages(C, flag_base, 4096);
    map_pages(C, flag_base + 64'h4_0000, 4096);
    timed = commits_timed;
    send(C, make_descriptor(base, 64, 1, 0, 1, 0, 1, 0, flag_base));
    wait_idle();
    send(C, make_descriptor(base + 64'h40, 64, 1, 0, 1, 0, 1, 0, flag_base + 64'h4_0000));
    send(C, make_descriptor(base + 64'h80, 64, 1, 0, 1, 0, 1, 0, flag_base + 64'h8));
    send(C, make_descriptor(base + 64'h4_0000, 64, 1, 0, 1, 0, 1, 0, flag_base + 64'h10));
    wait_idle();
    rule(commits_timed - timed == 4, $sformatf("channel %0d: %0d of 4 commits timed against the bound", C, commits_timed - timed));
  endtask

  // round trip above the tracker depth
  task automatic run_deep();
    real pct;
    real predicted;
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 28;
      round_trip_max[c] = 28;
    end
    iommu_latency_min = 6;
    iommu_latency_max = 6;
    data_mode = 1;
    cycle_limit = 9000;
    wait_cycles(2);
    default_asids();
    for (int c = 0; c < CHANNELS; c++) begin
      map_pages(c, region(c), 8 * 4096);
      map_pages(c, flag_va(c, 0), 4096);
    end
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < CHANNELS; c++)
        send(c, make_descriptor(region(c), 64, 8, 4096, 64, 64, 1, 0, flag_va(c, k)));
    while (stream_accepted[0] < 300 || stream_accepted[1] < 300 || stream_accepted[2] < 300 || stream_accepted[3] < 300)
      @(posedge clk);
    measure_rate(2048, pct);
    $display("FIGURE deep_line_rate_pct %0.2f", pct);

    // TRACKER_ENTRIES IDs, each busy for the round trip and five cycles of the tracker's own stages
    predicted = 100.0 * real'(TRACKER_ENTRIES) / real'(round_trip_min[0] + 5);
    if (predicted > 100.0) predicted = 100.0;
    $display("predicted rate %0.2f%%, tolerance 1 point", predicted);
    rule(pct >= predicted - 1.0 && pct <= predicted + 1.0,
         $sformatf("line rate %0.2f%% at a round trip of %0d cycles, the specification predicts %0.2f%%", pct, round_trip_min[0], predicted));
    short_tiles();
    oldest_flag_first();
    flag_before_lookahead();
    finish_run();
  endtask

  // issue order from a channel that has been idle since reset. Eight whole lines take buffer lines 0
  // to 7 and issue in that order. Then 48 half lines take the head line 8, lines 0 to 7 and lines 9 to
  // 47, and all become eligible when the tile ends. Round-robin from line 7 then issues them by buffer
  // line from 8 upward and then from 0.
  task automatic issue_order(int c, longint base);
    localparam int FIRST = 8;
    localparam int SECOND = 48;
    int index [SECOND];
    int next;
    longint expected[$];
    int committed;
    committed = model.commits_ok[c];
    map_pages(c, base, 2 * 4096);
    send(c, make_descriptor(base, FIRST * 64, 1, 0, 1, 0, 1, 0, flag_va(c, 60)));
    while (model.commits_ok[c] == committed) @(posedge clk);
    wait_cycles(50);
    next = 0;
    for (int b = 0; b < SECOND; b++) begin
      if (b == 0) begin
        index[b] = FIRST;
      end else begin
        if (next == FIRST) next++;
        index[b] = next++;
      end
    end
    for (int offset = 1; offset <= BUFFER_LINES; offset++)
      for (int b = 0; b < SECOND; b++)
        if (index[b] == (FIRST - 1 + offset) % BUFFER_LINES) expected.push_back((base >> 6) + b);
    order_seen.delete();
    order_watch_port = c;
    send(c, make_descriptor(base + 2048, 64, SECOND, 64, 1, 0, 1, 0, flag_va(c, 61)), 4);
    foreach (expected[k]) expected[k] += 2048 / 64;
    while (model.commits_ok[c] <= committed + 1) @(posedge clk);
    order_watch_port = -1;
    for (int k = 0; k < SECOND; k++) begin
      if (k >= order_seen.size() || order_seen[k] != expected[k]) begin
        fail($sformatf("channel %0d: data write %0d of a tile whose %0d lines became eligible together went to line %h, expected %h in round-robin order",
                       c, k, SECOND, (k < order_seen.size()) ? order_seen[k] << 6 : -1, expected[k] << 6));
        break;
      end
    end
  endtask

  // lower half, an empty beat and the upper half of each line: the empty beat leaves the merge state
  // alone, so each line is full when its upper half merges and issues before the tile ends
  task automatic full_after_empty(int c, longint base);
    localparam int LINES = 40;
    int before_end;
    map_pages(c, base, 4096);
    early_writes = 0;
    early_watch_port = c;
    send(c, make_descriptor(base, 64, 3, 0, LINES, 64, 1, 0, flag_va(c, 62)), 6);
    while (descriptors_taken[c] == 0 || stream_tiles[c].size() > 0) @(posedge clk);
    before_end = early_writes;
    early_watch_port = -1;
    $display("channel %0d: %0d of %0d lines written around an empty beat were issued before the tile's last beat", c, before_end, LINES);
    rule(before_end >= LINES - 8, $sformatf("channel %0d: only %0d of %0d lines that an empty beat split were issued before the tile ended",
                                             c, before_end, LINES));
    wait_idle();
  endtask

  // partial lines, consecutive beats to one line, zero and short strides, address wrap
  task automatic run_partial();
    longint top;
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 10;
      round_trip_max[c] = 40;
    end
    aw_ready_pct[1] = 70;
    w_ready_pct[1] = 70;
    cycle_limit = 16000;
    wait_cycles(2);
    default_asids();
    for (int c = 0; c < CHANNELS; c++) map_pages(c, flag_va(c, 0), 4096);
    map_pages(0, region(0), 16 * 4096);
    map_pages(1, region(1), 96 * 1024);
    map_pages(2, region(2), 4096);
    top = VA_MASK + 1 - 192;
    map_pages(2, top, 192);
    map_pages(2, 0, 1024);
    map_pages(3, region(3), 24 * 1024);
    fork
      issue_order(3, region(3) + 64'h40_0000);
      full_after_empty(2, region(2) + 64'h40_0000);
    join

    // 48-byte rows at a 48-byte stride
    send(0, make_descriptor(region(0), 48, 64, 48, 1, 0, 1, 0, flag_va(0, 0)), 0, 1);
    send(0, make_descriptor(region(0) + 8192 + 16, 48, 40, 48, 2, 4096, 1, 0, flag_va(0, 1)), 0, 1);
    send(0, make_descriptor(region(0) + 20480, 64, 4, 0, 1, 0, 1, 0, flag_va(0, 2)));
    send(0, make_descriptor(region(0) + 24576, 128, 8, 32, 1, 0, 1, 0, flag_va(0, 3)));
    send(0, make_descriptor(region(0) + 28672, 48, 64, 48, 1, 0, 1, 0, flag_va(0, 4)), 0, 1);

    // random enables with one empty beat, 16-byte rows over three dimensions
    send(1, make_descriptor(region(1), 64, 64, 64, 1, 0, 1, 0, flag_va(1, 0)), 1);
    send(1, make_descriptor(region(1) + 4096, 16, 50, 80, 3, 8192, 2, 65536, flag_va(1, 1)));

    // a row across the top of the address space, and zero strides
    send(2, make_descriptor(top, 256, 2, 512, 1, 0, 1, 0, flag_va(2, 0)));
    send(2, make_descriptor(region(2), 32, 3, 0, 4, 16, 2, 0, flag_va(2, 1)));

    // 80-byte rows with random enables, 16-byte rows filling each line in four beats
    send(3, make_descriptor(region(3), 80, 30, 112, 2, 4096, 1, 0, flag_va(3, 0)), 1);
    send(3, make_descriptor(region(3) + 16384, 16, 64, 16, 1, 0, 1, 0, flag_va(3, 1)), 0, 1);
    wait_idle();
    wait_cycles(200);

    // lower halves of 112 lines, then their upper halves, which must merge into the open lines
    for (int c = 0; c < CHANNELS; c++) begin
      map_pages(c, region(c) + 64'h20_0000, 112 * 64);
      send(c, make_descriptor(region(c) + 64'h20_0000, 32, 112, 64, 2, 32, 1, 0, flag_va(c, 8)), 0, 1);
    end
    wait_idle();

    // a later tile's line waits for the earlier tile's write of that line, with the newer line
    // taking each buffer line from 1 to 20 or so
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 40;
      round_trip_max[c] = 40;
      map_pages(c, region(c) + 64'h30_0000, 3 * 4096);
    end
    for (int n = 1; n <= 20; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        send(c, make_descriptor(region(c) + 64'h30_0000, n * 64, 1, 0, 1, 0, 1, 0, flag_va(c, 24)));
        send(c, make_descriptor(region(c) + 64'h30_0000 + (n - 1) * 64, 64, 1, 0, 1, 0, 1, 0, flag_va(c, 25)));
      end
      wait_idle();
    end

    // lower halves of 100 lines and one whole line, then the upper halves: the partial lines are
    // neither full nor closed nor under pressure, so each takes its upper half and leaves as one write
    for (int c = 0; c < CHANNELS; c++)
      send(c, make_descriptor(region(c) + 64'h30_1000, 101 * 64, 1, 0, 2, 0, 1, 0, flag_va(c, 26)), 5, 2);
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 10;
      round_trip_max[c] = 40;
    end
    random_walks(6);
    finish_run();
  endtask

  // descriptors whose base, row length, counts and strides are drawn over their whole fields
  task automatic random_walks(int per_channel);
    descriptor_t d;
    beat_t beats[$];
    longint offset;
    longint vpn;
    for (int k = 0; k < per_channel; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        offset = (longint'(random_below(32'h4000_0000)) << 9) | longint'(random_below(512));
        d.base = 44'((region(c) + offset) >> 4);
        d.row_len_m1 = (k == 0) ? 9'(256 + random_below(256)) : 9'(random_below(32));
        d.count1_m1 = (k == 0) ? 8'd0 : 8'(1 + random_below(2));
        d.count2_m1 = 8'(random_below(2));
        d.count3_m1 = 8'd1;
        d.stride1 = 20'(random_word());
        d.stride2 = 20'(random_word());
        d.stride3 = 20'(random_word());
        d.flag_word = 45'(flag_va(c, 16 + k) >> 3);
        walk(d, beats);
        foreach (beats[b]) begin
          vpn = beats[b].line >> (PAGE_OFFSET_W - 6);
          if (!model.page_table.exists(table_key(model.asid[c], vpn))) model.map(model.asid[c], c, vpn, fresh_ppn());
        end
        send(c, d);
      end
    end
  endtask

  // bytes rewritten after their line was partly issued
  task automatic run_rewrite();
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 60;
      round_trip_max[c] = 120;
      aw_ready_pct[c] = 85;
      w_ready_pct[c] = 85;
    end
    cycle_limit = 8000;
    wait_cycles(2);
    default_asids();
    for (int c = 0; c < CHANNELS; c++) begin
      map_pages(c, flag_va(c, 0), 4096);
      map_pages(c, region(c), 32 * 1024);
    end

    // 150 half lines fill the buffer, then bytes 32-47 and whole lines follow
    send(0, make_descriptor(region(0), 64, 150, 128, 3, 0, 1, 0, flag_va(0, 0)), 2);
    send(0, make_descriptor(region(0), 64, 150, 128, 3, 0, 1, 0, flag_va(0, 1)), 2);
    send(1, make_descriptor(region(1), 64, 140, 192, 3, 0, 1, 0, flag_va(1, 0)), 2);

    // one line written 24 times, then four lines eight times each
    send(2, make_descriptor(region(2), 64, 1, 0, 24, 0, 1, 0, flag_va(2, 0)), 3);
    send(2, make_descriptor(region(2) + 64, 64, 4, 64, 8, 0, 1, 0, flag_va(2, 1)), 3);

    send(3, make_descriptor(region(3), 64, 256, 64, 1, 0, 1, 0, flag_va(3, 0)));
    send(3, make_descriptor(region(3), 32, 128, 64, 2, 32, 1, 0, flag_va(3, 1)));
    finish_run();
  endtask

  // lines shared by tiles, responses out of order and back to back, responses to nothing
  task automatic run_shared();
    batch_responses[0] = 1;
    batch_responses[1] = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 5;
      round_trip_max[c] = 80;
      aw_ready_pct[c] = 75;
      w_ready_pct[c] = 75;
    end
    stream_gap_pct[2] = 10;
    command_gap_pct = 20;
    spurious_pct = $test$plusargs("no_spurious") ? 0 : 3;
    iommu_latency_min = 4;
    iommu_latency_max = 40;
    iommu_ready_pct = 70;
    cycle_limit = 8000;
    wait_cycles(2);
    default_asids();
    for (int c = 0; c < CHANNELS; c++) begin
      map_pages(c, flag_va(c, 0), 4096);
      map_pages(c, region(c), 32 * 1024);
    end
    for (int k = 0; k < 2; k++) begin
      send(0, make_descriptor(region(0), 32, 64, 64, 1, 0, 1, 0, flag_va(0, 2 * k)));
      send(0, make_descriptor(region(0) + 32, 32, 64, 64, 1, 0, 1, 0, flag_va(0, 2 * k + 1)));
    end
    for (int k = 0; k < 6; k++)
      send(1, make_descriptor(region(1) + 16 * (k % 3), 16, 96, 48, 1, 0, 1, 0, flag_va(1, k)));

    // half lines that overflow the buffer, then the other halves of the same lines
    send(0, make_descriptor(region(0) + 8192, 64, 150, 128, 2, 0, 1, 0, flag_va(0, 4)), 4);
    send(1, make_descriptor(region(1) + 8192, 64, 150, 128, 2, 0, 1, 0, flag_va(1, 6)), 4);
    for (int k = 0; k < 2; k++)
      send(2, make_descriptor(region(2), 64, 256, 64, 1, 0, 1, 0, flag_va(2, k)));
    send(3, make_descriptor(region(3), 48, 128, 64, 1, 0, 1, 0, flag_va(3, 0)));
    send(3, make_descriptor(region(3) + 48, 16, 128, 64, 1, 0, 1, 0, flag_va(3, 1)));
    wait_idle();
    $display("longest run of responses in consecutive cycles: %0d; writes issued while another write to their line was in flight: %0d",
             longest_b_burst, model.line_overlaps);
    $display("responses to one line in consecutive cycles: %0d; responses without a request: %0d on the fabric (%0d naming a waiting AW request), %0d on the IOMMU link",
             back_to_back_line_acks, spurious_b_sent, spurious_b_offered_id, spurious_iommu_sent);
    rule(longest_b_burst >= 16, "the run gave no burst of 16 responses in consecutive cycles");
    rule(spurious_b_sent > 0 && spurious_b_offered_id > 0 && spurious_iommu_sent > 0,
         "the run sent no response without a request, or none naming a waiting AW request");
    iommu_early_phase();
    finish_run();
  endtask

  // error responses on data writes and commit writes, resumed over the ring
  task automatic run_errors();
    longint tile_b;
    longint last_line;
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 20;
      round_trip_max[c] = 60;
      supervise[c] = 1;
    end
    check_fill[0] = 1;
    check_fill[1] = 1;
    check_fill[3] = 1;
    resume_delay = 150;
    cycle_limit = 40000;
    wait_cycles(2);
    default_asids();
    for (int c = 0; c < CHANNELS; c++) begin
      map_pages(c, flag_va(c, 0), 4096);
      map_pages(c, region(c), 128 * 1024);
    end

    // data errors by address and by count
    model.add_rule(0, 0, 2'b10, 1, (region(0) >> 6) + 40);
    model.add_rule(0, 0, 2'b11, 1, -1, -1, '0, 200);
    model.add_rule(0, 0, 2'b01, 1, -1, -1, '0, 300);
    for (int k = 0; k < 3; k++) send(0, make_descriptor(region(0) + k * 8192, 8192, 1, 0, 1, 0, 1, 0, flag_va(0, k)));

    // commit errors
    model.add_rule(1, 1, 2'b10, 1, -1, -1, '0, -1, 2);
    model.add_rule(1, 1, 2'b01, 1, -1, -1, '0, -1, 4);
    for (int k = 0; k < 5; k++) send(1, make_descriptor(region(1) + k * 4096, 4096, 1, 0, 1, 0, 1, 0, flag_va(1, k)));

    // buffer lines fully used once, then split lines whose upper halves fail
    tile_b = region(2) + 65536;
    send(2, make_descriptor(region(2), 8192, 2, 8192, 1, 0, 1, 0, flag_va(2, 0)));
    send(2, make_descriptor(tile_b, 64, 160, 64, 2, 0, 1, 0, flag_va(2, 1)), 4);
    model.add_rule(2, 0, 2'b10, 2, tile_b >> 6, (tile_b >> 6) + 159, 64'hFFFF_FFFF_0000_0000);

    // an error on the last write of a tile; later, with commit responses held back 200 cycles,
    // an error on the fourth tile's first write stops the channel while the second tile waits for its commit
    round_trip_min[3] = 12;
    round_trip_max[3] = 12;
    commit_delay[3] = 200;
    last_line = (region(3) >> 6) + 39;
    model.add_rule(3, 0, 2'b10, 1, last_line);
    model.add_rule(3, 0, 2'b10, 1, (region(3) + 3 * 8192) >> 6);
    send(3, make_descriptor(region(3), 64, 40, 64, 1, 0, 1, 0, flag_va(3, 0)));
    for (int k = 1; k < 4; k++) send(3, make_descriptor(region(3) + k * 8192, 4096, 1, 0, 1, 0, 1, 0, flag_va(3, k)));

    // the first write of each of 160 consecutive lines fails, more lines than the buffer holds
    for (int c = 0; c < CHANNELS; c++) begin
      map_pages(c, region(c) + 64'h10_0000, 160 * 64);
      map_pages(c, region(c) + 64'h10_4000, 4096);
      model.add_rule(c, 0, (c == 1) ? 2'b11 : 2'b10, 160, (region(c) + 64'h10_0000) >> 6, ((region(c) + 64'h10_0000) >> 6) + 159,
                     '0, -1, -1, 1);
      send(c, make_descriptor(region(c) + 64'h10_0000, 64, 160, 64, 1, 0, 1, 0, flag_va(c, 8)));
    end
    wait_idle();

    // errors on the last 16 lines of tiles of 128, 112, ... 16 lines, each from an idle channel; with no
    // response for 140 cycles the lines take the buffer lines in order, so every buffer line gets an
    // error while the line 16 above it holds nothing unacknowledged
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 140;
      round_trip_max[c] = 140;
      commit_delay[c] = 0;
      map_pages(c, region(c) + 64'h11_0000, 8 * 8192);
    end
    resume_delay = 20;
    for (int k = 0; k < 8; k++) begin
      wait_cycles(150);
      for (int c = 0; c < CHANNELS; c++) begin
        automatic longint first = ((region(c) + 64'h11_0000 + k * 8192) >> 6) + (BUFFER_LINES - 16 * k) - 16;
        model.add_rule(c, 0, 2'b10, 16, first, first + 15, '0, -1, -1, 1);
        send(c, make_descriptor(region(c) + 64'h11_0000 + k * 8192, 64, BUFFER_LINES - 16 * k, 64, 1, 0, 1, 0, flag_va(c, 10 + k)));
      end
      wait_idle();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 20;
      round_trip_max[c] = 60;
    end
    commit_delay[3] = 200;

    // a commit error long after the last resume must hold the commit until the channel is resumed
    wait_cycles(900);
    for (int c = 0; c < CHANNELS; c++) begin
      model.add_rule(c, 1, (c == 2) ? 2'b11 : 2'b10, 1, -1, -1, '0, -1, model.next_seq[c] + 1);
      send(c, make_descriptor(region(c) + 64'h10_4000, 1024, 1, 0, 1, 0, 1, 0, flag_va(c, 9)));
    end
    wait_idle();
    rule(model.rules_left() == 0, $sformatf("%0d error responses were never given", model.rules_left()));
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: %0d error responses, %0d stops seen, %0d resumes, %0d commits while stopped", c, model.error_responses[c],
               error_stops[c], resumes[c], commits_while_stopped[c]);
      rule(error_stops[c] > 0, $sformatf("channel %0d: STATUS.error never seen after an error response", c));
      rule(fault_stops[c] == 0, $sformatf("channel %0d: STATUS.fault set although no translation faulted", c));
    end
    rule(commits_while_stopped[3] > 0, "channel 3: no commit of an earlier, fully acknowledged tile while the channel was stopped by an error");
    for (int c = 0; c < CHANNELS; c++)
      rule(commit_holds[c] > 0, $sformatf("channel %0d: no commit error came long enough after a resume to check that the commit waits", c));
    finish_run();
  endtask

  // stop on 112 faulted lines from an idle buffer, then 250 beats to one line of a page in the micro-TLB
  task automatic stopped_rate();
    longint hit_page [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      supervise[c] = 0;
      stream_gap_pct[c] = 0;
      hit_page[c] = region(c) + 64'h60_0000;
      map_pages(c, hit_page[c], 3 * 4096);
      model.set_faults(model.asid[c], vpn_of(hit_page[c] + 4096), -1, 1);
      model.set_faults(model.asid[c], vpn_of(hit_page[c] + 2 * 4096), -1, 1);
      send(c, make_descriptor(hit_page[c], 64, 1, 0, 1, 0, 1, 0, flag_va(c, 30)));
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      stop_since[c] = -1;
      rate_watch_from[c] = stream_accepted[c] + 112 + 4;
      rate_watch_to[c] = stream_accepted[c] + 112 + 250;
      send(c, make_descriptor(hit_page[c] + 4096, 64, 112, 64, 1, 0, 1, 0, flag_va(c, 31)));
      send(c, make_descriptor(hit_page[c] + 64, 64, 250, 0, 1, 0, 1, 0, flag_va(c, 32)));
    end
    for (int c = 0; c < CHANNELS; c++)
      while (stream_accepted[c] < rate_watch_to[c] && cycle < cycle_limit - 1000) @(posedge clk);
    wait_cycles(20);
    for (int c = 0; c < CHANNELS; c++) begin
      rule(stop_since[c] >= 0, $sformatf("channel %0d: no fault stop on the pages after its hit page", c));
      model.fix_pages(model.asid[c]);
      start_resume(c);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ring_write(c + 1, REG_COMMAND, 32'd1);
      resume_writing[c] = 0;
      resume_landed[c] = cycle;
      resumes[c]++;
    end
    wait_idle();
  endtask

  // faulted beats that allocate their line as a resume ends. Each resume waits for a held commit response,
  // so it ends a fixed count of cycles after that handshake, and each channel offers its beat at its own
  // offset from it. One-line tiles from an idle buffer alternate between lines 0 and 1.
  task automatic resume_meets_beat(int offset);
    longint page [CHANNELS];
    longint waited;
    for (int c = 0; c < CHANNELS; c++) begin
      supervise[c] = 0;
      stream_gap_pct[c] = 0;
      commit_gate[c] = 1;
      page[c] = region(c) + 64'h70_0000;
      map_pages(c, page[c], 3 * 4096);
      send(c, make_descriptor(page[c], 64, 1, 0, 1, 0, 1, 0, flag_va(c, 40)));
    end
    for (int round = 1; round <= 3; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        waited = cycle;
        while ((commit_pass[c] || !model.flight[c][COMMIT_ID].valid) && cycle < waited + 3000) @(posedge clk);
        if (commit_pass[c] || !model.flight[c][COMMIT_ID].valid)
          fail($sformatf("channel %0d: the tile before round %0d, whose beat was offered %0d cycles after the commit response that ended a resume's wait, was not committed within 3000 cycles",
                         c, round, offset + c));
      end
      if (round == 3) break;
      for (int c = 0; c < CHANNELS; c++) begin
        model.set_faults(model.asid[c], vpn_of(page[c] + round * 4096), -1, 1);
        stream_release_at[c] = 64'h7FFF_FFFF_FFFF_FFFF;
        stop_since[c] = -1;
        send(c, make_descriptor(page[c] + round * 4096, 64, 1, 0, 1, 0, 1, 0, flag_va(c, 40 + round)));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        waited = cycle;
        while (stop_since[c] < 0 && cycle < waited + 2000) @(posedge clk);
        rule(stop_since[c] >= 0, $sformatf("channel %0d: no fault on the page of round %0d", c, round));
      end
      wait_cycles(10);
      for (int c = 0; c < CHANNELS; c++) begin
        model.fix_pages(model.asid[c]);
        start_resume(c);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        ring_write(c + 1, REG_COMMAND, 32'd1);
        resume_writing[c] = 0;
        resume_landed[c] = cycle;
        resumes[c]++;
      end

      // resume waits for the commit response
      wait_cycles(60);
      for (int c = 0; c < CHANNELS; c++) begin
        disturb_cycle[c] = cycle;
        release_after_commit[c] = offset + c;
        commit_pass[c] = 1;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      commit_gate[c] = 0;
      stream_release_at[c] = 0;
    end
    wait_idle();
  endtask

  // a resume written to a running channel, followed by a fault that arrives while the core still sees
  // the write's request: the channel must stay stopped, and must not ask for the faulted page again,
  // until the next resume is written.
  task automatic resume_before_fault(int c);
    longint good = region(c) + 64'h78_0000;
    longint bad = good + 4096;
    logic [31:0] status;
    supervise[c] = 0;
    map_pages(c, good, 2 * 4096);
    model.set_faults(model.asid[c], vpn_of(bad), -1, 1);
    iommu_hold_key = table_key(model.asid[c], vpn_of(bad));
    iommu_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    stop_since[c] = -1;
    send(c, make_descriptor(good + 2048, 4096, 1, 0, 1, 0, 1, 0, flag_va(c, 50)));
    while (!page_outstanding(iommu_hold_key)) @(posedge clk);
    wait_cycles(50);
    command_node_clk = -1;
    fork
      ring_write(c + 1, REG_COMMAND, 32'd1);
      begin
        while (command_node_clk < 0) @(posedge clk);
        iommu_release_cycle = command_node_clk + 8;
      end
    join
    while (stop_since[c] < 0) @(posedge clk);
    $display("channel %0d: resume reached its node at cycle %0d, fault answered at cycle %0d", c, command_node_clk, stop_since[c]);
    wait_cycles(400);
    ring_read(c + 1, REG_STATUS, status);
    rule(status[1] === 1'b1 && status[3] === 1'b0,
         $sformatf("channel %0d: STATUS %h 400 cycles after a fault that followed a resume to the running channel, expected stopped with no resume", c, status));
    iommu_hold_key = -1;
    model.fix_pages(model.asid[c]);
    start_resume(c);
    ring_write(c + 1, REG_COMMAND, 32'd1);
    resume_writing[c] = 0;
    resume_landed[c] = cycle;
    resumes[c]++;
    wait_idle();
  endtask

  // a channel stopped by a fault takes descriptors until its four tile slots are full and no more, and
  // its later descriptors then fill the shared queue, so the command link is held for every channel, and
  // a descriptor for another channel waits, until the stopped channel is resumed.
  task automatic queue_behind_stop(int c, int other);
    longint good = region(c) + 64'h7C_0000;
    longint bad = good + 4096;
    int taken_before;
    int other_before;
    int held;
    logic [31:0] value;
    supervise[c] = 0;
    map_pages(c, good, 2 * 4096);
    map_pages(other, region(other) + 64'h7C_0000, 4096);
    model.set_faults(model.asid[c], vpn_of(bad), -1, 1);
    stop_since[c] = -1;
    taken_before = descriptors_taken[c];
    other_before = descriptors_taken[other];
    send(c, make_descriptor(bad, 64, 1, 0, 1, 0, 1, 0, flag_va(c, 70)));
    while (stop_since[c] < 0) @(posedge clk);
    for (int k = 0; k < QUEUE_ENTRIES + 8; k++)
      send(c, make_descriptor(good + 64 * k, 64, 1, 0, 1, 0, 1, 0, flag_va(c, 71 + k)));
    send(other, make_descriptor(region(other) + 64'h7C_0000, 4096, 1, 0, 1, 0, 1, 0, flag_va(other, 70)));

    // the link stays held while the channel is stopped
    held = 0;
    while (held < 600) begin
      @(posedge clk);
      held = (cmd_valid && !cmd_ready) ? held + 1 : 0;
      if (cycle > cycle_limit - 2000) break;
    end
    ring_read(0, REG_QUEUE_STATUS, value);
    $display("channel %0d: stopped, %0d of its descriptors taken, command link held %0d cycles, QUEUE_STATUS %0d",
             c, descriptors_taken[c] - taken_before, held, value[5:0]);
    rule(held >= 600, $sformatf("channel %0d: the command link was not held behind the descriptors of the stopped channel", c));
    rule(value[5:0] === 6'(QUEUE_ENTRIES), $sformatf("QUEUE_STATUS reads %0d while the link is held, expected %0d", value[5:0], QUEUE_ENTRIES));
    // the channel holds four tiles (the faulted one and three more) and no fifth descriptor, so the link
    // has taken exactly its four tiles and the queue's rows
    rule(descriptors_taken[c] - taken_before == TILE_SLOTS + QUEUE_ENTRIES,
         $sformatf("channel %0d: the command link took %0d descriptors of the stopped channel, expected %0d (its %0d tile slots and the queue's %0d rows)",
                   c, descriptors_taken[c] - taken_before, TILE_SLOTS + QUEUE_ENTRIES, TILE_SLOTS, QUEUE_ENTRIES));
    ring_read(c + 1, REG_STATUS, value);
    rule(value[10:8] === 3'(TILE_SLOTS),
         $sformatf("channel %0d: STATUS shows %0d open tiles while the link is held, expected %0d", c, value[10:8], TILE_SLOTS));
    rule(descriptors_taken[other] == other_before,
         $sformatf("channel %0d: its descriptor was taken while the queue was full of a stopped channel's descriptors", other));

    model.fix_pages(model.asid[c]);
    start_resume(c);
    ring_write(c + 1, REG_COMMAND, 32'd1);
    resume_writing[c] = 0;
    resume_landed[c] = cycle;
    resumes[c]++;
    wait_idle();
  endtask

  // translation faults and resume, unequal tiles on the other channels
  task automatic run_faults();
    longint flag_page;
    longint pages;
    logic [31:0] status;
    bit committed_meanwhile;
    bit flag_stop;
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 30;
      round_trip_max[c] = 50;
    end
    iommu_latency_min = 10;
    iommu_latency_max = 30;
    supervise[2] = 1;
    check_fill[2] = 1;
    resume_delay = 300;
    cycle_limit = 20000;
    wait_cycles(2);
    default_asids();
    for (int c = 0; c < CHANNELS; c++) begin
      map_pages(c, flag_va(c, 0), 4096);
      map_pages(c, region(c), 80 * 4096);
    end

    // one 1,024-line tile, sixteen 64-line tiles, four 256-line tiles
    send(0, make_descriptor(region(0), 1024, 64, 1024, 1, 0, 1, 0, flag_va(0, 0)));
    for (int k = 0; k < 16; k++) send(1, make_descriptor(region(1) + k * 4096, 4096, 1, 0, 1, 0, 1, 0, flag_va(1, k)));
    for (int k = 0; k < 4; k++) send(3, make_descriptor(region(3) + k * 16384, 4096, 4, 4096, 1, 0, 1, 0, flag_va(3, k)));

    // channel 2: the last line alone in a faulting page, a page that faults twice,
    // a faulting page inside a long tile, and a faulting flag page
    model.set_faults(model.asid[2], vpn_of(region(2) + 4096), -1, 1);
    send(2, make_descriptor(region(2) + 64, 64, 64, 64, 1, 0, 1, 0, flag_va(2, 0)));
    model.set_faults(model.asid[2], vpn_of(region(2) + 3 * 4096), -1, 2);
    send(2, make_descriptor(region(2) + 3 * 4096, 4096, 1, 0, 1, 0, 1, 0, flag_va(2, 1)));
    model.set_faults(model.asid[2], vpn_of(region(2) + 9 * 4096), -1, 1);
    send(2, make_descriptor(region(2) + 8 * 4096, 4096, 4, 4096, 1, 0, 1, 0, flag_va(2, 2)));
    flag_page = flag_va(2, 0) + 5 * 4096;
    map_pages(2, flag_page, 4096);
    model.set_faults(model.asid[2], vpn_of(flag_page), -1, 1);
    send(2, make_descriptor(region(2) + 16 * 4096, 4096, 1, 0, 1, 0, 1, 0, flag_page));

    // a resume to a running channel does nothing
    wait_cycles(400);
    ring_write(1, REG_COMMAND, 32'd1);

    // the flag page fault must stop the channel with the flag's line in FAULT_VA
    while (model.commits_ok[2] < 4 && cycle < cycle_limit - 2000) @(posedge clk);
    flag_stop = 0;
    foreach (stop_vas[2][k]) if ((stop_vas[2][k] >> 6) == (flag_page >> 6)) flag_stop = 1;
    rule(flag_stop, $sformatf("channel 2: no stop with FAULT_VA at the faulting flag line %h (%0d of 4 tiles committed)",
                              flag_page & ~64'h3F, model.commits_ok[2]));
    if (model.commits_ok[2] < 4) begin
      supervise[2] = 0;
      model.fix_pages(model.asid[2]);
      start_resume(2);
      ring_write(3, REG_COMMAND, 32'd1);
      resume_writing[2] = 0;
      resume_landed[2] = cycle;
      resumes[2]++;
    end
    wait_idle();

    committed_meanwhile = 0;
    foreach (model.tiles[k]) begin
      if (model.tiles[k].channel != 1) continue;
      foreach (stopped_from[2][s])
        if (model.tiles[k].commit_cycle > stopped_from[2][s] && model.tiles[k].commit_cycle < stopped_to[2][s]) committed_meanwhile = 1;
    end
    $display("channel 2: %0d faults answered, %0d fault stops seen, %0d resumes, up to %0d beats accepted after a fault, %0d stops that filled the buffer, %0d commits while stopped",
             faults_answered[2], fault_stops[2], resumes[2], accepted_while_stopped[2], fills_while_stopped[2], commits_while_stopped[2]);
    rule(fault_stops[2] >= 5, "channel 2: fewer than five stops with STATUS.fault");
    rule(accepted_while_stopped[2] >= 48, "channel 2: stopped taking beats soon after a fault although its buffer had room");
    rule(committed_meanwhile, "channel 1 committed no tile while channel 2 was stopped");
    rule(error_stops[2] == 0, "channel 2: STATUS.error set although no response failed");

    // resumes that meet faulted beats in the lookup stages: the first page of each tile faults until
    // the channel is resumed and the second faults once, so every later page is deferred and its
    // beats keep arriving, slowly enough that the buffer still has room when the resume ends
    for (int c = 0; c < CHANNELS; c++) begin
      supervise[c] = 1;
      stream_gap_pct[c] = 75;
    end
    resume_delay = 10;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        pages = region(c) + 64'h40_0000 + longint'(k) * 4 * 4096;
        map_pages(c, pages, 3 * 4096);
        model.set_faults(model.asid[c], vpn_of(pages), -1, 1);
        model.set_faults(model.asid[c], vpn_of(pages + 4096), 1, 0);
        send(c, make_descriptor(pages, 4096, 3, 4096, 1, 0, 1, 0, flag_va(c, 20 + k)));
      end
      wait_idle();
    end
    for (int c = 0; c < CHANNELS; c++)
      rule(fault_stops[c] >= 4 + ((c == 2) ? 5 : 0), $sformatf("channel %0d: %0d fault stops, expected one for each of the last four tiles",
                                                               c, fault_stops[c]));
    stopped_rate();
    resume_meets_beat(126);
    wait_cycles(400);
    resume_before_fault(0);
    queue_behind_stop(1, 2);
    finish_run();
  endtask

  // every channel has its slow write, and no other data write, in flight
  function automatic bit alone_in_flight();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!model.flight[c][slow_id[c]].valid) return 0;
      for (int id = 0; id < TRACKER_ENTRIES; id++) if (id != slow_id[c] && model.flight[c][id].valid) return 0;
    end
    return 1;
  endfunction

  // remaps with flushes during traffic
  task automatic run_flush();
    int completed;
    int watched;
    logic [31:0] status;
    longint pages;
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 20;
      round_trip_max[c] = 50;
      commit_delay[c] = 120;
    end
    aw_ready_pct[1] = 40;
    iommu_latency_min = 30;
    iommu_latency_max = 70;
    cycle_limit = 34000;
    wait_cycles(2);
    default_asids();
    for (int c = 0; c < CHANNELS; c++) begin
      map_pages(c, flag_va(c, 0), 4096);
      map_pages(c, region(c), 16 * 4096);
    end

    // channel 2 moves to a new page with every row, so it has translations outstanding at each flush
    pages = region(2) + 64'h100_0000;
    map_pages(2, pages, 8 * 8 * 4096);
    for (int k = 0; k < 8; k++) begin
      send(0, make_descriptor(region(0) + (k % 2) * 2048, 64, 4, 4096, 32, 64, 1, 0, flag_va(0, k)));
      send(1, make_descriptor(region(1) + (k % 2) * 2048, 64, 4, 4096, 32, 64, 1, 0, flag_va(1, k)));
      send(2, make_descriptor(pages + k * 8 * 4096, 512, 8, 4096, 1, 0, 1, 0, flag_va(2, k)));
    end
    model.set_faults(model.asid[3], vpn_of(region(3)), -1, 1);
    for (int k = 0; k < 3; k++) send(3, make_descriptor(region(3) + k * 4096, 4096, 1, 0, 1, 0, 1, 0, flag_va(3, k)));
    for (int k = 3; k < 11; k++) send(3, make_descriptor(region(3) + k * 4096, 1024, 1, 0, 1, 0, 1, 0, flag_va(3, k)));

    // first flush: channel 3 is stopped by its fault and is not resumed until the flush is done
    while (stream_accepted[0] < 300 || faults_answered[3] == 0) @(posedge clk);
    model.remap(model.asid[0], 0, vpn_of(region(0) + 4096), fresh_ppn());
    model.remap(model.asid[0], 0, vpn_of(region(0) + 2 * 4096), fresh_ppn());
    model.remap(model.asid[0], 0, vpn_of(flag_va(0, 0)), fresh_ppn());
    model.remap(model.asid[1], 1, vpn_of(region(1)), fresh_ppn());
    model.remap(model.asid[1], 1, vpn_of(region(1) + 4096), fresh_ppn());
    read_flush_count(completed);
    flush_active = 1;
    for (int c = 0; c < CHANNELS; c++) disturb_cycle[c] = cycle;
    ring_write(0, REG_FLUSH, 32'd1);
    $display("first flush written at cycle %0d", cycle);
    wait_flush(completed + 1);
    flush_active = 0;
    flush_end_cycle = cycle;
    $display("first flush done at cycle %0d", cycle);
    ring_read(4, REG_STATUS, status);
    rule(status[1] === 1'b1, $sformatf("channel 3: STATUS %h after the flush, expected still stopped by its fault", status));
    supervise[3] = 1;

    // two flushes written back to back
    while (stream_accepted[0] < 600) @(posedge clk);
    model.remap(model.asid[0], 0, vpn_of(region(0) + 3 * 4096), fresh_ppn());
    model.remap(model.asid[1], 1, vpn_of(region(1) + 2 * 4096), fresh_ppn());
    model.remap(model.asid[0], 0, vpn_of(flag_va(0, 0)), fresh_ppn());

    // a commit of channel 3 is in flight
    for (int k = 0; k < 3000 && !model.flight[3][COMMIT_ID].valid; k++) @(posedge clk);
    flush_active = 1;
    fork
      ring_write(0, REG_FLUSH, 32'd1);
      ring_write(0, REG_FLUSH, 32'd1);
    join
    $display("second and third flush written at cycle %0d", cycle);
    wait_flush(completed + 3);
    flush_active = 0;
    flush_end_cycle = cycle;
    $display("third flush done at cycle %0d", cycle);
    wait_idle();

    // one flush for each channel while that channel's commit is the only write in flight
    for (int c = 0; c < CHANNELS; c++) begin
      commit_delay[c] = 400;
      send(c, make_descriptor(region(c) + 12 * 4096, 1024, 1, 0, 1, 0, 1, 0, flag_va(c, 12)));
      while (!model.flight[c][COMMIT_ID].valid) @(posedge clk);
      read_flush_count(completed);
      flush_active = 1;
      ring_write(0, REG_FLUSH, 32'd1);
      wait_flush(completed + 1);
      flush_active = 0;
      flush_end_cycle = cycle;
      wait_idle();
    end

    // a flush while the only thing outstanding is a translation request, answered after 600 cycles
    iommu_slow_latency = 600;
    map_pages(0, region(0) + 64'h100_0000, 4096);
    send(0, make_descriptor(region(0) + 64'h100_0000, 1024, 1, 0, 1, 0, 1, 0, flag_va(0, 13)));
    while (iommu_pending.size() == 0) @(posedge clk);
    read_flush_count(completed);
    flush_active = 1;
    ring_write(0, REG_FLUSH, 32'd1);
    wait_flush(completed + 1);
    flush_active = 0;
    flush_end_cycle = cycle;
    iommu_slow_latency = 0;
    wait_idle();

    // a flush while one data write of each channel is in flight, answered after 500 cycles, with
    // every write ID in turn; the others are answered after 100 cycles, so no ID is freed before the last is used
    iommu_latency_min = 8;
    iommu_latency_max = 8;
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 100;
      round_trip_max[c] = 100;
      commit_delay[c] = 0;
    end
    slow_round_trip = 500;
    watched = flush_watched_data[0] + flush_watched_data[1] + flush_watched_data[2] + flush_watched_data[3];
    for (int j = 0; j < TRACKER_ENTRIES; j++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        slow_id[c] = j;
        send(c, make_descriptor(region(c) + 13 * 4096, (j + 1) * 64, 1, 0, 1, 0, 1, 0, flag_va(c, 14)));
      end
      for (int k = 0; k < 2000 && !alone_in_flight(); k++) @(posedge clk);
      rule(alone_in_flight(), $sformatf("the writes with ID %0d were never the only data writes in flight", j));
      read_flush_count(completed);
      flush_active = 1;
      ring_write(0, REG_FLUSH, 32'd1);
      wait_flush(completed + 1);
      flush_active = 0;
      flush_end_cycle = cycle;
      wait_idle();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      slow_id[c] = -1;
      round_trip_min[c] = 20;
      round_trip_max[c] = 50;
    end
    watched = flush_watched_data[0] + flush_watched_data[1] + flush_watched_data[2] + flush_watched_data[3] - watched;
    rule(watched == CHANNELS * TRACKER_ENTRIES,
         $sformatf("%0d data writes in flight at the FLUSH writes, expected %0d", watched, CHANNELS * TRACKER_ENTRIES));
    iommu_latency_min = 30;
    iommu_latency_max = 70;

    // lower halves of 112 lines wait in the buffer while their pages are remapped and flushed;
    // the upper halves merge into them and every line must go to its new page
    map_pages(1, region(1) + 64'h4_0000, 112 * 64);
    stream_pause_at[1] = stream_accepted[1] + 112;
    send(1, make_descriptor(region(1) + 64'h4_0000, 64, 112, 64, 2, 0, 1, 0, flag_va(1, 15)), 4, 2);
    while (stream_accepted[1] < stream_pause_at[1]) @(posedge clk);
    wait_cycles(50);
    model.remap(model.asid[1], 1, vpn_of(region(1) + 64'h4_0000), fresh_ppn());
    model.remap(model.asid[1], 1, vpn_of(region(1) + 64'h4_1000), fresh_ppn());
    read_flush_count(completed);
    flush_active = 1;
    ring_write(0, REG_FLUSH, 32'd1);
    wait_flush(completed + 1);
    flush_active = 0;
    flush_end_cycle = cycle;
    stream_pause_at[1] = -1;
    wait_idle();
    $display("writes in flight at a FLUSH write: commits %0d %0d %0d %0d; IOMMU requests outstanding: %0d",
             flush_watched_commits[0], flush_watched_commits[1], flush_watched_commits[2], flush_watched_commits[3],
             flush_watched_requests);
    for (int c = 0; c < CHANNELS; c++)
      rule(flush_watched_commits[c] > 0, $sformatf("channel %0d had no commit write in flight when FLUSH was written", c));
    rule(flush_watched_requests > 0, "no IOMMU request was outstanding when FLUSH was written");

    // every line misses the micro-TLB (20 pages in turn) and hits the shared cache, so the miss
    // engines are busy at each flush; one page of a channel is remapped before each
    iommu_latency_min = 4;
    iommu_latency_max = 12;
    for (int c = 0; c < CHANNELS; c++) begin
      pages = region(c) + 64'h200_0000;
      map_pages(c, pages, 20 * 4096);
      send(c, make_descriptor(pages, 64, 20, 4096, 12, 64, 1, 0, flag_va(c, 16)));
    end
    for (int k = 0; k < 10; k++) begin
      wait_cycles(80 + 11 * k);
      model.remap(model.asid[k % CHANNELS], k % CHANNELS, vpn_of(region(k % CHANNELS) + 64'h200_0000 + (k % 20) * 4096), fresh_ppn());
      read_flush_count(completed);
      flush_active = 1;
      ring_write(0, REG_FLUSH, 32'd1);
      wait_flush(completed + 1);
      flush_active = 0;
      flush_end_cycle = cycle;
    end
    wait_idle();
    flag_flush_phase();
    finish_run();
  endtask

  // misses to one set from several channels, and to one page from two channels
  function automatic longint set_page(int c, int k, int set);
    longint area = (c == 3) ? region(2) + 64'h80_0000 : region(c);
    return area + (longint'(k) * 64 + longint'(set)) * 4096;
  endfunction

  task automatic run_sets();
    int values [CHANNELS];
    longint shared_ppn;
    longint page_a [CHANNELS];
    longint page_b [CHANNELS];
    int count;
    iommu_latency_min = 12;
    iommu_latency_max = 12;
    cycle_limit = 14000;
    wait_cycles(2);
    for (int c = 0; c < CHANNELS; c++) values[c] = asid_of(c);
    values[3] = values[2];
    set_asids(values);
    for (int c = 0; c < CHANNELS; c++) begin
      page_a[c] = (c < 2) ? set_page(c, 0, 5) : set_page(2, 0, 9);
      page_b[c] = set_page(c, 1, 6);
      if (c < 2) map_pages(c, page_a[c], 4096);
      map_pages(c, page_b[c], 4096);
      map_pages(c, set_page(c, 2, 10), 20 * 4096);
      map_pages(c, set_page(c, 3, 40 + c), 4096);
    end
    shared_ppn = fresh_ppn();
    model.map(values[2], 2, vpn_of(page_a[2]), shared_ppn);
    model.map(values[2], 3, vpn_of(page_a[2]), shared_ppn);

    // each tile alternates between its page in set 5 or 9 and its page in set 6;
    // channels 2 and 3 share one page and use its lower and upper halves
    for (int c = 0; c < CHANNELS; c++)
      send(c, make_descriptor(page_a[c] + ((c == 3) ? 2048 : 0), 64, 2, page_b[c] - page_a[c] - ((c == 3) ? 2048 : 0),
                              8, 64, 1, 0, set_page(c, 3, 40 + c)));
    for (int c = 0; c < CHANNELS; c++)
      send(c, make_descriptor(set_page(c, 2, 10), 64, 20, 4096, 1, 0, 1, 0, set_page(c, 3, 40 + c) + 8));
    for (int c = 0; c < CHANNELS; c++)
      send(c, make_descriptor(page_a[c] + ((c == 3) ? 2048 : 0) + 512, 64, 2, page_b[c] - page_a[c] - ((c == 3) ? 2048 : 0),
                              8, 64, 1, 0, set_page(c, 3, 40 + c) + 16));
    wait_idle();
    for (int c = 0; c < 2; c++) begin
      count = model.request_count(values[c], vpn_of(page_a[c]));
      rule(count == 1, $sformatf("channel %0d: %0d IOMMU requests for its page in set 5, expected one", c, count));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      count = model.request_count(values[c], vpn_of(page_b[c]));
      rule(count == 1, $sformatf("channel %0d: %0d IOMMU requests for its page in set 6, expected one", c, count));
    end
    count = model.request_count(values[2], vpn_of(page_a[2]));
    rule(count >= 1 && count <= 2, $sformatf("%0d IOMMU requests for the page shared by channels 2 and 3, expected one or two", count));
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 20; k++) begin
        count = model.request_count(values[c], vpn_of(set_page(c, 2, 10 + k)));
        if (count != 1) $display("note: channel %0d page in set %0d asked %0d times", c, 10 + k, count);
      end
    wait_cycles(20);
    default_asids();
    set_sweep();
    finish_run();
  endtask

  // one page in each of the 64 sets for every channel, so every set holds four translations
  function automatic longint sweep_page(int c, int set);
    return region(c) + 64'h40_0000_0000 + longint'(set) * 4096;
  endfunction

  // line k of every page, with the flag in the last line of the page in set 63
  task automatic sweep_pass(int k);
    for (int c = 0; c < CHANNELS; c++)
      send(c, make_descriptor(sweep_page(c, 0) + 64 * k, 64, CACHE_SETS, 4096, 1, 0, 1, 0, sweep_page(c, 63) + 4032 + 8 * k));
    wait_idle();
  endtask

  task automatic sweep_counts(output int counts [CHANNELS][CACHE_SETS]);
    for (int c = 0; c < CHANNELS; c++)
      for (int set = 0; set < CACHE_SETS; set++) counts[c][set] = model.request_count(model.asid[c], vpn_of(sweep_page(c, set)));
  endtask

  // each page is asked for once after the cache was emptied, however often the micro-TLB misses it
  task automatic sweep_check(int earlier [CHANNELS][CACHE_SETS], string when);
    int after [CHANNELS][CACHE_SETS];
    sweep_counts(after);
    for (int c = 0; c < CHANNELS; c++)
      for (int set = 0; set < CACHE_SETS; set++)
        rule(after[c][set] - earlier[c][set] == 1,
             $sformatf("channel %0d: %0d IOMMU requests for its page in set %0d %s, expected one",
                       c, after[c][set] - earlier[c][set], set, when));
  endtask

  task automatic sweep_remap();
    for (int c = 0; c < CHANNELS; c++)
      for (int set = 0; set < CACHE_SETS; set++) model.remap(model.asid[c], c, vpn_of(sweep_page(c, set)), fresh_ppn());
  endtask

  // every set filled, read again after the micro-TLBs were evicted, then remapped and flushed
  task automatic set_sweep();
    int counts [CHANNELS][CACHE_SETS];
    int completed;
    for (int c = 0; c < CHANNELS; c++) map_pages(c, sweep_page(c, 0), CACHE_SETS * 4096);
    read_flush_count(completed);
    ring_write(0, REG_FLUSH, 32'd1);
    wait_flush(completed + 1);
    sweep_counts(counts);
    sweep_pass(0);
    sweep_pass(1);
    sweep_check(counts, "in two passes after a flush");
    sweep_remap();
    sweep_counts(counts);
    ring_write(0, REG_FLUSH, 32'd1);
    wait_flush(completed + 2);
    sweep_pass(2);
    sweep_check(counts, "after the remap and flush");
  endtask

  // core reset alone in mid-traffic
  function automatic longint after_reset(int c);
    return region(c) + 64'h10_0000_0000;
  endfunction

  task automatic map_both(int c, longint va, longint bytes);
    longint ppn;
    for (longint vpn = vpn_of(va); vpn <= vpn_of(va + bytes - 1); vpn++) begin
      ppn = fresh_ppn();
      model.map(0, c, vpn, ppn);
      model.map(asid_of(c), c, vpn, ppn);
    end
  endtask

  task automatic run_core_reset();
    int commits_before [CHANNELS];
    int reported_floor [CHANNELS];
    logic [31:0] in_reset_value [CHANNELS];
    longint in_reset_entered [CHANNELS];
    int in_flight;
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 40;
      round_trip_max[c] = 80;
    end
    iommu_latency_min = 10;
    iommu_latency_max = 30;
    cycle_limit = 16000;
    wait_cycles(2);
    default_asids();
    for (int c = 0; c < CHANNELS; c++) begin
      map_pages(c, flag_va(c, 0), 4096);
      map_pages(c, region(c), 64 * 4096);
      map_both(c, after_reset(c), 16 * 4096);
      map_both(c, after_reset(c) + 64'h4000_0000, 4096);
    end
    for (int k = 0; k < 6; k++) send(0, make_descriptor(region(0) + k * 1024, 1024, 1, 0, 1, 0, 1, 0, flag_va(0, k)));
    for (int k = 0; k < 3; k++) send(0, make_descriptor(region(0) + 65536 + k * 16384, 4096, 4, 4096, 1, 0, 1, 0, flag_va(0, 6 + k)));
    // the other channels start with short tiles, so each has commits to report during the reset
    for (int c = 1; c < CHANNELS; c++) begin
      for (int k = 0; k < 2 * c; k++) send(c, make_descriptor(region(c) + 65536 + k * 1024, 1024, 1, 0, 1, 0, 1, 0, flag_va(c, 4 + k)));
      for (int k = 0; k < 4; k++) send(c, make_descriptor(region(c) + k * 16384, 4096, 4, 4096, 1, 0, 1, 0, flag_va(c, k)));
    end
    while (model.commits_ok[0] < 3) @(posedge clk);
    wait_cycles(200);

    // assert the reset in the cycle after beat 0 of a descriptor was taken
    send(3, make_descriptor(region(3) + 65536, 64, 1, 0, 1, 0, 1, 0, flag_va(3, 10)));
    forever begin
      @(posedge clk);
      #(period_ns * 0.05);
      if (half_descriptor_cycle == cycle - 1) break;
    end
    in_flight = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      commits_before[c] = model.commits_ok[c];

      // a read returns a copy at most 16 ring cycles (96 clk cycles) old
      reported_floor[c] = 0;
      foreach (model.tiles[k])
        if (model.tiles[k].channel == c && model.tiles[k].committed && model.tiles[k].commit_cycle < cycle - 150) reported_floor[c]++;
      for (int id = 0; id < 128; id++) in_flight += int'(model.flight[c][id].valid);
    end
    $display("core reset at cycle %0d with %0d writes in flight, %0d IOMMU requests outstanding", cycle, in_flight, iommu_pending.size());
    rule(in_flight > 0, "the core reset came with no write in flight");
    fork
      begin
        #(period_ns * 0.25);
        rst_n = 1'b0;
        core_reset_ring_from = ring_cycle;
        model.core_reset();
        command_queue.delete();
        for (int c = 0; c < CHANNELS; c++) begin
          stream_tiles[c].delete();
          stream_beat[c] = 0;
          disturb_cycle[c] = cycle + 70;
        end

        // new traffic waits in the senders for the release
        for (int c = 0; c < CHANNELS; c++)
          for (int k = 0; k < 3; k++)
            send(c, make_descriptor(after_reset(c) + k * 16384, 4096, 4, 4096, 1, 0, 1, 0, after_reset(c) + 64'h4000_0000 + k * 8));
        repeat (60) @(posedge clk);
        #(period_ns * 0.45);
        rst_n = 1'b1;
        core_reset_ring_to = ring_cycle;
      end
      begin
        // every channel is read while the core is in reset, each read reaching its node in its own ring cycle
        wait_ring(1);
        for (int c = 0; c < CHANNELS; c++) begin
          automatic int channel = c;
          fork
            ring_read_first(channel + 1, REG_TILES_COMMITTED, in_reset_value[channel], in_reset_entered[channel]);
          join_none
        end
        wait fork;
        for (int c = 0; c < CHANNELS; c++) begin
          $display("channel %0d: TILES_COMMITTED reads %0d at its node in ring cycle %0d during the core reset, %0d to %0d before it",
                   c, in_reset_value[c], in_reset_entered[c] + c + 1, reported_floor[c], commits_before[c]);
          if (core_reset_ring_to < 0 || in_reset_entered[c] + c + 2 <= core_reset_ring_to)
            rule(in_reset_value[c] <= 32'(commits_before[c]) && in_reset_value[c] >= 32'(reported_floor[c]),
                 $sformatf("channel %0d: TILES_COMMITTED reads %0d during the core reset, the values reported before it were %0d to %0d",
                           c, in_reset_value[c], reported_floor[c], commits_before[c]));
        end
      end
      begin
        // written while the core is in reset, so refused until the release
        wait_ring(3);
        default_asids();
      end
    join
    $display("ring writes that reached their node during the core reset: %0d, refused and sent again: %0d", writes_in_core_reset, ring_refusals);
    rule(writes_in_core_reset > 0, "no ASID write reached its node while the core was in reset");
    wait_ring(RING_GAP + 4);
    for (int c = 0; c < CHANNELS; c++) begin
      ring_read(c + 1, REG_TILES_COMMITTED, value);
      rule(value <= 32'(model.commits_ok[c]),
           $sformatf("channel %0d: TILES_COMMITTED reads %0d after the core reset, only %0d commits since", c, value, model.commits_ok[c]));
    end
    wait_idle();
    reset_sweep();
    reset_remap();
    test_mode_reset();
    finish_run();
  endtask

  // with test_mode at 1 the reset port replaces the synchronizer, so the core leaves reset at the first clk edge
  task automatic test_mode_reset();
    longint pages;
    test_mode = 1'b1;
    wait_cycles(4);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_ring_from = ring_cycle;
    core_reset_ring_to = -1;
    model.core_reset();
    repeat (20) @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    core_reset_ring_to = ring_cycle;
    wait_cycles(8);
    default_asids();
    for (int c = 0; c < CHANNELS; c++) begin
      pages = region(c) + 64'h20_0000_0000;
      map_pages(c, pages, 4 * 4096);
      send(c, make_descriptor(pages, 4096, 4, 4096, 1, 0, 1, 0, flag_va(c, 40)));
    end
    wait_idle();
    test_mode = 1'b0;
  endtask

  // the page table changes while the core is in reset, so every write after it must use the new pages
  task automatic reset_remap();
    int counts [CHANNELS][CACHE_SETS];
    for (int c = 0; c < CHANNELS; c++) map_pages(c, sweep_page(c, 0), CACHE_SETS * 4096);
    sweep_pass(0);
    wait_cycles(20);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_ring_from = ring_cycle;
    core_reset_ring_to = -1;
    model.core_reset();
    sweep_remap();
    model.retire_remapped();
    repeat (40) @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    core_reset_ring_to = ring_cycle;
    wait_cycles(8);
    default_asids();
    sweep_counts(counts);
    sweep_pass(1);
    sweep_check(counts, "after the core reset");
  endtask

  // short core resets at eight offsets from the last ASID report, so that one of them meets each
  // phase of the status copy; every ASID read during a reset must return the value reported before it
  task automatic reset_sweep();
    logic [31:0] asid_value [CHANNELS];
    longint asid_entered [CHANNELS];
    int reads_left;
    for (int k = 0; k < 8; k++) begin
      default_asids();
      wait_cycles(1 + 7 * k);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      core_reset_ring_from = ring_cycle;
      core_reset_ring_to = -1;
      model.core_reset();
      reads_left = CHANNELS;
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int channel = c;
        fork
          begin
            ring_read_first(channel + 1, REG_ASID, asid_value[channel], asid_entered[channel]);
            reads_left--;
          end
        join_none
      end
      while (reads_left > 0 || core_low_edges < 60) @(posedge clk);
      #(period_ns * 0.45);
      rst_n = 1'b1;
      core_reset_ring_to = ring_cycle;
      for (int c = 0; c < CHANNELS; c++) begin
        if (asid_entered[c] + c + 2 <= core_reset_ring_to)
          rule(asid_value[c][19:0] === 20'(asid_of(c)),
               $sformatf("channel %0d: ASID reads %h during core reset %0d of the sweep (node in ring cycle %0d, reset from %0d), expected %h as reported before it",
                         c, asid_value[c], k, asid_entered[c] + c + 1, core_reset_ring_from, asid_of(c)));
      end
      wait_cycles(8);
    end
    default_asids();
  endtask

  // the first frames after the reset read ASID of every channel, channel 3 first, so that all four
  // reach their nodes at the seventh ring edge after the release, before the core's first report
  // has crossed. The reset cleared every node and the core, so each must read 0.
  task automatic first_reads();
    ring_op_t op;
    int ids [CHANNELS];
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      op.id = ring_next_id++;
      op.write = 1'b0;
      op.hop = c + 1;
      op.address = REG_ASID;
      op.data = '0;
      op.sent = 0;
      op.tries = 0;
      op.acked = 0;
      ring_pending.push_back(op);
      ids[c] = op.id;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      while (!ring_result.exists(ids[c])) @(posedge ring_clk);
      rule(ring_result[ids[c]] === 32'd0, $sformatf("channel %0d: ASID reads %h in the first frame after reset, expected 0", c, ring_result[ids[c]]));
      ring_result.delete(ids[c]);
    end
  endtask

  // ring reset alone in mid-traffic
  task automatic run_ring_reset();
    logic [31:0] value;
    logic [31:0] ident;
    int at_release [CHANNELS];
    longint accepted_before;
    longint entered;
    int completed;
    bit polling = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 20;
      round_trip_max[c] = 50;
    end
    cycle_limit = 8000;
    first_reads();
    default_asids();
    for (int c = 0; c < CHANNELS; c++) begin
      map_pages(c, flag_va(c, 0), 4096);
      map_pages(c, region(c), 48 * 4096);
      for (int k = 0; k < 3; k++) send(c, make_descriptor(region(c) + k * 16384, 4096, 4, 4096, 1, 0, 1, 0, flag_va(c, k)));
    end

    // frame handling of the nodes, and frames past the last node
    ring_read(0, REG_IDENT, value);
    rule(value === IDENT_VALUE, $sformatf("IDENT reads %h", value));
    ring_access(1'b0, CHANNELS + 2, 8'h11, 32'h1234_5678, value);
    ring_access(1'b1, CHANNELS + 1, REG_ASID, 32'h0000_0ABC, value);
    ring_access(1'b1, 7, REG_ASID, 32'h0000_0DEF, value);
    ring_read(2, 8'h20, value);
    rule(value === 32'd0, $sformatf("unlisted channel register reads %h", value));
    ring_write(0, REG_IDENT, 32'd0);
    ring_read(0, REG_IDENT, value);
    rule(value === IDENT_VALUE, "IDENT changed by a write");

    // frames that enter with ack set are carried out by no node
    read_flush_count(completed);
    ring_access(1'b0, 0, REG_IDENT, 32'h1357_9BDF, value, 1'b1);
    ring_access(1'b1, 0, REG_FLUSH, 32'd1, value, 1'b1);
    ring_access(1'b1, 1, REG_ASID, 32'h0000_0FEE, value, 1'b1);
    ring_access(1'b1, 3, REG_ASID, 32'h0000_0BEE, value, 1'b1);
    wait_ring(RING_GAP + 4);
    ring_read(1, REG_ASID, value);
    rule(value[19:0] === 20'(asid_of(0)), $sformatf("channel 0: ASID reads %h after a write frame that entered with ack 1", value));
    ring_read(3, REG_ASID, value);
    rule(value[19:0] === 20'(asid_of(2)), $sformatf("channel 2: ASID reads %h after a write frame that entered with ack 1", value));
    ring_read(0, REG_FLUSH_STATUS, value);
    rule(value[0] === 1'b0 && int'(value[11:8]) == completed,
         $sformatf("FLUSH_STATUS reads %h after a FLUSH frame that entered with ack 1, %0d flushes before", value, completed));

    // core writes to one node in consecutive ring cycles, so the later ones are refused and sent again
    fork
      ring_write(1, REG_ASID, 32'(asid_of(0)));
      ring_write(1, REG_ASID, 32'(asid_of(0)));
      ring_write(4, REG_ASID, 32'(asid_of(3)));
      ring_write(4, REG_ASID, 32'(asid_of(3)));
    join
    rule(ring_refusals > 0, "no ring write was refused by a node whose previous core write was still crossing");

    // keep frames in the ring while it is reset
    fork
      while (polling) begin
        for (int c = 0; c < CHANNELS; c++) ring_read(c + 1, REG_STATUS, value);
      end
    join_none
    wait_cycles(300);
    while (ring_flight.size() == 0) @(posedge ring_clk);
    accepted_before = stream_accepted[0] + stream_accepted[1] + stream_accepted[2] + stream_accepted[3];
    #1.3;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    probe_request = 1;
    fork
      begin
        #2.1;
        ring_rst_n = 1'b1;
        for (int c = 0; c < CHANNELS; c++) at_release[c] = model.commits_ok[c];
      end
      ring_read_first(0, REG_IDENT, ident, entered);
    join
    $display("ring reset released before ring cycle %0d; first frame entered at ring cycle %0d; probe one edge earlier %s",
             ring_release_cycle, entered, probe_carried ? "carried" : "dropped");
    rule(entered == ring_release_cycle + 2,
         $sformatf("the first frame after the ring reset entered at ring cycle %0d, not at the third edge after the release (%0d)",
                   entered, ring_release_cycle + 2));
    rule(ident === IDENT_VALUE, $sformatf("IDENT read at the third ring_clk edge after the ring reset returned %h", ident));
    rule(stream_accepted[0] + stream_accepted[1] + stream_accepted[2] + stream_accepted[3] > accepted_before,
         "streams stopped during the ring reset");
    polling = 0;
    wait_ring(RING_GAP + 4);
    for (int c = 0; c < CHANNELS; c++) begin
      ring_read(c + 1, REG_ASID, value);
      rule(value[19:0] === 20'(asid_of(c)), $sformatf("channel %0d: ASID reads %h after the ring reset", c, value));
      ring_read(c + 1, REG_TILES_COMMITTED, value);
      rule(value >= 32'(at_release[c]) && value <= 32'(model.commits_ok[c]),
           $sformatf("channel %0d: TILES_COMMITTED reads %0d after the ring reset, expected %0d to %0d", c, value,
                     at_release[c], model.commits_ok[c]));
    end
    finish_run();
  endtask

  // a core clock of 2.9 ns, so the core takes a ring write more than one ring cycle after its frame
  // passed the node; address space identifiers, resumes and flushes cross while other frames follow
  task automatic run_clock_ratio();
    int values [CHANNELS];
    longint pages;
    int completed;
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 10;
      round_trip_max[c] = 30;
      supervise[c] = 1;
    end
    resume_delay = 30;
    cycle_limit = 12000;
    wait_cycles(2);
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < CHANNELS; c++) values[c] = asid_of(c) + 20'h1_0000 * (k + 1) + c;
      set_asids(values);
      for (int c = 0; c < CHANNELS; c++) begin
        pages = region(c) + longint'(k) * 64'h10_0000;
        map_pages(c, pages, 4 * 4096);
        map_pages(c, flag_va(c, 0), 4096);
        model.add_rule(c, 0, 2'b10, 1, (pages >> 6) + 8 * k + c);
        send(c, make_descriptor(pages, 4096, 4, 4096, 1, 0, 1, 0, flag_va(c, k)));
      end
      read_flush_count(completed);
      flush_active = 1;
      ring_write(0, REG_FLUSH, 32'd1);
      wait_flush(completed + 1);
      flush_active = 0;
      flush_end_cycle = cycle;
      wait_idle();
    end
    rule(model.rules_left() == 0, $sformatf("%0d error responses were never given", model.rules_left()));
    for (int c = 0; c < CHANNELS; c++)
      rule(resumes[c] == 3 && error_stops[c] == 3,
           $sformatf("channel %0d: %0d error stops and %0d resumes, expected three of each", c, error_stops[c], resumes[c]));
    finish_run();
  endtask

  // answers to the tag of a request before the request is taken, each followed by the real answer
  // IOMMU answers presented with a waiting request's tag, after the shared run's traffic
  task automatic iommu_early_phase();
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 20;
      round_trip_max[c] = 40;
      aw_ready_pct[c] = 100;
      w_ready_pct[c] = 100;
      batch_responses[c] = 0;
      stream_gap_pct[c] = 0;
    end
    command_gap_pct = 0;
    spurious_pct = 0;
    iommu_ready_pct = 100;
    for (int c = 0; c < CHANNELS; c++) supervise[c] = 1;
    iommu_latency_min = 8;
    iommu_latency_max = 16;
    resume_delay = 20;
    cycle_limit = cycle + 8000;
    wait_cycles(2);
    early_wrong_ppn = fresh_ppn();
    for (int c = 0; c < CHANNELS; c++) begin
      map_pages(c, region(c) + 64'h40_0000, 9 * 4096);
    end

    // each tile covers three pages, so every channel misses on ten
    early_answers = 1;
    for (int k = 0; k < 3; k++)
      for (int c = 0; c < CHANNELS; c++)
        send(c, make_descriptor(region(c) + 64'h40_0000 + k * 3 * 4096, 1024, 3, 4096, 1, 0, 1, 0, flag_va(c, 16 + k)));
    wait_idle();
    early_answers = 0;

    for (int kind = 0; kind < EARLY_KINDS; kind++) begin
      $display("IOMMU answers before the request was taken, %s: %0d", early_name(kind), early_on_time[kind]);
      rule(early_on_time[kind] >= 2, $sformatf("only %0d IOMMU answers before the request was taken, %s", early_on_time[kind], early_name(kind)));
    end
    for (int c = 0; c < CHANNELS; c++)
      rule(fault_stops[c] == 0 && error_stops[c] == 0,
           $sformatf("channel %0d: %0d fault stops, %0d error stops, although every real answer was a translation",
                     c, fault_stops[c], error_stops[c]));
  endtask

  // every channel that a fault or an error has stopped is reported with its FAULT_VA, and resumed
  task automatic expect_running(string when);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    wait_ring(RING_GAP + 2);
    for (int c = 0; c < CHANNELS; c++) begin
      ring_read(c + 1, REG_STATUS, status);
      if (status[2:1] == 2'b00) continue;
      ring_read(c + 1, REG_FAULT_VA_LOW, low);
      ring_read(c + 1, REG_FAULT_VA_HIGH, high);
      fail($sformatf("channel %0d: STATUS reads %h with FAULT_VA %h %s", c, status, {high[15:0], low}, when));
      model.fix_pages(model.asid[c]);
      start_resume(c);
      ring_write(c + 1, REG_COMMAND, 32'd1);
      resume_writing[c] = 0;
      resume_landed[c] = cycle;
      resumes[c]++;
    end
  endtask

  // On every channel the oldest tile's flag is alone in page A and the next four tiles' flags are in
  // page B. The second tile's stream is held until the first has committed, so the channel holds four
  // tiles and the fifth waits for the first one's slot. FLUSH is written after the first commits' AW
  // handshakes, and the answer for page A is held until 40 cycles after the channel's first commit
  // response. The lines ahead of the stream are translated again before the flags, so the first
  // commits are answered 70 to 110 cycles after their AW handshake, when page A has been asked for.
  int channels_left;

  task automatic flag_slot_reuse(int round, int commit_wait [CHANNELS], int flush_after);
    longint base [CHANNELS];
    longint first_flag [CHANNELS];
    int committed [CHANNELS];
    int completed;
    for (int c = 0; c < CHANNELS; c++) begin
      base[c] = region(c) + 64'h50_0000 + longint'(round) * 64'h1_0000;
      first_flag[c] = base[c] + 64'h3280;
      map_pages(c, base[c], 4096);
      map_pages(c, first_flag[c], 8);
      map_pages(c, base[c] + 64'h8108, 32);
      committed[c] = model.commits_ok[c];
      commit_delay[c] = commit_wait[c] - round_trip_min[c];
      stream_pause_at[c] = stream_accepted[c] + 8;
      send(c, make_descriptor(base[c], 512, 1, 0, 1, 0, 1, 0, first_flag[c]));
      for (int k = 1; k <= TILE_SLOTS; k++)
        send(c, make_descriptor(base[c] + k * 512, 512, 1, 0, 1, 0, 1, 0, base[c] + 64'h8108 + (k - 1) * 8));
    end
    read_flush_count(completed);
    for (int c = 0; c < CHANNELS; c++) begin
      while (!model.flight[c][COMMIT_ID].valid) @(posedge clk);
      held_answer[table_key(model.asid[c], vpn_of(first_flag[c]))] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    wait_cycles(flush_after);
    flush_active = 1;
    channels_left = CHANNELS;
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      fork
        begin
          while (model.commits_ok[channel] == committed[channel]) @(posedge clk);
          held_answer[table_key(model.asid[channel], vpn_of(first_flag[channel]))] = cycle + 40;
          commit_delay[channel] = 0;
          stream_pause_at[channel] = -1;
          channels_left--;
        end
      join_none
    end
    ring_write(0, REG_FLUSH, 32'd1);
    wait_flush(completed + 1);
    flush_active = 0;
    flush_end_cycle = cycle;
    while (channels_left > 0) @(posedge clk);
    wait_idle();
    held_answer.delete();
  endtask

  // flags over three pages on every channel, with commits answered after 40 to 70 cycles, and four
  // flushes during the traffic
  task automatic flag_pages_traffic();
    longint base;
    int completed;
    for (int c = 0; c < CHANNELS; c++) begin
      base = region(c) + 64'h70_0000;
      map_pages(c, base, 4 * 4096);
      commit_delay[c] = 20 + 10 * c;
      for (int k = 0; k < 12; k++)
        send(c, make_descriptor(base + (k % 8) * 512, 256, 1, 0, 1, 0, 1, 0, base + (1 + k % 3) * 4096 + 8 * k));
    end
    for (int n = 0; n < 4; n++) begin
      wait_cycles(60 + 17 * n);
      read_flush_count(completed);
      flush_active = 1;
      ring_write(0, REG_FLUSH, 32'd1);
      wait_flush(completed + 1);
      flush_active = 0;
      flush_end_cycle = cycle;
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) commit_delay[c] = 0;
  endtask

  // Four tiles on every channel with every flag in page F. The first three commits are answered at
  // once and the last after 40 to 80 cycles. While the last commits are in flight, every page F is
  // unmapped and FLUSH written. No flag is left to write, so no page F may be asked for again.
  task automatic flag_page_unmapped(int commit_wait [CHANNELS]);
    longint flags [CHANNELS];
    int committed [CHANNELS];
    int requests [CHANNELS];
    int completed;
    for (int c = 0; c < CHANNELS; c++) begin
      flags[c] = region(c) + 64'h60_5000;
      map_pages(c, region(c) + 64'h60_0000, 4096);
      map_pages(c, flags[c], 32);
      committed[c] = model.commits_ok[c];
      for (int k = 0; k < 4; k++)
        send(c, make_descriptor(region(c) + 64'h60_0000 + k * 1024, 1024, 1, 0, 1, 0, 1, 0, flags[c] + k * 8));
    end
    read_flush_count(completed);
    channels_left = CHANNELS;
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      fork
        begin
          while (model.commits_ok[channel] < committed[channel] + 3) @(posedge clk);
          commit_delay[channel] = commit_wait[channel] - round_trip_min[channel];
          while (!model.flight[channel][COMMIT_ID].valid) @(posedge clk);
          channels_left--;
        end
      join_none
    end
    while (channels_left > 0) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      requests[c] = model.request_count(model.asid[c], vpn_of(flags[c]));
      model.set_faults(model.asid[c], vpn_of(flags[c]), -1, 0);
    end
    flush_active = 1;
    ring_write(0, REG_FLUSH, 32'd1);
    wait_flush(completed + 1);
    flush_active = 0;
    flush_end_cycle = cycle;
    wait_idle();
    wait_cycles(100);
    for (int c = 0; c < CHANNELS; c++) begin
      requests[c] = model.request_count(model.asid[c], vpn_of(flags[c])) - requests[c];
      rule(requests[c] == 0, $sformatf("channel %0d: %0d IOMMU requests for flag page %h after it was unmapped and flushed with the last commit in flight",
                                       c, requests[c], flags[c] & ~64'hFFF));
      commit_delay[c] = 0;
    end
    expect_running("after the flag page was unmapped and flushed with the last commit in flight");
    for (int c = 0; c < CHANNELS; c++) model.set_faults(model.asid[c], vpn_of(flags[c]), 0, 0);
  endtask

  // flag translations across flushes that come while commits are in flight
  // flushes with commit writes in flight, after the flush run's traffic
  task automatic flag_flush_phase();
    int first_waits [CHANNELS] = '{70, 80, 90, 110};
    int second_waits [CHANNELS] = '{110, 100, 90, 80};
    int last_waits [CHANNELS] = '{80, 65, 50, 40};
    for (int c = 0; c < CHANNELS; c++) begin
      round_trip_min[c] = 20;
      round_trip_max[c] = 20;
      commit_delay[c] = 0;
      slow_id[c] = -1;
      aw_ready_pct[c] = 100;
      w_ready_pct[c] = 100;
      batch_responses[c] = 0;
      stream_gap_pct[c] = 0;
    end
    iommu_latency_min = 8;
    iommu_latency_max = 12;
    check_flag_address = 1;
    cycle_limit = cycle + 8000;
    wait_cycles(2);

    flag_slot_reuse(0, first_waits, 0);
    flag_slot_reuse(1, second_waits, 8);
    expect_running("after the flushes with the first commits in flight");
    iommu_latency_min = 20;
    iommu_latency_max = 40;
    flag_pages_traffic();
    expect_running("after the flushes during traffic with flags over three pages");
    iommu_latency_min = 8;
    iommu_latency_max = 12;
    flag_page_unmapped(last_waits);

    $display("commits answered after a flush that came while they were in flight, with the next tile waiting for the slot: %0d %0d %0d %0d",
             flush_slot_reuses[0], flush_slot_reuses[1], flush_slot_reuses[2], flush_slot_reuses[3]);
    for (int c = 0; c < CHANNELS; c++)
      rule(flush_slot_reuses[c] >= 2, $sformatf("channel %0d: %0d commits answered after a flush in flight with the next tile waiting for the slot, expected at least 2",
                                               c, flush_slot_reuses[c]));
  endtask

  // state at a hang
  task automatic dump_state();
    tile_rec t;
    int in_flight;
    for (int c = 0; c < CHANNELS; c++) begin
      in_flight = 0;
      for (int id = 0; id < 128; id++) in_flight += int'(model.flight[c][id].valid);
      $display("channel %0d: %0d tiles uncommitted, %0d writes in flight, %0d beats accepted, %0d tiles left to stream, %0d resumes",
               c, model.order[c].size(), in_flight, stream_accepted[c], stream_tiles[c].size(), resumes[c]);
      if (model.order[c].size() > 0) begin
        t = model.tiles[model.order[c][0]];
        $display("  oldest tile %0d: %0d of %0d beats, %0d bytes unacknowledged, done %0d, commit seen %0d",
                 t.seq, t.accepted, t.beats.size(), t.pending_bytes, t.done, t.commit_seen);
      end
    end
    $display("commands waiting %0d, IOMMU requests outstanding %0d, ring operations waiting %0d", command_queue.size(),
             iommu_pending.size(), ring_pending.size() + ring_flight.size());
  endtask

  // watchdog
  always @(posedge clk) begin
    if (model != null && cycle_limit > 0 && cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, cycle_limit));
      dump_state();
      $finish(0);
    end
  end

  initial begin
    random_state = 64'h9E37_79B9_7F4A_7C15;
    model = new;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    defaults();
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // both resets are asserted asynchronously, before the first clock edge
    #(period_ns * 0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(period_ns * 6.2);
    ring_rst_n = 1'b1;
    #(period_ns * 4.2);
    rst_n = 1'b1;
    case (test_name)
      "workload": run_workload();
      "deep": run_deep();
      "partial": run_partial();
      "rewrite": run_rewrite();
      "shared": run_shared();
      "errors": run_errors();
      "faults": run_faults();
      "flush": run_flush();
      "sets": run_sets();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "clock_ratio": run_clock_ratio();
      default: begin
        fail($sformatf("no run named %s", test_name));
        $finish(0);
      end
    endcase
  end

  final begin
    if (model == null || model.errors != 0) begin
      $error("run %s failed with %0d errors", test_name, (model == null) ? 1 : model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule
