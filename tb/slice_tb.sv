module slice_tb;
  import mapping_pkg::*;

  localparam int SLICE_ID = 2;
  localparam int WATCHDOG_CYCLES = 400000;

  // clock
  real    period_ns;
  logic   clk;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // device under test
  logic                rst_n;
  logic [1:0]          req_valid;
  logic [31:0]         req_addr0;
  logic [31:0]         req_addr1;
  logic [6:0]          req_index;
  logic                req_reident;
  logic                rsp_src_valid;
  logic [6:0]          rsp_src_index;
  logic [31:0]         rsp_src_addr;
  logic                rsp_src_fail;
  logic                rsp_src_new;
  logic                rsp_src_credit;
  logic                rsp_dst_valid;
  logic [6:0]          rsp_dst_index;
  logic [31:0]         rsp_dst_addr;
  logic                rsp_dst_fail;
  logic                rsp_dst_new;
  logic                rsp_dst_credit;
  logic                log_valid;
  logic [63:0]         log_data;
  logic                log_credit;
  logic                log_hold;
  logic [32*WAYS-1:0]  cfg_hash_keys;
  logic [43:0]         cfg_feistel_key;
  logic                cfg_keyed;
  logic [10:0]         cfg_epoch;
  logic                cfg_commit;
  logic                status_idle;
  logic                status_active;
  logic [10:0]         status_live;
  logic [4:0]          status_stash;
  logic                status_full;
  logic                bist_mode;
  logic                bist_start;
  logic                bist_done;
  logic [2*WAYS-1:0]   bist_fail;
  logic [7:0]          scan_out;

  mapping_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_addr0      (req_addr0),
    .req_addr1      (req_addr1),
    .req_index      (req_index),
    .req_reident    (req_reident),
    .rsp_src_valid  (rsp_src_valid),
    .rsp_src_index  (rsp_src_index),
    .rsp_src_addr   (rsp_src_addr),
    .rsp_src_fail   (rsp_src_fail),
    .rsp_src_new    (rsp_src_new),
    .rsp_src_credit (rsp_src_credit),
    .rsp_dst_valid  (rsp_dst_valid),
    .rsp_dst_index  (rsp_dst_index),
    .rsp_dst_addr   (rsp_dst_addr),
    .rsp_dst_fail   (rsp_dst_fail),
    .rsp_dst_new    (rsp_dst_new),
    .rsp_dst_credit (rsp_dst_credit),
    .log_valid      (log_valid),
    .log_data       (log_data),
    .log_credit     (log_credit),
    .log_hold       (log_hold),
    .cfg_hash_keys  (cfg_hash_keys),
    .cfg_feistel_key(cfg_feistel_key),
    .cfg_keyed      (cfg_keyed),
    .cfg_epoch      (cfg_epoch),
    .cfg_commit     (cfg_commit),
    .cfg_slice      (2'(SLICE_ID)),
    .status_idle    (status_idle),
    .status_active  (status_active),
    .status_live    (status_live),
    .status_stash   (status_stash),
    .status_full    (status_full),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // reference permutation, from the round definition in the interface specification
  function automatic logic [10:0] model_rotl11(logic [10:0] value, int amount);
    return (value << amount) | (value >> (11 - amount));
  endfunction

  function automatic logic [10:0] model_f(logic [10:0] half, logic [10:0] key);
    logic [10:0] t;
    t = half ^ key;
    return t ^ model_rotl11(t, 7) ^ (model_rotl11(t, 2) & model_rotl11(t, 5));
  endfunction

  function automatic logic [21:0] model_permute(logic [21:0] counter, logic [43:0] key);
    logic [10:0] left;
    logic [10:0] right;
    logic [10:0] next_right;
    left = counter[21:11];
    right = counter[10:0];
    for (int r = 0; r < 4; r++) begin
      next_right = left ^ model_f(right, key[11*r +: 11]);
      left = right;
      right = next_right;
    end
    return {left, right};
  endfunction

  function automatic logic [21:0] model_invert(logic [21:0] value, logic [43:0] key);
    logic [10:0] left;
    logic [10:0] right;
    logic [10:0] previous_left;
    left = value[21:11];
    right = value[10:0];
    for (int r = 3; r >= 0; r--) begin
      previous_left = right ^ model_f(left, key[11*r +: 11]);
      right = left;
      left = previous_left;
    end
    return {left, right};
  endfunction

  // reference model of one slice: requests take effect in arrival order
  typedef struct {
    logic [31:0] address;
    bit          fail;
    bit          created;
    bit          reident;
    longint      sent;
  } expect_t;

  logic [21:0]  model_map [logic [31:0]];
  logic [31:0]  model_reverse [int];
  int           model_live;
  logic [10:0]  model_epoch;
  logic         model_keyed;
  logic [43:0]  model_key;
  int           model_capacity;
  expect_t      expected [int];
  logic [63:0]  log_expected [$];
  int           outstanding;
  int           tag;
  int           errors;
  int           responses;
  int           forward_latency_max;
  int           reident_latency_max;
  int           last_latency;
  int           source_landing;
  int           destination_landing;
  int           log_landing;
  int           credit_percent;
  int           log_credit_percent;
  bit           random_hold;
  bit           check_enable;

  task automatic fail_check(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [21:0] model_pseudonym(int index);
    logic [21:0] counter;
    counter = {model_epoch, 11'(index)};
    return model_keyed ? model_permute(counter, model_key) : counter;
  endfunction

  function automatic expect_t model_forward(logic [31:0] address);
    expect_t result;
    logic [21:0] pseudonym;
    result.reident = 1'b0;
    result.created = 1'b0;
    result.fail = 1'b0;
    if (model_map.exists(address)) begin
      result.address = {8'd10, 2'(SLICE_ID), model_map[address]};
    end else if ((model_live >= FILL_CAP) || (model_map.num() >= model_capacity)) begin
      result.address = '0;
      result.fail = 1'b1;
    end else begin
      pseudonym = model_pseudonym(model_live);
      model_map[address] = pseudonym;
      model_reverse[model_live] = address;
      model_live++;
      result.address = {8'd10, 2'(SLICE_ID), pseudonym};
      result.created = 1'b1;
      log_expected.push_back({2'b00, model_epoch[5:0], 2'(SLICE_ID), pseudonym, address});
    end
    return result;
  endfunction

  function automatic expect_t model_reidentify(logic [31:0] field);
    expect_t result;
    logic [21:0] counter;
    result.reident = 1'b1;
    result.created = 1'b0;
    counter = model_keyed ? model_invert(field[21:0], model_key) : field[21:0];
    if ((counter[21:11] == model_epoch) && (int'(counter[10:0]) < model_live)
        && model_reverse.exists(int'(counter[10:0]))) begin
      result.address = model_reverse[int'(counter[10:0])];
      result.fail = 1'b0;
    end else begin
      result.address = '0;
      result.fail = 1'b1;
    end
    return result;
  endfunction

  // driver: one descriptor a call, both lanes with one index, within the top's 16 request credits
  task automatic send(bit valid0, logic [31:0] address0, bit valid1, logic [31:0] address1, bit reident);
    expect_t result;
    int needed;
    needed = int'(valid0) + int'(valid1);
    while (outstanding + needed > REQ_CREDITS) begin
      @(negedge clk);
    end
    if (valid0) begin
      result = reident ? model_reidentify(address0) : model_forward(address0);
      result.sent = cycle;
      expected[{1'b0, 7'(tag)}] = result;
    end
    if (valid1) begin
      result = reident ? model_reidentify(address1) : model_forward(address1);
      result.sent = cycle;
      expected[{1'b1, 7'(tag)}] = result;
    end
    outstanding += needed;
    req_valid = {valid1, valid0};
    req_addr0 = address0;
    req_addr1 = address1;
    req_index = 7'(tag);
    req_reident = reident;
    tag = (tag + 1) % 128;
    @(negedge clk);
    req_valid = 2'b00;
    req_addr0 = $urandom;
    req_addr1 = $urandom;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((outstanding != 0) || (log_expected.size() != 0) || !status_idle) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail_check($sformatf("drain timed out, %0d responses and %0d log records missing",
                             outstanding, log_expected.size()));
        break;
      end
    end
    idle(4);
  endtask

  // response and log monitor
  task automatic check_response(bit side, logic [6:0] index, logic [31:0] address, bit failed, bit created);
    int key;
    expect_t want;
    key = {side, index};
    if (!expected.exists(key)) begin
      fail_check($sformatf("unexpected response side %0d index %0d", side, index));
      return;
    end
    want = expected[key];
    expected.delete(key);
    outstanding--;
    responses++;
    last_latency = int'(cycle - want.sent);
    if (want.reident) begin
      if (last_latency > reident_latency_max) reident_latency_max = last_latency;
    end else begin
      if (last_latency > forward_latency_max) forward_latency_max = last_latency;
    end
    if ((address !== want.address) || (failed !== want.fail) || (created !== want.created)) begin
      fail_check($sformatf("side %0d index %0d: got %h fail %0d new %0d, expected %h fail %0d new %0d",
                           side, index, address, failed, created, want.address, want.fail, want.created));
    end
  endtask

  always @(posedge clk) begin
    if (check_enable) begin
      if (rsp_src_valid) begin
        check_response(1'b0, rsp_src_index, rsp_src_addr, rsp_src_fail, rsp_src_new);
        source_landing++;
      end
      if (rsp_dst_valid) begin
        check_response(1'b1, rsp_dst_index, rsp_dst_addr, rsp_dst_fail, rsp_dst_new);
        destination_landing++;
      end
      if (log_valid) begin
        log_landing++;
        if (log_expected.size() == 0) begin
          fail_check($sformatf("unexpected log record %h", log_data));
        end else if (log_data !== log_expected[0]) begin
          fail_check($sformatf("log record %h, expected %h", log_data, log_expected[0]));
          void'(log_expected.pop_front());
        end else begin
          void'(log_expected.pop_front());
        end
      end
      if ((source_landing > RSP_CREDITS) || (destination_landing > RSP_CREDITS) || (log_landing > LOG_CREDITS)) begin
        fail_check("a landing buffer overflowed");
      end
      if (scan_out !== 8'd0) begin
        fail_check("scan outputs are not tied low");
      end
    end
  end

  // port trace for debugging
  bit trace;

  always @(posedge clk) begin
    if (trace && (req_valid != 2'b00)) begin
      $display("%0d request %b %h %h index %0d reident %0d", cycle, req_valid, req_addr0, req_addr1, req_index, req_reident);
    end
    if (trace && rsp_src_valid) begin
      $display("%0d source %0d %h fail %0d new %0d", cycle, rsp_src_index, rsp_src_addr, rsp_src_fail, rsp_src_new);
    end
    if (trace && rsp_dst_valid) begin
      $display("%0d destination %0d %h fail %0d new %0d", cycle, rsp_dst_index, rsp_dst_addr, rsp_dst_fail, rsp_dst_new);
    end
  end

  // landing buffers drain at random and return one credit a cycle
  always @(negedge clk) begin
    rsp_src_credit <= 1'b0;
    rsp_dst_credit <= 1'b0;
    log_credit <= 1'b0;
    if (check_enable) begin
      if ((source_landing > 0) && (($urandom % 100) < credit_percent)) begin
        source_landing--;
        rsp_src_credit <= 1'b1;
      end
      if ((destination_landing > 0) && (($urandom % 100) < credit_percent)) begin
        destination_landing--;
        rsp_dst_credit <= 1'b1;
      end
      if ((log_landing > 0) && (($urandom % 100) < log_credit_percent)) begin
        log_landing--;
        log_credit <= 1'b1;
      end
      if (random_hold) begin
        log_hold <= (($urandom % 8) == 0);
      end
    end
  end

  // reset, commit and configuration
  task automatic reset_slice(int cycles);
    check_enable = 1'b0;
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    expected.delete();
    log_expected.delete();
    model_map.delete();
    model_reverse.delete();
    model_live = 0;
    outstanding = 0;
    source_landing = 0;
    destination_landing = 0;
    log_landing = 0;
    idle(2);
    if ($isunknown({rsp_src_valid, rsp_dst_valid, log_valid, status_idle, status_active, status_live,
                    status_stash, status_full, bist_done, bist_fail, scan_out})) begin
      fail_check("a control output is unknown after reset");
    end
    check_enable = 1'b1;
  endtask

  task automatic commit(logic [10:0] epoch, bit keyed, logic [43:0] feistel_key, logic [32*WAYS-1:0] hash_keys);
    int waited;
    cfg_epoch = epoch;
    cfg_keyed = keyed;
    cfg_feistel_key = feistel_key;
    cfg_hash_keys = hash_keys;
    cfg_commit = 1'b1;
    @(negedge clk);
    cfg_commit = 1'b0;
    cfg_epoch = $urandom;
    cfg_keyed = $urandom;
    cfg_feistel_key = {$urandom, $urandom};
    cfg_hash_keys = {WAYS{$urandom}};
    model_map.delete();
    model_reverse.delete();
    model_live = 0;
    model_epoch = epoch;
    model_keyed = keyed;
    model_key = feistel_key;
    idle(4);
    if (status_active !== 1'b0) begin
      fail_check("slice active during its sweep");
    end
    waited = 0;
    while (status_active !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        fail_check("commit did not complete");
        break;
      end
    end
    if ((waited < 250) || (status_live !== 11'd0) || (status_stash !== 5'd0) || (status_full !== 1'b0)) begin
      fail_check($sformatf("commit: sweep %0d cycles, live %0d, stash %0d, full %0d",
                           waited + 4, status_live, status_stash, status_full));
    end
  endtask

  function automatic logic [32*WAYS-1:0] random_hash_keys();
    logic [32*WAYS-1:0] keys;
    for (int w = 0; w < WAYS; w++) begin
      keys[32*w +: 32] = $urandom;
    end
    return keys;
  endfunction

  function automatic logic [43:0] random_feistel_key();
    return {12'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [23:0] expected_pseudonym(logic [31:0] address);
    return {2'(SLICE_ID), model_map[address]};
  endfunction

  // runs
  task automatic run_smoke();
    logic [31:0] addresses [$];
    commit(11'd5, 1'b0, '0, random_hash_keys());
    for (int i = 0; i < 24; i++) begin
      addresses.push_back($urandom);
      send(1'b1, addresses[i], 1'b0, '0, 1'b0);
    end
    for (int i = 0; i < 24; i++) begin
      send(1'b1, addresses[i], 1'b1, addresses[23 - i], 1'b0);
    end
    for (int i = 0; i < 24; i += 2) begin
      send(1'b1, {8'd0, expected_pseudonym(addresses[i])}, 1'b1, {8'd0, expected_pseudonym(addresses[i + 1])}, 1'b1);
    end
    drain();
    if (status_live !== 11'd24) begin
      fail_check($sformatf("live count %0d, expected 24", status_live));
    end
    // nothing issues while the log is held
    log_hold = 1'b1;
    idle(2);
    for (int i = 0; i < 6; i++) begin
      send(1'b1, addresses[i], 1'b1, $urandom, 1'b0);
    end
    idle(40);
    if (outstanding != 12) begin
      fail_check("a lookup issued while the log was held");
    end
    log_hold = 1'b0;
    drain();
  endtask

  task automatic run_latency();
    logic [31:0] address;
    longint start;
    commit(11'd9, 1'b1, random_feistel_key(), random_hash_keys());
    address = $urandom;
    send(1'b1, address, 1'b0, '0, 1'b0);
    drain();
    $display("FIGURE slice_new_latency_cycles %0d", last_latency);
    // the address is now in the recent store, which answers it from the input register
    send(1'b0, '0, 1'b1, address, 1'b0);
    drain();
    $display("FIGURE slice_recent_latency_cycles %0d", last_latency);
    if (last_latency != 3) begin
      fail_check($sformatf("latency %0d of a request that the recent store answers, expected 3", last_latency));
    end
    // four new addresses take the store's four entries, and the address is then found in the ways
    for (int k = 0; k < 4; k++) begin
      send(1'b1, $urandom, 1'b0, '0, 1'b0);
      drain();
    end
    send(1'b0, '0, 1'b1, address, 1'b0);
    drain();
    $display("FIGURE slice_hit_latency_cycles %0d", last_latency);
    if (last_latency != 6) begin
      fail_check($sformatf("forward latency %0d, expected 6", last_latency));
    end
    send(1'b1, {8'd0, expected_pseudonym(address)}, 1'b0, '0, 1'b1);
    drain();
    $display("FIGURE slice_reident_latency_cycles %0d", last_latency);
    if (last_latency != 8) begin
      fail_check($sformatf("re-identification latency %0d, expected 8", last_latency));
    end
    // an insert into an empty way of a bucket that no write has touched needs no re-read
    start = cycle;
    send(1'b1, $urandom, 1'b0, '0, 1'b0);
    @(negedge clk);
    while (status_idle !== 1'b1) begin
      @(negedge clk);
    end
    $display("FIGURE slice_insert_idle_cycles %0d", cycle - start);
    // hit stage at 4, engine idle 5, hash 6, write 7, retired at 8, status registered at 9
    if (cycle - start != 9) begin
      fail_check($sformatf("insert done after %0d cycles, expected 9", cycle - start));
    end
    drain();
  endtask

  // new addresses met again at every distance while their inserts are pending
  task automatic run_window();
    logic [31:0] pool [16];
    commit(11'd77, 1'b1, random_feistel_key(), random_hash_keys());
    for (int round = 0; round < 40; round++) begin
      for (int i = 0; i < 16; i++) begin
        pool[i] = $urandom;
      end
      send(1'b1, pool[0], 1'b1, pool[0], 1'b0);
      send(1'b1, pool[0], 1'b1, pool[1], 1'b0);
      send(1'b1, pool[1], 1'b1, pool[2], 1'b0);
      send(1'b1, pool[2], 1'b1, pool[1], 1'b0);
      for (int i = 0; i < 40; i++) begin
        send(1'b1, pool[$urandom % 16], 1'b1, pool[$urandom % 16], 1'b0);
      end
      if ((round % 8) == 0) begin
        drain();
      end
    end
    drain();
  endtask

  // a pseudonym is re-identified right after it was given, and forged ones are refused
  task automatic run_reident();
    logic [31:0] address;
    logic [21:0] counter;
    logic [43:0] key;
    key = random_feistel_key();
    commit(11'd300, 1'b1, key, random_hash_keys());
    for (int i = 0; i < 200; i++) begin
      address = $urandom;
      send(1'b1, address, 1'b0, '0, 1'b0);
      send(1'b0, '0, 1'b1, {8'd0, expected_pseudonym(address)}, 1'b1);
      if ((i % 50) == 0) begin
        idle(200);
      end
    end
    // the next index, an index past the reverse table, an older epoch, the sequential value
    counter = {model_epoch, 11'(model_live)};
    send(1'b1, {8'd0, 2'(SLICE_ID), model_permute(counter, key)}, 1'b0, '0, 1'b1);
    counter = {model_epoch, 11'(WAYS * ROWS)};
    send(1'b1, {8'd0, 2'(SLICE_ID), model_permute(counter, key)}, 1'b0, '0, 1'b1);
    counter = {model_epoch - 11'd1, 11'd3};
    send(1'b1, {8'd0, 2'(SLICE_ID), model_permute(counter, key)}, 1'b1, {8'd0, 2'(SLICE_ID), model_epoch, 11'd3}, 1'b1);
    for (int i = 0; i < 100; i++) begin
      send(1'b1, $urandom, 1'b1, $urandom, 1'b1);
    end
    drain();
    // a new epoch refuses the old pseudonyms
    address = model_reverse[5];
    counter = {model_epoch, 11'd5};
    commit(11'd301, 1'b1, key, random_hash_keys());
    send(1'b1, {8'd0, 2'(SLICE_ID), model_permute(counter, key)}, 1'b0, '0, 1'b1);
    send(1'b1, address, 1'b0, '0, 1'b0);
    drain();
  endtask

  // addresses x with x ^ key byte-periodic hash to row 0 of every way, so a bucket overflows into the stash
  task automatic run_stash();
    longint start;
    logic [31:0] key;
    logic [31:0] address;
    logic [32*WAYS-1:0] keys;
    key = $urandom;
    keys = {WAYS{key}};
    model_capacity = WAYS + STASH_DEPTH;
    commit(11'd12, 1'b1, random_feistel_key(), keys);
    for (int b = 0; b < WAYS; b++) begin
      send(1'b1, key ^ {4{8'(b)}}, 1'b0, '0, 1'b0);
    end
    drain();
    // one full chain of moves into a full bucket, then the park
    start = cycle;
    send(1'b1, key ^ {4{8'(WAYS)}}, 1'b0, '0, 1'b0);
    @(negedge clk);
    while (status_idle !== 1'b1) begin
      @(negedge clk);
    end
    $display("FIGURE slice_park_idle_cycles %0d", cycle - start);
    // read, wait, decide and write from 7 to 10, then 5 cycles a move up to the eighth, the park at 50
    if ((cycle - start != 51) || (status_stash !== 5'd1)) begin
      fail_check($sformatf("parked after %0d cycles with %0d in the stash, expected 51 and 1", cycle - start, status_stash));
    end
    for (int b = WAYS + 1; b < WAYS + STASH_DEPTH + 4; b++) begin
      address = key ^ {4{8'(b)}};
      send(1'b1, address, 1'b0, '0, 1'b0);
    end
    drain();
    if ((status_stash !== 5'(STASH_DEPTH)) || (status_full !== 1'b1)) begin
      fail_check($sformatf("stash %0d full %0d after overflow", status_stash, status_full));
    end
    for (int b = 0; b < WAYS + STASH_DEPTH + 4; b++) begin
      send(1'b1, key ^ {4{8'(b)}}, 1'b1, $urandom, 1'b0);
    end
    drain();
    // the commit empties the stash, so a parked address is given a new pseudonym
    model_capacity = 1 << 30;
    commit(11'd13, 1'b1, random_feistel_key(), random_hash_keys());
    for (int b = WAYS + STASH_DEPTH - 1; b >= 0; b--) begin
      send(1'b1, key ^ {4{8'(b)}}, 1'b0, '0, 1'b0);
    end
    drain();
    // known addresses met again a few cycles apart find only their own mapping
    for (int b = 0; b < 8; b++) begin
      send(1'b1, key ^ {4{8'(b)}}, 1'b0, '0, 1'b0);
      idle(4);
      send(1'b1, key ^ {4{8'(b)}}, 1'b0, '0, 1'b0);
      idle(6);
    end
    drain();
    // stash slots that held entries in an earlier epoch stay empty while the stash fills again
    model_capacity = WAYS + STASH_DEPTH;
    commit(11'd14, 1'b1, random_feistel_key(), keys);
    for (int b = 0; b < 2 * WAYS; b++) begin
      send(1'b1, key ^ {4{8'(b)}}, 1'b0, '0, 1'b0);
    end
    drain();
    commit(11'd15, 1'b1, random_feistel_key(), keys);
    for (int b = 2 * WAYS; b < 3 * WAYS + 3; b++) begin
      send(1'b1, key ^ {4{8'(b)}}, 1'b0, '0, 1'b0);
    end
    drain();
    if (status_stash !== 5'd3) begin
      fail_check($sformatf("stash %0d, expected 3", status_stash));
    end
    for (int b = 0; b < 2 * WAYS; b++) begin
      send(1'b1, key ^ {4{8'(b)}}, 1'b0, '0, 1'b0);
    end
    drain();
    model_capacity = 1 << 30;
  endtask

  // fill to the cap and beyond
  task automatic run_fill();
    logic [31:0] known [$];
    logic [31:0] address;
    int refused;
    commit(11'd40, 1'b1, random_feistel_key(), random_hash_keys());
    refused = 0;
    while (refused < 40) begin
      address = $urandom;
      if (model_live >= FILL_CAP) begin
        refused++;
      end
      known.push_back(address);
      send(1'b1, address, 1'b1, known[$urandom % known.size()], 1'b0);
    end
    drain();
    $display("FIGURE slice_stash_at_cap %0d", status_stash);
    if ((status_live !== 11'(FILL_CAP)) || (status_full !== 1'b1)) begin
      fail_check($sformatf("live %0d full %0d at the cap", status_live, status_full));
    end
    for (int i = 0; i < 400; i++) begin
      send(1'b1, known[$urandom % known.size()], 1'b1, known[$urandom % known.size()], 1'b0);
    end
    drain();
  endtask

  task automatic run_commit();
    logic [31:0] pool [64];
    for (int i = 0; i < 64; i++) begin
      pool[i] = $urandom;
    end
    for (int epoch = 20; epoch < 24; epoch++) begin
      commit(11'(epoch), epoch[0], random_feistel_key(), random_hash_keys());
      for (int i = 0; i < 300; i++) begin
        send(1'b1, pool[$urandom % 64], 1'b1, pool[$urandom % 64], 1'($urandom % 2));
      end
      drain();
    end
  endtask

  // reset in mid-traffic, then an access in the first cycle the slice accepts one
  task automatic run_reset();
    logic [31:0] address;
    commit(11'd50, 1'b1, random_feistel_key(), random_hash_keys());
    for (int i = 0; i < 100; i++) begin
      send(1'b1, $urandom, 1'b1, $urandom, 1'b0);
    end
    reset_slice(16);
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      if ((rsp_src_valid !== 1'b0) || (rsp_dst_valid !== 1'b0) || (log_valid !== 1'b0) || (status_active !== 1'b0)) begin
        fail_check("output after reset before a commit");
      end
    end
    commit(11'd51, 1'b1, random_feistel_key(), random_hash_keys());
    address = $urandom;
    send(1'b1, address, 1'b1, address, 1'b0);
    for (int i = 0; i < 200; i++) begin
      send(1'b1, $urandom, 1'b1, address, 1'b0);
    end
    // one cycle is the slice's own minimum: its input register takes the reset and every register clears next
    reset_slice(1);
    commit(11'd52, 1'b0, '0, random_hash_keys());
    send(1'b1, address, 1'b1, $urandom, 1'b0);
    for (int i = 0; i < 100; i++) begin
      send(1'b1, $urandom, 1'b1, address, 1'b0);
    end
    drain();
  endtask

  task automatic run_bist();
    int waited;
    commit(11'd59, 1'b0, '0, random_hash_keys());
    bist_mode = 1'b1;
    idle(4);
    send(1'b1, $urandom, 1'b1, $urandom, 1'b0);
    idle(30);
    if (outstanding != 2) begin
      fail_check("a lookup issued in test mode");
    end
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    waited = 0;
    while (bist_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        fail_check("memory test did not finish");
        break;
      end
    end
    $display("FIGURE slice_bist_cycles %0d", waited);
    if ((bist_fail !== '0) || (waited != 10 * 256 + 2)) begin
      fail_check($sformatf("memory test fail flags %b after %0d cycles", bist_fail, waited));
    end
    bist_mode = 1'b0;
    reset_slice(16);
    commit(11'd60, 1'b0, '0, random_hash_keys());
    for (int i = 0; i < 50; i++) begin
      send(1'b1, $urandom, 1'b1, $urandom, 1'b0);
    end
    drain();
  endtask

  // random traffic with back-pressure, held issue and re-identification
  task automatic run_random();
    logic [31:0] pool [256];
    logic [31:0] address;
    for (int i = 0; i < 256; i++) begin
      pool[i] = $urandom;
    end
    credit_percent = 60;
    random_hold = 1'b1;
    commit(11'd90, 1'b1, random_feistel_key(), random_hash_keys());
    for (int i = 0; i < 3000; i++) begin
      case ($urandom % 8)
        0: begin
          address = pool[$urandom % 256];
          if (model_map.exists(address)) begin
            send(1'b1, {8'd0, expected_pseudonym(address)}, 1'b1, $urandom, 1'b1);
          end else begin
            send(1'b1, $urandom, 1'b0, '0, 1'b1);
          end
        end
        1: idle($urandom % 4);
        default: send(1'($urandom % 8 != 0), pool[$urandom % 256], 1'($urandom % 8 != 0), pool[$urandom % 256], 1'b0);
      endcase
    end
    random_hold = 1'b0;
    log_hold = 1'b0;
    drain();
  endtask

  // all-new addresses at two a cycle while the log drains slowly
  task automatic run_storm();
    logic [31:0] address;
    commit(11'd110, 1'b1, random_feistel_key(), random_hash_keys());
    log_credit_percent = 15;
    for (int i = 0; i < 250; i++) begin
      address = $urandom;
      send(1'b1, address, 1'b1, $urandom, 1'b0);
      if ((i % 25) == 0) begin
        send(1'b1, {8'd0, expected_pseudonym(address)}, 1'b1, address, 1'b1);
      end
    end
    log_credit_percent = 100;
    for (int i = 0; i < 250; i++) begin
      send(1'b1, $urandom, 1'b1, $urandom, 1'b0);
    end
    drain();
    $display("FIGURE slice_storm_cycles %0d", cycle);
  endtask

  // one busy server with sources spread over the slices, then a busy pair in one slice
  task automatic run_hot();
    logic [31:0] pool [64];
    logic [31:0] server;
    logic [31:0] peer;
    longint start;
    int count;
    real rate;
    commit(11'd120, 1'b1, random_feistel_key(), random_hash_keys());
    server = $urandom;
    peer = $urandom;
    send(1'b1, server, 1'b1, peer, 1'b0);
    for (int i = 0; i < 64; i++) begin
      pool[i] = $urandom;
      send(1'b1, pool[i], 1'b0, '0, 1'b0);
    end
    drain();
    // known addresses offered at two a cycle
    start = cycle;
    count = 0;
    for (int i = 0; i < 800; i++) begin
      send(1'b1, pool[$urandom % 64], 1'b1, pool[$urandom % 64], 1'b0);
      count += 2;
    end
    drain();
    rate = real'(count) / real'(cycle - start);
    $display("FIGURE slice_lookups_per_cycle %0.3f", rate);
    if (rate < 0.95) begin
      fail_check("known addresses under 0.95 requests a cycle");
    end
    start = cycle;
    count = 0;
    for (int i = 0; i < 1600; i++) begin
      if (($urandom % 4) == 0) begin
        send(1'b1, (($urandom % 8) == 0) ? $urandom : pool[$urandom % 64], 1'b1, server, 1'b0);
        count += 2;
      end else begin
        send(1'b0, '0, 1'b1, server, 1'b0);
        count += 1;
      end
    end
    drain();
    rate = real'(count) / real'(cycle - start);
    $display("FIGURE slice_server_requests_per_cycle %0.3f", rate);
    if (rate < 1.2) begin
      fail_check("busy server under 1.2 requests a cycle");
    end
    start = cycle;
    count = 0;
    for (int i = 0; i < 1000; i++) begin
      send(1'b1, server, 1'b1, peer, 1'b0);
      count += 2;
    end
    drain();
    rate = real'(count) / real'(cycle - start);
    $display("FIGURE slice_pair_requests_per_cycle %0.3f", rate);
    if (rate < 1.9) begin
      fail_check("busy pair under 1.9 requests a cycle");
    end
    // new sources fill the window while the store keeps answering the server
    for (int burst = 0; burst < 20; burst++) begin
      for (int i = 0; i < 24; i++) begin
        send(1'b1, $urandom, 1'b1, server, 1'b0);
      end
      for (int i = 0; i < 12; i++) begin
        send(1'b0, '0, 1'b1, server, 1'b0);
      end
    end
    drain();
  endtask

  // test selection and watchdog
  string test_name;

  initial begin
    cycle = 0;
    rst_n = 1'b0;
    req_valid = 2'b00;
    req_addr0 = '0;
    req_addr1 = '0;
    req_index = '0;
    req_reident = 1'b0;
    log_hold = 1'b0;
    rsp_src_credit = 1'b0;
    rsp_dst_credit = 1'b0;
    log_credit = 1'b0;
    cfg_hash_keys = '0;
    cfg_feistel_key = '0;
    cfg_keyed = 1'b0;
    cfg_epoch = '0;
    cfg_commit = 1'b0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    errors = 0;
    responses = 0;
    tag = 0;
    outstanding = 0;
    credit_percent = 100;
    log_credit_percent = 100;
    random_hold = 1'b0;
    check_enable = 1'b0;
    model_capacity = 1 << 30;
    forward_latency_max = 0;
    reident_latency_max = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    reset_slice(16);
    case (test_name)
      "smoke": run_smoke();
      "latency": run_latency();
      "window": run_window();
      "reident": run_reident();
      "stash": run_stash();
      "fill": run_fill();
      "commit": run_commit();
      "reset": run_reset();
      "bist": run_bist();
      "random": run_random();
      "storm": run_storm();
      "hot": run_hot();
      default: fail_check($sformatf("unknown test %s", test_name));
    endcase
    if (expected.num() != 0) begin
      fail_check($sformatf("%0d responses missing", expected.num()));
    end
    $display("responses %0d, longest forward latency %0d, longest re-identification latency %0d",
             responses, forward_latency_max, reident_latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
