-- Regulator message model

const
  HALF: 1;
  BANKS: 4;
  ROWS: 8;
  WMIN: 1;
  WMAX: 3;
  RMAX: 2;
  QUEUE: 8;

  -- variant kept to show that the checks see a fault: release when a line starts
  RELEASE_AT_START: false;

  -- trace settings: absolute row numbers, fill resets allowed
  NORMALIZE: true;
  FILL_RESETS: true;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  word_t: 0..WMAX-1;
  width_t: 1..WMAX;
  frames_t: 0..RMAX;
  index_t: 0..2;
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
    above: above_t;
    words: width_t;
    last: boolean;
    window: array[window_t] of row_t;
    width: array[window_t] of width_t;
  end;

  next_t: record
    row: row_t;
    above: above_t;
  end;

var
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
  send(to_load, m);
  fill.row := add(fill.row, 1);
  if last then
    fill.index := 0;
  elsif fill.index < 2 then
    fill.index := fill.index + 1;
  end;
  if last | fill.frame_rows = 0 then
    undefine fill.words;
    undefine fill.frame_rows;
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
  m.kind := RELEASE;
  m.row := r;
  undefine m.words;
  undefine m.first;
  undefine m.last;
  send(to_fill, m);
end;

procedure release_line();
begin
  if line.above = HALF then
    release_row(add(line.centre, -HALF));
  end;
  if line.last then
    for i := 0 to HALF-1 do
      if i <= line.above then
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
  end;
  expect := 0;
  previous_last := true;
  line.reading := false;
  undefine line.word;
  undefine line.centre;
  undefine line.above;
  undefine line.words;
  undefine line.last;
  undefine line.window;
  undefine line.width;
  next.row := 0;
  next.above := 0;
  line_done := false;
  to_load.count := 0;
  undefine to_load.slot;
  to_fill.count := 0;
  undefine to_fill.slot;
end;

-- fill side: first word of a row, latching the configuration where due
ruleset eol: boolean; words: width_t; frame_rows: frames_t do
  rule "start row"
    fill.phase = IDLE & view[bank_of(fill.row)] = FREE
    & (words >= WMIN)
    & (isundefined(fill.words) | (words = WMIN & frame_rows = 0))
  ==>
  begin
    line_done := false;
    if isundefined(fill.words) then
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
    fill.phase = FILL
  ==>
  begin
    line_done := false;
    write_word(eol, false);
  end;
end;

rule "pad word"
  fill.phase = PAD
==>
begin
  line_done := false;
  write_word(false, true);
end;

rule "drop to end of line"
  fill.phase = DROP
==>
begin
  line_done := false;
  fill.phase := IDLE;
end;

rule "fill reset"
  FILL_RESETS
==>
var m: message_t;
begin
  line_done := false;
  if fill.phase = FILL | fill.phase = PAD then
    view[bank_of(fill.row)] := FREE;
    undefine memory[bank_of(fill.row)];
  end;
  if fill.index >= 1 then
    m.kind := LAST_ROW;
    m.row := add(fill.row, -1);
    undefine m.words;
    undefine m.first;
    undefine m.last;
    send(to_load, m);
  end;
  fill.phase := IDLE;
  fill.index := 0;
  undefine fill.word;
  undefine fill.words;
  undefine fill.frame_rows;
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
    previous_last := true;
  else
    error "load side received a message it does not handle";
  end;
  receive(to_load);
end;

rule "start line"
  !line.reading & next_rows_held()
==>
var r: row_t;
var stop: boolean;
var offset: -HALF..HALF;
var b: bank_t;
begin
  line_done := false;
  b := bank_of(next.row);
  if held[b].first != (next.above = 0) then
    error "line order: first-row tag does not match the frame edge";
  end;
  line.reading := true;
  line.word := 0;
  line.centre := next.row;
  line.above := next.above;
  line.words := held[b].words;
  line.last := held[b].last;
  for k: window_t do
    offset := k - HALF;
    if offset <= 0 then
      if -offset <= next.above then
        line.window[k] := add(next.row, offset);
      else
        line.window[k] := add(next.row, -next.above);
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
      next.above := 0;
    elsif line.above < HALF then
      next.above := line.above + 1;
    else
      next.above := HALF;
    end;
    line.reading := false;
    undefine line.word;
    undefine line.centre;
    undefine line.above;
    undefine line.words;
    undefine line.last;
    undefine line.window;
    undefine line.width;
    line_done := true;
    normalize();
  end;
end;

-- deadlock: fill waits for a release while the load side waits for rows
invariant "no circular wait"
  !(fill.phase = IDLE & view[bank_of(fill.row)] != FREE
    & !line.reading & !next_rows_held()
    & to_load.count = 0 & to_fill.count = 0);

liveness "lines keep finishing" line_done;
