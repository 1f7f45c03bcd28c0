package wdma_model_pkg;

  import wdma_pkg::*;

  localparam longint VA_MASK = (64'd1 << VA_W) - 1;
  localparam longint LINE_MASK = (64'd1 << LINE_ADDR_W) - 1;
  localparam int MAX_REPORTS = 12;

  // register map
  localparam int REG_STATUS = 8'h00;
  localparam int REG_ASID = 8'h01;
  localparam int REG_COMMAND = 8'h02;
  localparam int REG_FAULT_VA_LOW = 8'h03;
  localparam int REG_FAULT_VA_HIGH = 8'h04;
  localparam int REG_TILES_COMMITTED = 8'h05;
  localparam int REG_WRITES_ISSUED = 8'h06;
  localparam int REG_IDENT = 8'h00;
  localparam int REG_FLUSH = 8'h01;
  localparam int REG_FLUSH_STATUS = 8'h02;
  localparam int REG_QUEUE_STATUS = 8'h03;
  localparam logic [31:0] IDENT_VALUE = 32'h5744_4D41;

  typedef struct {
    longint line;
    logic [63:0] strb;
  } beat_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0] mask;
    logic [63:0] uncertain;
  } image_line_t;

  // bytes of one tile in one line that are written and not yet acknowledged
  typedef struct {
    int tile;
    logic [63:0] mask;
    logic [511:0] value;
  } pending_t;

  typedef struct {
    bit valid;
    bit paired;
    bit commit;
    int tile;
    longint line;
    longint va_line;
    logic [63:0] strb;
    logic [511:0] data;
    logic [1:0] resp;
    longint aw_cycle;
    longint w_cycle;
  } flight_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0] strb;
    longint cycle;
  } w_beat_t;

  typedef struct {
    longint at[64];
  } byte_times_t;

  typedef struct {
    longint ppn;
    int faults;
    int fix_after;
  } entry_t;

  typedef struct {
    longint vpn;
    logic [3:0] owners;
    bit retiring;
    longint retired_cycle;
  } owner_t;

  typedef struct {
    int port;
    longint va_first;
    longint va_last;
    logic [63:0] strb;
    int nth;
    bit commit;
    int commit_seq;
    logic [1:0] resp;
    int count;
    bit once_per_line;
  } error_rule_t;

  class tile_rec;
    int id;
    int channel;
    int seq;
    descriptor_t desc;
    beat_t beats[$];
    int accepted;
    int pending_bytes;
    longint flag_line;
    int flag_lane;
    bit done;
    longint done_cycle;
    longint first_beat_cycle;
    longint last_beat_cycle;
    bit commit_seen;
    longint commit_aw_cycle;
    bit committed;
    longint commit_cycle;
    bit dead;
    bit check_single_issue;
    bit check_one_write;
  endclass

  function automatic logic [63:0] byte_range(int lo, int hi);
    logic [63:0] ones;
    ones = '1;
    return (ones >> (63 - hi)) & (ones << lo);
  endfunction

  function automatic logic [511:0] expand(logic [63:0] strb);
    logic [511:0] bits;
    for (int k = 0; k < 64; k++) bits[8*k +: 8] = {8{strb[k]}};
    return bits;
  endfunction

  function automatic logic [63:0] equal_bytes(logic [511:0] a, logic [511:0] b);
    logic [63:0] same;
    for (int k = 0; k < 64; k++) same[k] = (a[8*k +: 8] === b[8*k +: 8]);
    return same;
  endfunction

  function automatic int count_ones(logic [63:0] bits);
    int n = 0;
    for (int k = 0; k < 64; k++) n += int'(bits[k]);
    return n;
  endfunction

  // tile walk, outermost dimension first
  function automatic void walk(descriptor_t d, ref beat_t beats[$]);
    longint start;
    longint stop;
    longint line_start;
    int lo;
    int hi;
    beat_t b;
    beats.delete();
    for (int i3 = 0; i3 <= int'(d.count3_m1); i3++) begin
      for (int i2 = 0; i2 <= int'(d.count2_m1); i2++) begin
        for (int i1 = 0; i1 <= int'(d.count1_m1); i1++) begin
          start = longint'(d.base) * 16 + longint'(i1) * longint'(d.stride1) * 16
                + longint'(i2) * longint'(d.stride2) * 16 + longint'(i3) * longint'(d.stride3) * 16;
          start = start & VA_MASK;
          stop = start + (longint'(d.row_len_m1) + 1) * 16 - 1;
          for (longint line = start >> 6; line <= (stop >> 6); line++) begin
            line_start = line * 64;
            lo = (start > line_start) ? int'(start - line_start) : 0;
            hi = (stop < line_start + 63) ? int'(stop - line_start) : 63;
            b.line = line & LINE_MASK;
            b.strb = byte_range(lo, hi);
            beats.push_back(b);
          end
        end
      end
    end
  endfunction

  function automatic descriptor_t make_descriptor(longint base_va, int row_bytes,
      int count1, longint stride1_bytes, int count2, longint stride2_bytes,
      int count3, longint stride3_bytes, longint flag_va);
    descriptor_t d;
    d.base = (base_va & VA_MASK) >> 4;
    d.row_len_m1 = row_bytes / 16 - 1;
    d.count1_m1 = count1 - 1;
    d.count2_m1 = count2 - 1;
    d.count3_m1 = count3 - 1;
    d.stride1 = stride1_bytes / 16;
    d.stride2 = stride2_bytes / 16;
    d.stride3 = stride3_bytes / 16;
    d.flag_word = (flag_va & VA_MASK) >> 3;
    return d;
  endfunction

  function automatic logic [DESC_W-1:0] encode_descriptor(int channel, descriptor_t d);
    return {d, 2'(channel)};
  endfunction

  // beat data: mode 0 gives each byte lane a value that changes with every beat of
  // the channel, so a rewritten byte differs from its earlier value for 255 beats;
  // mode 1 alternates two complementary patterns so every bit toggles every beat
  function automatic logic [511:0] beat_value(int mode, int channel, int serial);
    logic [511:0] value;
    if (mode == 1) begin
      value = {16{32'hA5C3_5A3C}};
      if (serial % 2 == 1) value = ~value;
    end else begin
      for (int k = 0; k < 64; k++) value[8*k +: 8] = 8'(serial + 29 * k + 71 * channel);
    end
    return value;
  endfunction

  function automatic longint table_key(int asid, longint vpn);
    return (longint'(asid) << VPN_W) | vpn;
  endfunction

  class wdma_model;
    longint cycle;
    int errors;
    int reports;
    int asid[CHANNELS];

    // translation
    entry_t page_table[longint];
    owner_t owner[longint];
    int requests[longint];
    longint first_request[longint];
    longint last_request[longint];
    bit faulted_page[longint];

    // memory
    image_line_t expected[longint];
    image_line_t image[longint];
    pending_t pending[longint][$];
    int aw_count[longint];
    longint first_aw[longint];
    longint single_issue_beat[longint];

    // tiles and commits
    tile_rec tiles[$];
    int order[CHANNELS][$];
    int next_seq[CHANNELS];
    int commits_ok[CHANNELS];
    longint commit_ok_cycle[CHANNELS];
    int writes_issued[CHANNELS];
    int data_writes[CHANNELS];
    bit commit_failed[CHANNELS];

    // ports
    flight_t flight[CHANNELS][128];
    int aw_order[CHANNELS][$];
    w_beat_t w_queue[CHANNELS][$];
    int paired_now[CHANNELS][$];
    logic [63:0] busy[longint];
    byte_times_t released[longint];
    int data_in_flight[longint];
    error_rule_t rules[$];
    bit rule_line_used[longint];
    bit stop_line[longint];
    int error_responses[CHANNELS];
    int line_overlaps;

    function new();
      errors = 0;
      line_overlaps = 0;
      reports = 0;
      cycle = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        asid[c] = 0;
        next_seq[c] = 0;
        commits_ok[c] = 0;
        commit_ok_cycle[c] = 0;
        writes_issued[c] = 0;
        data_writes[c] = 0;
        commit_failed[c] = 0;
        error_responses[c] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (reports < MAX_REPORTS) $display("ERROR cycle %0d: %s", cycle, message);
      if (reports == MAX_REPORTS) $display("ERROR further errors not shown");
      reports++;
    endfunction

    // page table
    function void map(int table_asid, int channel, longint vpn, longint ppn);
      entry_t e;
      owner_t o;
      e.ppn = ppn;
      e.faults = 0;
      e.fix_after = 0;
      page_table[table_key(table_asid, vpn)] = e;
      if (owner.exists(ppn)) begin
        o = owner[ppn];
        if (o.vpn != vpn) fail($sformatf("bench maps physical page %h twice", ppn));
      end else begin
        o.vpn = vpn;
        o.owners = '0;
        o.retiring = 0;
        o.retired_cycle = -1;
      end
      o.owners[channel] = 1'b1;
      owner[ppn] = o;
    endfunction

    // a page that faults until the bench has resumed after fix_after of its stops
    function void set_faults(int table_asid, longint vpn, int faults, int fix_after);
      longint key = table_key(table_asid, vpn);
      if (!page_table.exists(key)) begin
        fail($sformatf("bench sets faults on unmapped page %h", vpn));
        return;
      end
      page_table[key].faults = faults;
      page_table[key].fix_after = fix_after;
    endfunction

    function void fix_page(int table_asid, longint vpn);
      longint key = table_key(table_asid, vpn);
      if (!page_table.exists(key) || page_table[key].fix_after <= 0) return;
      page_table[key].fix_after--;
      if (page_table[key].fix_after == 0) page_table[key].faults = 0;
    endfunction

    function void fix_pages(int table_asid);
      foreach (page_table[key]) begin
        if ((key >> VPN_W) == longint'(table_asid) && page_table[key].fix_after > 0) begin
          page_table[key].faults = 0;
          page_table[key].fix_after = 0;
        end
      end
    endfunction

    function void remap(int table_asid, int channel, longint vpn, longint new_ppn);
      longint key = table_key(table_asid, vpn);
      longint old_ppn = page_table[key].ppn;
      owner[old_ppn].retiring = 1;
      map(table_asid, channel, vpn, new_ppn);
    endfunction

    // pages remapped since the last flush or core reset are retired from now on
    function void retire_remapped();
      foreach (owner[ppn]) begin
        if (owner[ppn].retiring && owner[ppn].retired_cycle < 0) owner[ppn].retired_cycle = cycle;
      end
    endfunction

    function void iommu_lookup(int req_asid, longint vpn, output bit fault, output longint ppn);
      longint key = table_key(req_asid, vpn);
      if (requests.exists(key)) requests[key]++;
      else begin
        requests[key] = 1;
        first_request[key] = cycle;
      end
      last_request[key] = cycle;
      fault = 1;
      ppn = '0;
      if (page_table.exists(key)) begin
        if (page_table[key].faults == 0) begin
          fault = 0;
          ppn = page_table[key].ppn;
        end else if (page_table[key].faults > 0) page_table[key].faults--;
      end
      if (fault) faulted_page[key] = 1;
    endfunction

    function int request_count(int req_asid, longint vpn);
      longint key = table_key(req_asid, vpn);
      return requests.exists(key) ? requests[key] : 0;
    endfunction

    // tiles
    function int add_tile(int channel, descriptor_t d, int check_single_issue);
      tile_rec t = new;
      longint flag_line;
      int lane;
      t.id = tiles.size();
      t.channel = channel;
      t.desc = d;
      walk(d, t.beats);
      t.accepted = 0;
      t.pending_bytes = 0;
      next_seq[channel]++;
      t.seq = next_seq[channel];
      t.flag_line = longint'(d.flag_word) >> 3;
      t.flag_lane = int'(d.flag_word[2:0]);
      t.done = 0;
      t.commit_seen = 0;
      t.committed = 0;
      t.dead = 0;
      t.check_single_issue = check_single_issue != 0;
      t.check_one_write = check_single_issue == 2;
      tiles.push_back(t);
      order[channel].push_back(t.id);
      flag_line = t.flag_line;
      lane = t.flag_lane;
      if (!expected.exists(flag_line)) expected[flag_line] = '{default: '0};
      expected[flag_line].data[64*lane +: 64] = 64'(t.seq);
      expected[flag_line].mask[8*lane +: 8] = 8'hFF;
      expected[flag_line].uncertain[8*lane +: 8] = 8'h00;
      return t.id;
    endfunction

    function void add_rule(int port, bit commit, logic [1:0] resp, int count = 1, longint va_first = -1,
        longint va_last = -1, logic [63:0] strb = '0, int nth = -1, int commit_seq = -1, bit once_per_line = 0);
      error_rule_t r;
      r.once_per_line = once_per_line;
      r.port = port;
      r.commit = commit;
      r.resp = resp;
      r.count = count;
      r.va_first = va_first;
      r.va_last = (va_last < 0) ? va_first : va_last;
      r.strb = strb;
      r.nth = nth;
      r.commit_seq = commit_seq;
      rules.push_back(r);
    endfunction

    function int rules_left();
      int n = 0;
      foreach (rules[k]) n += rules[k].count;
      return n;
    endfunction

    function void check_done(tile_rec t);
      if (!t.done && t.accepted == t.beats.size() && t.pending_bytes == 0) begin
        t.done = 1;
        t.done_cycle = cycle;
      end
    endfunction

    function void beat_accepted(int tile_id, logic [511:0] data, logic [63:0] strb);
      tile_rec t = tiles[tile_id];
      longint line = t.beats[t.accepted].line;
      logic [511:0] bits = expand(strb);
      pending_t p;
      int last;
      logic [63:0] added;
      if (!expected.exists(line)) expected[line] = '{default: '0};
      expected[line].data = (expected[line].data & ~bits) | (data & bits);
      expected[line].mask |= strb;
      expected[line].uncertain &= ~strb;
      if (strb != '0) begin
        if (!pending.exists(line)) pending[line] = {};
        last = pending[line].size() - 1;
        if (last < 0 || pending[line][last].tile != tile_id) begin
          p.tile = tile_id;
          p.mask = '0;
          p.value = '0;
          pending[line].push_back(p);
          last++;
        end
        p = pending[line][last];
        added = strb & ~p.mask;
        t.pending_bytes += count_ones(added);
        p.mask |= strb;
        p.value = (p.value & ~bits) | (data & bits);
        pending[line][last] = p;
      end
      if (t.check_single_issue) single_issue_beat[line] = cycle;
      if (t.accepted == 0) t.first_beat_cycle = cycle;
      t.last_beat_cycle = cycle;
      t.accepted++;
      check_done(t);
    endfunction

    function logic [63:0] pending_mask(int channel, longint va_line);
      logic [63:0] mask = '0;
      if (pending.exists(va_line)) begin
        foreach (pending[va_line][k]) begin
          if (tiles[pending[va_line][k].tile].channel == channel) mask |= pending[va_line][k].mask;
        end
      end
      return mask;
    endfunction

    // fabric events
    function void aw_event(int port, int id, logic [47:0] addr, logic [7:0] len, logic [2:0] size,
        logic [1:0] burst);
      flight_t f;
      tile_rec t;
      longint key;
      if (len !== AXI_LEN_SINGLE || size !== AXI_SIZE_64B || burst !== AXI_BURST_INCR)
        fail($sformatf("port %0d: awlen %h awsize %h awburst %h, expected 0, 6, 1", port, len, size, burst));
      if (addr[5:0] !== 6'd0) fail($sformatf("port %0d: awaddr %h is not 64-byte aligned", port, addr));
      if (!(id <= TRACKER_ENTRIES - 1 || id == int'(COMMIT_ID)))
        fail($sformatf("port %0d: awid %0d outside 0 to %0d and not %0d", port, id, TRACKER_ENTRIES - 1, COMMIT_ID));
      // the older write is dropped so that later W beats still pair with their own AW
      if (flight[port][id].valid) begin
        fail($sformatf("port %0d: awid %0d reused while its write is in flight", port, id));
        if (flight[port][id].paired && busy.exists(flight[port][id].line)) busy[flight[port][id].line] &= ~flight[port][id].strb;
      end
      f = '{default: '0};
      f.valid = 1;
      f.commit = (id == int'(COMMIT_ID));
      f.line = longint'(addr) >> 6;
      f.aw_cycle = cycle;
      f.tile = -1;
      if (f.commit) begin
        if (order[port].size() == 0) begin
          fail($sformatf("port %0d: commit write with no tile waiting for its commit", port));
        end else begin
          t = tiles[order[port][0]];
          f.tile = t.id;
          if (!t.done)
            fail($sformatf("port %0d: commit of tile %0d issued before every byte was acknowledged (%0d bytes, %0d of %0d beats)",
                           port, t.seq, t.pending_bytes, t.accepted, t.beats.size()));
          if (!t.commit_seen) begin
            t.commit_seen = 1;
            t.commit_aw_cycle = cycle;
          end
        end
      end else begin
        writes_issued[port]++;
        key = (longint'(port) << LINE_ADDR_W) | f.line;
        if (data_in_flight.exists(key) && data_in_flight[key] > 0)
          fail($sformatf("port %0d: data write id %0d to line %h issued while another data write to that line is in flight",
                         port, id, f.line << 6));
        data_in_flight[key] = data_in_flight.exists(key) ? data_in_flight[key] + 1 : 1;
      end
      if (aw_count.exists(f.line)) aw_count[f.line]++;
      else begin
        aw_count[f.line] = 1;
        first_aw[f.line] = cycle;
      end
      flight[port][id] = f;
      aw_order[port].push_back(id);
      pair(port);
    endfunction

    function void w_event(int port, logic [511:0] data, logic [63:0] strb, logic last);
      w_beat_t w;
      if (last !== 1'b1) fail($sformatf("port %0d: wlast is not 1", port));
      if (strb == '0) fail($sformatf("port %0d: write with an empty strobe", port));
      w.data = data;
      w.strb = strb;
      w.cycle = cycle;
      w_queue[port].push_back(w);
      pair(port);
    endfunction

    function void pair(int port);
      int id;
      w_beat_t w;
      while (aw_order[port].size() > 0 && w_queue[port].size() > 0) begin
        id = aw_order[port].pop_front();
        w = w_queue[port].pop_front();
        form(port, id, w);
        paired_now[port].push_back(id);
      end
    endfunction

    function logic [1:0] decide_response(int port, flight_t f, int seq);
      for (int k = 0; k < rules.size(); k++) begin
        if (rules[k].count <= 0) continue;
        if (rules[k].port >= 0 && rules[k].port != port) continue;
        if (rules[k].commit != f.commit) continue;
        if (f.commit && rules[k].commit_seq >= 0 && rules[k].commit_seq != seq) continue;
        if (rules[k].va_first >= 0 && (f.va_line < rules[k].va_first || f.va_line > rules[k].va_last)) continue;
        if (rules[k].strb != '0 && (rules[k].strb & f.strb) == '0) continue;
        if (rules[k].nth >= 0 && rules[k].nth != data_writes[port]) continue;
        if (rules[k].once_per_line) begin
          if (rule_line_used.exists((longint'(k) << LINE_ADDR_W) | f.va_line)) continue;
          rule_line_used[(longint'(k) << LINE_ADDR_W) | f.va_line] = 1;
        end
        rules[k].count--;
        return rules[k].resp;
      end
      return RESP_OKAY;
    endfunction

    function void form(int port, int id, w_beat_t w);
      flight_t f = flight[port][id];
      longint ppn = f.line >> (PAGE_OFFSET_W - 6);
      logic [63:0] in_flight;
      logic [63:0] unwritten;
      logic [511:0] bits;
      tile_rec t;
      int seq = -1;
      f.paired = 1;
      f.strb = w.strb;
      f.data = w.data;
      f.w_cycle = w.cycle;
      f.va_line = -1;
      f.resp = RESP_OKAY;
      if (!owner.exists(ppn)) begin
        fail($sformatf("port %0d: write to physical line %h, a page the bench never mapped", port, f.line));
      end else begin
        f.va_line = (owner[ppn].vpn << (PAGE_OFFSET_W - 6)) | (f.line & 63);
        if (!owner[ppn].owners[port])
          fail($sformatf("port %0d: write to physical page %h, which belongs to another channel's address space", port, ppn));
        if (owner[ppn].retired_cycle >= 0 && f.aw_cycle > owner[ppn].retired_cycle)
          fail($sformatf("port %0d: write (id %0d, virtual line %h) to old page %h, issued after the flush or core reset that retired it",
                         port, id, f.va_line << 6, ppn));
      end
      in_flight = busy.exists(f.line) ? busy[f.line] : '0;
      if ((in_flight & w.strb) != '0)
        fail($sformatf("port %0d: write id %0d to line %h carries bytes %h that another write in flight also carries",
                       port, id, f.line << 6, in_flight & w.strb));
      if (in_flight != '0) line_overlaps++;
      if (released.exists(f.line)) begin
        for (int k = 0; k < 64; k++) begin
          if (w.strb[k] && !in_flight[k] && released[f.line].at[k] >= f.aw_cycle) begin
            fail($sformatf("port %0d: write id %0d to line %h issued at cycle %0d while byte %0d was still in flight in a write answered at cycle %0d",
                           port, id, f.line << 6, f.aw_cycle, k, released[f.line].at[k]));
            break;
          end
        end
      end
      busy[f.line] = in_flight | w.strb;
      if (f.commit) begin
        if (f.tile >= 0) begin
          t = tiles[f.tile];
          seq = t.seq;
          if (f.va_line != t.flag_line)
            fail($sformatf("port %0d: commit of tile %0d to virtual line %h, expected flag line %h", port, t.seq, f.va_line << 6, t.flag_line << 6));
          if (w.strb !== (64'hFF << (8 * t.flag_lane)))
            fail($sformatf("port %0d: commit of tile %0d with strobe %h, expected lane %0d", port, t.seq, w.strb, t.flag_lane));
          if (w.data[64*t.flag_lane +: 64] !== 64'(t.seq))
            fail($sformatf("port %0d: commit flag value %0d, expected sequence number %0d", port, w.data[64*t.flag_lane +: 64], t.seq));
        end
      end else if (f.va_line >= 0) begin
        data_writes[port]++;
        unwritten = w.strb & ~pending_mask(port, f.va_line);
        if (unwritten != '0)
          fail($sformatf("port %0d: data write to virtual line %h carries bytes %h that are already acknowledged or were never written, or whose tile has committed",
                         port, f.va_line << 6, unwritten));
      end
      f.resp = decide_response(port, f, seq);
      if (f.resp == RESP_OKAY && f.va_line >= 0) begin
        bits = expand(w.strb);
        if (!image.exists(f.va_line)) image[f.va_line] = '{default: '0};
        image[f.va_line].data = (image[f.va_line].data & ~bits) | (w.data & bits);
        image[f.va_line].mask |= w.strb;
      end
      flight[port][id] = f;
    endfunction

    function void b_event(int port, int id);
      flight_t f = flight[port][id];
      tile_rec t;
      logic [63:0] remaining;
      logic [63:0] hit;
      logic [63:0] cleared;
      longint line;
      pending_t p;
      flight[port][id].valid = 0;
      busy[f.line] &= ~f.strb;
      if (busy[f.line] == '0) busy.delete(f.line);
      if (!released.exists(f.line)) for (int k = 0; k < 64; k++) released[f.line].at[k] = -1;
      for (int k = 0; k < 64; k++) if (f.strb[k]) released[f.line].at[k] = cycle;
      if (!f.commit) begin
        line = (longint'(port) << LINE_ADDR_W) | f.line;
        if (data_in_flight.exists(line)) data_in_flight[line]--;
      end
      if (f.resp != RESP_OKAY) begin
        error_responses[port]++;
        if (f.va_line >= 0) stop_line[(longint'(port) << LINE_ADDR_W) | f.va_line] = 1;
        if (f.commit) commit_failed[port] = 1;
        return;
      end
      if (f.commit) begin
        if (f.tile >= 0 && order[port].size() > 0 && order[port][0] == f.tile) begin
          t = tiles[f.tile];
          t.committed = 1;
          t.commit_cycle = cycle;
          void'(order[port].pop_front());
          commits_ok[port]++;
          commit_ok_cycle[port] = cycle;
          commit_failed[port] = 0;
        end
        return;
      end
      line = f.va_line;
      if (line < 0 || !pending.exists(line)) return;
      remaining = f.strb;
      for (int k = 0; k < pending[line].size(); k++) begin
        p = pending[line][k];
        t = tiles[p.tile];
        if (t.channel != port) continue;
        hit = p.mask & remaining;
        cleared = hit & equal_bytes(p.value, f.data);
        p.mask &= ~cleared;
        t.pending_bytes -= count_ones(cleared);
        remaining &= ~hit;
        pending[line][k] = p;
        check_done(t);
      end
      for (int k = pending[line].size() - 1; k >= 0; k--) begin
        if (pending[line][k].mask == '0) pending[line].delete(k);
      end
      if (pending[line].size() == 0) pending.delete(line);
    endfunction

    function int resident_lines(int channel);
      int n = 0;
      foreach (pending[line]) begin
        foreach (pending[line][k]) begin
          if (tiles[pending[line][k].tile].channel == channel && pending[line][k].mask != '0) n++;
        end
      end
      return n;
    endfunction

    // a core reset loses every tile not yet committed: their bytes may or may not have reached memory
    function void core_reset();
      tile_rec t;
      for (int c = 0; c < CHANNELS; c++) begin
        foreach (order[c][k]) begin
          t = tiles[order[c][k]];
          t.dead = 1;
          for (int b = 0; b < t.accepted; b++) expected[t.beats[b].line].uncertain |= t.beats[b].strb;
          expected[t.flag_line].uncertain[8*t.flag_lane +: 8] = 8'hFF;
        end
        order[c].delete();
        for (int id = 0; id < 128; id++) flight[c][id].valid = 0;
        aw_order[c].delete();
        w_queue[c].delete();
        paired_now[c].delete();
        next_seq[c] = 0;
        commits_ok[c] = 0;
        commit_ok_cycle[c] = cycle;
        writes_issued[c] = 0;
        commit_failed[c] = 0;
      end
      pending.delete();
      busy.delete();
      released.delete();
      data_in_flight.delete();
    endfunction

    function bit quiet();
      for (int c = 0; c < CHANNELS; c++) begin
        if (order[c].size() != 0) return 0;
        if (aw_order[c].size() != 0 || w_queue[c].size() != 0) return 0;
        for (int id = 0; id < 128; id++) if (flight[c][id].valid) return 0;
      end
      return 1;
    endfunction

    function void final_check();
      image_line_t e;
      image_line_t m;
      logic [63:0] checked;
      logic [63:0] wrong;
      logic [63:0] stray;
      int lines = 0;
      foreach (expected[line]) begin
        e = expected[line];
        m = image.exists(line) ? image[line] : '{default: '0};
        checked = e.mask & ~e.uncertain;
        wrong = checked & ~(m.mask & equal_bytes(e.data, m.data));
        if (wrong != '0)
          fail($sformatf("memory at virtual line %h: bytes %h differ from the model (expected %h, found %h)",
                         line << 6, wrong, e.data & expand(wrong), m.data & expand(wrong)));
        lines++;
      end
      foreach (image[line]) begin
        m = image[line];
        e = expected.exists(line) ? expected[line] : '{default: '0};
        stray = m.mask & ~e.mask;
        if (stray != '0) fail($sformatf("memory at virtual line %h: bytes %h written that no beat or flag wrote", line << 6, stray));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (order[c].size() != 0) fail($sformatf("channel %0d: %0d tiles never committed", c, order[c].size()));
        for (int id = 0; id < 128; id++)
          if (flight[c][id].valid) fail($sformatf("port %0d: write id %0d still in flight at the end", c, id));
      end
      foreach (tiles[k]) begin
        if (tiles[k].check_single_issue && !tiles[k].dead) check_single_issue(tiles[k]);
      end
      $display("model: %0d lines compared, %0d tiles", lines, tiles.size());
    endfunction

    // two beats to one line leave as one write unless part of the line was issued before its last beat came
    function void check_single_issue(tile_rec t);
      bit seen[longint];
      longint va_line;
      longint pline;
      longint key;
      for (int b = 0; b < t.beats.size(); b++) begin
        va_line = t.beats[b].line;
        if (seen.exists(va_line)) continue;
        seen[va_line] = 1;
        key = table_key(asid[t.channel], va_line >> (PAGE_OFFSET_W - 6));
        if (!page_table.exists(key)) continue;
        pline = (page_table[key].ppn << (PAGE_OFFSET_W - 6)) | (va_line & 63);
        if (!aw_count.exists(pline)) begin
          fail($sformatf("tile %0d of channel %0d: line %h never written", t.seq, t.channel, va_line << 6));
        end else if (aw_count[pline] > 1) begin
          if (t.check_one_write)
            fail($sformatf("tile %0d of channel %0d: line %h left as %0d writes, although the line was never full and the buffer never under pressure before the tile's last beat",
                           t.seq, t.channel, va_line << 6, aw_count[pline]));
          else if (first_aw[pline] > single_issue_beat[va_line])
            fail($sformatf("tile %0d of channel %0d: line %h left as %0d writes, none issued before its last beat",
                           t.seq, t.channel, va_line << 6, aw_count[pline]));
          else
            $display("note: line %h issued before its last beat, %0d writes", va_line << 6, aw_count[pline]);
        end
      end
    endfunction

  endclass

endpackage
