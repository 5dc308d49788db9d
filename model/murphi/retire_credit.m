-- Retire steps per slice and credit protocol

const
  SLICES: 2;
  RING_ROWS: 4;
  STEPS_PER_ROW: 3;
  GROUPS_PER_LINE: 2;
  CLEAR_CYCLES: 2;
  OUTPUT_FIFO_BEATS: 4;

  -- Masks of the slices whose bank cycle goes to an update read, 2^SLICES
  READ_MASKS: 4;

  -- Lead bound D. It must stay below STEPS_PER_ROW, or it never binds.
  STEP_LEAD: 2;

  -- Registers from the bundle register to the cycle with ret_valid
  RETIRE_LATENCY: 2;

  -- Round trip T from the bundle that carries a step to the first bundle
  -- that can spend its credit: RETIRE_LATENCY, two divider cycles, the
  -- alignment pop, two beats at the port, the credit_return register and
  -- the credit count.
  ROUND_TRIP: RETIRE_LATENCY + 7;
  CREDIT_STEPS: (ROUND_TRIP + STEP_LEAD + 2) / 2;

  -- With the DMA always ready the rate check runs, otherwise vox_ready is
  -- free to drop in any cycle. The model is run both ways.
  ALWAYS_READY: false;

type
  slice_t: 0..SLICES - 1;
  credit_t: 0..CREDIT_STEPS;
  offset_t: 0..RING_ROWS;

  -- r0 - base of an arriving line, with -1 for any row below base
  arrival_t: -1..RING_ROWS;
  step_t: 0..STEPS_PER_ROW - 1;
  count_t: 0..STEPS_PER_ROW;
  walk_t: 0..RING_ROWS - 1;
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

  AlignFifo: record
    count: 0..CREDIT_STEPS;
    entry: array [0..CREDIT_STEPS - 1] of Tag;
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
  position: array [slice_t] of count_t;
  stepped: array [slice_t] of boolean;
  credit: credit_t;
  line: Line;
  flush: FlushState;
  slices_ready: boolean;
  walk: walk_t;
  bundle: array [slice_t] of StepSlot;

  -- slices
  clear_left: 0..CLEAR_CYCLES;
  retire_pipe: array [slice_t] of array [1..RETIRE_LATENCY] of StepSlot;

  -- normalizer
  second: array [slice_t] of StepSlot;
  align: array [slice_t] of AlignFifo;
  output: array [0..OUTPUT_FIFO_BEATS - 1] of Beat;
  output_count: 0..OUTPUT_FIFO_BEATS;
  credit_return: boolean;

  -- checks
  outstanding: credit_t;
  expect: Beat;

function Lowest(): count_t;
var
  low: count_t;
begin
  low := STEPS_PER_ROW;
  for slice: slice_t do
    if position[slice] < low then
      low := position[slice];
    end;
  end;
  return low;
end;

function Highest(): count_t;
var
  high: count_t;
begin
  high := 0;
  for slice: slice_t do
    if position[slice] > high then
      high := position[slice];
    end;
  end;
  return high;
end;

function Reads(mask: 0..READ_MASKS - 1; slice: slice_t): boolean;
var
  rest: 0..READ_MASKS - 1;
begin
  rest := mask;
  for index := 1 to slice do
    rest := rest / 2;
  end;
  return rest % 2 = 1;
end;

procedure PushOutput(tag: Tag; beat: beat_t);
begin
  if output_count = OUTPUT_FIFO_BEATS then
    error "output FIFO overflow";
  end;
  output[output_count].tag := tag;
  output[output_count].beat := beat;
  output_count := output_count + 1;
end;

procedure PopOutput();
begin
  for index := 0 to OUTPUT_FIFO_BEATS - 1 do
    if index + 1 < output_count then
      output[index] := output[index + 1];
    else
      undefine output[index];
    end;
  end;
  output_count := output_count - 1;
end;

procedure PopAlign(slice: slice_t);
begin
  for index := 0 to CREDIT_STEPS - 1 do
    if index + 1 < align[slice].count then
      align[slice].entry[index] := align[slice].entry[index + 1];
    else
      undefine align[slice].entry[index];
    end;
  end;
  align[slice].count := align[slice].count - 1;
end;

