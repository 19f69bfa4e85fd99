module slice_index
  import mapping_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   issue,
  input  logic [31:0]            issue_key,
  input  logic [6:0]             issue_tag,
  input  logic                   issue_side,
  input  logic                   issue_reident,
  input  logic [WAYS-1:0][31:0]  hash_keys,
  input  logic [43:0]            feistel_key,
  input  logic                   keyed,
  output logic                   read_valid,
  output logic                   read_reident,
  output logic [6:0]             read_tag,
  output logic                   read_side,
  output logic [31:0]            read_key,
  output logic [WAYS-1:0][7:0]   read_rows
);

  logic [WAYS-1:0][7:0] rows;
  logic [21:0]          unrounded;
  logic [31:0]          stage_key;
  logic                 stage_clock;

  // row hashes of a forward lookup
  for (genvar w = 0; w < WAYS; w++) begin : g_row
    assign rows[w] = row_hash(issue_key, hash_keys[w], w);
  end

  // re-identification: inverse round 3
  assign unrounded = feistel_unround(issue_key[21:0], feistel_key[43:33]);
  assign stage_key = (issue_reident && keyed) ? {10'd0, unrounded} : issue_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  clock_gate u_gate (
    .clk    (clk),
    .enable (issue),
    .scan_en(scan_en),
    .gclk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    read_reident <= issue_reident;
    read_tag <= issue_tag;
    read_side <= issue_side;
    read_key <= stage_key;
    read_rows <= rows;
  end

endmodule
