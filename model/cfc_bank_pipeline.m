-- ----------------------------------------------------------------------------
-- cfc_bank_pipeline.m
-- Cycle model of the bank request pipeline
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Set 0 holds three frames in one tag row of two ways, so the third frame must
-- evict. Set 1 holds one more frame, which is only read and whose data are not
-- tracked. Its requests move the reused lookup away from set 0, which forces
-- fresh tag reads of set 0 behind pending dirty updates.
const
  QUEUE      : 3;
  SETS       : 2;
  WAYS       : 2;
  FILL_PARTS : 2;
  VICT_BEATS : 4;

  -- Each switch is true in the design. The make target clears one at a time
  -- and expects the checker to fail, which shows that the rule is needed.
  WALK_TAGS        : true;
  MERGE_DIRTY      : true;
  REUSE_SAME_SET   : true;
  DIRTY_PORT_STALL : true;
  CANCEL_YOUNGER   : true;
  REWIND_ON_MISS   : true;
  PARTIAL_BUBBLE   : true;

type
  set_t     : 0..SETS-1;
  way_t     : 0..WAYS-1;
  frame_t   : scalarset(3);
  value_t   : scalarset(2);
  offset_t  : 0..QUEUE;
  part_t    : 0..FILL_PARTS-1;
  beat_t    : 0..VICT_BEATS-1;

  way_entry_t : record
    valid : boolean;
    dirty : boolean;
    tag   : frame_t;
  end;

  row_t : array [way_t] of way_entry_t;

  -- A partial write enables no byte, so its merge must write back the word
  -- it read. other marks the set-1 frame.
  request_t : record
    other   : boolean;
    frame   : frame_t;
    write   : boolean;
    partial : boolean;
    value   : value_t;
    expect  : value_t;
  end;

  -- pipeline registers; offsets count from the queue head
  stage_t : record
    valid   : boolean;
    offset  : offset_t;
    request : request_t;
    reuse   : boolean;
    hit     : boolean;
    way     : way_t;
  end;

  fill_register_t : record
    valid : boolean;
    part  : part_t;
    value : value_t;
  end;

  miss_state_t : enum { MISS_IDLE, MISS_INVALIDATE, MISS_WAIT_VICTIM,
                        MISS_VICTIM, MISS_WAIT_FILL };

  bank_t : record
    -- init walk
    walk_active  : boolean;
    walk_row     : set_t;
    bank_ready   : boolean;

    -- memories
    tag_ram      : array [set_t] of row_t;
    tag_rdata    : row_t;
    data_ram     : array [way_t] of value_t;
    data_rdata   : value_t;
    plru         : array [set_t] of way_t;

    -- request queue, entry 0 is the head
    queue        : array [0..QUEUE-1] of request_t;
    count        : offset_t;
    read_offset  : offset_t;

    -- reused lookup
    last_valid   : boolean;
    last_set     : set_t;
    lookup_row   : row_t;
    lookup_set   : set_t;

    -- pipeline
    lookup       : stage_t;
    way_stage    : stage_t;
    data_stage   : stage_t;

    -- credit output
    breq_credit  : boolean;

    -- miss control
    miss_state   : miss_state_t;
    miss_request : request_t;
    miss_way     : way_t;
    miss_wb      : boolean;
    victim_frame : frame_t;
    victim_beat  : beat_t;
    vict_go_q    : boolean;
    fill_q       : fill_register_t;

    -- environment and reference
    host_credit  : offset_t;
    vict_go_sent : boolean;
    fill_next    : 0..FILL_PARTS;
    memory       : array [frame_t] of value_t;
    golden       : array [frame_t] of value_t;
  end;

var
  s : bank_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function set_of(r : request_t) : set_t;
begin
  if r.other then
    return 1;
  end;
  return 0;
end;

-- Set 1 maps one frame, so a valid way there always holds it.
function matches(x : way_entry_t; r : request_t) : boolean;
begin
  if !x.valid then
    return false;
  end;
  if r.other then
    return true;
  end;
  return x.tag = r.frame;
end;

function other_way(w : way_t) : way_t;
begin
  return 1 - w;
end;