procedure NextExpected();
begin
  if expect.beat = 0 then
    expect.beat := 1;
  else
    expect.beat := 0;
    if expect.tag.step = STEPS_PER_ROW - 1 then
      expect.tag.step := 0;
      expect.tag.walk := (expect.tag.walk + 1) % RING_ROWS;
    else
      expect.tag.step := expect.tag.step + 1;
    end;
  end;
end;

-- Slices that took a step of the walk keep zero in those records, so an
-- update to them would be lost.
procedure CheckUpdate(offset: offset_t; column: step_t; slice: slice_t; walking: boolean);
begin
  for row := offset to offset + 1 do
    assert row < RING_ROWS "update to row k+4 before the walk of row k ended";
    if row = 0 & walking then
      assert column >= position[slice] "update to a record after its retire step";
    end;
  end;
end;

procedure AdvanceBase();
begin
  retirable := retirable - 1;
  walk := (walk + 1) % RING_ROWS;
  for slice: slice_t do
    position[slice] := 0;
  end;
  if line.state = ACTIVE | (line.state = WAITING & !isundefined(line.offset)) then
    line.offset := line.offset - 1;
  end;
end;

startstate "core reset"
begin
  ring_empty := true;
  retirable := 0;
  credit := CREDIT_STEPS;
  undefine line;
  line.state := NO_LINE;
  flush := NO_FLUSH;
  slices_ready := false;
  walk := 0;
  clear_left := CLEAR_CYCLES;
  for slice: slice_t do
    position[slice] := 0;
    stepped[slice] := false;
    undefine bundle[slice];
    bundle[slice].valid := false;
    undefine retire_pipe[slice];
    for stage := 1 to RETIRE_LATENCY do
      retire_pipe[slice][stage].valid := false;
    end;
    undefine second[slice];
    second[slice].valid := false;
    undefine align[slice];
    align[slice].count := 0;
  end;

  undefine output;
  output_count := 0;
  credit_return := false;

  outstanding := 0;
  expect.tag.walk := 0;
  expect.tag.step := 0;
  expect.beat := 0;
end;

