-- Regulator pipeline model

const
  HALF: 1;
  BANKS: 4;
  ROWS: 8;
  WMIN: 1;
  WMAX: 3;
  RMAX: 2;
  COUNTS: 2;
  DEPTH: 2;

  -- release point: 0 command accept, 1 last SRAM read of the line, 2 final read slot,
  -- 3 capture of the final read slot
  RELEASE_AT: 2;

  -- a frozen sample stage reads its SRAM words again at every stalled edge
  REPLAY: false;

  -- variants kept to show that the checks see a fault
  WRITE_THROUGH: false;
  HOLD_COUNTS_CYCLES: false;
  COMPLETE_AT_POP: false;
  CUT_AT_RESET: false;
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
  position_t: -1..WMAX+2;
  start_t: 0..WMAX;
  slots_t: 0..3;
  count_t: 0..DEPTH;

  bank_state_t: enum { FREE, FILLING, COMPLETE };
  fill_phase_t: enum { IDLE, LATCH, FILL, PAD, DROP };

  tag_t: record
    row: row_t;
    words: width_t;
    first: boolean;
    last: boolean;
    cut: boolean;
    rows: rows_t;
  end;

  bank_rec_t: record
    state: bank_state_t;
    tag: tag_t;
  end;

  dout_t: record
    row: row_t;
    word: word_t;
  end;

  fill_t: record
    phase: fill_phase_t;
    row: row_t;
    word: word_t;
    words: width_t;
    frame_rows: frames_t;
    index: index_t;
    eol: boolean;
  end;

  write_t: record
    valid: boolean;
    bank: bank_t;
    word: word_t;
    row: row_t;
    completes: boolean;
    tag: tag_t;
  end;

  line_t: record
    centre: row_t;
    number: number_t;
    words: width_t;
    last: boolean;
    window: array[window_t] of row_t;
  end;

  command_t: record
    valid: boolean;
    word: position_t;
    slots: slots_t;
    ends: boolean;
    released: boolean;
  end;

  run_t: record
    start: start_t;
    high: boolean;
  end;

  sampled_t: record
    valid: boolean;
    push: boolean;
    access: boolean;
    word: word_t;
    expect: array[window_t] of row_t;
    care: array[window_t] of boolean;
    release: boolean;
    centre: row_t;
    above: above_t;
    last: boolean;
  end;

  stage_t: record
    valid: boolean;
    push: boolean;
  end;

  next_t: record
    row: row_t;
    number: number_t;
  end;

var
  bank: array[bank_t] of bank_rec_t;
  memory: array[bank_t] of array[word_t] of row_t;
  dout: array[bank_t] of dout_t;
  fill: fill_t;
  write: write_t;
  ready: boolean;
  hold: slots_t;
  active: boolean;
  next: next_t;
  line: line_t;
  run: run_t;
  command: command_t;
  sampled: sampled_t;
  captured: stage_t;
  merged: stage_t;
  count: count_t;
  line_done: boolean;
  cut_line: boolean;

  -- FRAME_CUT and the host
  cut_pending: boolean;
  cut_count: rows_t;
  awaiting: boolean;
  awaiting_rows: rows_t;

-- row arithmetic modulo ROWS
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

-- bank holds row r complete
function holds(b: array[bank_t] of bank_rec_t; r: row_t): boolean;
begin
  return b[bank_of(r)].state = COMPLETE & b[bank_of(r)].tag.row = r;
end;

-- rows of the next line complete, from the given bank table
function next_rows_complete(b: array[bank_t] of bank_rec_t): boolean;
var r: row_t;
begin
  for i := 0 to HALF do
    r := add(next.row, i);
    if !holds(b, r) then
      return false;
    end;
    if b[bank_of(r)].tag.last then
      return true;
    end;
  end;
  return true;
end;

-- command choices worth exploring at this edge
function command_choice(order: 0..2*WMAX+3): boolean;
var q: 0..WMAX+1;
begin
  if order = 0 then
    return true;
  end;
  if !ready then
    return false;
  end;
  if order = 1 then
    return active;
  end;
  q := (order - 2) / 2;
  if active then
    return q <= line.words;
  end;
  return holds(bank, next.row) & q <= bank[bank_of(next.row)].tag.words;
end;

-- fill control takes a word from the FIFO at this edge
function fill_takes_word(): boolean;
begin
  if fill.phase = IDLE then
    return bank[bank_of(fill.row)].state = FREE;
  end;
  return fill.phase = FILL | fill.phase = DROP;
end;

