// the slice miter of formal/forward.sby with its environment and the invariants that make it inductive;
// ports of slice_miter named gold.* and gate.* are signals of the original and of the copy
module forward_miter (
  input wire       clk,
  input wire       commit,
  input wire [1:0] req_valid
);

  localparam WAYS = `WAYS;
  localparam WAY_BITS = (WAYS > 4) ? 3 : 2;

  wire [64*WAYS-1:0] read_data_original;
  wire [64*WAYS-1:0] read_data_copy;
  wire               read_done_original;
  wire               read_done_copy;
  wire               read_gate_original;
  wire               read_gate_copy;
  wire [31:0]        result_address_original;
  wire [31:0]        result_address_copy;
  wire [21:0]        result_pseudonym_original;
  wire [21:0]        result_pseudonym_copy;
  wire [WAYS-1:0]    occupancy_original;
  wire [WAYS-1:0]    occupancy_copy;
  wire [21:0]        log_pseudonym_original;
  wire [21:0]        log_pseudonym_copy;
  wire [95:0]        source_address_original;
  wire [95:0]        source_address_copy;
  wire [95:0]        destination_address_original;
  wire [95:0]        destination_address_copy;
  wire [2:0]         source_valid;
  wire [2:0]         destination_valid;
  wire [3:0]         recent_valid;
  wire [2:0]         insert_state;
  wire [WAY_BITS-1:0] victim_pointer;
  wire [4:0]         request_read_pointer;
  wire [7:0]         sweep_row;
  wire               sweep;
  wire               clear;
  wire               request_empty;
  wire               status_idle;
  wire               read_valid;
  wire               read_reident;
  wire               data_valid;
  wire               data_reident;
  wire               hit_valid;
  wire               hit_reident;
  wire               capture;
  wire               result_valid;
  wire               result_reident;
  wire               result_allocate;
  reg  [2:0]         quiet;
  reg  [3:0]         idle_seen;
  wire               commit_allowed;

`ifdef OUTPUTS_ONLY
  // the bad input's run holds rst_n high after the initial reset, log_hold, the memory test, requests
  // and the commit off, and toggles the clock in every step, so that bounded model checking reaches the
  // end of the first sweep soon; a counterexample there is one of the free miter too
  reg clock = 1'b0;

  always @($global_clock) begin
    clock <= !clock;
  end
