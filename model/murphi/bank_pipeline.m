-- Bank pipeline with forwarding

const
  ADDRESSES: 3;
  FULL: 3;

  -- Port A data for a read that meets a port B write on one address at one
  -- edge. The kit's SRAM model may give either, so the model is run both ways.
  NEW_DATA_ON_COLLISION: false;

type
  address_t: 0..ADDRESSES - 1;
  value_t: 0..FULL;

  Op: enum { NO_OP, UPDATE, RETIRE };

  Request: record
    op: Op;
    address: address_t;
  end;

  Read: record
    op: Op;
    address: address_t;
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

  -- e0 input register, e1 SRAM output, e2 RD and AD, e3 to e5 WR, WR2, WR3
  input: Request;
  access: Read;
  rd: Read;
  wr: Result;
  wr2: Result;
  wr3: Result;

  -- contributions since the last retire or clear
  reference: array [address_t] of value_t;

function Add(value: value_t): value_t;
begin
  return value = FULL ? FULL : value + 1;
end;

-- WR2 and WR3 are already in the SRAM, so only WR can hide a record
function View(address: address_t): value_t;
begin
  if wr.valid & wr.address = address then
    return wr.data;
  end;
  return sram[address];
end;

procedure Reset();
begin
  clearing := true;
  clear_address := 0;
  ready := false;

  undefine input;
  input.op := NO_OP;
  undefine access;
  access.op := NO_OP;
  undefine rd;
  rd.op := NO_OP;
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

-- The weight unit sends bundles only once it sees the slice ready
ruleset op: Op; address: address_t do
  rule "core_clk edge"
    (op = NO_OP & address = 0) | (op != NO_OP & ready)
  ==>
  var
    write: boolean;
    write_address: address_t;
    write_data: value_t;
    merged: value_t;
    forwarded: boolean;
    next_wr: Result;
    next_access: Read;
  begin
    -- Refuse a bundle during the clear
    if op != NO_OP & clearing then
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

    -- Merge the youngest in-flight result with RD
    undefine next_wr;
    next_wr.valid := false;
    if rd.op != NO_OP then
      forwarded := true;
      if wr.valid & wr.address = rd.address then
        merged := wr.data;
      elsif wr2.valid & wr2.address = rd.address then
        merged := wr2.data;
      elsif wr3.valid & wr3.address = rd.address then
        merged := wr3.data;
      else
        merged := rd.data;
        forwarded := false;
      end;
      assert !rd.collided | forwarded "read met a write at one edge and took RD";

      next_wr.valid := true;
      next_wr.address := rd.address;
      if rd.op = UPDATE then
        next_wr.data := Add(merged);
        reference[rd.address] := Add(reference[rd.address]);
      else
        assert merged = reference[rd.address] "retired record differs from the sum of its updates";
        next_wr.data := 0;
        reference[rd.address] := 0;
      end;
    end;

    -- Read port A at e1
    undefine next_access;
    next_access.op := NO_OP;
    if input.op != NO_OP then
      next_access.op := input.op;
      next_access.address := input.address;
      next_access.collided := false;
      if write then
        next_access.collided := write_address = input.address;
      end;
      if next_access.collided & NEW_DATA_ON_COLLISION then
        next_access.data := write_data;
      else
        next_access.data := sram[input.address];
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

    -- Shift the pipeline
    wr3 := wr2;
    wr2 := wr;
    wr := next_wr;
    rd := access;
    access := next_access;

    -- Take the next bundle
    undefine input;
    input.op := op;
    if op != NO_OP then
      input.address := address;
    end;
  end;
end;

invariant "every update is counted once"
  clearing | forall address: address_t do View(address) = reference[address] end;
