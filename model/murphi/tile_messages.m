-- Tile tag messages

const
  SLOT_COUNT: 3;
  TILE_COUNT: 4;
  LIST_ENTRIES: 2;
  BLOCK_TILES: 2;
  TILE_WORDS: 2;
  BURST_BEATS: 4;
  OUTSTANDING_BURSTS: 2;

  -- The refiner takes a new block only after refine_release. False lets it
  -- pop while its previous block still holds the refiner mask.
  POP_AFTER_RELEASE: true;

type
  slot_t: 0..SLOT_COUNT-1;
  slot_search_t: 0..SLOT_COUNT;
  tile_t: scalarset(TILE_COUNT);
  position_t: 0..BLOCK_TILES-1;
  entry_t: 0..LIST_ENTRIES-1;
  entry_search_t: 0..LIST_ENTRIES;
  read_t: 0..BLOCK_TILES*TILE_WORDS;
  sequence_t: 0..LIST_ENTRIES+2;
  slot_state_t: enum { EMPTY, FILLING, FILLED };
  mask_t: array[slot_t] of boolean;

  block_t: record
    length: 1..BLOCK_TILES;
    tiles: array[position_t] of tile_t;
    looked: 0..BLOCK_TILES;
    mask: mask_t;
    sequence: sequence_t;
  end;

  request_t: record
    slot: slot_t;
    tile: tile_t;
  end;

var
  -- Tile tags
  slot_state: array[slot_t] of slot_state_t;
  slot_tile: array[slot_t] of tile_t;
  slot_words: array[slot_t] of 0..TILE_WORDS;
  last_victim: slot_t;

  -- Work list
  list_count: 0..LIST_ENTRIES;
  list: array[entry_t] of block_t;
  insert_sequence: sequence_t;

  -- Refiner and the fetcher's refiner mask
  refiner_busy: boolean;
  refiner_block: block_t;
  refiner_reads: read_t;
  next_valid: boolean;
  next_block: block_t;
  refiner_mask: mask_t;

  -- Tile requests in request order, the first request_issued accepted on AR
  request_count: 0..SLOT_COUNT;
  request_issued: 0..SLOT_COUNT;
  requests: array[slot_t] of request_t;
  beat: 0..BURST_BEATS-1;
  vector_bursts: 0..OUTSTANDING_BURSTS;

function pinned(slot: slot_t): boolean;
begin
  if refiner_mask[slot] then
    return true;
  endif;
  for i: entry_t do
    if i < list_count then
      if list[i].mask[slot] then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function mask_held(): boolean;
begin
  return exists slot: slot_t do refiner_mask[slot] endexists;
end;

function find_slot(tile: tile_t): slot_search_t;
begin
  for slot: slot_t do
    if slot_state[slot] != EMPTY then
      if slot_tile[slot] = tile then
        return slot;
      endif;
    endif;
  endfor;
  return SLOT_COUNT;
end;

function find_victim(): slot_search_t;
var slot: slot_t;
begin
  for step := 1 to SLOT_COUNT do
    slot := (last_victim + step) % SLOT_COUNT;
    if !pinned(slot) then
      return slot;
    endif;
  endfor;
  return SLOT_COUNT;
end;

function lookup_entry(): entry_search_t;
begin
  for i: entry_t do
    if i < list_count then
      if list[i].looked < list[i].length then
        return i;
      endif;
    endif;
  endfor;
  return LIST_ENTRIES;
end;

function head_ready(): boolean;
begin
  if list_count = 0 then
    return false;
  endif;
  if list[0].looked < list[0].length then
    return false;
  endif;
  return forall slot: slot_t do
    list[0].mask[slot] -> slot_state[slot] = FILLED
  endforall;
end;

function lookup_can_proceed(): boolean;
var i: entry_search_t;
begin
  i := lookup_entry();
  if i = LIST_ENTRIES then
    return false;
  endif;
  if find_slot(list[i].tiles[list[i].looked]) != SLOT_COUNT then
    return true;
  endif;
  return find_victim() != SLOT_COUNT;
