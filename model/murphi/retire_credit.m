-- Retire scheduling and credit protocol

const
  RING_ROWS: 4;
  STEPS_PER_ROW: 2;
  GROUPS_PER_LINE: 2;
  FIFO_BEATS: 8;
  CLEAR_CYCLES: 2;

  -- Registers between the bundle register and the divider's first beat. A
  -- step's credit comes back RETIRE_LATENCY + 5 edges after its issue, so
  -- FIFO_BEATS must be at least that for one step every second cycle.
  RETIRE_LATENCY: 3;

  -- The rate check starts once the DMA has been ready this many cycles in a
  -- row, which covers the return of the credit of a beat it takes.
  READY_STREAK: 3;

type
  credit_t: 0..FIFO_BEATS;
  offset_t: 0..RING_ROWS;

  -- r0 - base of an arriving line, with -1 for any row below base
  arrival_t: -1..RING_ROWS;
  step_t: 0..STEPS_PER_ROW - 1;
  walk_t: 0..3;
  beat_t: 0..1;
  group_t: 1..GROUPS_PER_LINE;

  Tag: record
    walk: walk_t;
    step: step_t;
  end;

  Beat: record
    tag: Tag;
    beat: beat_t;
  end;

  StepSlot: record
    valid: boolean;
    tag: Tag;
  end;

  BundleKind: enum { NO_BUNDLE, UPDATE, RETIRE };

  Bundle: record
    kind: BundleKind;
    tag: Tag;
  end;

  LineState: enum { NO_LINE, WAITING, ACTIVE, LATE };

  -- A line's offset is r0 - base. RING_ROWS stands for any jump of four rows
  -- or more, because the ring holds no row of the old base once its four
  -- rows are walked.
  Line: record
    state: LineState;
    offset: offset_t;
    groups: group_t;
  end;

  FlushState: enum { NO_FLUSH, FLUSH_PENDING, FLUSH_WALK };

var
  -- weight unit
  ring_empty: boolean;
  retirable: offset_t;
  walk_step: step_t;
  credit: credit_t;
  stepped: boolean;
  line: Line;
  flush: FlushState;
  slices_ready: boolean;

  -- slices, taken as one
  clear_left: 0..CLEAR_CYCLES;
  bundle: Bundle;
  retire_pipe: array [1..RETIRE_LATENCY] of StepSlot;

  -- normalizer
  second: StepSlot;
  fifo: array [0..FIFO_BEATS - 1] of Beat;
  fifo_count: 0..FIFO_BEATS;
  credit_return: boolean;

  -- checks
  walk: walk_t;
  retired: array [0..RING_ROWS - 1] of array [step_t] of boolean;
  expect: Beat;
  ready_cycles: 0..READY_STREAK;

procedure Push(tag: Tag; beat: beat_t);
begin
  if fifo_count = FIFO_BEATS then
    error "normalizer FIFO overflow";
  end;
  fifo[fifo_count].tag := tag;
  fifo[fifo_count].beat := beat;
  fifo_count := fifo_count + 1;
end;

procedure Pop();
begin
  for index := 0 to FIFO_BEATS - 1 do
    if index + 1 < fifo_count then
      fifo[index] := fifo[index + 1];
    else
      undefine fifo[index];
    end;
  end;
  fifo_count := fifo_count - 1;
end;

procedure NextExpected();
begin
  if expect.beat = 0 then
    expect.beat := 1;
  else
    expect.beat := 0;
    if expect.tag.step = STEPS_PER_ROW - 1 then
      expect.tag.step := 0;
      expect.tag.walk := (expect.tag.walk + 1) % 4;
    else
      expect.tag.step := expect.tag.step + 1;
    end;
  end;
end;

procedure CheckUpdate(offset: offset_t; column: step_t);
begin
  for row := offset to offset + 1 do
    assert row < RING_ROWS "update to row k+4 before the walk of row k ended";
    assert !retired[row][column] "update to a record after its retire step";
  end;
end;

