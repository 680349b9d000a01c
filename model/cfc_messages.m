-- ----------------------------------------------------------------------------
-- cfc_messages.m
-- Miss, writeback and index-update message model
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and hazard switches
-- ----------------------------------------------------------------------------

const
  SLOTS             : 2;
  SLOT_BEATS        : 2;
  WRITE_DEPTH       : 1;
  READ_DEPTH        : 2;

  -- Each switch is true in the design. The make target clears one at a time
  -- and expects the checker to fail, which shows that the rule is needed.
  WAIT_WRITEBACK    : true;
  WAIT_ACCEPT       : true;
  READ_AFTER_ACCEPT : true;
  CACHE_AT_OFFER    : true;
  KEEP_SLOT         : true;
  VICTIM_FIRST      : true;
  CACHE_TAG_CHECK   : true;
  MISS_FREE_AT_DEC  : true;

type
  frame_t       : scalarset(2);
  buffer_t      : scalarset(2);
  value_t       : 0..2;
  fill_t        : 0..3;
  class_t       : 0..2;
  slot_t        : 0..SLOTS;
  store_slot_t  : 1..SLOTS;
  next_t        : 1..SLOTS+1;
  beat_t        : 0..SLOT_BEATS-1;
  sent_t        : 0..SLOT_BEATS;
  write_count_t : 0..WRITE_DEPTH;
  read_count_t  : 0..READ_DEPTH;

  entry_t : record
    class : class_t;
    slot  : slot_t;
  end;

  -- bank, one set with one way
  bank_state_t : enum { BANK_IDLE, BANK_HOLD, BANK_FILL };

  bank_t : record
    state        : bank_state_t;
    valid        : boolean;
    dirty        : boolean;
    tag          : frame_t;
    data         : value_t;
    victim_frame : frame_t;
    victim_data  : value_t;
    req_write    : boolean;
    req_frame    : frame_t;
    req_value    : value_t;
  end;

  -- one-place channels
  miss_message_t : record
    full     : boolean;
    frame    : frame_t;
    wb       : boolean;
    wb_frame : frame_t;
  end;

  victim_message_t : record
    full  : boolean;
    frame : frame_t;
    data  : value_t;
  end;

  comp_message_t : record
    full   : boolean;
    buffer : buffer_t;
    class  : class_t;
  end;

  dec_message_t : record
    full  : boolean;
    class : class_t;
  end;

  fill_message_t : record
    full : boolean;
    data : fill_t;
  end;

  -- codec buffers
  codec_state_t : enum { CODEC_FREE, CODEC_PACKING, CODEC_PACKED };

  codec_buffer_t : record
    state : codec_state_t;
    data  : value_t;
  end;

  stage_state_t : enum { STAGE_FREE, STAGE_READING, STAGE_FULL, STAGE_EXPAND };

  stage_t : record
    state : stage_state_t;
    data  : fill_t;
  end;

  -- cfc_miss, one miss of the bank
  miss_state_t  : enum { MISS_IDLE, MISS_ACTIVE };
  victim_step_t : enum { VICTIM_NONE, VICTIM_GO, VICTIM_WAIT };
  fetch_step_t  : enum { FETCH_PEND, FETCH_INDEX, FETCH_ENTRY, FETCH_FRAME, FETCH_STAGED, FETCH_DEC };

  miss_t : record
    state         : miss_state_t;
    frame         : frame_t;
    victim        : victim_step_t;
    victim_frame  : frame_t;
    victim_buffer : buffer_t;
    fetch         : fetch_step_t;
    entry         : entry_t;
  end;

  -- cfc_miss, one writeback per codec buffer
  wb_state_t : enum { WB_FREE, WB_VICTIM, WB_COMP, WB_OLD, WB_OLD_READ, WB_ALLOC,
                      WB_BEATS, WB_INDEX, WB_CACHE };

  wb_t : record
    state : wb_state_t;
    frame : frame_t;
    value : value_t;
    class : class_t;
    slot  : slot_t;
    sent  : sent_t;
  end;

  -- board channel
  write_kind_t : enum { WRITE_FRAME, WRITE_INDEX };

  write_t : record
    kind   : write_kind_t;
    buffer : buffer_t;
    slot   : slot_t;
    beat   : beat_t;
    data   : value_t;
    frame  : frame_t;
    entry  : entry_t;
  end;

  write_port_t : record
    full : boolean;
    beat : write_t;
  end;

  read_kind_t : enum { READ_MISS_INDEX, READ_OLD_INDEX, READ_FRAME };

  read_t : record
    kind   : read_kind_t;
    frame  : frame_t;
    buffer : buffer_t;
    slot   : slot_t;
    class  : class_t;
    wait   : write_count_t;
  end;

  cache_row_t : record
    valid : boolean;
    frame : frame_t;
    entry : entry_t;
  end;