-- configuration latched at this row start
function latch_due(): boolean;
begin
  return fill.index = 0 | fill.frame_rows = 0;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.push;
end;

procedure clear_sampled();
begin
  sampled.valid := false;
  undefine sampled.push;
  undefine sampled.access;
  undefine sampled.word;
  undefine sampled.expect;
  undefine sampled.care;
  undefine sampled.release;
  undefine sampled.centre;
  undefine sampled.above;
  undefine sampled.last;
end;

procedure clear_command();
begin
  command.valid := false;
  undefine command.word;
  undefine command.slots;
  undefine command.ends;
  undefine command.released;
end;

-- free one row of the finished line
procedure free_row(r: row_t);
var b: bank_t;
begin
  b := bank_of(r);
  assert bank[b].state = COMPLETE "release of a bank that is not complete";
  assert bank[b].tag.row = r "release of the wrong row";
  bank[b].state := FREE;
  undefine bank[b].tag;
  undefine memory[b];
end;

-- release the rows whose last line is the one given
procedure release_rows(centre: row_t; above: above_t; last: boolean);
begin
  assert bank[bank_of(centre)].tag.last = last "last-row tag of a centre row changed during its line";
  if above = HALF then
    free_row(add(centre, -HALF));
  end;
  if last then
    for i := 0 to HALF-1 do
      if i <= above then
        free_row(add(centre, -i));
      end;
    end;
  end;
  line_done := true;
end;

procedure release_line();
begin
  release_rows(line.centre, above_of(line.number), line.last);
end;

-- open the next line from the bank tags
procedure start_line();
var r: row_t;
var stop: boolean;
var offset: -HALF..HALF;
var above: above_t;
var centre: tag_t;
begin
  assert holds(bank, next.row) "line started without its centre row";
  centre := bank[bank_of(next.row)].tag;
  above := above_of(next.number);
  assert centre.first = (next.number = 0) "first-row tag does not match the frame edge";
  assert !awaiting "line of the next frame started before the host cleared the cut";
  line.centre := next.row;
  line.number := next.number;
  line.words := centre.words;
  line.last := centre.last;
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
          if bank[bank_of(r)].tag.last then
            stop := true;
          else
            r := add(r, 1);
          end;
        end;
      end;
      line.window[k] := r;
    end;
    assert holds(bank, line.window[k]) "window row not held at line start";
    assert bank[bank_of(line.window[k])].tag.words = line.words "window mixes widths";
  end;

  -- report the cut as its frame's last line opens
  cut_line := centre.cut;
  if centre.cut then
    if !CUT_AT_RESET then
      assert !cut_pending "cut reported while the previous report is pending";
      cut_pending := true;
      if next.number + 1 < COUNTS then
        cut_count := next.number + 1;
      else
        cut_count := COUNTS;
      end;
      assert cut_count = centre.rows "reported row count differs from the rows of its frame";
    end;
    awaiting := true;
    awaiting_rows := centre.rows;
  end;
end;

-- take a popped or padded word into the write register
procedure take_word(eol: boolean; padding: boolean);
var b: bank_t;
var last: boolean;
begin
  b := bank_of(fill.row);
  write.valid := true;
  write.bank := b;
  write.word := fill.word;
  write.row := fill.row;
  if fill.word = fill.words - 1 then
    last := fill.frame_rows > 0 & fill.index + 1 >= fill.frame_rows;
    write.completes := true;
    write.tag.row := fill.row;
    write.tag.words := fill.words;
    write.tag.first := fill.index = 0;
    write.tag.last := last;
    write.tag.cut := false;
    undefine write.tag.rows;
    if COMPLETE_AT_POP then
      bank[b].state := COMPLETE;
      bank[b].tag := write.tag;
    end;
    fill.row := add(fill.row, 1);
    if last then
      fill.index := 0;
      undefine fill.words;
      undefine fill.frame_rows;
    elsif fill.index < COUNTS then
      fill.index := fill.index + 1;
    end;
    undefine fill.word;
    if padding | eol then
      fill.phase := IDLE;
    else
      fill.phase := DROP;
    end;
  else
    write.completes := false;
    undefine write.tag;
    fill.word := fill.word + 1;
    if eol & !padding then
      fill.phase := PAD;
    end;
  end;
end;

