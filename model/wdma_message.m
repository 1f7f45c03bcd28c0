-- every beat goes to one virtual line address, so all tiles share the line

const
  LINES: 3;
  IDS: 2;
  BYTES: 2;
  TILES: 2;
  BEATS: 2;
  VALUES: 4;

type
  line_t: 0..LINES-1;
  line_or_none_t: 0..LINES;
  id_t: 0..IDS-1;
  byte_t: 0..BYTES-1;
  tile_t: 0..TILES-1;
  tile_count_t: 0..TILES;
  beat_t: 0..BEATS-1;
  strobe_code_t: 0..3;
  value_t: 0..VALUES;
  page_t: 0..1;
  epoch_t: 0..1;
  mask_t: array[byte_t] of boolean;
  data_t: array[byte_t] of value_t;

  -- translation clients: the lines, then the flag of the oldest uncommitted tile
  client_t: 0..LINES;
  translation_state_t: enum {TR_NONE, TR_PENDING, TR_VALID, TR_FAULT};
  translation_t: record
    state: translation_state_t;
    page: page_t;
    epoch: epoch_t;
  end;
  fill_t: record
    valid: boolean;
    fault: boolean;
    page: page_t;
  end;

  line_state_t: record
    valid: boolean;
    tile: tile_t;
    open: boolean;
    tail: boolean;
    dirty: boolean;
    in_flight: boolean;
    failed: boolean;
    ack_clean: boolean;
    has_older: boolean;
    older: line_t;
    data: data_t;
  end;

  entry_t: record
    busy: boolean;
    line: line_t;
    tile: tile_t;
    strobe: mask_t;
    data: data_t;
    page: page_t;
    epoch: epoch_t;
  end;
  commit_entry_t: record
    busy: boolean;
    tile: tile_t;
    page: page_t;
    epoch: epoch_t;
  end;
  commit_state_t: enum {C_WAIT, C_FLIGHT, C_ERROR, C_DONE};

var
  -- channel
  line: array[line_t] of line_state_t;
  written_row: array[line_t] of mask_t;
  acked_row: array[line_t] of mask_t;
  translation: array[client_t] of translation_t;
  entry: array[id_t] of entry_t;
  commit_entry: commit_entry_t;
  commit_state: array[tile_t] of commit_state_t;
  commit_tile: tile_count_t;
  stream_tile: tile_count_t;
  stream_beat: beat_t;
  fault_stop: boolean;
  data_error_stop: boolean;
  commit_error_stop: boolean;
  flush_count: epoch_t;
  flushing: boolean;
  flush_done: boolean;

  -- iommu, fabric and software
  fill: array[client_t] of fill_t;
  page_map: page_t;
  faults_left: 0..1;
  errors_left: 0..1;
  flushes_left: 0..1;
  memory: data_t;
  flag: array[tile_t] of boolean;
  resume_allowed: boolean;

  -- reference values
  last_value: data_t;
  pending: array[tile_t] of mask_t;
  pending_value: array[tile_t] of data_t;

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

function acked_mask(l: line_t): mask_t;
var m: mask_t;
begin
  for b: byte_t do
    m[b] := !line[l].ack_clean & acked_row[l][b];
  end;
  return m;
end;

function unacked(l: line_t): mask_t;
var m: mask_t; a: mask_t;
begin
  a := acked_mask(l);
  for b: byte_t do
    m[b] := written_row[l][b] & !a[b];
  end;
  return m;
end;

function tail_line(): line_or_none_t;
begin
  for l: line_t do
    if line[l].valid & line[l].tail then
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

function merges(l: line_or_none_t): boolean;
begin
  if l = LINES then
    return false;
  end;
  return line[l].open & line[l].tile = stream_tile;
end;

function stopped(): boolean;
begin
  return fault_stop | data_error_stop | commit_error_stop;
end;

function drained(t: tile_t): boolean;
begin
  return stream_tile > t
         & forall l: line_t do
             (line[l].valid & line[l].tile = t)
             -> !(line[l].dirty | line[l].in_flight | line[l].failed
                  | translation[l].state = TR_FAULT)
           end;
end;

