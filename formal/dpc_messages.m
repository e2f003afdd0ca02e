-- Redstart-DPC tap messages

const
  ENTRY_COUNT : 2;
  SLOT_COUNT : 2;
  BANK_QUEUE_DEPTH : 1;
  LOST_QUEUE_DEPTH : 1;
  SOURCE_COUNT : 1;
  TRANSACTION_LIMIT : 3;
  TIMEOUT_TICKS : 2;
  SNOOP_TICKS : 1;
  DRAIN_LIMIT : 16;

  -- Runs with four transactions need a cut to finish within five minutes:
  -- either the first OPENING_SNOOPS transactions are snoops answered without
  -- data, or all transactions take one line (LINE_COUNT of 1).
  OPENING_SNOOPS : 0;
  LINE_COUNT : 2;

  -- Rules decided from the model runs. Flipping one of them brings back the
  -- specification as first written (an error where it gave no outcome), or
  -- lets the slice use a merge order that the decisions rule out, and the run
  -- then stops on its counterexample.
  REQUEST_TAKES_ENTRY_FROM_BEAT : true;
  SNOOP_KEY_HIT_FIRST : true;
  KEPT_SNOOP_KEEPS_ENTRY : true;
  WRITE_FIRST_MERGE : false;
  MERGE_INTO_RETRIED_FILL : false;
  SPLIT_LINE_UNKNOWN : true;
  ATTACH_AFTER_DATA_UNKNOWN : true;
  RECLAIM_PICK_REFUSED : true;
  SECOND_WRITE_HOLDS_LINE : false;
  FIRST_KEY_HIT_DROPS_KEPT_KEY : true;
  WRITE_AFTER_SNOOP_DATA_UNKNOWN : true;

type
  Entry : 0..ENTRY_COUNT-1;
  KeyIndex : 0..1;
  Half : 0..1;
  Age : 0..TIMEOUT_TICKS;
  QueueIndex : 0..BANK_QUEUE_DEPTH-1;
  QueueCount : 0..BANK_QUEUE_DEPTH;
  LostIndex : 0..LOST_QUEUE_DEPTH-1;
  LostCount : 0..LOST_QUEUE_DEPTH;
  NewLostCount : 0..8;
  SlotCount : 0..SLOT_COUNT;
  BeatChoice : 0..SLOT_COUNT;

  Line : scalarset(LINE_COUNT);
  TxnId : scalarset(2);
  SrcId : scalarset(SOURCE_COUNT);
  Value : scalarset(2);
  Slot : scalarset(SLOT_COUNT);

  Tap : enum { FILL_TAP, WRITEBACK_TAP, SNOOP_TAP };
  KeyType : enum { FILL_KEY, WRITE_KEY, SNOOP_KEY };
  HalfClass : enum { FILL_HALF, CLEAN_HALF, DIRTY_HALF, FULL_HALF, PARTIAL_HALF };
  Request : enum {
    READ_NO_SNP, READ_FORWARDED, WRITE_EVICT_CLEAN,
    WRITE_UNIQUE_FULL, WRITE_UNIQUE_PARTIAL, READ_RETRIED, READ_RETRY, WRITE_RETRIED
  };
  SnoopResponse : enum {
    SNOOP_NO_DATA, SNOOP_CLEAN, SNOOP_DIRTY, SNOOP_FORWARD
  };
  RequestAction : enum { NO_ACTION, REPLACE, RENEW, ATTACH, JOIN, ALLOCATE, RECLAIM, REFUSE };
  StoreState : enum { STORE_INVALID, STORE_KNOWN, STORE_UNKNOWN };
  Phase : enum { REQUEST_PHASE, SNOOP_PHASE, BEAT_PHASE };

  HalfSet : array [Half] of boolean;

  Key : record
    used : boolean;
    kind : KeyType;
    txn : TxnId;
    src : SrcId;
    class : HalfClass;
    expect : HalfSet;
    slot : Slot;
  end;

  TrackerEntry : record
    valid : boolean;
    line : Line;
    key : array [KeyIndex] of Key;
    present : HalfSet;
    owner : array [Half] of KeyIndex;
    value : array [Half] of Value;
    age : Age;
    closed : boolean;
    split : boolean;
  end;

  EntryArray : array [Entry] of TrackerEntry;
  EntryFlags : array [Entry] of boolean;

  Transaction : record
    live : boolean;
    fresh : boolean;
    kind : KeyType;
    class : HalfClass;
    line : Line;
    txn : TxnId;
    src : SrcId;
    expect : HalfSet;
    plan : HalfSet;
    pending : HalfSet;
    value : array [Half] of Value;
    paired : boolean;
    awaitingRetry : boolean;
    merged : HalfSet;
    dropped : boolean;
    retired : boolean;
  end;

  LineRecord : record
    invalidation : boolean;
    line : Line;
    present : HalfSet;
    class : array [Half] of HalfClass;
    value : array [Half] of Value;
  end;

  BankLine : record
    state : StoreState;
    tag : Line;
    signature : array [Half] of Value;
  end;

var
  phase : Phase;
  presented : 0..TRANSACTION_LIMIT;
  draining : boolean;
  drainCycles : 0..DRAIN_LIMIT;
  requestSlot : Slot;
  snoopSlot : Slot;
  beatSlot : array [Tap] of Slot;
  beatHalf : array [Tap] of Half;

  tracker : array [Entry] of TrackerEntry;
  transactions : array [Slot] of Transaction;
  newest : array [Line] of array [Half] of Value;
  waiting : array [KeyType] of BeatChoice;

  bankQueue : array [QueueIndex] of LineRecord;
  bankQueueCount : QueueCount;
  lostQueue : array [LostIndex] of Line;
  lostQueueCount : LostCount;
  suspended : boolean;
  store : BankLine;

-- Key and entry helpers

function KeyMatches(key : Key; transaction : Transaction) : boolean;
begin
  return key.used
       & key.kind = transaction.kind
       & key.txn = transaction.txn
       & key.src = transaction.src;
end;

function IsSnoopEntry(entry : TrackerEntry) : boolean;
begin
  return entry.valid & entry.key[0].kind = SNOOP_KEY & !entry.key[1].used;
end;

function HasHalf(entry : TrackerEntry) : boolean;
begin
  return entry.present[0] | entry.present[1];
end;

