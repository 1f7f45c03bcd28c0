-- one rule is one clock cycle: every stage reads the present state and
-- writes the next one, so a table written in a cycle is seen in the next

const
  LINES: 3;
  IDS: 2;
  BYTES: 2;
  ADDRS: 2;
  BEATS: 3;

type
  line_t: 0..LINES-1;
  line_or_none_t: 0..LINES;
  id_t: 0..IDS-1;
  id_or_none_t: 0..IDS;
  byte_t: 0..BYTES-1;
  addr_t: 0..ADDRS-1;
  strobe_code_t: 0..3;
  beat_choice_t: 0..ADDRS*8;
  beat_count_t: 0..BEATS;
  tile_t: 0..BEATS;
  mask_t: array[byte_t] of boolean;

  line_state_t: record
    valid: boolean;
    tag: addr_t;
    tile: tile_t;
    open: boolean;
    tail: boolean;
    dirty: boolean;
    in_flight: boolean;
    has_older: boolean;
    older: line_t;
    ack_clean: boolean;
  end;

  beat_t: record
    valid: boolean;
    addr: addr_t;
    strobe: mask_t;
    tile: tile_t;
    last: boolean;
  end;
  lookup_t: record
    beat: beat_t;
    hit: line_or_none_t;
    forward: boolean;
  end;
  merge_t: record
    valid: boolean;
    line: line_t;
    strobe: mask_t;
    allocate: boolean;
    tile: tile_t;
    last: boolean;
  end;

  read_stage_t: record
    valid: boolean;
    line: line_t;
    id: id_t;
  end;
  data_stage_t: record
    valid: boolean;
    line: line_t;
    id: id_t;
    written: mask_t;
    acked: mask_t;
    clean: boolean;
  end;
  out_stage_t: record
    valid: boolean;
    line: line_t;
    id: id_t;
    strobe: mask_t;
  end;
  ack_stage_t: record
    valid: boolean;
    id: id_t;
  end;
  update_stage_t: record
    valid: boolean;
    line: line_t;
  end;

  tracker_state_t: enum {T_FREE, T_RESERVED, T_SENT};
  tracker_t: record
    state: tracker_state_t;
    line: line_t;
    strobe: mask_t;
  end;

  -- reference values, not design state
  ghost_t: record
    order: beat_count_t;
    read: boolean;
    unsent: mask_t;
    unacked: mask_t;
    landed: mask_t;
  end;

var
  line: array[line_t] of line_state_t;
  written_row: array[line_t] of mask_t;
  acked_row: array[line_t] of mask_t;
  eligible: array[line_t] of boolean;
  release: line_or_none_t;
  tracker: array[id_t] of tracker_t;
  lookup1: beat_t;
  lookup2: lookup_t;
  merge: merge_t;
  read: read_stage_t;
  data: data_stage_t;
  out: out_stage_t;
  ack: ack_stage_t;
  update: update_stage_t;
  stream_tile: tile_t;
  beats_left: beat_count_t;

  outstanding: array[id_t] of boolean;
  ghost: array[line_t] of ghost_t;

function strobe_of(code: strobe_code_t): mask_t;
var m: mask_t;
begin
  m[0] := (code % 2 = 1);
  m[1] := (code >= 2);
  return m;
end;

function any(m: mask_t): boolean;
begin
  return exists b: byte_t do m[b] end;
end;

function overlaps(a: mask_t; b: mask_t): boolean;
begin
  return exists k: byte_t do a[k] & b[k] end;
end;

function tail_for(a: addr_t): line_or_none_t;
begin
  for l: line_t do
    if line[l].valid & line[l].tail & line[l].tag = a then
      return l;
    end;
  end;
  return LINES;
end;

function free_line(): line_or_none_t;
begin
  for l: line_t do
    if !line[l].valid then
      return l;
    end;
  end;
  return LINES;
end;

function free_id(): id_or_none_t;
begin
  for i: id_t do
    if tracker[i].state = T_FREE then
      return i;
    end;
  end;
  return IDS;
end;

-- lookup 1 compares the tags of the tail lines
function lookup1_hit(): line_or_none_t;
begin
  if !lookup1.valid then
    return LINES;
  end;
  return tail_for(lookup1.addr);
end;

-- lookup 2 takes a forwarded target from the merge stage
function lookup2_target(): line_or_none_t;
begin
  if !lookup2.beat.valid then
    return LINES;
  end;
  if lookup2.forward then
    return merge.line;
  end;
  return lookup2.hit;