procedure AdvanceBase();
begin
  for step: step_t do
    assert retired[0][step] "ring slot handed on before its walk ended";
  end;

  -- Shift the rows down by one and open row base+4
  for row := 0 to RING_ROWS - 2 do
    retired[row] := retired[row + 1];
  end;
  for step: step_t do
    retired[RING_ROWS - 1][step] := false;
  end;

  retirable := retirable - 1;
  walk := (walk + 1) % 4;
  if line.state = ACTIVE | (line.state = WAITING & !isundefined(line.offset)) then
    line.offset := line.offset - 1;
  end;
end;

startstate "core reset"
begin
  ring_empty := true;
  retirable := 0;
  walk_step := 0;
  credit := FIFO_BEATS;
  stepped := false;
  undefine line;
  line.state := NO_LINE;
  flush := NO_FLUSH;
  slices_ready := false;

  clear_left := CLEAR_CYCLES;
  undefine bundle;
  bundle.kind := NO_BUNDLE;
  undefine retire_pipe;
  for stage := 1 to RETIRE_LATENCY do
    retire_pipe[stage].valid := false;
  end;

  undefine second;
  second.valid := false;
  undefine fifo;
  fifo_count := 0;
  credit_return := false;

  walk := 0;
  for row := 0 to RING_ROWS - 1 do
    for step: step_t do
      retired[row][step] := false;
    end;
  end;
  expect.tag.walk := 0;
  expect.tag.step := 0;
  expect.beat := 0;
  ready_cycles := 0;
end;

