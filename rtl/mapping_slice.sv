module mapping_slice
  import mapping_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [1:0]             req_valid,
  input  logic [31:0]            req_addr0,
  input  logic [31:0]            req_addr1,
  input  logic [6:0]             req_index,
  input  logic                   req_reident,

  output logic                   rsp_src_valid,
  output logic [6:0]             rsp_src_index,
  output logic [31:0]            rsp_src_addr,
  output logic                   rsp_src_fail,
  output logic                   rsp_src_new,
  input  logic                   rsp_src_credit,
  output logic                   rsp_dst_valid,
  output logic [6:0]             rsp_dst_index,
  output logic [31:0]            rsp_dst_addr,
  output logic                   rsp_dst_fail,
  output logic                   rsp_dst_new,
  input  logic                   rsp_dst_credit,

  output logic                   log_valid,
  output logic [63:0]            log_data,
  input  logic                   log_credit,
  input  logic                   log_hold,

  input  logic [32*WAYS-1:0]     cfg_hash_keys,
  input  logic [43:0]            cfg_feistel_key,
  input  logic                   cfg_keyed,
  input  logic [10:0]            cfg_epoch,
  input  logic                   cfg_commit,
  input  logic [1:0]             cfg_slice,

  output logic                   status_idle,
  output logic                   status_active,
  output logic [10:0]            status_live,
  output logic [4:0]             status_stash,
  output logic                   status_full,

  input  logic                   bist_mode,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [2*WAYS-1:0]      bist_fail,

  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  logic                  reset_n;
  logic                  log_hold_in;
  logic                  hold;
  logic                  bist_enable;
  logic                  bist_go;

  logic [WAYS-1:0][31:0] hash_keys;
  logic [43:0]           feistel_key;
  logic                  keyed;
  logic [10:0]           epoch;
  logic                  clear;
  logic                  sweep;
  logic [7:0]            sweep_row;
  logic                  active;

  logic                  head_valid;
  logic [31:0]           head_key;
  logic [6:0]            head_tag;
  logic                  head_side;
  logic                  head_reident;
  logic                  request_empty;
  logic                  issue;
  logic [1:0]            lane_valid;
  logic [31:0]           lane_key0;
  logic [31:0]           lane_key1;
  logic [6:0]            lane_tag;
  logic                  lane_reident;
  logic [1:0]            lane_lookup;
  logic [1:0]            lane_match;
  logic [1:0][21:0]      lane_pseudonym;
  logic [1:0]            lane_answered;
  logic [1:0]            answer_valid;
  logic [6:0]            answer_tag;
  logic [1:0][21:0]      answer_pseudonym;

  logic                  read_valid;
  logic                  read_reident;
  logic [6:0]            read_tag;
  logic                  read_side;
  logic [31:0]           read_key;
  logic [WAYS-1:0][7:0]  read_rows;

  logic                  data_valid;
  logic                  data_reident;
  logic [6:0]            data_tag;
  logic                  data_side;
  logic [31:0]           data_key;
  logic [21:0]           unrounded;
  logic [21:0]           counter;
  logic                  data_clock;

  logic                  hit_valid;
  logic                  hit_reident;
  logic [6:0]            hit_tag;
  logic                  hit_side;
  logic [31:0]           hit_key;
  logic                  hit_same_as_ahead;
  logic                  hit_stale;
  logic                  hit_clock;

  logic [WAYS-1:0][63:0] forward_macro_data;
  logic [WAYS-1:0][63:0] reverse_macro_data;
  logic [WAYS-1:0][63:0] read_data;
  logic                  engine_grant;

  logic                  window_match;
  logic [21:0]           window_pseudonym;
  logic                  stash_match;
  logic [21:0]           stash_pseudonym;
  logic                  stash_full;
  logic [4:0]            stash_parked;
  logic [4:0]            window_pending;
  logic                  window_head_valid;
  logic [31:0]           window_head_key;
  logic [21:0]           window_head_pseudonym;
  logic [WAYS-1:0]       window_head_occupancy;
  logic                  window_head_stale;

  logic                  allocate;
  logic                  table_full;
  logic [WAYS-1:0]       occupancy;
  logic [21:0]           next_pseudonym;
  logic [10:0]           allocation_index;
  logic                  at_cap;

  logic                  result_valid;
  logic                  result_reident;
  logic [6:0]            result_tag;
  logic                  result_side;
  logic [31:0]           result_address;
  logic                  result_fail;
  logic                  result_allocate;
  logic [31:0]           result_key;
  logic [21:0]           result_pseudonym;
  logic [21:0]           result_counter;
  logic                  result_in_range;
  logic                  forward_result;
  logic [2:0]            source_valid;
  logic [2:0]            destination_valid;
  logic [2:0][6:0]       response_tag;
  logic [2:0][31:0]      source_address;
  logic [2:0][31:0]      destination_address;
  logic [2:0]            response_fail;
  logic [2:0]            response_new;

  logic                  reverse_valid;
  logic [6:0]            reverse_tag;
  logic                  reverse_side;
  logic [31:0]           reverse_address;
  logic                  reverse_fail;
  logic                  reverse_busy;

  logic                  engine_read;
  logic                  engine_write;
  logic [WAYS-1:0]       engine_ways;
  logic [WAYS-1:0][7:0]  engine_rows;
  logic [63:0]           engine_data;
  logic                  engine_write_granted;
  logic                  engine_replace;
  logic [31:0]           engine_replace_key;
  logic [21:0]           engine_replace_pseudonym;
  logic                  engine_retire;
  logic                  engine_park;
  logic [31:0]           engine_park_key;
  logic [21:0]           engine_park_pseudonym;
  logic                  engine_busy;

  logic                  source_empty;
  logic                  destination_empty;
  logic [3:0]            log_free;
  logic                  log_empty;

  logic                  bist_active;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic [63:0]           bist_wdata;

  // inputs from the top
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      log_hold_in <= 1'b0;
      bist_enable <= 1'b0;
      bist_go <= 1'b0;
    end else begin
      log_hold_in <= log_hold;
      bist_enable <= bist_mode;
      bist_go <= bist_start;
    end
  end

  assign hold = log_hold_in || bist_enable;

  // keys, commit and sweep
  slice_commit u_commit (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .commit            (cfg_commit),
    .commit_hash_keys  (cfg_hash_keys),
    .commit_feistel_key(cfg_feistel_key),
    .commit_keyed      (cfg_keyed),
    .commit_epoch      (cfg_epoch),
    .hash_keys         (hash_keys),
    .feistel_key       (feistel_key),
    .keyed             (keyed),
    .epoch             (epoch),
    .clear             (clear),
    .sweep             (sweep),
    .sweep_row         (sweep_row),
    .active            (active)
  );

  // request queue
  slice_request_queue u_request_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .push_valid  (req_valid),
    .push_key0   (req_addr0),
    .push_key1   (req_addr1),
    .push_tag    (req_index),
    .push_reident(req_reident),
    .pop          (issue),
    .lane_valid   (lane_valid),
    .lane_key0    (lane_key0),
    .lane_key1    (lane_key1),
    .lane_tag     (lane_tag),
    .lane_reident (lane_reident),
    .lane_answered(lane_answered),
    .head_valid   (head_valid),
    .head_key     (head_key),
    .head_tag     (head_tag),
    .head_side    (head_side),
    .head_reident (head_reident),
    .empty        (request_empty)
  );

  // recently resolved mappings
  slice_recent u_recent (
    .clk           (clk),
    .rst_n         (reset_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .lane0_valid    (lane_lookup[0]),
    .lane0_key      (lane_key0),
    .lane1_valid    (lane_lookup[1]),
    .lane1_key      (lane_key1),
    .lane0_match    (lane_match[0]),
    .lane0_pseudonym(lane_pseudonym[0]),
    .lane1_match    (lane_match[1]),
    .lane1_pseudonym(lane_pseudonym[1]),
    .fill          (result_valid && !result_reident && !result_fail),
    .fill_key      (result_key),
    .fill_pseudonym(result_pseudonym)
  );

  // The recent store looks up both lanes of the input register. A mapping request that it knows is
  // answered there: its result enters the response queue of its side in the next cycle, through the
  // second-lane port, and the request never enters the request queue, so it waits behind no way read.
  // A request of each side arrives at most once a cycle, so the two answers never share a queue.
  assign lane_lookup = lane_valid & {2{!lane_reident && active && !hold}};
  assign lane_answered = lane_lookup & lane_match;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= lane_answered;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_answered != '0) begin
      answer_tag <= lane_tag;
    end
    for (int side = 0; side < 2; side++) begin
      if (lane_answered[side]) begin
        answer_pseudonym[side] <= lane_pseudonym[side];
      end
    end
  end

  // issue gating
  slice_issue u_issue (
    .head_valid     (head_valid),
    .head_reident   (head_reident),
    .active         (active),
    .hold           (hold),
    .read_forward   (read_valid && !read_reident),
    .data_forward   (data_valid && !data_reident),
    .hit_forward    (hit_valid && !hit_reident),
    .result_allocate(result_allocate),
    .window_pending (window_pending),
    .stash_parked   (stash_parked),
    .stash_full     (stash_full),
    .log_free       (log_free),
    .issue          (issue)
  );

  // index stage
  slice_index u_index (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .issue          (issue),
    .issue_key      (head_key),
    .issue_tag      (head_tag),
    .issue_side     (head_side),
    .issue_reident  (head_reident),
    .hash_keys      (hash_keys),
    .feistel_key    (feistel_key),
    .keyed          (keyed),
    .read_valid     (read_valid),
    .read_reident   (read_reident),
    .read_tag       (read_tag),
    .read_side      (read_side),
    .read_key       (read_key),
    .read_rows      (read_rows)
  );

  // read stage: forward ways, or inverse rounds 2 and 1
  slice_forward_table u_forward_table (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .lookup_read (read_valid && !read_reident),
    .lookup_rows (read_rows),
    .engine_read (engine_read),
    .engine_write(engine_write),
    .engine_ways (engine_ways),
    .engine_rows (engine_rows),
    .engine_data (engine_data),
    .sweep       (sweep),
    .sweep_row   (sweep_row),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .macro_data  (forward_macro_data),
    .engine_grant(engine_grant),
    .read_data   (read_data)
  );

  assign unrounded = feistel_unround(feistel_unround(read_key[21:0], feistel_key[32:22]), feistel_key[21:11]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  clock_gate u_data_gate (
    .clk    (clk),
    .enable (read_valid),
    .scan_en(scan_en),
    .gclk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_reident <= read_reident;
    data_tag <= read_tag;
    data_side <= read_side;
    data_key <= (read_reident && keyed) ? {10'd0, unrounded} : read_key;
  end

  // read data stage: window and stash compares, the compare with the lookup ahead, and inverse round 0
  assign counter = feistel_unround(data_key[21:0], feistel_key[10:0]);

  slice_window u_window (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .clear             (clear),
    .capture           (hit_valid && !hit_reident),
    .allocate          (allocate),
    .allocate_key      (hit_key),
    .allocate_pseudonym(next_pseudonym),
    .allocate_occupancy(occupancy),
    .allocate_stale    (hit_stale),
    .table_write       (engine_write_granted),
    .replace           (engine_replace),
    .replace_key       (engine_replace_key),
    .replace_pseudonym (engine_replace_pseudonym),
    .retire            (engine_retire),
    .compare_key       (data_key),
    .match             (window_match),
    .match_pseudonym   (window_pseudonym),
    .head_valid        (window_head_valid),
    .head_key          (window_head_key),
    .head_pseudonym    (window_head_pseudonym),
    .head_occupancy    (window_head_occupancy),
    .head_stale        (window_head_stale),
    .pending           (window_pending)
  );

  slice_stash u_stash (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .park           (engine_park),
    .park_key       (engine_park_key),
    .park_pseudonym (engine_park_pseudonym),
    .compare_key    (data_key),
    .match          (stash_match),
    .match_pseudonym(stash_pseudonym),
    .parked         (stash_parked),
    .full           (stash_full)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_valid <= 1'b0;
      hit_same_as_ahead <= 1'b0;
      hit_stale <= 1'b0;
    end else begin
      hit_valid <= data_valid;
      hit_same_as_ahead <= hit_valid && !hit_reident && (data_key == hit_key);
      // a table write after this lookup's read makes its occupancy snapshot stale
      hit_stale <= engine_write_granted;
    end
  end

  clock_gate u_hit_gate (
    .clk    (clk),
    .enable (data_valid),
    .scan_en(scan_en),
    .gclk   (hit_clock)
  );

  always_ff @(posedge hit_clock) begin
    hit_reident <= data_reident;
    hit_tag <= data_tag;
    hit_side <= data_side;
    hit_key <= (data_reident && keyed) ? {10'd0, counter} : data_key;
  end

  // hit stage
  slice_hit u_hit (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .slice_id        (cfg_slice),
    .epoch           (epoch),
    .hit_valid       (hit_valid),
    .hit_reident     (hit_reident),
    .hit_tag         (hit_tag),
    .hit_side        (hit_side),
    .hit_key         (hit_key),
    .read_data       (read_data),
    .window_match    (window_match),
    .window_pseudonym(window_pseudonym),
    .stash_match     (stash_match),
    .stash_pseudonym (stash_pseudonym),
    .same_as_ahead   (hit_same_as_ahead),
    .table_at_cap    (at_cap),
    .stash_full      (stash_full),
    .next_pseudonym  (next_pseudonym),
    .allocation_index(allocation_index),
    .allocate        (allocate),
    .table_full      (table_full),
    .occupancy       (occupancy),
    .result_valid    (result_valid),
    .result_reident  (result_reident),
    .result_tag      (result_tag),
    .result_side     (result_side),
    .result_address  (result_address),
    .result_fail     (result_fail),
    .result_allocate (result_allocate),
    .result_key      (result_key),
    .result_pseudonym(result_pseudonym),
    .result_counter  (result_counter),
    .result_in_range (result_in_range)
  );

  // pseudonym generator
  slice_pseudonym u_pseudonym (
    .clk             (clk),
    .rst_n           (reset_n),
    .clear           (clear),
    .scan_en         (scan_en),
    .feistel_key     (feistel_key),
    .keyed           (keyed),
    .epoch           (epoch),
    .allocate        (allocate),
    .next_pseudonym  (next_pseudonym),
    .allocation_index(allocation_index),
    .at_cap          (at_cap)
  );

  // insert engine
  slice_insert u_insert (
    .clk              (clk),
    .rst_n            (reset_n),
    .clear            (clear),
    .hash_keys        (hash_keys),
    .head_valid       (window_head_valid),
    .head_key         (window_head_key),
    .head_pseudonym   (window_head_pseudonym),
    .head_occupancy   (window_head_occupancy),
    .head_stale       (window_head_stale),
    .grant            (engine_grant),
    .read_data        (read_data),
    .table_read       (engine_read),
    .table_write      (engine_write),
    .write_ways       (engine_ways),
    .rows             (engine_rows),
    .write_data       (engine_data),
    .write_granted    (engine_write_granted),
    .replace          (engine_replace),
    .replace_key      (engine_replace_key),
    .replace_pseudonym(engine_replace_pseudonym),
    .retire           (engine_retire),
    .park             (engine_park),
    .park_key         (engine_park_key),
    .park_pseudonym   (engine_park_pseudonym),
    .busy             (engine_busy)
  );

  // reverse table: a new mapping's row is written, or a re-identification reads, one stage after the hit stage
  slice_reverse_table u_reverse_table (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .write_valid   (result_allocate),
    .write_counter (result_counter),
    .write_key     (result_key),
    .read_valid    (result_valid && result_reident),
    .read_counter  (result_counter),
    .read_in_range (result_in_range),
    .read_tag      (result_tag),
    .read_side     (result_side),
    .sweep         (sweep),
    .sweep_row     (sweep_row),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .macro_data    (reverse_macro_data),
    .result_valid  (reverse_valid),
    .result_tag    (reverse_tag),
    .result_side   (reverse_side),
    .result_address(reverse_address),
    .result_fail   (reverse_fail),
    .busy          (reverse_busy)
  );

  // response queues: re-identification, forward and recent-store results; the last port carries each
  // side's own answer
  assign forward_result = result_valid && !result_reident;

  assign response_tag = {answer_tag, result_tag, reverse_tag};
  assign source_address = {{8'd10, cfg_slice, answer_pseudonym[0]}, result_address, reverse_address};
  assign destination_address = {{8'd10, cfg_slice, answer_pseudonym[1]}, result_address, reverse_address};
  assign response_fail = {1'b0, result_fail, reverse_fail};
  assign response_new = {1'b0, result_allocate, 1'b0};
  assign source_valid = {answer_valid[0], forward_result && !result_side, reverse_valid && !reverse_side};
  assign destination_valid = {answer_valid[1], forward_result && result_side, reverse_valid && reverse_side};

  slice_response_queue u_source_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (source_valid),
    .in_tag     (response_tag),
    .in_address (source_address),
    .in_fail    (response_fail),
    .in_new     (response_new),
    .credit     (rsp_src_credit),
    .out_valid  (rsp_src_valid),
    .out_tag    (rsp_src_index),
    .out_address(rsp_src_addr),
    .out_fail   (rsp_src_fail),
    .out_new    (rsp_src_new),
    .empty      (source_empty)
  );

  slice_response_queue u_destination_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (destination_valid),
    .in_tag     (response_tag),
    .in_address (destination_address),
    .in_fail    (response_fail),
    .in_new     (response_new),
    .credit     (rsp_dst_credit),
    .out_valid  (rsp_dst_valid),
    .out_tag    (rsp_dst_index),
    .out_address(rsp_dst_addr),
    .out_fail   (rsp_dst_fail),
    .out_new    (rsp_dst_new),
    .empty      (destination_empty)
  );

  // log port
  slice_log_queue u_log_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .slice_id      (cfg_slice),
    .epoch         (epoch),
    .push          (result_allocate),
    .push_key      (result_key),
    .push_pseudonym(result_pseudonym),
    .credit        (log_credit),
    .out_valid     (log_valid),
    .out_data      (log_data),
    .free          (log_free),
    .empty         (log_empty)
  );

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_idle <= 1'b0;
      status_active <= 1'b0;
      status_live <= '0;
      status_stash <= '0;
      status_full <= 1'b0;
    end else begin
      status_idle <= request_empty && !read_valid && !data_valid && !hit_valid && !result_valid && (answer_valid == '0)
                   && !reverse_busy && (window_pending == '0) && !engine_busy
                   && source_empty && destination_empty && log_empty && !sweep;
      status_active <= active;
      status_live <= allocation_index;
      status_stash <= stash_parked;
      if (clear) begin
        status_full <= 1'b0;
      end else if (table_full) begin
        status_full <= 1'b1;
      end
    end
  end

  // memory test of the forward and reverse macros
  march_bist #(
    .ADDR_BITS(8),
    .MACROS   (2 * WAYS)
  ) u_bist (
    .clk   (clk),
    .rst_n (reset_n),
    .start (bist_go),
    .enable(bist_enable),
    .rdata ({reverse_macro_data, forward_macro_data}),
    .active(bist_active),
    .ce    (bist_ce),
    .we    (bist_we),
    .addr  (bist_addr),
    .wdata (bist_wdata),
    .done  (bist_done),
    .fail  (bist_fail)
  );

  assign scan_out = '0;

endmodule
