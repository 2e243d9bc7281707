const
  WINDOW: 2;             -- window entries per direction (8 in the design)
  HISTORY: 2;            -- history entries per direction (4 in the design)
  NUMBERS: 4;            -- frame counts wrap here (256 in the design)
  CREDIT_MAX: 1;         -- credit saturates here (255 in the design)
  DWORDS: 3;             -- dwords per packet (4 in the design)
  RESPONSES_MAX: 2;      -- responses per packet
  FRAME_STREAM: 0;       -- the stream that carries frame ends in this run
  EXPIRY_SETS: 4;        -- 2 ** WINDOW

  -- Keep the classes of the last two packets for the cover goals; used with a depth bound
  TRAIL: false;

  -- Implementation switch, true in the design
  MASK_WRITTEN: true;             -- an entry written in a cycle reads as not expired in the next

type
  Stream: 0..1;
  Number: 0..NUMBERS-1;
  Slot: 0..WINDOW-1;
  Age: 0..HISTORY-1;               -- 0 is the oldest history entry
  Dword: 0..DWORDS-1;
  Tag: scalarset(2);
  Credit: 0..CREDIT_MAX;
  Code: enum {NONE, ACK, NAK, RRDY, CONN, EOF};
  Kind: enum {NAKED, TIMED_OUT};
  Retry: 0..3;
  Small: 0..15;
  ExpirySet: 0..EXPIRY_SETS-1;

  Entry: record
    stored: boolean;
    tag: Tag;
  end;

  Past: record
    valid: boolean;
    tag: Tag;
    kind: Kind;
    number: Number;
  end;

  Direction: record
    f: Number;
    r: Number;
    window: array [Slot] of Entry;
    credit: Credit;
    history: array [Age] of Past;
  end;

  Lane: record
    outstanding: array [Stream] of Number;     -- kept beside f and r, as the design does
    aged_out: array [Stream] of array [Slot] of boolean;   -- registered expiry of each entry
    state: array [Stream] of Direction;
  end;

  Packet: record
    stream: Stream;
    code: array [Dword] of Code;
    aborted: boolean;
    tag: Tag;
    retransmit: boolean;
  end;

  Status: record
    valid: boolean;
    retry: Retry;
    overflow: boolean;
    underflow: boolean;
    sequence: Number;
  end;

  Class: enum {OTHER, FRAME_END, RESPONSE};

  Counts: record
    unexpected: Small;
    nak: Small;
    timeout: Small;
    overflow: Small;
    underflow: Small;
    unknown: Small;
    linked: Small;
    unacked: Small;
  end;

var
  spec: array [Stream] of Direction;
  spec_candidate: array [Stream] of boolean;     -- timeout found after the last packet
  spec_fresh: array [Stream] of array [Slot] of boolean;   -- stored by this cycle's packet
  design: Lane;
  trail: array [0..1] of Class;                -- [1] is the previous cycle

-- COMMON

function Outstanding(d: Direction): Number;
begin
  return (d.f - d.r + NUMBERS) % NUMBERS;
end;

procedure ClearCounts(var c: Counts);
begin
  c.unexpected := 0;
  c.nak := 0;
  c.timeout := 0;
  c.overflow := 0;
  c.underflow := 0;
  c.unknown := 0;
  c.linked := 0;
  c.unacked := 0;
end;

procedure ClearStatus(var s: Status);
begin
  s.valid := false;
  s.retry := 0;
  s.overflow := false;
  s.underflow := false;
  s.sequence := 0;
end;

procedure ClearEntry(var e: Entry);
begin
  e.stored := false;
  undefine e.tag;
end;

procedure ClearPast(var p: Past);
begin
  p.valid := false;
  undefine p.tag;
  undefine p.kind;
  undefine p.number;
end;

procedure ClearDirection(var d: Direction);
begin
  d.f := 0;
  d.r := 0;
  for s: Slot do ClearEntry(d.window[s]); end;
  d.credit := 0;
  for a: Age do ClearPast(d.history[a]); end;
end;

-- REFERENCE, ONE DWORD AT A TIME

