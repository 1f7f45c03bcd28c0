-- one rule is one clock cycle: every stage reads the present state and
-- writes the next one, so a table written in a cycle is seen in the next

const
  LINES: 4;
  IDS: 2;
  BYTES: 2;
  ADDRS: 2;
  BEATS: 4;

type
  line_t: 0..LINES-1;
  line_or_none_t: 0..LINES;
  id_t: 0..IDS-1;
  id_or_none_t: 0..IDS;
  byte_t: 0..BYTES-1;
  addr_t: 0..ADDRS-1;
  beat_choice_t: 0..ADDRS*3;
  beat_count_t: 0..BEATS;
  count_t: 0..IDS;
  mask_t: array[byte_t] of boolean;

  line_state_t: record
    valid: boolean;
    tag: addr_t;
    open: boolean;
    issued: mask_t;
    pending: boolean;
    in_flight: count_t;
    has_older: boolean;
    older: line_t;
    written_clean: boolean;
    acked_clean: boolean;
  end;

  lookup_stage_t: record
    valid: boolean;
    addr: addr_t;
    strobe: mask_t;
  end;
  merge_stage_t: record
    valid: boolean;
    addr: addr_t;
    strobe: mask_t;
    hit: boolean;
    line: line_t;
  end;
  issue_stage_t: record
    valid: boolean;
    line: line_t;
    id: id_t;
    row: mask_t;
  end;
  lookup_ack_stage_t: record
    valid: boolean;
    id: id_t;
  end;
  write_ack_stage_t: record
    valid: boolean;
    id: id_t;
    line: line_t;
    strobe: mask_t;
  end;

  tracker_state_t: enum {T_FREE, T_RESERVED, T_SENT};
  tracker_t: record
    state: tracker_state_t;
    line: line_t;
    strobe: mask_t;
  end;

var
  line: array[line_t] of line_state_t;
  written_row: array[line_t] of mask_t;
  acked_row: array[line_t] of mask_t;
  tracker: array[id_t] of tracker_t;
  lookup: lookup_stage_t;
  merge: merge_stage_t;
  issue: issue_stage_t;
  lookup_ack: lookup_ack_stage_t;
  write_ack: write_ack_stage_t;
  beats_left: beat_count_t;

  -- fabric and reference values
  outstanding: array[id_t] of boolean;
  landed_acks: array[line_t] of mask_t;

function strobe_of(code: 1..3): mask_t;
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

function written_mask(l: line_t): mask_t;
var m: mask_t;
begin
  for b: byte_t do
    m[b] := !line[l].written_clean & written_row[l][b];
  end;
  return m;
end;

function acked_mask(l: line_t): mask_t;
var m: mask_t;
begin
  for b: byte_t do
    m[b] := !line[l].acked_clean & acked_row[l][b];
  end;
  return m;
end;

function open_line_for(a: addr_t): line_or_none_t;
begin
  for l: line_t do
    if line[l].valid & line[l].open & line[l].tag = a then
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

-- second lookup stage
function merge_hits(): boolean;
begin
  return merge.valid & merge.hit & !overlaps(merge.strobe, line[merge.line].issued);
end;

function merge_allocates(): boolean;
begin
  return merge.valid & !merge_hits();
end;

-- first lookup stage, with the allocation in the second stage forwarded
function lookup_line(): line_or_none_t;
begin
  if !lookup.valid then
    return LINES;
  end;
  if merge_allocates() & merge.addr = lookup.addr then
    return free_line();
  end;
  return open_line_for(lookup.addr);
end;

function fully_acked(l: line_t): boolean;
var w: mask_t; a: mask_t;
begin
  w := written_mask(l);
  a := acked_mask(l);
  return forall b: byte_t do w[b] -> a[b] end;
end;

function older_ready(l: line_t): boolean;
var k: line_t;
begin
  if !line[l].has_older then
    return true;
  end;
  k := line[l].older;
  return !line[k].pending & line[k].in_flight = 0
         & !(issue.valid & issue.line = k);
end;

function issue_eligible(l: line_t): boolean;
begin
  return line[l].valid & line[l].pending & older_ready(l)
         & !(issue.valid & issue.line = l)
         & !(merge_hits() & merge.line = l)
         & lookup_line() != l
         & free_id() != IDS;
end;