function flight_count(): 0..IDS+1;
var n: 0..IDS+1;
begin
  n := 0;
  for i: id_t do
    if entry[i].busy then
      n := n + 1;
    end;
  end;
  if commit_entry.busy then
    n := n + 1;
  end;
  return n;
end;

procedure clear_translation(c: client_t);
begin
  translation[c].state := TR_NONE;
  undefine translation[c].page;
  undefine translation[c].epoch;
end;

procedure land(page: page_t);
begin
  if flush_done & page != page_map then
    error "write to the old page after the flush reported done";
  end;
end;

ruleset allowed: boolean do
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
    end;
    for c: client_t do
      undefine translation[c];
      translation[c].state := TR_NONE;
      undefine fill[c];
      fill[c].valid := false;
    end;
    for i: id_t do
      undefine entry[i];
      entry[i].busy := false;
    end;
    undefine commit_entry;
    commit_entry.busy := false;
    for t: tile_t do
      commit_state[t] := C_WAIT;
      flag[t] := false;
      for b: byte_t do
        pending[t][b] := false;
      end;
      undefine pending_value[t];
    end;
    commit_tile := 0;
    stream_tile := 0;
    stream_beat := 0;
    fault_stop := false;
    data_error_stop := false;
    commit_error_stop := false;
    flush_count := 0;
    flushing := false;
    flush_done := false;
    page_map := 0;
    faults_left := 1;
    errors_left := 1;
    flushes_left := 1;
    resume_allowed := allowed;
    for b: byte_t do
      memory[b] := 0;
      last_value[b] := 0;
    end;
  end;
end;

-- stream beats, code 0 has no byte enabled
ruleset code: strobe_code_t do
  rule "beat"
    stream_tile < TILES
    & (merges(tail_line()) | free_line() != LINES)
  ==>
  var m: mask_t; o: line_or_none_t; l: line_t; v: value_t;
  begin
    m := strobe_of(code);
    o := tail_line();
    v := stream_tile * BEATS + stream_beat + 1;

    if merges(o) then
      l := o;
      for b: byte_t do
        if m[b] then
          written_row[l][b] := true;
        end;
      end;
    else
      l := free_line();
      undefine line[l];
      line[l].valid := true;
      line[l].tile := stream_tile;
      line[l].open := true;
      line[l].tail := true;
      line[l].dirty := false;
      line[l].in_flight := false;
      line[l].failed := false;
      line[l].ack_clean := true;
      line[l].has_older := (o != LINES);
      if o != LINES then
        line[l].older := o;
        line[o].tail := false;
        line[o].open := false;
      end;
      -- the allocating beat writes the whole row
      written_row[l] := m;
      clear_translation(l);
    end;

    for b: byte_t do
      if m[b] then
        line[l].data[b] := v;
        last_value[b] := v;
        pending[stream_tile][b] := true;
        pending_value[stream_tile][b] := v;
      end;
    end;
    if any(m) then
      line[l].dirty := true;
    end;

    if stream_beat = BEATS - 1 then
      for k: line_t do
        if line[k].valid & line[k].tile = stream_tile then
          line[k].open := false;
        end;
      end;
      stream_tile := stream_tile + 1;
      stream_beat := 0;
    else
      stream_beat := stream_beat + 1;
    end;
  end;
end;

-- translation
function wants_translation(c: client_t): boolean;
begin
  if c < LINES then
    return line[c].valid & line[c].dirty;
  end;
  return commit_tile < TILES & commit_state[commit_tile] != C_FLIGHT;
end;

ruleset c: client_t do
  rule "translation miss"
    translation[c].state = TR_NONE & !fill[c].valid & wants_translation(c)
  ==>
  begin
    translation[c].state := TR_PENDING;
    translation[c].epoch := flush_count;
    fill[c].valid := true;
    fill[c].fault := false;
    fill[c].page := page_map;
  end;

  rule "translation miss, iommu faults"
    translation[c].state = TR_NONE & !fill[c].valid & wants_translation(c)
    & faults_left > 0
  ==>
  begin
    translation[c].state := TR_PENDING;
    translation[c].epoch := flush_count;
    fill[c].valid := true;
    fill[c].fault := true;
    undefine fill[c].page;
    faults_left := faults_left - 1;
  end;

  rule "translation fill"
    fill[c].valid
  ==>
  begin
    if translation[c].state != TR_PENDING then
      error "translation fill without a miss";
    end;
    if translation[c].epoch != flush_count | !wants_translation(c) then
      clear_translation(c);
    elsif fill[c].fault then
      translation[c].state := TR_FAULT;
      undefine translation[c].page;
      fault_stop := true;
    else
      translation[c].state := TR_VALID;
      translation[c].page := fill[c].page;
    end;
    undefine fill[c];
    fill[c].valid := false;
  end;
