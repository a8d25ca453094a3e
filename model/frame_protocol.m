-- Frame protocol of one port

const
  BANK_WORDS: 3;
  QUEUE_ENTRIES: 2;
  MAX_WORDS: 2;
  CODEWORD_BLOCKS: 3;
  FRAMES: 8;
  SETTLE_LIMIT: 12;

  -- Zero is the design. A value from 1 to 7 puts in one known fault, so that
  -- the checks can be seen to fail.
  FAULT: 0;

type
  Pointer: 0..2 * BANK_WORDS - 1;
  Address: 0..BANK_WORDS - 1;
  WordCount: 0..BANK_WORDS;
  RunningLength: 0..MAX_WORDS + 1;
  WordIndex: 0..MAX_WORDS - 1;
  BlockIndex: 0..CODEWORD_BLOCKS - 1;
  QueueCount: 0..QUEUE_ENTRIES;
  Frame: 0..FRAMES - 1;

  Block: enum {NoBlock, StartBlock, DataBlock, TermBlock, IdleBlock, ErrorBlock, LaneReset};

  -- counter order of the register map
  Cause: enum {Uncorrectable, FcsFailed, BlockError, Cut, Length, BankFull, QueueFull, Disabled};

  -- block decoder and aligner buses
  BusKind: enum {Empty, Start, Word, Term, Abort};
  Bus: record
    kind: BusKind;
    cut: boolean;
    close: boolean;
    write: boolean;
    fcs_good: boolean;
    cause: Cause;
    index: RunningLength;
    frame: Frame;
    next: Frame;
  end;

  -- S3 to S4
  ActionKind: enum {Idle, Commit, Rollback, Close};
  Action: record
    kind: ActionKind;
    count: boolean;
    close: boolean;
    cause: Cause;
    start: Pointer;
    words: WordCount;
    frame: Frame;
  end;

  Descriptor: record
    start: Address;
    words: WordCount;
    frame: Frame;
  end;

  Label: record
    frame: Frame;
    index: WordIndex;
  end;

  GhostPhase: enum {Unused, Pending, Queued, Draining};

var
  -- block decoder (S1)
  dec_open: boolean;
  dec_aligned: boolean;
  dec_index: BlockIndex;
  dec_uncorrectable: boolean;
  dec_frame: Frame;
  s1: Bus;

  -- aligner (S2)
  align_length: RunningLength;
  s2: Bus;

  -- buffer manager (S3, S4)
  buf_open: boolean;
  buf_discard: boolean;
  buf_frame: Frame;
  buf_start: Pointer;
  write_pointer: Pointer;
  tail: Pointer;

  -- The full flag is registered, so S3 compares the write pointer with the
  -- release pointer of the cycle before.
  full_release: Pointer;
  s3: Action;

  -- descriptor queue
  queue: array [0..QUEUE_ENTRIES - 1] of Descriptor;
  queue_count: QueueCount;

  -- drain
  drain_busy: boolean;
  drain_desc: Descriptor;
  drain_next: WordCount;
  release_pointer: Pointer;

  -- ghost state
  bank: array [Address] of Label;
  phase: array [Frame] of GhostPhase;
  faulted: array [Frame] of boolean;
  counted: array [Frame] of boolean;
  alive: 0..FRAMES;
  quiet: boolean;
  settle: 0..SETTLE_LIMIT;

function advance(pointer: Pointer; step: WordCount): Pointer;
begin
  return (pointer + step) % (2 * BANK_WORDS);
end;

function distance(low: Pointer; high: Pointer): 0..2 * BANK_WORDS - 1;
begin
  return (high + 2 * BANK_WORDS - low) % (2 * BANK_WORDS);
end;

function address(pointer: Pointer): Address;
begin
  return pointer % BANK_WORDS;
end;

function covers(low: Pointer; high: Pointer; a: Address): boolean;
begin
  return (a + BANK_WORDS - low % BANK_WORDS) % BANK_WORDS < distance(low, high);
end;

procedure clear_bus(var bus: Bus);
begin
  undefine bus;
  bus.kind := Empty;
end;

procedure clear_action(var action: Action);
begin
  undefine action;
  action.kind := Idle;
end;

-- Ghost bookkeeping

procedure report(frame: Frame);
begin
  assert phase[frame] = Pending "cause reported for a frame that is not pending";
  faulted[frame] := true;
end;

