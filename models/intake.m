-- ----------------------------------------------------------------------------
-- intake.m   Frame store intake pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and latencies
-- ----------------------------------------------------------------------------

const
  BANKS         : 6;
  GROUPS        : 8;                      -- groups in a frame
  ADDRESSES     : 2;                      -- words used in each bank
  RD_LATENCY    : 3;
  DEC_LATENCY   : 2;
  PIPE          : 5;                      -- RD_LATENCY + DEC_LATENCY
  ENC_MIN       : 1;
  ENC_MAX       : 24;
  WRITE_SLOTS   : 4;                      -- groups held by the encoder
  GROUP_MIN     : 8;                      -- first pixel to next first pixel
  GROUP_MAX     : 12;
  LAST_MIN      : 7;                      -- first pixel to last pixel
  HIST_CLEAR    : 6;                      -- acceptance to the first pixel
  FRAME_GAP     : 26;                     -- last pixel to vertical blanking
  BIST_STEPS    : 8;

  -- Design decision, true in the checked pipeline
  PREV_DOUBLE_BUFFER : true;              -- decoded word of g+1 held apart from g's

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Tag       : 0..1;
  Group     : 0..GROUPS - 1;
  Bank      : 0..BANKS - 1;
  Address   : 0..ADDRESSES - 1;
  Latency   : 1..ENC_MAX;

  Mode      : enum { M_IDLE, M_CLEAR, M_LINK, M_STORE, M_BIST };
  Event     : enum { E_NONE, E_FIRST, E_LAST, E_ACCEPT, E_STORE, E_STORE_READ, E_ABORT, E_BIST };

  Word      : record
                tag   : Tag;
                group : Group;
              end;

  PendingWrite : record
                   group : Group;
                   tag   : Tag;
                   due   : 0..ENC_MAX;
                 end;

  ReadStage : record
                group    : Group;
                prefetch : boolean;
              end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  enc_latency   : Latency;

  mode          : Mode;
  frame_tag     : Tag;
  link_open     : boolean;
  od_on         : boolean;
  store_valid   : boolean;
  valid_tag     : Tag;

  group         : Group;
  phase         : 0..GROUP_MAX;
  last_seen     : boolean;
  clear_count   : 0..HIST_CLEAR;
  gap           : 0..FRAME_GAP;
  scan          : Group;
  bist_step     : 0..BIST_STEPS;

  writes        : array [0..WRITE_SLOTS - 1] of PendingWrite;
  write_count   : 0..WRITE_SLOTS;
  pipe          : array [0..PIPE - 1] of ReadStage;
  prev_current  : Group;
  prev_next     : Group;

  store         : array [Bank] of array [Address] of Word;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank_of(g: Group): Bank;
begin
  return g % BANKS;
end;

function address_of(g: Group): Address;
begin
  return g / BANKS;
end;

function legal(e: Event): boolean;
begin
  switch e
  case E_NONE:
    if mode = M_LINK then
      if !last_seen & phase = GROUP_MAX - 1 then
        return false;
      endif;
      if last_seen & phase = GROUP_MAX & group < GROUPS - 1 then
        return false;
      endif;
    endif;
    return true;
  case E_FIRST:
    if mode = M_CLEAR then
      return clear_count = HIST_CLEAR;
    endif;
    return mode = M_LINK & last_seen & group < GROUPS - 1 & phase >= GROUP_MIN;
  case E_LAST:
    return mode = M_LINK & !last_seen & phase >= LAST_MIN;
  case E_ACCEPT, E_STORE:
    return mode = M_IDLE & gap = FRAME_GAP;
  case E_STORE_READ:
    return mode = M_STORE;
  case E_ABORT:
    return mode = M_CLEAR | (mode = M_LINK & !(group = GROUPS - 1 & last_seen));
  case E_BIST:
    return mode != M_BIST;
  endswitch;
  return false;
end;

procedure end_frame_data();
begin
  mode := M_IDLE;
  gap := 0;
  undefine group;
  undefine phase;
  undefine last_seen;
  undefine prev_current;
  undefine prev_next;
end;

procedure abort_frame();
begin
  if link_open then
    link_open := false;
    store_valid := false;
    undefine od_on;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

procedure cycle(e: Event);
var
  write_now   : boolean;
  write_group : Group;
  write_tag   : Tag;
  read_now    : boolean;
  read_group  : Group;
  read_pre    : boolean;
  done        : ReadStage;
  done_valid  : boolean;
  w           : Word;
  k           : 0..WRITE_SLOTS;
  bist_owned  : boolean;
