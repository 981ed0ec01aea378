-- Ascella-LL tag pipeline
--
-- Left out: every tag but one, so the alternation between the two tag RAMs
-- and the sharing of the write port, response port and action register
-- between tags are not covered. Generations are 2 bits and one retry is
-- allowed. Deadline values are left out (a deadline passes when the model
-- chooses), and so are header and payload contents and the link. The
-- sequence check and CRC verdict at the end of a completion packet are
-- reduced to acceptance, because the link model covers them. The partner
-- answers only requests it was sent, at most once per send, and never with a
-- generation older than the completion lifetime allows. The scanner visits a
-- tag every 256 cycles, far longer than its own pipeline and the reissue that
-- follows, so the model skips the tag while an earlier result for it is in
-- flight.

const
  TAGS: 1;
  GEN_MOD: 4;
  RETRY_LIMIT: 1;

  -- Set one of these to false to see why the guard is needed.
  RECHECK_AT_COMPARE: true;
  RECHECK_AT_EXECUTION: true;
  WRITE_IN_READ_CYCLE_IS_AFTER: true;
  VALID_WHEN_WRITE_LANDS: true;
  RECHECK_SEES_COMPLETION: true;

type
  tag_t: 0..TAGS-1;
  gen_t: 0..GEN_MOD-1;
  retry_t: 0..RETRY_LIMIT;
  action_t: enum {NONE, REISSUE, TIMEOUT};

  -- The owner is the generation that the entry was written for. It is a
  -- checker field and is never read by the pipeline.
  entry_t: record
    expired: boolean;
    retries: retry_t;
    payload: boolean;
    owner: gen_t;
  end;

  write_t: record
    busy: boolean;
    allocation: boolean;
    tag: tag_t;
    entry: entry_t;
  end;

  scan_t: record
    busy: boolean;
    tag: tag_t;
    valid: boolean;
    gen: gen_t;
    dirty: boolean;
    data: entry_t;
  end;

  pending_t: record
    kind: action_t;
    phase: 0..2;
    tag: tag_t;
    gen: gen_t;
    data: entry_t;
  end;

  slot_t: record
    busy: boolean;
    tag: tag_t;
    gen: gen_t;
  end;

var
  -- tag flops and RAMs
  valid: array [tag_t] of boolean;
  generation: array [tag_t] of gen_t;
  entry: array [tag_t] of entry_t;

  -- pipeline registers
  entry_write: write_t;
  header_write: slot_t;
  scan_pointer: tag_t;
  read_stage: scan_t;
  compare_stage: scan_t;
  pending: pending_t;
  req_ready: boolean;
  rx_buffer: slot_t;

  -- transaction layer and partner
  owed: array [tag_t] of array [gen_t] of boolean;
  outstanding: array [tag_t] of boolean;
  outstanding_gen: array [tag_t] of gen_t;
  outstanding_write: array [tag_t] of boolean;
  reissued: array [tag_t] of 0..RETRY_LIMIT;

-- Checker

procedure deliver(tag: tag_t; gen: gen_t);
begin
  assert outstanding[tag] "completion delivered for a tag with no request";
  assert outstanding_gen[tag] = gen "completion delivered for another use of the tag";
  outstanding[tag] := false;
  undefine outstanding_gen[tag];
  undefine outstanding_write[tag];
  undefine reissued[tag];
end;

procedure check_owner(tag: tag_t; data: entry_t);
begin
  assert outstanding[tag] "action on a tag with no request";
  assert data.owner = outstanding_gen[tag] "action judged on the entry of another request";
  assert data.expired "action before the deadline";
end;

-- Pipeline

function same_tag(write: write_t; tag: tag_t): boolean;
begin
  return write.busy & write.tag = tag;
end;

procedure clear_pending();
begin
  pending.kind := NONE;
  undefine pending.phase;
  undefine pending.tag;
  undefine pending.gen;
  undefine pending.data;
end;

