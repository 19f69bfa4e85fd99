module config_registers
  import mapping_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     write_valid,
  input  logic [6:0]               write_address,
  input  logic [31:0]              write_data,
  input  logic                     read_valid,
  input  logic [6:0]               read_address,
  output logic [31:0]              read_data,
  input  logic                     cut_seen,
  output logic                     commit_start,
  input  logic                     commit_busy,
  input  logic [18+16*SLICES-1:0]  status_word,
  input  logic                     status_copied,
  output logic                     shadow_keyed,
  output logic [10:0]              shadow_epoch,
  output logic [43:0]              shadow_feistel_key,
  output logic [32*(WAYS+1)-1:0]   shadow_hash_keys
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_COMMIT = 7'h01;
  localparam logic [6:0] ADDRESS_MODE = 7'h02;
  localparam logic [6:0] ADDRESS_EPOCH = 7'h03;
  localparam logic [6:0] ADDRESS_FEISTEL_KEY_LO = 7'h04;
  localparam logic [6:0] ADDRESS_FEISTEL_KEY_HI = 7'h05;
  localparam logic [6:0] ADDRESS_HASH_KEY = 7'h08;
  localparam logic [6:0] ADDRESS_STATUS = 7'h10;
  localparam logic [6:0] ADDRESS_SLICE_COUNT = 7'h11;

  logic        shadow_open;
  logic        cut_flag;
  logic        status_busy;
  logic        commit_busy_before;
  logic [1:0]  status_wait;
  logic        status_active;
  logic        status_rejected;
  logic [10:0] status_epoch;
  logic [SLICES-1:0] status_full;
  logic [SLICES-1:0][15:0] status_count;

  // shadow registers have no reset and are closed while a commit hands them to the core
  assign shadow_open = write_valid & ~commit_busy;
  assign commit_start = shadow_open & (write_address == ADDRESS_COMMIT) & write_data[0];

  // mode
  always_ff @(posedge ring_clk) begin
    if (shadow_open && write_address == ADDRESS_MODE) begin
      shadow_keyed <= write_data[0];
    end
  end

  // epoch
  always_ff @(posedge ring_clk) begin
    if (shadow_open && write_address == ADDRESS_EPOCH) begin
      shadow_epoch <= write_data[10:0];
    end
  end

  // feistel key
  logic        key_low_clk;
  logic        key_high_clk;
  logic [31:0] key_low;
  logic [11:0] key_high;

  clock_gate u_key_low_gate (
    .clk    (ring_clk),
    .enable (shadow_open & (write_address == ADDRESS_FEISTEL_KEY_LO)),
    .scan_en(scan_en),
    .gclk   (key_low_clk)
  );

  always_ff @(posedge key_low_clk) begin
    key_low <= write_data;
  end

  clock_gate u_key_high_gate (
    .clk    (ring_clk),
    .enable (shadow_open & (write_address == ADDRESS_FEISTEL_KEY_HI)),
    .scan_en(scan_en),
    .gclk   (key_high_clk)
  );

  always_ff @(posedge key_high_clk) begin
    key_high <= write_data[11:0];
  end

  assign shadow_feistel_key = {key_high, key_low};

  // hash keys
  for (genvar i = 0; i <= WAYS; i++) begin : g_hash_key
    logic        key_clk;
    logic [31:0] key;

    clock_gate u_key_gate (
      .clk    (ring_clk),
      .enable (shadow_open & (write_address == ADDRESS_HASH_KEY + 7'(i))),
      .scan_en(scan_en),
      .gclk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key <= write_data;
    end

    assign shadow_hash_keys[32*i +: 32] = key;
  end

  // After the commit handshake ends, the status copy may still predate the core's busy flag. The
  // second copy after that point was sampled after it, so the busy bit is held until then; in the
  // cycle right after the handshake the count is not yet loaded, and the delayed busy flag holds it.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      commit_busy_before <= 1'b0;
      status_wait <= '0;
    end else begin
      commit_busy_before <= commit_busy;
      if (commit_busy_before && !commit_busy) begin
        status_wait <= 2'd2;
      end else if (status_copied && status_wait != '0) begin
        status_wait <= status_wait - 2'd1;
      end
    end
  end

  // cut frames, sticky until STATUS is read
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      cut_flag <= 1'b0;
    end else if (cut_seen) begin
      cut_flag <= 1'b1;
    end else if (read_valid && read_address == ADDRESS_STATUS) begin
      cut_flag <= 1'b0;
    end
  end

  // register map
  assign {status_count, status_full, status_epoch, status_rejected, status_active, status_busy} = status_word;

  always_comb begin
    read_data = '0;
    if (read_address == ADDRESS_ID) begin
      read_data = 32'h4D41_5000 + 32'(WAYS);
    end
    if (read_address == ADDRESS_MODE) begin
      read_data = {31'd0, shadow_keyed};
    end
    if (read_address == ADDRESS_EPOCH) begin
      read_data = {21'd0, shadow_epoch};
    end
    if (read_address == ADDRESS_FEISTEL_KEY_LO) begin
      read_data = shadow_feistel_key[31:0];
    end
    if (read_address == ADDRESS_FEISTEL_KEY_HI) begin
      read_data = {20'd0, shadow_feistel_key[43:32]};
    end
    for (int i = 0; i <= WAYS; i++) begin
      if (read_address == ADDRESS_HASH_KEY + 7'(i)) begin
        read_data = shadow_hash_keys[32*i +: 32];
      end
    end
    if (read_address == ADDRESS_STATUS) begin
      read_data = {12'd0, 4'(status_full), 1'b0, status_epoch, cut_flag, status_rejected,
                   status_active, status_busy | commit_busy | commit_busy_before | (status_wait != '0)};
    end
    for (int s = 0; s < SLICES; s++) begin
      if (read_address == ADDRESS_SLICE_COUNT + 7'(s)) begin
        read_data = {11'd0, status_count[s][15:11], 5'd0, status_count[s][10:0]};
      end
    end
  end

endmodule