-- The arrival only matters for the first group of a line that meets a
-- resident ring, the update reads only for a group that goes out, the
-- column only for an update read and a flush write only when it is taken,
-- so other combinations are pruned.
ruleset offered: boolean; column: step_t; arrival: arrival_t;
        reads: 0..READ_MASKS - 1;
        dma_ready: boolean; flush_write: boolean do
  rule "core_clk edge"
    (arrival = 0 |
     (offered & line.state = NO_LINE & slices_ready & !ring_empty & flush = NO_FLUSH)) &
    (reads = 0 |
     (offered & (line.state = ACTIVE |
                 (line.state = NO_LINE & slices_ready & flush = NO_FLUSH &
                  (ring_empty | (arrival >= retirable & arrival + 1 < RING_ROWS)))))) &
    (column = 0 | reads != 0) &
    (!flush_write | (flush = NO_FLUSH & !ring_empty)) &
    (dma_ready | !ALWAYS_READY)
  ==>
  var
    walking: boolean;
    walk_held: boolean;
    low: count_t;
    high: count_t;
    beat_sent: boolean;
    pack: boolean;
    packed: Tag;
    group_sent: boolean;
    take: array [slice_t] of boolean;
    new_step: boolean;
  begin
    walking := !ring_empty & retirable > 0;
    walk_held := (line.state = WAITING | (flush != NO_FLUSH & line.state != ACTIVE)) & walking;
    low := Lowest();
    high := Highest();

    -- Check the beat that the DMA takes
    beat_sent := dma_ready & output_count > 0;
    if beat_sent then
      assert output[0].tag = expect.tag & output[0].beat = expect.beat
        "retired beat out of order, lost or repeated";
      NextExpected();
    end;

    -- Pack one entry of every alignment FIFO into two beats
    pack := output_count + 2 <= OUTPUT_FIFO_BEATS;
    for slice: slice_t do
      if align[slice].count = 0 then
        pack := false;
      end;
    end;
    if pack then
      packed := align[0].entry[0];
      for slice: slice_t do
        assert align[slice].entry[0] = packed "alignment FIFOs out of step";
      end;
    end;

    -- Divide the two records of a step in two cycles, in each slice's lane
    for slice: slice_t do
      if align[slice].count = CREDIT_STEPS & second[slice].valid then
        error "alignment FIFO overflow";
      end;
      if retire_pipe[slice][RETIRE_LATENCY].valid & second[slice].valid then
        error "retire records while the divider lane holds the last step";
      end;
      if pack then
        PopAlign(slice);
      end;
      if second[slice].valid then
        align[slice].entry[align[slice].count] := second[slice].tag;
        align[slice].count := align[slice].count + 1;
      end;
      second[slice] := retire_pipe[slice][RETIRE_LATENCY];
    end;

    -- Move beats through the output FIFO
    if beat_sent then
      PopOutput();
    end;
    if pack then
      PushOutput(packed, 0);
      PushOutput(packed, 1);
    end;

    -- Pass each slice's step through its bank pipeline
    if !slices_ready then
      for slice: slice_t do
        assert !bundle[slice].valid "step while the slab is being cleared";
      end;
    end;
    for slice: slice_t do
      for index := 1 to RETIRE_LATENCY - 1 do
        retire_pipe[slice][RETIRE_LATENCY + 1 - index] := retire_pipe[slice][RETIRE_LATENCY - index];
      end;
      retire_pipe[slice][1] := bundle[slice];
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
        line.state := LATE;
      else
        retirable := arrival;
        line.offset := arrival;
        line.state := arrival + 1 < RING_ROWS ? ACTIVE : WAITING;
      end;
    end;

    -- Send or drop a pixel group
    group_sent := false;
    if slices_ready & offered & (line.state = ACTIVE | line.state = LATE) then
      if line.state = ACTIVE then
        for slice: slice_t do
          if Reads(reads, slice) then
            CheckUpdate(line.offset, column, slice, walking);
          end;
        end;
        group_sent := true;
      end;
      if line.groups = 1 then
        undefine line;
        line.state := NO_LINE;
      else
        line.groups := line.groups - 1;
      end;
    end;

    -- Let each slice with a free bank cycle take its next step
    new_step := false;
    for slice: slice_t do
      take[slice] := walking & position[slice] < STEPS_PER_ROW
                     & !(group_sent & Reads(reads, slice)) & !stepped[slice]
                     & position[slice] - low < STEP_LEAD
                     & (position[slice] < high | credit > 0);
      if take[slice] & position[slice] = high then
        new_step := true;
      end;
    end;

    -- Hold the full rate at a deadline or flush
    if walk_held & ALWAYS_READY then
      for slice: slice_t do
        if position[slice] = low & position[slice] < STEPS_PER_ROW
           & !stepped[slice] & !take[slice] then
          error "slowest slice waits for a credit at a deadline or flush";
        end;
      end;
    end;

    -- Issue the steps and take one credit for a new step number
    if new_step then
      credit := credit - 1;
      outstanding := outstanding + 1;
    end;
    for slice: slice_t do
      undefine bundle[slice];
      bundle[slice].valid := take[slice];
      if take[slice] then
        bundle[slice].tag.walk := walk;
        bundle[slice].tag.step := position[slice];
        position[slice] := position[slice] + 1;
      end;
      stepped[slice] := take[slice];
    end;

    -- End the walk once every slice has taken its last step
    if walking & Lowest() = STEPS_PER_ROW then
      AdvanceBase();
      if flush = FLUSH_WALK & retirable = 0 then
        ring_empty := true;
        flush := NO_FLUSH;
      end;
    end;

    -- Take back the credit of the step whose second beat left
    if credit_return then
      assert credit < CREDIT_STEPS "credit returned with every credit at home";
      credit := credit + 1;
    end;
    credit_return := beat_sent & expect.beat = 0;
    if credit_return then
      outstanding := outstanding - 1;
    end;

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
  end;
end;

function StepsBehind(): 0..RING_ROWS * STEPS_PER_ROW;
begin
  return ((walk + RING_ROWS - expect.tag.walk) % RING_ROWS) * STEPS_PER_ROW
         + Highest() - expect.tag.step;
end;

invariant "credit is conserved"
  credit + outstanding + (credit_return ? 1 : 0) = CREDIT_STEPS;

invariant "every step started reaches the DMA once"
  outstanding = StepsBehind();

invariant "slices stay within the lead bound"
  Highest() - Lowest() <= STEP_LEAD;

liveness "a walk can end"
  ring_empty | retirable = 0;

liveness "a flush can end"
  flush = NO_FLUSH;

liveness "a held line can go on"
  line.state != WAITING;

liveness "every credit can come home"
  credit = CREDIT_STEPS;
