-- hclk to clk register handshake

const
  -- Deliberately wrong variants, each expected to fail (make model-faults)
  --   1  hclk raises req without waiting for the synchronized ack to fall
  --   2  hresetn clears the held address, write and data fields
  --   3  rst_n clears the held read data
  --   4  hresetn of one hclk cycle
  --   5  ready rises 14 clk cycles after rst_n falls
  --   6  hresetn clears the ack and ready synchronizers
  --   7  hclk keeps waiting for the acknowledge while ready is low
  --   8  ready never rises again after rst_n
  --   9  clk performs accesses during the table sweep
  FAULT : 0;

  -- clk edges between two hclk edges (1.0 GHz against 400 MHz)
  CLK_PER_HCLK_MIN : 2;
  CLK_PER_HCLK_MAX : 3;

  -- Shortest resets, in cycles of their own clocks
  RST_CYCLES : 8;
  HRESET_CYCLES : (FAULT = 4) ? 1 : 4;

  -- Ready may rise this many cycles after rst_n releases; the table sweep takes 256
  SWEEP_CYCLES : (FAULT = 5) ? 6 : 7;

  -- Longest data phase, in hclk cycles, while clk is not ready
  STALL_LIMIT : 3;

  -- Tag of no transfer
  NONE : 2;

type
  Tag : 0..NONE;
  Bit : 0..1;
  Phase : enum { IDLE, WAITING, REQUESTING };

  Access : record
    tag : Tag;
    write : boolean;
    data : Bit;
  end;

  Readback : record
    tag : Tag;
    data : Bit;
  end;

var
  -- Clocks
  clk_edges : 0..CLK_PER_HCLK_MAX;

  -- hclk side
  hclk_reset : boolean;
  hclk_reset_edges : 0..HRESET_CYCLES;
  phase : Phase;
  current : 0..1;
  req : boolean;
  held : Access;
  ack_stage1 : boolean;
  ack_stage2 : boolean;
  ack_slipped : boolean;
  ready_stage1 : boolean;
  ready_stage2 : boolean;
  ready_slipped : boolean;

  -- clk side
  clk_reset : boolean;
  clk_reset_edges : 0..RST_CYCLES;
  sweeping : boolean;
  sweep_edges : 0..SWEEP_CYCLES;
  ready : boolean;
  req_stage1 : boolean;
  req_stage2 : boolean;
  req_slipped : boolean;
  ack : boolean;
  acknowledging : boolean;
  control : Bit;
  readback : Readback;

  -- Checker
  issued : array [0..1] of Access;
  performed : array [0..1] of 0..1;
  expect_fall : boolean;
  ready_age : 0..3;
  stall_edges : 1..STALL_LIMIT + 1;
  quiet : boolean;
  completed : boolean;

-- A first stage that samples a changing input may settle to the old value,
-- so it takes the new one at most one edge late.
procedure sample(var stage : boolean; var slipped : boolean; input : boolean; slip : boolean);
begin
  if slip & !slipped & stage != input then
    slipped := true;
  else
    stage := input;
    slipped := false;
  end;
end;

-- Answer the transfer in its data phase with ERROR
procedure answer_error();
begin
  -- A synchronized ready of 0 must be an old sample, never a reset value.
  assert ready_age <= 2 "ERROR while clk has been ready";
  req := false;
  phase := IDLE;
end;

startstate "both resets asserted"
begin
  clk_edges := 0;

  hclk_reset := true;
  hclk_reset_edges := 0;
  phase := IDLE;
  current := 1;
  req := false;
  held.tag := NONE;
  undefine held.write;
  undefine held.data;
  ack_stage1 := false;
  ack_stage2 := false;
  ack_slipped := false;
  ready_stage1 := false;
  ready_stage2 := false;
  ready_slipped := false;

  clk_reset := true;
  clk_reset_edges := 0;
  sweeping := false;
  undefine sweep_edges;
  ready := false;
  req_stage1 := false;
  req_stage2 := false;
  req_slipped := false;
  ack := false;
  acknowledging := false;
  control := 0;
  readback.tag := NONE;
  undefine readback.data;

  undefine issued;
  performed[0] := 0;
  performed[1] := 0;
  expect_fall := true;
  ready_age := 0;
  undefine stall_edges;
  quiet := false;
  undefine completed;
end;

-- AHB master

rule "read starts"
  !hclk_reset & phase = IDLE
==>
begin
  current := 1 - current;
  issued[current].tag := current;
  issued[current].write := false;
  undefine issued[current].data;
  performed[current] := 0;
  phase := WAITING;
end;

ruleset data : Bit do
  rule "write starts"
    !hclk_reset & phase = IDLE
  ==>
  begin
    current := 1 - current;
    issued[current].tag := current;
    issued[current].write := true;
    issued[current].data := data;
    performed[current] := 0;
    phase := WAITING;
  end;
end;

-- hclk edge

