-- RSCH grant pipeline and CQ state pipeline, one rule firing per clock edge

const
  NUM_SQ: 2;
  NUM_SLOT: 2;
  NUM_CQ: 1;
  CQ_ENTRIES: 2;

  -- builder grants held (four in the block)
  BUILDER_GRANTS: 2;

  -- job age: 0 in the grant cycle (4), cpl_req in cycle 5, credit check at age 3
  -- (cycle 11 in the block, shortened here)
  CPL_AGE: 1;
  HEADER_AGE: 3;

  -- credits, scaled: a whole chunk takes FULL_DATA, a split chunk FULL_DATA + 1, an entry 1.
  -- Counters are held as limit minus consumed, since the rule depends on nothing else.
  FULL_DATA: 2;
  HEADER_MOD: 4;
  DATA_MOD: 8;
  HEADER_WINDOW: 2;
  DATA_WINDOW: 3;

  -- rules under test; run_models.sh changes these to show that the checks fail
  -- chunks that split at 4 KB; doorbells that repeat the last head
  SPLITS: 1;
  REPEAT_DOORBELLS: 1;

  -- an SQ with weight 0, never granted (NUM_SQ for none)
  ZERO_WEIGHT_SQ: NUM_SQ;

  -- FORWARD 0 none, 1 on a CQ match, 2 on any CQ; FLAG_LAG 1 cq_space, 2 builder_room
  -- one cycle behind its count
  GRANT_GAP: 2;
  FORWARD: 1;
  FLAG_LAG: 0;
  CHECK_LAG: 0;

type
  sq_t: 0..NUM_SQ-1;
  slot_t: 0..NUM_SLOT-1;
  cq_t: 0..NUM_CQ-1;
  pos_t: 0..CQ_ENTRIES-1;
  free_t: 0..CQ_ENTRIES-1;
  job_index_t: 0..BUILDER_GRANTS-1;
  job_count_t: 0..BUILDER_GRANTS;
  header_t: 0..HEADER_WINDOW;
  data_t: 0..DATA_WINDOW;
  ring_t: enum { EMPTY, BUILT, WRITTEN };

  word_t: record
    head: pos_t;
    tail: pos_t;
    phase: boolean;
  end;

  job_t: record
    slot: slot_t;
    last: boolean;
    split: boolean;
    cq: cq_t;
    age: 0..HEADER_AGE;
    sent: 0..2;
  end;

  entry_t: record
    cq: cq_t;
    pos: pos_t;
  end;

  request_t: record
    valid: boolean;
    entry: boolean;
    cq: cq_t;
    head: pos_t;
    word: word_t;
  end;

var
  -- configuration
  sq_cq: array [sq_t] of cq_t;

  -- ready-queue lists and slot flags
  q_valid: array [sq_t] of boolean;
  q_head: array [sq_t] of slot_t;
  q_tail: array [sq_t] of slot_t;
  next_slot: array [slot_t] of slot_t;
  slot_busy: array [slot_t] of boolean;
  slot_last: array [slot_t] of boolean;
  slot_split: array [slot_t] of boolean;

  -- arbiter
  eligible: array [sq_t] of boolean;
  hold_off: 0..GRANT_GAP;
  cq_space: array [cq_t] of boolean;
  credit_ok: boolean;
  builder_room: boolean;
  cq_free: array [cq_t] of free_t;

  -- builder
  jobs: array [job_index_t] of job_t;
  job_count: job_count_t;
  entries: array [job_index_t] of entry_t;
  entry_count: job_count_t;

  -- credit unit
  ph_free: header_t;
  pd_free: data_t;
  ph_debit: 0..1;
  pd_debit: 0..FULL_DATA;

  -- CQ state pipeline and macro
  stage1: request_t;
  stage2: request_t;
  cq_word: array [cq_t] of word_t;

  -- command port doorbell
  dbl_valid: boolean;
  dbl_cq: cq_t;
  dbl_head: pos_t;

  -- host and link
  ring: array [cq_t] of array [pos_t] of ring_t;
  host_head: array [cq_t] of pos_t;
  host_rung: array [cq_t] of pos_t;

  -- reference values, updated in request order
  ref_word: array [cq_t] of word_t;
  ref_reserved: array [cq_t] of job_count_t;

