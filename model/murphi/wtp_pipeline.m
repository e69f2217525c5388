-- Slice pipeline, cycle by cycle

const
  ENTRY_COUNT: 2;
  PAGE_COUNT: 2;
  QUEUE_COUNT: 2;
  WAY_COUNT: 2;
  WRITE_COUNT: 3;
  MAX_BEATS: 2;
  INVALIDATE_COUNT: 1;
  STAGE_COUNT: 5;
  LOOKUP_STAGE: 1;
  COUNT_STAGE: 2;
  DECISION_STAGE: 3;
  OUTPUT_STAGE: 4;
  LATENCY_LIMIT: 6;

type
  Entry: scalarset(ENTRY_COUNT);
  Page: scalarset(PAGE_COUNT);
  Queue: scalarset(QUEUE_COUNT);
  Way: scalarset(WAY_COUNT);
  WriteId: 0..WRITE_COUNT - 1;
  WriteCount: 0..WRITE_COUNT;
  Stage: 0..STAGE_COUNT - 1;
  BeatCount: 0..MAX_BEATS;
  Length: 1..MAX_BEATS;
  Age: 0..LATENCY_LIMIT;
  InvalidateCount: 0..INVALIDATE_COUNT;
  Rank: 0..7;
  Progress: 0..((WRITE_COUNT * (14 * MAX_BEATS + 1) + 1) * 4 + 3)
                * (3 * ENTRY_COUNT + 1) * 2 + 1;

  Location: enum { UNUSED, PIPELINE, DIRECT, HELD, PARKED, RELEASING, DONE };
  EntryState: enum { FREE, OUTSTANDING, DISCARDED, RETURNED };

  -- A translation is doomed when the host invalidates its page.
  Translation: record
    translated: boolean;
    doomed: boolean;
  end;

  -- PIPELINE covers a header in stages 0 to 3 before its decision.
  -- lookupHit and translation are taken at the tag read, countHeld at
  -- the count read, and age counts cycles since acceptance.
  WriteRecord: record
    location: Location;
    queue: Queue;
    page: Page;
    relaxed: boolean;
    length: Length;
    beatsIn: BeatCount;
    beatsBuffered: BeatCount;
    beatsOut: BeatCount;
    lookupHit: boolean;
    translation: Translation;
    countHeld: boolean;
    entry: Entry;
    age: Age;
  end;

  Beat: record
    valid: boolean;
    write: WriteId;
    tail: boolean;
  end;

  EntryRecord: record
    state: EntryState;
    page: Page;
    translation: Translation;
    fill: boolean;
    matched: boolean;
  end;

  WayRecord: record
    valid: boolean;
    page: Page;
    translation: Translation;
  end;

  Decision: record
    valid: boolean;
    queue: Queue;
    held: boolean;
  end;

var
  writes: array [WriteId] of WriteRecord;
  nextWrite: WriteCount;
  ingressWrite: WriteId;
  ingressOpen: boolean;
  stages: array [Stage] of Beat;
  previous: Decision;
  heldCount: array [Queue] of WriteCount;
  entries: array [Entry] of EntryRecord;
  ways: array [Way] of WayRecord;
  releaseActive: boolean;
  releaseWrite: WriteId;
  outputOpen: boolean;
  outputWrite: WriteId;

  -- Invalidation
  invalidatesUsed: InvalidateCount;
  invalidateActive: boolean;
  invalidatePage: Page;
  clearPending: boolean;
  invalidateDone: boolean;

-- Translations

function untranslated(): Translation;
var t: Translation;
begin
  t.translated := false;
  t.doomed := false;
  return t;
end;

function success(): Translation;
var t: Translation;
begin
  t.translated := true;
  t.doomed := false;
  return t;
end;

function carries(w: WriteId): boolean;
begin
  return !isundefined(writes[w].translation.translated);
end;

-- Queries

function isHeld(w: WriteId): boolean;
begin
  return writes[w].location = HELD | writes[w].location = PARKED;
end;