function Expired(entry : TrackerEntry) : boolean;
begin
  return entry.valid
       & (entry.age = TIMEOUT_TICKS
          | (IsSnoopEntry(entry) & !HasHalf(entry) & entry.age >= SNOOP_TICKS));
end;

-- A fill half ranks below write and snoop data. Between halves of one rank
-- the second key ranks higher.
function Outranks(incoming : KeyIndex; incomingClass : HalfClass;
                  holder : KeyIndex; holderClass : HalfClass) : boolean;
begin
  if (incomingClass = FILL_HALF) != (holderClass = FILL_HALF) then
    return holderClass = FILL_HALF;
  end;
  return incoming = 1 & holder = 0;
end;

function MakeKey(transaction : Transaction; slot : Slot) : Key;
var
  key : Key;
begin
  key.used := true;
  key.kind := transaction.kind;
  key.txn := transaction.txn;
  key.src := transaction.src;
  key.class := transaction.class;
  key.expect := transaction.expect;
  key.slot := slot;
  return key;
end;

function NewEntry(slot : Slot) : TrackerEntry;
var
  entry : TrackerEntry;
begin
  undefine entry;
  entry.valid := true;
  entry.line := transactions[slot].line;
  entry.key[0] := MakeKey(transactions[slot], slot);
  entry.key[1].used := false;
  entry.present[0] := false;
  entry.present[1] := false;
  entry.age := 0;
  entry.closed := false;
  entry.split := false;
  return entry;
end;

function KeptEntry(old : TrackerEntry; key : Key) : TrackerEntry;
var
  entry : TrackerEntry;
begin
  undefine entry;
  entry.valid := true;
  entry.line := old.line;
  entry.key[0] := key;
  entry.key[1].used := false;
  entry.present[0] := false;
  entry.present[1] := false;
  entry.age := 0;
  entry.closed := true;
  entry.split := old.split;
  return entry;
end;

function EmptyEntry() : TrackerEntry;
var
  entry : TrackerEntry;
begin
  undefine entry;
  entry.valid := false;
  return entry;
end;

function WaitsForOwnHalves(entry : TrackerEntry; k : KeyIndex) : boolean;
begin
  return exists h : Half do
    entry.key[k].expect[h] & !(entry.present[h] & entry.owner[h] = k)
  end;
end;

-- Completion: every half that the keys expect is present (both when the keys
-- expect none), and a first write key with a fill second key holds its own
-- beat in every half it expects.
function Complete(entry : TrackerEntry) : boolean;
var
  need : HalfSet;
  any : boolean;
begin
  any := false;
  for h : Half do
    need[h] := entry.key[0].expect[h] | (entry.key[1].used & entry.key[1].expect[h]);
    any := any | need[h];
  end;
  for h : Half do
    if (need[h] | !any) & !entry.present[h] then
      return false;
    end;
  end;
  if entry.key[0].kind = WRITE_KEY & entry.key[1].used & entry.key[1].kind = FILL_KEY
     & WaitsForOwnHalves(entry, 0) then
    return false;
  end;
  if SECOND_WRITE_HOLDS_LINE & entry.key[1].used & entry.key[1].kind = WRITE_KEY
     & WaitsForOwnHalves(entry, 1) then
    return false;
  end;
  return true;
end;

-- A half that the second key awaits and has not written. A snoop key, which
-- expects none, awaits both.
function SecondKeyOwes(entry : TrackerEntry; h : Half) : boolean;
begin
  return (entry.key[1].expect[h] | !(entry.key[1].expect[0] | entry.key[1].expect[1]))
       & !(entry.present[h] & entry.owner[h] = 1);
end;

-- A second snoop or write key with halves still to come outlives its
-- completed line
function KeepsSecondKey(entry : TrackerEntry) : boolean;
begin
  if !entry.key[1].used then
    return false;
  end;
  if entry.key[1].kind = FILL_KEY
     | (entry.key[1].kind = WRITE_KEY & SECOND_WRITE_HOLDS_LINE) then
    return false;
  end;
  return SecondKeyOwes(entry, 0) | SecondKeyOwes(entry, 1);
end;

-- A key that attaches after data marks the entry split. A write key is
-- exempt unless the first key is a snoop, whose half can be older than a
-- line that another snoop entry of the same line has already stored.
function AttachMarksSplit(entry : TrackerEntry; kind : KeyType) : boolean;
begin
  if !HasHalf(entry) then
    return false;
  end;
  if kind = WRITE_KEY then
    return WRITE_AFTER_SNOOP_DATA_UNKNOWN & entry.key[0].kind = SNOOP_KEY;
  end;
  return ATTACH_AFTER_DATA_UNKNOWN;
end;

-- One half of a forwarded line holds the line until the other half's
-- transaction has joined it.
function AwaitsPartner(transaction : Transaction) : boolean;
begin
  return transaction.kind != WRITE_KEY & !transaction.paired
       & transaction.plan[0] != transaction.plan[1];
end;

function Busy(transaction : Transaction) : boolean;
begin
  return transaction.live
       & (transaction.pending[0] | transaction.pending[1]
          | AwaitsPartner(transaction) | transaction.awaitingRetry);
end;

-- Count the transactions that have a beat waiting for each tap. The count
-- follows from the transactions, so it adds no states.
procedure CountWaiting();
begin
  for kind : KeyType do
    waiting[kind] := 0;
  end;
  for s : Slot do
    if transactions[s].live & !transactions[s].fresh
       & (transactions[s].pending[0] | transactions[s].pending[1]) then
      waiting[transactions[s].kind] := waiting[transactions[s].kind] + 1;
    end;
  end;
end;

-- Lost updates and transactions

procedure DropKeys(entry : TrackerEntry);
begin
  for k : KeyIndex do
    if entry.key[k].used & !isundefined(entry.key[k].slot) then
      transactions[entry.key[k].slot].dropped := true;
    end;
  end;
end;

procedure RetireKeys(entry : TrackerEntry);
begin
  for k : KeyIndex do
    if entry.key[k].used & !isundefined(entry.key[k].slot) then
      transactions[entry.key[k].slot].retired := true;
    end;
  end;
end;

function LostUpdateWaiting() : boolean;
begin
  if lostQueueCount > 0 then
    return true;
  end;
  for i : QueueIndex do
    if i < bankQueueCount & bankQueue[i].invalidation then
      return true;
    end;
  end;
  return false;
