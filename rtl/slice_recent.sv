module slice_recent
  import mapping_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        lane0_valid,
  input  logic [31:0] lane0_key,
  input  logic        lane1_valid,
  input  logic [31:0] lane1_key,
  output logic        lane0_match,
  output logic [21:0] lane0_pseudonym,
  output logic        lane1_match,
  output logic [21:0] lane1_pseudonym,
  input  logic        fill,
  input  logic [31:0] fill_key,
  input  logic [21:0] fill_pseudonym
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][31:0] entry_key;
  logic [DEPTH-1:0][21:0] entry_pseudonym;
  logic [DEPTH-1:0]       lane0_hits;
  logic [DEPTH-1:0]       lane1_hits;
  logic [DEPTH-1:0]       fill_hits;
  // one bit a pair of entries i < j, at pair(i, j): entry i was used less recently than entry j
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  logic [PAIRS-1:0]       older;
  logic [DEPTH-1:0]       least_recent;
  logic [DEPTH-1:0]       least_recent_spare;
  logic [DEPTH-1:0]       victim;
  // uses of an entry since it was filled, counted up to BUSY_USES, and down by one at the end of each
  // ageing period of AGE_CYCLES in which it was not used; an entry at BUSY_USES is busy
  localparam int BUSY_USES = 3;
  localparam int AGE_CYCLES = 64;
  logic [DEPTH-1:0][1:0]  uses;
  logic [DEPTH-1:0]       busy;
  logic [$clog2(AGE_CYCLES)-1:0] age_count;
  logic                   age_tick;
  logic [DEPTH-1:0]       used_since;
  logic [DEPTH-1:0]       used;
  logic                   store;
  logic [DEPTH-1:0]       entry_clock;

  function automatic int pair(input int i, input int j);
    pair = i * DEPTH - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // a mapping never changes until the next commit, so a stored one answers in any order
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign lane0_hits[i] = entry_valid[i] && (entry_key[i] == lane0_key);
    assign lane1_hits[i] = entry_valid[i] && (entry_key[i] == lane1_key);
    assign fill_hits[i] = entry_valid[i] && (entry_key[i] == fill_key);
  end

  always_comb begin
    lane0_pseudonym = '0;
    lane1_pseudonym = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lane0_pseudonym = lane0_pseudonym | ({22{lane0_hits[i]}} & entry_pseudonym[i]);
      lane1_pseudonym = lane1_pseudonym | ({22{lane1_hits[i]}} & entry_pseudonym[i]);
    end
  end

  assign lane0_match = |lane0_hits;
  assign lane1_match = |lane1_hits;

  for (genvar i = 0; i < DEPTH; i++) begin : g_busy
    assign busy[i] = uses[i] == 2'(BUSY_USES);
  end

  // The victim is the first free entry, else the least recently used of the entries that are not busy,
  // else the least recently used one. A busy address or pair keeps its entries while other lookups of
  // the slice, however many, pass through the rest. The victim is chosen from the registers alone.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      least_recent[i] = 1'b1;
      least_recent_spare[i] = !busy[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          least_recent[i] = least_recent[i] && !older[pair(j, i)];
          least_recent_spare[i] = least_recent_spare[i] && (busy[j] || !older[pair(j, i)]);
        end else if (j > i) begin
          least_recent[i] = least_recent[i] && older[pair(i, j)];
          least_recent_spare[i] = least_recent_spare[i] && (busy[j] || older[pair(i, j)]);
        end
      end
    end
    victim = '0;
    if (!(&entry_valid)) begin
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (!entry_valid[i])
          victim = DEPTH'(1) << i;
      end
    end else if (!(&busy)) begin
      victim = least_recent_spare;
    end else begin
      victim = least_recent;
    end
  end

  // fill once an address; a request that the store answers, and a result that it already holds,
  // make their entry the most recently used and count as a use of it
  assign store = fill && !(|fill_hits);
  assign age_tick = age_count == '1;
  assign used = ({DEPTH{lane0_valid}} & lane0_hits) | ({DEPTH{lane1_valid}} & lane1_hits)
              | ({DEPTH{fill}} & fill_hits) | ({DEPTH{store}} & victim);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      older <= '1;
      uses <= '0;
      age_count <= '0;
      used_since <= '0;
    end else begin
      age_count <= age_count + 1'b1;
      used_since <= age_tick ? '0 : (used_since | used);
      if (store)
        entry_valid <= entry_valid | victim;
      // an entry left unused for a whole ageing period loses a use, so that an address that was busy
      // once gives way, within two periods, to one that is busy now
      for (int i = 0; i < DEPTH; i++)
        if (store && victim[i])
          uses[i] <= '0;
        else if (used[i] && !busy[i])
          uses[i] <= uses[i] + 2'd1;
        else if (age_tick && !used[i] && !used_since[i] && uses[i] != '0)
          uses[i] <= uses[i] - 2'd1;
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
