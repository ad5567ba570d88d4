-- Host merge pipeline, cycle model

const
  PORTS: 2;
  BUFFER: 6;
  MAX_BURST: 2;
  BEAT_LATENCY: 5;
  OUTSTANDING: 4;
  FRAMES: 2;
  STREAMS: 3 * FRAMES;

type
  Port: 0..PORTS-1;
  PortMask: 0..3;
  BufferIndex: 0..BUFFER-1;
  BufferCount: 0..BUFFER;
  BeatCount: 0..MAX_BURST;
  BurstLength: 1..MAX_BURST;
  BeatIndex: 0..MAX_BURST-1;
  Stage: 0..BEAT_LATENCY-2;
  Sequence: 0..STREAMS-1;
  SequenceCount: 0..STREAMS;
  Frame: 0..FRAMES-1;
  FrameCount: 0..FRAMES;
  MainIndex: 0..2*FRAMES-1;
  MainCount: 0..2*FRAMES;
  RouteIndex: 0..OUTSTANDING-1;
  RouteCount: 0..OUTSTANDING;
  Settle: 0..3;
  Kind: enum { BURST, POST, REWRITE };
  Channel: enum { NO_GRANT, MAIN_GRANT, REWRITE_GRANT };
  Answer: enum { NO_BEAT, VALID_BEAT, INVALID_BEAT };
  Reply: enum { NO_REPLY, OKAY_REPLY, ERROR_REPLY };
  Pipe: array[Stage] of boolean;

  -- what a beat carries, as far as the checks need it
  Beat: record
    port: Port;
    sequence: Sequence;
    index: BeatIndex;
  end;

  -- a request and its number among the port's requests of that channel
  Request: record
    valid: boolean;
    kind: Kind;
    length: BurstLength;
    frame: Frame;
    number: MainIndex;
  end;

  Grant: record
    channel: Channel;
    number: MainIndex;
  end;

  Response: record
    valid: boolean;
    failed: boolean;
    sequence: Sequence;
  end;

  BeatSignal: record
    answer: Answer;
    beat: Beat;
  end;

  -- partition side of the merge handshake
  PortState: record
    lengths: array[Frame] of BurstLength;
    started: boolean;
    request: Request;
    main_raised: MainCount;
    main_granted: MainCount;
    rewrite: Request;
    rewrites_raised: FrameCount;
    grant_seen: Grant;
    stream_valid: boolean;
    stream_kind: Kind;
    stream_length: BurstLength;
    stream_sequence: Sequence;
    answered: BeatCount;
    pipe: Pipe;
    beat: BeatSignal;
    grants: SequenceCount;
    response_seen: Response;
    responses: SequenceCount;
    post_sequence: array[Frame] of Sequence;
  end;

  -- merge tables
  Stream: record
    valid: boolean;
    length: BurstLength;
    base: BufferIndex;
    received: BeatCount;
    tokens: BeatCount;
  end;

  Armed: record
    valid: boolean;
    grant: Grant;
    length: BurstLength;
    base: BufferIndex;
  end;

  Descriptor: record
    port: Port;
    kind: Kind;
    frame: Frame;
    sequence: Sequence;
    length: BurstLength;
    complete: boolean;
    loaded: boolean;
    sent: boolean;
  end;

  Entry: record
    full: boolean;
    beat: Beat;
  end;

  Held: record
    valid: boolean;
    slot: BufferIndex;
    beat: Beat;
    last: boolean;
  end;

  Address: record
    valid: boolean;
    port: Port;
    kind: Kind;
    frame: Frame;
    sequence: Sequence;
    length: BurstLength;
  end;

  WriteData: record
    valid: boolean;
    beat: Beat;
    last: boolean;
  end;

  -- slave side, for the checks
  Burst: record
    port: Port;
    kind: Kind;
    frame: Frame;
    sequence: Sequence;
    length: BurstLength;
    beats: BeatCount;
  end;

  System: record
    ports: array[Port] of PortState;

    request_band: array[Port] of Request;
    rewrite_band: array[Port] of Request;
    grant_band: array[Port] of Grant;
    token_band: array[Port] of boolean;
    beat_band: array[Port] of BeatSignal;
    response_band: array[Port] of Response;

    streams: array[Port] of Stream;
    armed: array[Port] of Armed;
    settle: array[Port] of Settle;
    last_rewrite: array[Port] of boolean;
    last_grant: Port;
    passed_over: array[Port] of boolean;
    granted: array[Port] of SequenceCount;
    descriptors: array[BufferIndex] of Descriptor;
    descriptor_count: BufferCount;
    buffer: array[BufferIndex] of Entry;
    held: Held;
    reserve_pointer: BufferIndex;
    read_pointer: BufferIndex;
    used: BufferCount;
    beats_read: BeatCount;
    routes: array[RouteIndex] of Port;
    route_count: RouteCount;
    address: Address;
    data: WriteData;

    bursts: array[RouteIndex] of Burst;
    burst_count: RouteCount;
    issued: array[Port] of SequenceCount;
  end;

