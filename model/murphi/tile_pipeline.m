-- Tile tag pipeline

const
  SLOT_COUNT: 2;
  TILE_COUNT: 3;
  LIST_ENTRIES: 2;
  BLOCK_TILES: 2;
  TILE_WORDS: 2;

  -- A fill in the last cycle that the stall holds the refiner adds one held
  -- cycle, because the macro output then shows the filled address.
  HOLD_AFTER_HELD_FILL: true;

  -- pop_ready rises in the cycle of refine_release at the earliest. False lets
  -- the refiner pop as soon as it has presented its last read.
  POP_AT_RELEASE: true;

type
  slot_t: 0..SLOT_COUNT-1;
  slot_search_t: 0..SLOT_COUNT;
  tile_t: scalarset(TILE_COUNT);
  word_t: 0..TILE_WORDS-1;
  position_t: 0..BLOCK_TILES-1;
  entry_t: 0..LIST_ENTRIES-1;
  entry_search_t: 0..LIST_ENTRIES;
  read_t: 0..BLOCK_TILES*TILE_WORDS;
  beat_t: 0..2*TILE_WORDS-1;
  sequence_t: 0..LIST_ENTRIES+2;
  mask_t: array[slot_t] of boolean;

  entry_record_t: record
    length: 1..BLOCK_TILES;
    tiles: array[position_t] of tile_t;
    looked: 0..BLOCK_TILES;
    mask: mask_t;
    sequence: sequence_t;
  end;

  refine_block_t: record
    length: 1..BLOCK_TILES;
    tiles: array[position_t] of tile_t;
    sequence: sequence_t;
  end;

  read_record_t: record
    slot: slot_t;
    word: word_t;
    tile: tile_t;
    last: boolean;
    sequence: sequence_t;
  end;

  macro_word_t: record
    tile: tile_t;
    word: word_t;
  end;

var
  -- Tile tags and cache contents
  tag_valid: array[slot_t] of boolean;
  tag_tile: array[slot_t] of tile_t;
  filled: array[slot_t] of boolean;
  cache_word: array[slot_t] of array[word_t] of tile_t;
  last_victim: slot_t;

  -- Work list
  list_count: 0..LIST_ENTRIES;
  list: array[entry_t] of entry_record_t;
  insert_sequence: sequence_t;

  -- Fill requests in request order and the beat of the oldest
  fill_count: 0..SLOT_COUNT;
  fill_slot: array[slot_t] of slot_t;
  fill_tile: array[slot_t] of tile_t;
  beat: beat_t;

  -- Stall source registers
  tile_miss: boolean;
  output_full: boolean;

  -- Refiner mask register of the fetcher
  refiner_mask: mask_t;

  -- Refiner read stage, macro output and capture
  refiner_busy: boolean;
  refiner_block: refine_block_t;
  next_read: read_t;
  inflight_valid: boolean;
  inflight: read_record_t;
  macro_out: macro_word_t;
  extra_hold: boolean;

  -- Slots read by the block in the refiner, kept only for the checks
  used: mask_t;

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

function find_slot(tile: tile_t): slot_search_t;
begin
  for slot: slot_t do
    if tag_valid[slot] then
      if tag_tile[slot] = tile then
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
    list[0].mask[slot] -> filled[slot]
  endforall;
end;

function read_count(): read_t;
begin
  return refiner_block.length * TILE_WORDS;
end;

-- Macro output after a read of one word, old data on a write
procedure show(slot: slot_t; word: word_t);
begin
  macro_out.word := word;
  if isundefined(cache_word[slot][word]) then
    undefine macro_out.tile;
  else
    macro_out.tile := cache_word[slot][word];
  endif;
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
  if inflight_valid then
    inflight.sequence := inflight.sequence - 1;
  endif;
  insert_sequence := insert_sequence - 1;
end;

startstate "cold caches"
begin
  for slot: slot_t do
    tag_valid[slot] := false;
    undefine tag_tile[slot];
    filled[slot] := false;
    undefine cache_word[slot];
    refiner_mask[slot] := false;
    used[slot] := false;
  endfor;
  last_victim := SLOT_COUNT - 1;
  list_count := 0;
  undefine list;
  insert_sequence := 0;
  fill_count := 0;
  undefine fill_slot;
  undefine fill_tile;
  beat := 0;
  tile_miss := false;
  output_full := false;
  refiner_busy := false;
  undefine refiner_block;
  undefine next_read;
  inflight_valid := false;
  undefine inflight;
  undefine macro_out;
  extra_hold := false;
end;

