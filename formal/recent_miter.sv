module recent_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        scan_en,
  input logic [31:0] head_key,
  input logic [31:0] next_key,
  input logic        fill,
  input logic [31:0] fill_key,
  input logic [21:0] fill_pseudonym
);

  logic        head_match[2];
  logic [21:0] head_pseudonym[2];
  logic        next_match[2];
  logic [21:0] next_pseudonym[2];

  slice_recent u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .head_key      (head_key),
    .next_key      (next_key),
    .head_match    (head_match[0]),
    .head_pseudonym(head_pseudonym[0]),
    .next_match    (next_match[0]),
    .next_pseudonym(next_pseudonym[0]),
    .fill          (fill),
    .fill_key      (fill_key),
    .fill_pseudonym(fill_pseudonym)
  );

  slice_recent_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .head_key      (head_key),
    .next_key      (next_key),
    .head_match    (head_match[1]),
    .head_pseudonym(head_pseudonym[1]),
    .next_match    (next_match[1]),
    .next_pseudonym(next_pseudonym[1]),
    .fill          (fill),
    .fill_key      (fill_key),
    .fill_pseudonym(fill_pseudonym)
  );

  // every output, in every step of either clock level
  always_comb begin
    output_head_match: assert (head_match[0] == head_match[1]);
    output_head_pseudonym: assert (head_pseudonym[0] == head_pseudonym[1]);
    output_next_match: assert (next_match[0] == next_match[1]);
    output_next_pseudonym: assert (next_pseudonym[0] == next_pseudonym[1]);
  end

  // invariants that make the outputs inductive: the mutant fills its entries in the order 0, 3,
  // 2, 1, so its entry 4 - i holds what entry i of the original holds
  always_comb begin
    assert (u_mutant.replace == 2'(0 - u_original.replace));
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    localparam int MIRROR = (4 - i) % 4;

    always_comb begin
      assert (u_mutant.entry_valid[MIRROR] == u_original.entry_valid[i]);
      assert (u_mutant.entry_key[MIRROR] == u_original.entry_key[i]);
      assert (u_mutant.entry_pseudonym[MIRROR] == u_original.entry_pseudonym[i]);
      assert (u_mutant.g_store[MIRROR].u_gate.u_icg.enable_latch == u_original.g_store[i].u_gate.u_icg.enable_latch);
    end
  end

endmodule