function inSlice(w: WriteId): boolean;
begin
  return writes[w].location != UNUSED & writes[w].location != DONE;
end;

function heldUnder(w: WriteId; e: Entry): boolean;
begin
  return writes[w].location = HELD & writes[w].entry = e;
end;

function entryEmpty(e: Entry): boolean;
begin
  return forall w: WriteId do !heldUnder(w, e) end;
end;

function entryHead(e: Entry; w: WriteId): boolean;
begin
  return heldUnder(w, e)
       & forall v: WriteId do v < w -> !heldUnder(v, e) end;
end;

function olderHeldInQueue(w: WriteId): boolean;
begin
  return exists v: WriteId do
    v < w & isHeld(v) & writes[v].queue = writes[w].queue
  end;
end;

function heldIn(q: Queue): WriteCount;
var count: WriteCount;
begin
  count := 0;
  for w: WriteId do
    if isHeld(w) & writes[w].queue = q then
      count := count + 1;
    end;
  end;
  return count;
end;

function parkedAny(): boolean;
begin
  return exists w: WriteId do writes[w].location = PARKED end;
end;

function releasable(e: Entry): boolean;
begin
  return (entries[e].state = RETURNED | entries[e].state = DISCARDED)
       & exists w: WriteId do entryHead(e, w) & !olderHeldInQueue(w) end;
end;

function releaseWanted(): boolean;
begin
  return exists e: Entry do releasable(e) end;
end;

function hasTranslation(w: WriteId): boolean;
begin
  return writes[w].location = HELD
       & (entries[writes[w].entry].state = RETURNED
          | entries[writes[w].entry].state = DISCARDED);
end;

-- A queue whose held writes all have their translations drains first.
function drainStall(): boolean;
begin
  return exists q: Queue do
    (exists w: WriteId do isHeld(w) & writes[w].queue = q end)
    & forall w: WriteId do
        (isHeld(w) & writes[w].queue = q) -> hasTranslation(w)
      end
  end;
end;

function pipelineEmpty(): boolean;
begin
  return forall s: Stage do s < OUTPUT_STAGE -> !stages[s].valid end;
end;

-- Stalls act only on the first beat of a write, so an accepted write
-- always completes its beats.
function inReady(): boolean;
begin
  return ingressOpen
       | !(releaseActive | releaseWanted() | parkedAny() | drainStall());
end;

function quiet(): boolean;
begin
  return (forall w: WriteId do !inSlice(w) end)
       & (forall e: Entry do entries[e].state = FREE end)
       & !invalidateActive & !clearPending & !releaseActive & !ingressOpen
       & (forall s: Stage do !stages[s].valid end);
end;

-- Writes that inv_done waits for
function underInvalidation(w: WriteId): boolean;
begin
  if !inSlice(w) then
    return false;
  end;
  if carries(w) then
    if writes[w].translation.doomed then
      return true;
    end;
  end;
  if writes[w].location = HELD then
    if entries[writes[w].entry].matched then
      return true;
    end;
    if entries[writes[w].entry].state = RETURNED then
      return entries[writes[w].entry].translation.doomed;
    end;
  end;
  return false;
end;

-- Table updates

procedure clearWrite(w: WriteId; where: Location);
begin
  undefine writes[w];
  writes[w].location := where;
end;

procedure freeEntry(e: Entry);
begin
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

procedure holdUnder(w: WriteId; e: Entry);
begin
  writes[w].location := HELD;
  writes[w].entry := e;
  undefine writes[w].translation;
end;

function freeEntryAny(): boolean;
begin
  return exists e: Entry do entries[e].state = FREE end;
end;

-- Free entries are all alike, so taking the first one keeps symmetry.
procedure allocate(w: WriteId; hit: boolean);
var done: boolean;
begin
  done := false;
  for e: Entry do
    if !done & entries[e].state = FREE then
      done := true;
      entries[e].page := writes[w].page;
      entries[e].fill := false;
      entries[e].matched := false;
      if hit then
        entries[e].state := RETURNED;
        entries[e].translation := writes[w].translation;
      else
        entries[e].state := OUTSTANDING;
        undefine entries[e].translation;
      end;
      holdUnder(w, e);
    end;
  end;
  assert done "allocation without a free entry";