var
  bank           : bank_t;
  miss_message   : miss_message_t;
  go_message     : boolean;
  victim_message : victim_message_t;
  comp_message   : comp_message_t;
  dec_message    : dec_message_t;
  fill_message   : fill_message_t;
  done_message   : boolean;

  codec_buffer   : array [buffer_t] of codec_buffer_t;
  stage          : stage_t;
  dec_busy       : boolean;

  miss           : miss_t;
  wb             : array [buffer_t] of wb_t;

  index_cache    : cache_row_t;
  next_slot      : next_t;
  slot_limit     : slot_t;

  write_port     : write_port_t;
  write_queue    : array [0..WRITE_DEPTH-1] of write_t;
  write_count    : write_count_t;
  read_queue     : array [0..READ_DEPTH-1] of read_t;
  read_count     : read_count_t;

  index_table    : array [frame_t] of entry_t;
  frame_store    : array [store_slot_t] of array [beat_t] of value_t;

  -- checking only: the last value written to each frame
  last_write     : array [frame_t] of value_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function class_of(value : value_t) : class_t;
begin
  return value;
end;

function cache_hit(frame : frame_t) : boolean;
begin
  return index_cache.valid & index_cache.frame = frame;
end;

function wb_holds_data(b : buffer_t) : boolean;
begin
  return wb[b].state != WB_FREE & wb[b].state != WB_VICTIM & wb[b].state != WB_CACHE;
end;

-- A miss waits while a writeback of its own frame has not been accepted.
function wb_pending(frame : frame_t) : boolean;
begin
  if !WAIT_WRITEBACK then
    return false;
  endif;
  return exists b : buffer_t do
    wb_holds_data(b) & wb[b].frame = frame & (WAIT_ACCEPT | wb[b].state != WB_INDEX)
  endexists;
end;

function pending_elsewhere(frame : frame_t; skip : buffer_t) : boolean;
begin
  return exists b : buffer_t do
    b != skip & wb_holds_data(b) & wb[b].frame = frame
  endexists;
end;

-- Frame read from the store as it stands, beats checked against the class
function decode(class : class_t; slot : slot_t) : fill_t;
begin
  if class = 0 then
    return 0;
  endif;
  if slot = 0 then
    return 3;
  endif;
  for k : beat_t do
    if k < class & frame_store[slot][k] != class then
      return 3;
    endif;
  endfor;
  return class;
end;

-- Table and store as they will be once every accepted write is done
function final_entry(frame : frame_t) : entry_t;
var
  entry : entry_t;
begin
  entry := index_table[frame];
  for i : 0..WRITE_DEPTH-1 do
    if i < write_count then
      if write_queue[i].kind = WRITE_INDEX & write_queue[i].frame = frame then
        entry := write_queue[i].entry;
      endif;
    endif;
  endfor;
  return entry;
end;

function final_beat(slot : store_slot_t; beat : beat_t) : value_t;
var
  data : value_t;
begin
  data := frame_store[slot][beat];
  for i : 0..WRITE_DEPTH-1 do
    if i < write_count then
      if write_queue[i].kind = WRITE_FRAME & write_queue[i].slot = slot & write_queue[i].beat = beat then
        data := write_queue[i].data;
      endif;
    endif;
  endfor;
  return data;
end;

function slot_wait() : boolean;
begin
  return exists b : buffer_t do
    wb[b].state = WB_ALLOC & wb[b].class != 0 & wb[b].slot = 0 & next_slot > slot_limit
  endexists;
end;