procedure SpecInsert(var d: Direction; tag: Tag; kind: Kind; number: Number);
begin
  for a := 0 to HISTORY - 2 do
    d.history[a] := d.history[a + 1];
  end;
  d.history[HISTORY - 1].valid := true;
  d.history[HISTORY - 1].tag := tag;
  d.history[HISTORY - 1].kind := kind;
  d.history[HISTORY - 1].number := number;
end;

-- The entries older than the removed one move up, so valid entries stay together at the newest end.
procedure SpecRemove(var d: Direction; index: Age);
begin
  for a := HISTORY - 1 to 1 by -1 do
    if a <= index then d.history[a] := d.history[a - 1]; end;
  end;
  ClearPast(d.history[0]);
end;

procedure SpecRetire(var d: Direction);
begin
  ClearEntry(d.window[d.r % WINDOW]);
  d.r := (d.r + 1) % NUMBERS;
end;

procedure SpecTimeout(var d: Direction; var c: Counts);
begin
  assert d.f != d.r & d.window[d.r % WINDOW].stored "timeout of an entry that is not stored";
  SpecInsert(d, d.window[d.r % WINDOW].tag, TIMED_OUT, d.r);
  SpecRetire(d);
  c.timeout := c.timeout + 1;
end;

procedure SpecResponse(var d: Direction; nak: boolean; var c: Counts);
begin
  if d.f = d.r then
    c.unexpected := c.unexpected + 1;
  else
    if nak then
      c.nak := c.nak + 1;
      if d.window[d.r % WINDOW].stored then
        SpecInsert(d, d.window[d.r % WINDOW].tag, NAKED, d.r);
      end;
    end;
    SpecRetire(d);
  end;
end;

procedure SpecConnectionEnd(var d: Direction; var c: Counts);
begin
  c.unacked := c.unacked + Outstanding(d);
  d.r := d.f;
  for s: Slot do ClearEntry(d.window[s]); end;
  d.credit := 0;
end;

procedure SpecFrameEnd(var d: Direction; own: Stream; tag: Tag; retransmit: boolean; var st: Status;
                       var c: Counts);
var
  found: boolean;
  hit: Age;
begin
  st.valid := true;
  st.underflow := d.credit = 0;
  if d.credit = 0 then
    c.underflow := c.underflow + 1;
  else
    d.credit := d.credit - 1;
  end;
  st.overflow := Outstanding(d) >= WINDOW;
  if st.overflow then
    c.overflow := c.overflow + 1;
  else
    d.window[d.f % WINDOW].stored := true;
    d.window[d.f % WINDOW].tag := tag;
    spec_fresh[own][d.f % WINDOW] := true;
  end;
  st.sequence := d.f;
  d.f := (d.f + 1) % NUMBERS;
  st.retry := 0;
  if retransmit then
    found := false;
    for a := HISTORY - 1 to 0 by -1 do
      if !found & d.history[a].valid then
        if d.history[a].tag = tag then
          found := true;
          st.retry := (d.history[a].kind = NAKED) ? 1 : 2;
          st.sequence := d.history[a].number;
          hit := a;
        end;
      end;
    end;
    if found then
      SpecRemove(d, hit);
      c.linked := c.linked + 1;
    else
      st.retry := 3;
      c.unknown := c.unknown + 1;
    end;
  end;
end;

procedure SpecPacket(p: Packet; var st: Status; var c: Counts);
var
  own: Stream;
  partner: Stream;
begin
  own := p.stream;
  partner := 1 - p.stream;
  for i: Dword do
    switch p.code[i]
    case ACK:
      SpecResponse(spec[partner], false, c);
    case NAK:
      SpecResponse(spec[partner], true, c);
    case RRDY:
      if spec[partner].credit < CREDIT_MAX then
        spec[partner].credit := spec[partner].credit + 1;
      end;
    case CONN:
      SpecConnectionEnd(spec[own], c);
      SpecConnectionEnd(spec[partner], c);
    case EOF:
      if p.aborted then
        st.valid := true;
      else
        SpecFrameEnd(spec[own], own, p.tag, p.retransmit, st, c);
      end;
    else
    end;
  end;
