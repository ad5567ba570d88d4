-- Host write ordering, message model

const
  PORTS: 2;
  SLOTS: 3;
  LINES: 3;
  FRAME_LINES: 2;
  OUTSTANDING: 2;
  WIDE_FRAMES: 3;

  -- Answer rewrites with OKAY only. A failed rewrite leaves its slot posted
  -- but never done, and no host that reads in order gets past it.
  REWRITE_ERRORS: false;

type
  Port: scalarset(PORTS);
  Slot: 0..SLOTS-1;
  Line: 0..LINES-1;
  LineCount: 0..FRAME_LINES;
  BusIndex: 0..OUTSTANDING-1;
  BusCount: 0..OUTSTANDING;
  Pending: 0..FRAME_LINES+1;
  Kind: enum { BURST, POST, REWRITE };
  Request: enum { IDLE, BURST_REQUEST, POST_REQUEST };

  -- frame in the drain, from its SOF until it is drained and posted
  DrainFrame: record
    valid: boolean;
    lines: LineCount;
    ended: boolean;
    allocated: boolean;
    slot: Slot;
    phase: boolean;
    offset: Line;
    sent: LineCount;
    posted: boolean;
    waiting: Pending;
    host_error: boolean;
  end;

  -- frame whose rewrite waits in the port's holding slot
  HeldFrame: record
    valid: boolean;
    slot: Slot;
    phase: boolean;
    offset: Line;
    length: LineCount;
    waiting: Pending;
    host_error: boolean;
  end;

  PortState: record
    enabled: boolean;
    frames_left: 0..WIDE_FRAMES;
    drain: DrainFrame;
    held: HeldFrame;
    request: Request;
    write_line: Line;
    write_slot: Slot;
    write_phase: boolean;
    data_read: Line;
    record_read: Slot;
  end;

  -- one AXI write: a data burst of one line, a post or a rewrite
  Write: record
    kind: Kind;
    port: Port;
    slot: Slot;
    line: Line;
    done: boolean;
    phase: boolean;
    length: LineCount;
    host_error: boolean;
    offset: Line;
    landed: boolean;
  end;

  HostRecord: record
    done: boolean;
    phase: boolean;
    length: LineCount;
    host_error: boolean;
    offset: Line;
    fresh: boolean;
  end;

  HostLine: record
    fresh: boolean;
    slot: Slot;
  end;

  HostPort: record
    record_read: Slot;
    phase: boolean;
    data_read: Line;
    update: boolean;
  end;

  -- what the checks know of the frame that holds a slot
  SlotTruth: record
    held: boolean;
    issued: LineCount;
    posted: boolean;
    outstanding: Pending;
    length: LineCount;
    host_error: boolean;
  end;

var
  ports: array[Port] of PortState;
  bus: array[BusIndex] of Write;
  in_flight: BusCount;
  host_records: array[Port] of array[Slot] of HostRecord;
  host_lines: array[Port] of array[Line] of HostLine;
  host: array[Port] of HostPort;
  committed: boolean;
  target: Port;
  truth: array[Port] of array[Slot] of SlotTruth;
  line_held: array[Port] of array[Line] of boolean;
  line_owner: array[Port] of array[Line] of Slot;
  deep: boolean;
  reset_seen: boolean;

-- ring arithmetic

function NextLine(l: Line): Line;
begin
  return (l + 1) % LINES;
end;

function LinesUsed(p: Port): 0..LINES-1;
begin
  return (ports[p].write_line + LINES - ports[p].data_read) % LINES;
end;

function DataRoom(p: Port): boolean;
begin
  return LinesUsed(p) < LINES - 1;
end;

function SlotRoom(p: Port): boolean;
begin
  return (ports[p].write_slot + 1) % SLOTS != ports[p].record_read;
end;

-- merge and fabric