end;

function AllClean(item : LineRecord) : boolean;
begin
  for h : Half do
    if item.present[h] & item.class[h] != CLEAN_HALF then
      return false;
    end;
  end;
  return true;
end;

-- Bank line store

procedure BankStep();
var
  item : LineRecord;
  hit : boolean;
  partial : boolean;
  stored : 0..2;
  present : 0..2;
  storing : boolean;
begin
  item := bankQueue[0];
  for i : QueueIndex do
    if i + 1 < bankQueueCount then
      bankQueue[i] := bankQueue[i + 1];
    end;
  end;
  undefine bankQueue[bankQueueCount - 1];
  bankQueueCount := bankQueueCount - 1;

  hit := store.state != STORE_INVALID & store.tag = item.line;

  -- Invalidate on a tag hit only
  if item.invalidation then
    if hit then
      undefine store;
      store.state := STORE_INVALID;
    end;
    return;
  end;

  partial := false;
  stored := 0;
  present := 0;
  storing := false;
  for h : Half do
    if item.present[h] then
      present := present + 1;
      if item.class[h] = PARTIAL_HALF then
        partial := true;
      end;
      if item.class[h] != CLEAN_HALF then
        storing := true;
      end;
    end;
  end;

  if hit then
    -- Compare clean halves, store the others
    for h : Half do
      if item.present[h] then
        switch item.class[h]
        case CLEAN_HALF:
          if store.state = STORE_KNOWN & !suspended & !LostUpdateWaiting() then
            if store.signature[h] != item.value[h] then
              error "clean half differs from the stored signature (false flag)";
            end;
          end;
        case FILL_HALF, DIRTY_HALF, FULL_HALF:
          if store.state != STORE_UNKNOWN then
            store.signature[h] := item.value[h];
          end;
          stored := stored + 1;
        case PARTIAL_HALF:
        end;
      end;
    end;
    if partial | (store.state = STORE_UNKNOWN & stored = 1) then
      undefine store.signature;
      store.state := STORE_UNKNOWN;
    elsif store.state = STORE_UNKNOWN & stored = 2 then
      for h : Half do
        store.signature[h] := item.value[h];
      end;
      store.state := STORE_KNOWN;
    end;
  elsif storing then
    -- Replace the resident line
    undefine store;
    store.tag := item.line;
    if partial | present < 2 then
      store.state := STORE_UNKNOWN;
    else
      store.state := STORE_KNOWN;
      for h : Half do
        store.signature[h] := item.value[h];
      end;
    end;
  end;
end;

procedure Rearm();
begin
  for e : Entry do
    tracker[e] := EmptyEntry();
  end;
  for s : Slot do
    if transactions[s].live then
      transactions[s].dropped := true;
    end;
  end;
  undefine bankQueue;
  bankQueueCount := 0;
  undefine lostQueue;
  lostQueueCount := 0;
  suspended := false;
  undefine store;
  store.state := STORE_INVALID;
end;

-- A request that cannot join the live entry of its line is assembled apart
-- from it, and the two lines can reach the bank in either order. Both entries
-- then retire with an unknown signature. Entries of different snooped nodes
-- are left alone, because only one of them can carry changed data.
procedure MarkSplitLine(var next : EntryArray; placed : boolean; placedEntry : Entry;
                        line : Line; snoop : boolean);
var
  split : boolean;
begin
  split := false;
  for e : Entry do
    if next[e].valid & next[e].line = line & !(placed & e = placedEntry)
       & !(snoop & next[e].key[0].kind = SNOOP_KEY) then
      split := true;
      next[e].split := true;
    end;
  end;
  if split & placed then
    next[placedEntry].split := true;
  end;
end;

-- One core_clk cycle of the tracker. R1 of the request presented in this
-- cycle and T2 of the beats presented one cycle earlier both act at this
-- edge, against the entries as they were at the start of the cycle. The
-- model therefore lets a beat follow its request by at least one cycle,
-- which is the key contract seen at the tracker.

procedure ClockEdge(tick : boolean);
var
  next : EntryArray;
  written : array [Entry] of array [Half] of boolean;
  writeKey : array [Entry] of array [Half] of KeyIndex;
  beatSeen : array [Entry] of boolean;
  retirePort : array [Entry] of Tap;
  complete : EntryFlags;
  renewed : array [Entry] of boolean;
  retired : array [Tap] of LineRecord;
  retiredValid : array [Tap] of boolean;
  newLost : array [NewLostCount] of Line;
  newLostCount : NewLostCount;
  matches : 0..4;
  hitEntry : Entry;
  hitKey : KeyIndex;
  slot : Slot;
  half : Half;
  requestAction : RequestAction;
  requestEntry : Entry;
  snoopAction : RequestAction;
  snoopEntry : Entry;
  found : boolean;
  snoopKeyHit : boolean;
  snoopHitEntry : Entry;
  snoopOwnEntry : boolean;
  kept : EntryFlags;
  keptWrite : EntryFlags;
  keptKey : Key;
  requestHitKey : KeyIndex;
  snoopHitKey : KeyIndex;
  firstKeyBeat : EntryFlags;
  timedOut : boolean;
  invalidationSent : boolean;
  item : LineRecord;
