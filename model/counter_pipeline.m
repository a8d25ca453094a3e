-- Counter read-modify-write of one port

const
  ENTRIES: 2;
  COUNT_LIMIT: 4;
  FRAME_BEATS: 4;
  WAIT_LIMIT: 3;
  SETTLE_LIMIT: 24;

  -- Zero is the design. A value from 1 to 6 puts in one known fault, so that
  -- the checks can be seen to fail.
  FAULT: 0;

type
  Index: 0..ENTRIES - 1;
  Count: 0..COUNT_LIMIT - 1;

  -- table port operations in tbl_op order
  Operation: enum {LlidRead, LlidWrite, CountRead, CountClear};

  -- SRAM wrapper input register
  RequestKind: enum {NoRequest, ReadRequest, WriteRequest};
  Request: record
    kind: RequestKind;
    index: Index;
    count: Count;
    valid: boolean;
  end;

  -- drain update, named by the stage it is in this cycle
  UpdateStage: enum {NoUpdate, S7, S8, S9};
  Update: record
    stage: UpdateStage;
    index: Index;
    count: Count;
    hit: boolean;
    either: boolean;
    expected_hit: boolean;
  end;

  -- register access in the drain, named by its step this cycle
  AccessStep: enum {NoAccess, R1, R2, R3};
  Access: record
    step: AccessStep;
    operation: Operation;
    index: Index;
    count: Count;
    valid: boolean;
  end;

  ControlState: enum {ControlIdle, Holding, Waiting};
  RegsState: enum {RegsIdle, TableWait, TableBusy, Responding};

var
  phase: 0..1;

  -- memories and their input registers
  counter: array [Index] of Count;
  llid: array [Index] of boolean;
  counter_request: Request;
  llid_request: Request;
  counter_data: Request;
  llid_data: Request;

  -- clear engine
  clear_busy: boolean;
  clear_index: Index;

  -- drain
  update: Update;
  beats_left: 0..FRAME_BEATS - 1;
  access: Access;

  -- register file side of the table port
  regs: RegsState;
  regs_pending: boolean;
  table_operation: Operation;
  table_index: Index;
  table_valid: boolean;
  response_count: Count;
  response_valid: boolean;
  waited: 0..WAIT_LIMIT;

  -- control domain
  control: ControlState;
  host_request: boolean;
  host_operation: Operation;
  host_index: Index;
  host_valid: boolean;
  quiet: boolean;
  settle: 0..SETTLE_LIMIT;

  -- ghost state
  expected: array [Index] of Count;
  expected_llid: array [Index] of boolean;
  llid_write_open: boolean;
  accesses: 0..2;

function counter_access(operation: Operation): boolean;
begin
  return operation = CountRead | operation = CountClear;
end;

function idle_block(): boolean;
begin
  return !clear_busy & update.stage = NoUpdate & access.step = NoAccess &
         regs = RegsIdle & !regs_pending & control = ControlIdle &
         counter_request.kind = NoRequest & llid_request.kind = NoRequest;
end;

procedure clear_request(var request: Request);
begin
  undefine request;
  request.kind := NoRequest;
end;

-- One core cycle. Stages act on the registers as they were at the start of
-- the cycle, and the new values are assigned at the end.

ruleset start_frame: boolean; start_index: Index; frame_end: boolean;
        issue: boolean; operation: Operation; index: Index; value: boolean;
        quiet_start: boolean do
rule "core cycle"
  (!start_frame | (FAULT = 5 | !clear_busy) & beats_left = 0) &
  (start_frame | start_index = 0) &
  (!frame_end | beats_left = 1) &
  (!issue | phase = 1 & control = ControlIdle) &
  (issue | operation = LlidRead & index = 0) &
  (operation = LlidWrite | !value) &
  (!quiet | !start_frame & !issue & (frame_end = (beats_left = 1)) & !quiet_start) &
  (!quiet_start | !quiet)
==>
var
  new_counter_request: Request;
  new_llid_request: Request;
  new_counter_data: Request;
  new_llid_data: Request;
  new_update: Update;
  access_idle: boolean;
  host_response: boolean;
  update_busy: boolean;
  register_busy: boolean;
  access_start: boolean;
  frame_start: boolean;
  table_ack: boolean;
  ack_count: Count;
  ack_valid: boolean;
  control_edge: boolean;