procedure Issue(var w: Write);
begin
  alias t: truth[w.port][w.slot] do
    assert t.held "write for a slot that no frame holds";
    switch w.kind
    case BURST:
      t.issued := t.issued + 1;
      t.outstanding := t.outstanding + 1;
    case POST:
      assert t.issued >= 1 "post issued before the first data burst";
      assert !t.posted "second post of one frame";
      t.posted := true;
      t.outstanding := t.outstanding + 1;
    case REWRITE:
      assert t.posted "rewrite of a record that was never posted";
      assert t.issued = t.length "rewrite issued before the last data burst";
      assert t.outstanding = 0 "rewrite issued before the B responses of its frame";
      undefine t.issued;
      undefine t.posted;
      undefine t.outstanding;
    end;
  end;

  w.landed := false;
  bus[in_flight] := w;
  in_flight := in_flight + 1;
end;

procedure Land(k: BusIndex);
begin
  alias w: bus[k] do
    w.landed := true;
    if w.kind = BURST then
      assert line_held[w.port][w.line] & line_owner[w.port][w.line] = w.slot
        "data burst lands on a line that its frame does not hold";
      host_lines[w.port][w.line].fresh := true;
      host_lines[w.port][w.line].slot := w.slot;
    else
      assert truth[w.port][w.slot].held "record written to a slot that its frame does not hold";
      alias m: host_records[w.port][w.slot] do
        m.done := w.done;
        m.phase := w.phase;
        m.length := w.length;
        m.host_error := w.host_error;
        m.offset := w.offset;
        m.fresh := true;
      end;
    end;
  end;
end;

procedure ResetCore();
begin
  for p: Port do
    undefine ports[p].drain;
    ports[p].drain.valid := false;
    undefine ports[p].held;
    ports[p].held.valid := false;
    ports[p].request := IDLE;
    ports[p].write_line := 0;
    ports[p].write_slot := 0;
    ports[p].write_phase := true;
    ports[p].data_read := 0;
    ports[p].record_read := 0;

    host[p].record_read := 0;
    host[p].phase := true;
    host[p].data_read := 0;
    host[p].update := false;

    for s: Slot do
      undefine truth[p][s];
      truth[p][s].held := false;
      host_records[p][s].fresh := false;
    end;
    for l: Line do
      line_held[p][l] := false;
      undefine line_owner[p][l];
      host_lines[p][l].fresh := false;
      undefine host_lines[p][l].slot;
    end;
  end;
  undefine bus;
  in_flight := 0;
  committed := false;
  undefine target;
end;

-- The host zeroes every record slot before it enables a port, at power-up
-- and again after each core reset. Records of the old first lap would
-- otherwise read as done in the new one.
procedure ClearRecords();
begin
  for p: Port do
    for s: Slot do
      undefine host_records[p][s];
      host_records[p][s].done := false;
      host_records[p][s].phase := false;
      host_records[p][s].fresh := false;
    end;
  end;
end;

-- Run both cases in one pass. Two ports of three frames each, with clean
-- responses, meet at the bus and at the host. One port alone runs without
-- end, with write errors and a core reset, which two ports cannot afford
-- within the run time.
startstate "two ports"
begin
  ResetCore();
  ClearRecords();
  for p: Port do
    ports[p].enabled := true;
    ports[p].frames_left := WIDE_FRAMES;
  end;
  deep := false;
  reset_seen := false;
end;

startstate "one port with errors and reset"
var first: boolean;
begin
  ResetCore();
  ClearRecords();
  first := true;
  for p: Port do
    ports[p].enabled := first;
    undefine ports[p].frames_left;
    first := false;
  end;
  deep := true;
  reset_seen := false;
end;