-- free is (limit - consumed) mod modulus
function credit_allows(free: 0..DATA_MOD; needed: 0..DATA_MOD; modulus: 0..DATA_MOD): boolean;
begin
  return (free + modulus - needed) % modulus <= modulus / 2;
end;

function next_pos(pos: pos_t): pos_t;
begin
  return (pos + 1) % CQ_ENTRIES;
end;

function used(word: word_t): 0..CQ_ENTRIES-1;
begin
  return (word.tail + CQ_ENTRIES - word.head) % CQ_ENTRIES;
end;

function any_eligible(): boolean;
begin
  for s: sq_t do
    if eligible[s] then
      return true;
    endif;
  end;
  return false;
end;

function free_slots(): 0..NUM_SLOT;
var count: 0..NUM_SLOT;
begin
  count := 0;
  for a: slot_t do
    if !slot_busy[a] then
      count := count + 1;
    endif;
  end;
  return count;
end;

function first_free_slot(): slot_t;
begin
  for a: slot_t do
    if !slot_busy[a] then
      return a;
    endif;
  end;
  error "no free slot";
end;

-- one clock edge; lnk picks a chunk completed on the west side (0 none), g the WRR choice
ruleset lnk: 0..NUM_SQ*4; g: sq_t do
  rule "clock"
    (lnk = 0 | free_slots() > 0 & (SPLITS = 1 | (lnk - 1) % 2 = 0)) &
    (hold_off = 0 & any_eligible() ? eligible[g] : g = 0)
  ==>
  var
    old_jobs: array [job_index_t] of job_t;
    old_job_count: job_count_t;
    old_stage1: request_t;
    old_stage2: request_t;
    old_cq_word: array [cq_t] of word_t;
    old_free: array [cq_t] of free_t;
    new_eligible: array [sq_t] of boolean;
    new_word: word_t;
    grant: boolean;
    slot: slot_t;
    job: job_t;
    needed: 0..FULL_DATA;
    cq: cq_t;
    freed: 0..CQ_ENTRIES-1;
    free_add: 0..CQ_ENTRIES;
    free_sub: 0..1;
    cpl_req: boolean;
    cpl_cq: cq_t;
    check_ph: 0..HEADER_WINDOW+1;
    check_pd: 0..DATA_WINDOW+FULL_DATA;
    link_sq: sq_t;
    link_slot: slot_t;
    reserve_cq: cq_t;
    done: boolean;
  begin
    old_jobs := jobs;
    old_job_count := job_count;
    old_stage1 := stage1;
    old_stage2 := stage2;
    old_cq_word := cq_word;
    old_free := cq_free;
    free_add := 0;
    free_sub := 0;
    if lnk > 0 then
      link_slot := first_free_slot();
    endif;

    -- eligibility from the state of this cycle
    for s: sq_t do
      new_eligible[s] := false;
      if q_valid[s] & s != ZERO_WEIGHT_SQ & credit_ok & builder_room then
        new_eligible[s] := !slot_last[q_head[s]] | cq_space[sq_cq[s]];
      endif;
    end;

    -- cpl_req from the job that read its grant last cycle
    cpl_req := false;
    for j: job_index_t do
      if j < old_job_count then
        if old_jobs[j].age = CPL_AGE & old_jobs[j].last then
          cpl_req := true;
          cpl_cq := old_jobs[j].cq;
        endif;
      endif;
    end;

    -- east port: credit check and debit of the head job's next TLP
    check_ph := ph_free;
    check_pd := pd_free;
    if CHECK_LAG = 1 then
      check_ph := check_ph + ph_debit;
      check_pd := check_pd + pd_debit;
      ph_debit := 0;
      pd_debit := 0;
    endif;
    if old_job_count > 0 then
      job := old_jobs[0];
      if job.age = HEADER_AGE then
        if job.sent = 0 then
          needed := FULL_DATA;
        else
          needed := 1;
        endif;
        if job.sent = (job.split ? 2 : 1) then
          assert entry_count > 0 "entry not built when its turn came";
        endif;
        if credit_allows(check_ph, 1, HEADER_MOD) & credit_allows(check_pd, needed, DATA_MOD) then
          assert ph_free >= 1 & pd_free >= needed "link credit overrun";
          ph_free := ph_free - 1;
          pd_free := pd_free - needed;
          if CHECK_LAG = 1 then
            ph_debit := 1;
            pd_debit := needed;
          endif;
          done := false;
          if job.sent < (job.split ? 2 : 1) then
            job.sent := job.sent + 1;
            if job.sent = (job.split ? 2 : 1) then
              slot_busy[job.slot] := false;
              undefine slot_last[job.slot];
              undefine slot_split[job.slot];
              done := !job.last;
            endif;
          else
            assert entries[0].cq = job.cq "entry of another CQ";
            assert ring[entries[0].cq][entries[0].pos] = BUILT "entry sent twice";
            ring[entries[0].cq][entries[0].pos] := WRITTEN;
            for j: job_index_t do
              if j + 1 < entry_count then
                entries[j] := entries[j + 1];
              endif;
            end;
            entry_count := entry_count - 1;
            undefine entries[entry_count];
            done := true;
          endif;
          if done then
            for j: job_index_t do
              if j + 1 < old_job_count then
                jobs[j] := jobs[j + 1];
              endif;
            end;
            job_count := job_count - 1;
            undefine jobs[job_count];
          else
            jobs[0] := job;
          endif;
        endif;
      endif;
    endif;

    -- job ages
    for j: job_index_t do
      if j < job_count then
        if jobs[j].age < HEADER_AGE then
          jobs[j].age := jobs[j].age + 1;
        endif;
      endif;
    end;

    -- CQ state stage 2: compute and write
    if old_stage2.valid then
      cq := old_stage2.cq;
      new_word := old_stage2.word;
      if old_stage2.entry then
        assert ring[cq][new_word.tail] = EMPTY "CQ entry overwritten before the host consumed it";
        ring[cq][new_word.tail] := BUILT;
        assert entry_count < BUILDER_GRANTS "entry FIFO over-full";
        entries[entry_count].cq := cq;
        entries[entry_count].pos := new_word.tail;
        entry_count := entry_count + 1;
        if new_word.tail = CQ_ENTRIES - 1 then
          new_word.phase := !new_word.phase;
        endif;
        new_word.tail := next_pos(new_word.tail);
        ref_reserved[cq] := ref_reserved[cq] - 1;
        ref_word[cq].tail := next_pos(ref_word[cq].tail);
        if ref_word[cq].tail = 0 then
          ref_word[cq].phase := !ref_word[cq].phase;
        endif;
      else
        freed := (old_stage2.head + CQ_ENTRIES - new_word.head) % CQ_ENTRIES;
        assert freed <= used(new_word) "doorbell dropped as past the tail";
        new_word.head := old_stage2.head;
        free_add := freed;
        ref_word[cq].head := old_stage2.head;
      endif;
      assert new_word = ref_word[cq] "CQ state update lost";
      cq_word[cq] := new_word;
    endif;

    -- CQ state stage 1: macro read returns the old word, forwarding takes stage 2's
    stage2 := old_stage1;
    if old_stage1.valid then
      if FORWARD = 1 & old_stage2.valid & old_stage2.cq = old_stage1.cq |
         FORWARD = 2 & old_stage2.valid then
        stage2.word := new_word;
      else
        stage2.word := old_cq_word[old_stage1.cq];
      endif;
    endif;

    -- CQ state pipeline entry: entry builds first, then doorbells
    if cpl_req then
      stage1.valid := true;
      stage1.entry := true;
      stage1.cq := cpl_cq;
      undefine stage1.head;
    elsif dbl_valid then
      stage1.valid := true;
      stage1.entry := false;
      stage1.cq := dbl_cq;
      stage1.head := dbl_head;
      dbl_valid := false;
      undefine dbl_cq;
      undefine dbl_head;
    else
      stage1.valid := false;
      undefine stage1.entry;
      undefine stage1.cq;
      undefine stage1.head;
    endif;
    undefine stage1.word;

    -- grant register: pop and CQ reservation
    grant := hold_off = 0 & any_eligible();
    if grant then
      assert q_valid[g] "queue granted with no chunk";
      slot := q_head[g];
      assert job_count < BUILDER_GRANTS "builder holds too many grants";
      job.slot := slot;
      job.last := slot_last[slot];
      job.split := slot_split[slot];
      job.cq := sq_cq[g];
      job.age := 0;
      job.sent := 0;
      jobs[job_count] := job;
      job_count := job_count + 1;
      if job.last then
        assert cq_free[job.cq] > 0 "CQ entry reserved twice";
        free_sub := 1;
        reserve_cq := job.cq;
        ref_reserved[job.cq] := ref_reserved[job.cq] + 1;
      endif;
      if q_tail[g] = slot then
        q_valid[g] := false;
        undefine q_head[g];
        undefine q_tail[g];
      else
        q_head[g] := next_slot[slot];
      endif;
      undefine next_slot[slot];
      hold_off := GRANT_GAP - 1;
    elsif hold_off > 0 then
      hold_off := hold_off - 1;
    endif;

    -- free counts: a reservation and a doorbell in one cycle both apply
    for c: cq_t do
      if old_stage2.valid & !old_stage2.entry & old_stage2.cq = c then
        assert old_free[c] + free_add <= CQ_ENTRIES - 1 "CQ free count above its size";
        cq_free[c] := old_free[c] + free_add;
      endif;
      if free_sub = 1 & reserve_cq = c then
        cq_free[c] := cq_free[c] - 1;
      endif;
    end;

    -- chunk completed on the west side, linked to its SQ tail
    if lnk > 0 then
      link_sq := (lnk - 1) / 4;
      slot_busy[link_slot] := true;
      slot_last[link_slot] := (lnk - 1) % 4 >= 2;
      slot_split[link_slot] := (lnk - 1) % 2 = 1;
      if q_valid[link_sq] then
        next_slot[q_tail[link_sq]] := link_slot;
      else
        q_valid[link_sq] := true;
        q_head[link_sq] := link_slot;
      endif;
      q_tail[link_sq] := link_slot;
    endif;

    -- registered flags
    for c: cq_t do
      cq_space[c] := (FLAG_LAG = 1 ? old_free[c] : cq_free[c]) != 0;
    end;
    builder_room := (FLAG_LAG = 2 ? old_job_count : job_count) < BUILDER_GRANTS;
    credit_ok := credit_allows(ph_free, 1, HEADER_MOD) & credit_allows(pd_free, FULL_DATA, DATA_MOD);
    eligible := new_eligible;
  end;