end;

-- DESIGN, ONE UPDATE PER PACKET
-- Both stages of a packet in one step: the history stage reads only the history and the record that
-- the count stage hands on, and the count stage never reads the history.

function IsResponse(x: Code): boolean;
begin
  return x = ACK | x = NAK;
end;

-- History after inserting up to 1 + DWORDS records, oldest first, the way the update selects them:
-- the m-th newest slot takes the candidate with exactly m valid candidates after it.
procedure DesignInsert(var h: array [Age] of Past; valid: array [0..DWORDS] of boolean; rec: array [0..DWORDS] of Past);
var
  total: Small;
  after: Small;
  old: array [Age] of Past;
begin
  old := h;
  total := 0;
  for q := 0 to DWORDS do
    if valid[q] then total := total + 1; end;
  end;
  for a: Age do
    if HISTORY - 1 - a < total then
      for q := 0 to DWORDS do
        after := 0;
        for u := 0 to DWORDS do
          if u > q & valid[u] then after := after + 1; end;
        end;
        if valid[q] & after = HISTORY - 1 - a then
          h[a] := rec[q];
        end;
      end;
    else
      h[a] := old[a + total];
    end;
  end;
end;

procedure DesignUpdate(var lane: Lane; go: array [Stream] of boolean; has_packet: boolean; p: Packet;
                       var st: Status; var c: Counts;
                       var written: array [Stream] of array [Slot] of boolean);
var
  own: Stream;
  partner: Stream;
  d: Direction;
  e: Direction;
  od: Number;
  oe: Number;
  conn_any: boolean;
  early: Small;
  late: Small;
  matched: Small;
  rrdy: Small;
  valid: array [0..DWORDS] of boolean;
  rec: array [0..DWORDS] of Past;
  index: Small;
  fe: boolean;
  before: array [Dword] of boolean;
  after: array [Dword] of boolean;
  response: array [Dword] of boolean;
  rank: array [Dword] of Small;
  conn_before: boolean;
  conn_after: boolean;
  hit: boolean;
  match: array [0..HISTORY] of boolean;
  newer: boolean;
  position_hit: 0..HISTORY;
  credit_sum: Small;
  above: array [0..5] of boolean;
  asked: array [0..5] of boolean;
  taken: boolean;
  retire: Small;
  candidate: array [0..HISTORY] of Past;
  shift: boolean;
  below: boolean;
