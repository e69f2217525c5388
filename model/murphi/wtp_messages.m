-- Translation and invalidation messages

const
  ENTRY_COUNT: 2;
  PAGE_COUNT: 2;
  QUEUE_COUNT: 2;
  WRITE_COUNT: 3;
  INVALIDATE_DEPTH: 2;
  INVALIDATE_COUNT: 2;
  RESET_COUNT: 2;
  CHANNEL_DEPTH: 4;

type
  Entry: scalarset(ENTRY_COUNT);
  Page: scalarset(PAGE_COUNT);
  Queue: scalarset(QUEUE_COUNT);
  WriteId: 0..WRITE_COUNT - 1;
  WriteCount: 0..WRITE_COUNT;
  InvalidateId: 0..INVALIDATE_COUNT - 1;
  InvalidateCount: 0..INVALIDATE_COUNT;
  ChannelIndex: 0..CHANNEL_DEPTH - 1;
  ChannelCount: 0..CHANNEL_DEPTH;
  QueueSlot: 0..INVALIDATE_DEPTH - 1;
  QueueCount: 0..INVALIDATE_DEPTH;
  Progress: 0..(5 * WRITE_COUNT + RESET_COUNT + 1)
                * (5 * INVALIDATE_COUNT + 1) * (6 * ENTRY_COUNT + 1);

  Location: enum { UNUSED, HELD, PARKED, OUTPUT, DONE };
  Status: enum { SUCCESS, REFUSED, READ_ONLY };
  EntryState: enum { FREE, OUTSTANDING, DISCARDED, RETURNED };
  MessageKind: enum { COMPLETION, INVALIDATE };
  InvalidatePhase: enum { IDLE, SLICE_WAIT, TX_WAIT };
  InvalidateState: enum { NOT_SENT, SENT, COMPLETED };
  CacheStart: enum { EMPTY, MAPPED };

  -- A translation that the host has remapped is doomed by the
  -- invalidation that it sent, and must be gone when that completes.
  Translation: record
    translated: boolean;
    doomed: boolean;
    doomedBy: InvalidateId;
  end;

  -- HELD writes take their translation from the entry at release.
  -- PARKED writes carry one only if they found their key. A held write
  -- drops its relaxed bit, which no rule reads after the decision.
  WriteRecord: record
    location: Location;
    queue: Queue;
    page: Page;
    direct: boolean;
    relaxed: boolean;
    entry: Entry;
    translation: Translation;
    invalidating: boolean;
  end;

  EntryRecord: record
    state: EntryState;
    page: Page;
    sent: boolean;
    translation: Translation;
    fill: boolean;
  end;

  CacheRecord: record
    valid: boolean;
    translation: Translation;
  end;

  Message: record
    kind: MessageKind;
    entry: Entry;
    page: Page;
    translation: Translation;
    invalidate: InvalidateId;
  end;

  HostRequest: record
    valid: boolean;
    page: Page;
  end;

var
  -- Slice
  writes: array [WriteId] of WriteRecord;
  nextWrite: WriteCount;
  entries: array [Entry] of EntryRecord;
  cache: array [Page] of CacheRecord;
  outputOrder: array [WriteId] of WriteId;
  outputCount: WriteCount;
  mergeCount: WriteCount;

  -- Top
  pending: array [Entry] of boolean;
  invalidateQueue: array [QueueSlot] of InvalidateId;
  invalidateQueued: QueueCount;
  invalidatePhase: InvalidatePhase;
  drainCount: WriteCount;

  -- Host and receive channel
  hostRequests: array [Entry] of HostRequest;
  invalidateState: array [InvalidateId] of InvalidateState;
  invalidatePage: array [InvalidateId] of Page;
  invalidatesSent: InvalidateCount;
  channel: array [ChannelIndex] of Message;
  channelCount: ChannelCount;

  -- Reset budget and checker state
  resetsUsed: 0..RESET_COUNT;
  staleTag: array [Entry] of boolean;

-- Translations

function untranslated(): Translation;
var t: Translation;
begin
  undefine t;
  t.translated := false;
  t.doomed := false;
  return t;
end;

function success(): Translation;
var t: Translation;
begin
  undefine t;
  t.translated := true;
  t.doomed := false;
  return t;
end;

function hasTranslation(t: Translation): boolean;
begin
  return !isundefined(t.translated);
end;