procedure check_arrival_order(frame: Frame);
begin
  for older := 0 to FRAMES - 1 do
    if older < frame then
      assert phase[older] != Pending "frame resolved ahead of an older frame";
    end;
  end;
end;

procedure retire_dropped(frame: Frame);
begin
  assert faulted[frame] "good frame dropped";
  assert counted[frame] "dropped frame not counted";
  for a: Address do
    if !isundefined(bank[a].frame) then
      assert bank[a].frame != frame "dropped frame still holds a bank word";
    end;
  end;
  check_arrival_order(frame);
  phase[frame] := Unused;
end;

procedure count_drop(frame: Frame);
begin
  assert !counted[frame] "frame counted twice";
  assert faulted[frame] "count without a cause";
  counted[frame] := true;
end;

procedure free_frame_words(frame: Frame);
begin
  for a: Address do
    if !isundefined(bank[a].frame) then
      if bank[a].frame = frame then
        undefine bank[a];
      end;
    end;
  end;
end;

procedure check_frame_words(frame: Frame; start: Pointer; words: WordCount);
var held: 0..BANK_WORDS;
begin
  assert words >= 1 & words <= MAX_WORDS "committed frame of a bad size";
  for i := 0 to words - 1 do
    alias word: bank[address(advance(start, i))] do
      assert !isundefined(word.frame) "committed frame has an unwritten word";
      assert word.frame = frame & word.index = i "committed frame holds a word of another frame";
    end;
  end;
  held := 0;
  for a: Address do
    if !isundefined(bank[a].frame) then
      if bank[a].frame = frame then
        held := held + 1;
      end;
    end;
  end;
  assert held = words "committed frame leaves words outside its descriptor";
end;

function new_frame(): Frame;
begin
  assert alive < FRAMES "out of frame names";
  return alive;
end;

procedure rename(var frame: Frame; gone: Frame);
begin
  if !isundefined(frame) then
    assert frame != gone "retired frame still referenced";
    if frame > gone then
      frame := frame - 1;
    end;
  end;
end;

-- Frames are named by age among the frames alive, so that states differing
-- only in names are one state. Remove a retired name and shift the younger
-- ones down.
procedure compact(gone: Frame);
begin
  rename(dec_frame, gone);
  rename(s1.frame, gone);
  rename(s1.next, gone);
  rename(s2.frame, gone);
  rename(s2.next, gone);
  rename(buf_frame, gone);
  rename(s3.frame, gone);
  rename(drain_desc.frame, gone);
  for i := 0 to QUEUE_ENTRIES - 1 do
    rename(queue[i].frame, gone);
  end;
  for a: Address do
    rename(bank[a].frame, gone);
  end;
  for f := 0 to FRAMES - 1 do
    if f >= gone & f + 1 < alive then
      phase[f] := phase[f + 1];
      faulted[f] := faulted[f + 1];
      counted[f] := counted[f + 1];
    end;
  end;
  alive := alive - 1;
  phase[alive] := Unused;
  undefine faulted[alive];
  undefine counted[alive];
end;

function bank_claimed(): boolean;
begin
  return s2.kind = Word | s2.kind = Term & s2.write;
end;

function drain_ready(): boolean;
begin
  return (drain_busy | queue_count > 0) & (FAULT = 4 | !bank_claimed());
end;

-- Free the oldest held word
procedure release_word();
begin
  undefine bank[address(release_pointer)];
  release_pointer := advance(release_pointer, 1);
end;

function idle_port(): boolean;
begin
  return !dec_open & s1.kind = Empty & s2.kind = Empty & s3.kind = Idle &
         !buf_open & queue_count = 0 & !drain_busy &
         write_pointer = release_pointer & alive = 0;
end;

-- One core cycle. Every stage acts on the registers as they were at the
-- start of the cycle, and the new register values are assigned at the end.

ruleset block: Block; codeword_start: boolean; uncorrectable: boolean;
        burst_end: boolean; disabled: boolean; last_word: boolean;
        fcs_good: boolean; drain_go: boolean; quiet_start: boolean do
rule "core cycle"
  (block != NoBlock & block != LaneReset |
     !codeword_start & !uncorrectable & !burst_end & !disabled) &
  (block = TermBlock | !last_word & fcs_good) &
  (codeword_start | !dec_aligned | uncorrectable = dec_uncorrectable) &
  (codeword_start | dec_aligned | !uncorrectable) &
  (dec_open | block = StartBlock | !disabled) &
  (!uncorrectable | !burst_end & !disabled) & (!burst_end | !disabled) &
  (dec_aligned | codeword_start | block = NoBlock | block = LaneReset |
     block = DataBlock & !burst_end & !disabled) &
  (block != ErrorBlock | !codeword_start & !burst_end & !disabled) &
  (!drain_go | drain_ready()) &
  (!quiet | block = NoBlock & !quiet_start & drain_go = drain_ready()) &
  (!quiet_start | !quiet & block = LaneReset)