function system_idle() : boolean;
begin
  return bank.state = BANK_IDLE & miss.state = MISS_IDLE & !dec_busy
       & !miss_message.full & !go_message & !victim_message.full & !comp_message.full
       & !dec_message.full & !fill_message.full & !done_message
       & !write_port.full & write_count = 0 & read_count = 0
       & forall b : buffer_t do wb[b].state = WB_FREE endforall;
end;

procedure push_read(read : read_t);
begin
  assert read_count < READ_DEPTH "read issued with the read queue full";
  read_queue[read_count] := read;
  read_queue[read_count].wait := write_count;
  read_count := read_count + 1;
end;

procedure read_miss_index(frame : frame_t);
var
  read : read_t;
begin
  undefine read;
  read.kind := READ_MISS_INDEX;
  read.frame := frame;
  push_read(read);
end;

procedure read_old_index(frame : frame_t; buffer : buffer_t);
var
  read : read_t;
begin
  undefine read;
  read.kind := READ_OLD_INDEX;
  read.frame := frame;
  read.buffer := buffer;
  push_read(read);
end;

procedure read_frame(slot : slot_t; class : class_t);
var
  read : read_t;
begin
  undefine read;
  read.kind := READ_FRAME;
  read.slot := slot;
  read.class := class;
  push_read(read);
end;

procedure free_wb(b : buffer_t);
begin
  undefine wb[b];
  wb[b].state := WB_FREE;
end;

procedure accept_write();
var
  b : buffer_t;
begin
  write_queue[write_count] := write_port.beat;
  write_count := write_count + 1;
  if write_port.beat.kind = WRITE_INDEX then
    b := write_port.beat.buffer;
    if wb[b].state != WB_INDEX then
      error "index beat accepted for a writeback that did not send it";
    endif;
    if CACHE_AT_OFFER then
      free_wb(b);
    else
      wb[b].state := WB_CACHE;
    endif;
  endif;
  undefine write_port;
  write_port.full := false;
end;

-- Host request reaching the bank
procedure host_request(frame : frame_t; write : boolean; value : value_t);
begin
  if bank.valid & bank.tag = frame then
    if write then
      bank.data := value;
      bank.dirty := true;
      last_write[frame] := value;
    elsif bank.data != last_write[frame] then
      error "read hit returns stale data";
    endif;
    return;
  endif;

  if miss_message.full then
    error "miss_valid while the previous miss is unread";
  endif;
  miss_message.full := true;
  miss_message.frame := frame;
  miss_message.wb := bank.valid & bank.dirty;
  if bank.valid & bank.dirty then
    miss_message.wb_frame := bank.tag;
    bank.victim_frame := bank.tag;
    bank.victim_data := bank.data;
    bank.state := BANK_HOLD;
  else
    bank.state := BANK_FILL;
  endif;

  bank.valid := false;
  undefine bank.dirty;
  undefine bank.tag;
  undefine bank.data;
  bank.req_write := write;
  bank.req_frame := frame;
  if write then
    bank.req_value := value;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "after reset, clear and enable"
begin
  undefine bank;
  bank.state := BANK_IDLE;
  bank.valid := false;

  undefine miss_message;
  miss_message.full := false;
  go_message := false;
  undefine victim_message;
  victim_message.full := false;
  undefine comp_message;
  comp_message.full := false;
  undefine dec_message;
  dec_message.full := false;
  undefine fill_message;
  fill_message.full := false;
  done_message := false;

  for b : buffer_t do
    undefine codec_buffer[b];
    codec_buffer[b].state := CODEC_FREE;
    free_wb(b);
  endfor;
  undefine stage;
  stage.state := STAGE_FREE;
  dec_busy := false;

  undefine miss;
  miss.state := MISS_IDLE;

  undefine index_cache;
  index_cache.valid := false;
  next_slot := 1;
  slot_limit := 0;

  undefine write_port;
  write_port.full := false;
  undefine write_queue;
  write_count := 0;
  undefine read_queue;
  read_count := 0;

  for f : frame_t do
    index_table[f].class := 0;
    index_table[f].slot := 0;
    last_write[f] := 0;
  endfor;
  for s : store_slot_t do
    for k : beat_t do
      frame_store[s][k] := 0;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Host and bank
-- ----------------------------------------------------------------------------

ruleset f : frame_t do
  rule "host reads frame"
    bank.state = BANK_IDLE
  ==>
  begin
    host_request(f, false, 0);
  end;
