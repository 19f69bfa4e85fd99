module slice_issue
  import mapping_pkg::*;
(
  input  logic        head_valid,
  input  logic        head_reident,
  input  logic        active,
  input  logic        hold,
  input  logic        read_forward,
  input  logic        data_forward,
  input  logic        hit_forward,
  input  logic        result_allocate,
  input  logic [4:0]  window_pending,
  input  logic [4:0]  stash_parked,
  input  logic        stash_full,
  input  logic [3:0]  log_free,
  output logic        issue
);

  // a moving entry takes over the window slot of the entry that displaced it, so one reservation covers both
  localparam int RESERVE_DEPTH = (WINDOW_DEPTH < STASH_DEPTH) ? WINDOW_DEPTH : STASH_DEPTH;

  logic [2:0] in_flight;
  logic [5:0] reserve_need;
  logic       reserve_room;
  logic [3:0] log_need;
  logic       log_room;

  // every forward lookup in the index, read, read data and hit stages may allocate, and so may this one
  assign in_flight = 3'(read_forward) + 3'(data_forward) + 3'(hit_forward) + 3'd1;

  // each pending insert and each possible allocation holds a window slot and may end in the stash
  assign reserve_need = 6'(stash_parked) + 6'(window_pending) + 6'(in_flight);
  assign reserve_room = stash_full || (reserve_need <= 6'(RESERVE_DEPTH));

  assign log_need = 4'(result_allocate) + 4'(in_flight);
  assign log_room = log_need <= log_free;

  // the recent store answers requests before they enter the queue, so every forward lookup here
  // reads the ways and needs the reservation and log room of a possible allocation
  assign issue = head_valid && active && !hold && (head_reident || (reserve_room && log_room));

endmodule
