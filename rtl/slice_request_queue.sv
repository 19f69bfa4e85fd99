module slice_request_queue
  import mapping_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  push_valid,
  input  logic [31:0] push_key0,
  input  logic [31:0] push_key1,
  input  logic [6:0]  push_tag,
  input  logic        push_reident,
  input  logic        pop,
  output logic [1:0]  lane_valid,
  output logic [31:0] lane_key0,
  output logic [31:0] lane_key1,
  output logic [6:0]  lane_tag,
  output logic        lane_reident,
  input  logic [1:0]  lane_answered,
  output logic        head_valid,
  output logic [31:0] head_key,
  output logic [6:0]  head_tag,
  output logic        head_side,
  output logic        head_reident,
  output logic        empty
);

  localparam int DEPTH = REQ_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [1:0]             in_valid;
  logic [1:0]             stay_valid;
  logic [31:0]            in_key0;
  logic [31:0]            in_key1;
  logic [6:0]             in_tag;
  logic                   in_reident;
  logic [1:0]             in_count;
  logic                   lead_side;
  logic [31:0]            lead_key;
  logic [DEPTH-1:0][31:0] entry_key;
  logic [DEPTH-1:0][6:0]  entry_tag;
  logic [DEPTH-1:0]       entry_side;
  logic [DEPTH-1:0]       entry_reident;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [DEPTH-1:0]       write_first;
  logic [DEPTH-1:0]       write_second;
  logic [DEPTH-1:0]       entry_clock;

  // input register at the slice edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_key0 <= push_key0;
    in_key1 <= push_key1;
    in_tag <= push_tag;
    in_reident <= push_reident;
  end

  // the input register's lanes (lane 0 the source, lane 1 the destination) are offered to the recent
  // store, and a lane that it answers does not enter the queue
  assign lane_valid = in_valid;
  assign lane_key0 = in_key0;
  assign lane_key1 = in_key1;
  assign lane_tag = in_tag;
  assign lane_reident = in_reident;
  assign stay_valid = in_valid & ~lane_answered;

  assign in_count = 2'(stay_valid[0]) + 2'(stay_valid[1]);
  assign lead_side = !stay_valid[0];
  assign lead_key = stay_valid[0] ? in_key0 : in_key1;

  // the input register is the queue's tail: its remaining lanes are written, lane 1 behind lane 0
  // pointer step with the wrap at DEPTH, which need not be a power of two
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input int step);
    int sum;
    sum = int'(pointer) + step;
    advance = POINTER_BITS'(sum >= DEPTH ? sum - DEPTH : sum);
  endfunction

  assign second_pointer = stay_valid[0] ? advance(write_pointer, 1) : write_pointer;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign write_first[i] = stay_valid[0] && (write_pointer == i);
    assign write_second[i] = stay_valid[1] && (second_pointer == i);

    clock_gate u_gate (
      .clk    (clk),
      .enable (write_first[i] || write_second[i]),
      .scan_en(scan_en),
      .gclk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry_key[i] <= write_second[i] ? in_key1 : in_key0;
      entry_side[i] <= write_second[i];
      entry_tag[i] <= in_tag;
      entry_reident[i] <= in_reident;
    end
  end

  // pointers; count holds the entries written before this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= advance(write_pointer, int'(in_count));
      read_pointer <= advance(read_pointer, int'(pop));
      count <= count + COUNT_BITS'(in_count) - COUNT_BITS'(pop);
    end
  end

  // the first request in order: written entries, then the input register's remaining lanes
  always_comb begin
    if (count != '0) begin
      head_valid = 1'b1;
      head_key = entry_key[read_pointer];
      head_tag = entry_tag[read_pointer];
      head_side = entry_side[read_pointer];
      head_reident = entry_reident[read_pointer];
    end else begin
      head_valid = (stay_valid != '0);
      head_key = lead_key;
      head_tag = in_tag;
      head_side = lead_side;
      head_reident = in_reident;
    end
  end

  assign empty = (count == '0) && (stay_valid == '0);

  // the top holds at most 16 requests in a slice
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count + COUNT_BITS'(in_count) <= COUNT_BITS'(DEPTH));
    end
  end

endmodule