end;

-- Evict and allocate
procedure allocate(slot: slot_t; tile: tile_t);
begin
  if pinned(slot) then
    error "victim slot is pinned";
  endif;
  if slot_state[slot] = FILLING then
    error "evict of a slot with a fill in flight";
  endif;
  slot_state[slot] := FILLING;
  slot_tile[slot] := tile;
  slot_words[slot] := 0;
  requests[request_count].slot := slot;
  requests[request_count].tile := tile;
  request_count := request_count + 1;
  last_victim := slot;
end;

procedure remove_head();
begin
  for i: entry_t do
    if i + 1 < list_count then
      list[i] := list[i + 1];
    endif;
  endfor;
  list_count := list_count - 1;
  undefine list[list_count];
end;

-- Number blocks from the oldest one not yet refined
procedure renumber();
begin
  for i: entry_t do
    if i < list_count then
      list[i].sequence := list[i].sequence - 1;
    endif;
  endfor;
  if refiner_busy then
    refiner_block.sequence := refiner_block.sequence - 1;
  endif;
  insert_sequence := insert_sequence - 1;
end;

startstate "cold caches"
begin
  for slot: slot_t do
    slot_state[slot] := EMPTY;
    undefine slot_tile[slot];
    undefine slot_words[slot];
    refiner_mask[slot] := false;
    undefine requests[slot];
  endfor;
  last_victim := SLOT_COUNT - 1;
  list_count := 0;
  undefine list;
  insert_sequence := 0;
  refiner_busy := false;
  undefine refiner_block;
  undefine refiner_reads;
  next_valid := false;
  undefine next_block;
  request_count := 0;
  request_issued := 0;
  beat := 0;
  vector_bursts := 0;
end;

-- Insert a block of one or two tiles
ruleset length: position_t; first: tile_t; second: tile_t do
  rule "insert"
    list_count < LIST_ENTRIES & (length = 0 -> first = second)
  ==>
  begin
    if length = 0 then
      list[list_count].length := 1;
      undefine list[list_count].tiles[1];
    else
      list[list_count].length := 2;
      list[list_count].tiles[1] := second;
    endif;
    list[list_count].tiles[0] := first;
    list[list_count].looked := 0;
    for slot: slot_t do
      list[list_count].mask[slot] := false;
    endfor;
    list[list_count].sequence := insert_sequence;
    insert_sequence := insert_sequence + 1;
    list_count := list_count + 1;
  end;
endruleset;

-- Look up the next tile
rule "lookup"
  lookup_can_proceed()
==>
var i: entry_t;
    tile: tile_t;
    slot: slot_search_t;
begin
  i := lookup_entry();
  tile := list[i].tiles[list[i].looked];
  slot := find_slot(tile);
  if slot = SLOT_COUNT then
    slot := find_victim();
    allocate(slot, tile);
  endif;
  list[i].mask[slot] := true;
  list[i].looked := list[i].looked + 1;
end;

-- Address handshakes of both IDs
rule "tile request accepted"
  request_issued < request_count & request_issued + vector_bursts < OUTSTANDING_BURSTS
==>
begin
  request_issued := request_issued + 1;
end;

rule "vector request accepted"
  request_issued + vector_bursts < OUTSTANDING_BURSTS
==>
begin
  vector_bursts := vector_bursts + 1;
end;

rule "vector data returned"
  vector_bursts > 0
==>
begin
  vector_bursts := vector_bursts - 1;
end;

-- Tile beat, written to the cache on every second beat
rule "tile beat"
  request_issued > 0
==>
var request: request_t;
    word: 0..TILE_WORDS-1;
