-- every beat goes to one virtual line address, so two tiles share the line

const
  LINES: 2;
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
  strobe_code_t: 1..3;
  value_t: 0..VALUES;
  page_t: 0..1;
  epoch_t: 0..1;
  count_t: 0..IDS;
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
    issued: mask_t;
    written_clean: boolean;
    acked_clean: boolean;
    data: data_t;
    in_flight: count_t;
    has_older: boolean;
    older: line_t;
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
  stopped: boolean;
  flush_count: epoch_t;
  flushing: boolean;
  flush_done: boolean;

  -- iommu and fabric
  fill: array[client_t] of fill_t;
  page_map: page_t;
  faults_left: 0..1;
  errors_left: 0..1;
  flushes_left: 0..1;
  memory: data_t;
  flag: array[tile_t] of boolean;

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

function unissued(l: line_t): mask_t;
var m: mask_t; w: mask_t;
begin
  w := written_mask(l);
  for b: byte_t do
    m[b] := w[b] & !line[l].issued[b];
  end;
  return m;
end;

function fully_acked(l: line_t): boolean;
var w: mask_t; a: mask_t;
begin
  w := written_mask(l);
  a := acked_mask(l);
  return forall b: byte_t do w[b] -> a[b] end;
end;

function open_line(): line_or_none_t;
begin
  for l: line_t do
    if line[l].valid & line[l].open then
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

function merges(l: line_or_none_t; m: mask_t): boolean;
begin
  if l = LINES then
    return false;
  end;
  return line[l].tile = stream_tile
         & forall b: byte_t do !(m[b] & line[l].issued[b]) end;
end;

function older_ready(l: line_t): boolean;
begin
  if !line[l].has_older then
    return true;
  end;
  return fully_acked(line[l].older);
end;

function drained(t: tile_t): boolean;
begin
  return stream_tile > t
         & forall l: line_t do
             (line[l].valid & line[l].tile = t) -> fully_acked(l)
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

-- masked write of ones, whole row while clean
procedure write_written(l: line_t; m: mask_t);
begin
  if line[l].written_clean then
    written_row[l] := m;
    line[l].written_clean := false;
  else
    for b: byte_t do
      if m[b] then
        written_row[l][b] := true;
      end;
    end;
  end;
end;

procedure write_acked(l: line_t; m: mask_t);
begin
  if line[l].acked_clean then
    acked_row[l] := m;
    line[l].acked_clean := false;
  else
    for b: byte_t do
      if m[b] then
        acked_row[l][b] := true;
      end;
    end;
  end;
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

procedure release_if_done(l: line_t);
begin
  if line[l].valid & !line[l].open & line[l].in_flight = 0 & fully_acked(l)
     & translation[l].state != TR_PENDING then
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
    if c < LINES then
      release_if_done(c);
    end;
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
  stopped := false;
  flush_count := 0;
  flushing := false;
  flush_done := false;
  page_map := 0;
  faults_left := 1;
  errors_left := 1;
  flushes_left := 1;
  for b: byte_t do
    memory[b] := 0;
    last_value[b] := 0;
  end;
end;

-- stream beats
ruleset code: strobe_code_t do
  rule "beat"
    stream_tile < TILES
    & (merges(open_line(), strobe_of(code)) | free_line() != LINES)
  ==>
  var m: mask_t; o: line_or_none_t; l: line_t; v: value_t;
  begin
    m := strobe_of(code);
    o := open_line();
    v := stream_tile * BEATS + stream_beat + 1;

    if merges(o, m) then
      l := o;
    else
      l := free_line();
      if o != LINES then
        line[o].open := false;
        release_if_done(o);
      end;
      line[l].valid := true;
      line[l].tile := stream_tile;
      line[l].open := true;
      for b: byte_t do
        line[l].issued[b] := false;
      end;
      line[l].written_clean := true;
      line[l].acked_clean := true;
      line[l].in_flight := 0;
      -- link to the other resident line, which is older
      line[l].has_older := false;
      for k: line_t do
        if k != l & line[k].valid then
          line[l].has_older := true;
          line[l].older := k;
        end;
      end;
      if !line[l].has_older then
        undefine line[l].older;
      end;
      clear_translation(l);
    end;

    write_written(l, m);
    for b: byte_t do
      if m[b] then
        line[l].data[b] := v;
        last_value[b] := v;
        pending[stream_tile][b] := true;
        pending_value[stream_tile][b] := v;
      end;
    end;

    if stream_beat = BEATS - 1 then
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
    return line[c].valid;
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
      stopped := true;
    else
      translation[c].state := TR_VALID;
      translation[c].page := fill[c].page;
    end;
    undefine fill[c];
    fill[c].valid := false;
    if c < LINES then
      release_if_done(c);
    end;
  end;