end;

function mergeable(e: Entry; p: Page): boolean;
begin
  return entries[e].state = OUTSTANDING & entries[e].page = p;
end;

-- Merge a held write into an outstanding entry or allocate one for it,
-- else park it. While any write is parked, every held write parks behind
-- it. A write still in flight that merged instead could fill every entry
-- with writes that wait behind the parked one, which then never gets an
-- entry.
procedure place(w: WriteId; hit: boolean; inOrder: boolean);
begin
  if !inOrder then
    writes[w].location := PARKED;
    return;
  end;
  if !hit then
    for e: Entry do
      if mergeable(e, writes[w].page) then
        cover "a miss merges into an outstanding entry" true;
        holdUnder(w, e);
        return;
      end;
    end;
  end;
  if freeEntryAny() then
    allocate(w, hit);
    return;
  end;
  writes[w].location := PARKED;
end;

-- Clock edge steps

-- Transfer the beat in the output register
procedure transfer();
var w: WriteId;
begin
  if stages[OUTPUT_STAGE].valid then
    w := stages[OUTPUT_STAGE].write;
    if outputOpen then
      if w != outputWrite | !stages[OUTPUT_STAGE].tail then
        error "beats of two writes interleaved on out_*";
      end;
    elsif stages[OUTPUT_STAGE].tail then
      error "data beat without its header on out_*";
    end;

    if !stages[OUTPUT_STAGE].tail then
      -- Check queue order
      for v: WriteId do
        if v < w & inSlice(v) then
          if writes[v].queue = writes[w].queue & writes[v].beatsOut = 0 then
            if !(writes[w].location = DIRECT & writes[w].relaxed
                 & isHeld(v)) then
              error "write passed an earlier write of its queue";
            end;
            cover "a relaxed hit passes a held write" true;
          end;
        end;
      end;

      -- Check latency of a direct write
      if writes[w].location = DIRECT then
        if writes[w].age + 1 > LATENCY_LIMIT then
          error "direct write left later than the latency limit";
        end;
        cover "a direct write leaves 5 cycles after acceptance"
          writes[w].age + 1 = 5;
        undefine writes[w].age;
      end;

      -- Check translation age
      if writes[w].translation.translated & writes[w].translation.doomed
         & invalidateDone then
        error "write left with a translation after inv_done";
      end;
      cover "a write leaves with the old translation before inv_done"
        INVALIDATE_COUNT = 0
        | (writes[w].translation.translated & writes[w].translation.doomed);
    end;

    writes[w].beatsOut := writes[w].beatsOut + 1;
    if writes[w].beatsOut = writes[w].length then
      outputOpen := false;
      undefine outputWrite;
      clearWrite(w, DONE);
    else
      outputOpen := true;
      outputWrite := w;
    end;
    undefine stages[OUTPUT_STAGE];
    stages[OUTPUT_STAGE].valid := false;
  end;
end;

procedure loadOutput(w: WriteId; tail: boolean);
begin
  if stages[OUTPUT_STAGE].valid then
    error "output register taken twice in one cycle";
  end;
  stages[OUTPUT_STAGE].valid := true;
  stages[OUTPUT_STAGE].write := w;
  stages[OUTPUT_STAGE].tail := tail;
end;

-- Load the next release beat, or start a release from entry e
procedure release(start: boolean; e: Entry);
var w: WriteId;
begin
  if releaseActive then
    loadOutput(releaseWrite, true);
    releaseActive := false;
    undefine releaseWrite;
  elsif start then
    for v: WriteId do
      if entryHead(e, v) then
        w := v;
      end;
    end;
    assert writes[w].beatsBuffered = writes[w].length
      "release started before its last beat was buffered";
    if entries[e].state = RETURNED then
      writes[w].translation := entries[e].translation;
    else
      writes[w].translation := untranslated();
    end;
    writes[w].location := RELEASING;
    undefine writes[w].entry;
    undefine writes[w].beatsBuffered;
    heldCount[writes[w].queue] := heldCount[writes[w].queue] - 1;
    loadOutput(w, false);
    if writes[w].length > 1 then
      releaseActive := true;
      releaseWrite := w;
    end;
    cover "a two-beat write is released"
      MAX_BEATS = 1 | writes[w].length > 1;
    cover "a discarded entry is released"
      INVALIDATE_COUNT = 0 | entries[e].state = DISCARDED;
    tryFreeReturned(e);
  end;