begin
  next := tracker;
  newLostCount := 0;
  undefine newLost;
  for e : Entry do
    beatSeen[e] := false;
    kept[e] := false;
    keptWrite[e] := false;
    firstKeyBeat[e] := false;
    complete[e] := false;
    renewed[e] := false;
    undefine retirePort[e];
    for h : Half do
      written[e][h] := false;
      undefine writeKey[e][h];
    end;
  end;

  -- Match beats against both keys of every entry
  for t : Tap do
    if !isundefined(beatSlot[t]) then
      slot := beatSlot[t];
      half := beatHalf[t];
      matches := 0;
      for e : Entry do
        for k : KeyIndex do
          if tracker[e].valid & KeyMatches(tracker[e].key[k], transactions[slot]) then
            matches := matches + 1;
            hitEntry := e;
            hitKey := k;
          end;
        end;
      end;
      if matches > 1 then
        error "beat matches keys in two entries";
      end;
      if matches = 0 then
        if !transactions[slot].dropped & !transactions[slot].retired then
          error "beat of a tracked transaction matches no entry";
        end;
      else
        if isundefined(tracker[hitEntry].key[hitKey].slot) then
          error "beat matches a key left behind by a finished transaction";
        end;
        if tracker[hitEntry].key[hitKey].slot != slot then
          error "beat is written into the entry of another transaction";
        end;
        if !beatSeen[hitEntry] then
          beatSeen[hitEntry] := true;
          retirePort[hitEntry] := t;
        end;
        if hitKey = 0 then
          firstKeyBeat[hitEntry] := true;
        end;

        -- Apply the half ownership rule
        if written[hitEntry][half] then
          if writeKey[hitEntry][half] = hitKey then
            error "two beats of one key write one half";
          end;
          if Outranks(hitKey, transactions[slot].class, writeKey[hitEntry][half],
                      next[hitEntry].key[writeKey[hitEntry][half]].class) then
            writeKey[hitEntry][half] := hitKey;
            next[hitEntry].owner[half] := hitKey;
            next[hitEntry].value[half] := transactions[slot].value[half];
          end;
        elsif tracker[hitEntry].present[half]
            & tracker[hitEntry].owner[half] = hitKey then
          error "a key writes a half it has already written";
        elsif !tracker[hitEntry].present[half]
            | Outranks(hitKey, transactions[slot].class, tracker[hitEntry].owner[half],
                       tracker[hitEntry].key[tracker[hitEntry].owner[half]].class) then
          written[hitEntry][half] := true;
          writeKey[hitEntry][half] := hitKey;
          next[hitEntry].present[half] := true;
          next[hitEntry].owner[half] := hitKey;
          next[hitEntry].value[half] := transactions[slot].value[half];
        end;
      end;
      transactions[slot].pending[half] := false;
    end;
  end;

  -- Retire completed entries on the port of their lowest tap
  for p : Tap do
    retiredValid[p] := false;
    undefine retired[p];
  end;
  for e : Entry do
    if next[e].valid & beatSeen[e] then
      if Complete(next[e]) then
        complete[e] := true;
        item.invalidation := false;
        item.line := next[e].line;
        item.present := next[e].present;
        for h : Half do
          if next[e].present[h] & next[e].split then
            item.class[h] := PARTIAL_HALF;
          elsif next[e].present[h] then
            item.class[h] := next[e].key[next[e].owner[h]].class;
          else
            undefine item.class[h];
          end;
        end;
        item.value := next[e].value;
        retired[retirePort[e]] := item;
        retiredValid[retirePort[e]] := true;
        if KeepsSecondKey(next[e]) then
          -- Keep the entry for the halves that the second key owes
          kept[e] := true;
          keptWrite[e] := next[e].key[1].kind = WRITE_KEY;
          keptKey := next[e].key[1];
          for h : Half do
            keptKey.expect[h] := SecondKeyOwes(next[e], h);
          end;
          next[e].key[1].used := false;
          RetireKeys(next[e]);
          next[e] := KeptEntry(next[e], keptKey);
        else
          RetireKeys(next[e]);
          next[e] := EmptyEntry();
        end;
      end;
    end;
  end;

  -- Find key hits for both request taps
  requestAction := NO_ACTION;
  undefine requestEntry;
  snoopAction := NO_ACTION;
  undefine snoopEntry;
  snoopKeyHit := false;
  undefine snoopHitEntry;
  undefine snoopHitKey;
  if !isundefined(snoopSlot) then
    for e : Entry do
      for k : KeyIndex do
        if tracker[e].valid & KeyMatches(tracker[e].key[k], transactions[snoopSlot]) then
          if snoopKeyHit then
            error "snoop key matches two entries";
          end;
          snoopKeyHit := true;
          snoopHitEntry := e;
          snoopHitKey := k;
        end;
      end;
    end;
  end;

  -- R1 lookup for the request tap
  if !isundefined(requestSlot) then
    found := false;
    undefine requestHitKey;
    for e : Entry do
      for k : KeyIndex do
        if tracker[e].valid & KeyMatches(tracker[e].key[k], transactions[requestSlot]) then
          if found then
            error "request key matches two entries";
          end;
          found := true;
          requestEntry := e;
          requestHitKey := k;
        end;
      end;
    end;
    if found then
      if kept[requestEntry] & requestHitKey = 0 & !keptWrite[requestEntry]
         & !KEPT_SNOOP_KEEPS_ENTRY then
        error "retried key meets an entry kept for a silent snoop";
      end;
      if kept[requestEntry] & requestHitKey = 0 & firstKeyBeat[requestEntry] then
        -- The first key's last beat completed the entry, so the request goes on
        undefine requestEntry;
      elsif kept[requestEntry] & requestHitKey = 0 & FIRST_KEY_HIT_DROPS_KEPT_KEY then
        -- The line retires and the kept key is dropped with the entry
        requestAction := REPLACE;
      elsif complete[requestEntry] then
        requestAction := RENEW;
      else
        requestAction := REPLACE;
      end;
    end;
    if requestAction = NO_ACTION then
      for e : Entry do
        if requestAction = NO_ACTION & tracker[e].valid
           & tracker[e].line = transactions[requestSlot].line & !tracker[e].key[1].used
           & !tracker[e].closed then
          if SNOOP_KEY_HIT_FIRST & snoopKeyHit & snoopHitEntry = e then
            -- The snoop's key hit takes this entry, so the request allocates
          else
            requestAction := ATTACH;
            requestEntry := e;
          end;
        end;
      end;
    end;
    if requestAction = NO_ACTION then
      for e : Entry do
        if requestAction = NO_ACTION & !tracker[e].valid then
          requestAction := ALLOCATE;
          requestEntry := e;
        end;
      end;
    end;
    if requestAction = NO_ACTION then
      for e : Entry do
        if requestAction = NO_ACTION & IsSnoopEntry(tracker[e]) & !HasHalf(tracker[e]) then
          if !(SNOOP_KEY_HIT_FIRST & snoopKeyHit & snoopHitEntry = e) then
            requestAction := RECLAIM;
            requestEntry := e;
          elsif RECLAIM_PICK_REFUSED then
            -- The pick comes from entry state alone, so a snoop key hit on it
            -- refuses the request instead of moving it to the next entry.
            requestAction := REFUSE;
          end;
        end;
      end;
    end;
    if requestAction = NO_ACTION then
      requestAction := REFUSE;
    end;

    -- Check the reclaim pick
    if requestAction = RECLAIM then
      for e : Entry do
        if e < requestEntry & IsSnoopEntry(tracker[e]) & !HasHalf(tracker[e]) then
          error "request reclaims a snoop entry above the lowest one";
        end;
      end;
    end;
  end;

  -- R1 lookup for the snoop tap
  if !isundefined(snoopSlot) then
    snoopOwnEntry := false;
    if snoopKeyHit then
      if (requestAction = REPLACE | requestAction = RENEW) & requestEntry = snoopHitEntry then
        -- The request takes the entry and the stale snoop key goes with it
        snoopKeyHit := false;
      elsif (requestAction = ATTACH | requestAction = RECLAIM) & requestEntry = snoopHitEntry then
        -- The request takes the entry and the snoop allocates its own
        snoopKeyHit := false;
        snoopOwnEntry := true;
      elsif kept[snoopHitEntry] & !keptWrite[snoopHitEntry] & !KEPT_SNOOP_KEEPS_ENTRY then
        error "retried key meets an entry kept for a silent snoop";
      elsif kept[snoopHitEntry] & snoopHitKey = 0 & FIRST_KEY_HIT_DROPS_KEPT_KEY then
        -- The line retires and the kept key is dropped with the entry
        snoopAction := REPLACE;
        snoopEntry := snoopHitEntry;
      elsif complete[snoopHitEntry] then
        snoopAction := RENEW;
        snoopEntry := snoopHitEntry;
      else
        snoopAction := REPLACE;
        snoopEntry := snoopHitEntry;
      end;
    end;

    -- Find an existing entry of the same line for the snoop
    if snoopAction = NO_ACTION & !snoopKeyHit & !snoopOwnEntry then
      for e : Entry do
        if snoopAction = NO_ACTION & tracker[e].valid
           & tracker[e].line = transactions[snoopSlot].line & !tracker[e].key[1].used
           & !tracker[e].closed & tracker[e].key[0].kind != SNOOP_KEY then
          if (requestAction = ATTACH | requestAction = REPLACE | requestAction = RENEW)
             & requestEntry = e then
            snoopAction := REFUSE;
          else
            snoopAction := ATTACH;
            snoopEntry := e;
          end;
        end;
      end;
      if snoopAction = REFUSE then
        snoopAction := NO_ACTION;
      elsif snoopAction = NO_ACTION
          & (requestAction = ALLOCATE | requestAction = RECLAIM)
          & transactions[requestSlot].line = transactions[snoopSlot].line then
        snoopAction := JOIN;
        snoopEntry := requestEntry;
      end;
    end;

    if snoopAction = NO_ACTION then
      for e : Entry do
        if !tracker[e].valid
           & !((requestAction = ALLOCATE) & requestEntry = e) then
          snoopAction := ALLOCATE;
          snoopEntry := e;
        end;
      end;
    end;
    if snoopAction = NO_ACTION then
      for e : Entry do
        if IsSnoopEntry(tracker[e]) & !HasHalf(tracker[e])
           & !(requestAction != NO_ACTION & requestAction != REFUSE & requestEntry = e) then
          snoopAction := RECLAIM;
          snoopEntry := e;
        end;
      end;
    end;
    if snoopAction = NO_ACTION then
      snoopAction := REFUSE;
    end;
  end;

  -- Write R1 results into the entries
  if requestAction != NO_ACTION then
    switch requestAction
    case REPLACE, RECLAIM:
      if !REQUEST_TAKES_ENTRY_FROM_BEAT & !complete[requestEntry]
         & (written[requestEntry][0] | written[requestEntry][1]) then
        error "beat and request write one entry in one cycle";
      end;
      DropKeys(next[requestEntry]);
      newLost[newLostCount] := next[requestEntry].line;
      newLostCount := newLostCount + 1;
      next[requestEntry] := NewEntry(requestSlot);
      renewed[requestEntry] := true;
    case RENEW, ALLOCATE:
      next[requestEntry] := NewEntry(requestSlot);
      renewed[requestEntry] := true;
    case ATTACH:
      if complete[requestEntry] then
        next[requestEntry] := NewEntry(requestSlot);
        next[requestEntry].closed := true;
        renewed[requestEntry] := true;
      else
        next[requestEntry].key[1] := MakeKey(transactions[requestSlot], requestSlot);
        if AttachMarksSplit(next[requestEntry], transactions[requestSlot].kind) then
          next[requestEntry].split := true;
        end;
      end;
    case REFUSE:
      transactions[requestSlot].dropped := true;
      newLost[newLostCount] := transactions[requestSlot].line;
      newLostCount := newLostCount + 1;
    end;
  end;

  if snoopAction != NO_ACTION then
    switch snoopAction
    case REPLACE, RECLAIM:
      if !REQUEST_TAKES_ENTRY_FROM_BEAT & !complete[snoopEntry]
         & (written[snoopEntry][0] | written[snoopEntry][1]) then
        error "beat and snoop write one entry in one cycle";
      end;
      DropKeys(next[snoopEntry]);
      newLost[newLostCount] := next[snoopEntry].line;
      newLostCount := newLostCount + 1;
      next[snoopEntry] := NewEntry(snoopSlot);
      renewed[snoopEntry] := true;
    case RENEW, ALLOCATE:
      next[snoopEntry] := NewEntry(snoopSlot);
      renewed[snoopEntry] := true;
    case ATTACH:
      if complete[snoopEntry] then
        next[snoopEntry] := NewEntry(snoopSlot);
        next[snoopEntry].closed := true;
        renewed[snoopEntry] := true;
      else
        next[snoopEntry].key[1] := MakeKey(transactions[snoopSlot], snoopSlot);
        if AttachMarksSplit(next[snoopEntry], SNOOP_KEY) then
          next[snoopEntry].split := true;
        end;
      end;
    case JOIN:
      if requestAction = RECLAIM | requestAction = ALLOCATE then
        next[snoopEntry].key[1] := MakeKey(transactions[snoopSlot], snoopSlot);
      end;
    case REFUSE:
      transactions[snoopSlot].dropped := true;
      newLost[newLostCount] := transactions[snoopSlot].line;
      newLostCount := newLostCount + 1;
    end;
  end;

  -- Mark lines that are assembled in two entries
  if SPLIT_LINE_UNKNOWN then
    if requestAction != NO_ACTION then
      MarkSplitLine(next, requestAction != REFUSE, requestEntry,
                    transactions[requestSlot].line, false);
    end;
    if snoopAction != NO_ACTION then
      MarkSplitLine(next, snoopAction != REFUSE, snoopEntry,
                    transactions[snoopSlot].line, true);
    end;
  end;

  -- Free the lowest expired entry that neither completes nor is taken by R1
  timedOut := false;
  for e : Entry do
    if !timedOut & Expired(tracker[e]) & !complete[e]
       & !(requestAction != NO_ACTION & requestAction != REFUSE & requestEntry = e)
       & !(snoopAction != NO_ACTION & snoopAction != REFUSE & snoopEntry = e) then
      timedOut := true;
      DropKeys(next[e]);
      newLost[newLostCount] := next[e].line;
      newLostCount := newLostCount + 1;
      next[e] := EmptyEntry();
    end;
  end;

  -- Age the entries on a tick
  if tick then
    for e : Entry do
      if next[e].valid & !renewed[e] & next[e].age < TIMEOUT_TICKS then
        next[e].age := next[e].age + 1;
      end;
    end;
  end;

  tracker := next;

  -- Send the oldest lost update on the lowest idle retire port
  invalidationSent := false;
  if lostQueueCount > 0 then
    for p : Tap do
      if !invalidationSent & !retiredValid[p] then
        invalidationSent := true;
        undefine item;
        item.invalidation := true;
        item.line := lostQueue[0];
        retired[p] := item;
        retiredValid[p] := true;
      end;
    end;
  end;

  -- Queue retired lines in port order
  for p : Tap do
    if retiredValid[p] then
      if bankQueueCount < BANK_QUEUE_DEPTH then
        bankQueue[bankQueueCount] := retired[p];
        bankQueueCount := bankQueueCount + 1;
      elsif retired[p].invalidation then
        invalidationSent := false;
      elsif !AllClean(retired[p]) then
        newLost[newLostCount] := retired[p].line;
        newLostCount := newLostCount + 1;
      end;
    end;
  end;

  -- Update the lost-update queue
  if invalidationSent then
    for i : LostIndex do
      if i + 1 < lostQueueCount then
        lostQueue[i] := lostQueue[i + 1];
      end;
    end;
    undefine lostQueue[lostQueueCount - 1];
    lostQueueCount := lostQueueCount - 1;
  end;
  for i : NewLostCount do
    if i < newLostCount then
      if lostQueueCount < LOST_QUEUE_DEPTH then
        lostQueue[lostQueueCount] := newLost[i];
        lostQueueCount := lostQueueCount + 1;
      else
        suspended := true;
      end;
    end;
  end;

  -- Release finished transactions
  for s : Slot do
    if transactions[s].live then
      transactions[s].fresh := false;
      if !transactions[s].pending[0] & !transactions[s].pending[1]
         & !AwaitsPartner(transactions[s]) & !transactions[s].awaitingRetry then
        undefine transactions[s];
        transactions[s].live := false;
        for e : Entry do
          for k : KeyIndex do
            if tracker[e].valid & tracker[e].key[k].used
               & !isundefined(tracker[e].key[k].slot) then
              if tracker[e].key[k].slot = s then
                undefine tracker[e].key[k].slot;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  undefine requestSlot;
  undefine snoopSlot;
  undefine beatSlot;
  undefine beatHalf;
  CountWaiting();
