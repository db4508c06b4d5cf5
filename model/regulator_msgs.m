-- Regulator message model

const
  HALF: 1;
  BANKS: 4;
  ROWS: 8;
  WMIN: 1;
  WMAX: 3;
  RMAX: 2;
  COUNTS: 2;
  QUEUE: 8;
  DEPTH: 1;

  -- variants kept to show that the checks see a fault
  RELEASE_AT_START: false;
  CUT_AT_RESET: false;
  FLUSH_WAITS: true;
  RESTART_TAGS_LAST: true;

  -- trace settings: absolute row numbers, fill resets allowed
  NORMALIZE: true;
  FILL_RESETS: true;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  word_t: 0..WMAX-1;
  width_t: 1..WMAX;
  frames_t: 0..RMAX;
  index_t: 0..COUNTS;
  rows_t: 1..COUNTS;
  number_t: 0..COUNTS-1;
  above_t: 0..HALF;
  window_t: 0..2*HALF;
  slot_t: 0..QUEUE-1;
  fill_count_t: 0..QUEUE;

  view_t: enum { FREE, FILLING, COMPLETE };
  fill_phase_t: enum { IDLE, FILL, PAD, DROP };
  kind_t: enum { ROW_COMPLETE, LAST_ROW, RELEASE };

  message_t: record
    kind: kind_t;
    row: row_t;
    words: width_t;
    first: boolean;
    last: boolean;
    cut: boolean;
    rows: rows_t;
  end;

  queue_t: record
    count: fill_count_t;
    slot: array[slot_t] of message_t;
  end;

  held_t: record
    valid: boolean;
    row: row_t;
    words: width_t;
    first: boolean;
    last: boolean;
    cut: boolean;
    rows: rows_t;
  end;

  fill_t: record
    phase: fill_phase_t;
    row: row_t;
    word: word_t;
    words: width_t;
    frame_rows: frames_t;
    index: index_t;
  end;

  line_t: record
    reading: boolean;
    word: word_t;
    centre: row_t;
    number: number_t;
    words: width_t;
    last: boolean;
    window: array[window_t] of row_t;
    width: array[window_t] of width_t;
  end;

  next_t: record
    row: row_t;
    number: number_t;
  end;

var
  -- fill port and FIFO
  request: boolean;
  queued: 0..DEPTH;
  in_flight: 0..DEPTH;
  flushing: boolean;
  ack: boolean;
  unseen_reset: boolean;

  -- fill side
  fill: fill_t;
  view: array[bank_t] of view_t;
  memory: array[bank_t] of array[word_t] of row_t;

  -- load side
  held: array[bank_t] of held_t;
  expect: row_t;
  previous_last: boolean;
  line: line_t;
  next: next_t;
  line_done: boolean;
  cut_line: boolean;

  -- FRAME_CUT and the host
  cut_pending: boolean;
  cut_count: rows_t;
  awaiting: boolean;
  awaiting_rows: rows_t;

  -- channels, each in order
  to_load: queue_t;
  to_fill: queue_t;

function add(r: row_t; d: -ROWS..ROWS): row_t;
begin
  return (r + d + ROWS) % ROWS;
end;

function bank_of(r: row_t): bank_t;
begin
  return r % BANKS;
end;

function above_of(n: number_t): above_t;
begin
  if n < HALF then
    return n;
  end;
  return HALF;
end;

procedure send(var q: queue_t; m: message_t);
begin
  assert q.count < QUEUE "channel overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure receive(var q: queue_t);
begin
  for i := 0 to QUEUE-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- FIFO words the core side can read
-- The write pointer reaches the core through one flop more than the request. Until the core sees
-- a fill reset it can still read the words written before it, and it reads the words written after
-- a change of the request only once it has seen that change.
function word_ready(): boolean;
begin
  return !flushing & (in_flight > 0 | (flushing = request & queued > 0));
end;

