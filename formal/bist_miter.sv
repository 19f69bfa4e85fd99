module bist_miter
  import mapping_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic                          test_mode_sync,
  input logic                          run_request,
  input logic [SLICES-1:0]             slice_bist_done,
  input logic [SLICES-1:0][2*WAYS-1:0] slice_bist_fail,
  input logic [3:0][63:0]              bist_rdata
);

  logic                 run_acknowledge[2];
  logic                 bist_started[2];
  logic [SLICES-1:0]    slice_bist_mode[2];
  logic [SLICES-1:0]    slice_bist_start[2];
  logic                 bist_active[2];
  logic                 bist_ce[2];
  logic                 bist_we[2];
  logic [6:0]           bist_addr[2];
  logic [63:0]          bist_wdata[2];
  logic [8*WAYS+4:0]    bist_status[2];
  logic                 request_last;

  engine_bist u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode_sync  (test_mode_sync),
    .run_request     (run_request),
    .run_acknowledge (run_acknowledge[0]),
    .bist_started    (bist_started[0]),
    .slice_bist_mode (slice_bist_mode[0]),
    .slice_bist_start(slice_bist_start[0]),
    .slice_bist_done (slice_bist_done),
    .slice_bist_fail (slice_bist_fail),
    .bist_active     (bist_active[0]),
    .bist_ce         (bist_ce[0]),
    .bist_we         (bist_we[0]),
    .bist_addr       (bist_addr[0]),
    .bist_wdata      (bist_wdata[0]),
    .bist_rdata      (bist_rdata),
    .bist_status     (bist_status[0])
  );

  engine_bist_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode_sync  (test_mode_sync),
    .run_request     (run_request),
    .run_acknowledge (run_acknowledge[1]),
    .bist_started    (bist_started[1]),
    .slice_bist_mode (slice_bist_mode[1]),
    .slice_bist_start(slice_bist_start[1]),
    .slice_bist_done (slice_bist_done),
    .slice_bist_fail (slice_bist_fail),
    .bist_active     (bist_active[1]),
    .bist_ce         (bist_ce[1]),
    .bist_we         (bist_we[1]),
    .bist_addr       (bist_addr[1]),
    .bist_wdata      (bist_wdata[1]),
    .bist_rdata      (bist_rdata),
    .bist_status     (bist_status[1])
  );

  // Mapping engine interface, Test access port: "The host makes no request during a run." The
  // top's controller is active only inside a run, so the request does not rise while it is.
  always_ff @(posedge clk) begin
    request_last <= run_request;
  end

  always_comb begin
    if (bist_active[0]) begin
      assume (!(run_request && !request_last));
    end
  end

  always_comb begin
    output_run_acknowledge: assert (run_acknowledge[0] == run_acknowledge[1]);
    output_bist_started: assert (bist_started[0] == bist_started[1]);
    output_slice_bist_mode: assert (slice_bist_mode[0] == slice_bist_mode[1]);
    output_slice_bist_start: assert (slice_bist_start[0] == slice_bist_start[1]);
    output_bist_active: assert (bist_active[0] == bist_active[1]);
    output_bist_ce: assert (bist_ce[0] == bist_ce[1]);
    output_bist_we: assert (bist_we[0] == bist_we[1]);
    output_bist_addr: assert (bist_addr[0] == bist_addr[1]);
    output_bist_wdata: assert (bist_wdata[0] == bist_wdata[1]);
    output_bist_status: assert (bist_status[0] == bist_status[1]);
  end

endmodule