end;

-- Environment: the slice and its requesters

function NoHalves() : HalfSet;
var
  none : HalfSet;
begin
  for h : Half do
    none[h] := false;
  end;
  return none;
end;

-- Data that changes always takes the other value, so that a stale signature
-- always differs from the newest one.
function OtherValue(value : Value) : Value;
begin
  for v : Value do
    if v != value then
      return v;
    end;
  end;
  error "value type has one member";
end;

function LiveOnLine(line : Line) : SlotCount;
var
  count : SlotCount;
begin
  count := 0;
  for s : Slot do
    if Busy(transactions[s]) & transactions[s].line = line then
      count := count + 1;
    end;
  end;
  return count;
end;

function KeyFree(kind : KeyType; txn : TxnId; src : SrcId) : boolean;
begin
  return !exists s : Slot do
    transactions[s].live & transactions[s].kind = kind
    & transactions[s].txn = txn & transactions[s].src = src
  end;
end;

-- A second transaction may join a line in flight only as a write merged into
-- a fill already in flight or as the other half of a forwarded line. With
-- WRITE_FIRST_MERGE a fill may also be merged under a partial write that came
-- first. Any other transaction waits until the line's data has been sent,
-- because the slice orders the requests of a line.
function MayPair(first : Transaction; kind : KeyType; class : HalfClass;
                 plan : HalfSet) : boolean;