procedure doom(var t: Translation; i: InvalidateId);
begin
  if !isundefined(t.translated) then
    if t.translated & !t.doomed then
      t.doomed := true;
      t.doomedBy := i;
    end;
  end;
end;

function deadBy(t: Translation; i: InvalidateId): boolean;
begin
  if isundefined(t.translated) then
    return false;
  end;
  return t.translated & t.doomed & t.doomedBy = i;
end;

-- Queries

function inDevice(w: WriteId): boolean;
begin
  return writes[w].location = HELD
       | writes[w].location = PARKED
       | writes[w].location = OUTPUT;
end;

function isHeld(w: WriteId): boolean;
begin
  return writes[w].location = HELD | writes[w].location = PARKED;
end;

function queueHasHeld(q: Queue): boolean;
begin
  return exists w: WriteId do isHeld(w) & writes[w].queue = q end;
end;

function parkedAny(): boolean;
begin
  return exists w: WriteId do writes[w].location = PARKED end;
end;

function heldUnder(w: WriteId; e: Entry): boolean;
begin
  return writes[w].location = HELD & writes[w].entry = e;
end;

function entryEmpty(e: Entry): boolean;
begin
  return forall w: WriteId do !heldUnder(w, e) end;
end;

function olderHeldInQueue(w: WriteId): boolean;
begin
  return exists v: WriteId do
    v < w & isHeld(v) & writes[v].queue = writes[w].queue
  end;
end;

function entryHead(e: Entry; w: WriteId): boolean;
begin
  return heldUnder(w, e)
       & forall v: WriteId do v < w -> !heldUnder(v, e) end;
end;

function parkHead(w: WriteId): boolean;
begin
  return writes[w].location = PARKED
       & forall v: WriteId do v < w -> writes[v].location != PARKED end;
end;

function inSlice(w: WriteId): boolean;
begin
  if writes[w].location = HELD | writes[w].location = PARKED then
    return true;
  end;
  if writes[w].location = OUTPUT then
    for i: WriteId do
      if i >= mergeCount & i < outputCount then
        if outputOrder[i] = w then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function allocatable(e: Entry): boolean;
begin
  return entries[e].state = FREE & !pending[e];
end;

function anyAllocatable(): boolean;
begin
  return exists e: Entry do allocatable(e) end;
end;

function mergeable(e: Entry; p: Page): boolean;
begin
  return entries[e].state = OUTSTANDING & entries[e].page = p;
end;

function anyMergeable(p: Page): boolean;
begin
  return exists e: Entry do mergeable(e, p) end;
end;

function fillWaiting(e: Entry; p: Page): boolean;
begin
  return entries[e].state = RETURNED & entries[e].page = p & entries[e].fill;
end;

-- A hit comes from the cache or from a fill still waiting to be written.
function lookupHit(p: Page): boolean;
begin
  return cache[p].valid | exists e: Entry do fillWaiting(e, p) end;
end;

function lookup(p: Page): Translation;
begin
  if cache[p].valid then
    return cache[p].translation;
  end;
  for e: Entry do
    if fillWaiting(e, p) then
      return entries[e].translation;
    end;
  end;
  error "lookup without a hit";
end;

function releasable(w: WriteId): boolean;
begin
  return writes[w].location = HELD
       & (entries[writes[w].entry].state = RETURNED
          | entries[writes[w].entry].state = DISCARDED);
end;

-- A queue whose held writes all have their translations drains first.
function drainStall(): boolean;
begin
  return exists q: Queue do
    queueHasHeld(q)
    & forall w: WriteId do
        (isHeld(w) & writes[w].queue = q) -> releasable(w)
      end
  end;
end;

function ingressStalled(): boolean;
begin
  return parkedAny() | drainStall();
end;

function invalidatesOutstanding(): InvalidateCount;
var count: InvalidateCount;
begin
  count := 0;
  for i: InvalidateId do
    if invalidateState[i] = SENT then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiet(): boolean;
begin
  return (forall w: WriteId do !inDevice(w) end)
       & (forall e: Entry do entries[e].state = FREE & !pending[e] end)
       & invalidatesOutstanding() = 0
       & channelCount = 0;
end;

-- Progress measure

