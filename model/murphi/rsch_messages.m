-- RSCH message protocol between front end, buffer manager, RSCH and the host over the link

const
  NUM_TAG: 2;
  NUM_SQ: 2;
  NUM_CQ: 1;
  CQ_ENTRIES: 3;
  NUM_SLOT: 2;
  MAX_CHUNKS: 2;

  -- builder grants held (four in the block)
  BUILDER_GRANTS: 2;

  -- command port FIFO towards RSCH
  CMD_DEPTH: 2;

  -- credits, scaled: a whole chunk takes FULL_DATA, a split chunk FULL_DATA + 1, an entry 1
  FULL_DATA: 2;
  HEADER_MOD: 4;
  DATA_MOD: 8;
  HEADER_WINDOW: 2;
  DATA_WINDOW: 3;

  -- contract 4, scaled: at most half the slots hold a partly filled chunk
  OPEN_LIMIT: 1;

  -- a CQ whose host never consumes its entries (NUM_CQ for none)
  STALLED_CQ: NUM_CQ;

  -- an SQ with weight 0, never granted (NUM_SQ for none)
  ZERO_WEIGHT_SQ: NUM_SQ;

  -- rules under test; run_models.sh changes these to show that the checks fail
  RETIRE_ON_DONE: 1;
  CONTEXT_CHECK: 1;
  CQ_GATE: 1;
  FRONT_END_RESERVES: 1;

type
  tag_t: 0..NUM_TAG-1;
  sq_t: 0..NUM_SQ-1;
  cq_t: 0..NUM_CQ-1;
  pos_t: 0..CQ_ENTRIES-1;
  free_t: 0..CQ_ENTRIES-1;
  slot_t: 0..NUM_SLOT-1;
  chunk_t: 0..MAX_CHUNKS-1;
  length_t: 1..MAX_CHUNKS;
  job_index_t: 0..BUILDER_GRANTS-1;
  job_count_t: 0..BUILDER_GRANTS;
  cmd_index_t: 0..CMD_DEPTH-1;
  cmd_count_t: 0..CMD_DEPTH;
  link_index_t: 0..HEADER_WINDOW-1;
  link_count_t: 0..HEADER_WINDOW;

  -- command port messages
  cmd_kind_t: enum { CONTEXT, DOORBELL };
  cmd_t: record
    kind: cmd_kind_t;
    tag: tag_t;
    gen: boolean;
    sq: sq_t;
    length: length_t;
    cq: cq_t;
    head: pos_t;
  end;

  -- TLPs on the link
  tlp_kind_t: enum { DATA, ENTRY };
  tlp_t: record
    kind: tlp_kind_t;
    tag: tag_t;
    gen: boolean;
    chunk_gen: boolean;
    chunk: chunk_t;
    part: 0..1;
    parts: 1..2;
    cq: cq_t;
    pos: pos_t;
    phase: boolean;
    data: 0..FULL_DATA;
  end;

  slot_state_t: enum { FREE, FILLING, READY, GRANTED };
  slot_rec_t: record
    state: slot_state_t;
    tag: tag_t;
    gen: boolean;
    chunk: chunk_t;
    last: boolean;
  end;

  job_t: record
    slot: slot_t;
    tag: tag_t;
    gen: boolean;
    parts: 1..2;
    sent: 0..2;
    last: boolean;
    entry_pos: pos_t;
    entry_phase: boolean;
    cq: cq_t;
  end;

  host_cmd_t: record
    active: boolean;
    length: length_t;
    next_chunk: 0..MAX_CHUNKS;
    next_part: 0..1;
  end;

  ring_t: enum { EMPTY, WRITTEN };