endruleset;

ruleset f : frame_t; v : value_t do
  rule "host writes frame"
    bank.state = BANK_IDLE
  ==>
  begin
    host_request(f, true, v);
  end;
endruleset;

rule "bank sends victim on vict_go"
  go_message
==>
begin
  go_message := false;
  if bank.state != BANK_HOLD then
    error "vict_go without a victim in the bank";
  endif;
  if victim_message.full then
    error "victim beats overrun";
  endif;
  victim_message.full := true;
  victim_message.frame := bank.victim_frame;
  victim_message.data := bank.victim_data;
  undefine bank.victim_frame;
  undefine bank.victim_data;
  bank.state := BANK_FILL;
end;

rule "bank writes fill and replays"
  fill_message.full
==>
var
  frame : frame_t;
begin
  if bank.state = BANK_HOLD then
    error "fill reaches the bank before its victim left";
  endif;
  if bank.state != BANK_FILL then
    error "fill without a miss";
  endif;
  -- A write replay checks the fill too, because a partial write merges with it.
  frame := bank.req_frame;
  if fill_message.data != last_write[frame] then
    error "fill returns stale data";
  endif;

  bank.valid := true;
  bank.tag := frame;
  bank.dirty := false;
  bank.data := fill_message.data;
  undefine fill_message;
  fill_message.full := false;

  if bank.req_write then
    bank.data := bank.req_value;
    bank.dirty := true;
    last_write[frame] := bank.req_value;
  endif;
  undefine bank.req_write;
  undefine bank.req_frame;
  undefine bank.req_value;
  bank.state := BANK_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Miss handling in cfc_miss
-- ----------------------------------------------------------------------------

rule "miss takes miss_valid"
  miss_message.full
==>
begin
  if miss.state != MISS_IDLE then
    error "miss_valid while the bank's miss is still open";
  endif;
  miss.state := MISS_ACTIVE;
  miss.frame := miss_message.frame;
  miss.fetch := FETCH_PEND;
  if miss_message.wb then
    miss.victim := VICTIM_GO;
    miss.victim_frame := miss_message.wb_frame;
  else
    miss.victim := VICTIM_NONE;
  endif;
  undefine miss_message;
  miss_message.full := false;
end;

ruleset b : buffer_t do
  rule "miss reserves buffer and sends vict_go"
    miss.state = MISS_ACTIVE & miss.victim = VICTIM_GO & wb[b].state = WB_FREE
  ==>
  begin
    if go_message then
      error "vict_go overrun";
    endif;
    go_message := true;
    wb[b].state := WB_VICTIM;
    wb[b].frame := miss.victim_frame;
    miss.victim_buffer := b;
    miss.victim := VICTIM_WAIT;
  end;
endruleset;

rule "victim passes top register into codec"
  victim_message.full
==>
var
  b : buffer_t;
begin
  if miss.state != MISS_ACTIVE | miss.victim != VICTIM_WAIT then
    error "victim beats without vict_go";
  endif;
  b := miss.victim_buffer;
  if wb[b].state != WB_VICTIM | codec_buffer[b].state != CODEC_FREE then
    error "victim beats into a busy buffer";
  endif;
  codec_buffer[b].state := CODEC_PACKING;
  codec_buffer[b].data := victim_message.data;
  wb[b].state := WB_COMP;
  wb[b].value := victim_message.data;
  miss.victim := VICTIM_NONE;
  undefine miss.victim_frame;
  undefine miss.victim_buffer;
  undefine victim_message;
  victim_message.full := false;
end;

rule "miss looks up index"
  miss.state = MISS_ACTIVE & miss.fetch = FETCH_PEND & !wb_pending(miss.frame)
  & (cache_hit(miss.frame) | read_count < READ_DEPTH)
==>
begin
  if cache_hit(miss.frame) then
    miss.entry := index_cache.entry;
    miss.fetch := FETCH_ENTRY;
  else
    read_miss_index(miss.frame);
    miss.fetch := FETCH_INDEX;
  endif;
end;