`else
  wire clock = clk;
`endif

  slice_miter u_miter (
    .in_clk                                          (clock),
`ifdef OUTPUTS_ONLY
    .in_rst_n                                        (1'b1),
    .in_log_hold                                     (1'b0),
    .in_bist_mode                                    (1'b0),
    .in_bist_start                                   (1'b0),
    .in_req_valid                                    (2'b00),
    .in_cfg_commit                                   (1'b0),
`else
    .in_req_valid                                    (req_valid),
    .in_cfg_commit                                   (commit && commit_allowed),
`endif
    // Mapping engine interface, Top ports, scan_en: "Scan shift enable, 0 in functional operation."
    .in_scan_en                                      (1'b0),
    .\gold.u_forward_table.read_data                 (read_data_original),
    .\gate.u_forward_table.read_data                 (read_data_copy),
    .\gold.u_forward_table.read_done                 (read_done_original),
    .\gate.u_forward_table.read_done                 (read_done_copy),
    .\gold.u_forward_table.u_gate.u_icg.enable_latch (read_gate_original),
    .\gate.u_forward_table.u_gate.u_icg.enable_latch (read_gate_copy),
    .\gold.result_address                            (result_address_original),
    .\gate.result_address                            (result_address_copy),
    .\gold.result_pseudonym                          (result_pseudonym_original),
    .\gate.result_pseudonym                          (result_pseudonym_copy),
    .\gold.u_window.allocate_occupancy               (occupancy_original),
    .\gate.u_window.allocate_occupancy               (occupancy_copy),
    .\gold.u_log_queue.push_pseudonym                (log_pseudonym_original),
    .\gate.u_log_queue.push_pseudonym                (log_pseudonym_copy),
    .\gold.u_source_queue.in_address                 (source_address_original),
    .\gate.u_source_queue.in_address                 (source_address_copy),
    .\gold.u_destination_queue.in_address            (destination_address_original),
    .\gate.u_destination_queue.in_address            (destination_address_copy),
    .\gold.source_valid                              (source_valid),
    .\gold.destination_valid                         (destination_valid),
    .\gold.u_recent.entry_valid                      (recent_valid),
    .\gold.u_insert.state                            (insert_state),
    .\gold.u_insert.victim_pointer                   (victim_pointer),
    .\gold.u_request_queue.read_pointer              (request_read_pointer),
    .\gold.sweep                                     (sweep),
    .\gold.sweep_row                                 (sweep_row),
    .\gold.clear                                     (clear),
    .\gold.request_empty                             (request_empty),
    .\gold.status_idle                               (status_idle),
    .\gold.read_valid                                (read_valid),
    .\gold.read_reident                              (read_reident),
    .\gold.data_valid                                (data_valid),
    .\gold.data_reident                              (data_reident),
    .\gold.hit_valid                                 (hit_valid),
    .\gold.hit_reident                               (hit_reident),
    .\gold.u_window.capture                          (capture),
    .\gold.result_valid                              (result_valid),
    .\gold.result_reident                            (result_reident),
    .\gold.result_allocate                           (result_allocate)
  );

  // cycles before this one with no request, up to 5, and status_idle of the last 4 cycles
  always @(posedge clock) begin
    quiet <= (req_valid != 2'b00) ? 3'd0 : ((quiet == 3'd5) ? 3'd5 : quiet + 3'd1);
    idle_seen <= {idle_seen[2:0], status_idle};
  end

  // Mapping engine specification, Configuration and commit, step 3: "The core drains. It waits until
  // the input register and request stages are empty, every request credit is home, the response stages
  // and landing buffers are empty, the reorder buffer and output queue are empty, the log landing
  // buffers are empty and every slice is idle, and until this has held for 4 consecutive cycles, since
  // slice status arrives late." Step 2 holds s_desc_tready at 0 from the take, and step 6 pulses
  // cfg_commit in the third cycle after the last cycle of the drain. At the slice's ports a pulse in
  // cycle K therefore follows status_idle at 1 in cycles K-7 to K-4 and no request from cycle K-6 on.
  // The miter assumes less: status_idle at 1 in cycle K-4 and req_valid at 0 in cycles K-5 to K. Both
  // copies take the free commit input only where that holds, which gives exactly the traces that an
  // assumption would.
  assign commit_allowed = (quiet == 3'd5) && (req_valid == 2'b00) && idle_seen[3];

`ifndef OUTPUTS_ONLY
  wire data_apart = read_data_original != read_data_copy;
  wire done_apart = read_done_original != read_done_copy;
  wire gate_apart = read_gate_original != read_gate_copy;
  wire results_apart = (result_address_original != result_address_copy)
                    || (result_pseudonym_original != result_pseudonym_copy);
  wire recent_empty = recent_valid == 4'd0;
  wire insert_waits = insert_state == 3'd3;
  wire insert_decides = insert_state == 3'd4;

  // nothing reads the read data registers before they load again
  wire unread = !(hit_valid && !hit_reident)
             && !(data_valid && !data_reident && !read_done_original)
             && !(read_valid && !read_reident && sweep)
             && recent_empty
             && !(result_valid && !result_reident)
             && !insert_decides;

  always @* begin
    if (data_apart) begin
      assert (unread);
    end

    // the copy's read flag after a reset, in the first two cycles of the sweep
    if (done_apart || gate_apart) begin
      assert (!read_done_original && sweep && !read_valid && !data_valid && !hit_valid && !result_valid
              && recent_empty && !insert_waits && !insert_decides);
    end
    if (done_apart) begin
      assert (sweep_row == 8'd0);
    end
    if (gate_apart) begin
      assert (sweep_row <= 8'd1);
    end

    // a re-identification in the hit stage loads the stale compare into these two
    if (results_apart) begin
      assert (!result_allocate && !(result_valid && !result_reident));
    end

    if (insert_waits) begin
      assert (read_done_original && read_done_copy);
    end

    // no lookup issues in the cycle of clear
    if (clear) begin
      assert (request_empty);
    end
    if (status_idle && (quiet >= 3'd1)) begin
      assert (request_empty);
    end
    if (idle_seen[0] && (quiet >= 3'd2)) begin
      assert (request_empty);
    end
    if (idle_seen[1] && (quiet >= 3'd3)) begin
      assert (request_empty);
    end
    if (idle_seen[2] && (quiet >= 3'd4)) begin
      assert (request_empty);
    end
    if (idle_seen[3] && (quiet >= 3'd5)) begin
      assert (request_empty);
    end

    // indices that select an entry stay in range
    assert (request_read_pointer < 5'd24);
    assert (victim_pointer < WAYS);
  end
`endif

  // pins of the cut units that they read only under a condition
  always @* begin
    if (capture) begin
      output_window_occupancy: assert (occupancy_original == occupancy_copy);
    end
    if (result_allocate) begin
      output_log_pseudonym: assert (log_pseudonym_original == log_pseudonym_copy);
    end
    if (source_valid[1]) begin
      output_source_address: assert (source_address_original[63:32] == source_address_copy[63:32]);
    end
    if (destination_valid[1]) begin
      output_destination_address: assert (destination_address_original[63:32] == destination_address_copy[63:32]);
    end
  end

endmodule
