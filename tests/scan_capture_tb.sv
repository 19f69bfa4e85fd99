`timescale 1ns/1ps

module scan_capture_tb;

  parameter int CHAINS = 8;
  // clock pins of the level (bit 0 clk, 1 ring_clk, 2 tck); the slice has clk alone
  parameter logic [2:0] LEVEL_PINS = 3'b001;
  // loaded states a domain
  parameter int STATES = 16;

  import scan_protocol_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int REPORTED_MISMATCHES = 40;

  localparam int CLOCK_CLK = 0;
  localparam int CLOCK_RING = 1;
  localparam int CLOCK_TCK = 2;
  localparam logic [2:0] PULSE_NONE = 3'b000;
  localparam logic [2:0] PULSE_ALL = 3'b111;

  localparam byte KIND_RISING = 0;
  localparam byte KIND_FALLING = 1;
  localparam byte KIND_LATCH_LOW = 2;

  // controller states and instructions of the test access port, as the RTL encodes them
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;
  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;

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

  // the RTL reference: its own clocks, pulsed in the capture cycle alone, and its own reset, used
  // once before the first load
  logic [2:0] reference_enable;
  logic [2:0] reference_reset_clocks;
  logic       reference_rst_n;
  logic       reference_tms;
  logic       reference_tdo;
  logic       reference_tdo_en;

  capture_reference reference (
    .clk     ((shift_clock & reference_enable[CLOCK_CLK]) | reference_reset_clocks[CLOCK_CLK]),
    .ring_clk((shift_clock & reference_enable[CLOCK_RING]) | reference_reset_clocks[CLOCK_RING]),
    .tck     ((shift_clock & reference_enable[CLOCK_TCK]) | reference_reset_clocks[CLOCK_TCK]),
    .rst_n   (reference_rst_n),
    .scan_en (scan_en),
    .tms     (reference_tms),
    .tdi     (tdi),
    .tdo     (reference_tdo),
    .tdo_en  (reference_tdo_en)
  );

  initial begin
    shift_clock = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      shift_clock = ~shift_clock;
    end
  end

  // deposit and readback of the reference, written from the chain order view
  int   view_errors;
  int   view_unnamed;
  logic view_loaded [];
  logic view_predicted [];

  `include "capture_deposit.svh"

  // chain table and elements traced from the netlist under test (+chains=FILE, +elements=FILE)
  int    length [CHAINS];
  bit    inversion [CHAINS];
  int    element_chain [$];
  int    element_index [$];
  int    element_position [$];
  byte   element_kind [$];
  int    element_clock [$];
  bit    element_inversion [$];
  string element_name [$];
  int    survivor [CHAINS][$];
  int    registers;
  int    errors;

  task automatic read_table();
    string path;
    int    file;
    int    index;
    int    cycles;
    int    inverted;
    int    count;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "chain table %s cannot be read", path);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", index, cycles, inverted) == 3) begin
      if (index < 0 || index >= CHAINS || cycles <= 0) begin
        $fatal(1, "chain table line %0d not understood", count + 1);
      end
      length[index] = cycles;
      inversion[index] = inverted[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "chain table %s has %0d chains, the bench %0d", path, count, CHAINS);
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
      $fatal(1, "no element list given (+elements=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "element list %s cannot be read", path);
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
        $fatal(1, "element list line %0d not understood", element_name.size() + 1);
      end
      element_chain.push_back(chain);
      element_index.push_back(index);
      element_position.push_back(position);
      element_inversion.push_back(inverted[0]);
      element_name.push_back(name);
      case (kind)
        "rising": element_kind.push_back(KIND_RISING);
        "falling": element_kind.push_back(KIND_FALLING);
        "latch_low": element_kind.push_back(KIND_LATCH_LOW);
        default: $fatal(1, "element %s: kind %s, which this bench does not model", name, kind);
      endcase
      case (clock)
        "clk": element_clock.push_back(CLOCK_CLK);
        "ring_clk": element_clock.push_back(CLOCK_RING);
        "tck": element_clock.push_back(CLOCK_TCK);
        default: $fatal(1, "element %s: clocked from %s, not a clock pin", name, clock);
      endcase
      if (kind != "latch_low") begin
        // Every register must reach scan_out with what it captured. A register whose bit the next
        // one at its shift position overwrites could not be compared, so the bench refuses it.
        if (survivor[chain][position] >= 0) begin
          $fatal(1, "%s shares shift position %0d of chain %0d with %s, so its capture cannot be unloaded", name,
                 position, chain, element_name[survivor[chain][position]]);
        end
        survivor[chain][position] = element_name.size() - 1;
        registers++;
      end
      count[chain]++;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      for (int p = 1; p <= length[k]; p++) begin
        if (survivor[k][p] < 0) begin
          $fatal(1, "chain %0d: no register at shift position %0d", k, p);
        end
      end
    end
  endtask

  // The view must list the traced chains element for element, with the same kinds, since the load
  // and unload follow the trace and the names come from the view.
  task automatic check_view();
    int first;
    byte kind;
    if (VIEW_CHAINS != CHAINS || VIEW_ELEMENTS != element_name.size()) begin
      $fatal(1, "the chain order view has %0d chains and %0d elements, the netlist %0d and %0d", VIEW_CHAINS,
             VIEW_ELEMENTS, CHAINS, element_name.size());
    end
    first = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (first >= element_name.size() || element_chain[first] != k
          || (first + VIEW_CHAIN_ELEMENTS[k] < element_name.size() && element_chain[first + VIEW_CHAIN_ELEMENTS[k]] == k)) begin
        $fatal(1, "chain %0d: the view lists %0d elements, the netlist another count", k, VIEW_CHAIN_ELEMENTS[k]);
      end
      first += VIEW_CHAIN_ELEMENTS[k];
    end
    foreach (element_name[e]) begin
      case (VIEW_KINDS[e])
        "r": kind = KIND_RISING;
        "f": kind = KIND_FALLING;
        default: kind = KIND_LATCH_LOW;
      endcase
      if (kind != element_kind[e]) begin
        $fatal(1, "chain %0d element %0d (%s): the view gives another kind", element_chain[e], element_index[e] + 1,
               element_name[e]);
      end
    end
    view_loaded = new[VIEW_ELEMENTS];
    view_predicted = new[VIEW_ELEMENTS];
    view_check_widths();
    if (view_errors != 0) begin
      $fatal(1, "%0d variables of the view do not fit the RTL", view_errors);
    end
  endtask

  // the element of the register whose name, before the suffix that synthesis adds, is given; -1 if
  // there is none
  function automatic int lookup_register(string register);
    int size;
    size = register.len();
    foreach (element_name[e]) begin
      if (element_kind[e] != KIND_LATCH_LOW && element_name[e].len() > size
          && element_name[e].substr(0, size - 1) == register && element_name[e].substr(size, size) == "$") begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic int find_register(string register);
    int e;
    e = lookup_register(register);
    if (e < 0) begin
      $fatal(1, "register %s is on no chain", register);
    end
    return e;
  endfunction

  // one domain a pattern: STATES patterns of each clock pin of the level, in the order clk, ring_clk,
  // tck
  int    domains [$];
  int    pattern_domain [$];
  string domain_names [3] = '{"clk", "ring_clk", "tck"};
  string capture_fault;

  int    load_cycles;
  bit    load [CHAINS][$];
  bit    history [CHAINS][$];
  int    shift_index;
  int    capture_at;
  int    capture_pattern;
  logic  expected_bit [];
  bit    unloaded [];
  int    scan_en_changes;

  // per domain: loaded states, register bits compared, bits wrong, bits unknown in the netlist, port
  // mismatches
  int    domain_states [3];
  int    domain_compared [3];
  int    domain_wrong [3];
  int    domain_unknown [3];
  int    domain_port_wrong [3];
  int    mismatch_lines;

  // registers of the test access port that a tck pattern sets
  int    reg_state [4];
  int    reg_instruction [4];

  task automatic set_register(int e, logic value);
    load[element_chain[e]][load_cycles - 1 - element_position[e]] = value ^ element_inversion[e];
  endtask

  // the state of the test port in tck pattern s: each of IDCODE, BYPASS, BIST_STATUS and BIST_CTRL
  // with the controller in each of Capture-DR, Shift-DR, Update-DR and Shift-IR, every other register
  // random
  task automatic tap_state(int i, int s);
    logic [3:0] instructions [4] = '{INSTRUCTION_IDCODE, INSTRUCTION_BYPASS, INSTRUCTION_BIST_STATUS,
                                     INSTRUCTION_BIST_CTRL};
    logic [3:0] states [4] = '{CAPTURE_DR, SHIFT_DR, UPDATE_DR, SHIFT_IR};
    logic [3:0] instruction;
    logic [3:0] state;
    instruction = instructions[s % 4];
    state = states[(s / 4) % 4];
    for (int b = 0; b < 4; b++) begin
      set_register(reg_instruction[b], instruction[b]);
      set_register(reg_state[b], state[b]);
    end
    $display("pattern %0d: tck state %0d, instruction %b, controller state %h", i, s, instruction, state);
  endtask

  // Registers that index an array whose size is not a power of two. Beyond the array, the RTL reads
  // an unknown value, where the netlist's multiplexer gives a known one, so the loads keep them
  // within range (below bound), as the function does.
  typedef struct {
    string name;
    int    bound;
  } bounded_t;

  bounded_t bounded [] = '{
    '{"u_request_queue/read_pointer", mapping_pkg::REQ_CREDITS},
    '{"u_request_queue/write_pointer", mapping_pkg::REQ_CREDITS},
    '{"u_source_queue/read_pointer", mapping_pkg::REQ_CREDITS},
    '{"u_source_queue/write_pointer", mapping_pkg::REQ_CREDITS},
    '{"u_destination_queue/read_pointer", mapping_pkg::REQ_CREDITS},
    '{"u_destination_queue/write_pointer", mapping_pkg::REQ_CREDITS},
    '{"u_insert/victim_pointer", mapping_pkg::WAYS},
    '{"u_insert/target_way", mapping_pkg::WAYS},
    '{"u_insert/direct_way", mapping_pkg::WAYS},
    '{"u_reverse_table/check_way", mapping_pkg::WAYS}
  };
  // per bounded register and slice: the elements of its bits, least significant first
  int    bounded_bits [$][$];
  int    bounded_bound [$];

  task automatic find_bounded();
    string prefixes [$];
    int    bits [$];
    int    e;
    if (LEVEL_PINS == 3'b001) begin
      prefixes = '{""};
    end else begin
      for (int s = 0; s < mapping_pkg::SLICES; s++) begin
        prefixes.push_back($sformatf("u_slice%0d/", s));
      end
    end
    foreach (bounded[r]) begin
      foreach (prefixes[s]) begin
        bits.delete();
        forever begin
          e = lookup_register($sformatf("%s%s[%0d]", prefixes[s], bounded[r].name, bits.size()));
          if (e < 0) begin
            break;
          end
          bits.push_back(e);
        end
        if (bits.size() == 0) begin
          $fatal(1, "register %s%s is on no chain", prefixes[s], bounded[r].name);
        end
        bounded_bits.push_back(bits);
        bounded_bound.push_back(bounded[r].bound);
      end
    end
  endtask

  // a loaded value beyond its bound is replaced by a random one within it
  task automatic keep_bounded();
    int value;
    foreach (bounded_bits[r]) begin
      value = 0;
      for (int b = 0; b < bounded_bits[r].size(); b++) begin
        value |= int'(load[element_chain[bounded_bits[r][b]]][load_cycles - 1 - element_position[bounded_bits[r][b]]]
                      ^ element_inversion[bounded_bits[r][b]]) << b;
      end
      if (value >= bounded_bound[r]) begin
        value = $urandom_range(bounded_bound[r] - 1);
        for (int b = 0; b < bounded_bits[r].size(); b++) begin
          set_register(bounded_bits[r][b], 1'(value >> b));
        end
      end
    end
  endtask

  // the unload: after shift cycle last, scan_out shows the element at position p of each chain, whose
  // capture is compared, or a bit of the next load, which is compared with what was shifted in

  function automatic void check_out(int last);
    int   p;
    int   e;
    logic expected;
    int   domain;
    for (int k = 0; k < CHAINS; k++) begin
      if (last < length[k]) begin
        continue;
      end
      p = capture_at > 0 ? length[k] - 1 - (last - capture_at) : 0;
      if (p >= 1 && p <= length[k]) begin
        e = survivor[k][p];
        domain = pattern_domain[capture_pattern];
        if (unloaded[e]) begin
          continue;
        end
        unloaded[e] = 1'b1;
        domain_compared[domain]++;
        expected = expected_bit[e] ^ element_inversion[e] ^ inversion[k];
        if (scan_out[k] === 1'bx || scan_out[k] === 1'bz) begin
          domain_unknown[domain]++;
        end
        if (scan_out[k] !== expected) begin
          domain_wrong[domain]++;
          if (mismatch_lines < REPORTED_MISMATCHES) begin
            $display("chain %0d pattern %0d (%s): %s holds %b after the capture, predicted %b", k, capture_pattern,
                     domain_names[domain], element_name[e], scan_out[k] ^ inversion[k] ^ element_inversion[e],
                     expected_bit[e]);
          end
          mismatch_lines++;
        end
      end else if (capture_at > 0 && last - length[k] >= 0 && last - length[k] < history[k].size()) begin
        if (scan_out[k] !== (history[k][last - length[k]] ^ inversion[k])) begin
          if (mismatch_lines < REPORTED_MISMATCHES) begin
            $display("chain %0d cycle %0d: scan_out %b, the shifted bit %b", k, last, scan_out[k],
                     history[k][last - length[k]] ^ inversion[k]);
          end
          mismatch_lines++;
          errors++;
        end
      end
    end
  endfunction

  // tester cycles; each task starts three quarters into the cycle before, while every clock is low

  real offsets [5] = '{0.0, 2.5, 5.0, 1.25, 3.75};

  task automatic dead_cycle(bit change, logic value);
    real offset;
    clock_enable = PULSE_NONE;
    cycle_kind = CYCLE_DEAD;
    @(posedge shift_clock);
    if (change) begin
      offset = offsets[scan_en_changes % 5];
      scan_en_changes++;
      #(offset);
      scan_en = value;
      #(PERIOD_NS * 0.75 - offset);
    end else begin
      #(PERIOD_NS * 0.75);
    end
    if (shift_index > 0) begin
      check_out(shift_index - 1);
    end
  endtask

  task automatic shift_cycle(logic [CHAINS-1:0] bits);
    clock_enable = PULSE_ALL;
    cycle_kind = CYCLE_SHIFT;
    @(posedge shift_clock);
    #(PERIOD_NS / 4.0);
    scan_in = bits;
    for (int k = 0; k < CHAINS; k++) begin
      history[k].push_back(bits[k]);
    end
    #(PERIOD_NS / 2.0);
    check_out(shift_index);
    shift_index++;
  endtask

  // the state that the load leaves in each register, deposited into the reference with the macros'
  // read registers, in the dead cycle before the capture
  task automatic deposit();
    int e;
    for (e = 0; e < element_name.size(); e++) begin
      if (element_kind[e] == KIND_LATCH_LOW) begin
        view_loaded[e] = 1'bx;
      end else begin
        view_loaded[e] = history[element_chain[e]][shift_index - 1 - element_position[e]] ^ element_inversion[e];
      end
    end
    view_deposit();
    view_deposit_macros();
  endtask

  // the capture: the netlist's clock pin and the reference's pulse together, the netlist's on another
  // domain under +capture_fault=domain; then the ports tdo and tdo_en against the reference's
  task automatic capture_cycle(int i);
    int domain;
    int pulsed;
    domain = pattern_domain[i];
    pulsed = domain;
    if (capture_fault == "domain") begin
      pulsed = domain == CLOCK_TCK ? CLOCK_CLK : domain + 1;
    end
    clock_enable = 3'b001 << pulsed;
    reference_enable = 3'b001 << domain;
    cycle_kind = CYCLE_CAPTURE;
    @(posedge shift_clock);
    #(PERIOD_NS * 0.75);
    reference_enable = PULSE_NONE;
    if (LEVEL_PINS[CLOCK_TCK] && (tdo !== reference_tdo || tdo_en !== reference_tdo_en)) begin
      $error("pattern %0d (%s): tdo %b and tdo_en %b after the capture, the RTL %b and %b", i, domain_names[domain], tdo,
             tdo_en, reference_tdo, reference_tdo_en);
      domain_port_wrong[domain]++;
    end
  endtask

  // what each register must unload: the reference's register after the capture
  task automatic readback(int i);
    int unknown;
    view_readback();
    unknown = 0;
    foreach (element_name[e]) begin
      expected_bit[e] = view_predicted[e];
      unloaded[e] = element_kind[e] == KIND_LATCH_LOW;
      if (element_kind[e] != KIND_LATCH_LOW && view_predicted[e] !== 1'b0 && view_predicted[e] !== 1'b1) begin
        if (unknown < REPORTED_MISMATCHES) begin
          $display("pattern %0d (%s): the RTL predicts %b for %s", i, domain_names[pattern_domain[i]], view_predicted[e],
                   element_name[e]);
        end
        unknown++;
      end
    end
    if (unknown != 0) begin
      $error("pattern %0d (%s): %0d registers have no known prediction", i, domain_names[pattern_domain[i]], unknown);
      errors++;
    end
  endtask

  // the registers that the unload of the latest capture has not reached
  task automatic check_unloaded(int i);
    int missing;
    missing = 0;
    foreach (unloaded[e]) begin
      if (!unloaded[e]) begin
        missing++;
      end
    end
    if (missing != 0) begin
      $error("pattern %0d: %0d registers were not unloaded", i, missing);
      errors++;
    end
  endtask


  initial begin
    bit [31:0] seed;
    logic [CHAINS-1:0] bits;
    int longest;
    int patterns;

    if (!$value$plusargs("capture_fault=%s", capture_fault)) begin
      capture_fault = "";
    end else if (capture_fault != "domain" || $countones(LEVEL_PINS) < 2) begin
      $fatal(1, "+capture_fault=%s: domain, at a level with more than one clock", capture_fault);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd1;
    end
    void'($urandom(seed));

    // The RTL's assertions hold for the states that its function reaches, and a loaded state need not
    // be one of them, so they are off in the reference.
    $assertoff(0, reference);

    read_table();
    read_elements();
    check_view();
    expected_bit = new[element_name.size()];
    unloaded = new[element_name.size()];
    longest = 0;
    foreach (length[k]) begin
      longest = length[k] > longest ? length[k] : longest;
    end
    load_cycles = longest + 8;
    for (int d = 0; d < 3; d++) begin
      if (LEVEL_PINS[d]) begin
        for (int s = 0; s < STATES; s++) begin
          pattern_domain.push_back(d);
        end
        domains.push_back(d);
      end
    end
    patterns = pattern_domain.size();
    find_bounded();
    if (LEVEL_PINS[CLOCK_TCK]) begin
      for (int b = 0; b < 4; b++) begin
        reg_state[b] = find_register($sformatf("u_tap/u_controller/state[%0d]", b));
        reg_instruction[b] = find_register($sformatf("u_tap/instruction[%0d]", b));
      end
    end
    $display("scan capture: %0d chains, %0d registers, %0d lockup latches, %0d patterns of %0d load cycles",
             CHAINS, registers, element_name.size() - registers, patterns, load_cycles);
    if (capture_fault != "") begin
      $display("scan capture fault driven: %s", capture_fault);
    end

    // the reference's reset: both resets low for 20 cycles of every clock, tms at 1 for the test
    // port's reset
    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b0;
    tdi = 1'b0;
    clock_enable = PULSE_NONE;
    cycle_kind = CYCLE_NONE;
    reference_enable = PULSE_NONE;
    reference_reset_clocks = PULSE_NONE;
    reference_rst_n = 1'b0;
    reference_tms = 1'b1;
    for (int c = 0; c < 40; c++) begin
      if (c == 20) begin
        reference_rst_n = 1'b1;
        reference_tms = 1'b0;
      end
      #0.05;
      reference_reset_clocks = PULSE_ALL;
      #0.05;
      reference_reset_clocks = PULSE_NONE;
    end
    capture_at = 0;

    dead_cycle(1'b0, 1'b0);
    dead_cycle(1'b1, 1'b1);
    for (int i = 0; i <= patterns; i++) begin
      // the load: random bits, with the test port's registers set in a tck pattern
      for (int k = 0; k < CHAINS; k++) begin
        load[k].delete();
        for (int r = 0; r < load_cycles; r++) begin
          load[k].push_back(i < patterns ? 1'($urandom()) : 1'b0);
        end
      end
      if (i < patterns) begin
        keep_bounded();
      end
      if (i < patterns && pattern_domain[i] == CLOCK_TCK) begin
        tap_state(i, domain_states[CLOCK_TCK]);
      end
      for (int n = 0; n < load_cycles; n++) begin
        for (int k = 0; k < CHAINS; k++) begin
          bits[k] = load[k][n];
        end
        shift_cycle(bits);
      end
      if (i > 0) begin
        check_unloaded(i - 1);
      end
      if (i == patterns) begin
        break;
      end

      tms = 1'($urandom());
      tdi = 1'($urandom());
      reference_tms = tms;
      dead_cycle(1'b1, 1'b0);
      deposit();
      capture_at = shift_index;
      capture_pattern = i;
      capture_cycle(i);
      readback(i);
      domain_states[pattern_domain[i]]++;
      dead_cycle(1'b1, 1'b1);
    end
    dead_cycle(1'b1, 1'b0);
    dead_cycle(1'b0, 1'b0);
    @(posedge shift_clock);
    #1;
    monitor.finish();

    foreach (domains[j]) begin
      $display("domain %s: %0d states, %0d register bits compared, %0d wrong, %0d unknown in the netlist, %0d port mismatches",
               domain_names[domains[j]], domain_states[domains[j]], domain_compared[domains[j]], domain_wrong[domains[j]],
               domain_unknown[domains[j]], domain_port_wrong[domains[j]]);
      if (domain_states[domains[j]] < STATES || domain_compared[domains[j]] != STATES * registers) begin
        $error("domain %s: %0d states and %0d bits compared, expected %0d and %0d", domain_names[domains[j]],
               domain_states[domains[j]], domain_compared[domains[j]], STATES, STATES * registers);
        errors++;
      end
      if (domain_wrong[domains[j]] != 0 || domain_port_wrong[domains[j]] != 0) begin
        $error("domain %s: %0d register bits and %0d port readings differ from the RTL", domain_names[domains[j]],
               domain_wrong[domains[j]], domain_port_wrong[domains[j]]);
        errors++;
      end
    end
    if (view_unnamed != 0) begin
      $display("view: %0d RTL register bits have no scan register and were deposited as unknown", view_unnamed);
    end
    $display("scan protocol: %0d scan_en changes driven, %0d faults", scan_en_changes, protocol_errors);
    errors += protocol_errors;

    if (errors == 0) begin
      $display("SCAN CAPTURE PASS");
    end else begin
      $display("SCAN CAPTURE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