end;

-- data write issue
ruleset l: line_t; i: id_t do
  rule "issue"
    line[l].valid & translation[l].state = TR_VALID & !stopped
    & !entry[i].busy & any(unissued(l)) & older_ready(l)
  ==>
  var m: mask_t;
  begin
    m := unissued(l);
    for j: id_t do
      if j != i & entry[j].busy then
        if entry[j].line = l & overlaps(m, entry[j].strobe) then
          error "writes in flight from one line with overlapping strobes";
        end;
        for b: byte_t do
          if m[b] & entry[j].strobe[b] & entry[j].data[b] != line[l].data[b] then
            error "byte written twice with different data in flight";
          end;
        end;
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
    entry[i].epoch := translation[l].epoch;
    for b: byte_t do
      if m[b] then
        line[l].issued[b] := true;
      end;
    end;
    line[l].in_flight := line[l].in_flight + 1;
  end;
end;

-- fabric and responses
procedure take_response(i: id_t; okay: boolean);
var l: line_t; t: tile_t;
begin
  l := entry[i].line;
  t := entry[i].tile;
  if !line[l].valid | line[l].in_flight = 0 then
    error "response for a line with no write in flight";
  end;
  if okay then
    write_acked(l, entry[i].strobe);
    for b: byte_t do
      if entry[i].strobe[b] & pending[t][b] & pending_value[t][b] = entry[i].data[b] then
        pending[t][b] := false;
        undefine pending_value[t][b];
      end;
    end;
  else
    stopped := true;
  end;
  line[l].in_flight := line[l].in_flight - 1;
  undefine entry[i];
  entry[i].busy := false;
  release_if_done(l);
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

-- commit flags
rule "commit issue"
  commit_tile < TILES & commit_state[commit_tile] = C_WAIT
  & drained(commit_tile) & translation[LINES].state = TR_VALID
  & !stopped & !commit_entry.busy
==>
begin
  if stream_tile <= commit_tile | exists b: byte_t do pending[commit_tile][b] end then
    error "commit before every data write of its tile has an okay";
  end;
  commit_entry.busy := true;
  commit_entry.tile := commit_tile;
  commit_entry.page := translation[LINES].page;
  commit_entry.epoch := translation[LINES].epoch;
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
    stopped := true;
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

rule "fabric answers commit error"
  commit_entry.busy & errors_left > 0
==>
begin
  errors_left := errors_left - 1;
  take_commit_response(false);
end;

-- register commands
-- a resume written while writes are in flight waits for the tracker to empty
rule "resume"
  stopped & flight_count() = 0
==>
begin
  for l: line_t do
    if line[l].valid then
      line[l].issued := acked_mask(l);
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
  stopped := false;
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
    if translation[c].state = TR_VALID | translation[c].state = TR_FAULT then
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

function writes_of(l: line_t): 0..IDS;
var n: 0..IDS;
begin
  n := 0;
  for i: id_t do
    if entry[i].busy & entry[i].line = l then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "every write in flight is counted by its own line"
  forall l: line_t do
    line[l].valid -> line[l].in_flight = writes_of(l)
  end
  & forall i: id_t do
      entry[i].busy -> line[entry[i].line].valid
    end;

invariant "at most one open line"
  forall k: line_t do forall l: line_t do
    (k != l & line[k].valid & line[l].valid) -> !(line[k].open & line[l].open)
  end end;

liveness "quiescent with every commit written"
  commit_tile = TILES & flight_count() = 0;