end;

-- selection closes the line and sends written and not acknowledged bytes
ruleset l: line_t; i: id_t do
  rule "issue"
    line[l].valid & line[l].dirty & !line[l].in_flight & !line[l].has_older
    & translation[l].state = TR_VALID & !stopped() & !entry[i].busy
  ==>
  var m: mask_t;
  begin
    m := unacked(l);
    if !any(m) then
      error "write issued with an empty strobe";
    end;
    for j: id_t do
      if entry[j].busy
         & exists b: byte_t do m[b] & entry[j].strobe[b] end then
        error "two writes in flight share a byte";
      end;
    end;

    entry[i].busy := true;
    entry[i].line := l;
    entry[i].tile := line[l].tile;
    entry[i].strobe := m;
    for b: byte_t do
      if m[b] then
        entry[i].data[b] := line[l].data[b];
      else
        undefine entry[i].data[b];
      end;
    end;
    entry[i].page := translation[l].page;
    entry[i].epoch := flush_count;
    line[l].open := false;
    line[l].dirty := false;
    line[l].in_flight := true;
  end;
end;

-- fabric and responses
procedure take_response(i: id_t; okay: boolean);
var l: line_t; t: tile_t;
begin
  l := entry[i].line;
  t := entry[i].tile;
  if !line[l].valid | !line[l].in_flight then
    error "response for a line with no write in flight";
  end;
  if okay then
    if line[l].ack_clean then
      acked_row[l] := entry[i].strobe;
      line[l].ack_clean := false;
    else
      for b: byte_t do
        if entry[i].strobe[b] then
          acked_row[l][b] := true;
        end;
      end;
    end;
    for b: byte_t do
      if entry[i].strobe[b] & pending[t][b] & pending_value[t][b] = entry[i].data[b] then
        pending[t][b] := false;
        undefine pending_value[t][b];
      end;
    end;
  else
    line[l].failed := true;
    data_error_stop := true;
  end;
  line[l].in_flight := false;
  undefine entry[i];
  entry[i].busy := false;
end;

ruleset i: id_t do
  rule "fabric writes, answers okay"
    entry[i].busy
  ==>
  begin
    land(entry[i].page);
    if flag[entry[i].tile] then
      error "data write lands after its tile's commit flag";
    end;
    for b: byte_t do
      if entry[i].strobe[b] then
        memory[b] := entry[i].data[b];
      end;
    end;
    take_response(i, true);
  end;

  rule "fabric answers error"
    entry[i].busy & errors_left > 0
  ==>
  begin
    errors_left := errors_left - 1;
    take_response(i, false);
  end;
end;

-- release, oldest line of a chain first
ruleset l: line_t do
  rule "release"
    line[l].valid & !line[l].open & !line[l].dirty & !line[l].in_flight
    & !line[l].failed & translation[l].state != TR_FAULT & !line[l].has_older
  ==>
  begin
    for k: line_t do
      if line[k].valid & line[k].has_older & line[k].older = l then
        line[k].has_older := false;
        undefine line[k].older;
      end;
    end;
    undefine line[l];
    line[l].valid := false;
    clear_translation(l);
  end;
end;

-- commit flags
rule "commit issue"
  commit_tile < TILES & commit_state[commit_tile] = C_WAIT
  & drained(commit_tile) & translation[LINES].state = TR_VALID
  & !commit_error_stop & !commit_entry.busy