begin
  -- TIMEOUT ONLY
  if !has_packet then
    for x: Stream do
      if go[x] then
        for q := 0 to DWORDS do valid[q] := false; undefine rec[q]; end;
        valid[0] := true;
        rec[0].valid := true;
        rec[0].tag := lane.state[x].window[lane.state[x].r % WINDOW].tag;
        rec[0].kind := TIMED_OUT;
        rec[0].number := lane.state[x].r;
        DesignInsert(lane.state[x].history, valid, rec);
        ClearEntry(lane.state[x].window[lane.state[x].r % WINDOW]);
        lane.state[x].r := (lane.state[x].r + 1) % NUMBERS;
        lane.outstanding[x] := (lane.outstanding[x] - 1 + NUMBERS) % NUMBERS;
        c.timeout := c.timeout + 1;
      end;
    end;
    return;
  end;

  -- ROLES
  own := p.stream;
  partner := 1 - p.stream;
  d := lane.state[own];
  e := lane.state[partner];
  od := lane.outstanding[own];
  oe := lane.outstanding[partner];

  -- DECODE
  for i: Dword do
    before[i] := false;
    after[i] := false;
    for j: Dword do
      if j < i & p.code[j] = CONN then before[i] := true; end;
      if j > i & p.code[j] = CONN then after[i] := true; end;
    end;
  end;
  conn_any := false;
  early := 0;
  late := 0;
  rrdy := 0;
  fe := false;
  conn_before := false;
  conn_after := false;
  for i: Dword do
    rank[i] := early;
    response[i] := false;
    if p.code[i] = CONN then conn_any := true; end;
    if p.code[i] = ACK | p.code[i] = NAK then
      if before[i] then
        late := late + 1;
      else
        response[i] := true;
        early := early + 1;
      end;
    end;
    if p.code[i] = RRDY & !after[i] then rrdy := rrdy + 1; end;
    if p.code[i] = EOF then
      fe := !p.aborted;
      conn_before := before[i];
      conn_after := after[i];
    end;
  end;
  if go[own] then c.timeout := c.timeout + 1; end;
  if go[partner] then c.timeout := c.timeout + 1; end;

  -- RESPONSE DIRECTION
  for q := 0 to DWORDS do valid[q] := false; undefine rec[q]; end;
  if go[partner] then
    valid[0] := true;
    rec[0].valid := true;
    rec[0].tag := e.window[e.r % WINDOW].tag;
    rec[0].kind := TIMED_OUT;
    rec[0].number := e.r;
  end;
  -- The retired count is min(timeout + early responses, outstanding), taken as a one-hot choice
  -- from two thermometers, as the design does.
  for k := 0 to 5 do
    above[k] := oe > k;
    if k = 0 then
      asked[k] := true;
    elsif go[partner] then
      asked[k] := early >= k - 1;
    else
      asked[k] := early >= k;
    end;
  end;
  retire := 0;
  for k := 0 to 5 do
    taken := (k = 0 | (asked[k] & above[(k = 0) ? 0 : k - 1])) & !(k < 5 & asked[(k < 5) ? k + 1 : 5] & above[k]);
    if taken then retire := k; end;
  end;
  matched := 0;
  for i: Dword do
    if response[i] & above[rank[i] + (go[partner] ? 1 : 0)] then
      matched := matched + 1;
      index := (e.r + rank[i] + (go[partner] ? 1 : 0)) % NUMBERS;
      if p.code[i] = NAK then
        c.nak := c.nak + 1;
        if e.window[index % WINDOW].stored then
          valid[i + 1] := true;
          rec[i + 1].valid := true;
          rec[i + 1].tag := e.window[index % WINDOW].tag;
          rec[i + 1].kind := NAKED;
          rec[i + 1].number := index;
        end;
      end;
    end;
  end;
  assert retire = matched + (go[partner] ? 1 : 0) "retired count";
  c.unexpected := c.unexpected + early - matched + late;
  DesignInsert(e.history, valid, rec);
  if conn_any then
    c.unacked := c.unacked + oe - (go[partner] ? 1 : 0) - matched;
    e.r := e.f;
    oe := 0;
    for s: Slot do ClearEntry(e.window[s]); end;
    credit_sum := rrdy;
  else
    -- Entry R + k is retired when more than k frames are.
    for k := 0 to 4 do
      if asked[k + 1] & above[k] then
        ClearEntry(e.window[(e.r + k) % WINDOW]);
      end;
    end;
    e.r := (e.r + (go[partner] ? 1 : 0) + matched) % NUMBERS;
    oe := oe - (go[partner] ? 1 : 0) - matched;
    credit_sum := e.credit + rrdy;
  end;
  e.credit := (credit_sum > CREDIT_MAX) ? CREDIT_MAX : credit_sum;

  -- FRAME DIRECTION
  -- The history stage gets the stored entries and the timeout record side by side and shifts only
  -- when it writes back.
  shift := go[own];
  for a: Age do candidate[a] := d.history[a]; end;
  undefine candidate[HISTORY];
  if shift then
    candidate[HISTORY].valid := true;
    candidate[HISTORY].tag := d.window[d.r % WINDOW].tag;
    candidate[HISTORY].kind := TIMED_OUT;
    candidate[HISTORY].number := d.r;
    ClearEntry(d.window[d.r % WINDOW]);
    d.r := (d.r + 1) % NUMBERS;
    od := od - 1;
  else
    candidate[HISTORY].valid := false;
  end;
  hit := false;
  if fe then
    st.valid := true;
    st.underflow := conn_before | d.credit = 0;
    st.overflow := !conn_before & od >= WINDOW;
    if st.underflow then c.underflow := c.underflow + 1; end;
    if st.overflow then c.overflow := c.overflow + 1; end;
    if !st.overflow then
      if conn_before then
        for s: Slot do ClearEntry(d.window[s]); end;
      end;
      d.window[d.f % WINDOW].stored := true;
      d.window[d.f % WINDOW].tag := p.tag;
    end;
    -- The mask leaves the timeout out, as the design does: a frame end that only the timeout lets
    -- in is not marked.
    if conn_before | lane.outstanding[own] < WINDOW then
      written[own][d.f % WINDOW] := true;
    end;
    st.sequence := d.f;
    st.retry := 0;
    if p.retransmit then
      -- Each candidate compares its own tag; the newest match wins. Entry 0 is pushed out by a
      -- timeout record.
      for q := 0 to HISTORY do
        match[q] := candidate[q].valid;
        if match[q] then match[q] := candidate[q].tag = p.tag; end;
      end;
      match[0] := match[0] & !shift;
      for q := 0 to HISTORY do
        newer := false;
        for u := 0 to HISTORY do
          if u > q & match[u] then newer := true; end;
        end;
        if match[q] & !newer then
          hit := true;
          st.retry := (candidate[q].kind = NAKED) ? 1 : 2;
          st.sequence := candidate[q].number;
          position_hit := q;
        end;
      end;
      if hit then c.linked := c.linked + 1; else st.retry := 3; c.unknown := c.unknown + 1; end;
    end;
    if !st.underflow & !conn_any then d.credit := d.credit - 1; end;
  else
    for i: Dword do
      if p.code[i] = EOF then st.valid := true; end;
    end;
  end;
  if conn_any then
    if fe & conn_after & !conn_before then
      c.unacked := c.unacked + (od + 1) % NUMBERS;
    elsif fe & conn_after then
      c.unacked := c.unacked + od + 1;
    else
      c.unacked := c.unacked + od;
    end;
    d.credit := 0;
    if fe & conn_before & !conn_after then
      d.r := d.f;
      od := 1;
    else
      for s: Slot do ClearEntry(d.window[s]); end;
      d.r := (d.f + (fe ? 1 : 0)) % NUMBERS;
      od := 0;
    end;
  else
    od := (od + (fe ? 1 : 0)) % NUMBERS;
  end;
  if fe then d.f := (d.f + 1) % NUMBERS; end;

  -- Place a holds candidate a + shift; after a hit, the places at or below it take the one below.
  for a: Age do
    below := hit & position_hit >= a + (shift ? 1 : 0);
    if below & a = 0 then
      d.history[a] := candidate[0];
      ClearPast(d.history[a]);
    elsif below then
      d.history[a] := candidate[shift ? a : a - 1];
    else
      d.history[a] := candidate[shift ? a + 1 : a];
    end;
  end;

  -- WRITE BACK
  lane.state[own] := d;
  lane.state[partner] := e;
  lane.outstanding[own] := od;
  lane.outstanding[partner] := oe;