ruleset ack_slip : boolean; ready_slip : boolean do
  rule "hclk edge"
    clk_edges >= CLK_PER_HCLK_MIN
  ==>
  var
    ack_seen : boolean;
    ready_seen : boolean;
  begin
    clk_edges := 0;

    -- Shift the synchronizers, which have no reset
    ack_seen := ack_stage2;
    ready_seen := ready_stage2;
    ack_stage2 := ack_stage1;
    ready_stage2 := ready_stage1;
    sample(ack_stage1, ack_slipped, ack, ack_slip);
    sample(ready_stage1, ready_slipped, ready, ready_slip);

    if hclk_reset then
      if FAULT = 6 then
        ack_stage1 := false;
        ack_stage2 := false;
        ready_stage1 := false;
        ready_stage2 := false;
      end;
      if hclk_reset_edges < HRESET_CYCLES then
        hclk_reset_edges := hclk_reset_edges + 1;
      end;
    else
      -- Check the acknowledge
      assert !ack_seen | req | expect_fall "acknowledge not expected";
      if !ack_seen then
        expect_fall := false;
      end;

      switch phase
      case WAITING:
        if !ready_seen then
          answer_error();
        elsif !ack_seen | FAULT = 1 then
          held := issued[current];
          req := true;
          phase := REQUESTING;
        end;

      case REQUESTING:
        -- The ready flag is tested first, as in the RTL: an acknowledge seen
        -- together with a low ready flag is answered ERROR.
        if !ready_seen & FAULT != 7 then
          answer_error();
        elsif ack_seen then
          assert performed[current] = 1 "OKAY for an access not performed";
          assert issued[current].write | readback.tag = current "read data of another access";
          req := false;
          expect_fall := true;
          phase := IDLE;
          if quiet then
            completed := true;
          end;
        end;

      case IDLE:
      end;

      -- Bound the data phase while clk is not ready
      if phase = IDLE | ready then
        undefine stall_edges;
      elsif isundefined(stall_edges) then
        stall_edges := 1;
      else
        stall_edges := stall_edges + 1;
        assert stall_edges <= STALL_LIMIT "transfer stalls while clk is not ready";
      end;
    end;

    -- Age the last low ready seen at an hclk edge
    if !ready then
      ready_age := 0;
    elsif ready_age < 3 then
      ready_age := ready_age + 1;
    end;
  end;
end;

-- clk edge

ruleset req_slip : boolean do
  rule "clk edge"
    clk_edges < CLK_PER_HCLK_MAX
  ==>
  var
    req_seen : boolean;
    req_rising : boolean;
  begin
    clk_edges := clk_edges + 1;

    -- Shift the synchronizer
    req_seen := req_stage2;
    req_rising := !req_stage2 & req_stage1;
    req_stage2 := req_stage1;
    sample(req_stage1, req_slipped, req, req_slip);

    if clk_reset then
      if clk_reset_edges < RST_CYCLES then
        clk_reset_edges := clk_reset_edges + 1;
      end;
    else
      assert !(req_rising & ack) "request rises before the acknowledge has fallen";

      -- Raise the acknowledge one edge after the access, and only while the
      -- request is still seen. The read data is held from the access on,
      -- since no other access comes between.
      if acknowledging then
        acknowledging := false;
        if req_seen then
          ack := true;
        end;

      -- Perform the access once
      elsif (ready | FAULT = 9) & req_seen & !ack then
        assert !sweeping "access performed while clk is not ready";
        assert held.tag != NONE "access performed without a request";
        assert held = issued[held.tag] "performed fields differ from the transfer";
        assert performed[held.tag] = 0 "access performed twice";
        performed[held.tag] := 1;
        readback.tag := held.tag;
        if held.write then
          control := held.data;
          undefine readback.data;
        else
          readback.data := control;
        end;
        acknowledging := true;
      elsif !req_seen & ack then
        ack := false;
      end;

      -- Count the table sweep
      if sweeping & sweep_edges < SWEEP_CYCLES then
        sweep_edges := sweep_edges + 1;
      end;
    end;
  end;
end;

rule "sweep ends"
  sweeping & sweep_edges = SWEEP_CYCLES & FAULT != 8
==>
begin
  sweeping := false;
  undefine sweep_edges;
  ready := true;
end;

-- Resets

-- The held read data keeps its value, because an acknowledge already on its
-- way to hclk is still answered OKAY.
rule "rst_n falls"
  !clk_reset & !quiet
==>
begin
  clk_reset := true;
  clk_reset_edges := 0;
  sweeping := false;
  undefine sweep_edges;
  ready := false;
  ack := false;
  acknowledging := false;
  control := 0;
  if FAULT = 3 then
    readback.tag := NONE;
    undefine readback.data;
  end;
end;

rule "rst_n rises"
  clk_reset & clk_reset_edges = RST_CYCLES
==>
begin
  clk_reset := false;
  undefine clk_reset_edges;
  sweeping := true;
  sweep_edges := 0;
end;

-- The transfer in its data phase is lost with the bus master. The held fields
-- keep their value, because clk may still perform that transfer.
rule "hresetn falls"
  !hclk_reset & !quiet
==>
begin
  hclk_reset := true;
  hclk_reset_edges := 0;
  req := false;
  phase := IDLE;
  undefine stall_edges;

  -- Take a high ack after the reset as the end of the lost transfer
  expect_fall := true;
  if FAULT = 2 then
    held.tag := NONE;
    held.write := false;
    held.data := 0;
  end;
end;

rule "hresetn rises"
  hclk_reset & hclk_reset_edges = HRESET_CYCLES
==>
begin
  hclk_reset := false;
  undefine hclk_reset_edges;
end;

-- Stop the resets for good, after which a transfer must still complete
rule "resets stop"
  !quiet
==>
begin
  quiet := true;
  completed := false;
end;

liveness "a transfer completes after the resets stop"
  quiet & completed;