-- One core_clk cycle. The choices stand for the inputs of the cycle: a
-- request header accepted (0 none, then tag and kind), a completion packet
-- accepted at its last flit (0 none, then tag and generation), a free slot on
-- the response port, and a deadline that passes. A completion packet that
-- fails its checks changes nothing here and is sent again later.
ruleset request: 0..2*TAGS; arrival: 0..TAGS*GEN_MOD; port: boolean; expire: 0..TAGS do
rule "clock"
  (request = 0 | (req_ready & !outstanding[(request - 1) / 2]))
  & (arrival = 0 | (!rx_buffer.busy & owed[(arrival - 1) / GEN_MOD][(arrival - 1) % GEN_MOD]))
  & (expire = 0 | !entry[expire - 1].expired)
==>
var
  next_write: write_t;
  next_header: slot_t;
  next_read: scan_t;
  next_compare: scan_t;
  next_ready: boolean;
  freed: array [tag_t] of boolean;
  tag: tag_t;
  gen: gen_t;
  ok: boolean;
  in_flight: boolean;
begin
  in_flight := (read_stage.busy & read_stage.tag = scan_pointer)
             | (compare_stage.busy & compare_stage.tag = scan_pointer)
             | (pending.kind != NONE & pending.tag = scan_pointer)
             | (same_tag(entry_write, scan_pointer) & !entry_write.allocation);
  undefine next_write;
  next_write.busy := false;
  undefine next_header;
  next_header.busy := false;
  next_ready := req_ready;
  for t: tag_t do
    freed[t] := false;
  end;

  -- Pass a deadline
  if expire != 0 then
    entry[expire - 1].expired := true;
  end;

  -- Deliver a completion, or else a timeout, on the response port
  if port & rx_buffer.busy then
    tag := rx_buffer.tag;
    if valid[tag] & generation[tag] = rx_buffer.gen then
      deliver(tag, rx_buffer.gen);
      freed[tag] := true;
    end;
    rx_buffer.busy := false;
    undefine rx_buffer.tag;
    undefine rx_buffer.gen;
  elsif port & pending.kind = TIMEOUT then
    tag := pending.tag;
    if !RECHECK_AT_EXECUTION | (valid[tag] & generation[tag] = pending.gen) then
      check_owner(tag, pending.data);
      deliver(tag, pending.gen);
      freed[tag] := true;
    end;
    clear_pending();
  end;

  -- Carry out a reissue two cycles after req_ready falls. A completion
  -- delivered in the same cycle wins over it.
  if pending.kind = REISSUE then
    if pending.phase = 0 then
      next_ready := false;
      pending.phase := 1;
    elsif pending.phase = 1 then
      pending.phase := 2;
    else
      assert !header_write.busy "header store read and written in one cycle";
      tag := pending.tag;
      ok := valid[tag] & generation[tag] = pending.gen;
      if RECHECK_SEES_COMPLETION then
        ok := ok & !freed[tag];
      end;
      if !RECHECK_AT_EXECUTION | ok then
        check_owner(tag, pending.data);
        assert !outstanding_write[tag] "write request reissued";
        assert reissued[tag] < RETRY_LIMIT "reissued beyond the retry limit";
        reissued[tag] := reissued[tag] + 1;
        owed[tag][pending.gen] := true;
        next_write.busy := true;
        next_write.allocation := false;
        next_write.tag := tag;
        next_write.entry := pending.data;
        next_write.entry.expired := false;
        next_write.entry.retries := pending.data.retries + 1;
      end;
      next_ready := true;
      clear_pending();
    end;
  end;

  -- Judge the entry read two cycles ago
  next_compare := read_stage;
  if read_stage.busy then
    next_compare.dirty := read_stage.dirty | same_tag(entry_write, read_stage.tag);
  end;
  if compare_stage.busy then
    tag := compare_stage.tag;
    ok := compare_stage.valid;
    if RECHECK_AT_COMPARE then
      ok := ok & valid[tag] & generation[tag] = compare_stage.gen & !compare_stage.dirty;
    end;
    if ok & compare_stage.data.expired & pending.kind = NONE then
      pending.tag := tag;
      pending.gen := compare_stage.gen;
      pending.data := compare_stage.data;
      pending.phase := 0;
      if !compare_stage.data.payload & compare_stage.data.retries < RETRY_LIMIT then
        pending.kind := REISSUE;
      else
        pending.kind := TIMEOUT;
      end;
    end;
  end;

  -- Read one entry and sample its tag
  next_read.busy := !in_flight;
  next_read.tag := scan_pointer;
  next_read.valid := valid[scan_pointer];
  next_read.gen := generation[scan_pointer];
  next_read.dirty := WRITE_IN_READ_CYCLE_IS_AFTER & same_tag(entry_write, scan_pointer);
  next_read.data := entry[scan_pointer];
  if !next_read.busy then
    undefine next_read;
    next_read.busy := false;
  elsif !next_read.valid then
    undefine next_read.gen;
    undefine next_read.data;
    next_read.dirty := false;
  end;
  scan_pointer := (scan_pointer + 1) % TAGS;

  -- Land the entry write issued last cycle
  if entry_write.busy then
    tag := entry_write.tag;
    entry[tag] := entry_write.entry;
    if entry_write.allocation then
      owed[tag][entry_write.entry.owner] := true;
      if VALID_WHEN_WRITE_LANDS then
        valid[tag] := true;
      end;
    end;
  end;

  -- Accept a request header
  if request != 0 then
    tag := (request - 1) / 2;
    gen := (generation[tag] + 1) % GEN_MOD;
    generation[tag] := gen;
    owed[tag][gen] := false;
    outstanding[tag] := true;
    outstanding_gen[tag] := gen;
    outstanding_write[tag] := (request - 1) % 2 = 1;
    reissued[tag] := 0;
    if !VALID_WHEN_WRITE_LANDS then
      valid[tag] := true;
    end;
    next_header.busy := true;
    next_header.tag := tag;
    next_header.gen := gen;
    assert !next_write.busy "two entry writes in one cycle";
    next_write.busy := true;
    next_write.allocation := true;
    next_write.tag := tag;
    next_write.entry.expired := false;
    next_write.entry.retries := 0;
    next_write.entry.payload := outstanding_write[tag];
    next_write.entry.owner := gen;
  end;

  -- Take a completion packet at its last flit
  if arrival != 0 then
    tag := (arrival - 1) / GEN_MOD;
    gen := (arrival - 1) % GEN_MOD;
    owed[tag][gen] := false;
    rx_buffer.busy := true;
    rx_buffer.tag := tag;
    rx_buffer.gen := gen;
  end;

  -- Free tags at the end of the cycle
  for t: tag_t do
    if freed[t] then
      valid[t] := false;
    end;
  end;

  entry_write := next_write;
  header_write := next_header;
  read_stage := next_read;
  compare_stage := next_compare;
  req_ready := next_ready;
end;
end;

startstate
begin
  for t: tag_t do
    valid[t] := false;
    generation[t] := 0;
    entry[t].expired := false;
    entry[t].retries := 0;
    entry[t].payload := false;
    entry[t].owner := 0;
    outstanding[t] := false;
    undefine outstanding_gen[t];
    undefine outstanding_write[t];
    undefine reissued[t];
    for g: gen_t do
      owed[t][g] := false;
    end;
  end;
  undefine entry_write;
  entry_write.busy := false;
  undefine header_write;
  header_write.busy := false;
  scan_pointer := 0;
  undefine read_stage;
  read_stage.busy := false;
  undefine compare_stage;
  compare_stage.busy := false;
  undefine pending;
  pending.kind := NONE;
  req_ready := true;
  undefine rx_buffer;
  rx_buffer.busy := false;
end;

-- Properties

invariant "valid only while the request is outstanding"
  forall t: tag_t do
    valid[t] -> (outstanding[t] & generation[t] = outstanding_gen[t])
  end;

liveness "every request completes"
  forall t: tag_t do
    !outstanding[t]
  end;