-- Only in the variant that issues a dependent read in the cycle of acceptance
rule "miss reads index in the cycle its writeback is accepted"
  !READ_AFTER_ACCEPT
  & write_port.full & write_port.beat.kind = WRITE_INDEX
  & write_count < WRITE_DEPTH & read_count < READ_DEPTH
  & miss.state = MISS_ACTIVE & miss.fetch = FETCH_PEND
  & write_port.beat.frame = miss.frame & !cache_hit(miss.frame)
  & !pending_elsewhere(miss.frame, write_port.beat.buffer)
==>
begin
  read_miss_index(miss.frame);
  miss.fetch := FETCH_INDEX;
  accept_write();
end;

rule "miss starts frame read or zero fill"
  miss.state = MISS_ACTIVE & miss.fetch = FETCH_ENTRY
  & (miss.entry.class = 0 | miss.entry.slot = 0
     | (stage.state = STAGE_FREE & read_count < READ_DEPTH))
==>
begin
  if miss.entry.class = 0 | miss.entry.slot = 0 then
    miss.fetch := FETCH_STAGED;
  else
    read_frame(miss.entry.slot, miss.entry.class);
    stage.state := STAGE_READING;
    miss.fetch := FETCH_FRAME;
  endif;
end;

-- The bank can send its next miss_valid as soon as the fill has replayed, so
-- the miss closes in the step that sends dec_valid.
rule "miss sends dec_valid"
  miss.state = MISS_ACTIVE & miss.fetch = FETCH_STAGED & !dec_busy
  & (miss.victim = VICTIM_NONE | !VICTIM_FIRST)
==>
begin
  if dec_message.full then
    error "dec_valid overrun";
  endif;
  dec_message.full := true;
  if miss.entry.class = 0 | miss.entry.slot = 0 then
    dec_message.class := 0;
  else
    dec_message.class := miss.entry.class;
    if stage.state != STAGE_FULL then
      error "dec_valid for an empty fill buffer";
    endif;
    stage.state := STAGE_EXPAND;
  endif;
  dec_busy := true;
  if MISS_FREE_AT_DEC & miss.victim = VICTIM_NONE then
    undefine miss;
    miss.state := MISS_IDLE;
  else
    miss.fetch := FETCH_DEC;
  endif;
end;

-- Only in the variant that sends dec_valid ahead of the victim
rule "miss closes after its victim"
  !VICTIM_FIRST & MISS_FREE_AT_DEC
  & miss.state = MISS_ACTIVE & miss.fetch = FETCH_DEC & miss.victim = VICTIM_NONE
==>
begin
  undefine miss;
  miss.state := MISS_IDLE;
end;

rule "miss takes dec_done"
  done_message
==>
begin
  done_message := false;
  if !dec_busy then
    error "dec_done without dec_valid";
  endif;
  dec_busy := false;
  if stage.state = STAGE_EXPAND then
    undefine stage;
    stage.state := STAGE_FREE;
  endif;

  -- only in the variant that holds the miss open until dec_done
  if !MISS_FREE_AT_DEC & miss.state = MISS_ACTIVE & miss.fetch = FETCH_DEC then
    undefine miss;
    miss.state := MISS_IDLE;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Codec
-- ----------------------------------------------------------------------------

ruleset b : buffer_t do
  rule "codec packs victim"
    codec_buffer[b].state = CODEC_PACKING & !comp_message.full
  ==>
  begin
    comp_message.full := true;
    comp_message.buffer := b;
    comp_message.class := class_of(codec_buffer[b].data);
    codec_buffer[b].state := CODEC_PACKED;
  end;
endruleset;

rule "codec expands fill buffer"
  dec_message.full
==>
begin
  if fill_message.full | done_message then
    error "fill or dec_done overrun";
  endif;
  fill_message.full := true;
  if dec_message.class = 0 then
    fill_message.data := 0;
  else
    if stage.state != STAGE_EXPAND then
      error "dec_valid for a buffer not staged";
    endif;
    fill_message.data := stage.data;
  endif;
  done_message := true;
  undefine dec_message;
  dec_message.full := false;
end;

-- ----------------------------------------------------------------------------
-- Writeback in cfc_miss
-- ----------------------------------------------------------------------------

rule "miss takes comp_valid"
  comp_message.full
==>
var
  b : buffer_t;
