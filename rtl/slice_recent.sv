module slice_recent
  import mapping_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [31:0] head_key,
  input  logic        next_valid,
  input  logic [31:0] next_key,
  output logic        head_match,
  output logic [21:0] head_pseudonym,
  output logic        next_match,
  output logic [21:0] next_pseudonym,
  input  logic        fill,
  input  logic [31:0] fill_key,
  input  logic [21:0] fill_pseudonym
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][31:0] entry_key;
  logic [DEPTH-1:0][21:0] entry_pseudonym;
  logic [DEPTH-1:0]       head_hits;
  logic [DEPTH-1:0]       next_hits;
  logic [DEPTH-1:0]       fill_hits;
  // one bit a pair of entries i < j, at pair(i, j): entry i was used less recently than entry j
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  logic [PAIRS-1:0]       older;
  logic [DEPTH-1:0]       least_recent;
  logic [DEPTH-1:0]       victim;
  logic [DEPTH-1:0]       used;
  logic                   store;
  logic [DEPTH-1:0]       entry_clock;

  function automatic int pair(input int i, input int j);
    pair = i * DEPTH - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // a mapping never changes until the next commit, so a stored one answers in any order
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign head_hits[i] = entry_valid[i] && (entry_key[i] == head_key);
    assign next_hits[i] = entry_valid[i] && (entry_key[i] == next_key);
    assign fill_hits[i] = entry_valid[i] && (entry_key[i] == fill_key);
  end

  always_comb begin
    head_pseudonym = '0;
    next_pseudonym = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_pseudonym = head_pseudonym | ({22{head_hits[i]}} & entry_pseudonym[i]);
      next_pseudonym = next_pseudonym | ({22{next_hits[i]}} & entry_pseudonym[i]);
    end
  end

  assign head_match = |head_hits;
  assign next_match = |next_hits;

  // the victim is the first free entry, else the least recently used one; it is chosen from the
  // registers alone, so that a busy address, used in every cycle, is never the one replaced
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      least_recent[i] = 1'b1;
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i)
          least_recent[i] = least_recent[i] && !older[pair(j, i)];
        else if (j > i)
          least_recent[i] = least_recent[i] && older[pair(i, j)];
      end
    end
    victim = '0;
    if (!(&entry_valid)) begin
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (!entry_valid[i])
          victim = DEPTH'(1) << i;
      end
    end else begin
      victim = least_recent;
    end
  end

  // fill once an address; a lookup that the store answers, and a result that it already holds,
  // make their entry the most recently used
  assign store = fill && !(|fill_hits);
  assign used = ({DEPTH{head_valid}} & head_hits) | ({DEPTH{next_valid}} & next_hits)
              | ({DEPTH{fill}} & fill_hits) | ({DEPTH{store}} & victim);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      older <= '1;
    end else begin
      if (store)
        entry_valid <= entry_valid | victim;
      for (int i = 0; i < DEPTH; i++)
        for (int j = i + 1; j < DEPTH; j++)
          if (used[i] != used[j])
            older[pair(i, j)] <= used[j];
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    clock_gate u_gate (
      .clk    (clk),
      .enable (store && victim[i]),
      .scan_en(scan_en),
      .gclk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry_key[i] <= fill_key;
      entry_pseudonym[i] <= fill_pseudonym;
    end
  end

endmodule