var
  now: System;

function Bit(mask: PortMask; p: Port): boolean;
begin
  return ((mask >> p) & 1) = 1;
end;

-- Port 0 carries two frames, so that its rewrite meets its next burst.
-- Port 1 carries one.
function FramesOf(p: Port): FrameCount;
begin
  if p = 0 then
    return FRAMES;
  else
    return 1;
  end;
end;

function NextIndex(i: BufferIndex; n: BufferCount): BufferIndex;
begin
  return (i + n) % BUFFER;
end;

function Bank(i: BufferIndex): 0..1;
begin
  return i % 2;
end;

function Tokens(pipe: Pipe): 0..BEAT_LATENCY;
var n: 0..BEAT_LATENCY;
begin
  n := 0;
  for k: Stage do
    if pipe[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- choices that matter in this cycle

function RewriteDue(p: Port): boolean;
begin
  alias q: now.ports[p] do
    return q.rewrites_raised < FramesOf(p)
         & q.main_granted >= 2 * q.rewrites_raised + 2
         & q.responses > q.post_sequence[q.rewrites_raised];
  end;
end;

function CanStart(p: Port): boolean;
begin
  return !now.ports[p].started & !now.ports[p].request.valid;
end;

function CanStall(p: Port): boolean;
begin
  alias q: now.ports[p] do
    return q.pipe[BEAT_LATENCY - 2] & q.stream_kind = BURST;
  end;
end;

function BurstDone(): boolean;
begin
  return now.burst_count > 0 & now.bursts[0].beats = now.bursts[0].length;
end;

function BothBusy(): boolean;
begin
  return forall p: Port do
           now.streams[p].valid | now.armed[p].valid
         end;
end;

procedure ClearSystem();
begin
  undefine now;
  for p: Port do
    alias q: now.ports[p] do
      q.started := false;
      q.request.valid := false;
      q.main_raised := 0;
      q.main_granted := 0;
      q.rewrite.valid := false;
      q.rewrites_raised := 0;
      q.grant_seen.channel := NO_GRANT;
      q.stream_valid := false;
      q.answered := 0;
      for k: Stage do
        q.pipe[k] := false;
      end;
      q.beat.answer := NO_BEAT;
      q.grants := 0;
      q.response_seen.valid := false;
      q.responses := 0;
    end;
    now.request_band[p].valid := false;
    now.rewrite_band[p].valid := false;
    now.grant_band[p].channel := NO_GRANT;
    now.token_band[p] := false;
    now.beat_band[p].answer := NO_BEAT;
    now.response_band[p].valid := false;
    now.streams[p].valid := false;
    now.armed[p].valid := false;
    now.settle[p] := 0;
    now.last_rewrite[p] := false;
    now.passed_over[p] := false;
    now.granted[p] := 0;
    now.issued[p] := 0;
  end;
  now.last_grant := PORTS - 1;
  now.descriptor_count := 0;
  for i: BufferIndex do
    now.buffer[i].full := false;
  end;
  now.held.valid := false;
  now.reserve_pointer := 0;
  now.read_pointer := 0;
  now.used := 0;
  now.beats_read := 0;
  now.route_count := 0;
  now.address.valid := false;
  now.data.valid := false;
  now.burst_count := 0;
end;

procedure PopDescriptor();
begin
  for i: BufferIndex do
    if i + 1 < now.descriptor_count then
      now.descriptors[i] := now.descriptors[i + 1];
    end;
  end;
  now.descriptor_count := now.descriptor_count - 1;
  undefine now.descriptors[now.descriptor_count];
end;

-- bus and slave

procedure AddressHandshake(old: System);
var k: RouteIndex;
begin
  alias a: old.address do
    if a.kind = REWRITE then
      for i: RouteIndex do
        if i < now.burst_count then
          assert !(now.bursts[i].port = a.port & now.bursts[i].frame = a.frame)
            "rewrite issued before the B responses of its frame";
        end;
      end;
    end;

    assert a.sequence = now.issued[a.port] "bursts of one port issued out of grant order";
    now.issued[a.port] := now.issued[a.port] + 1;

    assert now.route_count < OUTSTANDING "B routing queue overflows";
    now.routes[now.route_count] := a.port;
    now.route_count := now.route_count + 1;

    k := now.burst_count;
    now.bursts[k].port := a.port;
    now.bursts[k].kind := a.kind;
    now.bursts[k].frame := a.frame;
    now.bursts[k].sequence := a.sequence;
    now.bursts[k].length := a.length;
    now.bursts[k].beats := 0;
    now.burst_count := k + 1;
  end;

  for i: BufferIndex do
    if i < now.descriptor_count then
      if now.descriptors[i].loaded & !now.descriptors[i].sent then
        now.descriptors[i].sent := true;
        return;
      end;
    end;
  end;
  error "address handshake without a loaded descriptor";
end;

procedure DataHandshake(old: System);
var found: boolean;
begin
  found := false;
  for i: RouteIndex do
    if !found & i < now.burst_count then
      alias b: now.bursts[i] do
        if b.beats < b.length then
          found := true;
          assert old.data.beat.port = b.port & old.data.beat.sequence = b.sequence
            "W beat of another burst";
          assert old.data.beat.index = b.beats "W beat out of order";
          assert old.data.last = (b.beats + 1 = b.length) "WLAST on the wrong beat";
          b.beats := b.beats + 1;
        end;
      end;
    end;
  end;
  assert found "W beat before its burst's address";
end;

procedure Respond(failed: boolean);
var p: Port;
begin
  p := now.routes[0];
  assert p = now.bursts[0].port "B routing queue out of step with the bus";
  now.response_band[p].valid := true;
  now.response_band[p].failed := failed;
  now.response_band[p].sequence := now.bursts[0].sequence;

  for i: RouteIndex do
    if i + 1 < now.route_count then
      now.routes[i] := now.routes[i + 1];
      now.bursts[i] := now.bursts[i + 1];
    end;
  end;
  now.route_count := now.route_count - 1;
  undefine now.routes[now.route_count];
  now.burst_count := now.burst_count - 1;
  undefine now.bursts[now.burst_count];
end;

-- merge

procedure WriteEntry(i: BufferIndex; b: Beat);
begin
  assert !now.buffer[i].full "beat overwrites a beat not yet sent";
  now.buffer[i].full := true;
  now.buffer[i].beat := b;
end;

-- Write a beat, and mark its burst complete once its last beat is in.
procedure WriteBeat(i: BufferIndex; b: Beat; last: boolean);
begin
  WriteEntry(i, b);
  if last then
    for d: BufferIndex do
      if d < now.descriptor_count then
        if now.descriptors[d].port = b.port & now.descriptors[d].sequence = b.sequence then
          now.descriptors[d].complete := true;
        end;
      end;
    end;
  end;
end;

-- Take the beats that reach the merge. A port's stream ends with its last
-- beat's arrival, and its burst is complete once that beat is written.
procedure ReceiveBeats(old: System; var arrived: boolean; var slot: BufferIndex;
                       var beat: Beat; var last: boolean; var ended: PortMask);
begin
  arrived := false;
  slot := 0;
  undefine beat;
  last := false;
  ended := 0;
  for p: Port do
    alias s: now.streams[p]; b: old.beat_band[p] do
      if b.answer != NO_BEAT then
        assert s.valid & s.tokens > 0 "beat from a port with no token out";
        s.tokens := s.tokens - 1;
        if b.answer = VALID_BEAT then
          assert !arrived "two beats reach the burst buffer in one cycle";
          assert b.beat.index = s.received "beat out of order";
          arrived := true;
          slot := NextIndex(s.base, s.received);
          beat := b.beat;
          s.received := s.received + 1;
          if s.received = s.length then
            last := true;
            ended := (1 << p) | ended;
            undefine s;
            s.valid := false;
          end;
        end;
      end;
    end;
  end;
end;

-- Share the two banks for one cycle: a held beat first, then a read, then
-- an arriving beat, which waits in the holding register when its bank is
-- taken.
procedure UseBanks(old: System; free: boolean; arrived: boolean; slot: BufferIndex;
                   beat: Beat; last: boolean);
var taken: 0..3;
begin
  taken := 0;
  undefine now.held;
  now.held.valid := false;
  if old.held.valid then
    WriteBeat(old.held.slot, old.held.beat, old.held.last);
    taken := (1 << Bank(old.held.slot)) | taken;
  end;

  if free & now.descriptor_count > 0 & now.descriptors[0].sent
     & ((taken >> Bank(now.read_pointer)) & 1) = 0 then
    alias e: now.buffer[now.read_pointer]; d: now.descriptors[0] do
      assert ((taken >> Bank(now.read_pointer)) & 1) = 0 "one bank used twice in a cycle";
      assert e.full "read of a buffer beat not yet written";
      now.data.valid := true;
      now.data.beat := e.beat;
      now.data.last := now.beats_read + 1 = d.length;
      undefine e;
      e.full := false;
    end;
    taken := (1 << Bank(now.read_pointer)) | taken;
    now.read_pointer := NextIndex(now.read_pointer, 1);
    now.used := now.used - 1;
    now.beats_read := now.beats_read + 1;
    if now.beats_read = now.descriptors[0].length then
      now.beats_read := 0;
      PopDescriptor();
    end;
  end;

  if arrived then
    if ((taken >> Bank(slot)) & 1) = 1 then
      now.held.valid := true;
      now.held.slot := slot;
      now.held.beat := beat;
      now.held.last := last;
    else
      WriteBeat(slot, beat, last);
    end;
  end;
end;

-- Load the next burst into the AW register once all its beats are written.
procedure LoadAddress(free: boolean);
begin
  if !free then
    return;
  end;
  for i: BufferIndex do
    if i < now.descriptor_count then
      alias d: now.descriptors[i] do
        if !d.loaded then
          if d.complete then
            d.loaded := true;
            now.address.valid := true;
            now.address.port := d.port;
            now.address.kind := d.kind;
            now.address.frame := d.frame;
            now.address.sequence := d.sequence;
            now.address.length := d.length;
          end;
          return;
        end;
      end;
    end;
  end;
end;

-- Start the armed stream of a port whose stream ended in this cycle. The
-- band has sent its grant with the last beat, or the merge sends it now
-- when the arming came too late for that.
procedure SwitchArmed(old: System; ended: PortMask; var tokenable: PortMask);
begin
  tokenable := 0;
  for p: Port do
    if now.streams[p].valid then
      tokenable := (1 << p) | tokenable;
    end;
    if Bit(ended, p) & old.armed[p].valid then
      alias s: now.streams[p]; a: now.armed[p] do
        s.valid := true;
        s.length := a.length;
        s.base := a.base;
        s.received := 0;
        s.tokens := 0;
        if old.grant_band[p].channel != NO_GRANT then
          assert old.grant_band[p] = a.grant "band sent another grant";
          now.settle[p] := 2;
          tokenable := (1 << p) | tokenable;
        else
          now.grant_band[p] := a.grant;
          now.settle[p] := 3;
        end;
        undefine a;
        a.valid := false;
      end;
    end;
  end;
end;

-- Send at most one token a cycle, to a stream with beats that have no token
-- out. The choice between two such streams is left open.
procedure SendToken(tokenable: PortMask; prefer: Port);
var wants: PortMask;
    p: Port;
begin
  wants := 0;
  for q: Port do
    alias s: now.streams[q] do
      if Bit(tokenable, q) & s.valid then
        if s.tokens + s.received < s.length then
          wants := (1 << q) | wants;
        end;
      end;
    end;
  end;
  if wants = 0 then
    return;
  end;
  if Bit(wants, prefer) then
    p := prefer;
  else
    p := 1 - prefer;
  end;
  now.token_band[p] := true;
  now.streams[p].tokens := now.streams[p].tokens + 1;
end;

function Waiting(): 0..BUFFER+OUTSTANDING;
var n: 0..BUFFER+OUTSTANDING;
begin
  n := now.route_count;
  for i: BufferIndex do
    if i < now.descriptor_count then
      if !now.descriptors[i].sent then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function Open(old: System; p: Port): boolean;
begin
  return (old.request_band[p].valid | old.rewrite_band[p].valid)
       & old.settle[p] = 0 & !old.armed[p].valid;
end;

-- Reserve one stream a cycle, round-robin over the ports, alternating
-- between a port's two channels when both wait. The winner waits for room,
-- and no other port is served past it. A free port is granted at once, and
-- a streaming port gets its next grant armed.
procedure Reserve(old: System);
var p: Port;
    r: Request;
    g: Grant;
    rewrite: boolean;
begin
  for step: 1..PORTS do
    p := (old.last_grant + step) % PORTS;
    if Open(old, p) then
      rewrite := old.rewrite_band[p].valid
               & (!old.request_band[p].valid | !old.last_rewrite[p]);
      if rewrite then
        r := old.rewrite_band[p];
        g.channel := REWRITE_GRANT;
      else
        r := old.request_band[p];
        g.channel := MAIN_GRANT;
      end;
      g.number := r.number;
      if now.used + r.length > BUFFER | Waiting() >= OUTSTANDING then
        return;
      end;

      alias d: now.descriptors[now.descriptor_count] do
        d.port := p;
        d.kind := r.kind;
        d.frame := r.frame;
        d.sequence := now.granted[p];
        d.length := r.length;
        d.complete := false;
        d.loaded := false;
        d.sent := false;
      end;
      now.descriptor_count := now.descriptor_count + 1;
      now.granted[p] := now.granted[p] + 1;

      if now.streams[p].valid then
        alias a: now.armed[p] do
          a.valid := true;
          a.grant := g;
          a.length := r.length;
          a.base := now.reserve_pointer;
        end;
      else
        alias s: now.streams[p] do
          s.valid := true;
          s.length := r.length;
          s.base := now.reserve_pointer;
          s.received := 0;
          s.tokens := 0;
        end;
        now.grant_band[p] := g;
        now.settle[p] := 3;
      end;

      now.reserve_pointer := NextIndex(now.reserve_pointer, r.length);
      now.used := now.used + r.length;
      now.last_rewrite[p] := rewrite;
      now.last_grant := p;

      for q: Port do
        if q != p & Open(old, q) then
          assert !now.passed_over[q] "request passed over twice";
          now.passed_over[q] := true;
        end;
      end;
      now.passed_over[p] := false;
      return;
    end;
  end;
end;

-- The band sends an armed grant with the last beat of the current stream,
-- which is at the port's pins when the merge has one beat to go and none in
-- the band, or two to go and one in the band.
procedure SendArmed(old: System);
var left: BeatCount;
begin
  for p: Port do
    alias s: old.streams[p] do
      if old.armed[p].valid & s.valid & old.ports[p].beat.answer = VALID_BEAT then
        left := s.length - s.received;
        if old.beat_band[p].answer = VALID_BEAT then
          left := left - 1;
        end;
        if left = 1 then
          now.grant_band[p] := old.armed[p].grant;
        end;
      end;
    end;
  end;
end;

-- partition

procedure RunPort(old: System; p: Port; start: boolean; stall: boolean);
var seen: Grant;
begin
  alias q: now.ports[p]; o: old.ports[p] do

    -- check a grant at the pins against the stream still leaving
    if old.grant_band[p].channel != NO_GRANT then
      assert !o.stream_valid & o.beat.answer != VALID_BEAT
        "grant reaches the port before the last beat of its stream has left";
    end;

    -- answer the token that has reached the beat register
    undefine q.beat;
    q.beat.answer := NO_BEAT;
    if o.pipe[BEAT_LATENCY - 2] then
      assert q.stream_valid "token answered with no stream";
      if stall then
        q.beat.answer := INVALID_BEAT;
      else
        q.beat.answer := VALID_BEAT;
        q.beat.beat.port := p;
        q.beat.beat.sequence := q.stream_sequence;
        q.beat.beat.index := q.answered;
        q.answered := q.answered + 1;
        if q.answered = q.stream_length then
          q.stream_valid := false;
          undefine q.stream_kind;
          undefine q.stream_length;
          undefine q.stream_sequence;
          q.answered := 0;
        end;
      end;
    end;
    for k: Stage do
      if k > 0 then
        q.pipe[k] := o.pipe[k - 1];
      end;
    end;

    -- take the grant seen at the input register
    seen := o.grant_seen;
    if seen.channel != NO_GRANT then
      assert !q.stream_valid "grant while the port's stream is still open";
      q.stream_valid := true;
      q.answered := 0;
      q.stream_sequence := q.grants;
      q.grants := q.grants + 1;
      if seen.channel = MAIN_GRANT then
        assert o.request.valid & seen.number = o.request.number
          "main grant that the port does not expect";
        q.stream_kind := o.request.kind;
        q.stream_length := o.request.length;
        if o.request.kind = POST then
          q.post_sequence[o.request.frame] := q.stream_sequence;
        end;
        q.main_granted := q.main_granted + 1;
        undefine q.request;
        q.request.valid := false;
      else
        assert o.rewrite.valid & seen.number = o.rewrite.number
          "rewrite grant that the port does not expect";
        q.stream_kind := REWRITE;
        q.stream_length := 1;
        undefine q.rewrite;
        q.rewrite.valid := false;
      end;
    end;
    q.grant_seen := old.grant_band[p];

    -- take a token seen at the pin
    q.pipe[0] := old.token_band[p];
    if old.token_band[p] then
      assert q.stream_valid "token with no stream granted";
      assert q.answered + Tokens(q.pipe) <= q.stream_length
        "more tokens than beats left in the stream";
    end;

    -- count write responses
    if o.response_seen.valid then
      assert q.responses < q.grants "B response that the port does not expect";
      assert o.response_seen.sequence = q.responses "B response for another grant";
      q.responses := q.responses + 1;
    end;
    q.response_seen := old.response_band[p];

    -- Present the next main request in the cycle after the grant is seen,
    -- with no low cycle between, or at the start when the port chooses.
    if start then
      q.started := true;
    end;
    if q.started & !q.request.valid & q.main_raised = q.main_granted
       & q.main_raised < 2 * FramesOf(p) then
      q.request.valid := true;
      q.request.frame := q.main_raised / 2;
      q.request.number := q.main_raised;
      if q.main_raised % 2 = 0 then
        q.request.kind := BURST;
        q.request.length := q.lengths[q.main_raised / 2];
      else
        q.request.kind := POST;
        q.request.length := 1;
      end;
      q.main_raised := q.main_raised + 1;
    end;

    -- The rewrite waits for the B responses of its frame's burst and post.
    if !q.rewrite.valid & q.rewrites_raised < FramesOf(p)
       & q.main_granted >= 2 * q.rewrites_raised + 2 then
      if q.responses > q.post_sequence[q.rewrites_raised] then
        q.rewrite.valid := true;
        q.rewrite.kind := REWRITE;
        q.rewrite.length := 1;
        q.rewrite.frame := q.rewrites_raised;
        q.rewrite.number := q.rewrites_raised;
        q.rewrites_raised := q.rewrites_raised + 1;
      end;
    end;
  end;
end;

-- Choose the burst lengths of every frame at reset.
ruleset first: BurstLength; second: BurstLength; other: BurstLength do
  startstate "reset"
  begin
    ClearSystem();
    now.ports[0].lengths[0] := first;
    now.ports[0].lengths[1] := second;
    now.ports[1].lengths[0] := other;
  end;
end;

function AllDone(): boolean;
begin
  return now.descriptor_count = 0
       & forall p: Port do
           now.ports[p].responses = 3 * FramesOf(p)
         end;
end;

function Willing(address_ready: boolean; data_ready: boolean; response: Reply;
                 start: PortMask; stall: PortMask): boolean;
begin
  return address_ready = now.address.valid
       & data_ready = now.data.valid
       & (response = OKAY_REPLY) = BurstDone()
       & stall = 0
       & forall p: Port do
           Bit(start, p) = CanStart(p)
         end;
end;

ruleset address_ready: boolean; data_ready: boolean; response: Reply;
        start: PortMask; stall: PortMask; prefer: Port do
  rule "cycle"
    (address_ready -> now.address.valid)
    & (data_ready -> now.data.valid)
    & (response != NO_REPLY -> BurstDone())
    & (prefer != 0 -> BothBusy())
    & forall p: Port do
        (Bit(start, p) -> CanStart(p))
        & (Bit(stall, p) -> CanStall(p))
      end
  ==>
  var old: System;
      arrived: boolean;
      slot: BufferIndex;
      beat: Beat;
      last: boolean;
      ended: PortMask;
      tokenable: PortMask;
      address_free: boolean;
      data_free: boolean;
      willing: boolean;
  begin
    willing := Willing(address_ready, data_ready, response, start, stall);
    old := now;

    -- band registers towards the ports hold one cycle
    for p: Port do
      undefine now.grant_band[p];
      now.grant_band[p].channel := NO_GRANT;
      now.token_band[p] := false;
      undefine now.response_band[p];
      now.response_band[p].valid := false;
      if now.settle[p] > 0 then
        now.settle[p] := now.settle[p] - 1;
      end;
    end;

    -- bus handshakes
    address_free := !old.address.valid;
    if address_ready then
      AddressHandshake(old);
      undefine now.address;
      now.address.valid := false;
      address_free := true;
    end;
    data_free := !old.data.valid;
    if data_ready then
      DataHandshake(old);
      undefine now.data;
      now.data.valid := false;
      data_free := true;
    end;
    if response != NO_REPLY then
      Respond(response = ERROR_REPLY);
    end;

    -- merge
    ReceiveBeats(old, arrived, slot, beat, last, ended);
    UseBanks(old, data_free, arrived, slot, beat, last);
    LoadAddress(address_free);
    SwitchArmed(old, ended, tokenable);
    SendToken(tokenable, prefer);
    Reserve(old);
    SendArmed(old);

    -- band registers towards the merge
    for p: Port do
      now.request_band[p] := old.ports[p].request;
      now.rewrite_band[p] := old.ports[p].rewrite;
      now.beat_band[p] := old.ports[p].beat;
    end;

    -- partitions
    for p: Port do
      RunPort(old, p, Bit(start, p), Bit(stall, p));
    end;

    -- hold AW and W until their handshakes
    assert !old.address.valid | address_ready | now.address = old.address
      "AW changes before its handshake";
    assert !old.data.valid | data_ready | now.data = old.data
      "W changes before its handshake";

    -- With a willing bus and willing ports every cycle must change something
    -- until the last response. A state that repeats here is a deadlock.
    if willing & now = old then
      assert AllDone() "merge stops with a willing bus and willing ports";
    end;
  end;
end;