==>
var
  claim: boolean;
  s4_commit: boolean;
  s4_rollback: boolean;
  queue_full: boolean;
  queue_before: QueueCount;
  write_view: Pointer;
  tail_view: Pointer;
  next_write: Pointer;
  next_tail: Pointer;
  set_discard: boolean;
  clear_discard: boolean;
  written: boolean;
  new_s1: Bus;
  new_s2: Bus;
  new_s3: Action;
  old_frame: Frame;
  accepted: boolean;
  align_error: boolean;
  cause: Cause;
  has_cause: boolean;
  total: 0..MAX_WORDS + 2;
  length: 0..2 * BANK_WORDS - 1;
  head: Descriptor;
  release_before: Pointer;
begin
  undefine old_frame;
  release_before := release_pointer;
  claim := bank_claimed();
  queue_full := queue_count = QUEUE_ENTRIES;
  queue_before := queue_count;
  set_discard := false;
  clear_discard := false;
  written := false;

  -- S4: commit or roll back
  s4_commit := false;
  s4_rollback := false;
  switch s3.kind
  case Commit:
    if queue_full then
      report(s3.frame);
      count_drop(s3.frame);
      s4_rollback := true;
      free_frame_words(s3.frame);
      retire_dropped(s3.frame);
      if FAULT = 3 then
        set_discard := true;
      end;
    else
      assert !faulted[s3.frame] "frame with a cause committed";
      check_frame_words(s3.frame, s3.start, s3.words);
      assert advance(s3.start, s3.words) = write_pointer "commit does not end at the write pointer";
      s4_commit := true;
      queue[queue_count].start := address(s3.start);
      queue[queue_count].words := s3.words;
      queue[queue_count].frame := s3.frame;
      queue_count := queue_count + 1;
      check_arrival_order(s3.frame);
      phase[s3.frame] := Queued;
    end;
  case Rollback:
    s4_rollback := true;
    free_frame_words(s3.frame);
    if s3.count then
      count_drop(s3.frame);
    end;
    if s3.close then
      retire_dropped(s3.frame);
    end;
  case Close:
    retire_dropped(s3.frame);
  else
  end;

  -- S3: view of the pointers after this cycle's S4
  if s4_rollback then
    next_write := tail;
  else
    next_write := write_pointer;
  end;
  if FAULT = 2 then
    write_view := write_pointer;
  else
    write_view := next_write;
  end;
  if s4_commit then
    next_tail := write_pointer;
  else
    next_tail := tail;
  end;
  if FAULT = 6 then
    tail_view := tail;
  else
    tail_view := next_tail;
  end;

  -- S3: write, check and pass on
  clear_action(new_s3);
  switch s2.kind
  case Start:
    if s2.cut then
      assert buf_open "cut with no frame open in the buffer manager";
      assert buf_frame = s2.frame "cut of another frame";
      if buf_discard & FAULT = 5 then
        new_s3.kind := Rollback;
        new_s3.frame := s2.frame;
        new_s3.cause := Cut;
        new_s3.count := true;
        new_s3.close := true;
      elsif buf_discard then
        new_s3.kind := Close;
        new_s3.frame := s2.frame;
      else
        new_s3.kind := Rollback;
        new_s3.frame := s2.frame;
        new_s3.cause := Cut;
        new_s3.count := true;
        new_s3.close := true;
        if FAULT = 3 then
          set_discard := true;
        end;
      end;
    else
      assert !buf_open "start while a frame is open in the buffer manager";
      assert FAULT = 3 | !buf_discard "start with the discard bit set";
    end;
    clear_discard := true;
    buf_open := true;
    buf_frame := s2.next;
    if FAULT = 1 then
      buf_start := write_view;
    else
      buf_start := tail_view;
    end;

  case Word:
    assert buf_open "word with no frame open in the buffer manager";
    assert buf_frame = s2.frame "word of another frame";
    if !buf_discard & distance(full_release, write_view) = BANK_WORDS then
      report(s2.frame);
      set_discard := true;
      new_s3.kind := Rollback;
      new_s3.frame := s2.frame;
      new_s3.cause := BankFull;
      new_s3.count := true;
      new_s3.close := false;
    elsif !buf_discard then
      assert isundefined(bank[address(write_view)].frame) "write to a word the drain has not released";
      bank[address(write_view)].frame := s2.frame;
      bank[address(write_view)].index := s2.index;
      next_write := advance(write_view, 1);
      written := true;
    end;

  case Term:
    assert buf_open "terminate with no frame open in the buffer manager";
    assert buf_frame = s2.frame "terminate of another frame";
    if buf_discard then
      if FAULT != 3 then
        clear_discard := true;
      end;
      new_s3.kind := Close;
      new_s3.frame := s2.frame;
    elsif s2.write & distance(full_release, write_view) = BANK_WORDS then
      report(s2.frame);
      new_s3.kind := Rollback;
      new_s3.frame := s2.frame;
      new_s3.cause := BankFull;
      new_s3.count := true;
      new_s3.close := true;
      if FAULT = 3 then
        set_discard := true;
      end;
    else
      if s2.write then
        assert isundefined(bank[address(write_view)].frame) "write to a word the drain has not released";
        bank[address(write_view)].frame := s2.frame;
        bank[address(write_view)].index := s2.index;
        next_write := advance(write_view, 1);
        written := true;
      end;
      if s2.fcs_good then
        new_s3.kind := Commit;
        new_s3.frame := s2.frame;
        new_s3.start := buf_start;
        length := distance(buf_start, next_write);
        assert length = s2.index + (s2.write ? 1 : 0) "descriptor length differs from the words written";
        new_s3.words := length;
      else
        report(s2.frame);
        new_s3.kind := Rollback;
        new_s3.frame := s2.frame;
        new_s3.cause := FcsFailed;
        new_s3.count := true;
        new_s3.close := true;
        if FAULT = 3 then
          set_discard := true;
        end;
      end;
    end;
    buf_open := false;
    undefine buf_frame;
    undefine buf_start;

  case Abort:
    assert buf_open "abort with no frame open in the buffer manager";
    assert buf_frame = s2.frame "abort of another frame";
    if buf_discard then
      if s2.close & FAULT != 3 then
        clear_discard := true;
      end;
      if s2.close then
        new_s3.kind := Close;
        new_s3.frame := s2.frame;
      elsif FAULT = 5 then
        new_s3.kind := Rollback;
        new_s3.frame := s2.frame;
        new_s3.cause := s2.cause;
        new_s3.count := true;
        new_s3.close := false;
      end;
    else
      new_s3.kind := Rollback;
      new_s3.frame := s2.frame;
      new_s3.cause := s2.cause;
      new_s3.count := true;
      new_s3.close := s2.close;
      if !s2.close | FAULT = 3 then
        set_discard := true;
      end;
    end;
    if s2.close then
      buf_open := false;
      undefine buf_frame;
      undefine buf_start;
    end;
  else
  end;
  assert !written | claim "bank write without its claim";

  -- S2: running length
  clear_bus(new_s2);
  switch s1.kind
  case Start:
    new_s2 := s1;
    new_s2.close := s1.cut;
    align_length := 0;
  case Word:
    new_s2.frame := s1.frame;
    if align_length >= MAX_WORDS then
      align_length := MAX_WORDS + 1;
      new_s2.kind := Abort;
      new_s2.cause := Length;
      new_s2.close := false;
      report(s1.frame);
    else
      new_s2.kind := Word;
      new_s2.index := align_length;
      align_length := align_length + 1;
    end;
  case Term:
    new_s2.frame := s1.frame;
    total := align_length + (s1.write ? 1 : 0);
    if total = 0 | total > MAX_WORDS then
      new_s2.kind := Abort;
      new_s2.cause := Length;
      new_s2.close := true;
      report(s1.frame);
    else
      new_s2.kind := Term;
      new_s2.write := s1.write;
      new_s2.index := align_length;
      new_s2.fcs_good := s1.fcs_good;
      new_s2.close := true;
    end;
    undefine align_length;
  case Abort:
    new_s2 := s1;
    new_s2.close := true;
    undefine align_length;
  else
  end;

  -- S1: codeword tracking
  clear_bus(new_s1);
  accepted := false;
  align_error := false;
  if block = LaneReset then
    if dec_open then
      old_frame := dec_frame;
      report(old_frame);
      new_s1.kind := Abort;
      new_s1.frame := old_frame;
      new_s1.cause := Cut;
      dec_open := false;
      undefine dec_frame;
    end;
    dec_aligned := false;
    undefine dec_index;
    undefine dec_uncorrectable;
  elsif block != NoBlock then
    if !dec_aligned then
      if codeword_start then
        dec_aligned := true;
        dec_index := 0;
        dec_uncorrectable := uncorrectable;
        accepted := true;
      end;
    elsif codeword_start then
      align_error := dec_index < CODEWORD_BLOCKS - 1;
      dec_index := 0;
      dec_uncorrectable := uncorrectable;
      accepted := true;
    elsif dec_index = CODEWORD_BLOCKS - 1 then
      align_error := true;
      dec_aligned := false;
      undefine dec_index;
      undefine dec_uncorrectable;
    else
      dec_index := dec_index + 1;
      accepted := true;
    end;

    -- Cut an open frame at a lost codeword, then classify the block
    if !accepted & dec_open then
      old_frame := dec_frame;
      report(old_frame);
      new_s1.kind := Abort;
      new_s1.frame := old_frame;
      new_s1.cause := Cut;
      dec_open := false;
      undefine dec_frame;
    end;
    if accepted & dec_open then
      old_frame := dec_frame;
      has_cause := true;
      if block = StartBlock then
        cause := Cut;
      elsif disabled then
        cause := Disabled;
      elsif dec_uncorrectable then
        cause := Uncorrectable;
      elsif align_error | burst_end & block != TermBlock then
        cause := Cut;
      elsif block = IdleBlock | block = ErrorBlock then
        cause := BlockError;
      else
        has_cause := false;
      end;
      if has_cause then
        report(old_frame);
        dec_open := false;
        undefine dec_frame;
        if block != StartBlock then
          new_s1.kind := Abort;
          new_s1.frame := old_frame;
          new_s1.cause := cause;
        end;
      elsif block = DataBlock then
        new_s1.kind := Word;
        new_s1.frame := old_frame;
      else
        new_s1.kind := Term;
        new_s1.frame := old_frame;
        new_s1.write := last_word;
        new_s1.fcs_good := fcs_good;
        dec_open := false;
        undefine dec_frame;
      end;
    end;

    -- Open a frame at an accepted start
    if accepted & block = StartBlock & !disabled & !dec_uncorrectable & !burst_end then
      if isundefined(old_frame) then
        new_s1.cut := false;
      else
        new_s1.cut := true;
        new_s1.frame := old_frame;
      end;
      new_s1.kind := Start;
      dec_open := true;
      dec_frame := new_frame();
      new_s1.next := dec_frame;
      phase[dec_frame] := Pending;
      faulted[dec_frame] := false;
      counted[dec_frame] := false;
      alive := alive + 1;
    elsif accepted & block = StartBlock & !isundefined(old_frame) then
      new_s1.kind := Abort;
      new_s1.frame := old_frame;
      new_s1.cause := Cut;
    end;
    if burst_end & dec_aligned then
      dec_aligned := false;
      undefine dec_index;
      undefine dec_uncorrectable;
    end;
  end;

  -- Drain: start a frame with the read of its first word
  if drain_go & !claim & !drain_busy & queue_before > 0 then
    head := queue[0];
    for i := 0 to QUEUE_ENTRIES - 1 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
    for older := 0 to FRAMES - 1 do
      if older < head.frame then
        assert phase[older] != Queued "descriptor leaves ahead of an older one";
      end;
    end;
    assert head.start = address(release_pointer) "descriptor does not start at the release pointer";
    phase[head.frame] := Draining;
    drain_busy := true;
    drain_desc := head;
    drain_next := 0;
  end;

  -- Drain: read one word and free it
  if drain_go & claim & drain_busy & FAULT = 4 then
    release_word();
  end;
  if drain_go & !claim & drain_busy then
    alias word: bank[(drain_desc.start + drain_next) % BANK_WORDS] do
      assert !isundefined(word.frame) "drain reads a free word";
      assert word.frame = drain_desc.frame & word.index = drain_next "drain reads a word of another frame";
    end;
    if FAULT != 7 then
      release_word();
    end;
    drain_next := drain_next + 1;
    if drain_next = drain_desc.words then
      assert !faulted[drain_desc.frame] & !counted[drain_desc.frame] "delivered frame was dropped";
      if FAULT = 7 then
        free_frame_words(drain_desc.frame);
        release_pointer := advance(release_pointer, drain_desc.words);
      end;
      phase[drain_desc.frame] := Unused;
      drain_busy := false;
      undefine drain_desc;
      undefine drain_next;
    end;
  end;

  -- Registers
  if set_discard then
    buf_discard := true;
  elsif clear_discard then
    buf_discard := false;
  end;
  write_pointer := next_write;
  tail := next_tail;
  full_release := release_before;
  s1 := new_s1;
  s2 := new_s2;
  s3 := new_s3;

  -- Ghost names
  for f := FRAMES - 1 to 0 by -1 do
    if f < alive then
      if phase[f] = Unused then
        compact(f);
      end;
    end;
  end;

  -- Quiet link
  if quiet & idle_port() then
    quiet := false;
    undefine settle;
  elsif quiet then
    assert settle < SETTLE_LIMIT "port does not empty once blocks stop";
    settle := settle + 1;
  elsif quiet_start then
    quiet := true;
    settle := 0;
  end;