-- Every rule but idle must raise this measure, so the state graph has
-- no cycles and a state that can't reach quiet ends in a stuck state,
-- which the deadlock check reports.
function writeRank(w: WriteId): 0..5;
begin
  switch writes[w].location
  case UNUSED: return 0;
  case PARKED: return 1;
  case HELD: return 2;
  case OUTPUT:
    if inSlice(w) then
      return 3;
    end;
    return 4;
  case DONE: return 5;
  end;
end;

function inChannel(kind: MessageKind; e: Entry; i: InvalidateId): boolean;
begin
  return exists c: ChannelIndex do
    c < channelCount & channel[c].kind = kind
    & (kind = COMPLETION -> channel[c].entry = e)
    & (kind = INVALIDATE -> channel[c].invalidate = i)
  end;
end;

function invalidateRank(i: InvalidateId): 0..5;
var e: Entry;
begin
  undefine e;
  switch invalidateState[i]
  case NOT_SENT: return 0;
  case COMPLETED: return 5;
  end;
  if inChannel(INVALIDATE, e, i) then
    return 1;
  end;
  if invalidateQueue[0] = i & invalidatePhase = SLICE_WAIT then
    return 3;
  end;
  if invalidateQueue[0] = i & invalidatePhase = TX_WAIT then
    return 4;
  end;
  return 2;
end;

function entryRank(e: Entry): 0..6;
var i: InvalidateId;
begin
  undefine i;
  switch entries[e].state
  case OUTSTANDING, DISCARDED:
    if !entries[e].sent then
      return 0;
    elsif hostRequests[e].valid then
      return 1;
    end;
    return 2;
  case RETURNED:
    if entries[e].fill then
      return 3;
    end;
    return 4;
  case FREE:
    if !pending[e] then
      return 6;
    elsif inChannel(COMPLETION, e, i) then
      return 5;
    end;
    return 4;
  end;
end;

function progress(): Progress;
var writeSum: 0..5 * WRITE_COUNT + RESET_COUNT;
    invalidateSum: 0..5 * INVALIDATE_COUNT;
    entrySum: 0..6 * ENTRY_COUNT;
begin
  writeSum := resetsUsed;
  for w: WriteId do
    writeSum := writeSum + writeRank(w);
  end;
  invalidateSum := 0;
  for i: InvalidateId do
    invalidateSum := invalidateSum + invalidateRank(i);
  end;
  entrySum := 0;
  for e: Entry do
    entrySum := entrySum + entryRank(e);
  end;
  return (writeSum * (5 * INVALIDATE_COUNT + 1) + invalidateSum)
         * (6 * ENTRY_COUNT + 1) + entrySum;
end;

procedure advance(before: Progress);
begin
  assert progress() > before "rule made no progress";
end;

-- Actions

procedure clearWrite(w: WriteId; where: Location);
begin
  undefine writes[w];
  writes[w].location := where;
end;

procedure freeEntry(e: Entry);
begin
  assert !pending[e] "entry freed while its request is outstanding";
  assert entryEmpty(e) "entry freed with writes on its list";
  undefine entries[e];
  entries[e].state := FREE;
end;

procedure tryFreeReturned(e: Entry);
begin
  if entries[e].state = RETURNED & !entries[e].fill & entryEmpty(e) then
    freeEntry(e);
  end;
end;

procedure pushOutput(w: WriteId);
begin
  writes[w].location := OUTPUT;
  undefine writes[w].entry;
  outputOrder[outputCount] := w;
  outputCount := outputCount + 1;
end;

procedure pushChannel(m: Message);
begin
  channel[channelCount] := m;
  channelCount := channelCount + 1;
end;

procedure popChannel();
begin
  for i: ChannelIndex do
    if i + 1 < channelCount then
      channel[i] := channel[i + 1];
    end;
  end;
  channelCount := channelCount - 1;
  undefine channel[channelCount];
end;

procedure holdUnder(w: WriteId; e: Entry);
begin
  writes[w].location := HELD;
  writes[w].entry := e;
  undefine writes[w].translation;
end;

procedure allocate(w: WriteId; e: Entry; state: EntryState; t: Translation);
begin
  undefine entries[e];
  entries[e].state := state;
  entries[e].page := writes[w].page;
  entries[e].sent := false;
  entries[e].translation := t;
  entries[e].fill := false;
  holdUnder(w, e);
end;

procedure startWrite(w: WriteId; q: Queue; p: Page; r: boolean);
begin
  writes[w].queue := q;
  writes[w].page := p;
  writes[w].direct := false;
  writes[w].invalidating := false;
  nextWrite := nextWrite + 1;