var
  firstBoth : boolean;
  planBoth : boolean;
begin
  if first.paired | (first.awaitingRetry & !MERGE_INTO_RETRIED_FILL) then
    return false;
  end;
  firstBoth := first.plan[0] & first.plan[1];
  planBoth := plan[0] & plan[1];
  if first.kind = FILL_KEY & firstBoth & kind = WRITE_KEY
     & (class = FULL_HALF | class = PARTIAL_HALF) then
    return true;
  end;
  if WRITE_FIRST_MERGE & first.kind = WRITE_KEY & first.class = PARTIAL_HALF
     & kind = FILL_KEY & planBoth then
    return true;
  end;
  if !firstBoth & !planBoth & first.plan[0] != plan[0]
     & ((first.kind = FILL_KEY & kind = SNOOP_KEY)
        | (first.kind = SNOOP_KEY & kind = FILL_KEY)) then
    return true;
  end;
  return false;
end;

function MayPresent(kind : KeyType; class : HalfClass; line : Line;
                    txn : TxnId; src : SrcId; plan : HalfSet) : boolean;
var
  count : SlotCount;
begin
  if !KeyFree(kind, txn, src) then
    return false;
  end;
  if !plan[0] & !plan[1] then
    return true;
  end;
  count := LiveOnLine(line);
  if count = 0 then
    return true;
  end;
  if count > 1 then
    return false;
  end;
  for s : Slot do
    if Busy(transactions[s]) & transactions[s].line = line then
      return MayPair(transactions[s], kind, class, plan);
    end;
  end;
  return false;
end;