end;

-- ONE CYCLE

procedure Cycle(has_packet: boolean; p: Packet; expired: array [Stream] of array [Slot] of boolean);
var
  go: array [Stream] of boolean;
  head: Slot;
  written: array [Stream] of array [Slot] of boolean;
  spec_status: Status;
  design_status: Status;
  spec_counts: Counts;
  design_counts: Counts;
begin
  ClearStatus(spec_status);
  ClearStatus(design_status);
  ClearCounts(spec_counts);
  ClearCounts(design_counts);

  -- Design: the registered expiry of the head entry, as the last update left the head.
  for x: Stream do
    head := design.state[x].r % WINDOW;
    go[x] := design.outstanding[x] != 0 & design.state[x].window[head].stored & design.aged_out[x][head];
    for s: Slot do written[x][s] := false; end;
  end;
  DesignUpdate(design, go, has_packet, p, design_status, design_counts, written);
  for x: Stream do
    for s: Slot do
      design.aged_out[x][s] := expired[x][s] & !(MASK_WRITTEN & written[x][s]);
    end;
  end;

  -- Reference: the timeout found after the last packet comes first, then this cycle's packet, and
  -- then the check of its result. A frame stored in this cycle has age 0 and is never expired.
  for x: Stream do
    if spec_candidate[x] then SpecTimeout(spec[x], spec_counts); end;
    for s: Slot do spec_fresh[x][s] := false; end;
  end;
  if has_packet then
    SpecPacket(p, spec_status, spec_counts);
  end;
  for x: Stream do
    head := spec[x].r % WINDOW;
    spec_candidate[x] := spec[x].f != spec[x].r & spec[x].window[head].stored & expired[x][head]
                         & !spec_fresh[x][head];
  end;

  -- COMPARE
  assert design_status.valid = spec_status.valid "status pushed";
  if spec_status.valid then
    assert design_status.retry = spec_status.retry "status retry";
    assert design_status.overflow = spec_status.overflow "status window overflow";
    assert design_status.underflow = spec_status.underflow "status credit underflow";
    assert design_status.sequence = spec_status.sequence "status sequence";
  end;
  assert design_counts.unexpected = spec_counts.unexpected "count UNEXPECTED_ACK_NAK";
  assert design_counts.nak = spec_counts.nak "count NAK";
  assert design_counts.timeout = spec_counts.timeout "count TIMEOUT";
  assert design_counts.overflow = spec_counts.overflow "count WINDOW_OVERFLOW";
  assert design_counts.underflow = spec_counts.underflow "count CREDIT_UNDERFLOW";
  assert design_counts.unknown = spec_counts.unknown "count UNKNOWN_ORIGINAL";
  assert design_counts.linked = spec_counts.linked "count RETRANSMISSION";
  assert design_counts.unacked = spec_counts.unacked "count UNACKED_AT_CLOSE";
  for x: Stream do
    assert design.state[x].f = spec[x].f "frame count";
    assert design.state[x].r = spec[x].r "response count";
    assert design.outstanding[x] = Outstanding(spec[x]) "outstanding register";
    assert design.state[x].credit = spec[x].credit "credit";
    for s: Slot do
      assert design.state[x].window[s].stored = spec[x].window[s].stored "window stored bit";
      if spec[x].window[s].stored then
        assert design.state[x].window[s].tag = spec[x].window[s].tag "window tag";
      end;
    end;
    for a: Age do
      assert design.state[x].history[a].valid = spec[x].history[a].valid "history valid";
      if spec[x].history[a].valid then
        assert design.state[x].history[a].tag = spec[x].history[a].tag "history tag";
        assert design.state[x].history[a].kind = spec[x].history[a].kind "history kind";
        assert design.state[x].history[a].number = spec[x].history[a].number "history number";
      end;
    end;
  end;
