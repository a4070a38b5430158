-- Register command crossing and one credited path, with independent resets

const
  -- Set false only in the counterexample runs of make model
  COMMAND_ACTIVE: true;
  START_NEEDS_DONE_LOW: true;

  -- Timing facts that the untimed model cannot see, and that the design must keep.
  -- The core samples within 4 clk cycles of seeing request, before the next reg_clk edge,
  -- so request is still high and the held words still stand when it samples.
  PROMPT_SAMPLE: true;
  -- Initialisation (256 cycles) outlasts the register side's reaction to ready falling,
  -- so the core is ready again only after the register side has seen ready low and
  -- dropped any request.
  SLOW_INIT: true;

  -- Credited path: the receiver's buffer, which the sender's count starts at
  BUFFER: 2;
  -- Both ends take the same core reset, one of them a cycle later. When false, one end
  -- may also be reset alone.
  JOINT_RESET: true;

type
  reg_state_t: enum { REG_IDLE, REG_REQUEST, REG_WAIT_DONE, REG_DROPPING };
  core_state_t: enum { CORE_IDLE, CORE_SAMPLED, CORE_WAIT_LW, CORE_DONE };
  count_t: 0 .. BUFFER;
  -- where the core reset stands at the two ends of the credited path
  phase_t: enum { RUNNING, SENDER_FIRST, RECEIVER_FIRST, BOTH_HELD, SENDER_HELD, RECEIVER_HELD };

var
  -- register domain
  reg_state: reg_state_t;
  aborted: boolean;
  seen_done: boolean;
  seen_active: boolean;
  seen_ready: boolean;

  -- core domain, top end of the crossing and the slice's limit-write receiver
  core_state: core_state_t;
  core_ready: boolean;
  seen_request: boolean;
  write_to_slice: boolean;
  lw_done_to_core: boolean;

  -- ghosts: the command in the held words, and whether the core's own command is that one
  held: record valid: boolean; sampled: boolean; written: boolean; end;
  core_holds_current: boolean;

  -- credited path
  phase: phase_t;
  sender_count: count_t;
  sender_sees_ready: boolean;
  items_in_flight: count_t;
  receiver_buffer: count_t;
  receiver_ready: boolean;
  credits_in_flight: count_t;


-- Levels as the other domain drives them

function request(): boolean;
begin
  return reg_state = REG_REQUEST | reg_state = REG_WAIT_DONE;
end;

function done(): boolean;
begin
  return core_state = CORE_DONE;
end;

function active(): boolean;
begin
  return core_state != CORE_IDLE;
end;

function sender_held(): boolean;
begin
  return phase = SENDER_FIRST | phase = BOTH_HELD | phase = SENDER_HELD;
end;

function receiver_held(): boolean;
begin
  return phase = RECEIVER_FIRST | phase = BOTH_HELD | phase = RECEIVER_HELD;
end;


-- Resets

procedure reset_register_domain();
begin
  reg_state := REG_IDLE;
  aborted := false;
  seen_done := false;
  seen_active := true;
  -- the ready synchronizer takes no reset: it keeps its copy of core-domain state
  -- the staged words are cleared with the rest of the domain
  undefine held;
  held.valid := false;
  core_holds_current := false;
end;

procedure reset_core_domain();
begin
  core_state := CORE_IDLE;
  core_ready := false;
  seen_request := false;
  write_to_slice := false;
  lw_done_to_core := false;
  core_holds_current := false;
end;

procedure reset_sender();
begin
  sender_count := BUFFER;
  sender_sees_ready := false;
  credits_in_flight := 0;
end;

procedure reset_receiver();
begin
  receiver_buffer := 0;
  receiver_ready := false;
  items_in_flight := 0;
end;

startstate
begin
  reset_register_domain();
  seen_ready := false;
  reset_core_domain();
  phase := RUNNING;
  reset_sender();
  reset_receiver();
  sender_sees_ready := true;
  receiver_ready := true;
end;

rule "reg_rst_n"
begin
  reset_register_domain();
end;

rule "rst_n"
begin
  reset_core_domain();
end;

rule "reg_rst_n and rst_n together"
begin
  reset_register_domain();
  reset_core_domain();
end;


-- Synchronizers: a level change is seen after any delay, and a short pulse may be missed

rule "core sees request"
  seen_request != request()
==>
begin
  seen_request := request();
end;

rule "register side sees done"
  seen_done != done()
==>
begin
  seen_done := done();
end;

rule "register side sees command active"
  COMMAND_ACTIVE & seen_active != active()
==>
begin
  seen_active := active();
end;

rule "register side sees ready"
  seen_ready != core_ready
==>
begin
  seen_ready := core_ready;
end;


-- Register side

rule "host writes COMMAND with go, acknowledged"
  reg_state = REG_IDLE
  & seen_ready
  & (!COMMAND_ACTIVE | !seen_active)
  & (!START_NEEDS_DONE_LOW | !seen_done)
==>
begin
  reg_state := REG_REQUEST;
  aborted := false;
  held.valid := true;
  held.sampled := false;
  held.written := false;
  core_holds_current := false;
end;

rule "register side sees the command taken"
  reg_state = REG_REQUEST & seen_ready & (!COMMAND_ACTIVE | seen_active)
==>
begin
  reg_state := REG_WAIT_DONE;
end;

rule "register side takes done"
  reg_state = REG_WAIT_DONE & seen_ready & seen_done
==>
begin
  assert "done taken for a command that the core never sampled" held.sampled;
  assert "done taken before the command reached its slice" held.written;
  reg_state := REG_DROPPING;
end;