end;

-- Start from every mix of empty and mapped pages
ruleset first: CacheStart; second: CacheStart do
startstate "reset"
var count: 0..PAGE_COUNT;
begin
  for w: WriteId do
    clearWrite(w, UNUSED);
    undefine outputOrder[w];
  end;
  nextWrite := 0;
  outputCount := 0;
  mergeCount := 0;
  for e: Entry do
    undefine entries[e];
    entries[e].state := FREE;
    pending[e] := false;
    staleTag[e] := false;
    undefine hostRequests[e];
    hostRequests[e].valid := false;
  end;
  count := 0;
  for p: Page do
    undefine cache[p];
    cache[p].valid := false;
    if (count = 0 & first = MAPPED) | (count = 1 & second = MAPPED) then
      cache[p].valid := true;
      cache[p].translation := success();
    end;
    count := count + 1;
  end;
  for s: QueueSlot do
    undefine invalidateQueue[s];
  end;
  invalidateQueued := 0;
  invalidatePhase := IDLE;
  drainCount := 0;
  for i: InvalidateId do
    invalidateState[i] := NOT_SENT;
    undefine invalidatePage[i];
  end;
  invalidatesSent := 0;
  for c: ChannelIndex do
    undefine channel[c];
  end;
  channelCount := 0;
  resetsUsed := 0;
end;
end;

-- Ingress

ruleset q: Queue; p: Page; r: boolean do

  rule "accept direct hit"
    nextWrite < WRITE_COUNT
    & lookupHit(p) & (!queueHasHeld(q) | r) & !ingressStalled()
  ==>
  var w: WriteId;
      before: Progress;
  begin
    before := progress();
    w := nextWrite;
    startWrite(w, q, p, r);
    writes[w].direct := true;
    writes[w].relaxed := r;
    writes[w].translation := lookup(p);
    pushOutput(w);
    advance(before);
  end;

  rule "accept held hit, park"
    nextWrite < WRITE_COUNT
    & lookupHit(p) & queueHasHeld(q) & !r & !anyAllocatable()
    & !ingressStalled()
  ==>
  var w: WriteId;
      before: Progress;
  begin
    before := progress();
    w := nextWrite;
    startWrite(w, q, p, r);
    writes[w].translation := lookup(p);
    writes[w].location := PARKED;
    cover "a held hit parks" true;
    advance(before);
  end;

  rule "accept miss, park"
    nextWrite < WRITE_COUNT
    & !lookupHit(p) & !anyMergeable(p) & !anyAllocatable() & !ingressStalled()
  ==>
  var w: WriteId;
      before: Progress;
  begin
    before := progress();
    w := nextWrite;
    startWrite(w, q, p, r);
    undefine writes[w].translation;
    writes[w].location := PARKED;
    advance(before);
  end;

end;

ruleset q: Queue; p: Page; r: boolean; e: Entry do

  rule "accept held hit"
    nextWrite < WRITE_COUNT & !r & allocatable(e)
    & lookupHit(p) & queueHasHeld(q) & !ingressStalled()
  ==>
  var w: WriteId;
      before: Progress;
  begin
    before := progress();
    w := nextWrite;
    startWrite(w, q, p, r);
    allocate(w, e, RETURNED, lookup(p));
    advance(before);
  end;

  rule "accept miss, merge"
    nextWrite < WRITE_COUNT & mergeable(e, p)
    & !lookupHit(p) & !ingressStalled()
  ==>
  var w: WriteId;
      before: Progress;
  begin
    before := progress();
    w := nextWrite;
    startWrite(w, q, p, r);
    holdUnder(w, e);
    advance(before);
  end;

  rule "accept miss, allocate"
    nextWrite < WRITE_COUNT & allocatable(e)
    & !lookupHit(p) & !anyMergeable(p) & !ingressStalled()
  ==>
  var w: WriteId;
      t: Translation;
      before: Progress;
  begin
    before := progress();
    w := nextWrite;
    startWrite(w, q, p, r);
    undefine t;
    allocate(w, e, OUTSTANDING, t);
    advance(before);
  end;

end;

-- Park queue