end;

-- the line in the read stage counts as closed
function lookup2_merges(): boolean;
var t: line_or_none_t;
begin
  t := lookup2_target();
  if t = LINES then
    return false;
  end;
  return line[t].open & line[t].tile = lookup2.beat.tile
         & !(read.valid & read.line = t);
end;

function lookup2_waits(): boolean;
begin
  return lookup2.beat.valid & !lookup2_merges() & free_line() = LINES;
end;

function targeted(l: line_t): boolean;
begin
  return lookup1_hit() = l | lookup2_target() = l
         | (merge.valid & merge.line = l);
end;

function may_release(l: line_t): boolean;
begin
  return line[l].valid & !line[l].open & !line[l].dirty & !line[l].in_flight
         & !line[l].has_older & !targeted(l);
end;

function selectable(l: line_t): boolean;
begin
  return eligible[l]
         & !(read.valid & read.line = l)
         & !(data.valid & data.line = l)
         & free_id() != IDS;
end;

startstate
begin
  for l: line_t do
    undefine line[l];
    line[l].valid := false;
    -- power-up contents of the mask rows are taken as ones
    for b: byte_t do
      written_row[l][b] := true;
      acked_row[l][b] := true;
    end;
    eligible[l] := false;
    undefine ghost[l];
  end;
  release := LINES;
  for i: id_t do
    undefine tracker[i];
    tracker[i].state := T_FREE;
    outstanding[i] := false;
  end;
  undefine lookup1;
  lookup1.valid := false;
  undefine lookup2;
  lookup2.beat.valid := false;
  undefine merge;
  merge.valid := false;
  undefine read;
  read.valid := false;
  undefine data;
  data.valid := false;
  undefine out;
  out.valid := false;
  undefine ack;
  ack.valid := false;
  undefine update;
  update.valid := false;
  stream_tile := 0;
  beats_left := BEATS;
end;