-- One clock cycle with its inputs
procedure cycle(insert: boolean; insert_length: position_t; insert_first: tile_t; insert_second: tile_t;
                beat_valid: boolean; output_full_next: boolean);
  var stall: boolean;
      hold: boolean;
      ready: boolean;
      fill_write: boolean;
      fill_target: slot_t;
      fill_word: word_t;
      capture: boolean;
      release: boolean;
      release_current: boolean;
      present: boolean;
      reread: boolean;
      read_slot: slot_search_t;
      read_tile: tile_t;
      read_word: word_t;
      pop_ready: boolean;
      pop: boolean;
      miss_next: boolean;
      lookup: entry_search_t;
      lookup_tile: tile_t;
      lookup_slot: slot_search_t;
      allocate: boolean;
      new_read: read_record_t;
      head: entry_record_t;
  begin
    -- Decode the registered state
    stall := tile_miss | output_full;
    hold := stall | extra_hold;
    ready := head_ready();

    fill_write := false;
    if beat_valid & beat % 2 = 1 then
      fill_write := true;
      fill_target := fill_slot[0];
      fill_word := beat / 2;
    endif;

    capture := inflight_valid & !hold;
    release := false;
    release_current := false;
    if capture then
      release := inflight.last;
      if release & refiner_busy then
        release_current := inflight.sequence = refiner_block.sequence;
      endif;
    endif;

    -- Cache port use
    present := false;
    reread := false;
    if !fill_write then
      if hold then
        reread := inflight_valid;
      elsif refiner_busy then
        present := next_read < read_count();
      endif;
    endif;

    if POP_AT_RELEASE then
      pop_ready := !refiner_busy | release;
    else
      pop_ready := !refiner_busy;
      if refiner_busy then
        pop_ready := (next_read = read_count()) | (present & next_read + 1 = read_count());
      endif;
    endif;
    pop := list_count > 0 & ready & !stall & pop_ready;
    miss_next := pop_ready & list_count > 0 & !ready;

    -- Look up one tile, from the tags before this cycle's updates
    lookup := lookup_entry();
    allocate := false;
    lookup_slot := SLOT_COUNT;
    if lookup != LIST_ENTRIES then
      lookup_tile := list[lookup].tiles[list[lookup].looked];
      lookup_slot := find_slot(lookup_tile);
      if lookup_slot = SLOT_COUNT then
        lookup_slot := find_victim();
        allocate := lookup_slot != SLOT_COUNT;
      endif;
    endif;

    -- Refiner read address from a tag match
    if present then
      read_tile := refiner_block.tiles[next_read / TILE_WORDS];
      read_word := next_read % TILE_WORDS;
      read_slot := find_slot(read_tile);
      if read_slot = SLOT_COUNT then
        error "no slot holds a tile that the refiner reads";
      endif;
      if !refiner_mask[read_slot] then
        error "refiner reads a slot that the refiner mask does not pin";
      endif;
      if !filled[read_slot] then
        error "refiner reads a tile that is not filled";
      endif;
    endif;

    -- Capture the word read in the previous cycle
    if capture then
      if isundefined(macro_out.tile) then
        error "refiner captured a word that was never written";
      endif;
      if macro_out.tile != inflight.tile | macro_out.word != inflight.word then
        error "refiner captured the wrong word";
      endif;
    endif;
    if present & inflight_valid & !capture then
      error "a word in flight is lost";
    endif;

    -- Cache port
    if fill_write then
      if !tag_valid[fill_target] then
        error "fill lands on a slot without a tag";
      endif;
      if tag_tile[fill_target] != fill_tile[0] then
        error "fill lands on a slot that holds another tile";
      endif;
      if filled[fill_target] then
        error "fill lands on a filled slot";
      endif;
      if inflight_valid then
        if inflight.slot = fill_target then
          error "fill overwrites the slot of the word in flight";
        endif;
      endif;
      if refiner_busy & used[fill_target] then
        error "fill overwrites a tile in use";
      endif;
      show(fill_target, fill_word);
      cache_word[fill_target][fill_word] := fill_tile[0];
      if fill_word = TILE_WORDS - 1 then
        filled[fill_target] := true;
      endif;
    elsif reread then
      show(inflight.slot, inflight.word);
    elsif present then
      show(read_slot, read_word);
    else
      undefine macro_out;
    endif;

    -- Fill stream
    if beat_valid then
      if beat = 2 * TILE_WORDS - 1 then
        beat := 0;
        for r: slot_t do
          if r + 1 < fill_count then
            fill_slot[r] := fill_slot[r + 1];
            fill_tile[r] := fill_tile[r + 1];
          endif;
        endfor;
        fill_count := fill_count - 1;
        undefine fill_slot[fill_count];
        undefine fill_tile[fill_count];
      else
        beat := beat + 1;
      endif;
    endif;

    -- Release and order
    if release then
      if inflight.sequence != 0 then
        error "block refined out of order";
      endif;
    endif;

    -- Read stage
    extra_hold := HOLD_AFTER_HELD_FILL & hold & fill_write & inflight_valid;
    if present then
      new_read.slot := read_slot;
      new_read.word := read_word;
      new_read.tile := read_tile;
      new_read.last := next_read + 1 = read_count();
      new_read.sequence := refiner_block.sequence;
      inflight := new_read;
      inflight_valid := true;
      used[read_slot] := true;
      next_read := next_read + 1;
    elsif capture then
      inflight_valid := false;
      undefine inflight;
    endif;
    if !inflight_valid then
      undefine macro_out;
    endif;

    -- Refiner mask register
    -- A pop in the release cycle wins, so the popped block stays pinned.
    head := list[0];
    if pop then
      refiner_mask := head.mask;
    elsif release then
      for slot: slot_t do
        refiner_mask[slot] := false;
      endfor;
    endif;

    -- Refiner block register
    if pop then
      refiner_block.length := head.length;
      refiner_block.tiles := head.tiles;
      refiner_block.sequence := head.sequence;
      refiner_busy := true;
      next_read := 0;
      for slot: slot_t do
        used[slot] := false;
      endfor;
    elsif release_current then
      refiner_busy := false;
      undefine refiner_block;
      undefine next_read;
      for slot: slot_t do
        used[slot] := false;
      endfor;
    endif;

    -- Lookup result
    if lookup != LIST_ENTRIES & lookup_slot != SLOT_COUNT then
      if allocate then
        tag_valid[lookup_slot] := true;
        tag_tile[lookup_slot] := lookup_tile;
        filled[lookup_slot] := false;
        last_victim := lookup_slot;
        fill_slot[fill_count] := lookup_slot;
        fill_tile[fill_count] := lookup_tile;
        fill_count := fill_count + 1;
      endif;
      list[lookup].mask[lookup_slot] := true;
      list[lookup].looked := list[lookup].looked + 1;
    endif;

    -- Pop and insert
    if pop then
      for i: entry_t do
        if i + 1 < list_count then
          list[i] := list[i + 1];
        endif;
      endfor;
      list_count := list_count - 1;
      undefine list[list_count];
    endif;
    if insert then
      list[list_count].tiles[0] := insert_first;
      if insert_length = 0 then
        list[list_count].length := 1;
        undefine list[list_count].tiles[1];
      else
        list[list_count].length := 2;
        list[list_count].tiles[1] := insert_second;
      endif;
      list[list_count].looked := 0;
      for slot: slot_t do
        list[list_count].mask[slot] := false;
      endfor;
      list[list_count].sequence := insert_sequence;
      insert_sequence := insert_sequence + 1;
      list_count := list_count + 1;
    endif;
    if release then
      renumber();
    endif;

    -- Stall sources
    tile_miss := miss_next;
    output_full := output_full_next;
  end;