begin
  b := comp_message.buffer;
  if wb[b].state != WB_COMP then
    error "comp_valid for a buffer without a victim";
  endif;
  wb[b].class := comp_message.class;
  wb[b].state := WB_OLD;
  undefine comp_message;
  comp_message.full := false;
end;

ruleset b : buffer_t do
  rule "writeback looks up old entry"
    wb[b].state = WB_OLD
    & ((index_cache.valid & (index_cache.frame = wb[b].frame | !CACHE_TAG_CHECK))
       | read_count < READ_DEPTH)
  ==>
  begin
    if index_cache.valid & (index_cache.frame = wb[b].frame | !CACHE_TAG_CHECK) then
      wb[b].slot := index_cache.entry.slot;
      wb[b].state := WB_ALLOC;
    else
      read_old_index(wb[b].frame, b);
      wb[b].state := WB_OLD_READ;
    endif;
  end;

  rule "writeback allocates slot"
    wb[b].state = WB_ALLOC
    & (wb[b].class = 0 | wb[b].slot != 0 | next_slot <= slot_limit)
  ==>
  begin
    if wb[b].class = 0 then
      if !KEEP_SLOT then
        wb[b].slot := 0;
      endif;
    elsif wb[b].slot = 0 then
      wb[b].slot := next_slot;
      next_slot := next_slot + 1;
    endif;
    wb[b].sent := 0;
    wb[b].state := WB_BEATS;
  end;

  rule "writeback sends frame beat"
    wb[b].state = WB_BEATS & wb[b].sent < wb[b].class & !write_port.full
  ==>
  begin
    if codec_buffer[b].state != CODEC_PACKED then
      error "frame beat read from a buffer not packed";
    endif;
    write_port.full := true;
    write_port.beat.kind := WRITE_FRAME;
    write_port.beat.buffer := b;
    write_port.beat.slot := wb[b].slot;
    write_port.beat.beat := wb[b].sent;
    write_port.beat.data := codec_buffer[b].data;
    wb[b].sent := wb[b].sent + 1;
  end;

  rule "writeback sends index beat"
    wb[b].state = WB_BEATS & wb[b].sent = wb[b].class & !write_port.full
  ==>
  begin
    write_port.full := true;
    write_port.beat.kind := WRITE_INDEX;
    write_port.beat.buffer := b;
    write_port.beat.frame := wb[b].frame;
    write_port.beat.entry.class := wb[b].class;
    write_port.beat.entry.slot := wb[b].slot;
    if CACHE_AT_OFFER then
      index_cache.valid := true;
      index_cache.frame := wb[b].frame;
      index_cache.entry := write_port.beat.entry;
    endif;
    undefine codec_buffer[b];
    codec_buffer[b].state := CODEC_FREE;
    wb[b].state := WB_INDEX;
  end;

  -- Only in the variant that writes the index cache after acceptance
  rule "writeback writes index cache after acceptance"
    wb[b].state = WB_CACHE
  ==>
  begin
    index_cache.valid := true;
    index_cache.frame := wb[b].frame;
    index_cache.entry.class := wb[b].class;
    index_cache.entry.slot := wb[b].slot;
    free_wb(b);
  end;
endruleset;

-- Software raises SLOT_LIMIT once it sees STATUS.SLOT_WAIT
rule "software raises SLOT_LIMIT"
  slot_limit < SLOTS & slot_wait()
==>
begin
  slot_limit := slot_limit + 1;
end;

-- ----------------------------------------------------------------------------
-- Board DRAM controller
-- ----------------------------------------------------------------------------

-- wr_ready may stay low for any time, so acceptance is its own step
rule "controller accepts write"
  write_port.full & write_count < WRITE_DEPTH
==>
begin
  accept_write();
end;

rule "controller completes write"
  write_count > 0
==>
begin
  if write_queue[0].kind = WRITE_INDEX then
    index_table[write_queue[0].frame] := write_queue[0].entry;
  else
    frame_store[write_queue[0].slot][write_queue[0].beat] := write_queue[0].data;
  endif;

  for i : 0..WRITE_DEPTH-1 do
    if i < WRITE_DEPTH-1 then
      write_queue[i] := write_queue[i + 1];
    endif;
  endfor;
  undefine write_queue[WRITE_DEPTH-1];
  write_count := write_count - 1;

  for i : 0..READ_DEPTH-1 do
    if i < read_count then
      if read_queue[i].wait > 0 then
        read_queue[i].wait := read_queue[i].wait - 1;
      endif;
    endif;
  endfor;