var
  -- front end
  fe_busy: array [tag_t] of boolean;
  fe_gen: array [tag_t] of boolean;
  fe_cq_free: array [cq_t] of free_t;
  cmd_fifo: array [cmd_index_t] of cmd_t;
  cmd_count: cmd_count_t;

  -- buffer manager
  bm_active: array [tag_t] of boolean;
  bm_gen: array [tag_t] of boolean;
  bm_length: array [tag_t] of length_t;
  bm_chunk: array [tag_t] of chunk_t;
  bm_half: array [tag_t] of boolean;

  -- RSCH: contexts, ingress, lists, arbiter, builder, completion
  ctx_valid: array [tag_t] of boolean;
  ctx_gen: array [tag_t] of boolean;
  ctx_sq: array [tag_t] of sq_t;
  open_slot: array [tag_t] of slot_t;
  slots: array [slot_t] of slot_rec_t;
  queue: array [sq_t] of array [slot_t] of slot_t;
  queue_count: array [sq_t] of 0..NUM_SLOT;
  cq_free: array [cq_t] of free_t;
  cq_head: array [cq_t] of pos_t;
  cq_tail: array [cq_t] of pos_t;
  cq_phase: array [cq_t] of boolean;
  jobs: array [job_index_t] of job_t;
  job_count: job_count_t;
  ph_free: 0..HEADER_WINDOW;
  pd_free: 0..DATA_WINDOW;

  -- link, in order
  link_fifo: array [link_index_t] of tlp_t;
  link_count: link_count_t;

  -- host
  host_cmd: array [tag_t] of array [boolean] of host_cmd_t;
  ring: array [cq_t] of array [pos_t] of ring_t;
  host_head: array [cq_t] of pos_t;
  host_tail: array [cq_t] of pos_t;
  host_phase: array [cq_t] of boolean;
  host_unrung: array [cq_t] of free_t;

function cq_of(sq: sq_t): cq_t;
begin
  return sq % NUM_CQ;
end;

function next_pos(pos: pos_t): pos_t;
begin
  return (pos + 1) % CQ_ENTRIES;
end;

-- free is (limit - consumed) mod modulus
function credit_allows(free: 0..DATA_MOD; needed: 0..DATA_MOD; modulus: 0..DATA_MOD): boolean;
begin
  return (free + modulus - needed) % modulus <= modulus / 2;
end;

function open_chunks(): 0..NUM_TAG;
var count: 0..NUM_TAG;
begin
  count := 0;
  for t: tag_t do
    if !isundefined(open_slot[t]) then
      count := count + 1;
    endif;
  end;
  return count;
end;

function free_slot_count(): 0..NUM_SLOT;
var count: 0..NUM_SLOT;
begin
  count := 0;
  for a: slot_t do
    if slots[a].state = FREE then
      count := count + 1;
    endif;
  end;
  return count;
end;

function first_free_slot(): slot_t;
begin
  for a: slot_t do
    if slots[a].state = FREE then
      return a;
    endif;
  end;
  error "no free slot";
end;

function eligible(s: sq_t): boolean;
var head: slot_t;
begin
  if queue_count[s] = 0 | s = ZERO_WEIGHT_SQ | job_count = BUILDER_GRANTS then
    return false;
  endif;
  if !(credit_allows(ph_free, 1, HEADER_MOD) & credit_allows(pd_free, FULL_DATA, DATA_MOD)) then
    return false;
  endif;
  head := queue[s][0];
  return !slots[head].last | CQ_GATE = 0 | cq_free[cq_of(s)] > 0;
end;

procedure push_cmd(message: cmd_t);
begin
  assert cmd_count < CMD_DEPTH "command FIFO over-full";
  cmd_fifo[cmd_count] := message;
  cmd_count := cmd_count + 1;
end;

procedure pop_cmd();
begin
  for i: cmd_index_t do
    if i + 1 < cmd_count then
      cmd_fifo[i] := cmd_fifo[i + 1];
    endif;
  end;
  cmd_count := cmd_count - 1;
  undefine cmd_fifo[cmd_count];
end;

procedure pop_link();
begin
  for i: link_index_t do
    if i + 1 < link_count then
      link_fifo[i] := link_fifo[i + 1];
    endif;
  end;
  link_count := link_count - 1;
  undefine link_fifo[link_count];
end;

procedure retire(t: tag_t);
begin
  assert ctx_valid[t] "retired tag has no context";
  ctx_valid[t] := false;
  undefine ctx_gen[t];
  undefine ctx_sq[t];
  if RETIRE_ON_DONE = 1 then
    assert fe_busy[t] "cmd_done for a tag the front end does not hold";
    fe_busy[t] := false;
  endif;