startstate
begin
  for l: line_t do
    undefine line[l];
    line[l].valid := false;
    for b: byte_t do
      written_row[l][b] := true;
      acked_row[l][b] := true;
    end;
    undefine landed_acks[l];
  end;
  for i: id_t do
    undefine tracker[i];
    tracker[i].state := T_FREE;
    outstanding[i] := false;
  end;
  undefine lookup;
  lookup.valid := false;
  undefine merge;
  merge.valid := false;
  undefine issue;
  issue.valid := false;
  undefine lookup_ack;
  lookup_ack.valid := false;
  undefine write_ack;
  write_ack.valid := false;
  beats_left := BEATS;
end;

ruleset beat: beat_choice_t; response: id_or_none_t; selected: line_or_none_t do
  rule "cycle"
    (beat > 0 -> beats_left > 0)
    & (response != IDS -> outstanding[response])
    & (selected != LINES -> issue_eligible(selected))
  ==>
  var
    next_line: array[line_t] of line_state_t;
    next_written: array[line_t] of mask_t;
    next_acked: array[line_t] of mask_t;
    next_tracker: array[id_t] of tracker_t;
    next_outstanding: array[id_t] of boolean;
    next_landed: array[line_t] of mask_t;
    next_lookup: lookup_stage_t;
    next_merge: merge_stage_t;
    next_issue: issue_stage_t;
    next_lookup_ack: lookup_ack_stage_t;
    next_write_ack: write_ack_stage_t;
    l: line_t;
    o: line_or_none_t;
    f: line_or_none_t;
    i: id_or_none_t;
    m: mask_t;
    a: mask_t;
    busy: mask_t;
  begin
    next_line := line;
    next_written := written_row;
    next_acked := acked_row;
    next_tracker := tracker;
    next_outstanding := outstanding;
    next_landed := landed_acks;

    -- acknowledgment write: masked write of ones, whole row while clean
    if write_ack.valid then
      l := write_ack.line;
      if line[l].acked_clean then
        next_acked[l] := write_ack.strobe;
        next_line[l].acked_clean := false;
      else
        for b: byte_t do
          if write_ack.strobe[b] then
            next_acked[l][b] := true;
          end;
        end;
      end;
      for b: byte_t do
        if write_ack.strobe[b] then
          next_landed[l][b] := true;
        end;
      end;
      for b: byte_t do
        a[b] := !next_line[l].acked_clean & next_acked[l][b];
      end;
      if a != next_landed[l] then
        error "acknowledged mask lost an acknowledgment";
      end;
      next_line[l].in_flight := next_line[l].in_flight - 1;
      undefine next_tracker[write_ack.id];
      next_tracker[write_ack.id].state := T_FREE;
    end;

    -- acknowledgment lookup by id
    undefine next_write_ack;
    next_write_ack.valid := false;
    if lookup_ack.valid then
      if tracker[lookup_ack.id].state != T_SENT then
        error "response for an id with no write";
      end;
      next_write_ack.valid := true;
      next_write_ack.id := lookup_ack.id;
      next_write_ack.line := tracker[lookup_ack.id].line;
      next_write_ack.strobe := tracker[lookup_ack.id].strobe;
    end;

    -- b handshake
    undefine next_lookup_ack;
    next_lookup_ack.valid := false;
    if response != IDS then
      next_outstanding[response] := false;
      next_lookup_ack.valid := true;
      next_lookup_ack.id := response;
    end;

    -- issue, second stage: strobe from the row read in the first
    if issue.valid then
      l := issue.line;
      for b: byte_t do
        m[b] := issue.row[b] & !line[l].issued[b];
      end;
      if !any(m) then
        error "write issued with an empty strobe";
      end;
      if outstanding[issue.id] then
        error "id used by two writes in flight";
      end;
      if line[l].has_older then
        o := line[l].older;
        if !fully_acked(o) then
          error "newer line issued before the older line is acknowledged";
        end;
      end;
      for b: byte_t do
        if m[b] then
          next_line[l].issued[b] := true;
        end;
      end;
      next_line[l].pending := false;
      next_line[l].in_flight := next_line[l].in_flight + 1;
      next_tracker[issue.id].state := T_SENT;
      next_tracker[issue.id].line := l;
      next_tracker[issue.id].strobe := m;
      next_outstanding[issue.id] := true;
    end;

    -- issue selection and row read
    undefine next_issue;
    next_issue.valid := false;
    if selected != LINES then
      i := free_id();
      next_tracker[i].state := T_RESERVED;
      next_issue.valid := true;
      next_issue.line := selected;
      next_issue.id := i;
      next_issue.row := written_mask(selected);
    end;

    -- second lookup stage: merge or allocate
    if merge.valid then
      -- bytes already issued, or read for issue in this cycle or the last
      for b: byte_t do
        busy[b] := false;
      end;
      if merge.hit then
        busy := line[merge.line].issued;
        if issue.valid & issue.line = merge.line then
          for b: byte_t do
            busy[b] := busy[b] | issue.row[b];
          end;
        end;
        if selected = merge.line then
          m := written_mask(merge.line);
          for b: byte_t do
            busy[b] := busy[b] | m[b];
          end;
        end;
      end;

      if merge_hits() then
        l := merge.line;
        if !line[l].valid | !line[l].open | line[l].tag != merge.addr then
          error "beat merged into a line that is not the open line of its address";
        end;
        if overlaps(merge.strobe, busy) then
          error "rewrite of an issued byte merged into its line";
        end;
      else
        o := open_line_for(merge.addr);
        if o != LINES then
          if !overlaps(merge.strobe, line[o].issued) then
            error "consecutive beats to one line allocate two lines";
          end;
          next_line[o].open := false;
        end;
        f := free_line();
        if f = LINES then
          error "no free line";
        end;
        l := f;
        next_line[l].valid := true;
        next_line[l].tag := merge.addr;
        next_line[l].open := true;
        for b: byte_t do
          next_line[l].issued[b] := false;
          next_landed[l][b] := false;
        end;
        next_line[l].in_flight := 0;
        next_line[l].has_older := (o != LINES);
        if o != LINES then
          next_line[l].older := o;
        else
          undefine next_line[l].older;
        end;
        next_line[l].written_clean := true;
        next_line[l].acked_clean := true;
      end;

      if next_line[l].written_clean then
        next_written[l] := merge.strobe;
        next_line[l].written_clean := false;
      else
        for b: byte_t do
          if merge.strobe[b] then
            next_written[l][b] := true;
          end;
        end;
      end;
      next_line[l].pending := true;
    end;

    -- first lookup stage
    undefine next_merge;
    next_merge.valid := false;
    if lookup.valid then
      o := lookup_line();
      next_merge.valid := true;
      next_merge.addr := lookup.addr;
      next_merge.strobe := lookup.strobe;
      next_merge.hit := (o != LINES);
      if o != LINES then
        next_merge.line := o;
      end;
    end;

    -- stream input
    undefine next_lookup;
    next_lookup.valid := false;
    if beat > 0 then
      next_lookup.valid := true;
      next_lookup.addr := (beat - 1) / 3;
      next_lookup.strobe := strobe_of((beat - 1) % 3 + 1);
      beats_left := beats_left - 1;
    end;

    line := next_line;
    written_row := next_written;
    acked_row := next_acked;
    tracker := next_tracker;
    outstanding := next_outstanding;
    landed_acks := next_landed;
    lookup := next_lookup;
    merge := next_merge;
    issue := next_issue;
    lookup_ack := next_lookup_ack;
    write_ack := next_write_ack;
  end;
end;

invariant "at most one open line per address"
  forall k: line_t do forall l: line_t do
    (k != l & line[k].valid & line[l].valid & line[k].tag = line[l].tag)
    -> !(line[k].open & line[l].open)
  end end;

function unissued_bytes(l: line_t): boolean;
var w: mask_t;
begin
  w := written_mask(l);
  return exists b: byte_t do w[b] & !line[l].issued[b] end;
end;

invariant "pending flag matches the written and issued masks"
  forall l: line_t do
    (line[l].valid & !(issue.valid & issue.line = l))
    -> (line[l].pending = unissued_bytes(l))
  end;

liveness "every beat merged, issued and acknowledged"
  beats_left = 0 & !lookup.valid & !merge.valid & !issue.valid
  & !lookup_ack.valid & !write_ack.valid
  & forall l: line_t do
      line[l].valid -> (!line[l].pending & line[l].in_flight = 0)
    end;