end;

-- Give the oldest parked write an entry when one is free
procedure unpark();
var found: boolean;
begin
  found := false;
  for w: WriteId do
    if !found & writes[w].location = PARKED then
      found := true;
      place(w, carries(w), true);
      cover "a parked write takes an entry" writes[w].location = HELD;
    end;
  end;
end;

-- Decide the header in stage 3 and route its beats
procedure decide();
var w: WriteId;
    hit: boolean;
    held: boolean;
begin
  if !stages[DECISION_STAGE].valid then
    previous.valid := false;
    undefine previous.queue;
    undefine previous.held;
    return;
  end;
  w := stages[DECISION_STAGE].write;

  -- Route a data beat behind its header
  if stages[DECISION_STAGE].tail then
    previous.valid := false;
    undefine previous.queue;
    undefine previous.held;
    if writes[w].location = DIRECT then
      loadOutput(w, true);
    else
      writes[w].beatsBuffered := writes[w].beatsBuffered + 1;
    end;
    return;
  end;

  -- Look up returned translations in the miss table
  hit := writes[w].lookupHit;
  if !hit then
    for e: Entry do
      if entries[e].state = RETURNED & entries[e].page = writes[w].page
         & entries[e].fill & !hit then
        hit := true;
        writes[w].translation := entries[e].translation;
        cover "a miss finds its translation in the miss table" true;
      end;
    end;
  end;
  undefine writes[w].lookupHit;

  -- Ordering from the registered count, the write ahead bypassed
  held := writes[w].countHeld
        | (previous.valid & previous.queue = writes[w].queue & previous.held);
  cover "the bypass holds a write" held & !writes[w].countHeld;
  undefine writes[w].countHeld;

  if hit & (!held | writes[w].relaxed) then
    writes[w].location := DIRECT;
    loadOutput(w, false);
  else
    if !hit then
      undefine writes[w].translation;
    end;
    writes[w].beatsBuffered := 1;
    heldCount[writes[w].queue] := heldCount[writes[w].queue] + 1;
    undefine writes[w].age;
    cover "a hit is held for ordering" hit;
    place(w, hit, !parkedAny());
    cover "a write parks" writes[w].location = PARKED;
  end;

  previous.valid := true;
  previous.queue := writes[w].queue;
  previous.held := writes[w].location != DIRECT;
end;

-- Read tags in stage 1 and the held count in stage 2, from the values
-- registered before this edge
procedure read();
var w: WriteId;
begin
  if stages[COUNT_STAGE].valid & !stages[COUNT_STAGE].tail then
    w := stages[COUNT_STAGE].write;
    writes[w].countHeld := heldCount[writes[w].queue] > 0;
  end;
  if stages[LOOKUP_STAGE].valid & !stages[LOOKUP_STAGE].tail then
    w := stages[LOOKUP_STAGE].write;
    writes[w].lookupHit := false;
    for y: Way do
      if ways[y].valid & ways[y].page = writes[w].page then
        writes[w].lookupHit := true;
        writes[w].translation := ways[y].translation;
      end;
    end;
  end;
end;

-- Move stages 0 to 2 on
procedure advance();
begin
  stages[DECISION_STAGE] := stages[COUNT_STAGE];
  stages[COUNT_STAGE] := stages[LOOKUP_STAGE];
  stages[LOOKUP_STAGE] := stages[0];
  undefine stages[0];
  stages[0].valid := false;
end;