end;
end;

startstate "reset"
begin
  dec_open := false;
  dec_aligned := false;
  undefine dec_index;
  undefine dec_uncorrectable;
  undefine dec_frame;
  clear_bus(s1);
  undefine align_length;
  clear_bus(s2);
  buf_open := false;
  buf_discard := false;
  undefine buf_frame;
  undefine buf_start;
  write_pointer := 0;
  tail := 0;
  full_release := 0;
  clear_action(s3);
  undefine queue;
  queue_count := 0;
  drain_busy := false;
  undefine drain_desc;
  undefine drain_next;
  release_pointer := 0;
  undefine bank;
  for f: Frame do
    phase[f] := Unused;
  end;
  undefine faulted;
  undefine counted;
  alive := 0;
  quiet := false;
  undefine settle;
end;

-- Ownership: every written word lies between the release and write pointers
invariant "pointers in order"
  distance(release_pointer, tail) <= distance(release_pointer, write_pointer) &
  distance(release_pointer, write_pointer) <= BANK_WORDS;

invariant "words held exactly between the pointers"
  forall a: Address do
    isundefined(bank[a].frame) = !covers(release_pointer, write_pointer, a)
  end;

invariant "drain holds only the words it has not read"
  drain_busy ->
    address(release_pointer) = (drain_desc.start + drain_next) % BANK_WORDS &
    drain_next >= 1 & drain_next < drain_desc.words;