-- The arrival only matters for the first group of a line that meets a
-- resident ring, and the column only for an offered group, so other
-- combinations are pruned.
ruleset offered: boolean; column: step_t; arrival: arrival_t;
        dma_ready: boolean; flush_write: boolean do
  rule "core_clk edge"
    (offered | column = 0) &
    (arrival = 0 |
     (offered & line.state = NO_LINE & slices_ready & !ring_empty & flush = NO_FLUSH))
  ==>
  var
    walk_held: boolean;
    stepped_before: boolean;
    beat_sent: boolean;
    group_sent: boolean;
    step_issued: boolean;
    next_bundle: Bundle;
  begin
    walk_held := (line.state = WAITING | (flush != NO_FLUSH & line.state != ACTIVE))
                 & !ring_empty & retirable > 0;
    stepped_before := stepped;

    -- Check the beat that the DMA takes
    beat_sent := dma_ready & fifo_count > 0;
    if beat_sent then
      assert fifo[0].tag = expect.tag & fifo[0].beat = expect.beat
        "retired beat out of order, lost or repeated";
      NextExpected();
    end;

    -- Divide the two records of a step on consecutive cycles
    if retire_pipe[RETIRE_LATENCY].valid & second.valid then
      error "retire output while the divider still holds the last step";
    end;
    if second.valid then
      Push(second.tag, 1);
      undefine second;
      second.valid := false;
    end;
    if retire_pipe[RETIRE_LATENCY].valid then
      Push(retire_pipe[RETIRE_LATENCY].tag, 0);
      second := retire_pipe[RETIRE_LATENCY];
    end;
    if beat_sent then
      Pop();
    end;

    -- Pass the bundle through the slice and the divider
    if bundle.kind != NO_BUNDLE & clear_left > 0 then
      error "bundle while the slab is being cleared";
    end;
    for index := 1 to RETIRE_LATENCY - 1 do
      retire_pipe[RETIRE_LATENCY + 1 - index] := retire_pipe[RETIRE_LATENCY - index];
    end;
    undefine retire_pipe[1];
    retire_pipe[1].valid := bundle.kind = RETIRE;
    if bundle.kind = RETIRE then
      retire_pipe[1].tag := bundle.tag;
    end;

    -- Start a line
    if slices_ready & offered & line.state = NO_LINE then
      line.groups := GROUPS_PER_LINE;
      if flush != NO_FLUSH then
        line.state := WAITING;
      elsif ring_empty then
        ring_empty := false;
        line.offset := 0;
        line.state := ACTIVE;
      elsif arrival < retirable then
        -- A line whose r0 is already retirable is late, not only one below
        -- base, because a stage that steps back would otherwise update a
        -- record that its walk has already passed.
        line.state := LATE;
      else
        retirable := arrival;
        line.offset := arrival;
        line.state := arrival + 1 < RING_ROWS ? ACTIVE : WAITING;
      end;
    end;

    -- Send or drop a pixel group
    group_sent := false;
    undefine next_bundle;
    next_bundle.kind := NO_BUNDLE;
    if slices_ready & offered & (line.state = ACTIVE | line.state = LATE) then
      if line.state = ACTIVE then
        CheckUpdate(line.offset, column);
        next_bundle.kind := UPDATE;
        group_sent := true;
      end;
      if line.groups = 1 then
        undefine line;
        line.state := NO_LINE;
      else
        line.groups := line.groups - 1;
      end;
    end;

    -- Issue a retire step
    step_issued := !group_sent & !ring_empty & retirable > 0 & credit >= 2 & !stepped;
    if step_issued then
      next_bundle.kind := RETIRE;
      next_bundle.tag.walk := walk;
      next_bundle.tag.step := walk_step;
      credit := credit - 2;
      assert !retired[0][walk_step] "record retired twice";
      retired[0][walk_step] := true;
      if walk_step = STEPS_PER_ROW - 1 then
        walk_step := 0;
        AdvanceBase();
        if flush = FLUSH_WALK & retirable = 0 then
          ring_empty := true;
          flush := NO_FLUSH;
        end;
      else
        walk_step := walk_step + 1;
      end;
    end;
    stepped := step_issued;
    bundle := next_bundle;

    -- Take back the credit of the beat sent in the last cycle
    if credit_return then
      assert credit < FIFO_BEATS "credit returned with every credit at home";
      credit := credit + 1;
    end;
    credit_return := beat_sent;

    -- Accept a flush request
    -- A write during a flush is ignored, and with an empty ring there is
    -- nothing to walk.
    if flush_write & flush = NO_FLUSH & !ring_empty then
      flush := FLUSH_PENDING;
    end;

    -- Walk every resident row once no line is in progress
    if flush = FLUSH_PENDING & line.state != ACTIVE then
      flush := FLUSH_WALK;
      retirable := RING_ROWS;
      -- Let a line held behind the flush open the next ring
      if line.state = WAITING then
        undefine line.offset;
      end;
    end;

    -- Release a held line
    if line.state = WAITING & flush = NO_FLUSH then
      if ring_empty then
        ring_empty := false;
        line.offset := 0;
        line.state := ACTIVE;
      elsif line.offset + 1 < RING_ROWS then
        line.state := ACTIVE;
      end;
    end;

    -- Count the post-reset clear down
    if clear_left > 0 then
      clear_left := clear_left - 1;
      slices_ready := clear_left = 0;
    end;

    -- Hold the retire rate once the DMA has been ready for a while
    if dma_ready then
      if walk_held & ready_cycles = READY_STREAK & !stepped_before & !step_issued then
        error "held line or flush gets less than one step every second cycle";
      end;
      if ready_cycles < READY_STREAK then
        ready_cycles := ready_cycles + 1;
      end;
    else
      ready_cycles := 0;
    end;
  end;
end;

function StepsInFlight(): 0..RETIRE_LATENCY + 1;
var
  count: 0..RETIRE_LATENCY + 1;
begin
  count := bundle.kind = RETIRE ? 1 : 0;
  for stage := 1 to RETIRE_LATENCY do
    if retire_pipe[stage].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "credit is conserved"
  credit + 2 * StepsInFlight() + (second.valid ? 1 : 0) + fifo_count
    + (credit_return ? 1 : 0) = FIFO_BEATS;

invariant "every step issued reaches the DMA"
  (StepsInFlight() = 0 & !second.valid & fifo_count = 0)
    -> (expect.tag.walk = walk & expect.tag.step = walk_step & expect.beat = 0);

liveness "a flush can end"
  flush = NO_FLUSH;

liveness "a held line can go on"
  line.state != WAITING;