end;

-- A read completes only after every write accepted before it was issued
rule "controller returns read"
  read_count > 0 & read_queue[0].wait = 0
==>
var
  head : read_t;
  b    : buffer_t;
begin
  head := read_queue[0];
  for i : 0..READ_DEPTH-1 do
    if i < READ_DEPTH-1 then
      read_queue[i] := read_queue[i + 1];
    endif;
  endfor;
  undefine read_queue[READ_DEPTH-1];
  read_count := read_count - 1;

  switch head.kind
  case READ_MISS_INDEX:
    if miss.state != MISS_ACTIVE | miss.fetch != FETCH_INDEX then
      error "index data without a lookup";
    endif;
    miss.entry := index_table[head.frame];
    miss.fetch := FETCH_ENTRY;
    index_cache.valid := true;
    index_cache.frame := head.frame;
    index_cache.entry := index_table[head.frame];
  case READ_OLD_INDEX:
    b := head.buffer;
    if wb[b].state != WB_OLD_READ then
      error "old index data without a writeback waiting";
    endif;
    wb[b].slot := index_table[head.frame].slot;
    wb[b].state := WB_ALLOC;
  case READ_FRAME:
    if stage.state != STAGE_READING | miss.fetch != FETCH_FRAME then
      error "frame beats without a frame read";
    endif;
    stage.data := decode(head.class, head.slot);
    stage.state := STAGE_FULL;
    miss.fetch := FETCH_STAGED;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Ownership, data and order of one frame
function frame_checked(f : frame_t) : boolean;
var
  count : 0..4;
  dirty : boolean;
  entry : entry_t;
begin
  count := 0;
  dirty := false;
  if bank.valid then
    if bank.tag = f then
      count := count + 1;
      dirty := bank.dirty;
      assert bank.data = last_write[f] "bank copy differs from the last write";
    endif;
  endif;
  if bank.state = BANK_HOLD then
    if bank.victim_frame = f then
      count := count + 1;
      dirty := true;
      assert bank.victim_data = last_write[f] "held victim differs from the last write";
    endif;
  endif;
  if victim_message.full then
    if victim_message.frame = f then
      count := count + 1;
      dirty := true;
      assert victim_message.data = last_write[f] "victim beats differ from the last write";
    endif;
  endif;
  for b : buffer_t do
    if wb_holds_data(b) then
      if wb[b].frame = f then
        count := count + 1;
        dirty := true;
        assert wb[b].value = last_write[f] "writeback differs from the last write";
      endif;
    endif;
  endfor;
  assert count <= 1 "two valid copies of one frame";

  -- a frame not dirty on chip must be whole on the board
  entry := final_entry(f);
  assert entry.class = 0 | entry.slot != 0 "nonzero class without a slot";
  assert entry.slot < next_slot "slot at or above NEXT_SLOT";
  if !dirty then
    assert entry.class = last_write[f] "board copy differs from the last write";
    for k : beat_t do
      if k < entry.class then
        assert final_beat(entry.slot, k) = entry.class "board frame beats differ from the last write";
      endif;
    endfor;
  endif;
  return true;
end;

function tables_checked() : boolean;
var
  first  : entry_t;
  second : entry_t;
begin
  for f : frame_t do
    for g : frame_t do
      if f != g then
        first := final_entry(f);
        second := final_entry(g);
        assert first.slot = 0 | first.slot != second.slot "two frames share a slot";
      endif;
    endfor;
  endfor;

  -- a writeback between offer and cache write may differ from the table
  if index_cache.valid then
    if !exists b : buffer_t do
         (wb[b].state = WB_INDEX | wb[b].state = WB_CACHE) & wb[b].frame = index_cache.frame
       endexists then
      first := final_entry(index_cache.frame);
      assert index_cache.entry.class = first.class & index_cache.entry.slot = first.slot
        "index cache differs from the table";
    endif;
  endif;
  return true;
end;

invariant "frames are consistent"
  forall f : frame_t do frame_checked(f) endforall;

invariant "tables are consistent"
  tables_checked();

liveness "traffic drains to idle"
  system_idle();