ruleset w: WriteId; e: Entry do

  rule "unpark hit"
    parkHead(w) & hasTranslation(writes[w].translation) & allocatable(e)
  ==>
  var before: Progress;
  begin
    before := progress();
    allocate(w, e, RETURNED, writes[w].translation);
    advance(before);
  end;

  rule "unpark miss, merge"
    parkHead(w) & !hasTranslation(writes[w].translation)
    & mergeable(e, writes[w].page)
  ==>
  var before: Progress;
  begin
    before := progress();
    holdUnder(w, e);
    advance(before);
  end;

  rule "unpark miss, allocate"
    parkHead(w) & !hasTranslation(writes[w].translation)
    & !anyMergeable(writes[w].page) & allocatable(e)
  ==>
  var t: Translation;
      before: Progress;
  begin
    before := progress();
    cover "a parked miss takes a freed entry" true;
    undefine t;
    allocate(w, e, OUTSTANDING, t);
    advance(before);
  end;

end;

-- Requests through the arbiter

ruleset e: Entry do

  -- A discarded entry still sends its request, because a request on
  -- atsreq_* can't be withdrawn once presented.
  rule "send request"
    (entries[e].state = OUTSTANDING | entries[e].state = DISCARDED)
    & !entries[e].sent
  ==>
  var before: Progress;
  begin
    before := progress();
    if pending[e] | hostRequests[e].valid then
      error "request sent on a tag that is still outstanding";
    end;
    entries[e].sent := true;
    pending[e] := true;
    hostRequests[e].valid := true;
    hostRequests[e].page := entries[e].page;
    advance(before);
  end;

end;

-- Host translation agent

ruleset e: Entry; s: Status do

  rule "host answers"
    hostRequests[e].valid & channelCount < CHANNEL_DEPTH
  ==>
  var m: Message;
      before: Progress;
  begin
    before := progress();
    undefine m;
    m.kind := COMPLETION;
    m.entry := e;
    m.page := hostRequests[e].page;
    if s = SUCCESS then
      m.translation := success();
    else
      m.translation := untranslated();
    end;
    pushChannel(m);
    undefine hostRequests[e];
    hostRequests[e].valid := false;
    advance(before);
  end;

end;

-- The host remaps a page and invalidates it, within the queue depth.
ruleset p: Page do

  rule "host invalidates"
    invalidatesSent < INVALIDATE_COUNT
    & channelCount < CHANNEL_DEPTH
    & invalidatesOutstanding() < INVALIDATE_DEPTH
  ==>
  var m: Message;
      i: InvalidateId;
      before: Progress;
  begin
    before := progress();
    i := invalidatesSent;
    invalidatesSent := invalidatesSent + 1;
    invalidateState[i] := SENT;
    invalidatePage[i] := p;

    -- Doom every copy of the old translation
    doom(cache[p].translation, i);
    for e: Entry do
      if entries[e].state != FREE then
        if entries[e].page = p then
          doom(entries[e].translation, i);
        end;
      end;
    end;
    for w: WriteId do
      if inDevice(w) then
        if writes[w].page = p then
          doom(writes[w].translation, i);
        end;
      end;
    end;
    for c: ChannelIndex do
      if c < channelCount then
        if channel[c].kind = COMPLETION & channel[c].page = p then
          doom(channel[c].translation, i);
        end;
      end;
    end;

    undefine m;
    m.kind := INVALIDATE;
    m.page := p;
    m.invalidate := i;
    pushChannel(m);
    advance(before);
  end;

end;

-- Receive path, one ordered channel

rule "receive completion"
  channelCount > 0 & channel[0].kind = COMPLETION
==>
var m: Message;
    e: Entry;
    before: Progress;
begin
  before := progress();
  m := channel[0];
  e := m.entry;
  popChannel();

  if !pending[e] then
    error "completion for a tag that is not outstanding";
  end;
  pending[e] := false;
  cover "a completion arrives while an invalidation waits for writes"
    invalidatePhase = SLICE_WAIT;

  switch entries[e].state
  case FREE:
    if !staleTag[e] then
      error "completion for a free entry";
    end;
    cover "a completion from before a core reset is dropped" true;
    staleTag[e] := false;
  case OUTSTANDING:
    if !entries[e].sent then
      error "completion before its request was sent";
    end;
    if m.page != entries[e].page then
      error "completion of another request";
    end;
    entries[e].state := RETURNED;
    entries[e].translation := m.translation;
    entries[e].fill := true;
  case DISCARDED:
    if !entries[e].sent then
      error "completion before its request was sent";
    end;
    cover "a discarded entry with writes gets its completion" !entryEmpty(e);
    if entryEmpty(e) then
      freeEntry(e);
    else
      entries[e].state := RETURNED;
      entries[e].translation := untranslated();
      entries[e].fill := false;
    end;
  case RETURNED:
    error "completion for a returned entry";
  end;
  advance(before);