procedure complete(e: Entry; refused: boolean);
begin
  switch entries[e].state
  case OUTSTANDING:
    entries[e].state := RETURNED;
    if refused then
      entries[e].translation := untranslated();
    else
      entries[e].translation := success();
    end;
    entries[e].fill := true;
  case DISCARDED:
    if entryEmpty(e) then
      freeEntry(e);
    else
      entries[e].state := RETURNED;
      entries[e].translation := untranslated();
      entries[e].fill := false;
    end;
  else
    error "completion for an entry with no request";
  end;
end;

procedure invalidate(p: Page);
begin
  invalidatesUsed := invalidatesUsed + 1;
  invalidateActive := true;
  invalidatePage := p;
  clearPending := true;

  -- Doom the old translation wherever it is
  for y: Way do
    if ways[y].valid & ways[y].page = p then
      ways[y].translation.doomed := ways[y].translation.translated;
    end;
  end;
  for w: WriteId do
    if inSlice(w) & carries(w) then
      if writes[w].page = p then
        writes[w].translation.doomed := writes[w].translation.translated;
      end;
    end;
  end;

  -- Discard or clear matching entries
  for e: Entry do
    if entries[e].state != FREE then
      if entries[e].page = p then
        entries[e].matched := true;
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
end;

-- Pulse inv_done once nothing under the invalidation is left
procedure finishInvalidation();
begin
  if invalidateActive & !clearPending then
    if forall w: WriteId do !underInvalidation(w) end then
      for y: Way do
        if ways[y].valid then
          if ways[y].translation.doomed then
            error "inv_done with the old translation cached";
          end;
        end;
      end;
      for e: Entry do
        if entries[e].state = RETURNED then
          if entries[e].translation.doomed then
            error "inv_done with the old translation in the miss table";
          end;
        end;
        if entries[e].state != FREE then
          entries[e].matched := false;
        end;
      end;
      invalidateActive := false;
      invalidateDone := true;
      undefine invalidatePage;
    end;
  end;
end;

-- One clock edge
procedure clock(accept: boolean; q: Queue; p: Page; r: boolean; l: Length;
                tail: boolean; start: boolean; e: Entry);
var w: WriteId;
begin
  read();
  transfer();
  unpark();
  release(start, e);
  decide();
  advance();
  finishInvalidation();

  -- Count cycles since acceptance
  for v: WriteId do
    if !isundefined(writes[v].age) then
      writes[v].age := writes[v].age + 1;
    end;
  end;

  -- Accept at ingress
  if accept then
    w := nextWrite;
    nextWrite := nextWrite + 1;
    writes[w].location := PIPELINE;
    writes[w].queue := q;
    writes[w].page := p;
    writes[w].relaxed := r;
    writes[w].length := l;
    writes[w].beatsIn := 1;
    writes[w].beatsOut := 0;
    writes[w].age := 0;
    stages[0].valid := true;
    stages[0].write := w;
    stages[0].tail := false;
    if l > 1 then
      ingressOpen := true;
      ingressWrite := w;
    end;
  elsif tail then
    w := ingressWrite;
    writes[w].beatsIn := writes[w].beatsIn + 1;
    stages[0].valid := true;
    stages[0].write := w;
    stages[0].tail := true;
    if writes[w].beatsIn = writes[w].length then
      ingressOpen := false;
      undefine ingressWrite;
      undefine writes[w].beatsIn;
    end;
  end;
end;

startstate "reset"
begin
  for w: WriteId do
    clearWrite(w, UNUSED);
  end;
  nextWrite := 0;
  undefine ingressWrite;
  ingressOpen := false;
  for s: Stage do
    undefine stages[s];
    stages[s].valid := false;
  end;
  undefine previous;
  previous.valid := false;
  for q: Queue do
    heldCount[q] := 0;
  end;
  for e: Entry do
    undefine entries[e];
    entries[e].state := FREE;
  end;
  for y: Way do
    undefine ways[y];
    ways[y].valid := false;
  end;
  releaseActive := false;
  undefine releaseWrite;
  outputOpen := false;
  undefine outputWrite;
  invalidatesUsed := 0;
  invalidateActive := false;
  undefine invalidatePage;
  clearPending := false;
  invalidateDone := false;