end;

-- front end: a new read on a free tag; its context goes to RSCH
ruleset t: tag_t; s: sq_t; n: length_t do
  rule "front end starts a read"
    !fe_busy[t] & cmd_count < CMD_DEPTH &
    (FRONT_END_RESERVES = 0 | fe_cq_free[cq_of(s)] > 0)
  ==>
  var message: cmd_t;
  begin
    fe_busy[t] := true;
    fe_gen[t] := !fe_gen[t];
    if FRONT_END_RESERVES = 1 then
      fe_cq_free[cq_of(s)] := fe_cq_free[cq_of(s)] - 1;
    endif;
    assert !host_cmd[t][fe_gen[t]].active "host buffer of this tag and generation still in use";
    host_cmd[t][fe_gen[t]].active := true;
    host_cmd[t][fe_gen[t]].length := n;
    host_cmd[t][fe_gen[t]].next_chunk := 0;
    host_cmd[t][fe_gen[t]].next_part := 0;
    message.kind := CONTEXT;
    message.tag := t;
    message.gen := fe_gen[t];
    message.sq := s;
    message.length := n;
    push_cmd(message);
  end;
end;

-- RSCH: command port
rule "RSCH takes a command message"
  cmd_count > 0
==>
var
  message: cmd_t;
  freed: 0..CQ_ENTRIES-1;
  written: 0..CQ_ENTRIES-1;
begin
  message := cmd_fifo[0];
  pop_cmd();
  if message.kind = CONTEXT then
    if ctx_valid[message.tag] & CONTEXT_CHECK = 1 then
      error "context for a tag that RSCH has not retired";
    endif;
    ctx_valid[message.tag] := true;
    ctx_gen[message.tag] := message.gen;
    ctx_sq[message.tag] := message.sq;
    assert !bm_active[message.tag] | CONTEXT_CHECK = 0 "buffer manager still sending on a reused tag";
    bm_active[message.tag] := true;
    bm_gen[message.tag] := message.gen;
    bm_length[message.tag] := message.length;
    bm_chunk[message.tag] := 0;
    bm_half[message.tag] := false;
  else
    freed := (message.head + CQ_ENTRIES - cq_head[message.cq]) % CQ_ENTRIES;
    written := (cq_tail[message.cq] + CQ_ENTRIES - cq_head[message.cq]) % CQ_ENTRIES;
    if freed > written then
      error "doorbell moves the head past the tail";
    endif;
    cq_head[message.cq] := message.head;
    if CQ_GATE = 1 then
      assert cq_free[message.cq] + freed <= CQ_ENTRIES - 1 "CQ free count above its size";
      cq_free[message.cq] := cq_free[message.cq] + freed;
    endif;
  endif;
end;

-- buffer manager: one beat (half a chunk) of a command; bm_ready needs a free slot
ruleset t: tag_t do
  rule "buffer manager sends a beat"
    bm_active[t] & free_slot_count() > 0 &
    (bm_half[t] | open_chunks() < OPEN_LIMIT)
  ==>
  var
    slot: slot_t;
    last: boolean;
  begin
    if !ctx_valid[t] then
      error "beat for a tag with no context";
    endif;
    if !bm_half[t] then
      slot := first_free_slot();
      slots[slot].state := FILLING;
      slots[slot].tag := t;
      slots[slot].gen := bm_gen[t];
      slots[slot].chunk := bm_chunk[t];
      open_slot[t] := slot;
      bm_half[t] := true;
    else
      slot := open_slot[t];
      undefine open_slot[t];
      last := bm_chunk[t] + 1 = bm_length[t];
      slots[slot].state := READY;
      slots[slot].last := last;
      queue[ctx_sq[t]][queue_count[ctx_sq[t]]] := slot;
      queue_count[ctx_sq[t]] := queue_count[ctx_sq[t]] + 1;
      bm_half[t] := false;
      if last then
        bm_active[t] := false;
        undefine bm_gen[t];
        undefine bm_length[t];
        undefine bm_chunk[t];
        undefine bm_half[t];
        if RETIRE_ON_DONE = 0 then
          fe_busy[t] := false;
        endif;
      else
        bm_chunk[t] := bm_chunk[t] + 1;
      endif;
    endif;
  end;