-- A word of the next frame taken before the core side has seen the fill reset is an error only
-- where that reset had a row or a frame to end.
procedure pop();
begin
  if in_flight > 0 then
    in_flight := in_flight - 1;
  else
    if unseen_reset then
      if fill.phase != IDLE | fill.index >= 1 then
        error "word sent after a fill reset joined the frame before it";
      end;
      unseen_reset := false;
    end;
    queued := queued - 1;
  end;
end;

-- load side holds row r
function has(r: row_t): boolean;
begin
  return held[bank_of(r)].valid & held[bank_of(r)].row = r;
end;

-- rows of the next line held by the load side
function next_rows_held(): boolean;
var r: row_t;
begin
  for i := 0 to HALF do
    r := add(next.row, i);
    if !has(r) then
      return false;
    end;
    if held[bank_of(r)].last then
      return true;
    end;
  end;
  return true;
end;

-- configuration latched at this row start
function latch_due(): boolean;
begin
  return fill.index = 0 | fill.frame_rows = 0;
end;

procedure send_last_row(r: row_t; cut: boolean; rows: index_t);
var m: message_t;
begin
  m.kind := LAST_ROW;
  m.row := r;
  undefine m.words;
  undefine m.first;
  undefine m.last;
  m.cut := cut;
  if cut then
    m.rows := rows;
  else
    undefine m.rows;
  end;
  send(to_load, m);
end;

-- fill side finishes its row
procedure complete_row();
var m: message_t;
var b: bank_t;
var last: boolean;
begin
  b := bank_of(fill.row);
  last := fill.frame_rows > 0 & fill.index + 1 >= fill.frame_rows;
  view[b] := COMPLETE;
  m.kind := ROW_COMPLETE;
  m.row := fill.row;
  m.words := fill.words;
  m.first := fill.index = 0;
  m.last := last;
  m.cut := false;
  undefine m.rows;
  send(to_load, m);
  fill.row := add(fill.row, 1);
  if last then
    fill.index := 0;
    undefine fill.words;
    undefine fill.frame_rows;
  elsif fill.index < COUNTS then
    fill.index := fill.index + 1;
  end;
  undefine fill.word;
end;

-- fill side writes one word
procedure write_word(eol: boolean; padding: boolean);
begin
  memory[bank_of(fill.row)][fill.word] := fill.row;
  if fill.word = fill.words - 1 then
    if padding | eol then
      fill.phase := IDLE;
    else
      fill.phase := DROP;
    end;
    complete_row();
  else
    fill.word := fill.word + 1;
    if eol & !padding then
      fill.phase := PAD;
    end;
  end;
end;

-- fill control while the core side sees the flush request
procedure flush_fill();
begin
  if fill.phase = FILL | fill.phase = PAD then
    view[bank_of(fill.row)] := FREE;
    undefine memory[bank_of(fill.row)];
  end;
  if fill.index >= 1 then
    send_last_row(add(fill.row, -1), true, fill.index);
    if CUT_AT_RESET then
      cut_pending := true;
      cut_count := fill.index;
    end;
  end;
  fill.phase := IDLE;
  fill.index := 0;
  undefine fill.word;
  undefine fill.words;
  undefine fill.frame_rows;
end;

-- load side gives a row back
procedure release_row(r: row_t);
var m: message_t;
begin
  assert has(r) "release of a row the load side does not hold";
  held[bank_of(r)].valid := false;
  undefine held[bank_of(r)].row;
  undefine held[bank_of(r)].words;
  undefine held[bank_of(r)].first;
  undefine held[bank_of(r)].last;
  undefine held[bank_of(r)].cut;
  undefine held[bank_of(r)].rows;
  m.kind := RELEASE;
  m.row := r;
  undefine m.words;
  undefine m.first;
  undefine m.last;
  undefine m.cut;
  undefine m.rows;
  send(to_fill, m);
end;

procedure release_line();
var above: above_t;
begin
  above := above_of(line.number);
  if above = HALF then
    release_row(add(line.centre, -HALF));
  end;
  if line.last then
    for i := 0 to HALF-1 do
      if i <= above then
        release_row(add(line.centre, -i));
      end;
    end;
  end;