end;

procedure Follow(now: Class);
begin
  if TRAIL then
    trail[0] := trail[1];
    trail[1] := now;
  end;
end;

-- START

startstate
begin
  for x: Stream do
    ClearDirection(spec[x]);
    spec_candidate[x] := false;
    for s: Slot do spec_fresh[x][s] := false; end;
    ClearDirection(design.state[x]);
    design.outstanding[x] := 0;
    for s: Slot do design.aged_out[x][s] := false; end;
  end;
  trail[0] := OTHER;
  trail[1] := OTHER;
end;

-- STIMULUS
-- Only FRAME_STREAM ends frames, so the other direction never has frames outstanding and its
-- expiry input is held low.

-- Expiry inputs of the frame stream's entries, one bit each, with bit s for entry s. An entry's
-- expiry is only offered while a check could read it: the entry is stored, or the next frame end
-- may store it.
function Expires(set: ExpirySet; s: Slot): boolean;
var
  rest: ExpirySet;
begin
  rest := set;
  for k := 1 to s do rest := rest / 2; end;
  return rest % 2 = 1;
end;

function Offered(set: ExpirySet): boolean;
begin
  return forall s: Slot do
    !Expires(set, s) | design.state[FRAME_STREAM].window[s].stored
      | design.state[FRAME_STREAM].f % WINDOW = s
  end;