end;

-- RSCH: arbiter grant, pop, CQ reservation; the entry is built in grant order
ruleset s: sq_t; parts: 1..2 do
  rule "RSCH grants a chunk"
    eligible(s)
  ==>
  var
    slot: slot_t;
    job: job_t;
    c: cq_t;
  begin
    slot := queue[s][0];
    for i: slot_t do
      if i + 1 < queue_count[s] then
        queue[s][i] := queue[s][i + 1];
      endif;
    end;
    queue_count[s] := queue_count[s] - 1;
    undefine queue[s][queue_count[s]];
    assert slots[slot].state = READY "granted chunk is not ready";
    slots[slot].state := GRANTED;
    job.slot := slot;
    job.tag := slots[slot].tag;
    job.gen := ctx_gen[slots[slot].tag];
    job.parts := parts;
    job.sent := 0;
    job.last := slots[slot].last;
    if job.last then
      c := cq_of(s);
      job.cq := c;
      if CQ_GATE = 1 then
        assert cq_free[c] > 0 "CQ entry reserved with none free";
        cq_free[c] := cq_free[c] - 1;
      endif;
      job.entry_pos := cq_tail[c];
      job.entry_phase := cq_phase[c];
      if cq_tail[c] = CQ_ENTRIES - 1 then
        cq_phase[c] := !cq_phase[c];
      endif;
      cq_tail[c] := next_pos(cq_tail[c]);
    endif;
    jobs[job_count] := job;
    job_count := job_count + 1;
  end;
end;

-- RSCH: the head job's next TLP, checked and debited at its header
rule "RSCH sends a TLP"
  job_count > 0 & link_count < HEADER_WINDOW
==>
var
  job: job_t;
  tlp: tlp_t;
  done: boolean;
begin
  job := jobs[0];
  if job.sent < job.parts then
    tlp.kind := DATA;
    tlp.tag := job.tag;
    tlp.gen := job.gen;
    tlp.chunk_gen := slots[job.slot].gen;
    tlp.chunk := slots[job.slot].chunk;
    tlp.part := job.sent;
    tlp.parts := job.parts;
    tlp.data := (job.sent = 0 ? FULL_DATA : 1);
  else
    tlp.kind := ENTRY;
    tlp.tag := job.tag;
    tlp.gen := job.gen;
    tlp.cq := job.cq;
    tlp.pos := job.entry_pos;
    tlp.phase := job.entry_phase;
    tlp.data := 1;
  endif;
  if credit_allows(ph_free, 1, HEADER_MOD) & credit_allows(pd_free, tlp.data, DATA_MOD) then
    assert ph_free >= 1 & pd_free >= tlp.data "link credit overrun";
    ph_free := ph_free - 1;
    pd_free := pd_free - tlp.data;
    link_fifo[link_count] := tlp;
    link_count := link_count + 1;
    done := false;
    if tlp.kind = DATA then
      job.sent := job.sent + 1;
      if job.sent = job.parts then
        slots[job.slot].state := FREE;
        undefine slots[job.slot].tag;
        undefine slots[job.slot].gen;
        undefine slots[job.slot].chunk;
        undefine slots[job.slot].last;
        done := !job.last;
      endif;
    else
      retire(job.tag);
      done := true;
    endif;
    if done then
      for i: job_index_t do
        if i + 1 < job_count then
          jobs[i] := jobs[i + 1];
        endif;
      end;
      job_count := job_count - 1;
      undefine jobs[job_count];
    else
      jobs[0] := job;
    endif;
  endif;
end;

-- host: takes the next TLP and returns its credits
rule "host takes a TLP"
  link_count > 0
==>
var
  tlp: tlp_t;