begin
  control_edge := phase = 1;
  undefine ack_count;
  undefine ack_valid;
  clear_request(new_counter_request);
  clear_request(new_llid_request);
  table_ack := false;

  -- Memories: act on the request registered last cycle
  clear_request(new_counter_data);
  clear_request(new_llid_data);
  switch counter_request.kind
  case ReadRequest:
    new_counter_data.kind := ReadRequest;
    new_counter_data.count := counter[counter_request.index];
  case WriteRequest:
    counter[counter_request.index] := counter_request.count;
  else
  end;
  switch llid_request.kind
  case ReadRequest:
    new_llid_data.kind := ReadRequest;
    new_llid_data.valid := llid[llid_request.index];
  case WriteRequest:
    llid[llid_request.index] := llid_request.valid;
  else
  end;

  -- Clear engine
  if clear_busy then
    new_counter_request.kind := WriteRequest;
    new_counter_request.index := clear_index;
    new_counter_request.count := 0;
    new_llid_request.kind := WriteRequest;
    new_llid_request.index := clear_index;
    new_llid_request.valid := false;
    expected[clear_index] := 0;
    expected_llid[clear_index] := false;
    if clear_index = ENTRIES - 1 then
      clear_busy := false;
      undefine clear_index;
    else
      clear_index := clear_index + 1;
    end;
  end;

  -- Arbitration on the registers at the start of the cycle
  access_idle := access.step = NoAccess;
  host_response := regs = Responding;
  update_busy := update.stage != NoUpdate;
  register_busy := !access_idle & counter_access(access.operation);
  access_start := regs = TableWait & access_idle & !clear_busy &
                  (FAULT = 3 | !counter_access(table_operation) | !update_busy);
  frame_start := start_frame & (FAULT = 3 | !register_busy);
  if frame_start & access_start then
    if !counter_access(table_operation) | FAULT = 4 then
      access_start := false;
    else
      frame_start := false;
    end;
  end;

  -- Drain update: S9 add and write back
  undefine new_update;
  new_update.stage := NoUpdate;
  switch update.stage
  case S9:
    assert update.either | update.hit = update.expected_hit "lookup missed a table write that was acknowledged before it";
    if update.hit then
      assert new_counter_request.kind = NoRequest "counter bank asked twice in one cycle";
      new_counter_request.kind := WriteRequest;
      new_counter_request.index := update.index;
      new_counter_request.count := (update.count + 1) % COUNT_LIMIT;
      expected[update.index] := (expected[update.index] + 1) % COUNT_LIMIT;
    end;
  case S8:
    new_update := update;
    new_update.stage := S9;
    assert counter_data.kind = ReadRequest & llid_data.kind = ReadRequest "update data missing in S8";
    new_update.count := counter_data.count;
    new_update.hit := llid_data.valid;
  case S7:
    new_update := update;
    new_update.stage := S8;
  else
  end;

  -- Register access steps in progress
  switch access.step
  case R1:
    if access.operation = CountClear then
      assert new_counter_request.kind = NoRequest "counter bank asked twice in one cycle";
      new_counter_request.kind := WriteRequest;
      new_counter_request.index := access.index;
      new_counter_request.count := 0;
    end;
    if access.operation = LlidWrite then
      table_ack := true;
      expected_llid[access.index] := access.valid;
      llid_write_open := false;
    else
      access.step := R2;
    end;
  case R2:
    if counter_access(access.operation) then
      assert counter_data.kind = ReadRequest "counter data missing";
      access.count := counter_data.count;
    else
      assert llid_data.kind = ReadRequest "table data missing";
      access.valid := llid_data.valid;
    end;
    access.step := R3;
  case R3:
    table_ack := true;
    if counter_access(access.operation) then
      ack_count := access.count;
      assert ack_count = expected[access.index] "counter read differs from the updates that ended before it";
      if access.operation = CountClear then
        expected[access.index] := 0;
      end;
    else
      ack_valid := access.valid;
      assert ack_valid = expected_llid[access.index] "table read differs from the last write";
    end;
  else
  end;
  if table_ack then
    undefine access;
    access.step := NoAccess;
  end;

  -- Drain: S6 issues the lookup and the counter read together
  if frame_start then
    assert new_counter_request.kind = NoRequest "counter bank asked twice in one cycle";
    assert new_llid_request.kind = NoRequest "table asked twice in one cycle";
    new_counter_request.kind := ReadRequest;
    new_counter_request.index := start_index;
    new_llid_request.kind := ReadRequest;
    new_llid_request.index := start_index;
    new_update.stage := S7;
    new_update.index := start_index;
    new_update.either := llid_write_open;
    new_update.expected_hit := expected_llid[start_index];
    if FAULT = 6 then
      beats_left := FRAME_BEATS - 2;
    else
      beats_left := FRAME_BEATS - 1;
    end;
  elsif beats_left > 1 | frame_end then
    beats_left := beats_left - 1;
  end;

  -- Register access: first step
  if access_start then
    accesses := accesses + 1;
    assert accesses = 1 "one request acted on twice";
    access.step := R1;
    access.operation := table_operation;
    access.index := table_index;
    switch table_operation
    case LlidWrite:
      assert new_llid_request.kind = NoRequest "table asked twice in one cycle";
      new_llid_request.kind := WriteRequest;
      new_llid_request.index := table_index;
      new_llid_request.valid := table_valid;
      access.valid := table_valid;
      llid_write_open := true;
    case LlidRead:
      assert new_llid_request.kind = NoRequest "table asked twice in one cycle";
      new_llid_request.kind := ReadRequest;
      new_llid_request.index := table_index;
    else
      assert new_counter_request.kind = NoRequest "counter bank asked twice in one cycle";
      new_counter_request.kind := ReadRequest;
      new_counter_request.index := table_index;
    end;
  end;

  -- Register file: one table request per control cycle
  switch regs
  case RegsIdle:
    if regs_pending then
      regs := TableWait;
      regs_pending := false;
    end;
  case TableWait:
    if access_start then
      regs := TableBusy;
      waited := 0;
    elsif !clear_busy then
      assert waited < WAIT_LIMIT "register access waits too long for the counter bank";
      waited := waited + 1;
    end;
  case TableBusy:
    if table_ack then
      regs := Responding;
      if !isundefined(ack_count) then
        response_count := ack_count;
      end;
      if !isundefined(ack_valid) then
        response_valid := ack_valid;
      end;
    end;
  case Responding:
    if control_edge | FAULT = 2 then
      regs := RegsIdle;
      undefine response_count;
      undefine response_valid;
    end;
  end;
  if host_request & (phase = 0 | FAULT = 1) then
    regs_pending := true;
    table_operation := host_operation;
    table_index := host_index;
    table_valid := host_valid;
  end;

  -- Control domain, on the control edge
  if control_edge then
    switch control
    case ControlIdle:
      if issue then
        control := Holding;
        host_request := true;
        host_operation := operation;
        host_index := index;
        host_valid := value;
        accesses := 0;
      end;
    case Holding:
      control := Waiting;
      host_request := false;
    case Waiting:
      if host_response then
        control := ControlIdle;
        undefine host_operation;
        undefine host_index;
        undefine host_valid;
      end;
    end;
  end;

  -- Registers
  counter_request := new_counter_request;
  llid_request := new_llid_request;
  counter_data := new_counter_data;
  llid_data := new_llid_data;
  update := new_update;
  phase := 1 - phase;

  -- Quiet traffic and host
  if quiet & idle_block() & beats_left = 0 then
    quiet := false;
    undefine settle;
  elsif quiet then
    assert settle < SETTLE_LIMIT "block does not settle once traffic and host stop";
    settle := settle + 1;
  elsif quiet_start then
    quiet := true;
    settle := 0;
  end;