procedure Present(slot : Slot; kind : KeyType; class : HalfClass; line : Line;
                  txn : TxnId; src : SrcId; expect : HalfSet; plan : HalfSet;
                  changes : boolean);
var
  partner : Slot;
  partnerFound : boolean;
begin
  partnerFound := false;
  undefine partner;
  if plan[0] | plan[1] then
    for s : Slot do
      if Busy(transactions[s]) & transactions[s].line = line then
        partnerFound := true;
        partner := s;
      end;
    end;
  end;

  undefine transactions[slot];
  transactions[slot].live := true;
  transactions[slot].fresh := true;
  transactions[slot].kind := kind;
  transactions[slot].class := class;
  transactions[slot].line := line;
  transactions[slot].txn := txn;
  transactions[slot].src := src;
  transactions[slot].expect := expect;
  transactions[slot].plan := plan;
  transactions[slot].pending := plan;
  transactions[slot].paired := partnerFound;
  transactions[slot].awaitingRetry := false;
  transactions[slot].merged := NoHalves();
  transactions[slot].dropped := false;
  transactions[slot].retired := false;
  if partnerFound then
    transactions[partner].paired := true;
    if transactions[partner].awaitingRetry then
      transactions[partner].merged := plan;
    end;
    -- A fill merged under a partial write is presented no later than the
    -- write's data, so the write sends nothing in the cycle the fill joins.
    if kind = FILL_KEY & transactions[partner].kind = WRITE_KEY then
      transactions[partner].fresh := true;
    end;
  end;

  CountWaiting();

  -- Set the data carried
  for h : Half do
    if plan[h] then
      if changes then
        newest[line][h] := OtherValue(newest[line][h]);
        transactions[slot].value[h] := newest[line][h];
      elsif kind = FILL_KEY & partnerFound & transactions[partner].kind = WRITE_KEY
            & transactions[partner].plan[h] then
        -- Memory data under the bytes of a merged write is older than the write
        transactions[slot].value[h] := OtherValue(newest[line][h]);
      else
        transactions[slot].value[h] := newest[line][h];
      end;
    end;
  end;
end;

-- A fill that got RetryAck holds its line and key until the slice presents
-- it again. Memory data under a write merged into it meanwhile is older than
-- the write. No tick comes while a fill waits for its retry, because the
-- timeout is set longer than the slice takes to retry.
procedure AwaitRetry(slot : Slot);
begin
  transactions[slot].awaitingRetry := true;
  transactions[slot].plan[0] := true;
  transactions[slot].plan[1] := true;
end;

function RetryWaiting(line : Line; txn : TxnId; src : SrcId) : boolean;
begin
  return exists s : Slot do
    transactions[s].live & transactions[s].awaitingRetry & transactions[s].line = line
    & transactions[s].txn = txn & transactions[s].src = src
  end;
end;

procedure PresentRetry(line : Line; txn : TxnId; src : SrcId);
begin
  for s : Slot do
    if transactions[s].live & transactions[s].awaitingRetry & transactions[s].line = line
       & transactions[s].txn = txn & transactions[s].src = src then
      transactions[s].awaitingRetry := false;
      transactions[s].fresh := true;
      transactions[s].pending := transactions[s].plan;
      for h : Half do
        if transactions[s].merged[h] then
          transactions[s].value[h] := OtherValue(newest[line][h]);
        else
          transactions[s].value[h] := newest[line][h];
        end;
      end;
      requestSlot := s;
    end;
  end;
  CountWaiting();
end;

-- Request opcodes as the tracker classifies them

function RequestKind(request : Request) : KeyType;
begin
  switch request
  case READ_NO_SNP, READ_FORWARDED, READ_RETRIED, READ_RETRY: return FILL_KEY;
  else return WRITE_KEY;
  end;
end;

function RequestClass(request : Request) : HalfClass;
begin
  switch request
  case READ_NO_SNP, READ_FORWARDED, READ_RETRIED, READ_RETRY: return FILL_HALF;
  case WRITE_EVICT_CLEAN: return CLEAN_HALF;
  case WRITE_UNIQUE_PARTIAL: return PARTIAL_HALF;
  else return FULL_HALF;
  end;
end;

function RequestExpect(request : Request; half : Half) : HalfSet;
var
  expect : HalfSet;
begin
  for h : Half do
    expect[h] := request != WRITE_UNIQUE_PARTIAL | h = half;
  end;
  return expect;
end;

function RequestPlan(request : Request; half : Half) : HalfSet;
var
  plan : HalfSet;
begin
  for h : Half do
    switch request
    case READ_RETRIED, WRITE_RETRIED: plan[h] := false;
    case READ_FORWARDED, WRITE_UNIQUE_PARTIAL: plan[h] := h = half;
    else plan[h] := true;
    end;
  end;
  return plan;
end;

function RequestChanges(request : Request) : boolean;
begin
  return request = WRITE_UNIQUE_FULL | request = WRITE_UNIQUE_PARTIAL;
end;

function SnoopClass(response : SnoopResponse) : HalfClass;
begin
  switch response
  case SNOOP_DIRTY, SNOOP_FORWARD: return DIRTY_HALF;
  else return CLEAN_HALF;
  end;
end;

function SnoopPlan(response : SnoopResponse; half : Half) : HalfSet;
var
  plan : HalfSet;
begin
  for h : Half do
    switch response
    case SNOOP_NO_DATA: plan[h] := false;
    case SNOOP_FORWARD: plan[h] := h = half;
    else plan[h] := true;
    end;
  end;
  return plan;
end;

-- Free slots hold no data, so any one of them stands for all of them.
function SlotFree() : boolean;
begin
  return exists s : Slot do !transactions[s].live end;
end;

function FirstFreeSlot() : Slot;
begin
  for s : Slot do
    if !transactions[s].live then
      return s;
    end;
  end;
  error "no free transaction slot";
end;

-- Cycle start: bank progress and software

rule "software re-arms the checker"
  phase = REQUEST_PHASE & !draining & suspended
==>
begin
  Rearm();
end;

-- Traffic stops

function Drained() : boolean;
begin
  return bankQueueCount = 0 & lostQueueCount = 0
       & forall e : Entry do !tracker[e].valid end;
end;

