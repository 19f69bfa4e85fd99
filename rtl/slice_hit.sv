module slice_hit
  import mapping_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             slice_id,
  input  logic [10:0]            epoch,
  input  logic                   hit_valid,
  input  logic                   hit_reident,
  input  logic [6:0]             hit_tag,
  input  logic                   hit_side,
  input  logic [31:0]            hit_key,
  input  logic [WAYS-1:0][63:0]  read_data,
  input  logic                   window_match,
  input  logic [21:0]            window_pseudonym,
  input  logic                   stash_match,
  input  logic [21:0]            stash_pseudonym,
  input  logic                   same_as_ahead,
  input  logic                   table_at_cap,
  input  logic                   stash_full,
  input  logic [21:0]            next_pseudonym,
  input  logic [10:0]            allocation_index,
  output logic                   allocate,
  output logic                   table_full,
  output logic [WAYS-1:0]        occupancy,
  output logic                   result_valid,
  output logic                   result_reident,
  output logic [6:0]             result_tag,
  output logic                   result_side,
  output logic [31:0]            result_address,
  output logic                   result_fail,
  output logic                   result_allocate,
  output logic [31:0]            result_key,
  output logic [21:0]            result_pseudonym,
  output logic [21:0]            result_counter,
  output logic                   result_in_range
);

  logic                  forward;
  logic [WAYS-1:0]       way_match;
  logic                  bypass_match;
  logic                  found;
  logic [21:0]           found_pseudonym;
  logic [21:0]           pseudonym;
  logic                  in_range;
  logic [21:0]           counter;
  logic                  result_clock;

  assign forward = hit_valid && !hit_reident;

  // way compares
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign occupancy[w] = read_data[w][54];
    assign way_match[w] = read_data[w][54] && (read_data[w][31:0] == hit_key);
  end

  // the entry allocated last cycle is not yet in the window compare
  assign bypass_match = same_as_ahead && result_allocate;

  // merge; every match of one address carries the same pseudonym
  always_comb begin
    found_pseudonym = ({22{window_match}} & window_pseudonym)
                    | ({22{stash_match}} & stash_pseudonym)
                    | ({22{bypass_match}} & result_pseudonym);
    for (int w = 0; w < WAYS; w++) begin
      found_pseudonym = found_pseudonym | ({22{way_match[w]}} & read_data[w][53:32]);
    end
  end

  assign found = (|way_match) || window_match || stash_match || bypass_match;
  assign allocate = forward && !found && !table_at_cap && !stash_full;
  assign table_full = forward && !found && (table_at_cap || stash_full);
  assign pseudonym = found ? found_pseudonym : next_pseudonym;

  // re-identification: epoch and index checks against the allocation index as it stands now
  assign in_range = (hit_key[21:11] == epoch) && (hit_key[10:0] < allocation_index);
  assign counter = hit_reident ? hit_key[21:0] : {epoch, allocation_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_allocate <= 1'b0;
    end else begin
      result_valid <= hit_valid;
      result_allocate <= allocate;
    end
  end

  clock_gate u_gate (
    .clk    (clk),
    .enable (hit_valid),
    .scan_en(scan_en),
    .gclk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_reident <= hit_reident;
    result_tag <= hit_tag;
    result_side <= hit_side;
    result_address <= table_full ? 32'd0 : {8'd10, slice_id, pseudonym};
    result_fail <= table_full;
    result_key <= hit_key;
    result_pseudonym <= pseudonym;
    result_counter <= counter;
    result_in_range <= in_range;
  end

endmodule