end;

-- renumber rows so that the next line's centre is row 0
procedure normalize();
var shift: row_t;
var old_view: array[bank_t] of view_t;
var old_memory: array[bank_t] of array[word_t] of row_t;
var old_held: array[bank_t] of held_t;
var moved: bank_t;
begin
  shift := next.row;
  if NORMALIZE & shift != 0 then
    old_view := view;
    old_memory := memory;
    old_held := held;
    for b: bank_t do
      moved := (b - shift % BANKS + BANKS) % BANKS;
      view[moved] := old_view[b];
      memory[moved] := old_memory[b];
      for w: word_t do
        if !isundefined(memory[moved][w]) then
          memory[moved][w] := add(memory[moved][w], -shift);
        end;
      end;
      held[moved] := old_held[b];
      if held[moved].valid then
        held[moved].row := add(held[moved].row, -shift);
      end;
    end;
    fill.row := add(fill.row, -shift);
    expect := add(expect, -shift);
    for i: slot_t do
      if i < to_load.count then
        to_load.slot[i].row := add(to_load.slot[i].row, -shift);
      end;
      if i < to_fill.count then
        to_fill.slot[i].row := add(to_fill.slot[i].row, -shift);
      end;
    end;
    if line.reading then
      line.centre := add(line.centre, -shift);
      for k: window_t do
        line.window[k] := add(line.window[k], -shift);
      end;
    end;
    next.row := 0;
  end;
end;

startstate "core reset"
begin
  request := false;
  queued := 0;
  in_flight := 0;
  flushing := false;
  ack := false;
  unseen_reset := false;
  fill.phase := IDLE;
  fill.row := 0;
  undefine fill.word;
  undefine fill.words;
  undefine fill.frame_rows;
  fill.index := 0;
  for b: bank_t do
    view[b] := FREE;
    undefine memory[b];
    held[b].valid := false;
    undefine held[b].row;
    undefine held[b].words;
    undefine held[b].first;
    undefine held[b].last;
    undefine held[b].cut;
    undefine held[b].rows;
  end;
  expect := 0;
  previous_last := true;
  line.reading := false;
  undefine line.word;
  undefine line.centre;
  undefine line.number;
  undefine line.words;
  undefine line.last;
  undefine line.window;
  undefine line.width;
  next.row := 0;
  next.number := 0;
  line_done := false;
  cut_line := false;
  cut_pending := false;
  undefine cut_count;
  awaiting := false;
  undefine awaiting_rows;
  to_load.count := 0;
  undefine to_load.slot;
  to_fill.count := 0;
  undefine to_fill.slot;
end;

-- front end and the fill side of the FIFO
rule "send word"
  !request & queued + in_flight < DEPTH
==>
begin
  line_done := false;
  queued := queued + 1;
end;

-- A fill reset empties the FIFO seen from the fill side. A core side that does not yet see the
-- request can still read the words written before it, and a core side that is still flushing
-- drops them.
rule "fill reset"
  FILL_RESETS
==>
begin
  line_done := false;
  if flushing then
    in_flight := 0;
  else
    in_flight := in_flight + queued;
  end;
  queued := 0;
  request := true;
  unseen_reset := !flushing;
end;

rule "fill side drops the request"
  FLUSH_WAITS & request & ack
==>
begin
  line_done := false;
  request := false;
end;

-- A fill side that does not wait for the acknowledge drops the request when its reset ends.
rule "fill reset ends without the acknowledge"
  !FLUSH_WAITS & request
==>
begin
  line_done := false;
  request := false;
end;

-- core side of the FIFO: request synchronizer and acknowledge
-- The acknowledge rises at the second edge that sees the request and falls with it, and the fill
-- side sees it at once. A second fill reset then finds a stale acknowledge only while the core side
-- is still flushing. This stands for the synchronizer delays of the design, which keep the request
-- of a second fill reset up long enough for the core side to see it.
rule "core clock edge of the flush handshake"
  flushing != request | ack != (flushing & request)