ruleset p: Port do

  -- MAC side

  ruleset length: 1..FRAME_LINES do
    rule "frame starts"
      ports[p].enabled & !ports[p].drain.valid & (deep | ports[p].frames_left > 0)
    ==>
    begin
      if !deep then
        ports[p].frames_left := ports[p].frames_left - 1;
      end;
      alias f: ports[p].drain do
        f.valid := true;
        f.lines := length;
        f.ended := false;
        f.allocated := false;
        f.sent := 0;
        f.posted := false;
        f.waiting := 0;
        f.host_error := false;
      end;
    end;
  end;

  rule "frame ends"
    ports[p].drain.valid & !ports[p].drain.ended
  ==>
  begin
    ports[p].drain.ended := true;
  end;

  -- drain

  rule "first burst takes a record slot"
    ports[p].drain.valid
    & !ports[p].drain.allocated
    & ports[p].request = IDLE
    & DataRoom(p)
    & SlotRoom(p)
  ==>
  begin
    alias f: ports[p].drain; t: truth[p][ports[p].write_slot] do
      assert !t.held "record slot taken before the host released it";
      f.allocated := true;
      f.slot := ports[p].write_slot;
      f.phase := ports[p].write_phase;
      f.offset := ports[p].write_line;

      t.held := true;
      t.issued := 0;
      t.posted := false;
      t.outstanding := 0;
      t.host_error := false;
    end;

    if ports[p].write_slot = SLOTS - 1 then
      ports[p].write_slot := 0;
      ports[p].write_phase := !ports[p].write_phase;
    else
      ports[p].write_slot := ports[p].write_slot + 1;
    end;
  end;

  rule "frame finds no record slot"
    ports[p].drain.valid
    & !ports[p].drain.allocated
    & ports[p].request = IDLE
    & DataRoom(p)
    & !SlotRoom(p)
  ==>
  begin
    undefine ports[p].drain;
    ports[p].drain.valid := false;
  end;

  -- Raise a data burst for the next line. The first burst goes before the
  -- post and every later one after it.
  rule "data burst request"
    ports[p].drain.valid
    & ports[p].drain.allocated
    & ports[p].request = IDLE
    & ports[p].drain.sent < ports[p].drain.lines
    & (ports[p].drain.sent = 0 | ports[p].drain.posted)
    & DataRoom(p)
  ==>
  var l: Line;
  begin
    alias f: ports[p].drain do
      l := ports[p].write_line;
      assert !line_held[p][l] "data line written before the host released it";
      line_held[p][l] := true;
      line_owner[p][l] := f.slot;
      ports[p].write_line := NextLine(l);
      f.sent := f.sent + 1;
      f.waiting := f.waiting + 1;
    end;
    ports[p].request := BURST_REQUEST;
  end;

  rule "post request"
    ports[p].drain.valid
    & ports[p].drain.allocated
    & ports[p].request = IDLE
    & ports[p].drain.sent >= 1
    & !ports[p].drain.posted
  ==>
  begin
    ports[p].drain.posted := true;
    ports[p].drain.waiting := ports[p].drain.waiting + 1;
    ports[p].request := POST_REQUEST;
  end;

  -- The record is rewritten at the later of the frame's end and its post.
  -- It waits in the holding slot until the B responses are back.
  rule "rewrite enters the holding slot"
    ports[p].drain.valid
    & ports[p].drain.ended
    & ports[p].drain.posted
    & ports[p].drain.sent = ports[p].drain.lines
    & ports[p].request = IDLE
    & !ports[p].held.valid
  ==>
  begin
    alias f: ports[p].drain; h: ports[p].held do
      h.valid := true;
      h.slot := f.slot;
      h.phase := f.phase;
      h.offset := f.offset;
      h.length := f.lines;
      h.waiting := f.waiting;
      h.host_error := f.host_error;
      truth[p][f.slot].length := f.lines;
    end;
    undefine ports[p].drain;
    ports[p].drain.valid := false;
  end;

  -- merge

  rule "merge takes a request"
    ports[p].request != IDLE & in_flight < OUTSTANDING
  ==>
  var w: Write;
  begin
    undefine w;
    w.port := p;
    alias f: ports[p].drain do
      if ports[p].request = BURST_REQUEST then
        w.kind := BURST;
        w.slot := f.slot;
        w.line := (f.offset + f.sent - 1) % LINES;
      else
        w.kind := POST;
        w.slot := f.slot;
        w.phase := f.phase;
        w.offset := f.offset;
        w.done := false;
        w.length := 0;
        w.host_error := false;
      end;
    end;
    ports[p].request := IDLE;
    Issue(w);
  end;

  rule "merge takes a rewrite"
    ports[p].held.valid & ports[p].held.waiting = 0 & in_flight < OUTSTANDING
  ==>
  var w: Write;
  begin
    undefine w;
    alias h: ports[p].held do
      w.kind := REWRITE;
      w.port := p;
      w.slot := h.slot;
      w.done := true;
      w.phase := h.phase;
      w.length := h.length;
      w.host_error := h.host_error;
      w.offset := h.offset;
    end;
    undefine ports[p].held;
    ports[p].held.valid := false;
    Issue(w);
  end;

  -- host

  rule "host waits on a posted record"
    !committed
    & host_records[p][host[p].record_read].phase = host[p].phase
  ==>
  begin
    committed := true;
    target := p;
  end;

  rule "port sees the read pointers"
    host[p].update
  ==>
  begin
    assert (host[p].data_read + LINES - ports[p].data_read) % LINES <= LinesUsed(p)
      "DATA_READ passes the port's write offset";
    ports[p].data_read := host[p].data_read;
    ports[p].record_read := host[p].record_read;
    host[p].update := false;
  end;

