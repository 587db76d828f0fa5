-- CONSTANTS
const
  WORDS: 2;
  MAX_COUNT: 3;
  MAX_WEIGHT: 2;
  PENDING: 3;

-- TYPES
type
  word_t: scalarset(WORDS);
  half_t: scalarset(2);
  count_t: 0..MAX_COUNT;
  weight_t: 1..MAX_WEIGHT;
  pending_t: 0..PENDING-1;
  line_t: array [half_t] of count_t;

  vote_t: record
    valid: boolean;
    word: word_t;
    half: half_t;
    weight: weight_t;
  end;

  read_t: record
    valid: boolean;
    word: word_t;
    half: half_t;
    weight: weight_t;
    data: line_t;
  end;

  write_t: record
    valid: boolean;
    word: word_t;
    data: line_t;
  end;

-- STATE
var
  memory: array [word_t] of line_t;
  expected: array [word_t] of line_t;
  address_stage: vote_t;                      -- bin address register, drives port A
  read_stage: read_t;                         -- macro output after the read edge
  data_stage: read_t;                         -- read data register at the bank pins
  pending: array [pending_t] of write_t;      -- 0 is the write data register

-- ARITHMETIC
function saturate(count: count_t; weight: weight_t): count_t;
begin
  if count + weight > MAX_COUNT then
    return MAX_COUNT;
  end;
  return count + weight;
end;

function drained(): boolean;
begin
  return !address_stage.valid & !read_stage.valid & !data_stage.valid & !pending[0].valid;
end;

-- ONE CLOCK EDGE
procedure clock(vote: vote_t);
var
  read_enable: boolean;
  write_enable: boolean;
  merged: line_t;
  hit: boolean;
  next_write: write_t;
begin
  -- macro ports
  write_enable := pending[0].valid;
  read_enable := address_stage.valid & !(write_enable & pending[0].word = address_stage.word);
  if read_enable & write_enable & pending[0].word = address_stage.word then
    error "port A reads the word that port B writes on the same edge";
  end;
  cover "read dropped for a same-edge write" address_stage.valid & !read_enable;

  -- bypass and saturating add
  undefine next_write;
  next_write.valid := false;
  if data_stage.valid then
    hit := false;
    for i: pending_t do
      if pending[i].valid & pending[i].word = data_stage.word then
        cover "bypass from an older pending write behind a newer one" hit;
        if !hit then
          cover "bypass from the write data register" i = 0;
          cover "bypass from the word written one edge ago" i = 1;
          cover "bypass from the word written two edges ago" i = 2;
          merged := pending[i].data;
          hit := true;
        end;
      end;
    end;
    if !hit then
      merged := data_stage.data;
    end;
    cover "count saturates" merged[data_stage.half] + data_stage.weight > MAX_COUNT;
    merged[data_stage.half] := saturate(merged[data_stage.half], data_stage.weight);
    next_write.valid := true;
    next_write.word := data_stage.word;
    next_write.data := merged;
  end;

  -- pipeline advance
  data_stage := read_stage;

  undefine read_stage;
  read_stage.valid := false;
  if address_stage.valid then
    read_stage.valid := true;
    read_stage.word := address_stage.word;
    read_stage.half := address_stage.half;
    read_stage.weight := address_stage.weight;
    -- A dropped read leaves the data undefined, so any use of it is an error.
    if read_enable then
      read_stage.data := memory[address_stage.word];
    end;
  end;

  if write_enable then
    memory[pending[0].word] := pending[0].data;
  end;

  pending[2] := pending[1];
  pending[1] := pending[0];
  pending[0] := next_write;

  address_stage := vote;

  -- a bypass copy that no vote behind it can use is dropped from the state
  if !data_stage.valid then
    undefine pending[2];
    pending[2].valid := false;
    if !read_stage.valid then
      undefine pending[1];
      pending[1].valid := false;
    end;
  end;
end;

-- START
startstate "empty bank"
begin
  for w: word_t do
    for h: half_t do
      memory[w][h] := 0;
      expected[w][h] := 0;
    end;
  end;
  undefine address_stage;
  address_stage.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine data_stage;
  data_stage.valid := false;
  for i: pending_t do
    undefine pending[i];
    pending[i].valid := false;
  end;
end;

-- INPUT AT E3
ruleset w: word_t; h: half_t; weight: weight_t do
  rule "vote"
  var
    vote: vote_t;
  begin
    vote.valid := true;
    vote.word := w;
    vote.half := h;
    vote.weight := weight;
    expected[w][h] := saturate(expected[w][h], weight);
    clock(vote);
  end;
end;

rule "no vote"
var
  vote: vote_t;
begin
  undefine vote;
  vote.valid := false;
  clock(vote);
end;

-- PROPERTIES
invariant "every increment lands once the pipeline drains"
  drained() -> memory = expected;