end;

-- host: takes the entry at its head
ruleset c: cq_t do
  rule "host consumes an entry"
    ring[c][host_head[c]] = WRITTEN
  ==>
  begin
    ring[c][host_head[c]] := EMPTY;
    host_head[c] := next_pos(host_head[c]);
  end;
end;

-- host: head doorbell with its current head, taken when the command port is free
ruleset c: cq_t do
  rule "host rings the head doorbell"
    !dbl_valid & (REPEAT_DOORBELLS = 1 | host_head[c] != host_rung[c])
  ==>
  begin
    if REPEAT_DOORBELLS = 0 then
      host_rung[c] := host_head[c];
    endif;
    dbl_valid := true;
    dbl_cq := c;
    dbl_head := host_head[c];
  end;
end;

-- link: returns the credits of every TLP it has taken
rule "link returns credits"
  ph_free < HEADER_WINDOW
==>
begin
  ph_free := HEADER_WINDOW;
  pd_free := DATA_WINDOW;
end;

startstate "reset"
  begin
    for s: sq_t do
      sq_cq[s] := s % NUM_CQ;
      q_valid[s] := false;
      eligible[s] := false;
    end;
    for a: slot_t do
      slot_busy[a] := false;
    end;
    hold_off := 0;
    for c: cq_t do
      cq_free[c] := CQ_ENTRIES - 1;
      cq_space[c] := true;
      cq_word[c].head := 0;
      cq_word[c].tail := 0;
      cq_word[c].phase := true;
      ref_word[c] := cq_word[c];
      ref_reserved[c] := 0;
      host_head[c] := 0;
      if REPEAT_DOORBELLS = 0 then
        host_rung[c] := 0;
      endif;
      for p: pos_t do
        ring[c][p] := EMPTY;
      end;
    end;
    credit_ok := true;
    builder_room := true;
    job_count := 0;
    entry_count := 0;
    ph_free := HEADER_WINDOW;
    pd_free := DATA_WINDOW;
    ph_debit := 0;
    pd_debit := 0;
    stage1.valid := false;
    stage2.valid := false;
    dbl_valid := false;
  end;

invariant "free count matches reservations and CQ state"
  forall c: cq_t do
    cq_free[c] + ref_reserved[c] + used(ref_word[c]) = CQ_ENTRIES - 1
  end;

liveness "every chunk and entry drains"
  job_count = 0 & !stage1.valid & !stage2.valid &
  forall s: sq_t do !q_valid[s] end;