begin
  request := requests[0];
  if beat % 2 = 1 then
    word := beat / 2;
    if slot_state[request.slot] != FILLING then
      error "fill of a slot that is not waiting for one";
    endif;
    if slot_tile[request.slot] != request.tile then
      error "fill lands on a slot that holds another tile";
    endif;
    if slot_words[request.slot] != word then
      error "fill words out of order";
    endif;
    if word = TILE_WORDS - 1 then
      slot_state[request.slot] := FILLED;
      undefine slot_words[request.slot];
    else
      slot_words[request.slot] := word + 1;
    endif;
  endif;
  if beat = BURST_BEATS - 1 then
    beat := 0;
    for r: slot_t do
      if r + 1 < request_count then
        requests[r] := requests[r + 1];
      endif;
    endfor;
    request_count := request_count - 1;
    request_issued := request_issued - 1;
    undefine requests[request_count];
  else
    beat := beat + 1;
  endif;
end;

-- Pop to the refiner
rule "pop"
  head_ready() & (POP_AFTER_RELEASE -> !refiner_busy) & !next_valid
==>
begin
  if mask_held() then
    error "pop while the refiner mask still holds the previous block";
  endif;
  refiner_mask := list[0].mask;
  if refiner_busy then
    next_block := list[0];
    next_valid := true;
  else
    refiner_block := list[0];
    refiner_reads := 0;
    refiner_busy := true;
  endif;
  remove_head();
end;

-- Refiner read of one cache word
rule "use"
  refiner_busy & refiner_reads < refiner_block.length * TILE_WORDS
==>
var tile: tile_t;
    slot: slot_search_t;
begin
  tile := refiner_block.tiles[refiner_reads / TILE_WORDS];
  slot := find_slot(tile);
  if slot = SLOT_COUNT then
    error "no slot holds a tile that the refiner reads";
  endif;
  if !refiner_mask[slot] then
    error "refiner reads a slot that its mask does not pin";
  endif;
  if slot_state[slot] != FILLED then
    error "refiner reads a tile that is not filled";
  endif;
  refiner_reads := refiner_reads + 1;
end;

-- Release after the last word
rule "release"
  refiner_busy & refiner_reads = refiner_block.length * TILE_WORDS
==>
begin
  if !mask_held() then
    error "release with no refiner mask";
  endif;
  if refiner_block.sequence != 0 then
    error "block refined out of order";
  endif;
  for slot: slot_t do
    refiner_mask[slot] := false;
  endfor;
  if next_valid then
    refiner_block := next_block;
    refiner_reads := 0;
    next_valid := false;
    undefine next_block;
  else
    refiner_busy := false;
    undefine refiner_block;
    undefine refiner_reads;
  endif;
  renumber();
end;

invariant "tags are unique"
  forall a: slot_t do forall b: slot_t do
    (a != b & slot_state[a] != EMPTY & slot_state[b] != EMPTY) -> slot_tile[a] != slot_tile[b]
  endforall endforall;

invariant "a slot with a fill in flight is pinned"
  forall slot: slot_t do
    slot_state[slot] = FILLING -> pinned(slot)
  endforall;

invariant "every request names a filling slot holding its tile"
  forall r: slot_t do
    r < request_count -> (slot_state[requests[r].slot] = FILLING & slot_tile[requests[r].slot] = requests[r].tile)
  endforall;

invariant "a listed block pins only its own tiles"
  forall i: entry_t do forall slot: slot_t do
    (i < list_count & list[i].mask[slot]) ->
      exists p: position_t do
        p < list[i].looked & slot_state[slot] != EMPTY & list[i].tiles[p] = slot_tile[slot]
      endexists
  endforall endforall;

invariant "the refiner mask covers only filled tiles of the refiner's block"
  forall slot: slot_t do
    refiner_mask[slot] ->
      (refiner_busy & slot_state[slot] = FILLED &
       exists p: position_t do
         p < refiner_block.length & refiner_block.tiles[p] = slot_tile[slot]
       endexists)
  endforall;

liveness "every listed block is refined"
  list_count = 0 & !refiner_busy & request_count = 0;