-- A cycle without an insert
ruleset beat_valid: boolean; output_full_next: boolean do
  rule "cycle"
    beat_valid -> fill_count > 0
  ==>
  var none: tile_t;
  begin
    undefine none;
    cycle(false, 0, none, none, beat_valid, output_full_next);
  end;
endruleset;

-- A cycle with an insert of one or two tiles
ruleset insert_length: position_t; insert_first: tile_t; insert_second: tile_t;
        beat_valid: boolean; output_full_next: boolean do
  rule "cycle with insert"
    list_count < LIST_ENTRIES &
    (insert_length = 0 -> insert_first = insert_second) &
    (beat_valid -> fill_count > 0)
  ==>
  begin
    cycle(true, insert_length, insert_first, insert_second, beat_valid, output_full_next);
  end;
endruleset;

invariant "tags are unique"
  forall a: slot_t do forall b: slot_t do
    (a != b & tag_valid[a] & tag_valid[b]) -> tag_tile[a] != tag_tile[b]
  endforall endforall;

invariant "a slot with a fill in flight is pinned"
  forall r: slot_t do
    r < fill_count -> pinned(fill_slot[r])
  endforall;

invariant "every request names an unfilled slot holding its tile"
  forall r: slot_t do
    r < fill_count ->
      (tag_valid[fill_slot[r]] & tag_tile[fill_slot[r]] = fill_tile[r] & !filled[fill_slot[r]])
  endforall;

invariant "a listed block pins only its own tiles"
  forall i: entry_t do forall slot: slot_t do
    (i < list_count & list[i].mask[slot]) ->
      exists p: position_t do
        p < list[i].looked & tag_valid[slot] & list[i].tiles[p] = tag_tile[slot]
      endexists
  endforall endforall;

invariant "the refiner mask pins every tile of the block in the refiner"
  refiner_busy ->
    forall p: position_t do
      p < refiner_block.length ->
        exists slot: slot_t do
          refiner_mask[slot] & filled[slot] & tag_valid[slot] & tag_tile[slot] = refiner_block.tiles[p]
        endexists
    endforall;

invariant "the word in flight stays in its slot"
  inflight_valid ->
    (tag_valid[inflight.slot] & tag_tile[inflight.slot] = inflight.tile & refiner_mask[inflight.slot]);

liveness "every listed block is refined"
  list_count = 0 & !refiner_busy & !inflight_valid & fill_count = 0;