==>
begin
  if exists b: byte_t do pending[commit_tile][b] end then
    error "commit before every data write of its tile has an okay";
  end;
  commit_entry.busy := true;
  commit_entry.tile := commit_tile;
  commit_entry.page := translation[LINES].page;
  commit_entry.epoch := flush_count;
  commit_state[commit_tile] := C_FLIGHT;
end;

procedure take_commit_response(okay: boolean);
var t: tile_t;
begin
  t := commit_entry.tile;
  if commit_state[t] != C_FLIGHT then
    error "commit response without a commit in flight";
  end;
  if okay then
    commit_state[t] := C_DONE;
    commit_tile := commit_tile + 1;
    clear_translation(LINES);
  else
    commit_state[t] := C_ERROR;
    commit_error_stop := true;
  end;
  undefine commit_entry;
  commit_entry.busy := false;
end;

rule "fabric writes commit, answers okay"
  commit_entry.busy
==>
begin
  land(commit_entry.page);
  if commit_entry.tile > 0 & !flag[commit_entry.tile - 1] then
    error "commit flag out of tile order";
  end;
  flag[commit_entry.tile] := true;
  take_commit_response(true);
end;

-- without resume only data writes fail, so every drained tile must commit
rule "fabric answers commit error"
  commit_entry.busy & errors_left > 0 & resume_allowed
==>
begin
  errors_left := errors_left - 1;
  take_commit_response(false);
end;

-- register commands
-- a resume written while writes are in flight waits for the tracker to empty
rule "resume"
  resume_allowed & stopped() & flight_count() = 0
==>
begin
  for l: line_t do
    if line[l].valid & line[l].failed then
      line[l].dirty := any(unacked(l));
      line[l].failed := false;
    end;
  end;
  for c: client_t do
    if translation[c].state = TR_FAULT then
      clear_translation(c);
    end;
  end;
  for t: tile_t do
    if commit_state[t] = C_ERROR then
      commit_state[t] := C_WAIT;
    end;
  end;
  fault_stop := false;
  data_error_stop := false;
  commit_error_stop := false;
end;

rule "software remaps the page and flushes"
  flushes_left > 0
==>
begin
  page_map := 1;
  flush_count := 1;
  flushing := true;
  flushes_left := 0;
  for c: client_t do
    if translation[c].state = TR_VALID then
      clear_translation(c);
    end;
  end;
end;

rule "flush done"
  flushing
  & (forall i: id_t do entry[i].busy -> entry[i].epoch = flush_count end)
  & (commit_entry.busy -> commit_entry.epoch = flush_count)
==>
begin
  flushing := false;
  flush_done := true;
end;

-- properties
invariant "every byte ends with its last written value"
  (commit_tile = TILES & flight_count() = 0)
  -> forall b: byte_t do memory[b] = last_value[b] end;

invariant "one write in flight per line, counted by its line"
  forall i: id_t do
    entry[i].busy
    -> (line[entry[i].line].valid & line[entry[i].line].in_flight
        & forall j: id_t do
            (j != i & entry[j].busy) -> entry[j].line != entry[i].line
          end)
  end
  & forall l: line_t do
      (line[l].valid & line[l].in_flight)
      -> exists i: id_t do entry[i].busy & entry[i].line = l end
    end;

invariant "only the tail line is open, and there is one tail"
  forall l: line_t do
    (line[l].valid & line[l].open) -> line[l].tail
  end
  & forall k: line_t do forall l: line_t do
      (k != l & line[k].valid & line[l].valid) -> !(line[k].tail & line[l].tail)
    end end;

liveness "quiescent with every commit written"
  resume_allowed -> (commit_tile = TILES & flight_count() = 0);

-- a fault or data error on a later tile must not hold a drained tile's commit
liveness "drained tile commits without a resume"
  !resume_allowed
  -> !(commit_tile < TILES & drained(commit_tile)
       & commit_state[commit_tile] != C_ERROR
       & translation[LINES].state != TR_FAULT);

cover "empty line released between two linked lines"
  exists l: line_t do
    line[l].valid & !line[l].dirty & !line[l].in_flight & !line[l].open
    & line[l].has_older & !any(written_row[l])
    & exists k: line_t do line[k].valid & line[k].has_older & line[k].older = l end
  end;