end;

-- Let writes land in any order before their B responses. Two ports with
-- clean responses land each write with its response instead.
ruleset k: BusIndex do
  rule "write lands"
    deep & k < in_flight & !bus[k].landed
  ==>
  begin
    Land(k);
  end;
end;

procedure Respond(failed: boolean);
var w: Write;
begin
  w := bus[0];
  for k: BusIndex do
    if k + 1 < in_flight then
      bus[k] := bus[k + 1];
    end;
  end;
  in_flight := in_flight - 1;
  undefine bus[in_flight];

  if w.kind != REWRITE then
    alias t: truth[w.port][w.slot] do
      t.outstanding := t.outstanding - 1;
      t.host_error := t.host_error | failed;
    end;

    alias f: ports[w.port].drain; h: ports[w.port].held do
      if f.valid & f.allocated & f.slot = w.slot then
        assert f.waiting > 0 "B response that the frame does not expect";
        f.waiting := f.waiting - 1;
        f.host_error := f.host_error | failed;
      elsif h.valid & h.slot = w.slot then
        assert h.waiting > 0 "B response that the frame does not expect";
        h.waiting := h.waiting - 1;
        h.host_error := h.host_error | failed;
      else
        error "B response for a frame that has left the port";
      end;
    end;
  end;
end;

rule "B response OKAY"
  in_flight > 0 & (bus[0].landed | !deep)
==>
begin
  if !bus[0].landed then
    Land(0);
  end;
  Respond(false);
end;

-- A write answered with SLVERR or DECERR is taken to leave memory as it was.
rule "B response error"
  deep & in_flight > 0 & !bus[0].landed
  & (bus[0].kind != REWRITE | REWRITE_ERRORS)
==>
begin
  Respond(true);
end;

rule "host takes a done record"
  committed
  & host_records[target][host[target].record_read].done
  & host_records[target][host[target].record_read].phase = host[target].phase
==>
var s: Slot;
    l: Line;
begin
  s := host[target].record_read;
  alias m: host_records[target][s]; t: truth[target][s]; h: host[target] do
    assert m.fresh "done record left from an earlier lap";
    assert t.held "done record in a slot that no frame holds";
    assert m.length = t.length "done record with a stale length";
    assert m.host_error = t.host_error "host_error differs from the B responses";
    assert m.offset = h.data_read "record offset is not the host's data read offset";

    l := m.offset;
    for k: LineCount do
      if k < m.length then
        assert m.host_error | (host_lines[target][l].fresh & host_lines[target][l].slot = s)
          "done record with missing data";
        line_held[target][l] := false;
        undefine line_owner[target][l];
        host_lines[target][l].fresh := false;
        undefine host_lines[target][l].slot;
        l := NextLine(l);
      end;
    end;

    undefine t;
    t.held := false;
    m.fresh := false;
    undefine m.length;
    undefine m.host_error;
    undefine m.offset;

    h.data_read := l;
    if s = SLOTS - 1 then
      h.record_read := 0;
      h.phase := !h.phase;
    else
      h.record_read := s + 1;
    end;
    h.update := true;
  end;
  committed := false;
  undefine target;
end;

-- Core reset clears the block, and the fabric with it, so every write in
-- flight is lost. Host memory keeps its contents. Allow one reset, because a
-- reset from every state would make the liveness check below trivial.
rule "core reset"
  deep & !reset_seen
==>
begin
  ResetCore();
  ClearRecords();
  reset_seen := true;
end;

liveness "every frame completes and the host moves on"
  !committed
  & in_flight = 0
  & forall p: Port do
      !ports[p].drain.valid & !ports[p].held.valid & ports[p].request = IDLE
    end;