end;

rule "receive invalidation"
  channelCount > 0 & channel[0].kind = INVALIDATE
  & invalidateQueued < INVALIDATE_DEPTH
==>
var i: InvalidateId;
    before: Progress;
begin
  before := progress();
  i := channel[0].invalidate;
  popChannel();
  if invalidateState[i] != SENT then
    error "invalidation that the host did not send";
  end;
  invalidateQueue[invalidateQueued] := i;
  invalidateQueued := invalidateQueued + 1;
  advance(before);
end;

-- Fill sequencer

ruleset e: Entry do

  rule "write fill"
    entries[e].state = RETURNED & entries[e].fill
  ==>
  var before: Progress;
  begin
    before := progress();
    cache[entries[e].page].valid := true;
    cache[entries[e].page].translation := entries[e].translation;
    entries[e].fill := false;
    tryFreeReturned(e);
    advance(before);
  end;

end;

-- Release, one write at a time from the head of a list

ruleset e: Entry; w: WriteId do

  rule "release"
    entryHead(e, w)
    & (entries[e].state = RETURNED | entries[e].state = DISCARDED)
    & !olderHeldInQueue(w)
  ==>
  var before: Progress;
  begin
    before := progress();
    if entries[e].state = RETURNED then
      writes[w].translation := entries[e].translation;
    else
      writes[w].translation := untranslated();
    end;
    pushOutput(w);
    tryFreeReturned(e);
    advance(before);
  end;

end;

-- Output to the top's merge and TX

rule "slice output"
  mergeCount < outputCount
==>
var before: Progress;
begin
  before := progress();
  mergeCount := mergeCount + 1;
  advance(before);
end;

rule "transmit"
  mergeCount > 0
==>
var w: WriteId;
    before: Progress;
begin
  before := progress();
  w := outputOrder[0];
  if writes[w].location != OUTPUT then
    error "write sent twice";
  end;

  -- Check queue order
  for v: WriteId do
    if v < w & writes[v].location != DONE then
      if writes[v].queue = writes[w].queue then
        if !(writes[w].relaxed & writes[w].direct & !writes[v].direct) then
          error "write passed an earlier write of its queue";
        end;
        cover "a relaxed hit passes a held write" true;
      end;
    end;
  end;

  -- Check translation age
  if writes[w].translation.translated & writes[w].translation.doomed then
    if invalidateState[writes[w].translation.doomedBy] = COMPLETED then
      error "write left with a translation whose invalidation completed";
    end;
    cover "a write leaves remapped before its invalidation completes" true;
  end;

  for i: WriteId do
    if i + 1 < outputCount then
      outputOrder[i] := outputOrder[i + 1];
    end;
  end;
  outputCount := outputCount - 1;
  mergeCount := mergeCount - 1;
  undefine outputOrder[outputCount];
  if drainCount > 0 then
    drainCount := drainCount - 1;
  end;
  clearWrite(w, DONE);
  advance(before);
end;

-- Invalidation, one at a time from the top's queue

rule "start invalidation"
  invalidatePhase = IDLE & invalidateQueued > 0
==>
var p: Page;
    before: Progress;
begin
  before := progress();
  p := invalidatePage[invalidateQueue[0]];

  -- Clear cache and matching entries
  undefine cache[p];
  cache[p].valid := false;
  for e: Entry do
    if entries[e].state != FREE then
      if entries[e].page = p then
        if entries[e].state = OUTSTANDING then
          entries[e].state := DISCARDED;
        elsif entries[e].state = RETURNED then
          entries[e].translation := untranslated();
          entries[e].fill := false;
          tryFreeReturned(e);
        end;
      end;
    end;
  end;

  -- Mark the writes that inv_done waits for
  for w: WriteId do
    if inSlice(w) then
      if writes[w].page = p then
        if writes[w].location != PARKED
           | hasTranslation(writes[w].translation) then
          writes[w].invalidating := true;
        end;
      end;
    end;
  end;

  invalidatePhase := SLICE_WAIT;
  advance(before);
