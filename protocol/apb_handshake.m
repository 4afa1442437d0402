-- APB bridge handshake across a core reset

const
  RESET_PCLK_CYCLES : 6;
  PRESET_PCLK_CYCLES : 3;
  REQUEST_SYNC_RESET : false;
  HISTORY_RESET : true;
  FLAG_WINS : true;
  ERROR_WAITS_FOR_ACK : true;
  BRIDGE_RESET_WAITS : true;

type
  bridge_state_t : enum { IDLE, REQUEST, RELEASE, ERROR_WAIT };
  result_t : enum { NONE, OKAY, SLVERR };

var
  rst_n : boolean;
  reset_length : 0..RESET_PCLK_CYCLES;
  presetn : boolean;
  preset_length : 0..PRESET_PCLK_CYCLES;

  -- 118 MHz against 50 MHz gives 2 or 3 clk edges in each pclk period
  clk_edges : 0..3;

  -- core side, on clk
  request_sync1 : boolean;
  request_sync2 : boolean;
  request_history : boolean;
  ack : boolean;

  -- bridge side, on pclk
  bridge : bridge_state_t;
  request : boolean;
  ack_sync1 : boolean;
  ack_sync2 : boolean;
  reset_flag1 : boolean;
  reset_flag2 : boolean;

  -- acted: the core performed the current access; wiped: a core reset
  -- came after that, so its effect is gone; abandoned: presetn cut the
  -- access, so the core may still perform it
  acted : boolean;
  wiped : boolean;
  abandoned : boolean;
  last_result : result_t;

procedure ResetCore();
begin
  request_sync1 := REQUEST_SYNC_RESET;
  request_sync2 := REQUEST_SYNC_RESET;
  request_history := HISTORY_RESET;
  ack := false;
  reset_flag1 := true;
  reset_flag2 := true;
end;

startstate "power on"
  rst_n := true;
  reset_length := 0;
  presetn := true;
  preset_length := 0;
  clk_edges := 0;
  request_sync1 := false;
  request_sync2 := false;
  request_history := true;
  ack := false;
  bridge := IDLE;
  request := false;
  ack_sync1 := false;
  ack_sync2 := false;
  reset_flag1 := false;
  reset_flag2 := false;
  acted := false;
  wiped := false;
  abandoned := false;
  last_result := NONE;
endstartstate;

-- Core reset

rule "assert rst_n"
  rst_n ==>
begin
  rst_n := false;
  reset_length := 0;
  ResetCore();
  if acted then
    wiped := true;
  endif;
endrule;

rule "release rst_n"
  !rst_n & reset_length = RESET_PCLK_CYCLES ==>
begin
  rst_n := true;
endrule;

-- APB reset

rule "assert presetn"
  presetn ==>
begin
  presetn := false;
  preset_length := 0;
  if bridge = REQUEST then
    abandoned := true;
  endif;
  request := false;
  ack_sync1 := BRIDGE_RESET_WAITS;
  ack_sync2 := BRIDGE_RESET_WAITS;
  if BRIDGE_RESET_WAITS then
    bridge := ERROR_WAIT;
  else
    bridge := IDLE;
  endif;
endrule;

rule "release presetn"
  !presetn & preset_length = PRESET_PCLK_CYCLES ==>
begin
  presetn := true;
endrule;

-- Core clock edge

rule "clk edge"
  clk_edges < 3 ==>
begin
  clk_edges := clk_edges + 1;
  if !rst_n then
    return;
  endif;

  if request_sync2 & !request_history then
    assert bridge = REQUEST | abandoned "core acted on an access that had ended";
    assert !acted "core acted twice on one access";
    acted := true;
    ack := true;
  elsif ack & !request_sync2 then
    ack := false;
  endif;

  request_history := request_sync2;
  request_sync2 := request_sync1;
  request_sync1 := request;
endrule;

-- Bridge clock edge, with or without a new APB access

ruleset start : boolean do
  rule "pclk edge"
    clk_edges >= 2 ==>
  begin
    clk_edges := 0;

    if !rst_n & reset_length < RESET_PCLK_CYCLES then
      reset_length := reset_length + 1;
    endif;
    if !presetn then
      if preset_length < PRESET_PCLK_CYCLES then
        preset_length := preset_length + 1;
      endif;
      return;
    endif;

    switch bridge
      case IDLE:
        if start then
          if reset_flag2 then
            last_result := SLVERR;
            bridge := ERROR_WAIT;
          else
            request := true;
            acted := false;
            wiped := false;
            abandoned := false;
            bridge := REQUEST;
          endif;
        endif;

      case REQUEST:
        if reset_flag2 & (FLAG_WINS | !ack_sync2) then
          request := false;
          last_result := SLVERR;
          bridge := ERROR_WAIT;
        elsif ack_sync2 then
          assert acted & !wiped "access completed without effect";
          request := false;
          last_result := OKAY;
          bridge := RELEASE;
        endif;

      case RELEASE:
        if !ack_sync2 then
          bridge := IDLE;
        endif;

      case ERROR_WAIT:
        if !ack_sync2 | !ERROR_WAITS_FOR_ACK then
          bridge := IDLE;
        endif;
    endswitch;

    ack_sync2 := ack_sync1;
    ack_sync1 := ack;

    -- The flag is set asynchronously while rst_n is low
    if rst_n then
      reset_flag2 := reset_flag1;
      reset_flag1 := false;
    endif;
  endrule;
endruleset;

invariant "no request while the bridge is idle"
  (bridge = IDLE | bridge = ERROR_WAIT | bridge = RELEASE) -> !request;

liveness "an access can complete normally"
  last_result = OKAY & bridge = IDLE;