begin
  tlp := link_fifo[0];
  pop_link();
  ph_free := ph_free + 1;
  pd_free := pd_free + tlp.data;
  if tlp.kind = DATA then
    if !host_cmd[tlp.tag][tlp.gen].active then
      error "data write to a buffer that no command owns";
    endif;
    if tlp.chunk_gen != tlp.gen then
      error "chunk written to another command's buffer";
    endif;
    if tlp.chunk != host_cmd[tlp.tag][tlp.gen].next_chunk | tlp.part != host_cmd[tlp.tag][tlp.gen].next_part then
      error "chunks of a command out of order";
    endif;
    if tlp.part + 1 = tlp.parts then
      host_cmd[tlp.tag][tlp.gen].next_part := 0;
      host_cmd[tlp.tag][tlp.gen].next_chunk := tlp.chunk + 1;
    else
      host_cmd[tlp.tag][tlp.gen].next_part := tlp.part + 1;
    endif;
  else
    if ring[tlp.cq][tlp.pos] != EMPTY then
      error "CQ entry overwritten before the host consumed it";
    endif;
    if tlp.pos != host_tail[tlp.cq] | tlp.phase != host_phase[tlp.cq] then
      error "entry at an unexpected CQ position or phase";
    endif;
    if !host_cmd[tlp.tag][tlp.gen].active then
      error "entry for a command the host does not hold";
    endif;
    if host_cmd[tlp.tag][tlp.gen].next_chunk != host_cmd[tlp.tag][tlp.gen].length then
      error "entry before the command's last data write";
    endif;
    ring[tlp.cq][tlp.pos] := WRITTEN;
    if host_tail[tlp.cq] = CQ_ENTRIES - 1 then
      host_phase[tlp.cq] := !host_phase[tlp.cq];
    endif;
    host_tail[tlp.cq] := next_pos(host_tail[tlp.cq]);
    host_cmd[tlp.tag][tlp.gen].active := false;
  endif;
end;

-- host: consumes the entry at its head
ruleset c: cq_t do
  rule "host consumes an entry"
    c != STALLED_CQ & ring[c][host_head[c]] = WRITTEN
  ==>
  begin
    ring[c][host_head[c]] := EMPTY;
    host_head[c] := next_pos(host_head[c]);
    host_unrung[c] := host_unrung[c] + 1;
  end;
end;

-- host: head doorbell, which the front end counts and passes on to RSCH
ruleset c: cq_t do
  rule "host rings the head doorbell"
    host_unrung[c] > 0 & cmd_count < CMD_DEPTH
  ==>
  var message: cmd_t;
  begin
    if FRONT_END_RESERVES = 1 then
      fe_cq_free[c] := fe_cq_free[c] + host_unrung[c];
    endif;
    host_unrung[c] := 0;
    message.kind := DOORBELL;
    message.cq := c;
    message.head := host_head[c];
    push_cmd(message);
  end;
end;

startstate "reset"
begin
  for t: tag_t do
    fe_busy[t] := false;
    fe_gen[t] := false;
    bm_active[t] := false;
    ctx_valid[t] := false;
    for g: boolean do
      host_cmd[t][g].active := false;
    end;
  end;
  for c: cq_t do
    fe_cq_free[c] := CQ_ENTRIES - 1;
    cq_free[c] := CQ_ENTRIES - 1;
    cq_head[c] := 0;
    cq_tail[c] := 0;
    cq_phase[c] := true;
    host_head[c] := 0;
    host_tail[c] := 0;
    host_phase[c] := true;
    host_unrung[c] := 0;
    for p: pos_t do
      ring[c][p] := EMPTY;
    end;
  end;
  for a: slot_t do
    slots[a].state := FREE;
  end;
  for s: sq_t do
    queue_count[s] := 0;
  end;
  cmd_count := 0;
  job_count := 0;
  link_count := 0;
  ph_free := HEADER_WINDOW;
  pd_free := DATA_WINDOW;
end;

invariant "credits held by RSCH and the link add up"
  ph_free + link_count = HEADER_WINDOW;

liveness "every command can complete"
  forall t: tag_t do !fe_busy[t] end;