end;
end;

startstate "reset"
begin
  phase := 0;
  undefine counter;
  undefine llid;
  clear_request(counter_request);
  clear_request(llid_request);
  clear_request(counter_data);
  clear_request(llid_data);
  clear_busy := true;
  clear_index := 0;
  undefine update;
  update.stage := NoUpdate;
  beats_left := 0;
  undefine access;
  access.step := NoAccess;
  regs := RegsIdle;
  regs_pending := false;
  undefine table_operation;
  undefine table_index;
  undefine table_valid;
  undefine response_count;
  undefine response_valid;
  waited := 0;
  control := ControlIdle;
  host_request := false;
  undefine host_operation;
  undefine host_index;
  undefine host_valid;
  quiet := false;
  undefine settle;
  undefine expected;
  undefine expected_llid;
  llid_write_open := false;
  accesses := 0;
end;

-- Counters hold exactly the updates when nothing is in flight
invariant "counter equals its updates at rest"
  clear_busy | update.stage != NoUpdate | access.step != NoAccess |
  counter_request.kind != NoRequest |
  forall i: Index do counter[i] = expected[i] end;

-- Collisions that must be reached
cover "read-and-clear waits for an update of the same entry"
  regs = TableWait & table_operation = CountClear & update.stage != NoUpdate &
  table_index = update.index;

cover "frame waits for a read-and-clear"
  beats_left = 0 & access.step != NoAccess & access.operation = CountClear;

cover "table write while a lookup is in flight"
  access.step = R1 & access.operation = LlidWrite & update.stage = S8;

cover "request seen on both core cycles"
  host_request & phase = 1 & regs_pending;