==>
var was: boolean;
begin
  line_done := false;
  was := flushing;
  flushing := request;
  ack := was & flushing;
  if was | flushing then
    -- clear the read pointer, dropping the words written before the reset
    in_flight := 0;
    unseen_reset := false;
    flush_fill();
  end;
end;

-- fill control: first word of a row, latching the configuration where due
ruleset eol: boolean; words: width_t; frame_rows: frames_t do
  rule "start row"
    fill.phase = IDLE & view[bank_of(fill.row)] = FREE & word_ready()
    & (words >= WMIN)
    & (latch_due() | (words = WMIN & frame_rows = 0))
  ==>
  begin
    line_done := false;
    pop();
    if latch_due() then
      -- a new width ends a frame without end at the row before
      if fill.index >= 1 & words != fill.words then
        if RESTART_TAGS_LAST then
          send_last_row(add(fill.row, -1), false, 0);
        end;
        fill.index := 0;
      end;
      fill.words := words;
      fill.frame_rows := frame_rows;
    end;
    view[bank_of(fill.row)] := FILLING;
    undefine memory[bank_of(fill.row)];
    fill.word := 0;
    fill.phase := FILL;
    write_word(eol, false);
  end;
end;

ruleset eol: boolean do
  rule "fill word"
    fill.phase = FILL & word_ready()
  ==>
  begin
    line_done := false;
    pop();
    write_word(eol, false);
  end;
end;

rule "pad word"
  fill.phase = PAD & !flushing
==>
begin
  line_done := false;
  write_word(false, true);
end;

ruleset eol: boolean do
  rule "drop word"
    fill.phase = DROP & word_ready()
  ==>
  begin
    line_done := false;
    pop();
    if eol then
      fill.phase := IDLE;
    end;
  end;
end;

rule "fill receives release"
  to_fill.count > 0
==>
var m: message_t;
var b: bank_t;
begin
  line_done := false;
  m := to_fill.slot[0];
  b := bank_of(m.row);
  if m.kind != RELEASE then
    error "fill side received a message it does not handle";
  end;
  if view[b] != COMPLETE then
    error "release of a bank that the fill side does not see complete";
  end;
  view[b] := FREE;
  undefine memory[b];
  receive(to_fill);
end;

-- load side
rule "load receives"
  to_load.count > 0
==>
var m: message_t;
var b: bank_t;
begin
  line_done := false;
  m := to_load.slot[0];
  b := bank_of(m.row);
  if m.kind = ROW_COMPLETE then
    if m.row != expect then
      error "row complete out of order";
    end;
    if held[b].valid then
      error "row complete for a bank still held";
    end;
    if m.first != previous_last then
      error "first-row tag does not follow the last-row tag";
    end;
    held[b].valid := true;
    held[b].row := m.row;
    held[b].words := m.words;
    held[b].first := m.first;
    held[b].last := m.last;
    held[b].cut := false;
    undefine held[b].rows;
    expect := add(expect, 1);
    previous_last := m.last;
  elsif m.kind = LAST_ROW then
    if m.row != add(expect, -1) then
      error "last-row tag for a row that is not the newest";
    end;
    if !has(m.row) then
      error "last-row tag for a row no longer held";
    end;
    if held[b].last then
      error "last-row tag for a row already tagged";
    end;
    held[b].last := true;
    held[b].cut := m.cut;
    if m.cut then
      held[b].rows := m.rows;
    end;
    previous_last := true;
  else
    error "load side received a message it does not handle";
  end;
  receive(to_load);
end;

-- After the last line of a cut frame no line starts while FRAME_CUT[0] is set.
rule "start line"
  !line.reading & next_rows_held() & !(cut_line & cut_pending)
