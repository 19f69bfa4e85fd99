`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  // 1: after the shift run, patterns of load, capture and unload, each capture cycle pulsing tck alone
  // (the engine); 0: the shift run alone (the slice, which has clk alone)
  parameter bit CAPTURE = 0;
  // identification code of the netlist under test
  parameter logic [31:0] IDCODE = 32'h1A5E_1001;
  // clock pins of the level (bit 0 clk, 1 ring_clk, 2 tck); the slice has clk alone
  parameter logic [2:0] LEVEL_PINS = 3'b111;

  import scan_protocol_pkg::*;

  // The tester's cycle is 10 ns and starts with the rising edge of shift_clock. A clock pin that
  // pulses in a cycle rises at its start and falls at its middle. In a shift cycle every clock pin
  // pulses, scan_in changes a quarter period after the start, and scan_out is read three quarters into
  // the period, after a lockup latch at the port has opened. In a dead cycle no clock pin pulses, and
  // scan_en changes within the scan ports' 5 ns input budget of the cycle's start. In a capture cycle
  // tck alone pulses, with scan_en at 0.
  localparam real PERIOD_NS = 10.0;
  localparam real FIRST_EDGE_NS = 5.0;
  localparam longint PERIOD_PS = 10_000;
  localparam longint FIRST_EDGE_PS = 5_000;
  localparam longint WINDOW_PS = 5_000;
  localparam real BALANCE_LIMIT = 1.05;
  localparam int REPORTED_MISMATCHES = 4;
  localparam int PATTERNS = 7;

  // clock pins, in the order of clock_enable and clock_pins
  localparam int CLOCK_CLK = 0;
  localparam int CLOCK_RING = 1;
  localparam int CLOCK_TCK = 2;
  localparam logic [2:0] PULSE_NONE = 3'b000;
  localparam logic [2:0] PULSE_ALL = 3'b111;
  localparam logic [2:0] PULSE_TCK = 3'b100;

  // element kinds of the chain trace
  localparam byte KIND_RISING = 0;
  localparam byte KIND_FALLING = 1;
  localparam byte KIND_LATCH_LOW = 2;

  // what a chain position unloads after a capture
  localparam byte AFTER_LOADED = 0;      // its register did not pulse: the loaded bit
  localparam byte AFTER_UNKNOWN = 1;     // a tck register that captured a value not predicted here
  localparam byte AFTER_PREDICTED0 = 2;  // tdo or tdo_en: the predicted value 0 (before the inversion)
  localparam byte AFTER_PREDICTED1 = 3;  // the predicted value 1

  // controller states of the test access port (the encoding of the RTL's state register)
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;
  // bit 0 of the identification code, which IEEE 1149.1 sets to 1
  localparam logic IDCODE_BIT0 = IDCODE[0];

  logic              shift_clock;
  logic [2:0]        clock_enable;
  logic [2:0]        clock_pins;
  logic              scan_en;
  logic              tms;
  logic              tdi;
  logic              tdo;
  logic              tdo_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [1:0]        cycle_kind;
  int                protocol_errors;

  scan_harness #(.CHAINS(CHAINS)) harness (.*);

  scan_protocol_monitor #(.LEVEL_PINS(LEVEL_PINS)) monitor (
    .shift_clock(shift_clock),
    .clock_pins (clock_pins),
    .scan_en    (scan_en),
    .cycle_kind (cycle_kind),
    .errors     (protocol_errors)
  );

  initial begin
    shift_clock = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      shift_clock = ~shift_clock;
    end
  end

  // chain table traced from the netlist (+chains=FILE), one line a chain: index, length in shift
  // cycles, inversion
  int       length [CHAINS];
  bit       inversion [CHAINS];
  int       measured [CHAINS];
  logic     settled [CHAINS];
  int       mismatches [CHAINS];
  int       compared [CHAINS];
  bit       history [CHAINS][$];
  bit [31:0] lfsr [CHAINS];
  int       errors;

  // chain elements traced from the netlist (+elements=FILE), one line an element: chain, index,
  // shift position, kind, clock pin, inversion from scan_in to its data input, name
  int       element_chain [$];
  int       element_position [$];
  byte      element_kind [$];
  int       element_clock [$];
  bit       element_inversion [$];
  string    element_name [$];
  // per chain and shift position: the element whose bit goes on towards scan_out (the last register
  // at that position; a lockup latch passes what the register before it holds)
  int       survivor [CHAINS][$];
  int       overwritten;

  // after the latest capture: shift index of the first shift cycle after it, and per chain and
  // position what unloads
  int       capture_at;
  int       capture_pattern;
  byte      after [CHAINS][$];
  // per pattern: unloaded bits compared, by the clock of the register that holds them, and not compared
  int       unload_compared [PATTERNS][3];
  int       unload_predicted [PATTERNS];
  int       unload_unknown [PATTERNS];
  int       capture_mismatches;
  logic     predicted_tdo [PATTERNS];
  logic     predicted_tdo_en [PATTERNS];

  // the shift cycles run so far, the scan_en changes so far
  int       shift_index;
  int       scan_en_changes;
  string    protocol_fault;

  // ---------------------------------------------------------------------------------------------
  // the traced chains

  task automatic read_table();
    string path;
    int    file;
    int    index;
    int    cycles;
    int    inverted;
    int    count;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("no chain table given (+chains=FILE)");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("chain table %s cannot be read", path);
      $finish;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", index, cycles, inverted) == 3) begin
      if (index < 0 || index >= CHAINS || cycles <= 0) begin
        $error("chain table line %0d not understood", count + 1);
        $finish;
      end
      length[index] = cycles;
      inversion[index] = inverted[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $error("chain table %s has %0d chains, the netlist %0d", path, count, CHAINS);
      $finish;
    end
  endtask

  task automatic read_elements();
    string path;
    int    file;
    int    chain;
    int    index;
    int    position;
    string kind;
    string clock;
    int    inverted;
    string name;
    int    fields;
    int    count [CHAINS];
    if (!$value$plusargs("elements=%s", path)) begin
      $error("no element list given (+elements=FILE)");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("element list %s cannot be read", path);
      $finish;
    end
    foreach (count[k]) begin
      count[k] = 0;
      for (int p = 0; p <= length[k]; p++) begin
        survivor[k].push_back(-1);
      end
    end
    forever begin
      fields = $fscanf(file, "%d %d %d %s %s %d %s", chain, index, position, kind, clock, inverted, name);
      if (fields <= 0) begin
        break;
      end
      if (fields != 7 || chain < 0 || chain >= CHAINS || index != count[chain] || position < 0
          || position > length[chain]) begin
        $error("element list line %0d not understood", element_name.size() + 1);
        $finish;
      end
      element_chain.push_back(chain);
      element_position.push_back(position);
      element_inversion.push_back(inverted[0]);
      element_name.push_back(name);
      if (kind == "rising") begin
        element_kind.push_back(KIND_RISING);
      end else if (kind == "falling") begin
        element_kind.push_back(KIND_FALLING);
      end else if (kind == "latch_low") begin
        element_kind.push_back(KIND_LATCH_LOW);
      end else begin
        $error("element %s: kind %s, which this bench does not model", name, kind);
        $finish;
      end
      if (clock == "clk") begin
        element_clock.push_back(CLOCK_CLK);
      end else if (clock == "ring_clk") begin
        element_clock.push_back(CLOCK_RING);
      end else if (clock == "tck") begin
        element_clock.push_back(CLOCK_TCK);
      end else begin
        $error("element %s: clocked from %s, not a clock pin", name, clock);
        $finish;
      end
      if (kind != "latch_low") begin
        if (survivor[chain][position] >= 0) begin
          overwritten++;
        end
        survivor[chain][position] = element_name.size() - 1;
      end
      count[chain]++;
    end
    $fclose(file);
    foreach (count[k]) begin
      if (count[k] == 0) begin
        $error("element list %s has no element of chain %0d", path, k);
        $finish;
      end
      for (int p = 1; p <= length[k]; p++) begin
        if (survivor[k][p] < 0) begin
          $error("chain %0d: no register at shift position %0d", k, p);
          $finish;
        end
      end
    end
  endtask

  // the element of the register whose name, before the suffix that synthesis adds, is given
  function automatic int find_register(string register);
    int size;
    size = register.len();
    foreach (element_name[e]) begin
      if (element_kind[e] != KIND_LATCH_LOW && element_name[e].len() > size
          && element_name[e].substr(0, size - 1) == register && element_name[e].substr(size, size) == "$") begin
        return e;
      end
    end
    $error("register %s is on no chain", register);
    errors++;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // streams

  function automatic bit stream_bit(int chain, int n, int flush, int walk_end, int alternate_end, int random_end);
    bit value;
    if (n < flush) begin
      return 1'b0;
    end
    if (n < walk_end) begin
      return n == flush + chain;
    end
    if (n < alternate_end) begin
      return 1'((n + chain) % 2);
    end
    if (n < random_end) begin
      value = lfsr[chain][0];
      lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (value ? 32'h8020_0003 : 32'h0);
      return value;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // patterns: the tck-domain registers that each load sets, and tms and tdi held in its capture

  typedef struct {
    string      name;
    logic [3:0] state;
    logic       tms;
    logic       tdi;
    logic [3:0] tms_history;
    logic [3:0] instruction;
    logic [3:0] instruction_shift;
    logic [1:0] data_shift;
  } pattern_t;

  pattern_t patterns [PATTERNS];

  initial begin
    patterns[0] = '{"Shift-DR held, IDCODE (entry at bit 31), data_shift[1] 1, tdi 0",
                    SHIFT_DR, 1'b0, 1'b0, 4'b0000, INSTRUCTION_IDCODE, 4'b0000, 2'b10};
    patterns[1] = '{"Shift-DR left with tms 1", SHIFT_DR, 1'b1, 1'b1, 4'b0110, INSTRUCTION_IDCODE, 4'b0010, 2'b11};
    patterns[2] = '{"Shift-IR held, instruction_shift[1] 1, tdi 0", SHIFT_IR, 1'b0, 1'b0, 4'b1111, 4'b1000, 4'b0010,
                    2'b00};
    patterns[3] = '{"Shift-DR held, bypass (entry at bit 0), data_shift[1] 0, tdi 1", SHIFT_DR, 1'b0, 1'b1, 4'b0001,
                    4'b1111, 4'b0000, 2'b00};
    patterns[4] = '{"Shift-DR held, BIST_STATUS (entry at the top bit), data_shift[1] 0, tdi 1", SHIFT_DR, 1'b0, 1'b1,
                    4'b0111, INSTRUCTION_BIST_STATUS, 4'b1111, 2'b01};
    patterns[5] = '{"Shift-IR with tms 1 after four tms 1: forced to Test-Logic-Reset", SHIFT_IR, 1'b1, 1'b0, 4'b1111,
                    4'b0000, 4'b0011, 2'b11};
    patterns[6] = '{"Capture-IR with tms 0: Shift-IR with instruction_shift 0001", CAPTURE_IR, 1'b0, 1'b0, 4'b1010,
                    INSTRUCTION_IDCODE, 4'b1110, 2'b11};
  end

  // registers of the test port that the patterns set or the prediction reads
  int reg_state [4];
  int reg_tms_history [4];
  int reg_instruction [4];
  int reg_instruction_shift [4];
  int reg_data_shift [2];
  int reg_status_sync0;
  int reg_tdo;
  int reg_tdo_en;

  task automatic find_tap_registers();
    for (int i = 0; i < 4; i++) begin
      reg_state[i] = find_register($sformatf("u_tap/u_controller/state[%0d]", i));
      reg_tms_history[i] = find_register($sformatf("u_tap/u_controller/tms_history[%0d]", i));
      reg_instruction[i] = find_register($sformatf("u_tap/instruction[%0d]", i));
      reg_instruction_shift[i] = find_register($sformatf("u_tap/instruction_shift[%0d]", i));
    end
    for (int i = 0; i < 2; i++) begin
      reg_data_shift[i] = find_register($sformatf("u_tap/data_shift[%0d]", i));
    end
    reg_status_sync0 = find_register("u_tap/g_status_sync[0].u_sync/second_stage");
    reg_tdo = find_register("u_tap/tdo");
    reg_tdo_en = find_register("u_tap/tdo_en");
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
      $finish;
    end
    foreach (reg_state[i]) begin
      if (element_clock[reg_state[i]] != CLOCK_TCK) begin
        $error("%s is not clocked by tck", element_name[reg_state[i]]);
        errors++;
      end
    end
    if (element_clock[reg_tdo] != CLOCK_TCK || element_kind[reg_tdo] != KIND_FALLING
        || element_clock[reg_tdo_en] != CLOCK_TCK || element_kind[reg_tdo_en] != KIND_FALLING) begin
      $error("tdo and tdo_en are not falling-edge registers of tck");
      errors++;
    end
    if (survivor[element_chain[reg_tdo]][element_position[reg_tdo]] != reg_tdo
        || survivor[element_chain[reg_tdo_en]][element_position[reg_tdo_en]] != reg_tdo_en) begin
      $error("what tdo or tdo_en captures is overwritten in the chain before it reaches scan_out");
      errors++;
    end
  endtask

  // the load's bit of a register: the stream bit that it holds after the load's last shift cycle,
  // whose index is last, with the register's own inversion
  function automatic int load_index(int e, int last);
    return last - element_position[e];
  endfunction

  function automatic logic loaded(int e, int last);
    return history[element_chain[e]][load_index(e, last)] ^ element_inversion[e];
  endfunction

  // the next state of the test access port controller, as the RTL gives it
  function automatic logic [3:0] next_state(logic [3:0] state, logic tms);
    case (state)
      4'h0: return tms ? 4'h0 : 4'h1;
      4'h1: return tms ? 4'h2 : 4'h1;
      4'h2: return tms ? 4'h9 : 4'h3;
      4'h3: return tms ? 4'h5 : 4'h4;
      4'h4: return tms ? 4'h5 : 4'h4;
      4'h5: return tms ? 4'h8 : 4'h6;
      4'h6: return tms ? 4'h7 : 4'h6;
      4'h7: return tms ? 4'h8 : 4'h4;
      4'h8: return tms ? 4'h2 : 4'h1;
      4'h9: return tms ? 4'h0 : 4'hA;
      4'hA: return tms ? 4'hC : 4'hB;
      4'hB: return tms ? 4'hC : 4'hB;
      4'hC: return tms ? 4'hF : 4'hD;
      4'hD: return tms ? 4'hE : 4'hD;
      4'hE: return tms ? 4'hF : 4'hB;
      4'hF: return tms ? 4'h2 : 4'h1;
      default: return 4'h0;
    endcase
  endfunction

  function automatic string state_name(logic [3:0] state);
    case (state)
      4'h0: return "Test-Logic-Reset";
      4'h1: return "Run-Test/Idle";
      4'h2: return "Select-DR-Scan";
      4'h3: return "Capture-DR";
      4'h4: return "Shift-DR";
      4'h5: return "Exit1-DR";
      4'h6: return "Pause-DR";
      4'h7: return "Exit2-DR";
      4'h8: return "Update-DR";
      4'h9: return "Select-IR-Scan";
      4'hA: return "Capture-IR";
      4'hB: return "Shift-IR";
      4'hC: return "Exit1-IR";
      4'hD: return "Pause-IR";
      4'hE: return "Exit2-IR";
      4'hF: return "Update-IR";
      default: return "unknown";
    endcase
  endfunction

  // tdo and tdo_en after the capture cycle of pattern i, from the loaded registers and the held tms
  // and tdi: the rising edge of tck moves the whole tck domain, then the falling edge sets tdo and
  // tdo_en from the new values
  task automatic predict(int i, int last);
    logic [3:0] state;
    logic [3:0] history_bits;
    logic [3:0] instruction;
    logic [3:0] instruction_shift;
    logic [1:0] data_shift;
    logic       status0;
    logic [3:0] state_after;
    logic       instruction_shift0_after;
    logic       data_shift0_after;
    bit         entry_at_bit0;
    for (int b = 0; b < 4; b++) begin
      state[b] = loaded(reg_state[b], last);
      history_bits[b] = loaded(reg_tms_history[b], last);
      instruction[b] = loaded(reg_instruction[b], last);
      instruction_shift[b] = loaded(reg_instruction_shift[b], last);
    end
    data_shift = {loaded(reg_data_shift[1], last), loaded(reg_data_shift[0], last)};
    status0 = loaded(reg_status_sync0, last);
    if (state !== patterns[i].state || history_bits !== patterns[i].tms_history
        || instruction !== patterns[i].instruction || instruction_shift !== patterns[i].instruction_shift
        || data_shift !== patterns[i].data_shift) begin
      $error("pattern %0d: the load does not hold the values that the pattern sets", i);
      errors++;
    end

    // controller, with the forcing by the history of tms
    if (tms && history_bits == 4'b1111) begin
      state_after = TEST_LOGIC_RESET;
    end else begin
      state_after = next_state(state, tms);
    end
    // instruction shift register, bit 0
    if (state == CAPTURE_IR) begin
      instruction_shift0_after = 1'b1;
    end else if (state == SHIFT_IR) begin
      instruction_shift0_after = instruction_shift[1];
    end else begin
      instruction_shift0_after = instruction_shift[0];
    end
    // data shift register, bit 0; tdi enters at the selected register's length, which is 1 for bypass
    // (every code but IDCODE and BIST_STATUS, whose lengths are 32 and 8 x WAYS + 5)
    entry_at_bit0 = instruction != INSTRUCTION_IDCODE && instruction != INSTRUCTION_BIST_STATUS;
    if (state == CAPTURE_DR) begin
      if (instruction == INSTRUCTION_IDCODE) begin
        data_shift0_after = IDCODE_BIT0;
      end else if (instruction == INSTRUCTION_BIST_STATUS) begin
        data_shift0_after = status0;
      end else begin
        data_shift0_after = 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      data_shift0_after = entry_at_bit0 ? tdi : data_shift[1];
    end else begin
      data_shift0_after = data_shift[0];
    end
    // the falling edge
    predicted_tdo[i] = (state_after == SHIFT_IR && instruction_shift0_after)
                       || (state_after == SHIFT_DR && data_shift0_after);
    predicted_tdo_en[i] = state_after == SHIFT_IR || state_after == SHIFT_DR;
    $display("pattern %0d: %s", i, patterns[i].name);
    $display("pattern %0d: loaded %s, tms_history %b, instruction %b, instruction_shift %b, data_shift[1:0] %b; tms %b, tdi %b",
             i, state_name(state), history_bits, instruction, instruction_shift, data_shift, tms, tdi);
    $display("pattern %0d: after the rising edge %s, instruction_shift[0] %b, data_shift[0] %b: predicted tdo %b, tdo_en %b",
             i, state_name(state_after), instruction_shift0_after, data_shift0_after, predicted_tdo[i],
             predicted_tdo_en[i]);
  endtask

  // what each chain position unloads after the capture of pattern i
  task automatic mark_capture(int i);
    int e;
    for (int k = 0; k < CHAINS; k++) begin
      after[k].delete();
      for (int p = 0; p <= length[k]; p++) begin
        e = survivor[k][p];
        if (p == 0 || element_clock[e] != CLOCK_TCK) begin
          after[k].push_back(AFTER_LOADED);
        end else if (e == reg_tdo) begin
          after[k].push_back((predicted_tdo[i] ^ element_inversion[e]) ? AFTER_PREDICTED1 : AFTER_PREDICTED0);
        end else if (e == reg_tdo_en) begin
          after[k].push_back((predicted_tdo_en[i] ^ element_inversion[e]) ? AFTER_PREDICTED1 : AFTER_PREDICTED0);
        end else begin
          after[k].push_back(AFTER_UNKNOWN);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // the check of scan_out, read in a cycle after the shift cycle of index last (the latest so far)

  function automatic void check_out(int last);
    int       p;
    int       e;
    byte      code;
    logic     expected;
    bit       unloaded;
    for (int k = 0; k < CHAINS; k++) begin
      if (last < length[k]) begin
        continue;
      end
      // the bit driven one chain length earlier, unless it passed a capture: a position that the
      // latest capture left ahead of it in the chain
      p = capture_at > 0 ? length[k] - 1 - (last - capture_at) : 0;
      unloaded = p >= 1 && p <= length[k];
      code = unloaded ? after[k][p] : AFTER_LOADED;
      if (code == AFTER_UNKNOWN) begin
        unload_unknown[capture_pattern]++;
        continue;
      end
      if (code == AFTER_LOADED) begin
        expected = history[k][last - length[k]] ^ inversion[k];
      end else begin
        expected = (code == AFTER_PREDICTED1) ^ inversion[k];
      end
      if (unloaded) begin
        e = survivor[k][p];
        if (code == AFTER_LOADED) begin
          unload_compared[capture_pattern][element_clock[e]]++;
        end else begin
          unload_predicted[capture_pattern]++;
          $display("pattern %0d: %s unloaded %b, predicted %b", capture_pattern, element_name[e],
                   scan_out[k] ^ inversion[k] ^ element_inversion[e], (code == AFTER_PREDICTED1) ^ element_inversion[e]);
        end
        if (scan_out[k] !== expected) begin
          if (capture_mismatches < REPORTED_MISMATCHES * 4) begin
            $display("chain %0d pattern %0d: %s holds %b after the capture, expected %b", k, capture_pattern,
                     element_name[e], scan_out[k] ^ inversion[k] ^ element_inversion[e],
                     expected ^ inversion[k] ^ element_inversion[e]);
          end
          capture_mismatches++;
        end
      end else begin
        compared[k]++;
        if (scan_out[k] !== expected) begin
          if (mismatches[k] < REPORTED_MISMATCHES) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", k, last, scan_out[k], expected);
          end
          mismatches[k]++;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // tester cycles; each task starts three quarters into the cycle before, while every clock is low

  real offsets [5] = '{0.0, 2.5, 5.0, 1.25, 3.75};

  task automatic dead_cycle(bit change, logic value, bit check);
    real offset;
    clock_enable = PULSE_NONE;
    cycle_kind = CYCLE_DEAD;
    @(posedge shift_clock);
    offset = offsets[scan_en_changes % 5];
    if (change && scan_en_changes == 0 && protocol_fault == "late") begin
      offset = 6.0;
    end
    if (change) begin
      scan_en_changes++;
      #(offset);
      scan_en = value;
      #(PERIOD_NS * 0.75 - offset);
    end else begin
      #(PERIOD_NS * 0.75);
    end
    if (check && shift_index > 0) begin
      check_out(shift_index - 1);
    end
  endtask

  task automatic shift_cycle(logic [CHAINS-1:0] bits, bit lower_early);
    clock_enable = PULSE_ALL;
    cycle_kind = CYCLE_SHIFT;
    @(posedge shift_clock);
    if (lower_early) begin
      #1.0;
      scan_en = 1'b0;
      #(PERIOD_NS / 4.0 - 1.0);
    end else begin
      #(PERIOD_NS / 4.0);
    end
    scan_in = bits;
    for (int k = 0; k < CHAINS; k++) begin
      history[k].push_back(bits[k]);
    end
    #(PERIOD_NS / 2.0);
    check_out(shift_index);
    shift_index++;
  endtask

  task automatic capture_cycle(int i, bit raise_early);
    clock_enable = PULSE_TCK;
    cycle_kind = CYCLE_CAPTURE;
    @(posedge shift_clock);
    capture_at = shift_index;
    capture_pattern = i;
    mark_capture(i);
    if (raise_early) begin
      #(PERIOD_NS / 4.0);
      scan_en = 1'b1;
      #(PERIOD_NS / 2.0);
    end else begin
      #(PERIOD_NS * 0.75);
    end
    // the test port's outputs show the two registers that the falling edge of tck has just set
    if (tdo !== predicted_tdo[i] || tdo_en !== predicted_tdo_en[i]) begin
      $error("pattern %0d: tdo %b and tdo_en %b after the capture, predicted %b and %b", i, tdo, tdo_en,
             predicted_tdo[i], predicted_tdo_en[i]);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    int  longest;
    int  shortest;
    int  flush;
    int  walk_end;
    int  alternate_end;
    int  random_end;
    int  load_cycles;
    int  total;
    real mean;
    logic [CHAINS-1:0] bits;
    bit  load [CHAINS][$];
    bit [31:0] load_lfsr [CHAINS];
    int  e;

    if (!$value$plusargs("protocol_fault=%s", protocol_fault)) begin
      protocol_fault = "";
    end else if (!(protocol_fault inside {"late", "shift", "capture", "capture_level", "shift_level"})) begin
      $error("+protocol_fault=%s: late, shift, capture, capture_level or shift_level", protocol_fault);
      $finish;
    end
    if (protocol_fault != "") begin
      $display("scan protocol fault driven: %s", protocol_fault);
    end

    read_table();
    read_elements();
    longest = 0;
    shortest = length[0];
    foreach (length[k]) begin
      longest = length[k] > longest ? length[k] : longest;
      shortest = length[k] < shortest ? length[k] : shortest;
      measured[k] = -1;
      lfsr[k] = 32'h1234_5678 ^ (32'(k) * 32'h9E37_79B9);
      load_lfsr[k] = 32'h8765_4321 ^ (32'(k) * 32'h7F4A_7C15);
    end
    if (CAPTURE) begin
      find_tap_registers();
    end

    // each chain's own stream: zeros to flush it, one walking 1, an alternating and a pseudo-random
    // stretch, each longer than the longest chain, then the first pattern's load (the slice: zeros)
    flush = longest + 8;
    walk_end = flush + CHAINS + longest + 8;
    alternate_end = walk_end + 2 * longest;
    random_end = alternate_end + 2 * longest;
    load_cycles = longest + 8;
    total = random_end + load_cycles;
    $display("scan shift: %0d chains of %0d to %0d cycles in the table, %0d shift cycles in the first run", CHAINS,
             shortest, longest, total);
    if (overwritten != 0) begin
      $display("scan shift: %0d registers share a shift position with a later register, which overwrites what they capture",
               overwritten);
    end

    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b0;
    tdi = 1'b0;
    clock_enable = PULSE_NONE;
    cycle_kind = CYCLE_NONE;
    capture_at = 0;
    capture_pattern = 0;

    // two dead cycles, then one with scan_en rising
    dead_cycle(1'b0, 1'b0, 1'b0);
    dead_cycle(1'b0, 1'b0, 1'b0);
    dead_cycle(1'b1, 1'b1, 1'b0);

    for (int pattern = 0; pattern <= (CAPTURE ? PATTERNS : 0); pattern++) begin
      // the load of this pattern: pseudo-random bits, with the test port's registers set
      for (int k = 0; k < CHAINS; k++) begin
        load[k].delete();
        for (int r = 0; r < load_cycles; r++) begin
          if (!CAPTURE || pattern == PATTERNS) begin
            load[k].push_back(1'b0);
          end else begin
            load[k].push_back(load_lfsr[k][0]);
            load_lfsr[k] = {1'b0, load_lfsr[k][31:1]} ^ (load_lfsr[k][0] ? 32'h8020_0003 : 32'h0);
          end
        end
      end
      if (CAPTURE && pattern < PATTERNS) begin
        for (int b = 0; b < 4; b++) begin
          e = reg_state[b];
          load[element_chain[e]][load_cycles - 1 - element_position[e]] = patterns[pattern].state[b] ^ element_inversion[e];
          e = reg_tms_history[b];
          load[element_chain[e]][load_cycles - 1 - element_position[e]] = patterns[pattern].tms_history[b] ^ element_inversion[e];
          e = reg_instruction[b];
          load[element_chain[e]][load_cycles - 1 - element_position[e]] = patterns[pattern].instruction[b] ^ element_inversion[e];
          e = reg_instruction_shift[b];
          load[element_chain[e]][load_cycles - 1 - element_position[e]] =
            patterns[pattern].instruction_shift[b] ^ element_inversion[e];
        end
        for (int b = 0; b < 2; b++) begin
          e = reg_data_shift[b];
          load[element_chain[e]][load_cycles - 1 - element_position[e]] = patterns[pattern].data_shift[b] ^ element_inversion[e];
        end
      end

      if (pattern == 0) begin
        // the shift run: the streams, then the first load
        for (int n = 0; n < total; n++) begin
          for (int k = 0; k < CHAINS; k++) begin
            bits[k] = n < random_end ? stream_bit(k, n, flush, walk_end, alternate_end, random_end) : load[k][n - random_end];
          end
          shift_cycle(bits, protocol_fault == "shift" && CAPTURE && n == total - 1);
          for (int k = 0; k < CHAINS; k++) begin
            // length and inversion as the walking 1 shows them
            if (n == flush + k) begin
              settled[k] = scan_out[k];
            end else if (n > flush + k && n < walk_end && measured[k] < 0 && scan_out[k] !== settled[k]) begin
              measured[k] = n - flush - k;
            end
          end
        end
      end else begin
        // the unload of the pattern before, overlapped with this load
        for (int n = 0; n < load_cycles; n++) begin
          for (int k = 0; k < CHAINS; k++) begin
            bits[k] = load[k][n];
          end
          shift_cycle(bits, 1'b0);
        end
      end

      if (CAPTURE && pattern < PATTERNS) begin
        // dead cycle with scan_en falling, the capture with tms and tdi held, dead cycle with scan_en
        // rising
        tms = patterns[pattern].tms;
        tdi = patterns[pattern].tdi;
        predict(pattern, shift_index - 1);
        // The level faults leave out a change that the protocol needs, with no change in a clocked
        // cycle: scan_en stays at 1 through the first capture, or at 0 through the first unload.
        dead_cycle(!(protocol_fault inside {"shift", "capture_level"} && pattern == 0), 1'b0, 1'b1);
        capture_cycle(pattern, protocol_fault == "capture" && pattern == 0);
        dead_cycle(!(protocol_fault inside {"capture", "shift_level"} && pattern == 0), 1'b1, 1'b1);
      end
    end

    // dead cycle with scan_en falling, then two more; the monitor gives its verdict on the last
    dead_cycle(1'b1, 1'b0, 1'b1);
    dead_cycle(1'b0, 1'b0, 1'b1);
    dead_cycle(1'b0, 1'b0, 1'b1);
    @(posedge shift_clock);
    #1;
    monitor.finish();

    // one line a chain, then the balance of the measured lengths
    mean = 0.0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: length %0d (table %0d), inversion %b (table %0d), %0d of %0d shifted bits wrong", k,
               measured[k], length[k], settled[k], inversion[k], mismatches[k], compared[k]);
      if (measured[k] != length[k]) begin
        $error("chain %0d: length %0d, the table gives %0d", k, measured[k], length[k]);
        errors++;
      end
      if (settled[k] !== logic'(inversion[k])) begin
        $error("chain %0d: inversion %b, the table gives %0d", k, settled[k], inversion[k]);
        errors++;
      end
      if (mismatches[k] != 0) begin
        $error("chain %0d: %0d bits wrong at scan_out", k, mismatches[k]);
        errors++;
      end
      mean += real'(measured[k]) / CHAINS;
    end
    longest = 0;
    shortest = measured[0];
    foreach (measured[k]) begin
      longest = measured[k] > longest ? measured[k] : longest;
      shortest = measured[k] < shortest ? measured[k] : shortest;
    end
    $display("chain lengths: %0d to %0d, mean %0.1f, longest %0.4f of the mean (limit %0.2f)", shortest, longest, mean,
             longest / mean, BALANCE_LIMIT);
    if (longest > BALANCE_LIMIT * mean) begin
      $error("the longest chain, %0d, exceeds %0.2f times the mean of %0.1f", longest, BALANCE_LIMIT, mean);
      errors++;
    end

    if (CAPTURE) begin
      for (int i = 0; i < PATTERNS; i++) begin
        $display("pattern %0d unload: %0d clk and %0d ring_clk register bits compared with the load, %0d tdo and tdo_en bits with the prediction, %0d tck register bits not compared",
                 i, unload_compared[i][CLOCK_CLK], unload_compared[i][CLOCK_RING], unload_predicted[i], unload_unknown[i]);
        if (unload_predicted[i] != 2 || unload_compared[i][CLOCK_CLK] == 0 || unload_compared[i][CLOCK_RING] == 0) begin
          $error("pattern %0d: the unload did not reach tdo, tdo_en and the other clocks' registers", i);
          errors++;
        end
      end
      if (capture_mismatches != 0) begin
        $error("%0d bits wrong in the unloads after the captures", capture_mismatches);
        errors++;
      end
    end
    $display("scan protocol: %0d scan_en changes driven, %0d faults", scan_en_changes, protocol_errors);
    errors += protocol_errors;

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