-- beat 0 is no beat, otherwise address, byte enables and tile end
ruleset beat: beat_choice_t; response: id_or_none_t; selected: line_or_none_t do
  rule "cycle"
    (beat > 0 -> (beats_left > 0 & !lookup2_waits()))
    & (response != IDS -> outstanding[response])
    & (selected != LINES -> selectable(selected))
  ==>
  var
    next_line: array[line_t] of line_state_t;
    next_written: array[line_t] of mask_t;
    next_acked: array[line_t] of mask_t;
    next_eligible: array[line_t] of boolean;
    next_release: line_or_none_t;
    next_tracker: array[id_t] of tracker_t;
    next_outstanding: array[id_t] of boolean;
    next_ghost: array[line_t] of ghost_t;
    next_lookup1: beat_t;
    next_lookup2: lookup_t;
    next_merge: merge_t;
    next_read: read_stage_t;
    next_data: data_stage_t;
    next_out: out_stage_t;
    next_ack: ack_stage_t;
    next_update: update_stage_t;
    l: line_t;
    t: line_or_none_t;
    r: line_or_none_t;
    f: line_or_none_t;
    i: id_or_none_t;
    m: mask_t;
    a: mask_t;
    code: 0..7;
  begin
    next_line := line;
    next_written := written_row;
    next_acked := acked_row;
    next_tracker := tracker;
    next_outstanding := outstanding;
    next_ghost := ghost;

    -- b+2: line update
    if update.valid then
      l := update.line;
      for b: byte_t do
        a[b] := acked_row[l][b];
      end;
      if a != ghost[l].landed then
        error "acknowledged mask differs from the acknowledgments received";
      end;
      next_line[l].in_flight := false;
      next_line[l].ack_clean := false;
    end;

    -- b+1: tracker lookup, id freed, acknowledged-mask write
    undefine next_update;
    next_update.valid := false;
    if ack.valid then
      if tracker[ack.id].state != T_SENT then
        error "response for an id with no write";
      end;
      l := tracker[ack.id].line;
      m := tracker[ack.id].strobe;
      if line[l].ack_clean then
        next_acked[l] := m;
      else
        for b: byte_t do
          if m[b] then
            next_acked[l][b] := true;
          end;
        end;
      end;
      for b: byte_t do
        if m[b] then
          next_ghost[l].landed[b] := true;
          next_ghost[l].unacked[b] := false;
        end;
      end;
      undefine next_tracker[ack.id];
      next_tracker[ack.id].state := T_FREE;
      next_update.valid := true;
      next_update.line := l;
    end;

    -- b: response handshake
    undefine next_ack;
    next_ack.valid := false;
    if response != IDS then
      next_outstanding[response] := false;
      next_ack.valid := true;
      next_ack.id := response;
    end;

    -- x+3: write on the pins, tracker entry written
    if out.valid then
      l := out.line;
      if outstanding[out.id] then
        error "id used by two writes in flight";
      end;
      for j: id_t do
        if outstanding[j] & line[tracker[j].line].tag = line[l].tag then
          error "two writes to one line address in flight";
        end;
      end;
      for k: line_t do
        if k != l & line[k].valid & line[k].tag = line[l].tag
           & ghost[k].order < ghost[l].order & any(ghost[k].unacked) then
          error "newer line issued before the older line is acknowledged";
        end;
      end;
      next_tracker[out.id].state := T_SENT;
      next_tracker[out.id].line := l;
      next_tracker[out.id].strobe := out.strobe;
      next_outstanding[out.id] := true;
    end;

    -- x+2: strobe is written and not acknowledged
    undefine next_out;
    next_out.valid := false;
    if data.valid then
      l := data.line;
      for b: byte_t do
        m[b] := data.written[b] & !(!data.clean & data.acked[b]);
      end;
      if !any(m) then
        error "write issued with an empty strobe";
      end;
      for b: byte_t do
        if ghost[l].unsent[b] & !m[b] then
          error "merged byte missing from the write";
        end;
        next_ghost[l].unsent[b] := false;
      end;
      next_out.valid := true;
      next_out.line := l;
      next_out.id := data.id;
      next_out.strobe := m;
    end;

    -- x+1: macro read, line closed
    undefine next_data;
    next_data.valid := false;
    if read.valid then
      l := read.line;
      next_data.valid := true;
      next_data.line := l;
      next_data.id := read.id;
      next_data.written := written_row[l];
      next_data.acked := acked_row[l];
      next_data.clean := line[l].ack_clean;
      next_line[l].open := false;
      next_line[l].dirty := false;
      next_line[l].in_flight := true;
      next_ghost[l].read := true;
    end;

    -- x: selection, lowest free id
    undefine next_read;
    next_read.valid := false;
    if selected != LINES then
      i := free_id();
      next_tracker[i].state := T_RESERVED;
      next_read.valid := true;
      next_read.line := selected;
      next_read.id := i;
    end;

    -- x-1: eligible vector, less the lines that a beat still has to write
    for k: line_t do
      next_eligible[k] := line[k].valid & line[k].dirty & !line[k].in_flight
                          & !line[k].has_older & !targeted(k);
    end;

    -- release of the line chosen in the last cycle, then the next choice
    if release != LINES & may_release(release) then
      for k: line_t do
        if line[k].valid & line[k].has_older & line[k].older = release then
          next_line[k].has_older := false;
          undefine next_line[k].older;
        end;
      end;
      undefine next_line[release];
      next_line[release].valid := false;
      undefine next_ghost[release];
    end;
    next_release := LINES;
    for k: line_t do
      if next_release = LINES & may_release(k) then
        next_release := k;
      end;
    end;

    -- t0+3: merge stage writes the written mask, tile end closes the tile
    undefine next_merge;
    next_merge.valid := false;
    if merge.valid then
      l := merge.line;
      if ghost[l].read | (read.valid & read.line = l) then
        error "beat merged into a line after its issue read";
      end;
      if merge.allocate then
        next_written[l] := merge.strobe;
      else
        for b: byte_t do
          if merge.strobe[b] then
            next_written[l][b] := true;
          end;
        end;
      end;
      for b: byte_t do
        if merge.strobe[b] then
          next_ghost[l].unsent[b] := true;
          next_ghost[l].unacked[b] := true;
        end;
      end;
      if merge.last then
        for k: line_t do
          if line[k].valid & line[k].tile = merge.tile then
            next_line[k].open := false;
          end;
        end;
      end;
    end;

    -- t0+2: lookup 2 merges or allocates
    undefine next_lookup2;
    next_lookup2.beat.valid := false;
    if lookup2.beat.valid then
      t := lookup2_target();
      r := tail_for(lookup2.beat.addr);
      if lookup2_merges() then
        if t != r then
          error "beat merged into a line that is not the tail of its address";
        end;
        l := t;
        next_merge.allocate := false;
      elsif lookup2_waits() then
        -- the forwarded target is kept, because the merge stage empties
        next_lookup2 := lookup2;
        next_lookup2.hit := t;
        next_lookup2.forward := false;
      else
        if r != LINES then
          if line[r].open & line[r].tile = lookup2.beat.tile
             & !(read.valid & read.line = r) then
            error "consecutive beats to one line allocate two lines";
          end;
          if t != r then
            error "new line not linked to the tail of its address";
          end;
        end;
        l := free_line();
        next_line[l].valid := true;
        next_line[l].tag := lookup2.beat.addr;
        next_line[l].tile := lookup2.beat.tile;
        next_line[l].open := true;
        next_line[l].tail := true;
        next_line[l].dirty := false;
        next_line[l].in_flight := false;
        next_line[l].has_older := (t != LINES);
        if t != LINES then
          next_line[l].older := t;
          next_line[t].tail := false;
          next_line[t].open := false;
        else
          undefine next_line[l].older;
        end;
        next_line[l].ack_clean := true;
        if lookup1.valid then
          next_ghost[l].order := BEATS - beats_left - 2;
        else
          next_ghost[l].order := BEATS - beats_left - 1;
        end;
        next_ghost[l].read := false;
        for b: byte_t do
          next_ghost[l].unsent[b] := false;
          next_ghost[l].unacked[b] := false;
          next_ghost[l].landed[b] := false;
        end;
        next_merge.allocate := true;
      end;
      if !lookup2_waits() then
        if any(lookup2.beat.strobe) then
          next_line[l].dirty := true;
        end;
        next_merge.valid := true;
        next_merge.line := l;
        next_merge.strobe := lookup2.beat.strobe;
        next_merge.tile := lookup2.beat.tile;
        next_merge.last := lookup2.beat.last;
      end;
    end;

    -- t0+1: lookup 1, the hit vector and the forward compare registered
    undefine next_lookup1;
    next_lookup1.valid := false;
    if lookup2_waits() then
      next_lookup1 := lookup1;
    elsif lookup1.valid then
      next_lookup2.beat := lookup1;
      next_lookup2.hit := lookup1_hit();
      next_lookup2.forward := lookup2.beat.valid & lookup2.beat.addr = lookup1.addr;
    end;

    -- t0: stream handshake
    if beat > 0 then
      code := (beat - 1) % 8;
      next_lookup1.valid := true;
      next_lookup1.addr := (beat - 1) / 8;
      next_lookup1.strobe := strobe_of(code % 4);
      next_lookup1.tile := stream_tile;
      next_lookup1.last := (code >= 4);
      if code >= 4 then
        stream_tile := stream_tile + 1;
      end;
      beats_left := beats_left - 1;
    end;

    line := next_line;
    written_row := next_written;
    acked_row := next_acked;
    eligible := next_eligible;
    release := next_release;
    tracker := next_tracker;
    outstanding := next_outstanding;
    ghost := next_ghost;
    lookup1 := next_lookup1;
    lookup2 := next_lookup2;
    merge := next_merge;
    read := next_read;
    data := next_data;
    out := next_out;
    ack := next_ack;
    update := next_update;
  end;
end;

invariant "one tail line per address, and only a tail line is open"
  forall k: line_t do
    (line[k].valid & line[k].open) -> line[k].tail
  end
  & forall k: line_t do forall l: line_t do
      (k != l & line[k].valid & line[l].valid & line[k].tag = line[l].tag)
      -> !(line[k].tail & line[l].tail)
    end end;

invariant "a line with a write in flight is closed"
  forall l: line_t do
    (line[l].valid & line[l].in_flight) -> !line[l].open
  end;

liveness "every beat merged, issued and acknowledged"
  beats_left = 0 & !lookup1.valid & !lookup2.beat.valid & !merge.valid
  & !read.valid & !data.valid & !out.valid & !ack.valid & !update.valid
  & forall l: line_t do
      line[l].valid -> (!line[l].dirty & !line[l].in_flight)
    end;

cover "a beat selected in lookup 2 opens a linked line"
  lookup2.beat.valid & read.valid & lookup2_target() = read.line
  & line[read.line].open & line[read.line].tile = lookup2.beat.tile;

cover "acknowledgment writes in consecutive cycles"
  ack.valid & update.valid;

cover "empty line released"
  release != LINES & may_release(release) & !any(written_row[release]);