==>
var r: row_t;
var stop: boolean;
var offset: -HALF..HALF;
var above: above_t;
var b: bank_t;
begin
  line_done := false;
  b := bank_of(next.row);
  above := above_of(next.number);
  if held[b].first != (next.number = 0) then
    error "line order: first-row tag does not match the frame edge";
  end;
  if awaiting then
    error "line of the next frame started before the host cleared the cut";
  end;
  line.reading := true;
  line.word := 0;
  line.centre := next.row;
  line.number := next.number;
  line.words := held[b].words;
  line.last := held[b].last;
  for k: window_t do
    offset := k - HALF;
    if offset <= 0 then
      if -offset <= above then
        line.window[k] := add(next.row, offset);
      else
        line.window[k] := add(next.row, -above);
      end;
    else
      r := next.row;
      stop := false;
      for i := 1 to HALF do
        if i <= offset & !stop then
          if held[bank_of(r)].last then
            stop := true;
          else
            r := add(r, 1);
          end;
        end;
      end;
      line.window[k] := r;
    end;
    if !has(line.window[k]) then
      error "window row not held at line start";
    end;
    line.width[k] := held[bank_of(line.window[k])].words;
    if line.width[k] != line.words then
      error "window mixes widths";
    end;
  end;

  -- report the cut as its frame's last line opens
  cut_line := held[b].cut;
  if held[b].cut then
    if !CUT_AT_RESET then
      if cut_pending then
        error "cut reported while the previous report is pending";
      end;
      cut_pending := true;
      if next.number + 1 < COUNTS then
        cut_count := next.number + 1;
      else
        cut_count := COUNTS;
      end;
      if cut_count != held[b].rows then
        error "reported row count differs from the rows of its frame";
      end;
    end;
    awaiting := true;
    awaiting_rows := held[b].rows;
  end;

  if RELEASE_AT_START then
    release_line();
  end;
end;

rule "read word"
  line.reading
==>
var r: row_t;
var b: bank_t;
var w: word_t;
begin
  line_done := false;
  w := line.word;
  for k: window_t do
    r := line.window[k];
    b := bank_of(r);
    assert view[b] != FREE "read of a free bank";
    assert view[b] != FILLING "read of the filling bank";
    if w < line.width[k] then
      assert !isundefined(memory[b][w]) "read of a word never written";
      assert memory[b][w] = r "read of the wrong row";
    end;
  end;
  if w + 1 < line.words then
    line.word := w + 1;
  else
    if !RELEASE_AT_START then
      release_line();
    end;
    next.row := add(line.centre, 1);
    if line.last then
      next.number := 0;
    elsif line.number + 1 < COUNTS then
      next.number := line.number + 1;
    else
      next.number := COUNTS - 1;
    end;
    line.reading := false;
    undefine line.word;
    undefine line.centre;
    undefine line.number;
    undefine line.words;
    undefine line.last;
    undefine line.window;
    undefine line.width;
    line_done := true;
    normalize();
  end;
end;

-- The host clears FRAME_CUT[0] once the DSP has taken the cut frame's last line, and reads the
-- row count first.
rule "host clears the cut"
  cut_pending & awaiting
==>
begin
  line_done := false;
  assert cut_count = awaiting_rows "host read the row count of another frame";
  cut_pending := false;
  undefine cut_count;
  awaiting := false;
  undefine awaiting_rows;

  -- forget the cut tag of the last line, which holds nothing once the report is cleared
  if !CUT_AT_RESET then
    cut_line := false;
  end;
end;

-- deadlock: fill waits for a release while the load side waits for rows
invariant "no circular wait"
  !(fill.phase = IDLE & view[bank_of(fill.row)] != FREE
    & !line.reading & !next_rows_held()
    & to_load.count = 0 & to_fill.count = 0);

liveness "lines keep finishing" line_done;

-- cases the run must reach
cover "word in flight can complete a row after a fill reset"
  in_flight > 0 & fill.phase = FILL & fill.word + 1 = fill.words;
cover "restart at a new width"
  exists i: slot_t do
    i < to_load.count & to_load.slot[i].kind = LAST_ROW & !to_load.slot[i].cut
  end;
cover "load side held by a cut"
  cut_line & cut_pending & !line.reading & next_rows_held();
cover "second cut before the clear"
  awaiting & exists b: bank_t do held[b].valid & held[b].cut end;