end;

-- Progress measure

-- Every rule but idle must raise this measure, so the state graph has no
-- cycles and a state that can't reach quiet ends in a stuck state, which
-- the deadlock check reports.
function beatRank(w: WriteId; tail: boolean): Rank;
begin
  for s: Stage do
    if stages[s].valid then
      if stages[s].write = w & stages[s].tail = tail then
        if s = OUTPUT_STAGE then
          return 6;
        end;
        return s + 1;
      end;
    end;
  end;
  switch writes[w].location
  case UNUSED:
    return 0;
  case DONE:
    return 7;
  case PIPELINE, DIRECT:
    if !tail | writes[w].length = 1 then
      return 7;
    end;
    return 0;
  case HELD, PARKED:
    if tail & writes[w].length = 1 then
      return 7;
    elsif !tail | writes[w].beatsBuffered = writes[w].length then
      return 5;
    end;
    return 0;
  case RELEASING:
    if !tail | writes[w].length = 1 then
      return 7;
    end;
    return 5;
  end;
end;

function writeRank(w: WriteId): 0..14 * MAX_BEATS + 1;
var rank: 0..14 * MAX_BEATS + 1;
begin
  rank := 2 * beatRank(w, false);
  if MAX_BEATS > 1 then
    rank := rank + 2 * beatRank(w, true);
  end;
  switch writes[w].location
  case DIRECT, HELD, RELEASING, DONE:
    rank := rank + 1;
  end;
  return rank;
end;

function entryRank(e: Entry): 0..3;
begin
  switch entries[e].state
  case FREE:
    return 3;
  case RETURNED:
    if entries[e].fill then
      return 1;
    end;
    return 2;
  end;
  return 0;
end;

function progress(): Progress;
var writeSum: 0..WRITE_COUNT * (14 * MAX_BEATS + 1);
    invalidateRank: 0..3;
    entrySum: 0..3 * ENTRY_COUNT;
begin
  writeSum := 0;
  for w: WriteId do
    writeSum := writeSum + writeRank(w);
  end;
  invalidateRank := 0;
  if invalidateDone then
    invalidateRank := 3;
  elsif invalidateActive & clearPending then
    invalidateRank := 1;
  elsif invalidateActive then
    invalidateRank := 2;
  end;
  entrySum := 0;
  for e: Entry do
    entrySum := entrySum + entryRank(e);
  end;
  return ((writeSum * 4 + invalidateRank) * (3 * ENTRY_COUNT + 1)
          + entrySum) * 2
         + (previous.valid ? 0 : 1);
end;

procedure advanced(before: Progress);
begin
  assert progress() > before "rule made no progress";
end;

function unparkPossible(): boolean;
begin
  return exists w: WriteId do
    writes[w].location = PARKED
    & (forall v: WriteId do v < w -> writes[v].location != PARKED end)
    & (freeEntryAny()
       | (!carries(w) & exists e: Entry do mergeable(e, writes[w].page) end))
  end;
end;

function invalidationCanFinish(): boolean;
begin
  return invalidateActive & !clearPending
       & forall w: WriteId do !underInvalidation(w) end;
end;

-- An edge without work would leave the state as it is, so it is not a
-- step of the model.
function edgeHasWork(): boolean;
begin
  return !pipelineEmpty() | stages[OUTPUT_STAGE].valid | releaseActive
       | previous.valid | unparkPossible() | invalidationCanFinish();
end;

function releaseCanStart(): boolean;
begin
  return !releaseActive & pipelineEmpty() & !ingressOpen & releaseWanted();
end;

function lookupBusy(): boolean;
begin
  return stages[LOOKUP_STAGE].valid & !stages[LOOKUP_STAGE].tail;
end;

-- Host events between two edges, in any number and order

ruleset e: Entry; refused: boolean do
  rule "completion"
    entries[e].state = OUTSTANDING | entries[e].state = DISCARDED
  ==>
  var before: Progress;
  begin
    before := progress();
    complete(e, refused);
    advanced(before);
  end;