-- fill reset as it reaches the core side
procedure fill_reset();
var b: bank_t;
var r: row_t;
begin
  if fill.phase = FILL | fill.phase = PAD then
    b := bank_of(fill.row);
    assert bank[b].state = FILLING "dropped row not in a filling bank";
    bank[b].state := FREE;
    undefine bank[b].tag;
    undefine memory[b];
  end;
  if fill.index >= 1 then
    r := add(fill.row, -1);
    assert holds(bank, r) "last complete row no longer held at a fill reset";
    assert !bank[bank_of(r)].tag.last "fill reset found the last row already tagged";
    bank[bank_of(r)].tag.last := true;
    bank[bank_of(r)].tag.cut := true;
    bank[bank_of(r)].tag.rows := fill.index;
    if CUT_AT_RESET then
      cut_pending := true;
      cut_count := fill.index;
    end;
  end;
  fill.index := 0;
  fill.phase := IDLE;
  undefine fill.word;
  undefine fill.words;
  undefine fill.frame_rows;
end;

-- renumber rows so that the next line's centre is row 0
-- Every rule treats rows and banks alike modulo ROWS and BANKS, so this keeps one state of each rotation.
procedure normalize();
var shift: row_t;
var old_bank: array[bank_t] of bank_rec_t;
var old_memory: array[bank_t] of array[word_t] of row_t;
var old_dout: array[bank_t] of dout_t;
var moved: bank_t;
begin
  shift := next.row;
  if NORMALIZE & shift != 0 then
    old_bank := bank;
    old_memory := memory;
    old_dout := dout;
    for b: bank_t do
      moved := (b - shift % BANKS + BANKS) % BANKS;
      bank[moved] := old_bank[b];
      if !isundefined(bank[moved].tag.row) then
        bank[moved].tag.row := add(bank[moved].tag.row, -shift);
      end;
      memory[moved] := old_memory[b];
      for w: word_t do
        if !isundefined(memory[moved][w]) then
          memory[moved][w] := add(memory[moved][w], -shift);
        end;
      end;
      dout[moved] := old_dout[b];
      if !isundefined(dout[moved].row) then
        dout[moved].row := add(dout[moved].row, -shift);
      end;
    end;
    fill.row := add(fill.row, -shift);
    if write.valid then
      write.bank := (write.bank - shift % BANKS + BANKS) % BANKS;
      write.row := add(write.row, -shift);
      if write.completes then
        write.tag.row := add(write.tag.row, -shift);
      end;
    end;
    next.row := 0;
    if !isundefined(line.centre) then
      line.centre := add(line.centre, -shift);
      for k: window_t do
        line.window[k] := add(line.window[k], -shift);
      end;
    end;
    if sampled.valid then
      if sampled.access then
        for k: window_t do
          sampled.expect[k] := add(sampled.expect[k], -shift);
        end;
      end;
      if sampled.release then
        sampled.centre := add(sampled.centre, -shift);
      end;
    end;
  end;
end;

startstate "core reset"
begin
  for b: bank_t do
    bank[b].state := FREE;
    undefine bank[b].tag;
    undefine memory[b];
    undefine dout[b];
  end;
  fill.phase := IDLE;
  fill.row := 0;
  undefine fill.word;
  undefine fill.words;
  undefine fill.frame_rows;
  fill.index := 0;
  undefine fill.eol;
  write.valid := false;
  undefine write.bank;
  undefine write.word;
  undefine write.row;
  undefine write.completes;
  undefine write.tag;
  ready := false;
  hold := 0;
  active := false;
  next.row := 0;
  next.number := 0;
  undefine line;
  undefine run;
  clear_command();
  clear_sampled();
  clear_stage(captured);
  clear_stage(merged);
  count := 0;
  line_done := false;
  cut_line := false;
  cut_pending := false;
  undefine cut_count;
  awaiting := false;
  undefine awaiting_rows;
end;

-- choose the latched configuration for a row start
ruleset words: WMIN..WMAX; frame_rows: frames_t do
  rule "latch configuration"
    fill.phase = LATCH
  ==>
  var r: row_t;
  begin
    -- a new width ends a frame without end at the row before
    if fill.index >= 1 & words != fill.words then
      if RESTART_TAGS_LAST then
        r := add(fill.row, -1);
        assert holds(bank, r) "row before a restart no longer held";
        assert !bank[bank_of(r)].tag.last "restart found the row before already tagged";
        bank[bank_of(r)].tag.last := true;
      end;
      fill.index := 0;
    end;
    fill.words := words;
    fill.frame_rows := frame_rows;
    fill.word := 0;
    fill.phase := FILL;
    take_word(fill.eol, false);
    undefine fill.eol;
  end;
end;