invariant "committed words belong to committed frames"
  forall a: Address do
    covers(release_pointer, tail, a) ->
      (phase[bank[a].frame] = Queued | phase[bank[a].frame] = Draining)
  end;

invariant "open words belong to a pending frame"
  forall a: Address do
    covers(tail, write_pointer, a) -> phase[bank[a].frame] = Pending
  end;

invariant "discard only inside a frame"
  FAULT = 3 | !buf_discard | buf_open;

invariant "decoder frame open only when aligned"
  !dec_open | dec_aligned;

invariant "frame names compact"
  forall f: Frame do
    (f < alive) = (phase[f] != Unused)
  end;


-- Collisions that must be reached
cover "queue full at a terminate while the next start is in S3"
  s3.kind = Commit & queue_count = QUEUE_ENTRIES & s2.kind = Start;

cover "commit while the next start is in S3"
  s3.kind = Commit & queue_count < QUEUE_ENTRIES & s2.kind = Start;

cover "late rollback meets a later word of its frame"
  s3.kind = Rollback & !s3.close & s2.kind = Word;

cover "late rollback meets the start that cuts its frame"
  s3.kind = Rollback & !s3.close & s2.kind = Start & s2.cut;

cover "cut frame rolled back while the new frame writes"
  s3.kind = Rollback & s3.close & s3.cause = Cut & s2.kind = Word & !buf_discard;

cover "bank full inside a frame"
  s3.kind = Rollback & !s3.close & s3.cause = BankFull;

cover "bank full at a terminate"
  s3.kind = Rollback & s3.close & s3.cause = BankFull;

cover "repeated length abort while discarding"
  buf_discard & s2.kind = Abort & !s2.close;

cover "drain waits for a bank write"
  drain_busy & bank_claimed();

cover "start read waits for a bank write"
  !drain_busy & queue_count > 0 & bank_claimed();

cover "bank word written again while its frame is read"
  drain_busy & !isundefined(bank[drain_desc.start].frame);

cover "bank full found on a word freed in the cycle before"
  bank_claimed() & !buf_discard & s3.kind != Rollback &
  full_release != release_pointer & distance(full_release, write_pointer) = BANK_WORDS;