procedure clear_stage(var r : stage_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_fill(var r : fill_register_t);
begin
  undefine r;
  r.valid := false;
end;

-- Move every offset down by one after the head entry leaves.
procedure retire(var n : bank_t);
begin
  for i : 0..QUEUE-2 do
    n.queue[i] := n.queue[i+1];
  end;
  undefine n.queue[QUEUE-1];
  n.count       := n.count - 1;
  n.read_offset := n.read_offset - 1;
  if n.lookup.valid then
    n.lookup.offset := n.lookup.offset - 1;
  end;
  if n.way_stage.valid then
    n.way_stage.offset := n.way_stage.offset - 1;
  end;
  n.breq_credit := true;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- Tag SRAM contents are random at power-up, and the walk must clear them.
-- Memory starts with one value in every frame.
ruleset v00 : boolean; d00 : boolean; v01 : boolean; d01 : boolean;
        v10 : boolean; v11 : boolean; t00 : frame_t; t01 : frame_t;
        start_value : value_t do
startstate "reset"
  undefine s;

  s.walk_active := true;
  s.walk_row    := 0;
  s.bank_ready  := false;

  s.tag_ram[0][0].valid := v00;
  s.tag_ram[0][0].dirty := d00;
  s.tag_ram[0][0].tag   := t00;
  s.tag_ram[0][1].valid := v01;
  s.tag_ram[0][1].dirty := d01;
  s.tag_ram[0][1].tag   := t01;
  s.tag_ram[1][0].valid := v10;
  s.tag_ram[1][0].dirty := false;
  s.tag_ram[1][1].valid := v11;
  s.tag_ram[1][1].dirty := false;

  for st : set_t do
    s.plru[st] := 0;
  end;

  s.count       := 0;
  s.read_offset := 0;
  s.last_valid  := false;

  clear_stage(s.lookup);
  clear_stage(s.way_stage);
  clear_stage(s.data_stage);

  s.breq_credit := false;

  s.miss_state := MISS_IDLE;
  s.vict_go_q  := false;
  clear_fill(s.fill_q);

  s.host_credit  := QUEUE;
  s.vict_go_sent := false;
  s.fill_next    := 0;
  for f : frame_t do
    s.memory[f] := start_value;
    s.golden[f] := start_value;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- The arguments are the pins in this cycle: an arriving request, vict_go and
-- the first fill part. The procedure computes every register of the next
-- cycle from the registers of this one.
procedure step(var s : bank_t; arrive : boolean; var a : request_t;
               vict_go : boolean; fill_start : boolean);
var
  n           : bank_t;
  st          : set_t;
  w           : way_t;
  victim      : way_t;
  row         : row_t;
  e           : request_t;
  way_miss    : boolean;
  dirty_write : boolean;
  fill_last   : boolean;
  lookup_hit  : boolean;
  lookup_way  : way_t;
  hit0        : boolean;
  hit1        : boolean;
  candidate   : boolean;
  reuse       : boolean;
  tag_busy    : boolean;
  issue       : boolean;
  tag_ports   : 0..8;
  data_ports  : 0..8;
  retires     : 0..4;
  part        : 0..FILL_PARTS;
begin
  n := s;
  tag_ports  := 0;
  data_ports := 0;
  retires    := 0;

  -- pulses and read ports default
  n.breq_credit := false;
  undefine n.tag_rdata;
  undefine n.data_rdata;

  -- init walk
  if s.walk_active then
    tag_ports := tag_ports + 1;
    if WALK_TAGS then
      for x : way_t do
        n.tag_ram[s.walk_row][x].valid := false;
        n.tag_ram[s.walk_row][x].dirty := false;
        undefine n.tag_ram[s.walk_row][x].tag;
      end;
    end;
    if s.walk_row = SETS - 1 then
      n.walk_active := false;
      n.bank_ready  := true;
      undefine n.walk_row;
    else
      n.walk_row := s.walk_row + 1;
    end;
  end;

  -- stage decodes from registers
  way_miss    := s.way_stage.valid & !s.way_stage.hit;
  dirty_write := s.way_stage.valid & s.way_stage.hit & s.way_stage.request.write &
                 !s.lookup_row[s.way_stage.way].dirty;
  fill_last   := s.fill_q.valid & s.fill_q.part = FILL_PARTS - 1;

  -- tag compare, against the SRAM row and against the held row
  lookup_hit := false;
  lookup_way := 0;
  if s.lookup.valid then
    if s.lookup.reuse then
      assert s.lookup_set = set_of(s.lookup.request) "reused row belongs to another set";
      hit0 := matches(s.lookup_row[0], s.lookup.request);
      hit1 := matches(s.lookup_row[1], s.lookup.request);
    else
      hit0 := matches(s.tag_rdata[0], s.lookup.request);
      hit1 := matches(s.tag_rdata[1], s.lookup.request);
    end;
    assert !(hit0 & hit1) "two ways hold one frame";
    lookup_hit := hit0 | hit1;
    if hit1 then
      lookup_way := 1;
    end;
  end;

  -- issue at the read pointer
  candidate := !s.walk_active & s.read_offset < s.count & !way_miss &
               !(PARTIAL_BUBBLE & s.lookup.valid & s.lookup.request.partial) &
               (s.miss_state = MISS_IDLE | fill_last);
  reuse    := false;
  issue    := false;
  tag_busy := s.walk_active | (DIRTY_PORT_STALL & dirty_write) |
              s.miss_state = MISS_INVALIDATE | fill_last;
  if candidate then
    e     := s.queue[s.read_offset];
    reuse := REUSE_SAME_SET & s.last_valid & s.last_set = set_of(e);
    issue := reuse | !tag_busy;
  end;

  if issue then
    st := set_of(e);
    clear_stage(n.lookup);
    n.lookup.valid   := true;
    n.lookup.offset  := s.read_offset;
    n.lookup.request := e;
    n.lookup.reuse   := reuse;
    n.read_offset    := s.read_offset + 1;
    n.last_valid     := true;
    n.last_set       := st;
    if !reuse then
      tag_ports   := tag_ports + 1;
      n.tag_rdata := s.tag_ram[st];
    end;
  else
    clear_stage(n.lookup);
  end;

  -- lookup to way stage; a miss in the way stage cancels the lookup
  if s.lookup.valid & (!way_miss | !CANCEL_YOUNGER) then
    n.way_stage       := s.lookup;
    undefine n.way_stage.reuse;
    n.way_stage.hit   := lookup_hit;
    if lookup_hit then
      n.way_stage.way := lookup_way;
    end;
  else
    clear_stage(n.way_stage);
  end;

  -- held row: a fresh read replaces it, else the dirty update is merged
  if s.lookup.valid & (!way_miss | !CANCEL_YOUNGER) & !s.lookup.reuse then
    n.lookup_row := s.tag_rdata;
    n.lookup_set := set_of(s.lookup.request);
  elsif dirty_write & MERGE_DIRTY then
    assert s.lookup_set = set_of(s.way_stage.request) "dirty update to a foreign row";
    n.lookup_row[s.way_stage.way].dirty := true;
  end;

  -- way stage: data access, PLRU, dirty update, retire
  clear_stage(n.data_stage);
  if s.way_stage.valid & s.way_stage.hit then
    st := set_of(s.way_stage.request);
    w  := s.way_stage.way;
    e  := s.way_stage.request;
    assert s.way_stage.offset = 0 "way stage is not the queue head";
    if !e.other then
      data_ports := data_ports + 1;
      if e.write & !e.partial then
        n.data_ram[w] := e.value;
      else
        n.data_rdata := s.data_ram[w];
      end;
    end;
    n.plru[st] := other_way(w);
    if dirty_write then
      tag_ports := tag_ports + 1;
      row := s.lookup_row;
      row[w].dirty := true;
      n.tag_ram[st] := row;
    end;
    -- keep only what the data stage uses
    n.data_stage := s.way_stage;
    undefine n.data_stage.hit;
    undefine n.data_stage.reuse;
    undefine n.data_stage.request.frame;
    undefine n.data_stage.request.value;
    if !e.partial then
      undefine n.data_stage.way;
      undefine n.data_stage.offset;
    end;
  end;

  -- data stage: merge write of a partial write, response
  if s.data_stage.valid then
    e := s.data_stage.request;
    if !e.write & !e.other then
      assert s.data_rdata = e.expect "read returned a stale value";
    end;
    if e.partial then
      assert s.data_stage.offset = 0 "partial write is not the queue head";
      data_ports := data_ports + 1;
      n.data_ram[s.data_stage.way] := s.data_rdata;
    end;
  end;

  -- miss control
  switch s.miss_state
  case MISS_IDLE:
    if way_miss then
      e  := s.way_stage.request;
      st := set_of(e);
      assert s.way_stage.offset = 0 "missed request is not the queue head";
      assert s.lookup_set = st "victim chosen from a foreign row";
      if !s.lookup_row[0].valid then
        victim := 0;
      elsif !s.lookup_row[1].valid then
        victim := 1;
      else
        victim := s.plru[st];
      end;
      n.miss_state   := MISS_INVALIDATE;
      n.miss_request := e;
      n.miss_way     := victim;
      n.miss_wb      := s.lookup_row[victim].valid & s.lookup_row[victim].dirty;
      if n.miss_wb then
        assert !e.other "set-1 frame evicted dirty";
        n.victim_frame := s.lookup_row[victim].tag;
      end;
      if REWIND_ON_MISS then
        n.read_offset := 0;
      end;
      n.last_valid  := true;
      n.last_set    := st;
    end;

  case MISS_INVALIDATE:
    st := set_of(s.miss_request);
    tag_ports := tag_ports + 1;
    row := s.lookup_row;
    row[s.miss_way].valid := false;
    n.tag_ram[st] := row;
    n.lookup_row  := row;
    if s.miss_wb then
      n.miss_state := MISS_WAIT_VICTIM;
    else
      if !s.miss_request.other then
        undefine n.data_ram[s.miss_way];
      end;
      n.miss_state := MISS_WAIT_FILL;
    end;

  case MISS_WAIT_VICTIM:
    if s.vict_go_q then
      n.miss_state  := MISS_VICTIM;
      n.victim_beat := 0;
    end;

  case MISS_VICTIM:
    data_ports := data_ports + 1;
    if s.victim_beat = 0 then
      n.memory[s.victim_frame] := s.data_ram[s.miss_way];
      undefine n.data_ram[s.miss_way];
    end;
    if s.victim_beat = VICT_BEATS - 1 then
      n.miss_state := MISS_WAIT_FILL;
      undefine n.victim_beat;
      undefine n.victim_frame;
    else
      n.victim_beat := s.victim_beat + 1;
    end;

  case MISS_WAIT_FILL:
    if s.fill_q.valid then
      st := set_of(s.miss_request);
      data_ports := data_ports + 1;
      if fill_last then
        if !s.miss_request.other then
          n.data_ram[s.miss_way] := s.fill_q.value;
        end;
        tag_ports := tag_ports + 1;
        row := s.lookup_row;
        row[s.miss_way].valid := true;
        row[s.miss_way].dirty := false;
        if s.miss_request.other then
          undefine row[s.miss_way].tag;
        else
          row[s.miss_way].tag := s.miss_request.frame;
        end;
        n.tag_ram[st]  := row;
        n.lookup_row   := row;
        n.plru[st]     := other_way(s.miss_way);
        n.miss_state   := MISS_IDLE;
        undefine n.miss_request;
        undefine n.miss_way;
        undefine n.miss_wb;
        n.vict_go_sent := false;
        n.fill_next    := 0;
      end;
    end;
  end;

  assert tag_ports <= 1 "tag SRAM port used twice";
  assert data_ports <= 1 "data SRAM port used twice";

  -- codec-side input registers
  n.vict_go_q := vict_go;
  if vict_go then
    n.vict_go_sent := true;
  end;
  part := FILL_PARTS;
  if s.fill_next > 0 & s.fill_next < FILL_PARTS then
    part := s.fill_next;
  elsif fill_start then
    part := 0;
  end;
  if part < FILL_PARTS then
    n.fill_q.valid := true;
    n.fill_q.part  := part;
    undefine n.fill_q.value;
    if part = FILL_PARTS - 1 & !s.miss_request.other then
      n.fill_q.value := s.memory[s.miss_request.frame];
    end;
    n.fill_next := part + 1;
  else
    clear_fill(n.fill_q);
  end;

  -- host side: credit return and queue write
  n.host_credit := s.host_credit + (s.breq_credit ? 1 : 0);
  if arrive then
    assert s.count < QUEUE "queue overrun";
    e := a;
    if !e.other then
      if !e.write then
        e.expect := s.golden[e.frame];
      elsif !e.partial then
        n.golden[e.frame] := e.value;
      end;
    end;
    n.queue[s.count] := e;
    n.count          := s.count + 1;
    n.host_credit    := n.host_credit - 1;
  end;

  -- head leaves after its last use of the queue entry
  if s.way_stage.valid & s.way_stage.hit & !s.way_stage.request.partial then
    retires := retires + 1;
  end;
  if s.data_stage.valid & s.data_stage.request.partial then
    retires := retires + 1;
  end;
  assert retires <= 1 "two retires in one cycle";
  if retires = 1 then
    retire(n);
  end;

  s := n;
end;

-- ----------------------------------------------------------------------------
-- Progress check
-- ----------------------------------------------------------------------------

const
  RETIRE_LIMIT : 24;

-- With the queue full, no miss in progress, no new requests and the codec
-- answering at once, the head must retire. This stands for a check that
-- nothing deadlocks or livelocks. A stuck state with a free entry leads to a
-- stuck state with a full queue, because its credits are still with the host.
-- A miss always runs to its end when the codec answers, and retires nothing
-- on the way, so a stuck state within a miss leads to a checked one. Every
-- retire is of the oldest request, so the check covers every request.
function head_retires(b : bank_t) : boolean;
var
  c    : bank_t;
  none : request_t;
begin
  c := b;
  undefine none;
  for i : 0..RETIRE_LIMIT do
    if c.count < QUEUE then
      return true;
    end;
    step(c, false, none,
         c.miss_state = MISS_WAIT_VICTIM & !c.vict_go_sent,
         c.miss_state = MISS_WAIT_FILL & c.fill_next = 0);
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Cycles
-- ----------------------------------------------------------------------------

function credit(b : bank_t) : boolean;
begin
  return b.bank_ready & b.host_credit + (b.breq_credit ? 1 : 0) > 0;
end;

ruleset vict_go : boolean; fill_start : boolean do
alias
  victim_ok : !vict_go | (s.miss_state = MISS_WAIT_VICTIM & !s.vict_go_sent);
  fill_ok   : !fill_start | (s.miss_state = MISS_WAIT_FILL & s.fill_next = 0)
do

rule "idle"
  victim_ok & fill_ok
==>
var
  a : request_t;
begin
  undefine a;
  step(s, false, a, vict_go, fill_start);
end;

rule "other set read"
  victim_ok & fill_ok & credit(s)
==>
var
  a : request_t;
begin
  undefine a;
  a.other   := true;
  a.write   := false;
  a.partial := false;
  step(s, true, a, vict_go, fill_start);
end;

ruleset frame : frame_t do

rule "read"
  victim_ok & fill_ok & credit(s)
==>
var
  a : request_t;
begin
  undefine a;
  a.other   := false;
  a.frame   := frame;
  a.write   := false;
  a.partial := false;
  step(s, true, a, vict_go, fill_start);
end;

rule "partial write"
  victim_ok & fill_ok & credit(s)
==>
var
  a : request_t;
begin
  undefine a;
  a.other   := false;
  a.frame   := frame;
  a.write   := true;
  a.partial := true;
  step(s, true, a, vict_go, fill_start);
end;

ruleset value : value_t do
rule "full write"
  victim_ok & fill_ok & credit(s)
==>
var
  a : request_t;
begin
  undefine a;
  a.other   := false;
  a.frame   := frame;
  a.write   := true;
  a.partial := false;
  a.value   := value;
  step(s, true, a, vict_go, fill_start);
end;
end;

end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits match the queue"
  s.count + s.host_credit + (s.breq_credit ? 1 : 0) = QUEUE;

invariant "one way per frame"
  s.bank_ready ->
  (!(s.tag_ram[0][0].valid & s.tag_ram[0][1].valid &
     s.tag_ram[0][0].tag = s.tag_ram[0][1].tag) &
   !(s.tag_ram[1][0].valid & s.tag_ram[1][1].valid));

-- With nothing in flight, a cached frame holds the last write and a clean or
-- absent frame has it in memory.
invariant "quiet state holds every write"
  (s.bank_ready & s.count = 0 & !s.data_stage.valid & s.miss_state = MISS_IDLE)
  ->
  forall f : frame_t do
    (exists x : way_t do
       s.tag_ram[0][x].valid & s.tag_ram[0][x].tag = f &
       s.data_ram[x] = s.golden[f] &
       (s.tag_ram[0][x].dirty | s.memory[f] = s.golden[f])
     end)
    |
    ((forall x : way_t do
        !(s.tag_ram[0][x].valid & s.tag_ram[0][x].tag = f)
      end) & s.memory[f] = s.golden[f])
  end;

invariant "full queue makes progress"
  (s.count = QUEUE & s.miss_state = MISS_IDLE) -> head_retires(s);
