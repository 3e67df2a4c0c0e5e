-- Bank write buffers and the drain back-off, cycle by cycle

const
  BANK_COUNT: 4;
  DEPTH: 2;

  -- The drain leaves a bank alone from this many buffered beats on.
  BUSY_AT: 2;

  -- The fill's ready register falls after a handshake in which a bank
  -- would hold more than this.
  READY_LIMIT: 2;

  -- the proved occupancy
  BOUND: 2;

  -- A weakened back-off is checked with the read rule off, so that the
  -- lost beat itself is shown.
  CHECK_READS: true;

type
  BANK: 0..BANK_COUNT - 1;
  PIN: 0..BANK_COUNT;
  COUNT: 0..DEPTH;
  DRAIN: enum { DRAIN_IDLE, DRAIN_READ, DRAIN_EMPTY, DRAIN_FLUSH };

var
  -- fill: ready register and R register
  rready: boolean;
  started: boolean;
  beat_valid: boolean;
  beat_bank: BANK;

  -- banks: buffered beats, and the back-off registers of the reorder buffer
  count: array [BANK] of COUNT;
  busy: array [BANK] of boolean;
  waiting: array [BANK] of boolean;

  -- registered drain read, and the drain's first stage
  request_valid: boolean;
  request_bank: BANK;
  stage1_valid: boolean;
  last_bank: BANK;

function bank_free(bank: BANK): boolean;
begin
  return !busy[bank] & !(waiting[bank] & stage1_valid & last_bank = bank);
end;

-- One clock cycle. The host puts a beat for any bank on the R pins (or
-- none, at PIN = BANK_COUNT), since the bank follows from the tag that
-- it chooses. The drain reads any free bank, fires on a fetch with no
-- beats or a read-back (which sets its last bank without a read), takes
-- a flush (which does not) or waits.

ruleset pin: PIN do
ruleset action: DRAIN do
ruleset bank: BANK do
  rule "clock"
    (action = DRAIN_READ -> bank_free(bank))
    & ((action = DRAIN_IDLE | action = DRAIN_FLUSH) -> bank = 0)
  ==>
  var
    accept: boolean;
    room: boolean;
    push: boolean;
    read: boolean;
    write: boolean;
    next: 0..DEPTH + 1;
    next_count: array [BANK] of COUNT;
  begin
    accept := pin < BANK_COUNT & rready;

    -- banks write a buffered beat unless the drain reads them
    room := true;
    for b: BANK do
      push := beat_valid & beat_bank = b;
      read := request_valid & request_bank = b;
      write := count[b] != 0 & !read;
      next := count[b] + (push ? 1 : 0) - (write ? 1 : 0);
      assert next <= DEPTH "R beat pushed into a full write buffer";
      next_count[b] := next;
      if next > READY_LIMIT then
        room := false;
      end;
    end;

    -- registers
    for b: BANK do
      count[b] := next_count[b];
      busy[b] := next_count[b] >= BUSY_AT;
      waiting[b] := next_count[b] != 0;
    end;
    rready := room | !accept;
    started := true;
    beat_valid := accept;
    beat_bank := accept ? pin : 0;
    request_valid := action = DRAIN_READ;
    request_bank := action = DRAIN_READ ? bank : 0;
    stage1_valid := action != DRAIN_IDLE;
    if action = DRAIN_READ | action = DRAIN_EMPTY then
      last_bank := bank;
    end;
  end;
end;
end;
end;

-- Reset leaves the drain's last bank as it was.
ruleset bank: BANK do
  startstate "reset"
  begin
    rready := false;
    started := false;
    beat_valid := false;
    beat_bank := 0;
    for b: BANK do
      count[b] := 0;
      busy[b] := false;
      waiting[b] := false;
    end;
    request_valid := false;
    request_bank := 0;
    stage1_valid := false;
    last_bank := bank;
  end;
end;

invariant "a write buffer holds at most BOUND beats"
  forall b: BANK do count[b] <= BOUND end;

invariant "the drain reads a bank only with one beat or none buffered"
  CHECK_READS -> (request_valid -> count[request_bank] <= 1);

invariant "axi_rready stays high after the first cycle out of reset"
  started -> rready;