end;

rule "slice done"
  invalidatePhase = SLICE_WAIT
  & forall w: WriteId do inSlice(w) -> !writes[w].invalidating end
==>
var before: Progress;
begin
  before := progress();
  drainCount := mergeCount;
  invalidatePhase := TX_WAIT;
  advance(before);
end;

rule "complete invalidation"
  invalidatePhase = TX_WAIT & drainCount = 0
==>
var i: InvalidateId;
    before: Progress;
begin
  before := progress();
  i := invalidateQueue[0];
  if invalidateState[i] != SENT then
    error "second completion for one invalidation";
  end;

  -- Check that nothing under it is left
  for w: WriteId do
    if inDevice(w) then
      if writes[w].invalidating then
        error "invalidation completed before its writes left";
      end;
      if deadBy(writes[w].translation, i) then
        error "invalidation completed with its translation in flight";
      end;
      if writes[w].location = HELD then
        if deadBy(entries[writes[w].entry].translation, i) then
          error "invalidation completed with its translation held";
        end;
      end;
    end;
  end;
  for p: Page do
    if cache[p].valid & deadBy(cache[p].translation, i) then
      error "invalidation completed with its translation cached";
    end;
  end;
  for e: Entry do
    if entries[e].state = RETURNED & deadBy(entries[e].translation, i) then
      error "invalidation completed with its translation in the miss table";
    end;
  end;

  invalidateState[i] := COMPLETED;
  undefine invalidatePage[i];
  for s: QueueSlot do
    if s + 1 < invalidateQueued then
      invalidateQueue[s] := invalidateQueue[s + 1];
    end;
  end;
  invalidateQueued := invalidateQueued - 1;
  undefine invalidateQueue[invalidateQueued];
  for w: WriteId do
    if inDevice(w) then
      writes[w].invalidating := false;
    end;
  end;
  invalidatePhase := IDLE;
  advance(before);
end;

-- Core reset keeps the tag-outstanding bits and the invalidation queue

rule "core reset"
  resetsUsed < RESET_COUNT
==>
var before: Progress;
begin
  before := progress();
  resetsUsed := resetsUsed + 1;
  cover "a core reset interrupts an invalidation" invalidatePhase != IDLE;
  cover "a second core reset with a request outstanding"
    resetsUsed = RESET_COUNT & exists e: Entry do pending[e] end;
  for w: WriteId do
    if inDevice(w) then
      clearWrite(w, DONE);
    end;
    undefine outputOrder[w];
  end;
  outputCount := 0;
  mergeCount := 0;
  for e: Entry do
    if pending[e] then
      staleTag[e] := true;
    end;
    undefine entries[e];
    entries[e].state := FREE;
  end;
  for p: Page do
    undefine cache[p];
    cache[p].valid := false;
  end;
  invalidatePhase := IDLE;
  drainCount := 0;
  advance(before);
end;

-- Spend the reset budget, so that a deadlock can't hide behind a reset
rule "close resets"
  resetsUsed < RESET_COUNT
==>
var before: Progress;
begin
  before := progress();
  resetsUsed := RESET_COUNT;
  advance(before);
end;

rule "idle"
  quiet()
==>
begin
end;

-- Properties

invariant "output order lists each output write once"
  forall w: WriteId do
    writes[w].location = OUTPUT
    -> exists i: WriteId do i < outputCount & outputOrder[i] = w end
  end
  & forall i: WriteId do
      i < outputCount
      -> writes[outputOrder[i]].location = OUTPUT
         & forall j: WriteId do
             (j < outputCount & j != i) -> outputOrder[j] != outputOrder[i]
           end
    end;

invariant "at most one request in flight per tag"
  forall e: Entry do
    !(hostRequests[e].valid
      & exists c: ChannelIndex do
          c < channelCount & channel[c].kind = COMPLETION
          & channel[c].entry = e
        end)
  end;

invariant "a held write sits on a live entry"
  forall w: WriteId do
    writes[w].location = HELD -> entries[writes[w].entry].state != FREE
  end;

invariant "one outstanding entry per page"
  forall e: Entry do forall f: Entry do
    (e != f & entries[e].state = OUTSTANDING & entries[f].state = OUTSTANDING)
    -> entries[e].page != entries[f].page
  end end;