-- one core clock edge
-- word: 0 none, 1 word, 2 word with eol
-- order: 0 none, 1 continuation, 2.. run start at word (order-2)/2, phase 4 to 7 when odd
-- A first command without run start decodes as a run start, so only run starts open a line.
-- host_clear: the host reads the row count and writes 1 to FRAME_CUT[0], once the DSP has taken
-- the cut frame's last line
ruleset word: 0..2; order: 0..2*WMAX+3; win_ready: boolean; reset: boolean; host_clear: boolean do
  rule "clock edge"
    fill.phase != LATCH
    & command_choice(order)
    & (word = 0 | (!reset & fill_takes_word()))
    & (count > 0 | !win_ready)
    & (FILL_RESETS | !reset)
    & (!host_clear | (cut_pending & awaiting))
  ==>
  var pre: array[bank_t] of bank_rec_t;
  var stall: boolean;
  var pop: boolean;
  var push: boolean;
  var accept: boolean;
  var first: boolean;
  var slot_ends: boolean;
  var r: row_t;
  var b: bank_t;
  var w: position_t;
  var q: start_t;
  var high: boolean;
  var base: position_t;
  var after: count_t;
  var rows_ok: boolean;
  var busy: boolean;
  var cut_hold: boolean;
  begin
    pre := bank;
    stall := count = DEPTH;
    line_done := false;
    cut_hold := cut_line & cut_pending;

    -- clear FRAME_CUT[0], losing to a report at the same edge
    -- The cut tag of the last line holds nothing once the report is cleared, so it is forgotten.
    if host_clear then
      assert cut_count = awaiting_rows "host read the row count of another frame";
      cut_pending := false;
      undefine cut_count;
      awaiting := false;
      undefine awaiting_rows;
      if !CUT_AT_RESET then
        cut_line := false;
      end;
    end;

    -- decode the command at the pins
    accept := order > 0;
    first := !active;
    if order = 1 then
      q := run.start + 1;
      high := run.high;
    elsif order >= 2 then
      q := (order - 2) / 2;
      high := (order - 2) % 2 = 1;
    else
      q := 0;
      high := false;
    end;
    if accept then
      assert !stall "command accepted during a stall";
    end;

    -- output buffer
    pop := count > 0 & win_ready;
    push := !stall & merged.valid & merged.push;
    after := count;
    if pop then
      after := after - 1;
    end;
    if push then
      assert after < DEPTH "strip pushed into a full output buffer";
      after := after + 1;
    end;
    count := after;

    -- pipeline stages, frozen by the registered stall
    if !stall then
      merged := captured;

      -- capture flops load A_DOUT
      if sampled.valid then
        captured.valid := true;
        captured.push := sampled.push;
        if sampled.release then
          release_rows(sampled.centre, sampled.above, sampled.last);
        end;
        if sampled.access then
          for k: window_t do
            if sampled.care[k] then
              b := bank_of(sampled.expect[k]);
              assert !isundefined(dout[b].row) "captured word never written";
              assert dout[b].row = sampled.expect[k] "captured word from the wrong row";
              assert dout[b].word = sampled.word "captured word from the wrong address";
            end;
          end;
        end;
      else
        clear_stage(captured);
      end;
      for i: bank_t do
        undefine dout[i];
      end;

      -- read-address stage issues one read
      if command.valid then
        w := command.word;
        sampled.valid := true;
        sampled.push := command.slots = 1;
        sampled.access := w >= 0 & w < line.words;
        if sampled.access then
          sampled.word := w;
          for k: window_t do
            r := line.window[k];
            b := bank_of(r);
            assert pre[b].state != FREE "read of a free bank";
            assert pre[b].state != FILLING "read of the filling bank";
            assert pre[b].tag.row = r "read of a bank that holds another row";
            assert !(write.valid & write.bank = b) "read and write of one bank at one edge";
            sampled.expect[k] := r;
            sampled.care[k] := w < pre[b].tag.words;
            if !isundefined(memory[b][w]) then
              dout[b].row := memory[b][w];
              dout[b].word := w;
            end;
          end;
        else
          undefine sampled.word;
          undefine sampled.expect;
          undefine sampled.care;
        end;
        slot_ends := command.slots = 1;
        sampled.release := false;
        undefine sampled.centre;
        undefine sampled.above;
        undefine sampled.last;
        if RELEASE_AT = 3 & slot_ends & command.ends then
          sampled.release := true;
          sampled.centre := line.centre;
          sampled.above := above_of(line.number);
          sampled.last := line.last;
        end;
        if command.ends & !command.released then
          if RELEASE_AT = 2 & slot_ends
             | RELEASE_AT = 1 & (slot_ends | w = line.words - 1) then
            release_line();
            command.released := true;
          end;
        end;
        if slot_ends then
          if command.ends then
            undefine line;
          end;
          clear_command();
        else
          command.word := command.word + 1;
          command.slots := command.slots - 1;
        end;
      else
        clear_sampled();
      end;
    elsif REPLAY & sampled.valid then
      -- read the frozen slot's words again
      if sampled.access then
        w := sampled.word;
        for k: window_t do
          b := bank_of(sampled.expect[k]);
          assert pre[b].state != FREE "repeated read of a free bank";
          assert pre[b].state != FILLING "repeated read of the filling bank";
          assert !(write.valid & write.bank = b) "read and write of one bank at one edge";
          if !isundefined(memory[b][w]) then
            dout[b].row := memory[b][w];
            dout[b].word := w;
          else
            undefine dout[b];
          end;
        end;
      end;
    end;

    -- command register
    if accept then
      assert !command.valid "command register overwritten before its reads";
      if first then
        start_line();
        active := true;
      end;
      base := q;
      if !high then
        base := q - 1;
      end;
      run.start := q;
      run.high := high;
      command.valid := true;
      command.ends := q + 1 >= line.words;
      command.released := false;
      if order >= 2 then
        command.word := base;
        command.slots := 3;
      else
        command.word := base + 2;
        command.slots := 1;
      end;
      if command.ends then
        active := false;
        undefine run;
        next.row := add(line.centre, 1);
        if line.last then
          next.number := 0;
        elsif line.number + 1 < COUNTS then
          next.number := line.number + 1;
        else
          next.number := COUNTS - 1;
        end;
        if RELEASE_AT = 0 then
          release_line();
          command.released := true;
        end;
      end;
    end;

    -- fill write at this edge
    if write.valid then
      b := write.bank;
      if write.completes & COMPLETE_AT_POP then
        assert bank[b].state = COMPLETE "padding or last word into a bank that is not held";
      else
        assert bank[b].state = FILLING "fill write into a bank that is not filling";
      end;
      memory[b][write.word] := write.row;
      if WRITE_THROUGH then
        dout[b].row := write.row;
        dout[b].word := write.word;
      end;
      if write.completes & !COMPLETE_AT_POP then
        bank[b].state := COMPLETE;
        bank[b].tag := write.tag;
      end;
      write.valid := false;
      undefine write.bank;
      undefine write.word;
      undefine write.row;
      undefine write.completes;
      undefine write.tag;
    end;

    -- fill control pops, pads or drops
    if reset then
      fill_reset();
    elsif fill.phase = IDLE then
      b := bank_of(fill.row);
      if word > 0 & pre[b].state = FREE then
        bank[b].state := FILLING;
        undefine memory[b];
        fill.word := 0;
        if latch_due() then
          fill.phase := LATCH;
          fill.eol := word = 2;
        else
          fill.phase := FILL;
          take_word(word = 2, false);
        end;
      end;
    elsif fill.phase = FILL then
      if word > 0 then
        take_word(word = 2, false);
      end;
    elsif fill.phase = PAD then
      take_word(false, true);
    elsif fill.phase = DROP then
      if word = 2 then
        fill.phase := IDLE;
      end;
    end;

    -- ld_cmd_ready for the next cycle
    if HOLD_COUNTS_CYCLES then
      if accept & order >= 2 then
        hold := 2;
      elsif hold > 0 then
        hold := hold - 1;
      end;
      busy := hold > 0;
    else
      busy := command.valid;
      if busy then
        busy := command.slots > 1;
      end;
    end;
    rows_ok := active | (next_rows_complete(pre) & !cut_hold);
    ready := count < DEPTH & !busy & rows_ok;
    normalize();
  end;
end;

-- ownership: no bank that a later read still needs is filling
invariant "filling bank outside the window"
  command.valid
  -> (command.word > line.words - 1 | command.word + command.slots < 1
      | forall k: window_t do
          bank[bank_of(line.window[k])].state != FILLING
        end);

-- deadlock: fill waits for a release while the load side waits for rows
invariant "no circular wait"
  !(fill.phase = IDLE
    & bank[bank_of(fill.row)].state != FREE
    & !active & !command.valid & !write.valid
    & !next_rows_complete(bank));

liveness "lines keep finishing" line_done;

-- cases the run must reach
cover "load side held by a cut"
  cut_line & cut_pending & !active & !command.valid & next_rows_complete(bank);
cover "second cut before the clear"
  awaiting & exists b: bank_t do bank[b].state = COMPLETE & bank[b].tag.cut end;
