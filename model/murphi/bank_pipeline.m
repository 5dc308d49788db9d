-- Bank pipeline with pairing and forwarding

const
  ADDRESSES: 2;
  FULL: 3;

  -- Port A data for a read that meets a port B write on one address at one
  -- edge. The kit's SRAM model may give either, so the model is run both ways.
  NEW_DATA_ON_COLLISION: false;

type
  address_t: 0..ADDRESSES - 1;
  value_t: 0..FULL;
  addend_t: 1..2;

  -- A pair second reads nothing and adds its addend in the first's merge
  UpdateKind: enum { NO_UPDATE, READ, PAIR };

  -- One bundle as this bank sees it, with the read data once it has read
  Stage: record
    update: UpdateKind;
    update_address: address_t;
    addend: addend_t;
    step: boolean;
    step_address: address_t;
    expect: value_t;
    data: value_t;
    collided: boolean;
  end;

  Result: record
    valid: boolean;
    address: address_t;
    data: value_t;
  end;

var
  sram: array [address_t] of value_t;
  clearing: boolean;
  clear_address: address_t;
  ready: boolean;

  -- e0 input register, e1 addr1, e2 read and AD, e3 RD, e4 to e6 WR, WR2, WR3
  input: Stage;
  stage1: Stage;
  stage2: Stage;
  stage3: Stage;
  wr: Result;
  wr2: Result;
  wr3: Result;

  -- sum of the addends since the last retire, in bundle order
  reference: array [address_t] of value_t;

function Clamp(sum: 0..2 * FULL + 4): value_t;
begin
  return sum > FULL ? FULL : sum;
end;

function Reads(stage: Stage): boolean;
begin
  return stage.update = READ | stage.step;
end;

function ReadAddress(stage: Stage): address_t;
begin
  return stage.step ? stage.step_address : stage.update_address;
end;

function Idle(stage: Stage): boolean;
begin
  return stage.update = NO_UPDATE & !stage.step;
end;

-- WR2 and WR3 are already in the SRAM, so only WR can hide a record
function View(address: address_t): value_t;
begin
  if wr.valid & wr.address = address then
    return wr.data;
  end;
  return sram[address];
end;

procedure Empty(var stage: Stage);
begin
  undefine stage;
  stage.update := NO_UPDATE;
  stage.step := false;
end;

procedure Reset();
begin
  clearing := true;
  clear_address := 0;
  ready := false;

  Empty(input);
  Empty(stage1);
  Empty(stage2);
  Empty(stage3);
  undefine wr;
  wr.valid := false;
  undefine wr2;
  wr2.valid := false;
  undefine wr3;
  wr3.valid := false;

  for address: address_t do
    reference[address] := 0;
  end;
end;

-- The SRAM powers up undefined, so that any read of a record that the clear
-- has not yet written stops the check.
startstate "power-up"
begin
  undefine sram;
  Reset();
end;

-- A core reset in mid-traffic keeps the SRAM contents
rule "core reset"
  !clearing
==>
begin
  Reset();
end;

-- A pair second follows an update read in the previous cycle and takes its
-- address. A step may share its bundle with a pair second but never with an
-- update read, and steps are at least two cycles apart. Unused fields are
-- pinned to their first value.
ruleset update: UpdateKind; update_address: address_t; addend: addend_t;
        step: boolean; step_address: address_t do
  rule "core_clk edge"
    (update = NO_UPDATE -> (update_address = 0 & addend = 1)) &
    (update = PAIR -> (input.update = READ & update_address = input.update_address)) &
    (!step -> step_address = 0) &
    !(update = READ & step) & !(step & input.step) &
    ((update = NO_UPDATE & !step) | ready)
  ==>
  var
    write: boolean;
    write_address: address_t;
    write_data: value_t;
    merged: value_t;
    forwarded: boolean;
    sum: 0..2 * FULL + 4;
    next_wr: Result;
    next_stage2: Stage;
    next_input: Stage;
  begin
    -- Refuse a bundle during the post-reset clear
    if !Idle(input) & clearing then
      error "bundle during the post-reset clear";
    end;

    -- Drive port B from the clear or from WR
    assert !(clearing & wr.valid) "WR valid during the post-reset clear";
    write := clearing | wr.valid;
    if clearing then
      write_address := clear_address;
      write_data := 0;
    elsif wr.valid then
      write_address := wr.address;
      write_data := wr.data;
    end;

    -- Merge the youngest in-flight result or RD, with AD2 for a pair
    undefine next_wr;
    next_wr.valid := false;
    if stage2.update = PAIR then
      assert stage3.update = READ "pair second without an update read before it";
      assert stage2.update_address = stage3.update_address "pair second on another address";
    end;
    if Reads(stage3) then
      assert !(stage3.update = READ & stage3.step) "a step and an update meet in one bank cycle";
      forwarded := true;
      if wr.valid & wr.address = ReadAddress(stage3) then
        merged := wr.data;
      elsif wr2.valid & wr2.address = ReadAddress(stage3) then
        merged := wr2.data;
      elsif wr3.valid & wr3.address = ReadAddress(stage3) then
        merged := wr3.data;
      else
        merged := stage3.data;
        forwarded := false;
      end;
      assert !stage3.collided | forwarded "read met a write at one edge and took RD";

      next_wr.valid := true;
      next_wr.address := ReadAddress(stage3);
      if stage3.step then
        assert merged = stage3.expect "retired record differs from the sum of its addends";
        next_wr.data := 0;
      else
        sum := merged + stage3.addend;
        if stage2.update = PAIR then
          sum := sum + stage2.addend;
        end;
        next_wr.data := Clamp(sum);
      end;
    end;

    -- Read port A at e2
    next_stage2 := stage1;
    if Reads(stage1) then
      assert !(stage1.update = READ & stage1.step) "a step and an update meet in one bank cycle";
      next_stage2.collided := false;
      if write then
        next_stage2.collided := write_address = ReadAddress(stage1);
      end;
      if next_stage2.collided & NEW_DATA_ON_COLLISION then
        next_stage2.data := write_data;
      else
        next_stage2.data := sram[ReadAddress(stage1)];
      end;
    end;

    -- Write port B
    if write then
      sram[write_address] := write_data;
    end;

    -- Step the clear
    if clearing then
      if clear_address = ADDRESSES - 1 then
        clearing := false;
        ready := true;
      else
        clear_address := clear_address + 1;
      end;
    end;

    -- Take the next bundle and keep the reference in bundle order
    Empty(next_input);
    next_input.update := update;
    next_input.step := step;
    if update != NO_UPDATE then
      next_input.update_address := update_address;
      next_input.addend := addend;
      reference[update_address] := Clamp(reference[update_address] + addend);
    end;
    if step then
      next_input.step_address := step_address;
      next_input.expect := reference[step_address];
      reference[step_address] := 0;
    end;

    -- Shift the pipeline
    wr3 := wr2;
    wr2 := wr;
    wr := next_wr;
    stage3 := stage2;
    stage2 := next_stage2;
    stage1 := input;
    input := next_input;
  end;
end;

invariant "every addend is counted once"
  (clearing | !Idle(input) | !Idle(stage1) | !Idle(stage2) | !Idle(stage3))
  | forall address: address_t do View(address) = reference[address] end;