rule "register side sees ready fall and aborts"
  (reg_state = REG_REQUEST | reg_state = REG_WAIT_DONE) & !seen_ready
==>
begin
  cover "a command aborted after the core sampled it" held.sampled;
  aborted := true;
  reg_state := REG_DROPPING;
end;

rule "register side sees done low"
  reg_state = REG_DROPPING & !seen_done
==>
begin
  reg_state := REG_IDLE;
end;


-- Core side

rule "initialisation ends"
  !core_ready & (!SLOW_INIT | (!seen_ready & !request()))
==>
begin
  core_ready := true;
end;

rule "core samples the held words"
  core_state = CORE_IDLE & core_ready & seen_request & (!PROMPT_SAMPLE | request())
==>
begin
  assert "core sampled words that hold no command" held.valid;
  assert "command sampled twice" !held.sampled;
  held.sampled := true;
  core_holds_current := true;
  core_state := CORE_SAMPLED;
end;

rule "core sends the seven beats"
  core_state = CORE_SAMPLED
==>
begin
  assert "limit write sent while another is in flight" !write_to_slice & !lw_done_to_core;
  write_to_slice := true;
  core_state := CORE_WAIT_LW;
end;

rule "slice issues the limit write"
  write_to_slice
==>
begin
  assert "limit write reached a slice that is not ready" core_ready;
  write_to_slice := false;
  lw_done_to_core := true;
end;

rule "core takes lw_done"
  lw_done_to_core
==>
begin
  assert "lw_done in a state that does not expect it" core_state = CORE_WAIT_LW;
  lw_done_to_core := false;
  if core_holds_current then
    held.written := true;
  end;
  cover "a command completed after the register side was reset" !core_holds_current;
  -- a request seen low means the register side gave up, so no done is raised
  if seen_request then
    core_state := CORE_DONE;
  else
    cover "a command finished without done" true;
    core_state := CORE_IDLE;
  end;
end;

rule "core sees request low"
  core_state = CORE_DONE & !seen_request
==>
begin
  core_state := CORE_IDLE;
end;


-- Credited path: rst_n reaches the two ends one cycle apart and holds both for at
-- least 8 cycles, so the two resets overlap

rule "rst_n reaches the sender"
  phase = RUNNING
==>
begin
  reset_sender();
  phase := SENDER_FIRST;
end;

rule "rst_n reaches the receiver"
  phase = RUNNING
==>
begin
  reset_receiver();
  phase := RECEIVER_FIRST;
end;

rule "rst_n reaches both ends"
  phase = RUNNING | phase = SENDER_FIRST | phase = RECEIVER_FIRST
==>
begin
  if phase != SENDER_FIRST then reset_sender(); end;
  if phase != RECEIVER_FIRST then reset_receiver(); end;
  -- the reset outlasts the path's flops, so nothing is still in flight when it ends
  items_in_flight := 0;
  credits_in_flight := 0;
  phase := BOTH_HELD;
end;

rule "one end leaves reset alone"
  !JOINT_RESET & (phase = SENDER_FIRST | phase = RECEIVER_FIRST)
==>
begin
  phase := RUNNING;
end;

rule "sender leaves reset"
  phase = BOTH_HELD | phase = SENDER_HELD
==>
begin
  if phase = BOTH_HELD then phase := RECEIVER_HELD; else phase := RUNNING; end;
end;

rule "receiver leaves reset"
  phase = BOTH_HELD | phase = RECEIVER_HELD
==>
begin
  if phase = BOTH_HELD then phase := SENDER_HELD; else phase := RUNNING; end;
end;

rule "receiver finishes initialising"
  !receiver_held() & !receiver_ready
==>
begin
  receiver_ready := true;
end;

rule "sender sees receiver ready change"
  !sender_held() & sender_sees_ready != receiver_ready
==>
begin
  sender_sees_ready := receiver_ready;
end;

rule "sender sends an item"
  !sender_held() & sender_sees_ready & sender_count > 0
==>
begin
  sender_count := sender_count - 1;
  assert "more items in flight than the buffer holds" items_in_flight < BUFFER;
  items_in_flight := items_in_flight + 1;
end;

rule "item reaches the receiver"
  items_in_flight > 0
==>
begin
  items_in_flight := items_in_flight - 1;
  if !receiver_held() then
    assert "item arrives at a full buffer" receiver_buffer < BUFFER;
    receiver_buffer := receiver_buffer + 1;
  else
    cover "an item lost to a receiver in reset" true;
  end;
end;

rule "receiver frees an entry and pulses its credit"
  !receiver_held() & receiver_buffer > 0
==>
begin
  receiver_buffer := receiver_buffer - 1;
  assert "more credits in flight than the buffer holds" credits_in_flight < BUFFER;
  credits_in_flight := credits_in_flight + 1;
end;

rule "credit reaches the sender"
  credits_in_flight > 0
==>
begin
  credits_in_flight := credits_in_flight - 1;
  if !sender_held() then
    assert "credit arrives at a full count" sender_count < BUFFER;
    sender_count := sender_count + 1;
  else
    cover "a credit lost to a sender in reset" true;
  end;
end;


-- Properties

invariant "no credit lost or invented while both ends run"
  phase != RUNNING
  | sender_count + items_in_flight + receiver_buffer + credits_in_flight = BUFFER;

liveness "the port can always start a new command"
  reg_state = REG_IDLE & core_state = CORE_IDLE & core_ready
  & seen_ready & !seen_done & (!COMMAND_ACTIVE | !seen_active);

liveness "a command can always complete"
  reg_state = REG_DROPPING & !aborted;

liveness "the credited path returns to its full count"
  phase = RUNNING & sender_count = BUFFER;