begin
  bist_owned := mode = M_BIST;

  -- Encoder output due this cycle
  write_now := false;
  k := 0;
  while k < write_count do
    writes[k].due := writes[k].due - 1;
    if writes[k].due = 0 then
      if write_now then
        error "two encoder writes in one cycle";
      endif;
      write_now := true;
      write_group := writes[k].group;
      write_tag := writes[k].tag;
      for i: 0..WRITE_SLOTS - 2 do
        if i >= k then
          writes[i] := writes[i + 1];
        endif;
      endfor;
      undefine writes[WRITE_SLOTS - 1];
      write_count := write_count - 1;
    else
      k := k + 1;
    endif;
  endwhile;

  -- Decoder output this cycle
  done_valid := !isundefined(pipe[PIPE - 1].group);
  if done_valid then
    done := pipe[PIPE - 1];
  endif;
  for i: 0..PIPE - 2 do
    pipe[PIPE - 1 - i] := pipe[PIPE - 2 - i];
  endfor;
  undefine pipe[0];

  if done_valid & done.prefetch & (mode = M_CLEAR | mode = M_LINK) then
    if PREV_DOUBLE_BUFFER then
      if !isundefined(prev_next) then
        error "decoded word overwrites a prefetch not yet used";
      endif;
      prev_next := done.group;
    else
      prev_current := done.group;
      prev_next := done.group;
    endif;
  endif;

  -- Frame control events
  read_now := false;
  switch e
  case E_NONE:

  case E_ACCEPT:
    frame_tag := 1 - frame_tag;
    od_on := store_valid;
    link_open := true;
    mode := M_CLEAR;
    clear_count := 0;
    undefine gap;
    read_now := true;
    read_group := 0;
    read_pre := true;

  case E_FIRST:
    if mode = M_CLEAR then
      group := 0;
      mode := M_LINK;
      undefine clear_count;
    else
      group := group + 1;
    endif;
    if isundefined(prev_next) then
      error "prefetch incomplete at the group's first pixel";
    endif;
    if prev_next != group then
      error "prefetched word belongs to another group";
    endif;
    prev_current := prev_next;
    undefine prev_next;
    phase := 0;
    last_seen := false;
    if group < GROUPS - 1 then
      read_now := true;
      read_group := group + 1;
      read_pre := true;
    endif;

  case E_LAST:
    if prev_current != group then
      error "previous word of the group replaced before its last pixel";
    endif;
    if write_count = WRITE_SLOTS then
      error "encoder holds too many groups";
    endif;
    writes[write_count].group := group;
    writes[write_count].tag := frame_tag;
    writes[write_count].due := enc_latency;
    write_count := write_count + 1;
    last_seen := true;
    if group = GROUPS - 1 then
      end_frame_data();
    endif;

  case E_STORE:
    if store_valid then
      mode := M_STORE;
      scan := 0;
    endif;
    gap := 0;

  case E_STORE_READ:
    read_now := true;
    read_group := scan;
    read_pre := false;
    if scan = GROUPS - 1 then
      undefine scan;
      mode := M_IDLE;
      gap := 0;
    else
      scan := scan + 1;
    endif;

  case E_ABORT:
    abort_frame();
    undefine clear_count;
    end_frame_data();

  case E_BIST:
    abort_frame();
    store_valid := false;
    undefine scan;
    undefine clear_count;
    end_frame_data();
    undefine gap;
    mode := M_BIST;
    bist_step := 0;
    -- The aborted frame's groups are never written, so nothing lands after BIST
    undefine writes;
    write_count := 0;
  endswitch;

  -- Bank requests
  if bist_owned & (read_now | write_now) then
    error "functional bank access while BIST owns the banks";
  endif;
  if read_now & write_now then
    if bank_of(read_group) = bank_of(write_group) then
      error "bank read and written in one cycle";
    endif;
  endif;

  if read_now then
    w := store[bank_of(read_group)][address_of(read_group)];
    if read_pre then
      if od_on then
        if isundefined(w.group) then
          error "previous word read before it was ever written";
        endif;
        if w.group != read_group then
          error "previous word belongs to another group";
        endif;
        if w.tag = frame_tag then
          error "previous word already overwritten by this frame";
        endif;
      endif;
    else
      if isundefined(w.group) then
        error "store frame read a word never written";
      endif;
      if w.group != read_group | w.tag != valid_tag then
        error "store frame read a word of an unfinished link frame";
      endif;
    endif;
    pipe[0].group := read_group;
    pipe[0].prefetch := read_pre;
  endif;

  if write_now then
    store[bank_of(write_group)][address_of(write_group)].group := write_group;
    store[bank_of(write_group)][address_of(write_group)].tag := write_tag;
    if link_open & write_group = GROUPS - 1 & write_tag = frame_tag then
      link_open := false;
      undefine od_on;
      store_valid := true;
      valid_tag := write_tag;
    endif;
  endif;

  -- Counters
  switch mode
  case M_LINK:
    if phase < GROUP_MAX then
      phase := phase + 1;
    endif;
  case M_CLEAR:
    if clear_count < HIST_CLEAR then
      clear_count := clear_count + 1;
    endif;
  case M_IDLE:
    if gap < FRAME_GAP then
      gap := gap + 1;
    endif;
  case M_BIST:
    if e != E_BIST then
      bist_step := bist_step + 1;
    endif;
    if bist_step = BIST_STEPS then
      undefine bist_step;
      mode := M_IDLE;
      gap := 0;
    endif;
  else
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Start, one state for each encoder latency
-- ----------------------------------------------------------------------------

ruleset latency: Latency do
  startstate "reset"
  begin
    enc_latency := latency;
    mode := M_IDLE;
    frame_tag := 0;
    link_open := false;
    undefine od_on;
    store_valid := false;
    valid_tag := 0;
    undefine group;
    undefine phase;
    undefine last_seen;
    undefine clear_count;
    gap := FRAME_GAP;
    undefine scan;
    undefine bist_step;
    undefine writes;
    write_count := 0;
    undefine pipe;
    undefine prev_current;
    undefine prev_next;
    undefine store;
  end;
end;

ruleset e: Event do
  rule "cycle"
    legal(e)
  ==>
  begin
    cycle(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

cover "last group of a frame with overdrive on"
  mode = M_LINK & od_on & group = GROUPS - 1;

cover "prefetch lands while the group still arrives"
  mode = M_LINK & !last_seen & !isundefined(prev_next);

cover "store frame after a complete frame"
  mode = M_STORE & scan = GROUPS - 1;

cover "write of one group pending at the next group's prefetch"
  mode = M_LINK & write_count >= 3;
