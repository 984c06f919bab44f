-- Read-modify-write pipeline of the hole map, one clk_h cycle a step.

const
  WORDS: 2;                             -- each word stands for a slot of its own
  BITS: 2;

type
  word_t: 0..WORDS - 1;
  bit_t: 0..BITS - 1;
  data_t: array [bit_t] of boolean;

  kind_t: enum { K_SET, K_CHECK };

  op_t: record
    live: boolean;
    kind: kind_t;
    word: word_t;
    bit: bit_t;
    expect: boolean;                    -- the bit as every earlier set leaves it
  end;

  captured_t: record
    op: op_t;
    read: boolean;                      -- the macro really read the word
    valid: boolean;                     -- valid flop taken when the read was driven
    data: data_t;
  end;

  write_t: record
    en: boolean;
    word: word_t;
    data: data_t;
  end;

  read_t: record
    en: boolean;
    word: word_t;
  end;

var
  -- MACRO
  mem: array [word_t] of data_t;
  latched_read: read_t;                 -- performed at this cycle's falling edge
  latched_write: write_t;

  -- PIPELINE
  word_valid: array [word_t] of boolean;
  issued: op_t;                         -- read driven last cycle
  issued_valid: boolean;
  merge: captured_t;                    -- read data captured at the last edge
  write_1: write_t;                     -- write driven last cycle
  write_2: write_t;                     -- write driven two cycles ago

  -- OBSERVER
  golden: array [word_t] of data_t;

-- HELPERS

procedure no_op(var op: op_t);
begin
  op.live := false;
  undefine op.kind;
  undefine op.word;
  undefine op.bit;
  undefine op.expect;
end;

procedure no_write(var w: write_t);
begin
  w.en := false;
  undefine w.word;
  undefine w.data;
end;

procedure no_read(var r: read_t);
begin
  r.en := false;
  undefine r.word;
end;

procedure clear_word(var d: data_t);
begin
  for b: bit_t do
    d[b] := false;
  end;
end;

-- One rising edge. The new operation (kind, word, bit) enters when enter
-- holds, and a bind of word w clears it when bind holds.
procedure clock(enter: boolean; kind: kind_t; w: word_t; b: bit_t; bind: boolean);
var read_data: data_t;
var word: data_t;
var drive_write: write_t;
var drive_read: read_t;
var next_op: op_t;
var next_merge: captured_t;
begin
  -- FALLING EDGE, MACRO
  assert !(latched_read.en & latched_write.en & latched_read.word = latched_write.word)
    "macro sees a read and a write of one address";
  undefine read_data;
  if latched_read.en then
    read_data := mem[latched_read.word];
  end;
  if latched_write.en then
    mem[latched_write.word] := latched_write.data;
  end;

  -- MERGE STAGE, FORWARDING OVER BOTH WRITES IN FLIGHT
  no_write(drive_write);
  if merge.op.live then
    if !merge.valid then
      clear_word(word);
    else
      undefine word;
      if merge.read then
        word := merge.data;
      end;
    end;
    if write_2.en then
      if write_2.word = merge.op.word then
        word := write_2.data;
      end;
    end;
    if write_1.en then
      if write_1.word = merge.op.word then
        word := write_1.data;
      end;
    end;
    assert !isundefined(word[0]) "merge uses a read that was skipped";
    assert word[merge.op.bit] = merge.op.expect "an earlier set is not seen";
    if merge.op.kind = K_SET then
      word[merge.op.bit] := true;
      drive_write.en := true;
      drive_write.word := merge.op.word;
      drive_write.data := word;
    end;
  end;

  -- ISSUE STAGE, THE READ IS SKIPPED WHEN THE WRITE HITS ITS WORD
  no_op(next_op);
  no_read(drive_read);
  if enter then
    next_op.live := true;
    next_op.kind := kind;
    next_op.word := w;
    next_op.bit := b;
    next_op.expect := golden[w][b];
    if kind = K_SET then
      golden[w][b] := true;
    end;
    drive_read.en := true;
    drive_read.word := w;
    if drive_write.en then
      if drive_write.word = w then
        drive_read.en := false;
        undefine drive_read.word;
      end;
    end;
  end;

  -- CAPTURE
  next_merge.op := issued;
  next_merge.read := latched_read.en;
  if issued.live then
    next_merge.valid := issued_valid;
  else
    undefine next_merge.valid;
  end;
  if latched_read.en then
    next_merge.data := read_data;
  else
    undefine next_merge.data;
  end;

  -- RISING EDGE
  if next_op.live then
    issued_valid := word_valid[next_op.word];
  else
    undefine issued_valid;
  end;
  if drive_write.en then
    word_valid[drive_write.word] := true;
  end;
  write_2 := write_1;
  write_1 := drive_write;
  latched_write := drive_write;
  latched_read := drive_read;
  issued := next_op;
  merge := next_merge;
  if !merge.op.live then
    undefine merge.read;
    undefine merge.valid;
    undefine merge.data;
  end;

  -- BIND CLEAR. Operations of the word's old frame are suppressed.
  if bind then
    word_valid[w] := false;
    clear_word(golden[w]);
    if issued.live then
      if issued.word = w then
        no_op(issued);
        undefine issued_valid;
      end;
    end;
    if merge.op.live then
      if merge.op.word = w then
        no_op(merge.op);
        undefine merge.read;
        undefine merge.valid;
        undefine merge.data;
      end;
    end;
  end;
end;

-- START

startstate
begin
  for w: word_t do
    undefine mem[w];
    word_valid[w] := false;
    clear_word(golden[w]);
  end;
  no_read(latched_read);
  no_write(latched_write);
  no_op(issued);
  undefine issued_valid;
  no_op(merge.op);
  undefine merge.read;
  undefine merge.valid;
  undefine merge.data;
  no_write(write_1);
  no_write(write_2);
end;

-- RULES

ruleset k: kind_t; w: word_t; b: bit_t do
  rule "operation"
    true
  ==>
  begin
    clock(true, k, w, b, false);
  end;
end;

rule "bubble"
  true
==>
begin
  clock(false, K_CHECK, 0, 0, false);
end;

ruleset w: word_t do
  rule "bind"
    true
  ==>
  begin
    clock(false, K_CHECK, w, 0, true);
  end;
end;

-- PROPERTIES

-- With nothing in flight, the macro and the valid flops hold exactly the sets.
invariant "every set survives"
  (!issued.live & !merge.op.live & !latched_write.en) ->
    forall w: word_t do forall b: bit_t do
      (word_valid[w] ? mem[w][b] : false) = golden[w][b]
    end end;