-- Once no beat or retry is waiting, the taps go quiet and a tick comes every cycle.
-- Every entry must then free, and every lost update reach the bank, within
-- DRAIN_LIMIT cycles.
rule "traffic stops"
  phase = REQUEST_PHASE & !draining & !Drained()
  & (forall s : Slot do
       !transactions[s].live
       | (!transactions[s].pending[0] & !transactions[s].pending[1]
          & !transactions[s].awaitingRetry)
     end)
==>
begin
  draining := true;
  drainCycles := 0;
end;

rule "quiet cycle"
  phase = REQUEST_PHASE & draining
==>
begin
  if drainCycles = DRAIN_LIMIT then
    error "tracker or lost-update queue does not drain";
  end;
  if bankQueueCount > 0 then
    BankStep();
  end;
  ClockEdge(true);
  drainCycles := drainCycles + 1;
  if Drained() then
    draining := false;
    undefine drainCycles;
  end;
end;

-- Request tap

rule "no request"
  phase = REQUEST_PHASE & !draining
==>
begin
  phase := SNOOP_PHASE;
end;

ruleset request : Request; line : Line; txn : TxnId; src : SrcId;
        half : Half do
  rule "request"
    phase = REQUEST_PHASE & !draining
    & presented >= OPENING_SNOOPS
    & (presented < TRANSACTION_LIMIT | request = READ_RETRY)
    & (half = 0 | request = READ_FORWARDED | request = WRITE_UNIQUE_PARTIAL)
    & (request = READ_RETRY
       ? RetryWaiting(line, txn, src)
       : SlotFree() & MayPresent(RequestKind(request), RequestClass(request), line, txn, src,
                                 RequestPlan(request = READ_RETRIED ? READ_NO_SNP : request,
                                             half)))
  ==>
  var
    slot : Slot;
  begin
    if request = READ_RETRY then
      PresentRetry(line, txn, src);
    else
      slot := FirstFreeSlot();
      Present(slot, RequestKind(request), RequestClass(request), line, txn, src,
              RequestExpect(request, half), RequestPlan(request, half),
              RequestChanges(request));
      if request = READ_RETRIED then
        AwaitRetry(slot);
      end;
      requestSlot := slot;
      presented := presented + 1;
    end;
    phase := SNOOP_PHASE;
  end;
end;

-- Snoop tap

rule "no snoop"
  phase = SNOOP_PHASE
==>
begin
  phase := BEAT_PHASE;
end;

ruleset response : SnoopResponse; line : Line; txn : TxnId; src : SrcId;
        half : Half do
  rule "snoop"
    phase = SNOOP_PHASE & presented < TRANSACTION_LIMIT & SlotFree()
    & (half = 0 | response = SNOOP_FORWARD)
    & (presented >= OPENING_SNOOPS | response = SNOOP_NO_DATA)
    & MayPresent(SNOOP_KEY, SnoopClass(response), line, txn, src, SnoopPlan(response, half))
  ==>
  var
    slot : Slot;
  begin
    slot := FirstFreeSlot();
    Present(slot, SNOOP_KEY, SnoopClass(response), line, txn, src, NoHalves(),
            SnoopPlan(response, half), SnoopClass(response) = DIRTY_HALF);
    snoopSlot := slot;
    presented := presented + 1;
    phase := BEAT_PHASE;
  end;
end;

-- Bank, data taps and clock edge. Each beat choice picks the n-th transaction
-- waiting on a tap (0 for none), which covers every transaction whatever the
-- slot order. A transaction sends its lower half first. The other order is
-- the same case with the halves exchanged, because every choice of half
-- (partial writes, forwarded halves) is made for both halves.

procedure PickBeat(tap : Tap; kind : KeyType; choice : BeatChoice);
var
  count : BeatChoice;
begin
  count := 0;
  for s : Slot do
    if transactions[s].live & !transactions[s].fresh & transactions[s].kind = kind
       & (transactions[s].pending[0] | transactions[s].pending[1]) then
      count := count + 1;
      if count = choice then
        beatSlot[tap] := s;
        if transactions[s].pending[0] then
          beatHalf[tap] := 0;
        else
          beatHalf[tap] := 1;
        end;
      end;
    end;
  end;
end;

ruleset fill : BeatChoice; writeback : BeatChoice; snoop : BeatChoice; tick : boolean;
        bank : boolean do
  rule "beats and clock edge"
    phase = BEAT_PHASE
    & fill <= waiting[FILL_KEY]
    & writeback <= waiting[WRITE_KEY]
    & snoop <= waiting[SNOOP_KEY]
    & (!bank | bankQueueCount > 0)
    & (!tick | !exists s : Slot do transactions[s].live & transactions[s].awaitingRetry end)
  ==>
  begin
    -- The bank takes its queue head at any cycle, so contention is free
    if bank then
      BankStep();
    end;
    if fill > 0 then
      PickBeat(FILL_TAP, FILL_KEY, fill);
    end;
    if writeback > 0 then
      PickBeat(WRITEBACK_TAP, WRITE_KEY, writeback);
    end;
    if snoop > 0 then
      PickBeat(SNOOP_TAP, SNOOP_KEY, snoop);
    end;
    ClockEdge(tick);
    phase := REQUEST_PHASE;
  end;
end;

ruleset initial : Value do
  startstate "reset"
  begin
    phase := REQUEST_PHASE;
    presented := 0;
    draining := false;
    undefine drainCycles;
    undefine requestSlot;
    undefine snoopSlot;
    undefine beatSlot;
    undefine beatHalf;
    for e : Entry do
      tracker[e] := EmptyEntry();
    end;
    for s : Slot do
      undefine transactions[s];
      transactions[s].live := false;
    end;
    for l : Line do
      for h : Half do
        newest[l][h] := initial;
      end;
    end;
    undefine bankQueue;
    bankQueueCount := 0;
    undefine lostQueue;
    lostQueueCount := 0;
    suspended := false;
    undefine store;
    store.state := STORE_INVALID;
    CountWaiting();
  end;
end;

-- Properties

invariant "quiescent bank holds the newest data of its line"
  (phase = REQUEST_PHASE
   & (forall s : Slot do !transactions[s].live end)
   & (forall e : Entry do !tracker[e].valid end)
   & bankQueueCount = 0 & lostQueueCount = 0 & !suspended
   & store.state = STORE_KNOWN)
  ->
  (forall h : Half do store.signature[h] = newest[store.tag][h] end);
