-- ----------------------------------------------------------------------------
-- credit.m   Link credit protocol with independent domain resets
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  DATA_ENTRIES      : 3;                  -- grant reserve, 31 at full size
  DEPTH             : 4;                  -- data entries plus the marker entry
  ENTRIES_PER_LINE  : 2;
  WORDS_PER_LINE    : 4;
  LINES             : 3;
  FRAME_ENTRIES     : 6;
  FRAME_WORDS       : 12;
  CHANNEL           : 2;                  -- words between receiver and link_rx
  CREDIT_MAX        : 8;

  -- Design decisions, each true in the checked protocol
  RESET_HELD        : true;               -- link_rclk held low until the receiver has cleared
  RX_CLEARED_BY_FIFO_RESET : true;        -- link_rx pairing and line count cleared by any FIFO reset
  RX_WAITS_FOR_CLOCK : true;              -- FRAME_START only while link_rclk runs
  HOLD_BETWEEN_FRAMES : true;             -- no grants after a complete frame until acceptance

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Tag        : 0..1;
  WordIndex  : 0..FRAME_WORDS - 1;
  EntryIndex : 0..FRAME_ENTRIES - 1;
  LineIndex  : 0..LINES - 1;

  EntryKind  : enum { DATA, MARKER };
  Entry      : record
                 kind  : EntryKind;
                 tag   : Tag;
                 index : EntryIndex;
               end;

  WordKind   : enum { W_DATA, W_FRAME_START, W_CRC };
  LinkWord   : record
                 kind  : WordKind;
                 tag   : Tag;
                 index : WordIndex;
                 stale : boolean;
               end;

  SenderPhase : enum { S_START, S_DATA, S_CRC };
  ControlState : enum { C_IDLE, C_DISCARD, C_FRAME, C_DONE };
  PanelPhase  : enum { P_VSTART, P_BLANK, P_LINE };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Receiver die
  sender_phase   : SenderPhase;
  sender_word    : 0..FRAME_WORDS;
  sender_tag     : Tag;
  sender_credits : 0..CREDIT_MAX;
  sender_cleared : boolean;

  -- Pins and capture pipeline
  channel        : array [0..CHANNEL - 1] of LinkWord;
  channel_count  : 0..CHANNEL;

  -- link_rx and FIFO write side
  link_reset     : boolean;
  half           : LinkWord;
  half_valid     : boolean;
  line_words     : 0..WORDS_PER_LINE;
  owed           : 0..2 * DATA_ENTRIES + 2;
  unsynced       : 0..DATA_ENTRIES;

  fifo           : array [0..DEPTH - 1] of Entry;
  fifo_count     : 0..DEPTH;

  -- Frame control and FIFO read side
  core_fifo_reset : boolean;
  core_reset     : boolean;
  control        : ControlState;
  outstanding    : 0..DATA_ENTRIES;
  frame_tag      : Tag;
  popped         : 0..FRAME_ENTRIES;
  frame_granted  : 0..FRAME_ENTRIES;
  clear_done     : boolean;
  shown          : 0..LINES;
  bist           : boolean;

  -- Panel timing
  panel_phase    : PanelPhase;
  panel_line     : LineIndex;

  -- Checking aids
  early_allowed  : boolean;
  calm           : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function data_entries(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: 0..DEPTH - 1 do
    if i < fifo_count then
      if fifo[i].kind = DATA then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function markers(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: 0..DEPTH - 1 do
    if i < fifo_count then
      if fifo[i].kind = MARKER then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function fresh_channel_data(): 0..CHANNEL;
var n: 0..CHANNEL;
begin
  n := 0;
  for i: 0..CHANNEL - 1 do
    if i < channel_count then
      if channel[i].kind = W_DATA & !channel[i].stale then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function stale_in_channel(): boolean;
begin
  for i: 0..CHANNEL - 1 do
    if i < channel_count then
      if channel[i].stale then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function frame_start_pending(): boolean;
begin
  for i: 0..CHANNEL - 1 do
    if i < channel_count then
      if channel[i].kind = W_FRAME_START then
        return true;
      endif;
    endif;
  endfor;
  return markers() > 0;
end;

function head_is(kind: EntryKind): boolean;
begin
  if fifo_count = 0 then
    return false;
  endif;
  return fifo[0].kind = kind;
end;

-- Lines whose half of the line buffer is free, counted from line 0
function lines_allowed(): 0..LINES;
begin
  if !clear_done then
    return 0;
  elsif shown + 2 > LINES then
    return LINES;
  else
    return shown + 2;
  endif;
end;

procedure push_word(kind: WordKind; index: WordIndex);
begin
  channel[channel_count].kind  := kind;
  channel[channel_count].tag   := sender_tag;
  if kind = W_DATA then
    channel[channel_count].index := index;
  else
    undefine channel[channel_count].index;
  endif;
  channel[channel_count].stale := false;
  channel_count := channel_count + 1;
end;

procedure pop_fifo();
begin
  for i: 0..DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  endfor;
  undefine fifo[DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

procedure write_fifo(kind: EntryKind; tag: Tag; index: EntryIndex);
begin
  if fifo_count = DEPTH then
    error "link_rx found the FIFO full";
  endif;
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].tag  := tag;
  if kind = DATA then
    fifo[fifo_count].index := index;
  else
    undefine fifo[fifo_count].index;
  endif;
  fifo_count := fifo_count + 1;
end;

procedure leave_frame();
begin
  undefine frame_tag;
  undefine popped;
  undefine frame_granted;
  undefine clear_done;
  undefine shown;
end;

procedure abort_frame();
begin
  if control = C_FRAME then
    leave_frame();
    control := C_DISCARD;
    early_allowed := true;
  endif;
end;

-- Both FIFO sides, the grant counter and owed credits; link_rclk stops
procedure fifo_reset();
begin
  link_reset := true;
  core_fifo_reset := true;
  undefine fifo;
  fifo_count := 0;
  owed := 0;
  unsynced := 0;
  outstanding := 0;
  sender_cleared := false;
  if RX_CLEARED_BY_FIFO_RESET then
    undefine half;
    half_valid := false;
    line_words := 0;
  endif;
end;

procedure vblank_start();
begin
  if control = C_FRAME then
    error "link frame neither complete nor aborted at vertical blanking";
  endif;
  if control = C_DONE then
    control := C_IDLE;
  endif;

  if !bist & !core_fifo_reset & head_is(MARKER) then
    frame_tag := fifo[0].tag;
    pop_fifo();
    control := C_FRAME;
    popped := 0;
    frame_granted := outstanding;
    clear_done := false;
    shown := 0;
    if outstanding = 0 then
      early_allowed := false;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  sender_phase := S_START;
  undefine sender_word;
  sender_tag := 0;
  sender_credits := 0;
  sender_cleared := true;

  undefine channel;
  channel_count := 0;

  link_reset := false;
  undefine half;
  half_valid := false;
  line_words := 0;
  owed := 0;
  unsynced := 0;
  undefine fifo;
  fifo_count := 0;

  core_fifo_reset := false;
  core_reset := false;
  control := C_IDLE;
  outstanding := 0;
  leave_frame();
  bist := false;

  panel_phase := P_VSTART;
  undefine panel_line;

  early_allowed := false;
  calm := false;
end;

-- ----------------------------------------------------------------------------
-- Receiver die
-- ----------------------------------------------------------------------------

rule "send FRAME_START"
  sender_phase = S_START & channel_count < CHANNEL
  & (!RX_WAITS_FOR_CLOCK | !link_reset | !sender_cleared)
==>
begin
  push_word(W_FRAME_START, 0);
  sender_phase := S_DATA;
  sender_word := 0;
end;

rule "send data word"
  sender_phase = S_DATA & sender_credits > 0 & channel_count < CHANNEL
==>
var line: LineIndex;
begin
  line := sender_word / WORDS_PER_LINE;
  if sender_cleared & !early_allowed then
    assert control = C_FRAME "data word sent before its frame was accepted";
    assert frame_tag = sender_tag "data word sent for a frame other than the accepted one";
    assert line < lines_allowed() "data word sent before its line was allowed";
  endif;

  push_word(W_DATA, sender_word);
  sender_credits := sender_credits - 1;
  if (sender_word + 1) % WORDS_PER_LINE = 0 then
    sender_phase := S_CRC;
  endif;
  sender_word := sender_word + 1;
end;

rule "send CRC"
  sender_phase = S_CRC & channel_count < CHANNEL
==>
begin
  push_word(W_CRC, 0);
  if sender_word = FRAME_WORDS then
    sender_phase := S_START;
    undefine sender_word;
    sender_tag := 1 - sender_tag;
  else
    sender_phase := S_DATA;
  endif;
end;

-- link_rclk has been low for four periods
rule "receiver sees link_rclk stop"
  link_reset & !sender_cleared
==>
begin
  sender_credits := 0;
  sender_phase := S_START;
  undefine sender_word;
  sender_tag := 1 - sender_tag;
  for i: 0..CHANNEL - 1 do
    if i < channel_count then
      channel[i].stale := true;
    endif;
  endfor;
  sender_cleared := true;
end;

-- ----------------------------------------------------------------------------
-- link_rx
-- ----------------------------------------------------------------------------

rule "link_rx takes a word"
  channel_count > 0
==>
var word: LinkWord;
begin
  word := channel[0];
  for i: 0..CHANNEL - 2 do
    channel[i] := channel[i + 1];
  endfor;
  undefine channel[CHANNEL - 1];
  channel_count := channel_count - 1;

  if link_reset then
    return;
  endif;

  if word.kind = W_DATA then
    if line_words = WORDS_PER_LINE then
      error "data word where a CRC word was due";
    endif;
    line_words := line_words + 1;
    if half_valid then
      if half.tag != word.tag | half.index + 1 != word.index then
        error "words paired out of order";
      endif;
      write_fifo(DATA, word.tag, word.index / 2);
      undefine half;
      half_valid := false;
    else
      if word.index % 2 != 0 then
        error "entry starts on an odd word";
      endif;
      half := word;
      half_valid := true;
    endif;

  elsif line_words = WORDS_PER_LINE then
    if word.kind != W_CRC then
      error "FRAME_START taken as a CRC word";
    endif;
    line_words := 0;

  else
    if word.kind != W_FRAME_START then
      error "CRC word taken as FRAME_START";
    endif;
    if half_valid then
      error "single word dropped at FRAME_START (framing error)";
    endif;
    line_words := 0;
    write_fifo(MARKER, word.tag, 0);
  endif;
end;

rule "grant reaches link domain"
  !link_reset & unsynced > 0
==>
begin
  unsynced := unsynced - 1;
  owed := owed + 2;
end;

rule "credit pulse"
  !link_reset & owed > 0
==>
begin
  owed := owed - 1;
  if sender_credits = CREDIT_MAX then
    error "receiver credit count overflows";
  endif;
  sender_credits := sender_credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Frame control
-- ----------------------------------------------------------------------------

rule "grant entry"
  !core_fifo_reset & !core_reset & outstanding < DATA_ENTRIES
  & ( (control = C_FRAME & frame_granted < lines_allowed() * ENTRIES_PER_LINE)
    | (control = C_DISCARD & !head_is(MARKER))
    | (!HOLD_BETWEEN_FRAMES & (control = C_IDLE | control = C_DONE) & !head_is(MARKER)) )
==>
begin
  outstanding := outstanding + 1;
  unsynced := unsynced + 1;
  if control = C_FRAME then
    frame_granted := frame_granted + 1;
  endif;
end;

rule "pop data entry"
  !core_fifo_reset & !core_reset & head_is(DATA)
  & (control != C_FRAME | (clear_done & popped / ENTRIES_PER_LINE < lines_allowed()))
==>
begin
  if control = C_FRAME then
    if fifo[0].tag != frame_tag | fifo[0].index != popped then
      error "entry lost, duplicated or out of order in an accepted frame";
    endif;
    popped := popped + 1;
    if popped = FRAME_ENTRIES then
      leave_frame();
      control := C_DONE;
      early_allowed := false;
    endif;
  elsif control != C_DISCARD then
    error "data entry at the FIFO head outside a frame";
  endif;
  pop_fifo();
  outstanding := outstanding - 1;
end;

rule "histogram clear finishes"
  !core_reset & control = C_FRAME & !clear_done
==>
begin
  clear_done := true;
end;

rule "BIST start"
  !calm & !core_reset & !bist
==>
begin
  bist := true;
  abort_frame();
end;

rule "BIST done"
  !core_reset & bist
==>
begin
  bist := false;
end;

-- ----------------------------------------------------------------------------
-- Panel timing
-- ----------------------------------------------------------------------------

rule "vertical blanking starts"
  !core_reset & panel_phase = P_VSTART
==>
begin
  vblank_start();
  panel_phase := P_BLANK;
end;

rule "display line starts"
  !core_reset & panel_phase = P_BLANK
  & (control != C_FRAME | popped >= ENTRIES_PER_LINE)
==>
begin
  panel_phase := P_LINE;
  panel_line := 0;
end;

rule "display line ends"
  !core_reset & panel_phase = P_LINE
  & (panel_line = LINES - 1 | control != C_FRAME | popped >= (panel_line + 2) * ENTRIES_PER_LINE)
==>
begin
  if control = C_FRAME then
    shown := panel_line + 1;
  endif;
  if panel_line = LINES - 1 then
    panel_phase := P_VSTART;
    undefine panel_line;
  else
    panel_line := panel_line + 1;
  endif;
end;

-- The next line's half is not complete when its display starts
rule "line buffer underrun"
  !calm & !core_reset & control = C_FRAME
  & ( (panel_phase = P_BLANK & popped < ENTRIES_PER_LINE)
    | (panel_phase = P_LINE & panel_line < LINES - 1 & popped < (panel_line + 2) * ENTRIES_PER_LINE) )
==>
begin
  if panel_phase = P_BLANK then
    panel_phase := P_LINE;
    panel_line := 0;
  else
    shown := panel_line + 1;
    panel_line := panel_line + 1;
  endif;
  abort_frame();
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "link domain reset"
  !calm & !link_reset
==>
begin
  fifo_reset();
  undefine half;
  half_valid := false;
  line_words := 0;
  abort_frame();
end;

rule "core domain reset"
  !calm & !core_reset
==>
begin
  fifo_reset();
  core_reset := true;
  control := C_IDLE;
  leave_frame();
  bist := false;
  panel_phase := P_VSTART;
  undefine panel_line;
end;

rule "link side leaves FIFO reset"
  link_reset & (!RESET_HELD | (sender_cleared & !stale_in_channel()))
==>
begin
  link_reset := false;
end;

rule "core side leaves reset"
  core_fifo_reset | core_reset
==>
begin
  core_fifo_reset := false;
  core_reset := false;
end;

-- From here on no reset, BIST or underrun, so progress can be judged
rule "disturbances end"
  !calm
==>
begin
  calm := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "FIFO holds at most one marker"
  markers() <= 1;

invariant "data entries within the grant reserve"
  data_entries() <= DATA_ENTRIES;

-- Every credit in the loop stands for a free data word in the FIFO
invariant "credits match free space"
  link_reset
  | sender_credits + fresh_channel_data() + (half_valid ? 1 : 0) + owed + 2 * unsynced
    + 2 * data_entries() = 2 * outstanding;

invariant "marker never reaches the head inside a frame"
  !(control = C_FRAME & head_is(MARKER));

liveness "a complete link frame is reached"
  calm & control = C_DONE;

liveness "every FRAME_START is accepted or discarded"
  calm & !frame_start_pending();

cover "frame ends with every credit used"
  control = C_DONE & sender_phase = S_DATA & sender_word = 0 & sender_credits = 0 & head_is(MARKER);

cover "leftover words discarded after an abort"
  control = C_DISCARD & head_is(DATA) & sender_phase = S_DATA;

cover "frame accepted with credits already out"
  control = C_FRAME & early_allowed & frame_granted > 0;

cover "line paced by the panel"
  control = C_FRAME & clear_done & frame_granted = 2 * ENTRIES_PER_LINE & outstanding = 0;

cover "core side out of reset before the link side"
  link_reset & !core_fifo_reset & outstanding > 0;