end;

ruleset p: Page do
  rule "invalidation"
    invalidatesUsed < INVALIDATE_COUNT
  ==>
  var before: Progress;
  begin
    before := progress();
    invalidate(p);
    advanced(before);
  end;
end;

-- Fills and the invalidation's clear

-- The sequencer writes the cache in a cycle in which stage 1 holds no
-- header, so no tag read sees a half-written line.
ruleset e: Entry; y: Way do
  rule "write fill"
    entries[e].state = RETURNED & entries[e].fill & !lookupBusy()
    & ((ways[y].valid & ways[y].page = entries[e].page)
       | (!exists z: Way do ways[z].valid & ways[z].page = entries[e].page end
          & (!ways[y].valid | forall z: Way do ways[z].valid end)))
  ==>
  var before: Progress;
  begin
    before := progress();
    cover "a fill replaces a way"
      PAGE_COUNT <= WAY_COUNT
      | (ways[y].valid & ways[y].page != entries[e].page);
    ways[y].valid := true;
    ways[y].page := entries[e].page;
    ways[y].translation := entries[e].translation;
    entries[e].fill := false;
    tryFreeReturned(e);
    advanced(before);
  end;
end;

rule "clear cache"
  clearPending & !lookupBusy()
==>
var before: Progress;
begin
  before := progress();
  for y: Way do
    if ways[y].valid & ways[y].page = invalidatePage then
      undefine ways[y];
      ways[y].valid := false;
    end;
  end;
  clearPending := false;
  advanced(before);
end;

-- Clock edges

ruleset q: Queue; p: Page; r: boolean; l: Length do
  rule "edge, accept a write"
    nextWrite < WRITE_COUNT & !ingressOpen & inReady()
  ==>
  var e: Entry;
      before: Progress;
  begin
    before := progress();
    undefine e;
    clock(true, q, p, r, l, false, false, e);
    advanced(before);
  end;
end;

rule "edge, accept a data beat"
  ingressOpen
==>
var q: Queue;
    p: Page;
    l: Length;
    e: Entry;
    before: Progress;
begin
  before := progress();
  undefine q;
  undefine p;
  undefine l;
  undefine e;
  clock(false, q, p, false, l, true, false, e);
  advanced(before);
end;

rule "edge"
  edgeHasWork() & !releaseCanStart()
==>
var q: Queue;
    p: Page;
    l: Length;
    e: Entry;
    before: Progress;
begin
  before := progress();
  undefine q;
  undefine p;
  undefine l;
  undefine e;
  clock(false, q, p, false, l, false, false, e);
  advanced(before);
end;

-- A release starts only with the ingress pipeline empty.
ruleset e: Entry do
  rule "edge, start a release"
    releaseCanStart() & releasable(e)
  ==>
  var q: Queue;
      p: Page;
      l: Length;
      before: Progress;
  begin
    before := progress();
    undefine q;
    undefine p;
    undefine l;
    clock(false, q, p, false, l, false, true, e);
    advanced(before);
  end;
end;

rule "idle"
  quiet()
==>
begin
end;

-- Properties

invariant "held count matches held writes"
  forall q: Queue do heldCount[q] = heldIn(q) end;

invariant "a held write sits on a live entry"
  forall w: WriteId do
    writes[w].location = HELD -> entries[writes[w].entry].state != FREE
  end;

-- The model runs at two sizes. A cover that a size can't reach is
-- written as met at that size.
cover "a drained queue stalls ingress"
  QUEUE_COUNT = 1 | (drainStall() & !releaseWanted());

cover "two writes are parked"
  WRITE_COUNT < 5
  | exists v: WriteId do exists w: WriteId do
      v < w & writes[v].location = PARKED & writes[w].location = PARKED
    end end;

cover "a discarded entry holds writes"
  INVALIDATE_COUNT = 0
  | exists e: Entry do entries[e].state = DISCARDED & !entryEmpty(e) end;
