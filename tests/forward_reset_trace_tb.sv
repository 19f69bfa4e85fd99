module forward_reset_trace_tb;
  import mapping_pkg::*;

  localparam logic [31:0] ADDRESS = 32'h1234_5678;

  logic clk = 1'b0;
  longint cycle = 0;

  always #0.588 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // inputs shared by both slices
  logic                rst_n = 1'b0;
  logic [1:0]          req_valid = '0;
  logic [31:0]         req_addr0 = '0;
  logic [6:0]          req_index = '0;
  logic                rsp_src_credit = 1'b0;
  logic                rsp_dst_credit = 1'b0;
  logic                log_credit = 1'b0;
  logic                log_hold = 1'b0;
  logic [32*WAYS-1:0]  cfg_hash_keys = {WAYS{32'h9e37_79b9}};
  logic [10:0]         cfg_epoch = 11'd5;
  logic                cfg_commit = 1'b0;

  typedef struct packed {
    logic        rsp_src_valid;
    logic [6:0]  rsp_src_index;
    logic [31:0] rsp_src_addr;
    logic        rsp_src_fail;
    logic        rsp_src_new;
    logic        rsp_dst_valid;
    logic [6:0]  rsp_dst_index;
    logic [31:0] rsp_dst_addr;
    logic        rsp_dst_fail;
    logic        rsp_dst_new;
    logic        log_valid;
    logic [63:0] log_data;
    logic        status_idle;
    logic        status_active;
    logic [10:0] status_live;
    logic [4:0]  status_stash;
    logic        status_full;
    logic        bist_done;
    logic [2*WAYS-1:0] bist_fail;
    logic [7:0]  scan_out;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  mapping_slice u_original (
    .clk(clk), .rst_n(rst_n),
    .req_valid(req_valid), .req_addr0(req_addr0), .req_addr1(32'd0), .req_index(req_index), .req_reident(1'b0),
    .rsp_src_valid(original.rsp_src_valid), .rsp_src_index(original.rsp_src_index),
    .rsp_src_addr(original.rsp_src_addr), .rsp_src_fail(original.rsp_src_fail), .rsp_src_new(original.rsp_src_new),
    .rsp_src_credit(rsp_src_credit),
    .rsp_dst_valid(original.rsp_dst_valid), .rsp_dst_index(original.rsp_dst_index),
    .rsp_dst_addr(original.rsp_dst_addr), .rsp_dst_fail(original.rsp_dst_fail), .rsp_dst_new(original.rsp_dst_new),
    .rsp_dst_credit(rsp_dst_credit),
    .log_valid(original.log_valid), .log_data(original.log_data), .log_credit(log_credit), .log_hold(log_hold),
    .cfg_hash_keys(cfg_hash_keys), .cfg_feistel_key(44'd0), .cfg_keyed(1'b0), .cfg_epoch(cfg_epoch),
    .cfg_commit(cfg_commit), .cfg_slice(2'd1),
    .status_idle(original.status_idle), .status_active(original.status_active), .status_live(original.status_live),
    .status_stash(original.status_stash), .status_full(original.status_full),
    .bist_mode(1'b0), .bist_start(1'b0), .bist_done(original.bist_done), .bist_fail(original.bist_fail),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(original.scan_out)
  );

  mapping_slice_mutant u_mutant (
    .clk(clk), .rst_n(rst_n),
    .req_valid(req_valid), .req_addr0(req_addr0), .req_addr1(32'd0), .req_index(req_index), .req_reident(1'b0),
    .rsp_src_valid(mutant.rsp_src_valid), .rsp_src_index(mutant.rsp_src_index),
    .rsp_src_addr(mutant.rsp_src_addr), .rsp_src_fail(mutant.rsp_src_fail), .rsp_src_new(mutant.rsp_src_new),
    .rsp_src_credit(rsp_src_credit),
    .rsp_dst_valid(mutant.rsp_dst_valid), .rsp_dst_index(mutant.rsp_dst_index),
    .rsp_dst_addr(mutant.rsp_dst_addr), .rsp_dst_fail(mutant.rsp_dst_fail), .rsp_dst_new(mutant.rsp_dst_new),
    .rsp_dst_credit(rsp_dst_credit),
    .log_valid(mutant.log_valid), .log_data(mutant.log_data), .log_credit(log_credit), .log_hold(log_hold),
    .cfg_hash_keys(cfg_hash_keys), .cfg_feistel_key(44'd0), .cfg_keyed(1'b0), .cfg_epoch(cfg_epoch),
    .cfg_commit(cfg_commit), .cfg_slice(2'd1),
    .status_idle(mutant.status_idle), .status_active(mutant.status_active), .status_live(mutant.status_live),
    .status_stash(mutant.status_stash), .status_full(mutant.status_full),
    .bist_mode(1'b0), .bist_start(1'b0), .bist_done(mutant.bist_done), .bist_fail(mutant.bist_fail),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(mutant.scan_out)
  );

  // every response and log record is taken at once and its credit returned
  always @(negedge clk) begin
    rsp_src_credit <= original.rsp_src_valid;
    rsp_dst_credit <= original.rsp_dst_valid;
    log_credit <= original.log_valid;
  end

  // first difference on an output
  always @(negedge clk) begin
    if (rst_n && (cycle > 4) && (original !== mutant)) begin
      $display("TRACE first difference at cycle %0d: original src valid %0b address %h new %0b, mutant src valid %0b address %h new %0b",
               cycle, original.rsp_src_valid, original.rsp_src_addr, original.rsp_src_new,
               mutant.rsp_src_valid, mutant.rsp_src_addr, mutant.rsp_src_new);
      $display("TRACE DIFFERENT");
      $finish;
    end
  end

  always @(negedge clk) begin
    if (original.rsp_src_valid || mutant.rsp_src_valid) begin
      $display("TRACE cycle %0d: response original %0b %h new %0b, mutant %0b %h new %0b", cycle,
               original.rsp_src_valid, original.rsp_src_addr, original.rsp_src_new,
               mutant.rsp_src_valid, mutant.rsp_src_addr, mutant.rsp_src_new);
    end
  end

  // each commit pulse against the rule that the slice miter of make proof-forward-w6 assumes: status_idle
  // at 1 four cycles before the pulse, and no request in the five cycles before it nor in its own
  int         quiet = 0;
  logic [3:0] idle_seen = '0;

  always @(posedge clk) begin
    if (cfg_commit) begin
      $display("TRACE commit rule %s by the pulse in cycle %0d: status_idle %0b four cycles before, %0d cycles without a request",
               ((quiet >= 5) && (req_valid == 2'b00) && idle_seen[3]) ? "kept" : "broken", cycle, idle_seen[3], quiet);
    end
    quiet <= (req_valid != 2'b00) ? 0 : ((quiet >= 5) ? 5 : quiet + 1);
    idle_seen <= {idle_seen[2:0], original.status_idle};
  end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic commit(logic [10:0] epoch);
    cfg_epoch = epoch;
    cfg_commit = 1'b1;
    @(negedge clk);
    cfg_commit = 1'b0;
    idle(300);
    if (!original.status_active) begin
      $display("TRACE FAIL: commit %0d did not complete", epoch);
      $finish;
    end
  endtask

  task automatic send(logic [31:0] address);
    req_valid = 2'b01;
    req_addr0 = address;
    req_index = req_index + 7'd1;
    @(negedge clk);
    req_valid = 2'b00;
  endtask

  initial begin
    int waited;

    // reset, first commit, and the address mapped and written to its way
    idle(4);
    rst_n = 1'b1;
    idle(4);
    commit(11'd5);
    send(ADDRESS);
    idle(100);

    // four other addresses, so that the recent-mapping store no longer answers the first
    for (int i = 1; i <= 4; i++) begin
      send(ADDRESS + 32'(i) * 32'h0101_0101);
      idle(100);
    end

    // a core reset in the cycle in which the second lookup of the address reads its ways
    send(ADDRESS);
    waited = 0;
    while (!u_original.issue) begin
      @(negedge clk);
      if (++waited > 20) begin
        $display("TRACE FAIL: the second lookup did not issue");
        $finish;
      end
    end
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    $display("TRACE rst_n low in cycle %0d as the lookup issues, so the slice's reset falls in the cycle of its way read", cycle - 1);
    idle(300);

    // a commit and sweep, then a second commit while one lookup of the address waits in the request queue
    commit(11'd6);
    log_hold = 1'b1;
    idle(2);
    send(ADDRESS);
    idle(4);
    cfg_epoch = 11'd7;
    cfg_commit = 1'b1;
    log_hold = 1'b0;
    @(negedge clk);
    cfg_commit = 1'b0;
    $display("TRACE commit pulse in cycle %0d with the lookup queued", cycle - 1);
    idle(400);

    $display("TRACE EQUAL");
    $finish;
  end

endmodule
