module slice_issue
  import mapping_pkg::*;
(
  input  logic        head_valid,
  input  logic        head_reident,
  input  logic        head_recent,
  input  logic        next_valid,
  input  logic        next_reident,
  input  logic        next_recent,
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
  output logic        issue,
  output logic        issue_next,
  output logic        swap
);

  // a moving entry takes over the window slot of the entry that displaced it, so one reservation covers both
  localparam int RESERVE_DEPTH = (WINDOW_DEPTH < STASH_DEPTH) ? WINDOW_DEPTH : STASH_DEPTH;

  logic [2:0] in_flight;
  logic [5:0] reserve_need;
  logic       reserve_room;
  logic [3:0] log_need;
  logic       log_room;

  // every forward lookup in the index, read, read data and hit stages that the recent store did not answer may
  // allocate, and so may this one
  assign in_flight = 3'(read_forward) + 3'(data_forward) + 3'(hit_forward) + 3'd1;

  // each pending insert and each possible allocation holds a window slot and may end in the stash
  assign reserve_need = 6'(stash_parked) + 6'(window_pending) + 6'(in_flight);
  assign reserve_room = stash_full || (reserve_need <= 6'(RESERVE_DEPTH));

  assign log_need = 4'(result_allocate) + 4'(in_flight);
  assign log_room = log_need <= log_free;

  assign issue = head_valid && active && !hold && (head_reident || head_recent || (reserve_room && log_room));

  // when the recent store answers the head and the request behind it is a forward lookup that it
  // does not answer, the head takes the second lane and that request the table read of this cycle
  assign swap = head_valid && active && !hold && head_recent && !head_reident && next_valid && !next_reident
                && !next_recent && reserve_room && log_room;

  // a second request leaves with the first when the recent store knows its address, or in a swap
  assign issue_next = issue && next_valid && !next_reident && (next_recent || swap);

endmodule