end;

procedure Expiry(var expired: array [Stream] of array [Slot] of boolean; set: ExpirySet);
begin
  for s: Slot do
    expired[FRAME_STREAM][s] := Expires(set, s);
    expired[1 - FRAME_STREAM][s] := false;
  end;
end;

-- The design reads the stored bits of all entries it retires in one update from the state before it, so
-- a timeout and the responses of one update must not come back to the same window entry. With eight
-- entries, one timeout and four responses this always holds; here the responses are limited instead.
function TimeoutDue(): boolean;
var
  head: Slot;
begin
  head := design.state[FRAME_STREAM].r % WINDOW;
  return design.outstanding[FRAME_STREAM] != 0 & design.state[FRAME_STREAM].window[head].stored
    & design.aged_out[FRAME_STREAM][head];
end;

ruleset set: ExpirySet do

  rule "idle cycle" Offered(set)
  ==>
  var
    p: Packet;
    expired: array [Stream] of array [Slot] of boolean;
  begin
    undefine p;
    Expiry(expired, set);
    Cycle(false, p, expired);
    Follow(OTHER);
  end;

  -- Responses, credit and connection ends in any order. Empty dwords only at the end, since the
  -- position of a code only matters against the others.
  ruleset c0: Code; c1: Code; c2: Code do
    rule "partner packet"
      Offered(set)
      & c0 != EOF & c1 != EOF & c2 != EOF
      & c0 != NONE & (c1 != NONE | c2 = NONE)
      & (IsResponse(c0) ? 1 : 0) + (IsResponse(c1) ? 1 : 0) + (IsResponse(c2) ? 1 : 0)
        + (TimeoutDue() ? 1 : 0) <= RESPONSES_MAX
    ==>
    var
      p: Packet;
      expired: array [Stream] of array [Slot] of boolean;
      answered: boolean;
    begin
      undefine p;
      p.stream := 1 - FRAME_STREAM;
      p.code[0] := c0;
      p.code[1] := c1;
      p.code[2] := c2;
      p.aborted := false;
      p.retransmit := false;
      Expiry(expired, set);
      answered := design.outstanding[FRAME_STREAM] != 0 & (IsResponse(c0) | IsResponse(c1) | IsResponse(c2));
      cover "response, frame end, response" !TRAIL | trail[0] = RESPONSE & trail[1] = FRAME_END & answered;
      Cycle(true, p, expired);
      Follow(answered ? RESPONSE : OTHER);
    end;
  end;

  -- A frame end, with connection ends before or after it. The ingress unit reports a frame cut by a
  -- connection end as an aborted frame end in the same packet.
  ruleset conn_before: boolean; conn_after: boolean; aborted: boolean; t: Tag; retransmit: boolean do
    rule "frame packet"
      Offered(set) & !(aborted & retransmit)
    ==>
    var
      p: Packet;
      expired: array [Stream] of array [Slot] of boolean;
    begin
      p.stream := FRAME_STREAM;
      if conn_before then
        p.code[0] := CONN;
        p.code[1] := EOF;
        p.code[2] := conn_after ? CONN : NONE;
      else
        p.code[0] := EOF;
        p.code[1] := conn_after ? CONN : NONE;
        p.code[2] := NONE;
      end;
      p.aborted := aborted;
      p.tag := t;
      p.retransmit := retransmit;
      Expiry(expired, set);
      if !aborted then
        cover "frame end one cycle after a response" !TRAIL | trail[1] = RESPONSE;
        cover "frame end two cycles after a response" !TRAIL | trail[0] = RESPONSE & trail[1] != RESPONSE;
        cover "frame end, response, frame end" !TRAIL | trail[0] = FRAME_END & trail[1] = RESPONSE;
      end;
      Cycle(true, p, expired);
      Follow(aborted ? OTHER : FRAME_END);
    end;
  end;

end;

invariant "outstanding within the count range"
  forall x: Stream do design.outstanding[x] < NUMBERS end;
